#!/usr/bin/env python3
"""Bit-exact reference model of Powellite-EC."""

import argparse
import os
import random
import sys

# one thread for NumPy
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

LANES = 4
REFLECTION_LANES = LANES - 1
TAPS = 8
LAGS = 1024
GROUPS = LAGS // TAPS
HISTORY = 2048

COEFF_LIMIT = 32767
ACTIVITY_MIN = -32768
ACTIVITY_MAX = 32767
DWELL_LIMIT = 15

FW_ROUND = 1 << 11

LEVEL_BLOCK = 64
LEVEL_BLOCKS = 16

ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_STEP = 0x0008
ADDR_MOVE_THRESHOLD = 0x000C
ADDR_HOLD_LEVEL = 0x0010
ADDR_DWELL = 0x0014
ADDR_STATUS = 0x0018
ADDR_SNAP_CTRL = 0x001C
ADDR_SNAP_COUNT = 0x0020
ADDR_WINDOW = 0x0040
ADDR_SNAPSHOT = 0x4000

ID_VALUE = 0x50454301
RESET_CTRL = 0x30
RESET_STEP = 0x00080404
RESET_MOVE_THRESHOLD = 0x00800
RESET_HOLD_LEVEL = 0x01800
RESET_DWELL = 1

OKAY = 0
SLVERR = 2


# Sample words

def unpack(word):
    """Split a 24-bit stream word into signed (I, Q)."""
    i = word & 0xFFF
    q = (word >> 12) & 0xFFF
    return i - ((i & 0x800) << 1), q - ((q & 0x800) << 1)


def pack(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def sat12(value):
    return -2048 if value < -2048 else 2047 if value > 2047 else value


def quantize(e, qscale):
    magnitude = min(7, abs(e) >> qscale)
    return -magnitude if e < 0 else magnitude


# Fixed-width product

def fw(w, x):
    """FW(w, x) for plain integers, built row by row as the multiplier does."""
    a, b = abs(w), abs(x)
    total = 0
    for j in range(12):
        if (b >> j) & 1:
            total += ((a >> (11 - j)) << (11 - j)) << j
    m = (total + FW_ROUND) >> 12
    return -m if (w < 0) != (x < 0) else m


COLUMNS = np.arange(12)
STEPS = np.arange(TAPS)


def fw_array(w, x):
    """FW over int64 arrays. Row j of the matrix is b_j * (A >> (11 - j)) << 11."""
    w = np.asarray(w, np.int64)
    x = np.asarray(x, np.int64)
    a = np.abs(w).reshape(-1, 1)
    b = np.abs(x).reshape(-1, 1)
    rows = (((b >> COLUMNS) & 1) * (a >> (11 - COLUMNS))).sum(axis=1)
    m = (((rows << 11) + FW_ROUND) >> 12).reshape(w.shape)
    return np.where((w < 0) != (x < 0), -m, m)


# Reference power and step

class RefPower:
    """Per-sample power, 256-sample power P, eight-sample power P8, level
    history and step.

    Set step and pfloor before each frame. After frame(word), shift and ok
    hold shift(n) and ok(n) of that frame.
    """

    def __init__(self, step=4, pfloor=8):
        self.step = step
        self.pfloor = pfloor
        self.ring = [0] * 256
        self.power = 0
        self.recent = 0
        self.block_level = 0
        self.levels = [0] * LEVEL_BLOCKS
        self.n = 0
        self.shift = 0
        self.ok = 0

    def frame(self, word):
        i, q = unpack(word)
        pw = min(65535, (i * i + q * q) >> 7)
        slot = self.n % 256
        self.power += pw - self.ring[slot]
        self.recent += pw - self.ring[(slot - 8) % 256]
        self.ring[slot] = pw

        recent_level = (32 * self.recent).bit_length() - 1 if self.recent else 0
        if self.n % LEVEL_BLOCK == 0:
            self.block_level = recent_level
        else:
            self.block_level = max(self.block_level, recent_level)
        level = max(self.block_level, *self.levels, self.pfloor)
        if self.n % LEVEL_BLOCK == LEVEL_BLOCK - 1:
            self.levels = [self.block_level] + self.levels[:-1]

        self.shift = min(31, max(0, self.step + level - 17))
        self.ok = 1 if self.power >= (1 << self.pfloor) else 0
        self.n += 1


# Leg

class LegConfig:
    """Register fields that a leg sees in one frame."""

    def __init__(self, enable=1, adapt=1, track=1, qscale=6,
                 move_threshold=RESET_MOVE_THRESHOLD,
                 hold_level=RESET_HOLD_LEVEL, dwell=RESET_DWELL,
                 snap_request=0):
        self.enable = enable
        self.adapt = adapt
        self.track = track
        self.qscale = qscale
        self.move_threshold = move_threshold
        self.hold_level = hold_level
        self.dwell = dwell
        self.snap_request = snap_request


class Move:
    def __init__(self, lane, target, decided, shift=False):
        self.lane = lane
        self.target = target
        self.decided = decided
        self.shift = shift
        self.old_start = None
        self.new_wr = self.new_wi = None
        self.old_wr = self.old_wi = None

    @property
    def switch(self):
        return self.decided + 2


def _overlap(s, t):
    return abs(s - t) < TAPS


class Leg:
    """One pec_leg.

    frame() takes x(n), a(n), d(n), shift_x(n-2), shift_a(n-2), ok_x(n-2),
    ok_a(n-2) and a LegConfig (or a dict of its fields), and returns the
    cancelled word. State after a frame:

    starts        start lag of each reflection lane
    wr, wi        active coefficients of the reflection lanes, one row a lane
    vr, vi        leakage coefficients
    bank_wr, bank_wi, bank_cr, bank_ci   coefficient bank words by lag
    dwell         dwell count of each reflection lane
    turned        direction of each reflection lane's last shift since its last
                  move: +1 up, -1 down, 0 none
    error         e(n) of the last frame as (I, Q)
    move          the move in progress, or None
    snap_beats    snapshot words sent in this frame, for lags snap_base upwards
    moves         (decision frame, lane, old start, new start) of every move and shift
    decisions     (frame, best legal, best of all, victim, energies, dwell counts,
                  refreshed, shift) at every sweep end, the candidates as (A, start),
                  shift as (lane, new start) or None
    """

    def __init__(self):
        self.n = 0
        self.xr = np.zeros(HISTORY, np.int64)
        self.xi = np.zeros(HISTORY, np.int64)
        self.ar = np.zeros(HISTORY, np.int64)
        self.ai = np.zeros(HISTORY, np.int64)
        self.q_history = [(0, 0), (0, 0)]

        # rows 0 to 2 are the reflection lanes, row 3 the leakage lane
        self.coef_r = np.zeros((LANES, TAPS), np.int64)
        self.coef_i = np.zeros((LANES, TAPS), np.int64)
        self.wr = self.coef_r[:REFLECTION_LANES]
        self.wi = self.coef_i[:REFLECTION_LANES]
        self.vr = self.coef_r[REFLECTION_LANES]
        self.vi = self.coef_i[REFLECTION_LANES]
        self.starts = [TAPS * lane for lane in range(REFLECTION_LANES)]

        self.bank_wr = np.zeros(LAGS, np.int64)
        self.bank_wi = np.zeros(LAGS, np.int64)
        self.bank_cr = np.zeros(LAGS, np.int64)
        self.bank_ci = np.zeros(LAGS, np.int64)

        self.dwell = [0] * REFLECTION_LANES
        self.turned = [0] * REFLECTION_LANES
        self.move = None
        self.best = None
        self.best_any = None
        self.sweep_refreshed = True

        self.snap_armed = False
        self.snap_capturing = False
        self.snap_pending = []
        self.snap_pending_base = None
        self.snap_beats = []
        self.snap_base = None

        self.moves = []
        self.decisions = []
        self.error = (0, 0)

    def _owner_value(self, lag, old_live):
        for lane, start in enumerate(self.starts):
            if start <= lag < start + TAPS:
                return int(self.wr[lane, lag - start]), int(self.wi[lane, lag - start])
        if old_live and self.move.old_start <= lag < self.move.old_start + TAPS:
            j = lag - self.move.old_start
            return int(self.move.old_wr[j]), int(self.move.old_wi[j])
        return int(self.bank_wr[lag]), int(self.bank_wi[lag])

    def _clear(self, lane, target):
        return 0 <= target <= LAGS - TAPS and not any(
            _overlap(target, start) for other, start in enumerate(self.starts) if other != lane)

    def _shift(self, taps, cfg):
        """The shift of a sweep end as (lane, new start), or None. Also sets
        self.stuck, the lowest lane not met whose request to shift up could not be
        decided, self.cut, the steady lanes whose tap 7 holds a cut head with no
        window at start + 8, and self.met, the lanes that hold one reflection
        between them across a window edge. taps holds |w| of every tap of the
        reflection lanes."""
        energy = taps.sum(axis=1).tolist()
        low = taps[:, :TAPS // 2].max(axis=1).tolist()
        high = taps[:, TAPS // 2:].max(axis=1).tolist()
        step = TAPS // 2

        def cut_head(lane):
            w = taps[lane].tolist()
            return (w[TAPS - 1] > w[TAPS - 2] and (4 * w[TAPS - 1] > energy[lane] or w[TAPS - 1] >= max(w))
                    and 2 * w[TAPS - 1] >= cfg.hold_level)

        def turns(lane, target):
            # a lane never shifts against its last shift until a move places it again
            return (target - self.starts[lane]) * self.turned[lane] < 0 and self.dwell[lane] < DWELL_LIMIT

        # a cut head met by the next window, and that window when the lower half of
        # the first holds the first's largest tap, so that no shift up can take the
        # whole reflection
        self.met = set()
        for lane, start in enumerate(self.starts):
            if cut_head(lane) and start + TAPS in self.starts:
                self.met.add(lane)
                if low[lane] > high[lane]:
                    self.met.add(self.starts.index(start + TAPS))

        # requests, cut heads ahead of peaks at tap 0
        cut = []
        peak = []
        self.cut = []
        for lane, start in enumerate(self.starts):
            if self.dwell[lane] < cfg.dwell or energy[lane] < cfg.hold_level:
                continue
            # a window that meets the next one cuts nothing off at that edge
            w = taps[lane].tolist()
            if cut_head(lane) and start + TAPS not in self.starts:
                self.cut.append(lane)
                if high[lane] >= low[lane]:
                    target = start + step
                elif w[3] > max(w[:3]):
                    # tap 3 would come to tap 7 as a new cut head
                    continue
                else:
                    target = start - step
                if not turns(lane, target):
                    cut.append((lane, target))
            elif w[0] >= max(w) and 2 * w[0] >= cfg.hold_level and start - TAPS not in self.starts:
                # a peak that would leave a narrow gap stays, since the gap could only open again,
                # and so does one whose upper half holds a tap of a quarter of HOLD_LEVEL
                if (not self._narrow(lane, start - step) and 4 * max(w[step:]) < cfg.hold_level
                        and not turns(lane, start - step)):
                    peak.append((lane, start - step))
        requests = cut + peak
        self.stuck = next((lane for lane, target in cut
                           if target > self.starts[lane] and lane not in self.met), None)
        for lane, target in requests:
            if self._clear(lane, target):
                return lane, target

        # a blocked request lets the lane in its way step aside
        for lane, target in requests:
            if not 0 <= target <= LAGS - TAPS:
                continue
            for other, start in enumerate(self.starts):
                if (other == lane or not _overlap(target, start) or self.dwell[other] < cfg.dwell
                        or energy[other] < cfg.hold_level):
                    continue
                above = start > self.starts[lane]
                near, far = (low[other], high[other]) if above else (high[other], low[other])
                away = start + step if above else start - step
                w = taps[other].tolist()
                # a lane whose tap 3 tops its lower half would cut that reflection off at tap 7
                edge = not above and w[3] > max(w[:3])
                if far > near and not edge and self._clear(other, away) and not turns(other, away):
                    return other, away
        return self._opening(taps, energy, cfg, turns)

    def _beside_gap(self, eligible, energy, cfg):
        """The lower lane of two that hold energy, have both kept their windows for
        the last 15 sweep ends and leave a gap of 2 to 6 lags between them, or None."""
        for lane in range(REFLECTION_LANES):
            if lane not in eligible or energy[lane] < cfg.hold_level or self.dwell[lane] < DWELL_LIMIT:
                continue
            for other in range(REFLECTION_LANES):
                if (other != lane and energy[other] >= cfg.hold_level and self.dwell[other] >= DWELL_LIMIT
                        and TAPS < self.starts[other] - self.starts[lane] < 2 * TAPS):
                    # a lower lane whose cut head faces the gap takes the reflection once the upper one has gone
                    if lane in self.cut and other in eligible:
                        return other
                    return lane
        return None

    def _narrow(self, lane, target):
        """Whether a window at target would leave a gap of 2 to 6 lags to another lane's."""
        return any(TAPS < abs(target - start) < 2 * TAPS
                   for other, start in enumerate(self.starts) if other != lane)

    def _opening(self, taps, energy, cfg, turns):
        """A lane beside a narrow gap that no move can fill steps away from it, down
        first, when the half it gives up holds no tap of a quarter of HOLD_LEVEL."""
        step = TAPS // 2
        for lane, start in enumerate(self.starts):
            if self.dwell[lane] < cfg.dwell or energy[lane] < cfg.hold_level:
                continue
            w = taps[lane].tolist()
            others = [near - start for other, near in enumerate(self.starts) if other != lane]
            for gap_below, given, target in ((False, w[step:], start - step), (True, w[:step], start + step)):
                narrow = any(TAPS < (-d if gap_below else d) < 2 * TAPS for d in others)
                if (narrow and 4 * max(given) < cfg.hold_level and self._clear(lane, target)
                        and not self._narrow(lane, target) and not turns(lane, target)):
                    return lane, target
        return None

    def _products(self, q2, lags, real, imag):
        """D = q(n-2) * conj(s(n-2-k)) for an array of lags k."""
        index = (self.n - 2 - lags) % HISTORY
        sr, si = real[index], imag[index]
        return q2[0] * sr + q2[1] * si, q2[1] * sr - q2[0] * si

    def frame(self, x, a, d, shift_x, shift_a, ok_x, ok_a, cfg):
        if isinstance(cfg, dict):
            cfg = LegConfig(**cfg)
        n = self.n
        group = n % GROUPS
        slot = n % HISTORY
        self.xr[slot], self.xi[slot] = unpack(x)
        self.ar[slot], self.ai[slot] = unpack(a)
        enabled = bool(cfg.enable)

        # preload and switch
        move = self.move
        if move is not None and n == move.decided + 1:
            lags = slice(move.target, move.target + TAPS)
            move.new_wr = self.bank_wr[lags].copy()
            move.new_wi = self.bank_wi[lags].copy()
            if move.shift:
                # the lags that both windows cover keep the lane's own w(P)
                offset = move.target - self.starts[move.lane]
                kept = slice(max(0, -offset), TAPS - max(0, offset))
                taken = slice(max(0, offset), TAPS + min(0, offset))
                move.new_wr[kept] = self.wr[move.lane, taken]
                move.new_wi[kept] = self.wi[move.lane, taken]
        if move is not None and n == move.switch:
            lane = move.lane
            move.old_start = self.starts[lane]
            move.old_wr = self.wr[lane].copy()
            move.old_wi = self.wi[lane].copy()
            self.starts[lane] = move.target
            self.wr[lane] = move.new_wr
            self.wi[lane] = move.new_wi
            self.dwell[lane] = 0
        old_live = move is not None and n >= move.switch
        pending = old_live and n < move.switch + 2

        # snapshot words as they stand at the start of the frame
        self.snap_beats, self.snap_base = self.snap_pending, self.snap_pending_base
        self.snap_pending, self.snap_pending_base = [], None
        if cfg.snap_request and not self.snap_capturing:
            self.snap_armed = True
        if self.snap_armed and group == 0:
            self.snap_armed = False
            self.snap_capturing = True
        if self.snap_capturing:
            base = TAPS * group
            words = []
            for lag in range(base, base + TAPS):
                wr, wi = self._owner_value(lag, old_live)
                words.append(((wi & 0xFFFF) << 16) | (wr & 0xFFFF))
            self.snap_pending, self.snap_pending_base = words, base
            if group == GROUPS - 1:
                self.snap_capturing = False

        if group == GROUPS - 1:
            held = np.abs(self.wr) + np.abs(self.wi)
            energy = held.sum(axis=1).tolist()

        # filter output
        lags = np.array(self.starts).reshape(-1, 1) + STEPS
        x_index = ((n - lags) % HISTORY).ravel()
        a_index = (n - STEPS) % HISTORY
        tr = np.concatenate((self.xr[x_index], self.ar[a_index]))
        ti = np.concatenate((self.xi[x_index], self.ai[a_index]))
        cr = self.coef_r.ravel()
        ci = self.coef_i.ravel()
        products = fw_array(np.concatenate((cr, ci, cr, ci)),
                            np.concatenate((tr, ti, ti, tr))).reshape(4, -1).sum(axis=1)
        yr = (int(products[0] - products[1]) + 2) >> 2
        yi = (int(products[2] + products[3]) + 2) >> 2
        dr, di = unpack(d)
        er = sat12(dr - yr)
        ei = sat12(di - yi)
        self.error = (er, ei)
        q2 = self.q_history[0]
        self.q_history = [self.q_history[1],
                          (quantize(er, cfg.qscale), quantize(ei, cfg.qscale))]
        result = pack(er, ei) if enabled else d & 0xFFFFFF

        # coefficient update
        if enabled and cfg.adapt and q2 != (0, 0) and (ok_x or ok_a):
            rows = np.array([bool(ok_x)] * REFLECTION_LANES + [bool(ok_a)])
            if pending:
                # the new set waits for its own first error, and the old set takes the two pending ones
                rows[move.lane] = False
                if ok_x:
                    pr, pi = self._products(q2, move.old_start + STEPS, self.xr, self.xi)
                    move.old_wr = np.minimum(np.maximum(move.old_wr + (pr >> shift_x), -COEFF_LIMIT), COEFF_LIMIT)
                    move.old_wi = np.minimum(np.maximum(move.old_wi + (pi >> shift_x), -COEFF_LIMIT), COEFF_LIMIT)
            xr_, xi_ = self._products(q2, lags, self.xr, self.xi)
            ar_, ai_ = self._products(q2, STEPS, self.ar, self.ai)
            shifts = np.array([shift_x] * REFLECTION_LANES + [shift_a]).reshape(-1, 1)
            new_r = self.coef_r + (np.vstack((xr_, ar_)) >> shifts)
            new_i = self.coef_i + (np.vstack((xi_, ai_)) >> shifts)
            self.coef_r[rows] = np.minimum(np.maximum(new_r, -COEFF_LIMIT), COEFF_LIMIT)[rows]
            self.coef_i[rows] = np.minimum(np.maximum(new_i, -COEFF_LIMIT), COEFF_LIMIT)[rows]

        # lane-owned lags, and the windows that candidates must avoid
        owned = list(self.starts)
        if old_live:
            owned.append(move.old_start)
        reserved = list(owned)
        if move is not None and not old_live:
            reserved.append(move.target)

        # activity refresh
        if group == 0:
            self.sweep_refreshed = True
        if enabled and cfg.track and ok_x:
            base = TAPS * group
            free = [lag for lag in range(base, base + TAPS)
                    if not any(start <= lag < start + TAPS for start in owned)]
            if free:
                free = np.array(free)
                pr, pi = self._products(q2, free, self.xr, self.xi)
                c_r = self.bank_cr[free]
                c_i = self.bank_ci[free]
                self.bank_cr[free] = np.minimum(np.maximum(c_r - (c_r >> 3) + (pr >> 4), ACTIVITY_MIN), ACTIVITY_MAX)
                self.bank_ci[free] = np.minimum(np.maximum(c_i - (c_i >> 3) + (pi >> 4), ACTIVITY_MIN), ACTIVITY_MAX)
        else:
            self.sweep_refreshed = False

        # retire
        if move is not None and n == move.switch + 2:
            lags = slice(move.old_start, move.old_start + TAPS)
            self.bank_wr[lags] = move.old_wr
            self.bank_wi[lags] = move.old_wi
            self.bank_cr[lags] = 0
            self.bank_ci[lags] = 0

        # candidate windows
        if group == 0:
            self.best = None
            self.best_any = None
        first = max(0, TAPS * group - 6)
        last = TAPS * group + TAPS
        magnitude = (np.abs(self.bank_cr[first:last]) + np.abs(self.bank_ci[first:last])).tolist()
        for start in range(first, TAPS * group + 1, 2):
            activity = sum(magnitude[start - first:start - first + TAPS])
            if self.best_any is None or activity > self.best_any[0]:
                self.best_any = (activity, start)
            if any(_overlap(start, r) for r in reserved):
                continue
            if self.best is None or activity > self.best[0]:
                self.best = (activity, start)

        if move is not None and n == move.switch + 2:
            self.move = None

        # shift and move decision
        if group == GROUPS - 1:
            shift = None
            if cfg.track and enabled and self.sweep_refreshed:
                shift = self._shift(held, cfg)
            victim = None
            target = None
            if (shift is None and cfg.track and enabled and self.sweep_refreshed and self.best is not None
                    and self.best[0] >= cfg.move_threshold):
                # lanes that hold one reflection across a window edge are never victims
                eligible = [lane for lane in range(REFLECTION_LANES)
                            if self.dwell[lane] >= cfg.dwell and lane not in self.met]
                quiet = min(eligible, key=lambda lane: (energy[lane], lane)) if eligible else None
                target = self.best[1]
                if quiet is not None and energy[quiet] < cfg.hold_level:
                    victim = self._beside_gap(eligible, energy, cfg)
                if victim is None and quiet is not None and energy[quiet] < cfg.hold_level:
                    victim = quiet
                    # a quiet lane goes to meet a cut head that no shift could serve
                    for lane in self.cut:
                        spot = self.starts[lane] + TAPS
                        if spot <= LAGS - TAPS and not any(_overlap(spot, s) for s in self.starts):
                            target = spot
                            break
                if victim is None:
                    # a lane with no tap of half HOLD_LEVEL holds no reflection, however
                    # much noise it has picked up
                    weak = [lane for lane in eligible if 2 * held[lane].max() < cfg.hold_level]
                    victim = weak[0] if weak else self.stuck
            if shift is not None:
                lane, target = shift
                self.turned[lane] = 1 if target > self.starts[lane] else -1
                self.move = Move(lane, target, n, shift=True)
                self.moves.append((n, lane, self.starts[lane], target))
            elif victim is not None:
                self.turned[victim] = 0
                self.move = Move(victim, target, n)
                self.moves.append((n, victim, self.starts[victim], target))
            self.decisions.append((n, self.best, self.best_any, victim, energy,
                                   list(self.dwell), self.sweep_refreshed, shift))
            self.dwell = [min(DWELL_LIMIT, count + 1) for count in self.dwell]

        self.n += 1
        return result


# Top level

class Block:
    """pec_top: registers, reference power, the two-frame step pipeline,
    four legs and the snapshot memory.

    frame(line) takes one 144-bit input line {rx3, rx2, rx1, rx0, adj, ref}
    and returns the 96-bit cancelled line {cancel3, ..., cancel0}.
    """

    def __init__(self):
        self.snapshot = [None] * (4 * LAGS)
        self.reset_registers()
        self.reset_core()

    def reset_registers(self):
        self.ctrl = RESET_CTRL
        self.step = RESET_STEP
        self.move_threshold = RESET_MOVE_THRESHOLD
        self.hold_level = RESET_HOLD_LEVEL
        self.dwell = RESET_DWELL

    def reset_core(self):
        """Core reset and initialization pass. The snapshot memory keeps its
        words, because the pass does not clear it."""
        self.n = 0
        self.legs = [Leg() for _ in range(4)]
        self.power_x = RefPower()
        self.power_a = RefPower()
        self.pipeline = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.snap_busy = False
        self.snap_request = False
        self.snap_count = 0

    @property
    def ready(self):
        return True

    def write(self, address, data):
        """AXI write with every strobe set. Returns the response."""
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 0x3F
        elif address == ADDR_STEP:
            self.step = data & 0x001F0F0F
        elif address == ADDR_MOVE_THRESHOLD:
            self.move_threshold = data & 0xFFFFF
        elif address == ADDR_HOLD_LEVEL:
            self.hold_level = data & 0xFFFFF
        elif address == ADDR_DWELL:
            self.dwell = data & 0xF
        elif address == ADDR_SNAP_CTRL:
            if data & 1 and not self.snap_busy and self.ready:
                self.snap_busy = True
                self.snap_request = True
        elif address not in (ADDR_ID, ADDR_STATUS, ADDR_SNAP_COUNT) and not self._read_only(address):
            return SLVERR
        return OKAY

    @staticmethod
    def _read_only(address):
        if address % 4:
            return False
        if ADDR_WINDOW <= address < ADDR_WINDOW + 4 * 4 * REFLECTION_LANES:
            return True
        return ADDR_SNAPSHOT <= address < ADDR_SNAPSHOT + 4 * 4 * LAGS

    def read(self, address):
        """AXI read. Returns (response, data); data is None for a SNAPSHOT
        word that no capture has written."""
        if address == ADDR_ID:
            return OKAY, ID_VALUE
        if address == ADDR_CTRL:
            return OKAY, self.ctrl
        if address == ADDR_STEP:
            return OKAY, self.step
        if address == ADDR_MOVE_THRESHOLD:
            return OKAY, self.move_threshold
        if address == ADDR_HOLD_LEVEL:
            return OKAY, self.hold_level
        if address == ADDR_DWELL:
            return OKAY, self.dwell
        if address == ADDR_STATUS:
            return OKAY, (int(self.ready) << 8) | (int(self.snap_busy) << 9)
        if address == ADDR_SNAP_CTRL:
            return OKAY, 0
        if address == ADDR_SNAP_COUNT:
            return OKAY, self.snap_count
        if self._read_only(address) and address < ADDR_SNAPSHOT:
            index = (address - ADDR_WINDOW) // 4
            return OKAY, self.legs[index // REFLECTION_LANES].starts[index % REFLECTION_LANES]
        if self._read_only(address):
            if self.snap_busy:
                return SLVERR, 0
            return OKAY, self.snapshot[(address - ADDR_SNAPSHOT) // 4]
        return SLVERR, 0

    def leg_config(self, leg, snap_request):
        return LegConfig(enable=(self.ctrl >> leg) & 1,
                         adapt=(self.ctrl >> 4) & 1,
                         track=(self.ctrl >> 5) & 1,
                         qscale=(self.step >> 8) & 0xF,
                         move_threshold=self.move_threshold,
                         hold_level=self.hold_level,
                         dwell=self.dwell,
                         snap_request=snap_request)

    def frame(self, line):
        ref = line & 0xFFFFFF
        adj = (line >> 24) & 0xFFFFFF
        step = self.step & 0xF
        pfloor = (self.step >> 16) & 0x1F

        for power, word in ((self.power_x, ref), (self.power_a, adj)):
            power.step = step
            power.pfloor = pfloor
            power.frame(word)
        shift_x, ok_x, shift_a, ok_a = self.pipeline[0]
        self.pipeline = [self.pipeline[1],
                         (self.power_x.shift, self.power_x.ok, self.power_a.shift, self.power_a.ok)]

        request = self.snap_request
        self.snap_request = False
        result = 0
        for index, leg in enumerate(self.legs):
            rx = (line >> (48 + 24 * index)) & 0xFFFFFF
            cancelled = leg.frame(ref, adj, rx, shift_x, shift_a, ok_x, ok_a,
                                  self.leg_config(index, request))
            result |= cancelled << (24 * index)
            for j, word in enumerate(leg.snap_beats):
                self.snapshot[LAGS * index + leg.snap_base + j] = word

        if self.legs[0].snap_beats and self.legs[0].snap_base == LAGS - TAPS:
            self.snap_count = (self.snap_count + 1) & 0xFFFF
            self.snap_busy = False
        self.n += 1
        return result

    @property
    def windows(self):
        return [list(leg.starts) for leg in self.legs]


# Self-check

def _fw_direct(w, x):
    """FW from the column definition: every bit pair with i + j >= 11."""
    a, b = abs(w), abs(x)
    total = 0
    for i in range(15):
        for j in range(12):
            if i + j >= 11 and (a >> i) & 1 and (b >> j) & 1:
                total += 1 << (i + j)
    m = (total + (1 << 11)) >> 12
    return -m if (w < 0) != (x < 0) else m


def selftest():
    failures = []

    def check(name, good):
        if not good:
            failures.append(name)
        print(f"{'ok  ' if good else 'FAIL'} {name}")

    # every sample magnitude against a spread of coefficient magnitudes
    a = np.unique(np.concatenate((np.arange(0, COEFF_LIMIT + 1, 13), np.arange(2048),
                                  np.arange(COEFF_LIMIT - 2047, COEFF_LIMIT + 1)))).astype(np.int64)
    mismatches = 0
    for b in range(2049):
        dropped = np.zeros_like(a)
        for j in range(11):
            if (b >> j) & 1:
                dropped += (a & ((1 << (11 - j)) - 1)) << j
        expected = (a * b - dropped + (1 << 11)) >> 12
        mismatches += int(np.count_nonzero(fw_array(a, np.full_like(a, b)) != expected))
    check("FW over every sample magnitude, T = A*B - dropped columns", mismatches == 0)

    rng = random.Random(1)
    pairs = [(rng.randint(-COEFF_LIMIT, COEFF_LIMIT), rng.randint(-2048, 2047)) for _ in range(3000)]
    pairs += [(w, x) for w in (-COEFF_LIMIT, -1, 0, 1, COEFF_LIMIT) for x in (-2048, -1, 0, 1, 2047)]
    ws = np.array([p[0] for p in pairs], np.int64)
    xs = np.array([p[1] for p in pairs], np.int64)
    direct = [_fw_direct(w, x) for w, x in pairs]
    check("FW with signs against the bit-pair sum",
          [fw(w, x) for w, x in pairs] == direct and fw_array(ws, xs).tolist() == direct)

    samples = np.arange(-2048, 2048, dtype=np.int64)
    check("FW(16384, x) = 4x", np.array_equal(fw_array(np.full_like(samples, 16384), samples), 4 * samples))
    extremes = fw_array(np.array([COEFF_LIMIT, -COEFF_LIMIT]), np.array([-2048, -2048]))
    check("FW range at full scale", extremes.tolist() == [-16384, 16384])
    check("FW odd in w", np.array_equal(fw_array(-ws, xs), -fw_array(ws, xs)))

    # leg: leakage tap of 1.0 at lag 0 subtracts a exactly, disabled leg passes d
    leg = Leg()
    leg.vr[0] = 16384
    frozen = LegConfig(adapt=0, track=0)
    exact = True
    for _ in range(200):
        a_word = pack(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        d_word = pack(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        ai, aq = unpack(a_word)
        di, dq = unpack(d_word)
        out = leg.frame(0, a_word, d_word, 0, 0, 1, 1, frozen)
        exact &= out == pack(sat12(di - ai), sat12(dq - aq))
    check("leg output d - a with v[0] = 1.0", exact)

    leg = Leg()
    off = LegConfig(enable=0)
    passed = all(leg.frame(pack(-2048, -2048), pack(-2048, 5), d, 3, 3, 1, 1, off) == d
                 for d in (pack(-2048, 2047), 0, pack(17, -300)))
    check("disabled leg passes d, keeps coefficients",
          passed and not leg.wr.any() and not leg.bank_cr.any())

    power = RefPower()
    for _ in range(256):
        power.frame(pack(-2048, -2048))
    check("power clamp and shift at full scale",
          power.power == 256 * 65535 and power.shift == 10 and power.ok == 1)
    quiet = RefPower()
    for _ in range(300):
        quiet.frame(pack(1, 1))
    check("power floor", quiet.ok == 0 and quiet.shift == 0)
    for _ in range(1500):
        quiet.frame(pack(1, 1))
    for _ in range(8):
        quiet.frame(pack(-2048, -2048))
    check("full-scale step eight samples after a long silence", quiet.shift == 10)

    # loud, a 30 dB drop, two short bursts, quiet; STEP 15 keeps the shift off its clamps
    rng = random.Random(2)
    spans = [(1200, 700), (1500, 22), (12, 2000), (1300, 22), (20, 1000), (1200, 22)]
    words = [pack(rng.randint(-peak, peak), rng.randint(-peak, peak))
             for length, peak in spans for _ in range(length)]
    power = RefPower(step=15, pfloor=4)
    shifts = []
    for word in words:
        power.frame(word)
        shifts.append(power.shift)
    pw = [min(65535, (i * i + q * q) >> 7) for i, q in map(unpack, words)]
    recent = np.convolve(pw, np.ones(TAPS, np.int64))[:len(pw)]
    levels = np.array([(32 * int(p)).bit_length() - 1 if p else 0 for p in recent])
    spanned = [max(4, int(levels[max(0, LEVEL_BLOCK * (m // LEVEL_BLOCK - LEVEL_BLOCKS)):m + 1].max()))
               for m in range(len(words))]
    check("step level is the largest 32 P8 level of this block and the 16 before",
          shifts == [15 + level - 17 for level in spanned])
    covered = [max(4, int(levels[max(0, m - (LAGS - TAPS)):m + 1].max())) for m in range(len(words))]
    check("step covers the eight taps of a window at any lag up to 1016",
          all(shift >= 15 + level - 17 for shift, level in zip(shifts, covered)))

    # steady cost: shift against the one that P(n) alone would give, noise of the test plants
    from stimulus import complex_noise, dbfs_rms, to_word
    power = RefPower(step=4, pfloor=8)
    excess = [0] * 4
    for m, sample in enumerate(complex_noise(3, 16384, dbfs_rms(-12))):
        power.frame(to_word(sample))
        if m >= LEVEL_BLOCK * (LEVEL_BLOCKS + 1):
            gap = power.shift - (4 + power.power.bit_length() - 1 - 17)
            excess[gap if 0 <= gap <= 2 else 3] += 1
    share = [100 * count / sum(excess) for count in excess]
    print(f"     shift above P(n)'s at -12 dBFS by 0, 1, 2: {share[0]:.1f}, {share[1]:.1f}, {share[2]:.1f} % of frames")
    check("steady step at most two above P(n)'s", excess[3] == 0)

    block = Block()
    block.write(ADDR_CTRL, 0xFFFFFFFF)
    block.write(ADDR_STEP, 0xFFFFFFFF)
    check("register masks", block.read(ADDR_CTRL) == (OKAY, 0x3F)
          and block.read(ADDR_STEP) == (OKAY, 0x001F0F0F)
          and block.read(0x0024) == (SLVERR, 0))

    print(f"{len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="check FW and a few invariants")
    parser.add_argument("--perturb-fw", action="store_true",
                        help="round FW at column 10 instead of 11, to see the self-check fail")
    args = parser.parse_args()
    if args.perturb_fw:
        global FW_ROUND
        FW_ROUND = 1 << 10
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
