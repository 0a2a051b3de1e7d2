#!/usr/bin/env python3
"""Convergence of the reference model on the test plants."""

import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pec_model as pm  # noqa: E402
from stimulus import LEAKAGE, Plant, complex_noise, dbfs_rms, receive, to_word  # noqa: E402

BLOCK = 256
TOLERANCE = 3.0

SETTINGS = {
    "reset": dict(step=pm.RESET_STEP, move_threshold=pm.RESET_MOVE_THRESHOLD,
                  hold_level=pm.RESET_HOLD_LEVEL, dwell=pm.RESET_DWELL),
    "cases": dict(step=4 | (4 << 8) | (8 << 16), move_threshold=0x800, hold_level=0x1800, dwell=0),
}

FAR = [230, 470, 611, 845]
JUMP = [700, 95, 333, 560]


def plants(name, length):
    """Per-leg schedules and the sample from which convergence is timed."""
    if name == "inside":
        near = [[(2, 0.5), (10, -0.3 + 0.3j), (18, 0.35j)],
                [(4, 0.45j), (9, 0.4), (18, -0.3 - 0.2j)],
                [(1, -0.5), (14, 0.35 + 0.1j), (21, 0.3j)],
                [(0, 0.4 - 0.3j), (11, -0.35j), (17, 0.35)]]
        return [[(0, Plant(near[leg], LEAKAGE[leg]))] for leg in range(4)], 0
    if name == "three":
        far = [[(40, 0.5), (230, -0.3 + 0.3j), (611, 0.35j)],
               [(95, 0.45j), (470, 0.4), (845, -0.3 - 0.2j)],
               [(140, -0.5), (333, 0.35 + 0.1j), (700, 0.3j)],
               [(60, 0.4 - 0.3j), (560, -0.35j), (1000, 0.35)]]
        return [[(0, Plant(far[leg], LEAKAGE[leg]))] for leg in range(4)], 0
    change = length // 2
    out = []
    assert name == "jump", name
    for leg in range(4):
        before = Plant([(2, 0.5), (12, -0.3 + 0.3j), (FAR[leg], 0.35j)], LEAKAGE[leg])
        after = Plant([(2, 0.5), (JUMP[leg], -0.3 + 0.3j), (FAR[leg], 0.35j)], LEAKAGE[leg])
        out.append([(0, before), (change, after)])
    return out, change


def depth(received, cancelled):
    return 10 * math.log10(received / max(cancelled, 1))


def study(job):
    plant, setting, seed, length = job
    x = [to_word(s) for s in complex_noise(seed, length, dbfs_rms(-12))]
    a = [to_word(s) for s in complex_noise(seed + 50, length, dbfs_rms(-12))]
    schedules, origin = plants(plant, length)
    receives = [receive(schedule, x, a, seed * 10 + leg) for leg, schedule in enumerate(schedules)]

    block = pm.Block()
    registers = SETTINGS[setting]
    block.write(pm.ADDR_STEP, registers["step"])
    block.write(pm.ADDR_MOVE_THRESHOLD, registers["move_threshold"])
    block.write(pm.ADDR_HOLD_LEVEL, registers["hold_level"])
    block.write(pm.ADDR_DWELL, registers["dwell"])
    block.write(pm.ADDR_CTRL, 0x3F)

    power = [[0, 0] for _ in range(4)]
    blocks = [[] for _ in range(4)]
    for m in range(length):
        line = x[m] | (a[m] << 24)
        for leg in range(4):
            line |= receives[leg][m] << (48 + 24 * leg)
        out = block.frame(line)
        for leg in range(4):
            dr, di = pm.unpack(receives[leg][m])
            er, ei = pm.unpack((out >> (24 * leg)) & 0xFFFFFF)
            power[leg][0] += dr * dr + di * di
            power[leg][1] += er * er + ei * ei
        if (m + 1) % BLOCK == 0:
            for leg in range(4):
                blocks[leg].append(power[leg])
                power[leg] = [0, 0]

    results = []
    tail = 2048 // BLOCK
    for leg in range(4):
        final = depth(sum(b[0] for b in blocks[leg][-tail:]), sum(b[1] for b in blocks[leg][-tail:]))
        first = origin // BLOCK
        settled = None
        for k in range(first, len(blocks[leg])):
            if all(depth(*b) >= final - TOLERANCE for b in blocks[leg][k:]):
                settled = (k + 1) * BLOCK - origin
                break
        best = max((d[1][0] for d in block.legs[leg].decisions if d[1] is not None), default=0)
        results.append((leg, settled, final, best, list(block.legs[leg].starts), len(block.legs[leg].moves)))
    return job, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--length", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [(plant, setting, args.seed, args.length)
            for plant in ("inside", "three", "jump") for setting in ("reset", "cases")]
    print(f"{args.length} samples, x and a at -12 dBFS, seed {args.seed}")
    print(f"samples: end of the first {BLOCK}-sample block after which every block stays within "
          f"{TOLERANCE:g} dB of the depth over the last 2048 samples, counted from the start or from "
          f"the plant change (- where that depth is below 10 dB)")
    print("best A: largest activity of a sweep's best legal candidate")
    print(f"{'plant':8} {'registers':9} {'leg':>3} {'samples':>8} {'depth dB':>8} {'best A':>7}  windows, moves")
    with Pool(min(args.jobs, 4)) as pool:
        for (plant, setting, _, _), results in pool.imap(study, jobs):
            for leg, settled, final, best, starts, moves in results:
                shown = "-" if settled is None or final < 10 else str(settled)
                print(f"{plant:8} {setting:9} {leg:>3} {shown:>8} {final:8.1f} {best:7}  {starts}, {moves}")


if __name__ == "__main__":
    main()
