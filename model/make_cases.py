#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np  # noqa: E402

import pec_model as pm  # noqa: E402
from stimulus import LEAKAGE, Plant, complex_noise, dbfs_rms, receive, to_word  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

WRITE, READ, SNAP_START, SNAP_CHECK = 0x01, 0x02, 0x03, 0x04
CORE_RESET, SAMPLE_RESET, AXI_RESET, PAUSE, END = 0x05, 0x06, 0x07, 0x08, 0xFF

# Every case writes its settings first, so that no case rests on the reset
# values. They equal the reset values but for DWELL, which most cases lower
# to 0 so that windows move within a short case.
STEP_VALUE = 4 | (4 << 8) | (8 << 16)
MOVE_THRESHOLD = 0x00800
HOLD_LEVEL = 0x01800
CTRL_ALL = 0x3F


def setup(dwell=0, ctrl=CTRL_ALL, step=STEP_VALUE, hold_level=HOLD_LEVEL):
    return [(0, WRITE, pm.ADDR_STEP, step),
            (0, WRITE, pm.ADDR_MOVE_THRESHOLD, MOVE_THRESHOLD),
            (0, WRITE, pm.ADDR_HOLD_LEVEL, hold_level),
            (0, WRITE, pm.ADDR_DWELL, dwell),
            (0, WRITE, pm.ADDR_CTRL, ctrl)]


# Stimulus

def reference(seed, length, levels):
    """Complex noise whose level follows levels, a list of (first sample, dBFS
    or None for silence)."""
    unit = complex_noise(seed, length, 1.0)
    words = []
    schedule = sorted(levels)
    scale = 0.0
    for m, (re, im) in enumerate(unit):
        while schedule and schedule[0][0] <= m:
            level = schedule.pop(0)[1]
            scale = 0.0 if level is None else dbfs_rms(level)
        words.append(to_word((re * scale, im * scale)))
    return words


def lines(x, a, receives):
    out = []
    for m in range(len(x)):
        line = x[m] | (a[m] << 24)
        for leg, d in enumerate(receives):
            line |= d[m] << (48 + 24 * leg)
        out.append(line)
    return out


# Model run

class Run:
    """Runs one case through the Block and keeps what the files and the
    summary need."""

    def __init__(self, name, samples, events, receives, watch=None):
        self.name = name
        self.watch = watch or {}
        self.samples = samples
        self.events = sorted(events, key=lambda e: e[0])
        self.receives = receives
        self.block = pm.Block()
        self.expected = []
        self.snapshots = {}
        self.switches = []
        self.filled_events = []
        self.capture_start = None
        self.capture_end = None

    def _check_quiet(self, index, what):
        n = self.block.n
        for leg in self.block.legs:
            for decided, _, _, _ in leg.moves:
                if abs(decided + 2 - n) <= 3:
                    raise AssertionError(f"{self.name}: {what} at sample {index} is within 3 frames of a switch")
        for edge in (self.capture_start, self.capture_end):
            if edge is not None and abs(edge - n) <= 4:
                raise AssertionError(f"{self.name}: {what} at sample {index} is within 4 frames of a capture edge")

    def apply(self, index, code, arg0, arg1):
        block = self.block
        if code == WRITE:
            assert block.write(arg0, arg1) == pm.OKAY, (self.name, index, hex(arg0))
        elif code == READ:
            if arg0 in (pm.ADDR_STATUS, pm.ADDR_SNAP_COUNT) or pm.ADDR_WINDOW <= arg0 < pm.ADDR_SNAPSHOT:
                self._check_quiet(index, f"READ {arg0:#x}")
            response, data = block.read(arg0)
            assert response == pm.OKAY and data is not None, (self.name, index, hex(arg0))
            if arg1 is not None:
                assert arg1 == data, (self.name, index, hex(arg0), hex(arg1), hex(data))
            arg1 = data
        elif code == SNAP_START:
            assert not block.snap_busy, (self.name, index)
            group = block.n % pm.GROUPS
            assert group not in (0, 1, pm.GROUPS - 2, pm.GROUPS - 1), (self.name, index, "request on a sweep edge")
            block.write(pm.ADDR_SNAP_CTRL, 1)
            self.capture_start = block.n + (pm.GROUPS - group)
            self.capture_end = self.capture_start + pm.GROUPS
        elif code == SNAP_CHECK:
            assert not block.snap_busy and block.n >= self.capture_end + 4, (self.name, index, "capture not done")
            assert None not in block.snapshot, (self.name, index)
            self.snapshots[arg0] = list(block.snapshot)
        elif code == CORE_RESET:
            block.reset_core()
            self.capture_start = self.capture_end = None
        elif code == AXI_RESET:
            block.reset_registers()
        self.filled_events.append((index, code, arg0, arg1 or 0))

    def run(self):
        dropped = set()
        pending = list(self.events)
        for index in range(len(self.samples) + 1):
            while pending and pending[0][0] == index:
                event = pending.pop(0)
                code, arg0 = event[1], event[2]
                arg1 = event[3] if len(event) > 3 else None
                self.apply(index, code, arg0, arg1)
                if code in (CORE_RESET, SAMPLE_RESET):
                    dropped.update(range(index, index + arg0))
            if index == len(self.samples):
                break
            if index in self.watch:
                self.watch[index](self.block)
            if index in dropped:
                self.expected.append(None)
                continue
            frame = self.block.n
            self.expected.append(self.block.frame(self.samples[index]))
            for leg_index, leg in enumerate(self.block.legs):
                for decided, lane, old, new in leg.moves:
                    if decided == frame:
                        self.switches.append((leg_index, index, frame, lane, old, new))
        assert not pending, pending
        self.filled_events.append((len(self.samples), END, 0, 0))
        return self

    # figures for the summary and the checks

    def depth(self, leg, first, last):
        """Cancellation depth in dB of one leg over samples first to last-1."""
        received = cancelled = 0
        for m in range(first, last):
            if self.expected[m] is None:
                continue
            dr, di = pm.unpack(self.receives[leg][m])
            er, ei = pm.unpack((self.expected[m] >> (24 * leg)) & 0xFFFFFF)
            received += dr * dr + di * di
            cancelled += er * er + ei * ei
        return 10 * math.log10(received / max(cancelled, 1))

    def moves_of(self, leg):
        return [(index, lane, old, new) for leg_index, index, frame, lane, old, new in self.switches
                if leg_index == leg]

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            if stale.startswith("snapshot") and stale.endswith(".hex"):
                os.remove(os.path.join(folder, stale))
        with open(os.path.join(folder, "input.hex"), "w") as f:
            f.writelines(f"{line:036x}\n" for line in self.samples)
        with open(os.path.join(folder, "expected.hex"), "w") as f:
            f.writelines("x" * 24 + "\n" if out is None else f"{out:024x}\n" for out in self.expected)
        with open(os.path.join(folder, "events.hex"), "w") as f:
            for index, code, arg0, arg1 in self.filled_events:
                f.write(f"{index:06x}{code:02x}{arg0 & 0xFFFFFFFF:08x}{arg1 & 0xFFFFFFFF:08x}\n")
        for k, words in self.snapshots.items():
            with open(os.path.join(folder, f"snapshot{k}.hex"), "w") as f:
                f.writelines(f"{word:08x}\n" for word in words)

    def summary(self, tail=512):
        length = len(self.samples)
        print(f"{self.name}: {length} samples, {len(self.filled_events)} events, "
              f"{len(self.snapshots)} snapshot files")
        for leg in range(4):
            moves = ", ".join(f"{index}:L{lane} {old}->{new}" for index, lane, old, new in self.moves_of(leg))
            print(f"  leg {leg}: depth {self.depth(leg, length - tail, length):5.1f} dB over the last {tail}, "
                  f"windows {self.block.legs[leg].starts}, moves (sample:lane old->new) {moves or 'none'}")


# Cases

def covers(starts, first, last):
    return any(s <= first and last <= s + pm.TAPS - 1 for s in starts)


def streams(seed, length, x_levels, plants, a_levels=((0, -12),)):
    x = reference(seed, length, list(x_levels))
    a = reference(seed + 50, length, list(a_levels))
    receives = [receive(schedule, x, a, seed * 10 + leg) for leg, schedule in enumerate(plants)]
    return x, a, receives


def case_workload():
    length = 3500
    plants = [
        [(0, Plant([(2, 0.5), (12, -0.3 + 0.3j), (230, 0.35j)], LEAKAGE[0]))],
        [(0, Plant([(4, 0.45j), (140, 0.4), (18, -0.3 - 0.2j)], LEAKAGE[1]))],
        [(0, Plant([(9, -0.5), (611, 0.35 + 0.1j), (20, 0.3j)], LEAKAGE[2]))],
        [(0, Plant([(1, 0.4 - 0.3j), (845, -0.35j), (11, 0.35)], LEAKAGE[3]))],
    ]
    x, a, receives = streams(11, length, [(0, -12)], plants)
    return Run("workload", lines(x, a, receives), setup(), receives).run()


def case_converge():
    # Each leg starts with two reflections in its initial windows, must find a
    # third one far out, and must follow the second when it jumps.
    length, change = 5000, 1800
    far = [230, 470, 611, 845]
    jump = [700, 95, 333, 560]
    plants = []
    for leg in range(4):
        before = Plant([(2, 0.5), (12, -0.3 + 0.3j), (far[leg], 0.35j)], LEAKAGE[leg])
        after = Plant([(2, 0.5), (jump[leg], -0.3 + 0.3j), (far[leg], 0.35j)], LEAKAGE[leg])
        plants.append([(0, before), (change, after)])
    # The window search is largely random, so within 5,000 samples every leg
    # finds and follows on few draws (seeds 1 to 60: seed 39 alone). The
    # seed is that one, so that the case holds a find and a follow on every
    # leg.
    x, a, receives = streams(39, length, [(0, -12)], plants)
    windows = [pm.ADDR_WINDOW + 4 * k for k in range(12)]
    events = setup() + [(4600, SNAP_START, 0), (4760, SNAP_CHECK, 0), (4760, READ, pm.ADDR_SNAP_COUNT)]
    events += [(length - 10, READ, address) for address in windows]
    run = Run("converge", lines(x, a, receives), events, receives).run()

    for leg in range(4):
        moves = run.moves_of(leg)
        found = [index for index, _, _, new in moves if new <= far[leg] <= new + 6]
        followed = [index for index, _, _, new in moves if index >= change and new <= jump[leg] <= new + 6]
        assert found and followed and covers(run.block.legs[leg].starts, jump[leg], jump[leg] + 1), (leg, moves)
        assert run.depth(leg, length - 256, length) > 20, leg
        print(f"  leg {leg}: found lag {far[leg]} at sample {found[0]}, "
              f"followed the jump to {jump[leg]} at sample {followed[0]}")
    return run


WIDE = (0.6, 1.0, 0.9 - 0.3j, 0.5)


def moves_plants(change):
    return [
        [(0, Plant([(0, 0.5), (6, 0.35, WIDE), (1022, -0.35 + 0.25j)], LEAKAGE[0]))],
        [(0, Plant([(0, 0.45j), (6, -0.3 + 0.2j, WIDE), (1022, 0.4)], LEAKAGE[1]))],
        [(0, Plant([(2, 0.5), (12, -0.3 + 0.3j), (26, 0.4j)], LEAKAGE[2])),
         (change, Plant([(2, 0.5), (12, -0.3 + 0.3j), (700, 0.4j)], LEAKAGE[2]))],
        [(0, Plant([(3, 0.45), (10, 0.35j), (28, -0.4)], LEAKAGE[3])),
         (change, Plant([(3, 0.45), (10, 0.35j), (400, -0.4)], LEAKAGE[3]))],
    ]


def retiring_on_refresh(run):
    """Moves whose old window shares lags with group 3, refreshed in the retire frame."""
    out = []
    for leg in range(4):
        for leg_index, index, frame, lane, old, new in run.switches:
            if leg_index == leg and old + pm.TAPS > 24 and old < 32:
                out.append((leg, index, frame, old, new))
    return sorted(out, key=lambda item: item[1])


def case_moves():
    # Legs 0 and 1 keep a reflection at lag 0 and one that straddles the
    # windows at 0 and 8, and must reach the reflection at lags 1022 and 1023
    # with the last start, 1016. Legs 2 and 3 have a reflection at lag 26 or
    # 28 that moves away, so windows that sit over group 3 retire in the
    # frame that refreshes it.
    length, change, seed, dwell = 4300, 1500, 5, 1
    x, a, receives = streams(seed, length, [(0, -12)], moves_plants(change))
    samples = lines(x, a, receives)
    events = setup(dwell=dwell)
    first = Run("moves", samples, events, receives).run()

    across = next(item for item in retiring_on_refresh(first) if item[1] > 400)
    decided = across[1]
    events += [(decided - 40, SNAP_START, 0),
               (decided + 1 + pm.GROUPS + 12, SNAP_CHECK, 0),
               (decided + 1 + pm.GROUPS + 12, READ, pm.ADDR_SNAP_COUNT)]
    run = Run("moves", samples, events, receives).run()

    for leg in (0, 1):
        starts = run.block.legs[leg].starts
        assert starts[:2] == [0, 8] and 1016 in starts, (leg, starts)
        assert run.depth(leg, length - 256, length) > 20, leg
    retired = retiring_on_refresh(run)
    assert retired
    print(f"  snapshot 0 taken across the move of leg {across[0]} from {across[3]} to {across[4]}, "
          f"decided at sample {across[1]}")
    for leg, index, frame, old, new in retired:
        print(f"  leg {leg}: window {old} retired in the frame that refreshes lags 24 to 31 "
              f"(decided at sample {index})")

    held = 0
    for leg in range(4):
        for decision in run.block.legs[leg].decisions:
            energy, counts = decision[4], decision[5]
            lowest = min(range(3), key=lambda lane: (energy[lane], lane))
            if decision[1] is not None and counts[lowest] < dwell and energy[lowest] < HOLD_LEVEL:
                held += 1
    assert held
    print(f"  {held} sweep ends passed over the lowest-energy lane because of its dwell count")
    return run


def case_resets():
    length = 2600
    plants = [
        [(0, Plant([(2, 0.5), (12, -0.3 + 0.3j), (330, 0.35j)], LEAKAGE[0]))],
        [(0, Plant([(5, 0.45j), (13, 0.4), (520, -0.3)], LEAKAGE[1]))],
        [(0, Plant([(1, -0.5), (10, 0.3 - 0.3j), (760, 0.35)], LEAKAGE[2]))],
        [(0, Plant([(3, 0.4 + 0.2j), (14, -0.35j), (90, 0.3)], LEAKAGE[3]))],
    ]
    x, a, receives = streams(21, length, [(0, -12)], plants)
    windows = [pm.ADDR_WINDOW + 4 * k for k in range(12)]
    events = setup()
    events += [(790, READ, address) for address in windows]
    events += [(800, AXI_RESET, 64),
               (864, READ, pm.ADDR_CTRL), (864, READ, pm.ADDR_STEP), (864, READ, pm.ADDR_DWELL)]
    events += [(864,) + event[1:] for event in setup()[:4]]
    events += [(866, WRITE, pm.ADDR_CTRL, CTRL_ALL)]
    events += [(1300, SAMPLE_RESET, 24), (1800, CORE_RESET, 32)]
    events += [(1832, READ, address) for address in windows]
    events += [(1832, READ, pm.ADDR_SNAP_COUNT), (1832, READ, pm.ADDR_STEP), (1832, READ, pm.ADDR_STATUS),
               (1324, READ, pm.ADDR_STATUS), (866, READ, pm.ADDR_STATUS)]
    events += [(2590, READ, address) for address in windows]
    run = Run("resets", lines(x, a, receives), events, receives).run()
    moved = [e for e in run.filled_events if e[1] == READ and e[0] == 790 and e[3] not in (0, 8, 16)]
    assert moved, "no window had moved before the resets"
    return run


def case_mute():
    # x is muted from 1100 to 1500, loud again for 1100 samples and then
    # drops by 30 dB. Leg 3 starts disabled and is enabled at 1800.
    length = 4200
    levels = [(0, -12), (1100, None), (1500, -12), (2600, -42)]
    plants = [
        [(0, Plant([(2, 0.5), (12, -0.3 + 0.3j), (20, 0.35j)], LEAKAGE[0]))],
        [(0, Plant([(4, 0.45j), (9, 0.4), (18, -0.3 - 0.2j)], LEAKAGE[1]))],
        [(0, Plant([(1, -0.5), (14, 0.35 + 0.1j), (21, 0.3j)], LEAKAGE[2]))],
        [(0, Plant([(0, 0.4 - 0.3j), (11, -0.35j), (17, 0.35)], LEAKAGE[3]))],
    ]
    x, a, receives = streams(31, length, levels, plants)
    events = setup(ctrl=0x37) + [(1800, WRITE, pm.ADDR_CTRL, CTRL_ALL)]
    held = {}
    watch = {m: lambda block, m=m: held.setdefault(m, [leg.wr.copy() for leg in block.legs[:3]])
             for m in (1360, 1500)}
    run = Run("mute", lines(x, a, receives), events, receives, watch).run()
    assert all((before == after).all() for before, after in zip(held[1360], held[1500]))
    for leg in range(3):
        before, after = run.depth(leg, 800, 1100), run.depth(leg, 1520, 1776)
        quiet = run.depth(leg, length - 512, length)
        assert before > 25 and after > before - 3, (leg, before, after)
        print(f"  leg {leg}: {before:.1f} dB before the mute, {after:.1f} dB just after it, "
              f"{quiet:.1f} dB at -42 dBFS")
    assert run.depth(3, 2600, 2600 + 256) > 20
    return run


def case_saturation():
    # A quiet x with a gain of three on lag 2 drives a coefficient into the
    # clamp. Then full-scale inputs saturate e, and every 29th, 31st and 37th
    # sample of x, a and d holds -2048.
    length, loud = 1200, 500
    plants = [[(0, Plant([(2, 3.0, (1.0,))], LEAKAGE[leg], noise_rms=2.0)),
               (loud, Plant([(2, 0.5), (12, 0.4j)], LEAKAGE[leg], noise_rms=700.0))] for leg in range(4)]
    x = reference(41, length, [(0, -30), (loud, -3)])
    a = reference(91, length, [(0, -12), (loud, -3)])
    extreme = pm.pack(-2048, -2048)
    for m in range(loud, length, 29):
        x[m] = extreme
    for m in range(loud, length, 31):
        a[m] = pm.pack(-2048, 1000)
    receives = [receive(schedule, x, a, 410 + leg) for leg, schedule in enumerate(plants)]
    for leg in range(4):
        for m in range(loud + leg, length, 37):
            receives[leg][m] = extreme

    clamped = []
    watch = {loud: lambda block: clamped.extend(int(abs(leg.wr).max()) for leg in block.legs)}
    run = Run("saturation", lines(x, a, receives), setup(), receives, watch).run()
    errors = [value for out in run.expected[loud:] for leg in range(4)
              for value in pm.unpack((out >> (24 * leg)) & 0xFFFFFF)]
    low, high = errors.count(-2048), errors.count(2047)
    assert all(value == pm.COEFF_LIMIT for value in clamped), clamped
    assert low > 50 and high > 50, (low, high)
    print(f"  largest |wr| of each leg at sample {loud}: {clamped}; "
          f"e components at -2048: {low}, at 2047: {high}")
    return run


def case_registers():
    length = 1000
    plants = [[(0, Plant([(2, 0.5), (12, -0.3 + 0.3j), (60 + 100 * leg, 0.35j)], LEAKAGE[leg]))]
              for leg in range(4)]
    x, a, receives = streams(51, length, [(0, -12)], plants)
    registers = [pm.ADDR_ID, pm.ADDR_CTRL, pm.ADDR_STEP, pm.ADDR_MOVE_THRESHOLD,
                 pm.ADDR_HOLD_LEVEL, pm.ADDR_DWELL, pm.ADDR_STATUS, pm.ADDR_SNAP_CTRL, pm.ADDR_SNAP_COUNT]
    windows = [pm.ADDR_WINDOW + 4 * k for k in range(12)]
    events = [(0, READ, address) for address in registers]
    # unlisted bits set, to check that only the fields are kept
    events += [(0, WRITE, pm.ADDR_STEP, 0xFFE8F4F4),
               (0, WRITE, pm.ADDR_MOVE_THRESHOLD, 0xFFF00800),
               (0, WRITE, pm.ADDR_HOLD_LEVEL, 0xABC01800),
               (0, WRITE, pm.ADDR_DWELL, 0xFFFFFFF0),
               (0, WRITE, pm.ADDR_CTRL, 0x12345FFF),
               (0, WRITE, pm.ADDR_ID, 0xFFFFFFFF)]
    events += [(0, READ, address) for address in registers + windows]
    events += [(300, SNAP_START, 0), (450, READ, pm.ADDR_STATUS), (450, READ, pm.ADDR_SNAP_COUNT),
               (530, SNAP_CHECK, 0), (530, READ, pm.ADDR_STATUS), (530, READ, pm.ADDR_SNAP_COUNT),
               (530, READ, pm.ADDR_SNAPSHOT + 4 * 2), (530, READ, pm.ADDR_SNAPSHOT + 4 * (3 * 1024 + 13))]
    events += [(700, SNAP_START, 0), (910, SNAP_CHECK, 1), (910, READ, pm.ADDR_SNAP_COUNT)]
    events += [(990, READ, address) for address in registers + windows]
    run = Run("registers", lines(x, a, receives), events, receives).run()
    reads = [(e[0], e[2], e[3]) for e in run.filled_events if e[1] == READ]
    expected = [pm.ID_VALUE, pm.RESET_CTRL, pm.RESET_STEP, pm.RESET_MOVE_THRESHOLD, pm.RESET_HOLD_LEVEL,
                pm.RESET_DWELL, 0x100, 0, 0,
                pm.ID_VALUE, CTRL_ALL, STEP_VALUE, MOVE_THRESHOLD, HOLD_LEVEL, 0, 0x100, 0, 0]
    assert [value for _, _, value in reads[:len(expected)]] == expected, reads[:len(expected)]
    later = {(index, address): value for index, address, value in reads if index}
    assert later[(450, pm.ADDR_STATUS)] == 0x300 and later[(530, pm.ADDR_SNAP_COUNT)] == 1
    assert later[(910, pm.ADDR_SNAP_COUNT)] == 2
    return run


INSIDE = [
    [(2, 0.5), (10, -0.3 + 0.3j), (18, 0.35j)],
    [(4, 0.45j), (9, 0.4), (18, -0.3 - 0.2j)],
    [(1, -0.5), (14, 0.35 + 0.1j), (21, 0.3j)],
    [(0, 0.4 - 0.3j), (11, -0.35j), (17, 0.35)],
]

# Two reflections of a leg 6 to 8 lags apart, the later one ending on lag 24,
# one past lane 2's initial window. Spacing 7 on leg 0, 6 on leg 1 and 8 on
# leg 2, whose later reflection has the plants' least gain.
PAIRS = [
    [(2, 0.5), (16, 0.4), (23, 0.35j)],
    [(4, 0.45j), (17, -0.3 + 0.3j), (23, 0.4)],
    [(1, -0.5), (15, 0.5), (23, 0.3j)],
]

# Three reflections 8 lags apart from lag 23, for leg 3. The gains are a draw
# whose search soon leaves windows at 20 and 34 with lags 31 and 32 between
# them, and a later move covers both once the window at 34 has stepped up.
CHAIN = [(23, 0.068 + 0.298j), (31, 0.308 + 0.143j), (39, 0.105 + 0.386j)]

# samples that the streams run's lead and lag phases take, see send_lead in the bench
LEAD_SAMPLES = 6690


def gap_lags(starts, lags):
    """Lags between two windows whose starts differ by 10 to 14, where no candidate fits."""
    return sorted({lag for lag in lags for low in starts for high in starts
                   if pm.TAPS < high - low < 2 * pm.TAPS and low + pm.TAPS <= lag < high})


def case_lead():
    # Samples for the lead and lag phases of the streams run, so every
    # cancelled sample must stay tied to its own frame. Legs 0 to 2 have the
    # pairs: lane 2 starts with both taps of the earlier reflection and the
    # first tap of the later one, and neither of its edge taps holds half its
    # energy. Leg 3 has the chain, and its windows must at some sweep leave a
    # tap of it in a gap of 2 to 6 lags. Every tap must end in a window and
    # stay there through the last four sweeps, since a lane that wanders can
    # pass over a tap at any one sample.
    length, held = LEAD_SAMPLES + 30, 4 * pm.GROUPS
    reflections = PAIRS + [CHAIN]
    plants = [[(0, Plant(reflections[leg], LEAKAGE[leg]))] for leg in range(4)]
    x, a, receives = streams(101, length, [(0, -12)], plants)
    windows = {}
    checked = set(range(pm.GROUPS, length, pm.GROUPS)) | set(range(length - held, length, pm.GROUPS))
    watch = {m: lambda block, m=m: windows.setdefault(m, block.windows) for m in checked}
    run = Run("lead", lines(x, a, receives), setup(), receives, watch).run()
    windows[length] = run.block.windows
    late = [starts for m, starts in windows.items() if m >= length - held]

    outside, depths = {}, {}
    for leg in range(4):
        taps = [lag + j for lag, *_ in reflections[leg] for j in (0, 1)]
        outside[leg] = sorted({lag for starts in late for lag in taps if not covers(starts[leg], lag, lag)})
        depths[leg] = run.depth(leg, length - 256, length)
        print(f"  leg {leg}: windows {run.block.legs[leg].starts}, reflection taps outside a window "
              f"in the last {held} samples {outside[leg] or 'none'}, depth {depths[leg]:.1f} dB over the last 256")

    chain_taps = [lag + j for lag, _ in CHAIN for j in (0, 1)]
    gaps = [m for m in sorted(windows) if m % pm.GROUPS == 0 and gap_lags(windows[m][3], chain_taps)]
    assert gaps, "lead: leg 3's windows never left a tap of the chain between two windows 10 to 14 lags apart"
    print(f"  leg 3: windows {windows[gaps[0]][3]} leave lags {gap_lags(windows[gaps[0]][3], chain_taps)} "
          f"of the chain in a narrow gap at sample {gaps[0]}, and at {len(gaps)} sweep starts in all")
    assert not any(outside.values()), f"lead: reflection taps outside every window {outside}"
    assert all(depth > 20 for depth in depths.values()), f"lead: depths {depths}"
    return run


SHIFT_DWELL = 2
SHIFT_HOLD_LEVEL = 0x01000
SHIFT_SNAPSHOT_LAGS = range(16, 40)


def case_shift():
    # A reflection at lags 23 and 24 sits across the initial windows at 16
    # and 24, so lane 2 holds its main tap in tap 7 and shifts to 20 at the
    # third sweep end, when DWELL 2 first lets it. Leg 0 has a move on offer
    # in that sweep, leg 1 has every lane loaded, and leg 2 has a main tap in
    # tap 0 of lane 0, whose shift to -4 is out of range. On leg 3 the main
    # tap is in tap 0 of lane 2, which asks for no shift, since lane 1's
    # window starts eight lags below it.
    # Leg 0's reflection then moves to lags 27 and 28, the edge of lane 2 at
    # 20, so the lane shifts again to 24 from a start with bit 2 set, which
    # turns the halves of the old window's snapshot slot around. A second
    # capture covers that shift, and reads of the lags around it stand in for
    # a whole second snapshot, which would cost the run too much time.
    length, moved = 930, 420
    plants = [
        [(0, Plant([(23, 0.5)], LEAKAGE[0])), (moved, Plant([(27, 0.5)], LEAKAGE[0]))],
        [(0, Plant([(3, 0.4), (10, -0.3j), (23, 0.4j)], LEAKAGE[1]))],
        [(0, Plant([(0, 0.45), (23, -0.35 + 0.2j)], LEAKAGE[2]))],
        [(0, Plant([(16, 0.45 - 0.1j)], LEAKAGE[3]))],
    ]
    x, a, receives = streams(61, length, [(0, -12)], plants)
    windows = [pm.ADDR_WINDOW + 4 * k for k in range(12)]
    events = setup(dwell=SHIFT_DWELL, hold_level=SHIFT_HOLD_LEVEL)
    events += [(300, SNAP_START, 0), (530, SNAP_CHECK, 0), (530, READ, pm.ADDR_SNAP_COUNT)]
    events += [(540, READ, address) for address in windows]
    events += [(700, SNAP_START, 0)]
    events += [(905, READ, pm.ADDR_SNAPSHOT + 4 * lag) for lag in SHIFT_SNAPSHOT_LAGS]
    events += [(905, READ, pm.ADDR_SNAP_COUNT)]
    events += [(length - 10, READ, address) for address in windows]
    edges = {}
    watch = {m: lambda block, m=m: edges.setdefault(m, [(np.abs(leg.wr) + np.abs(leg.wi)).tolist()
                                                        for leg in block.legs])
             for m in range(pm.GROUPS - 1, length, pm.GROUPS)}
    run = Run("shift", lines(x, a, receives), events, receives, watch).run()

    reads = {(index, address): value for index, code, address, value in run.filled_events if code == READ}
    first_capture = (300 // pm.GROUPS + 1) * pm.GROUPS
    for leg in range(3):
        shifts = [frame for frame, lane, old, new in run.block.legs[leg].moves if (lane, old, new) == (2, 16, 20)]
        assert shifts, f"shift: leg {leg} lane 2 never shifted from 16 to 20"
        assert first_capture <= shifts[0] + 2 < first_capture + pm.GROUPS, (leg, shifts)
        assert reads[(540, pm.ADDR_WINDOW + 4 * (3 * leg + 2))] == 20, leg
        assert reads[(length - 10, pm.ADDR_WINDOW + 4 * (3 * leg + 2))] == (24 if leg == 0 else 20), leg
        print(f"  leg {leg}: lane 2 shifted from 16 to 20, decided at frame {shifts[0]}")

    # leg 0 shifts again, from 20 to 24, inside the second capture
    again = [frame for frame, lane, old, new in run.block.legs[0].moves if (lane, old, new) == (2, 20, 24)]
    assert again and run.capture_start <= again[0] + 2 < run.capture_end, (again, run.capture_start)
    assert reads[(905, pm.ADDR_SNAP_COUNT)] == 2
    print(f"  leg 0: lane 2 shifted from 20 to 24, decided at frame {again[0]}")

    # the sweep end of leg 0's shift also had a victim and a candidate over the threshold
    frame = next(f for f, lane, old, new in run.block.legs[0].moves if lane == 2)
    decision = next(d for d in run.block.legs[0].decisions if d[0] == frame)
    best, energy, counts = decision[1], decision[4], decision[5]
    assert best is not None and best[0] >= MOVE_THRESHOLD, decision
    assert any(counts[lane] >= SHIFT_DWELL and energy[lane] < SHIFT_HOLD_LEVEL for lane in (0, 1)), decision

    # leg 3 meets every condition of a shift down but the overlap
    blocked = [m for m, magnitude in edges.items() if m > pm.GROUPS
               and 2 * magnitude[3][2][0] > sum(magnitude[3][2]) >= SHIFT_HOLD_LEVEL]
    assert blocked and all(lane != 2 for _, lane, _, _ in run.block.legs[3].moves), run.block.legs[3].moves
    print(f"  leg 3: lane 2 held at 16 with its tap 0 over half its energy at {len(blocked)} sweep ends")
    return run


# x at -12 dBFS, 30 dB lower from STEP_DROP, back at -12 dBFS for the bursts,
# each (first sample, width), and again from STEP_RETURN on
STEP_DROP = 1337
STEP_BURSTS = [(3319, 10), (3659, 11)]
STEP_RETURN = 4740


def power_sums(run, leg):
    """Running sums of one leg's receive and cancelled power, zero before sample 0."""
    received = np.array([pm.unpack(word) for word in run.receives[leg]], np.int64)
    cancelled = np.array([pm.unpack((out >> (24 * leg)) & 0xFFFFFF) for out in run.expected], np.int64)
    return [np.concatenate(([0], np.cumsum((values * values).sum(axis=1)))) for values in (received, cancelled)]


def case_step_return():
    # Short loud bursts after a quiet stretch longer than the step's span. A
    # burst has left P8 eight samples after it ends, while its samples are
    # still in the taps of the windows at 8 and 16, so every 128-frame block
    # that holds a whole burst must cancel to below its receive power. The
    # return comes just after the bursts have left the span. The step must
    # follow it within eight samples, or the first sweep after it leaves the
    # legs above their receive power, and every later block must stay below
    # it too.
    length = STEP_RETURN + 300
    levels = [(0, -12), (STEP_DROP, -42), (STEP_RETURN, -12)]
    for first, width in STEP_BURSTS:
        levels += [(first, -12), (first + width, -42)]
    plants = [[(0, Plant(INSIDE[leg], LEAKAGE[leg]))] for leg in range(4)]
    x, a, receives = streams(1, length, levels, plants)
    step = 4 | (3 << 8) | (6 << 16)
    run = Run("step_return", lines(x, a, receives), setup(step=step), receives).run()

    depths = [run.depth(leg, STEP_RETURN, STEP_RETURN + pm.GROUPS) for leg in range(4)]
    print("  depth over the 128 frames from the return: " + ", ".join(f"{d:.2f}" for d in depths) + " dB")
    assert all(d > 0 for d in depths), f"step_return: depths from the return {depths}"

    blocks = {f"burst at {first}": np.arange(max(0, first + width - pm.GROUPS), first + 1)
              for first, width in STEP_BURSTS}
    blocks[f"return at {STEP_RETURN}"] = np.arange(STEP_RETURN, length - pm.GROUPS + 1)
    above = {}
    for leg in range(4):
        received, cancelled = power_sums(run, leg)
        shown = []
        for name, starts in blocks.items():
            excess = 10 * np.log10(np.maximum(cancelled[starts + pm.GROUPS] - cancelled[starts], 1)
                                   / (received[starts + pm.GROUPS] - received[starts]))
            k = int(np.argmax(excess))
            shown.append(f"{name} {excess[k]:+.2f} dB from frame {starts[k]}")
            if excess[k] >= 0:
                above[(leg, name)] = round(float(excess[k]), 2)
        print(f"  leg {leg}: cancelled over receive power, worst block: " + ", ".join(shown))
    assert not above, f"step_return: cancelled power at or above the receive power {above}"
    return run


CASES = {
    "workload": case_workload,
    "converge": case_converge,
    "moves": case_moves,
    "resets": case_resets,
    "mute": case_mute,
    "saturation": case_saturation,
    "registers": case_registers,
    "lead": case_lead,
    "shift": case_shift,
    "step_return": case_step_return,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=ROOT, help="folder that receives the case folders")
    args = parser.parse_args()
    total = 0
    for name in args.names or CASES:
        print(f"{name}:")
        run = CASES[name]()
        run.write(args.out)
        run.summary()
        total += len(run.samples)
    print(f"{total} samples in all")


if __name__ == "__main__":
    main()
