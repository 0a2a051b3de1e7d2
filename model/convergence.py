#!/usr/bin/env python3
"""Convergence of the reference model on the test plants."""

import argparse
import cmath
import math
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pec_model as pm  # noqa: E402
from stimulus import LEAKAGE, Plant, complex_noise, dbfs_rms, receive, to_word  # noqa: E402

BLOCK = 256
TOLERANCE = 3.0
LATE = 8192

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


def draw(kind, gap, seed, length):
    """Per-leg schedules of a drawn three or jump plant. With a gap, every leg
    has two reflections that many lags apart, on a jump plant the far
    reflection and the one that jumps. A chain has every leg's three
    reflections each 6 to 9 lags after the one before. A close plant has on
    each leg either a pair 2 to 16 lags apart and a third reflection, or a
    chain with steps of 6 to 10 lags."""
    rng = random.Random(seed)

    def gain():
        return rng.uniform(0.3, 0.5) * cmath.exp(2j * math.pi * rng.random())

    def apart(lag, taken, spacing):
        return all(abs(lag - other) >= spacing for other in taken)

    out = []
    for leg in range(4):
        if kind == "chain" or (kind == "close" and rng.random() < 0.5):
            low, high = (6, 9) if kind == "chain" else (6, 10)
            first = rng.randint(40, 1000 - 2 * high)
            second = first + rng.randint(low, high)
            lags = [first, second, second + rng.randint(low, high)]
            out.append([(0, Plant([(lag, gain()) for lag in lags], LEAKAGE[leg]))])
            continue
        if kind == "close":
            gap = rng.randint(2, 16)
            first = rng.randint(40, 1000 - gap)
            lags = [first, first + gap]
            while len(lags) < 3:
                lag = rng.randint(40, 1000)
                if apart(lag, lags, 16):
                    lags.append(lag)
            gap = None
            out.append([(0, Plant([(lag, gain()) for lag in lags], LEAKAGE[leg]))])
            continue
        if kind == "three":
            if gap:
                first = rng.randint(40, 1000 - gap)
                lags = [first, first + gap]
            else:
                lags = [rng.randint(40, 1000)]
            while len(lags) < 3:
                lag = rng.randint(40, 1000)
                if apart(lag, lags, 16 if gap else 2):
                    lags.append(lag)
            out.append([(0, Plant([(lag, gain()) for lag in lags], LEAKAGE[leg]))])
            continue
        assert kind == "jump", kind
        far = rng.randint(230, 845)
        if gap:
            jump = far + rng.choice((-gap, gap))
        else:
            jump = far
            while not apart(jump, [far], 2):
                jump = rng.randint(95, 700)
        near = [(2, gain()), (12, gain())]
        before = Plant(near + [(far, gain())], LEAKAGE[leg])
        after = Plant([near[0], (jump, near[1][1]), before.reflections[2]], LEAKAGE[leg])
        out.append([(0, before), (length // 2, after)])
    return out, length // 2 if kind == "jump" else 0


# Stuck states of two reflections 6 to 8 lags apart: the reflections of every
# leg, and windows that leave one of their taps outside
STUCK = {
    "cut": ([522, 529, 965], [522, 960, 140]),
    "blocked": ([469, 476, 184], [472, 462, 180]),
    "below": ([463, 471, 184], [462, 472, 180]),
    "gap": ([767, 773, 962], [760, 770, 958]),
}


# Close and chain plants on which the window rules once failed: one leg's three
# reflections as (lag, gain), placed on all four legs of a plant, and the seeds of
# the plants that --cases runs
CLOSE_CASES = {
    "A": [(98, 0.3999 - 0.0422j), (104, 0.0839 + 0.4434j), (111, 0.1100 + 0.2833j)],
    "B": [(837, -0.3748 + 0.1316j), (846, -0.0689 - 0.3672j), (852, -0.0855 + 0.4442j)],
    "C": [(463, -0.2923 - 0.2870j), (469, 0.0951 - 0.3482j), (549, -0.4050 + 0.1272j)],
    "D": [(601, 0.1910 + 0.4580j), (605, -0.2232 - 0.2131j), (87, -0.0798 + 0.4776j)],
    "E": [(425, -0.3109 + 0.0178j), (432, -0.4734 + 0.1080j), (498, 0.3218 + 0.0507j)],
    "F": [(881, 0.1226 + 0.4603j), (887, -0.4097 + 0.2666j), (893, 0.3371 + 0.2608j)],
}


CASE_SEEDS = [601, 602, 603, 604]


def close_case(name):
    """Per-leg schedules of a close case: its reflections on every leg."""
    return [[(0, Plant(CLOSE_CASES[name], LEAKAGE[leg]))] for leg in range(4)], 0


def stuck(name, seed, length):
    """Per-leg schedules of a stuck state, gains drawn per leg, and the windows
    that every leg starts from."""
    rng = random.Random(seed)
    lags, starts = STUCK[name]
    out = []
    for leg in range(4):
        gains = [rng.uniform(0.3, 0.5) * cmath.exp(2j * math.pi * rng.random()) for _ in lags]
        out.append([(0, Plant(list(zip(lags, gains)), LEAKAGE[leg]))])
    return out, 0, starts


def covered(plant, starts):
    """Whether both taps of every reflection lie in a window. A leg counts as held
    when they do at the end and at every sweep end of the last 2048 samples."""
    return all(any(start <= lag + tap < start + pm.TAPS for start in starts)
               for lag, *_ in plant.reflections for tap in range(2))


def depth(received, cancelled):
    return 10 * math.log10(received / max(cancelled, 1))


def study(job):
    plant, setting, seed, length = job
    x = [to_word(s) for s in complex_noise(seed, length, dbfs_rms(-12))]
    a = [to_word(s) for s in complex_noise(seed + 50, length, dbfs_rms(-12))]
    starts = None
    if isinstance(plant, str):
        schedules, origin = plants(plant, length)
    elif plant[0] in CLOSE_CASES:
        schedules, origin = close_case(plant[0])
    elif plant[0] in STUCK:
        schedules, origin, starts = stuck(*plant, length)
    else:
        schedules, origin = draw(*plant, length)
    receives = [receive(schedule, x, a, seed * 10 + leg) for leg, schedule in enumerate(schedules)]

    block = pm.Block()
    if starts:
        # the windows start where the stuck state holds them, not at the initial windows
        for leg in block.legs:
            leg.starts[:] = starts
    registers = SETTINGS[setting]
    block.write(pm.ADDR_STEP, registers["step"])
    block.write(pm.ADDR_MOVE_THRESHOLD, registers["move_threshold"])
    block.write(pm.ADDR_HOLD_LEVEL, registers["hold_level"])
    block.write(pm.ADDR_DWELL, registers["dwell"])
    block.write(pm.ADDR_CTRL, 0x3F)

    power = [[0, 0] for _ in range(4)]
    blocks = [[] for _ in range(4)]
    # the windows at each sweep end of the samples that the depth is taken over
    tail_starts = [[] for _ in range(4)]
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
        if (m + 1) % pm.GROUPS == 0 and m >= length - 2048:
            for leg in range(4):
                tail_starts[leg].append(list(block.legs[leg].starts))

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
        starts = list(block.legs[leg].starts)
        lags = sorted(lag for lag, *_ in schedules[leg][-1][1].reflections)
        moves = block.legs[leg].moves
        shifts = sum(1 for d in block.legs[leg].decisions if d[7] is not None)
        late = sum(1 for frame, *_ in moves if frame >= length - LATE)
        held = all(covered(schedules[leg][-1][1], seen) for seen in tail_starts[leg] + [starts])
        results.append((leg, settled, final, best, starts, (len(moves), shifts, late), lags, held))
    return job, results


def fixed(args):
    jobs = [(plant, setting, args.seed, args.length)
            for plant in ("inside", "three", "jump") for setting in ("reset", "cases")]
    print(f"{args.length} samples, x and a at -12 dBFS, seed {args.seed}")
    print(f"samples: end of the first {BLOCK}-sample block after which every block stays within "
          f"{TOLERANCE:g} dB of the depth over the last 2048 samples, counted from the start or from "
          f"the plant change (- where that depth is below 10 dB)")
    print("best A: largest activity of a sweep's best legal candidate")
    print(f"{'plant':8} {'registers':9} {'leg':>3} {'samples':>8} {'depth dB':>8} {'best A':>7}  "
          f"windows, moves, every tap in a window")
    with Pool(min(args.jobs, 4)) as pool:
        for (plant, setting, _, _), results in pool.imap(study, jobs):
            for leg, settled, final, best, starts, moves, _, held in results:
                shown = "-" if settled is None or final < 10 else str(settled)
                print(f"{plant:8} {setting:9} {leg:>3} {shown:>8} {final:8.1f} {best:7}  "
                      f"{starts}, {moves[0]}, {'yes' if held else 'no'}")


def drawn(args):
    """Drawn plants with the registers of the cases: the pair plants alternate
    three and jump and take gaps of 6, 7 and 8 lags in turn."""
    jobs = [((("three", "jump")[k % 2], 6 + k % 3, 100 + k), "cases", 100 + k, args.length)
            for k in range(args.pairs)]
    jobs += [((("three", "jump")[k % 2], None, 200 + k), "cases", 200 + k, args.length)
             for k in range(args.free)]
    jobs += [(("chain", None, 400 + k), "cases", 400 + k, args.length) for k in range(args.chains)]
    jobs += [(("close", None, 500 + k), "cases", 500 + k, args.length) for k in range(args.close)]
    if args.cases:
        jobs += [((name, None, seed), "cases", seed, args.length) for name in CLOSE_CASES for seed in CASE_SEEDS]
    print(f"{args.length} samples, x and a at -12 dBFS, registers of the cases, "
          f"{args.pairs} plants with a pair and {args.free} without, {args.chains} chain plants, "
          f"{args.close} close plants" + (f", the close cases at seeds {CASE_SEEDS}" if args.cases else ""))
    print(f"moves: all moves and shifts, of them shifts, and those of the last {LATE} samples")
    print(f"{'plant':5} {'gap':>3} {'seed':>4} {'leg':>3} {'depth dB':>8} {'moves':>11}  "
          f"reflections, windows, every tap in a window")
    legs = held_legs = 0
    depths = []
    late = []
    with Pool(args.jobs) as pool:
        for ((kind, gap, seed), _, _, _), results in pool.imap(study, jobs):
            for leg, _, final, _, starts, moves, lags, held in results:
                legs += 1
                held_legs += held
                depths.append(final)
                late.append(moves[2])
                shown = "/".join(str(count) for count in moves)
                print(f"{kind:5} {gap or '-':>3} {seed:>4} {leg:>3} {final:8.1f} {shown:>11}  "
                      f"{lags}, {sorted(starts)}, {'yes' if held else 'no'}", flush=True)
    print(f"{held_legs} of {legs} legs keep every tap in a window through the last 2048 samples; "
          f"depth {min(depths):.1f} to {max(depths):.1f} dB; "
          f"at most {max(late)} moves in the last {LATE} samples of a leg")
    return held_legs == legs


def stuck_states(args):
    """Every leg starts from a stuck state, with the registers of the cases."""
    jobs = [((name, 300 + k), "cases", 300 + k, args.length) for k, name in enumerate(STUCK)]
    print(f"{args.length} samples, x and a at -12 dBFS, registers of the cases, "
          f"every leg starting from a stuck state")
    print(f"{'state':8} {'leg':>3} {'depth dB':>8} {'moves':>11}  reflections, start, windows, every tap in a window")
    legs = held_legs = 0
    with Pool(min(args.jobs, 4)) as pool:
        for ((name, _), _, _, _), results in pool.imap(study, jobs):
            for leg, _, final, _, starts, moves, lags, held in results:
                legs += 1
                held_legs += held
                shown = "/".join(str(count) for count in moves)
                print(f"{name:8} {leg:>3} {final:8.1f} {shown:>11}  {lags}, {STUCK[name][1]}, "
                      f"{sorted(starts)}, {'yes' if held else 'no'}", flush=True)
    print(f"{held_legs} of {legs} legs keep every tap in a window through the last 2048 samples")
    return held_legs == legs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--length", type=int, default=32768)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--pairs", type=int, default=0,
                        help="drawn plants with two reflections 6 to 8 lags apart on every leg")
    parser.add_argument("--free", type=int, default=0, help="drawn plants without a forced pair")
    parser.add_argument("--chains", type=int, default=0,
                        help="drawn plants with every leg's reflections in a chain")
    parser.add_argument("--close", type=int, default=0,
                        help="drawn plants with a close pair or a chain on each leg")
    parser.add_argument("--cases", action="store_true",
                        help="the close cases A to F, each on every leg of a plant at each seed of CASE_SEEDS")
    parser.add_argument("--stuck", action="store_true", help="start every leg from a stuck state")
    args = parser.parse_args()
    if args.stuck:
        sys.exit(0 if stuck_states(args) else 1)
    if args.pairs or args.free or args.chains or args.close or args.cases:
        sys.exit(0 if drawn(args) else 1)
    fixed(args)


if __name__ == "__main__":
    main()
