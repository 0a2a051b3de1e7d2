Powellite-EC specification
==========================

Powellite-EC removes the downstream echo and the adjacent-band leakage from the
four upstream receive streams of one 96 MHz channel of the full-duplex DOCSIS
node chip. The block is built on ASAP7 as a top level, ``pec_top``, that holds
four copies of one hardened partition, ``pec_leg`` (``u_leg0`` to ``u_leg3``,
one per RF leg), and three SRAM macros of its own. Each leg holds eight SRAM
macros, so the block has 35.

The algorithm follows "A Novel Low-Power High-Precision Implementation for
Sign-Magnitude DLMS Adaptive Filters", sections 2.2 (sign-magnitude error) and
2.3 (fixed-width approximation). The reference model in ``model/`` implements
every rule in this document at the sample level, and the testbench compares
the RTL with it bit for bit.

Signal processing
-----------------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - notes
   * - samples x (reference), a (adjacent reference), d (receive), e (cancelled)
     - 12-bit I and 12-bit Q, two's complement
     - a 24-bit stream word holds I in bits 11:0 and Q in bits 23:12
   * - coefficient w (echo) and v (leakage)
     - 16-bit I and Q, two's complement, 14 fraction bits
     - held in [-32767, 32767], so its magnitude fits 15 bits
   * - error q
     - sign and 3-bit magnitude per component
     - component values -7 to 7
   * - activity c
     - 16-bit I and Q, two's complement
     - saturated to [-32768, 32767]
   * - per-sample power pw
     - 16-bit unsigned
     - one for x, one for a
   * - 256-sample power P
     - 24-bit unsigned
     - sum of the last 256 pw
   * - 8-sample power P8
     - 19-bit unsigned
     - sum of the last 8 pw

Frames are numbered n = 0, 1, 2, ... from the first frame after the
initialization pass. Sample n of every stream belongs to frame n. Before
frame 0 every sample, error, power and history value counts as zero.

Filter output
~~~~~~~~~~~~~

A leg runs ``LANES`` windows of eight contiguous taps, one per MAC lane.
``LANES`` is 4 (``pec_pkg``). Lanes 0 to LANES-2 are reflection lanes on x, and
lane LANES-1 is the leakage lane on a with its window fixed at lags 0 to 7::

    y(n) = sum over reflection lanes l, j = 0..7 of  w[s_l + j](n) * x(n - s_l - j)
         + sum over j = 0..7 of  v[j](n) * a(n - j)
    e(n) = sat12(d(n) - y(n))

Each complex product uses four fixed-width real products::

    re(w * x) = FW(wr, xr) - FW(wi, xi)
    im(w * x) = FW(wr, xi) + FW(wi, xr)

The fixed-width product FW(w, x) of a 16-bit coefficient and a 12-bit sample
follows the fixed-width approach of "A Novel Low-Power High-Precision
Implementation for Sign-Magnitude DLMS Adaptive Filters" (section 2.3) with a
compensation of our own. It drops the 11 lowest columns of the partial-product
matrix of the magnitudes, keeps column 11 unchanged, and adds a rounding
constant of 2^11 before the shift. The paper's h = 0 multiplier (section
2.3.1) instead weights the products of column 11 and truncates, and gives
different products. With A = ``|w|`` (15 bits), B = ``|x|`` (12 bits, ``|-2048|`` = 2048) and
a_i, b_j their bits::

    T  = sum over i, j with i + j >= 11 of  a_i * b_j * 2^(i+j)
    M  = (T + 2^11) >> 12
    FW = M if sign(w) == sign(x) or M == 0, else -M

T is the sum of 12 rows, row j being ``b_j * ((A >> (11 - j)) << (11 - j)) << j``
for j < 11 and ``b_j * (A << j)`` for j = 11. FW has a weight of 2^-2 sample
LSB and lies in [-16384, 16384]. Both components of y are accumulated
exactly from the FW terms (22-bit signed) and then rounded::

    y = (acc + 2) >>> 2

``>>>`` is an arithmetic shift to the right (floor). sat12 clamps to
[-2048, 2047] per component.

Error quantization
~~~~~~~~~~~~~~~~~~

For each component of e(n), with the register field QSCALE (0 to 11)::

    qmag = min(7, |e| >> QSCALE)          (|-2048| = 2048)
    q    = -qmag if e < 0 else qmag

Update
~~~~~~

The update is a delayed NLMS with an adaptation delay of exactly two frames.
In frame n every tap k of an active window is updated once::

    w[k](n+1) = sat16(w[k](n) + (D(n, k) >>> shift_x(n-2)))
    D(n, k)   = q(n-2) * conj(x(n-2-k))
    re D      = qr * xr + qi * xi
    im D      = qi * xr - qr * xi

with x = x(n-2-k), q = q(n-2) and sat16 clamping to [-32767, 32767]. The
leakage taps use a(n-2-j) and shift_a(n-2) in the same way. The update of a
window in frame n is applied only when all of these hold: the leg is enabled
in frame n, CTRL.ADAPT is 1, and ok_x(n-2) (ok_a(n-2) for the leakage lane)
is 1. Otherwise w[k](n+1) = w[k](n).

Reference power and step
~~~~~~~~~~~~~~~~~~~~~~~~

For each reference (x shown, a alike)::

    pw(n)   = min(65535, (xr^2 + xi^2) >> 7)
    P(n)    = sum over m = 0..255 of pw(n - m)
    P8(n)   = sum over m = 0..7 of pw(n - m)
    V(n)    = floor(log2(32 * P8(n)))                      (floor(log2 0) = 0)
    ok_x(n) = 1 if P(n) >= 2^PFLOOR else 0

The step follows the loudest V over the current block of 64 frames and the
16 blocks before it. The top keeps a block level R and sixteen saved levels
G0 to G15 per reference, all zero after the initialization pass::

    R(n)       = V(n) if n mod 64 = 0, else max(R(n-1), V(n))
    L(n)       = max(R(n), G0, G1, ..., G15, PFLOOR)
    shift_x(n) = min(31, max(0, STEP + L(n) - 17))

In a frame with n mod 64 = 63, after L(n) is known, G15..G1 take G14..G0 and
G0 takes R(n). L(n) is then the largest of PFLOOR and V(t) for t from
64 * (floor(n / 64) - 16) to n, a span of 1,025 to 1,088 frames.

STEP and PFLOOR are the values in force in frame n, so shift_x(n) and ok_x(n)
follow a register write from the first frame that the write reaches, and the
update of frame n works with the values of frame n-2.

The span is set by the windows. The update of frame n multiplies x(n-2-k) by
2^-shift_x(n-2). With m = n-2, a window that starts at lag s holds x(m-s) to
x(m-s-7) in its taps, whose power is P8(m-s). Windows start at lags 0 to
1016, and shift_x(m) has to cover P8(t) for t from m-1016 to m, which the
span above always holds. 32 * P8 is the 256-sample power that a window's
eight samples would give, and we call 32 * P8(m-s) / 2^L(m) the loop gain of
the window. 2^(L(m)+1) is above 32 * P8 of every window in the span, and no
window's loop gain reaches 2. With a steady reference a window over the
loudest eight samples of the span sits between 1 and 2. A burst, a drop or a
return therefore raises no window above its steady-state loop gain. The
leakage lane's window on a is fixed at lags 0 to 7 and needs only V(n), but
a follows the same rule. A step for a from its recent 256-sample powers and
V(n) alone settled the test plants no faster.

Three cases show the rule at work. A reference that returns loud after a
long quiet spell sets its step from its first sample. A burst of a few loud
samples keeps the step small until it has left the taps of the last window,
and windows far from lag 0 do not update hard on it. A reference that drops
30 dB keeps its small step until its loud samples have left every tap line.
P(n) needs no term of its own. It is the sum of P8(n), P8(n-8), ...,
P8(n-248), and 32 times the largest of these is at least P(n).

The rule costs speed in steady state, because the loudest eight samples out
of about a thousand lie well above their mean. For complex noise at -12 dBFS
shift_x(n) is one larger than a step from P(n) alone would be in about 56 % of
the frames and two larger in about 44 %, which makes the update two to four
times smaller. ``python3 model/pec_model.py --selftest`` prints these
fractions. The Results section gives the settling time and depth that the
test plants reach with this step.

The floor test uses P(n) alone, so updates and activity refreshes stop as soon
as a muted reference has been quiet for 256 samples.

Activity tracker
----------------

Activity figures
~~~~~~~~~~~~~~~~

Each lag k of x (0 to 1023) has a complex activity c[k], kept in the
coefficient bank word of that lag. The tracker refreshes lags in groups of
eight. Frame n refreshes group g(n) = n mod 128, lags 8g to 8g+7, so a sweep of
all 1,024 lags takes 128 frames and sweeps start at frames with g = 0. For each
lag k of the group that no lane owns (see ownership below)::

    c[k] = sat16(c[k] - (c[k] >>> 3) + (D(n, k) >>> 4))      per component

where D(n, k) is the update product above. A refresh happens in frame n only
when the leg is enabled in frame n, CTRL.TRACK is 1 and ok_x(n-2) is 1;
otherwise the group's activities are left unchanged. The magnitude of an
activity is ``|c| = |cr| + |ci|`` (17 bits).

Window candidates
~~~~~~~~~~~~~~~~~

A candidate window starts on an even lag s from 0 to 1016 and covers lags s to
s+7. Its activity is ``A(s) = sum over k = s..s+7 of |c[k]|`` (20 bits), taken
from the activities as they stand at the end of frame n in which lag s+7 is
refreshed. Frame n evaluates the starts 8g-6, 8g-4, 8g-2 and 8g (those that are
not negative), so every start is evaluated once per sweep.

A candidate is legal when it overlaps none of the reserved windows at its
evaluation. The reserved windows are the active window of every reflection
lane, the target of a move that has been decided and not yet switched, and
the old window of a move, up to and including its retire frame. Two windows
overlap when their starts differ by less than 8.

Through the sweep the tracker keeps the best legal candidate: the one with the
greatest A, the earlier-evaluated (lower s) on a tie.

Move decision
~~~~~~~~~~~~~

The decision is taken in the last frame of a sweep (g = 127), after that
frame's candidates, and only when CTRL.TRACK is 1, the leg is enabled in that
frame and every frame of the sweep refreshed its group (no refresh was
skipped). A shift is considered first, and a move only when no shift is
decided, so at most one window changes per sweep.

The figures of a reflection lane are taken over w(n) of the decision frame.
With ``|w[k]| = |wr| + |wi|`` of tap k of its active window, its coefficient
energy is ``E = sum over its 8 taps of |w[k]|`` (20 bits). Its largest tap is
the tap with the greatest ``|w[k]|``, and the lower half (taps 0 to 3) holds
the largest tap when some tap there is greater than every tap of the upper half
(taps 4 to 7), and likewise the other way round. A lane's dwell count is the
number of sweep ends since its last switch (or since the initialization pass),
saturating at 15. Every count rises by one after the decision of each sweep
end.

Each reflection lane also keeps the direction of its last shift, up or down,
or none after the initialization pass and after each move of the lane. While
its dwell count is below 15, no rule below shifts a lane against that
direction: a request, a step aside or an opening that would do so is not
made. One shift can therefore not undo another, as two rules, or one rule in
two directions, would otherwise do at every sweep end and stop every move of
the leg, since a move is decided only when no shift is.

A shift moves a lane's window by four lags. Reflection lane l, with start s,
asks for a shift when its dwell count is at least DWELL, its E is at least
HOLD_LEVEL and one of these holds:

1. Tap 7 holds the first tap of a reflection that the window cuts off:
   ``|w[7]| > |w[6]|``, ``2 |w[7]| >= HOLD_LEVEL``, either tap 7 is the
   largest tap or ``4 |w[7]| > E``, and no other lane's window starts at
   s + 8. We say that tap 7 holds a cut head. The target is s' = s + 4, so
   that the window takes the whole reflection, unless the lower half holds
   the largest tap. Then it is s' = s - 4, and the window keeps what its
   lower half holds and leaves the cut reflection to a move, but when tap 3
   is greater than each of taps 0 to 2 the lane asks for nothing: tap 3 would
   come to tap 7 as a new cut head.
2. Otherwise, tap 0 is the largest tap (``|w[0]| >= |w[k]|`` for every k),
   ``2 |w[0]| >= HOLD_LEVEL``, no other lane's window starts at s - 8, the
   target s' = s - 4 leaves no narrow gap to another lane's window, and every
   tap of the upper half, which the shift gives up, has
   ``4 |w[k]| < HOLD_LEVEL``.

A window that meets the next one cuts nothing off at that edge, since the
next window holds the rest of the reflection. The floor of half HOLD_LEVEL on
the edge tap keeps a lane that holds only noise, with E just above
HOLD_LEVEL, from shifting at random.

Requests of the first kind are taken before those of the second, and within a
kind the lowest lane first. The first request whose target lies in 0 to 1016
and overlaps no other lane's active window is decided.

When no request can be decided, a lane in the way may step aside. The requests
are taken in the same order, skipping those whose target is out of range. For
a request whose target overlaps the window of lane m, lane m shifts by four
lags away from the requesting lane (up when it lies above) when all of these
hold:

* m's dwell count is at least DWELL and its E is at least HOLD_LEVEL;
* the half of m's window away from the requesting lane holds m's largest tap;
* when m would shift down, tap 3 is not greater than each of taps 0 to 2, as
  it would come to tap 7 as a cut head and take the window straight back;
* m's own target lies in 0 to 1016 and overlaps no other lane's window.

The first request that finds such a lane decides that lane's shift. The
requesting lane shifts at a later sweep end, once its target is clear.

Two windows whose starts differ by 10, 12 or 14 leave a narrow gap of 2 to 6
lags between them. No candidate fits in a narrow gap, so a reflection there
is never covered by a move. When no request and no stepping aside can be
decided, a lane beside a narrow gap opens it by shifting four lags away from
it, when all of these hold:

* its dwell count is at least DWELL and its E is at least HOLD_LEVEL;
* every tap of the half that it gives up, the half towards the gap, has
  ``4 |w[k]| < HOLD_LEVEL``;
* its target lies in 0 to 1016, overlaps no other lane's window and leaves no
  narrow gap to another lane's window.

The lanes are taken lowest first, and each tries a shift down, away from a
narrow gap above it, before a shift up. A gap of 2 lags would stay narrow, so
only gaps of 4 and 6 lags open, to 8 and 10 lags, and a move can then place a
window over what they hold.

Two lanes hold one reflection between them when tap 7 of one, at start s,
passes the tests of a cut head but for the last (the next window does start
at s + 8), and the other lane's window starts at s + 8. The lower lane of
such a pair is never a victim. The upper lane is not either when the lower
half of the lower lane holds that lane's largest tap, as no shift of the
lower lane can then take the reflection whole.

A move is decided when no shift is and both of these hold:

* a legal candidate exists with A >= MOVE_THRESHOLD;
* a victim exists. The eligible lanes are the reflection lanes whose dwell
  count is at least DWELL and that the pairs above do not keep. The victim
  is the first of these that exists:

  1. when there is a quiet lane (the next kind), a lane beside a settled
     narrow gap: the lowest eligible lane with E at least HOLD_LEVEL and a
     dwell count of 15 that has another lane with E at least HOLD_LEVEL and a
     dwell count of 15 starting 10 to 14 lags above it. When tap 7 of that
     lower lane holds a cut head and the upper lane is eligible, the upper
     lane is the victim instead, and the lower one can then shift up over the
     reflection whose head it holds;
  2. the quiet lane: the eligible lane with the least E (the lowest lane on
     a tie), when its E is below HOLD_LEVEL;
  3. the lowest eligible lane whose taps all have ``2 |w[k]| < HOLD_LEVEL``;
  4. the lowest lane, not kept by a pair, with a request of the first kind
     whose target is s + 4.

The target of the move is the best legal candidate, except for a quiet lane
(the second kind of victim) when some lane whose dwell count is at least
DWELL and whose E is at least HOLD_LEVEL holds a cut head in tap 7. The
quiet lane then goes to s + 8 of the lowest such lane for which a window at
s + 8 overlaps no reflection lane's window and s + 8 <= 1016.

A quiet lane together with a narrow gap may mean that a reflection lies in
the gap, where no candidate fits, and a move of the lower window then lets
later moves place two windows over the gap and the reflection that window
held. It may as well mean that two windows hold all three reflections, as
they often do on close chains, and then neither may move. The rule waits
until both windows have stayed for 15 sweep ends: by then their coefficients
have settled, and where they hold every reflection the error is small, no
candidate reaches MOVE_THRESHOLD and no move is decided at all.

A lane near a tap that no window covers picks up enough of its echo to rise
above HOLD_LEVEL while it holds no reflection, and the test on its taps frees
it. The last kind of victim frees a window that is stuck on the first tap of a
reflection. Its coefficients wait in the bank, and a later move places a window
over the whole reflection.

A cut head that no shift can serve marks a reflection that continues at
s + 8. A search by activity finds such a tail slowly or never, since the
second tap of a reflection is weak, so the quiet lane is sent there. The
window at s + 8 then meets the one with the cut head, and the pair keeps both
lanes even though the upper one may hold only the weak tap and stay below
HOLD_LEVEL. A lower lane whose largest tap is its cut head does not keep the
upper one: its shift up takes the whole reflection once the upper lane has
been moved on.

Eight examples:

* Lane 2 at lags 16 to 23 has learned lag 23 of a reflection at lags 23 and 24,
  and little else. Tap 7 cuts a reflection off and is the largest tap, so the
  lane shifts to lags 20 to 27.
* A window at 522 holds a reflection at lags 522 and 523 and the first tap of
  one at 529 and 530. Tap 7 cuts the second off. If lag 522 holds the largest
  tap, the window shifts to 518 and a later move places a window at 526 or 528
  over lags 529 and 530. Otherwise it shifts to 526 and leaves lags 522 and 523
  to a move.
* A window at 462 holds lag 469 of a reflection at 469 and 470 in tap 7, and a
  window at 472 holds one at 476 and 477 in taps 4 and 5. The shift of 462 to
  466 overlaps 472, whose largest tap lies in its upper half, so 472 steps
  aside to 476, and 462 shifts to 466 at the next sweep end.
* A window at 760 holds lag 767 of a reflection at 767 and 768 in tap 7, and a
  window at 770 holds one at 773 and 774 in taps 3 and 4. No shift by four lags
  covers lag 768 without losing lag 773, so the lane at 760 becomes the victim,
  and a move at a later sweep end places a window at 762, where it holds both
  taps and meets the window at 770.
* A leg has reflections at 497, 504 and 512 and windows at 492 (lags 497 and
  498 in taps 5 and 6) and 506 (lags 512 and 513 in taps 6 and 7). Lags 504
  and 505 lie in the narrow gap from 500 to 505. The lower half of the window
  at 506 holds no tap of a quarter of HOLD_LEVEL, so that lane opens the gap
  by shifting up to 510, and a move can then place the third window at 500 or
  502.
* A leg has reflections at 91, 97 and 104, windows at 88 (lags 91 and 92 in
  taps 3 and 4) and 98 (lag 98 in tap 0, lags 104 and 105 in taps 6 and 7),
  and its third lane below HOLD_LEVEL. Lag 97 lies in the narrow gap of lags
  96 and 97, and neither window can open it without giving up a reflection
  tap. Once both windows have stayed for 15 sweep ends, the error still
  carries lag 97, a candidate still reaches MOVE_THRESHOLD, and the lane at
  88 is the victim. A later move can place a window at 90 over lags 91, 92
  and 97.
* A leg has reflections at 98, 104 and 111, windows at 98 (lags 98, 99, 104
  and 105) and 110 (lags 111 and 112), and its third lane quiet. The gap
  from 106 to 109 holds nothing. Until both windows have stayed for 15 sweep
  ends the quiet lane is the victim, and by then the error is small, no
  candidate reaches MOVE_THRESHOLD and the windows stay.
* A leg has a pair at 601 and 605. A window at 594 holds lag 601 in tap 7, its
  largest tap, and shifts up to 598. There tap 7 holds lag 605 and the lower
  half holds lag 601, the largest tap, in tap 3, so the lane asks for
  nothing: a shift down would bring lag 601 back to tap 7, and it would undo
  the last shift. The quiet lane is sent to 606, where it meets the window
  at 598 and holds lag 606, and the pair keeps it there although its E stays
  below HOLD_LEVEL.

Move sequence
~~~~~~~~~~~~~

A move decided in frame D runs in three steps. P = D+1 is the preload frame,
F = D+2 the switch frame and F+2 = D+4 the retire frame.

1. Preload (frame P). The lane loads its idle coefficient set with the bank
   words of lags s' to s'+7 and its idle tap line with x at lags s' to s'+6.
2. Switch (frame F). The idle set and tap line become active. The lane's
   normal read of x(F - s') completes the new tap line, and the MAC of frame F
   uses the new window. The lane's dwell count becomes 0.
3. The old tap line is frozen. In frames F and F+1 the old set receives the
   two pending updates (errors q(F-2) and q(F-1)) with the old tap line, under
   the same enables as any update. The new set's first update is in frame F+2.
4. Retire (frame F+2). The old set's final coefficients are written back to
   their bank words as {coefficient, activity 0}.

A shift runs the same sequence, with the shifting lane as the moving lane. Only
its preload differs. The four taps of the new set whose lags both windows
cover take the lane's own active coefficients w(P) of those lags, the values
at the start of frame P before that frame's update, and the other four taps
take bank words. The old set still takes its two pending updates and retires
all eight of its lags.

Ownership
~~~~~~~~~

Each lag's coefficient has exactly one owner: a lane or its bank word.

* A lag of a lane's initial window, or of a move's new window, is lane-owned
  from the switch frame (frame 0 for initial windows) onwards.
* A lag of a move's old window stays lane-owned up to and including the retire
  frame, and is bank-owned from the frame after it.
* The four lags that both windows of a shift cover stay lane-owned throughout.
  The retire still writes their bank words, and those copies are not used while
  the lane owns the lags.

The tracker refreshes, and writes back, only the words of lags that no lane
owns in the frame of the refresh. A lag of the new window is still bank-owned
in the preload frame, so the tracker may refresh it there. The preload reads
the coefficient before that refresh writes back, and the write-back keeps the
coefficient it read, so both copies agree.

Coefficient banks and slot schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four banks of 256 x 64 hold one lag per word: bank = lag mod 4, address =
lag / 4. Bits 15:0 hold wr, 31:16 wi, 47:32 cr and 63:48 ci. Any eight
contiguous lags that start on an even lag hit each bank twice. Per frame, each
bank has these slots (cycle of the frame):

.. list-table::
   :header-rows: 1

   * - cycles
     - access
   * - 0, 1
     - tracker reads of the group's two words in the bank
   * - 2, 3
     - preload reads of a move
   * - 4, 5
     - retire writes of a move
   * - 6, 7
     - tracker write-backs of the words read in cycles 0 and 1

Initial windows
~~~~~~~~~~~~~~~

After the initialization pass, reflection lane l starts at lag 8l (lanes 0
to 2 at 0, 8 and 16), with zero coefficients and zero tap lines.

Snapshot
~~~~~~~~

A capture records all 1,024 echo coefficients of every leg. It covers the
first whole sweep that starts after the request reaches the legs: in each
frame n of that sweep the leg takes the eight coefficients of group g(n), lags
8g to 8g+7, as they stand at the start of frame n. For a bank-owned lag that
is the bank word read in cycles 0 and 1 of frame n. For a lane-owned lag it is
the lane's coefficient w[k](n). The leakage taps are not part of a snapshot.
The leg sends a group's coefficients to the top during the following frame,
so a capture whose first frame is S ends once frame S+128 has run, and the top
then raises the capture count. SNAP_BUSY stays 1 while the streams pause before
frame S+128.

Frames and the leg pipeline
---------------------------

A frame processes one sample of each stream and lasts at least 8 core cycles.
The top starts a frame when the reference, the adjacent reference and all four
receive streams each hold a sample in their FIFOs and at least 8 cycles have
passed since the last frame started. It pops all six FIFOs together, whatever
the leg enables, and broadcasts the samples to the four legs, which run in
lockstep.

A leg's enable is sampled at the start of each frame. A disabled leg outputs
d(n) unchanged as its cancelled sample, and neither updates, refreshes
activities nor moves windows. Its MAC, error and q still run, so q(n-2) is
valid in the first enabled frame. The output of an enabled leg is e(n).

In each leg the planned pipeline, in cycles after the frame starts, is: eight
taps in cycles 0 to 7, multiplier and accumulator stages to cycle 10, the lane
sum in 11, subtraction and saturation in 12, quantization in 13, the broadcast
register in 14 and the lane copy in 15. The error of frame n therefore reaches
every lane before frame n+2 starts, 16 cycles after frame n with frames back to
back.

Delay line
~~~~~~~~~~

The delay line holds the last 1,024 samples of x in four banks of 128 x 64,
two samples per word (bits 23:0 the even sample, 47:24 the odd one, 63:48
zero). Sample m lies in pair p = m >> 1, bank p mod 4, address (p >> 2) mod
128. A word is written once both its samples are known, and the newest
unpaired sample is read from the staging register. Each reflection lane reads
its new tap x(n - s) once per frame. The tracker reads the eight samples that
the refresh of frame n+2 needs in frame n, while they sit at lags 8g to 8g+7,
and holds them, because lags 1,024 and 1,025 are not stored.

Initialization pass
-------------------

The SRAMs are not reset. After every release of rst_n the core writes zero to
every delay-line word, coefficient-bank word and power-ring entry, which takes
256 core cycles, and clears the power history. Until the pass ends, the core
counts as in reset at its ports: the ingress drops samples, the egress holds
its valid outputs low, and STATUS.READY reads 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - domain
   * - clk
     - 1.000 ns
     - legs, frame, power, snapshot, core sides of the FIFOs
   * - aclk
     - 2.000 ns
     - AXI4-Lite slave and register file
   * - sclk
     - 9.765625 ns
     - port registers and the FIFO sides at the west and east edges

aclk is clk divided by two outside the block, with its rising edges on clk's,
so paths between clk and aclk are timed as synchronous. sclk is asynchronous
to both. The only sclk crossings are the asynchronous FIFOs, whose Gray
pointers pass through two-flop ``pec_sync`` synchronizers, the reset
synchronizers, and the toggle synchronizers of the overflow events.

Resets
~~~~~~

Each clock has its own active-low reset, asserted asynchronously and released
through a two-flop ``pec_reset_sync`` in its domain. Every other flop resets
synchronously. Each reset is also synchronized once into each other domain
that needs it, and that single registered copy serves every FIFO side and
port in that domain, so all six input FIFOs start writing, and all start
reading, in the same cycle. The west port registers are the exception. They
take srst_n itself as a synchronous reset, which the chip releases in step
with sclk, so a sample in the first sclk cycle after the release is kept.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rst_n
     - Resets the legs, frame sequencer, reference power, snapshot control and
       the core sides of all FIFOs, then runs the initialization pass. All ten
       FIFOs are flushed, the ingress drops samples and the egress holds
       cancel_valid low until the pass ends. Registers in aclk keep their
       values, and the legs take them again after the pass. An AXI access
       that needs the core (a snapshot read) and is accepted while the core
       is in reset, or is waiting for the core when the reset starts, ends
       with SLVERR. Windows, coefficients and activities restart from their
       initial values.
   * - aresetn
     - Resets the AXI slave and the register file to their reset values, so
       the legs see every leg disabled from the next frame. An access in
       flight is dropped, as AXI allows for a reset of its own domain. The
       core keeps its state and keeps running.
   * - srst_n
     - Resets the west and east port registers and the sclk sides of all
       FIFOs, and flushes all ten FIFOs. Samples in flight are lost, and
       frames stop because the input FIFOs are empty. The core keeps its
       state, so after the release processing continues from the last sample
       popped before the reset.

No port accepts a transfer while the logic behind it is in reset: the
ingress drops samples while srst_n or the core is in reset, the egress holds
valid low, and the AXI slave holds AWREADY, WREADY and ARREADY low while
aresetn is asserted.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - func
     - as above
     - scan_en = 0, test_mode = 0
   * - shift
     - clk, aclk and sclk each at 10 ns from the tester
     - scan_en = 1, test_mode = 1

Scan is mux-D (SDFH). Chains never mix clock domains and are stitched by
placement. Each leg has 8 chains. test_mode routes each raw reset port past its
synchronizer, and scan_en drives the test-enable pin of every clock gate. The
reset synchronizer flops are kept out of the chains.

Ingress, egress and latency
---------------------------

Each input stream has a 16-entry asynchronous FIFO. A sample that arrives at
a full FIFO is dropped and sets that stream's sticky overflow bit in STATUS.
The sources keep every stream within 8 samples of the slowest. The write side
of a FIFO sees pops two or three sclk cycles late, so the FIFOs need the
extra depth to hold that lead without loss while all six streams run.

Each egress stream has an 8-entry asynchronous FIFO. When the first sample
reaches an empty FIFO, the egress starts that stream a fixed START_DELAY sclk
cycles later, whether or not more samples follow, then sends one sample per
sclk cycle while the FIFO holds one. When the FIFO runs empty the stream stops
and waits for the next first sample. START_DELAY covers the arrival jitter of
frames against sclk, so a continuous input gives a continuous output.

The receive-to-cancelled latency, port to port, is at most 10 sclk cycles.
It is counted from the sclk edge at which the west pins take a frame's last
input sample to the edge at which the chip's receiver takes the cancelled
sample, which is one edge after the one that launches it from the east port.
The design measures 9 by this count. The testbench measures the worst case
and prints it as ``FIGURE latency_sclk``.

Registers
---------

The AXI4-Lite slave has a 16-bit byte address and 32-bit data. The register
map, reset values and every outcome of requests that meet on one address or
resource are given in the interface document. The fields that the rules above
name are:

.. list-table::
   :header-rows: 1

   * - register
     - field
     - reset
   * - CTRL
     - ENABLE[3:0] (one per leg), ADAPT, TRACK
     - 0, 1, 1
   * - STEP
     - STEP[3:0], QSCALE[11:8], PFLOOR[20:16]
     - 4, 4, 8
   * - MOVE_THRESHOLD
     - [19:0]
     - 0x00800
   * - HOLD_LEVEL
     - [19:0]
     - 0x01800
   * - DWELL
     - [3:0]
     - 1

A register write reaches the legs at a frame boundary, and software changes
these fields while the streams are paused when an exact frame matters.

Leg partition ports
-------------------

Every functional port of ``pec_leg`` is registered inside the leg next to its
pin, and the top registers it again beside the leg, so no path crosses the
boundary without a register on each side. clk, rst_n and the scan ports are
exempt. rst_n is synchronous, from the top's reset pipeline.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1, 1
     - core clock and synchronous reset, active low
   * - in_frame
     - in
     - 1
     - one-cycle strobe that starts a frame
   * - in_ref, in_adj, in_rx
     - in
     - 24 each
     - x(n), a(n) and this leg's d(n), valid with in_frame
   * - in_shift_x, in_shift_a, in_ok_x, in_ok_a
     - in
     - 5, 5, 1, 1
     - shift_x(n-2), shift_a(n-2), ok_x(n-2), ok_a(n-2), valid with in_frame
   * - cfg_enable, cfg_adapt, cfg_track
     - in
     - 1 each
     - CTRL.ENABLE[i], CTRL.ADAPT, CTRL.TRACK
   * - cfg_qscale, cfg_move_threshold, cfg_hold_level, cfg_dwell
     - in
     - 4, 20, 20, 4
     - STEP.QSCALE and the tracker's registers
   * - cfg_snap_request
     - in
     - 1
     - one-cycle pulse that arms a capture from the next sweep start
   * - out_valid, out_data
     - out
     - 1, 24
     - cancelled sample of each frame, once per frame
   * - snap_valid, snap_data
     - out
     - 1, 32
     - eight beats per frame during a capture, lags in ascending order,
       {wi, wr}; the beats of frame n's group come in frame n+1
   * - stat_ready
     - out
     - 1
     - the leg's initialization pass has ended
   * - stat_windows
     - out
     - 27
     - half the start lag of reflection lane l in bits 9l+8 to 9l (a window
       starts on an even lag, so bit 0 is not sent)
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the leg's eight chains

Floorplan
---------

The die is 502.2 x 251.1 um, twice as wide as it is tall. The four legs sit in a
2 x 2 cluster against the east edge, and the top's own logic and SRAMs take
the west region. The sketch is not to scale::

    y = 251.1 +----------------------------------------------------+
              | snapshot SRAMs +----------------+ +----------------+
              | register file  | north-west leg | | north-east leg |
              |                | R0             | | R0             |
              |                |===== pins =====| |===== pins =====|
      131.5   |                +----------------+ +----------------+
              | ingress, frame  spine (frame and cancelled east,   |
              | sequencer,      snapshot west)              egress | east pins
      119.5   | power SRAM     +----------------+ +----------------+
              |                |===== pins =====| |===== pins =====|
              | +-----------+  | MX             | | MX             |
              | |  keep-out |  | south-west leg | | south-east leg |
              | +-----------+  +----------------+ +----------------+
            0 +----------------------------------------------------+
              0 15.1    98.8 109.6          298.8 310.8         502.2

Outline
~~~~~~~

The outline was first estimated at 174 x 100 um a leg and 460 x 230 um for
the die, for 27,000 cells a leg, and is derived from the measured cell area
instead. Utilization counts cells, taps and macros over the core, as sign-off
does, and is set at placement with the scan flops in.

The leg synthesizes to 45,892 cells and 6,241 um2 (commit 877a789). Placed
without scan flops it took 6,157 um2 (run 15), and swapping in the mux-D scan
flops added 527 um2 in runs 12 and 13, so the placed leg needs about 6,690
um2. The eight macros take 4,254 um2 and the taps about 72 um2, so at 52% the
core needs (6,690 + 4,254 + 72) / 0.52 = 21,185 um2.

The top sets the leg's shape. Across its width the die holds the keep-out
(which ends at 0.03 + 1/6 = 19.7% of the width), a gap of about 10 um and two
legs with their 12 um channel, and it stays twice as wide as tall. Across its
height it holds two legs and the 12 um spine. The leg's width is a multiple of
0.432 um and its height of the 0.27 um row, so that it sits on the top's
tracks in both orientations. A leg of 189.216 x 115.29 um (core 187.488 x
113.13 um, 21,210 um2) meets both, and the die becomes (2 x 189.216 + 12 + 10
+ 2.16) / (1 - 0.197) = 501.4 um wide. Its height is a whole number of rows
and its width twice that, so the die is 502.2 x 251.1 um. The two rows of legs
and the spine take 2 x 115.29 + 12 = 242.6 um of the core's 246.8 um height.

Placed with its scan flops, the leg came to 6,689 um2 of cells and 51.9%
utilization (run 17).

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at commit 877a789, with this outline: a leg
of 189.216 x 115.29 um and a die of 502.2 x 251.1 um. The top's own logic
placed at 3,507 um2 of cells (run 20) in a west region of 20,515 um2, so it
sets neither dimension. A later change to the RTL needs a reason from a
report, a review finding or a failing test, and the commit that makes it
names that reason.

Changes since the freeze:

- The snapshot unit's check that two legs never write one RAM in the same
  cycle now starts at the first reset. The leg's gate-level simulation by
  sign-off starts every flop at a random value, and the check fired at the
  first clock edge, before reset (every test of that simulation failed at
  1,000 ns). The check is simulation only and synthesis drops it, but the
  changed source moved ABC's result at the top (20,011 cells against 20,147,
  run 29).
- The leg's four checks (the frame spacing in the sequencer, the write and
  read slots of the delay line, one capture owner in the snapshot buffer
  and the reserved windows apart) start at the first reset, the delay line's
  at the first initialization pass, which every reset begins. The top's
  gate-level simulation by sign-off (run 45) failed every test on the
  sequencer's and the delay line's checks, which fired before reset under
  random initial values. They are simulation only, inside
  ``ifndef SYNTHESIS``.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - die
     - 0 to 502.2
     - 0 to 251.1
   * - south-west leg (MX)
     - 109.6 to 298.8
     - 4.2 to 119.5
   * - south-east leg (MX)
     - 310.8 to 500.0
     - 4.2 to 119.5
   * - north-west leg (R0)
     - 109.6 to 298.8
     - 131.5 to 246.8
   * - north-east leg (R0)
     - 310.8 to 500.0
     - 131.5 to 246.8
   * - spine (horizontal channel)
     - 109.6 to 500.0
     - 119.5 to 131.5
   * - vertical channel
     - 298.8 to 310.8
     - 4.2 to 246.8
   * - west region
     - 0 to 109.6
     - 0 to 251.1
   * - keep-out
     - 15.1 to 98.8
     - 15.1 to 98.8

Both channels are 12 um wide. The legs stand on the core's east edge, 2.16 um
inside the die, and the keep-out ends 109.6 - 98.8 = 10.8 um west of the
south-west leg.

Spine and pin edges
~~~~~~~~~~~~~~~~~~~

The horizontal channel between the two rows of legs is the spine. Frame
broadcasts and configuration run east along it from the frame sequencer at
its west end, cancelled samples run east to the egress at its east end, and
snapshot data run west to the snapshot SRAMs.

A leg has all its signal pins on its south edge, with the clock pin at the
centre. The north-row legs are placed R0 and the south-row legs MX, so every
leg's pin edge faces the spine. A leg routes on M1 to M6 and the top on M1 to
M7. Over a leg the top has only M7, which runs north to south, so the top's
east-west wiring stays in the spine and the margins.

.. list-table::
   :header-rows: 1

   * - die edge
     - pins placed
   * - west
     - above the keep-out (y above 98.8 um), the stream pins around mid-height
       beside the ingress
   * - north
     - over the west region, above the register file
   * - east
     - in the mouth of the spine (y 119.5 to 131.5 um), since the legs reach the
       east edge
   * - south
     - in the mouth of the vertical channel (x 298.8 to 310.8 um), from where the
       chains run north to the spine

Keep-out
~~~~~~~~

The chip places its process and temperature monitor in a keep-out of W/6 x
H/3, which is 502.2 / 6 = 83.7 um by 251.1 / 3 = 83.7 um. Its lower-left
corner lies at 3% of the width and 6% of the height, 0.03 x 502.2 = 15.07 um
and 0.06 x 251.1 = 15.07 um, so it covers x and y from 15.07 to 98.77 um. Its
centre (56.9, 56.9) is off the centre of the south-west quadrant (125.6, 62.8).

The keep-out is a hard placement blockage with routing blockages on M1 to M7.
It ends 10.8 um west of the south-west leg. The west pins lie north
of it, so the reference path from the ingress to the spine runs straight east
and does not go round it. M8 and M9 are not blocked, and the top's grid and the
bumps of the two south rows pass over it.

West region
~~~~~~~~~~~

* The ingress is at mid-height beside the west pins, level with the spine.
* The frame sequencer and the reference-power SRAM are at the west end of
  the spine.
* The two snapshot SRAMs and the register file are in the north-west corner
  under the AXI pins. Side by side the SRAMs are 2 x 33.25 = 66.5 um wide,
  and they reach from the north edge down to about y = 146 um.

The egress is at the east end of the spine, beside the east pins.

Less the keep-out, the west region has 109.6 x 251.1 - 83.7 x 83.7 = 20,515
um2. The top's macros take 5,937 um2 and its own cells 2,973 um2 at the
floorplan, so the region is less than half full.

Leg interior
~~~~~~~~~~~~

Seen unmirrored (R0), with the pin edge at the south, a leg has its eight
macros along the north edge in three facing pairs. A pair of coefficient banks
stands at each end, and the four delay-line banks sit in the middle as a pair
of stacks two high (2 x 21.6 + 0.96 = 44.16 um, the two banks of a stack 0.96
um apart so that the upper bank's lowest pin has a legal M4 exit). In each pair the western macro or
stack is placed MY and the eastern one R0. A fakeram has all its pins on one
side edge (M4), so both pin edges face the common channel between them, which
opens south to the logic.

The six macro columns take 6 x 16.72 = 100.3 um of the 189.2 um width, which
leaves 88.9 um for the three pin channels and the gaps between pairs. The
macro row is at most 44.16 um deep, so the logic has about 70 um below it.

The lanes stand in columns below the macros, and the tracker sits beside the
coefficient banks. The error unit is at the centre of the pin edge next to the
clock pin, where the lane sums meet and from where the error returns to every
lane.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - use
     - per leg
     - top
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 361.2
     - delay-line bank
     - 4
     - 0
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - coefficient bank
     - 4
     - 0
   * - fakeram7_256x256
     - 33.25 x 84.0
     - 2,793.0
     - snapshot store
     - 0
     - 2
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - reference-power ring
     - 0
     - 1

.. list-table::
   :header-rows: 1

   * - budget
     - leg
     - top's own
     - block
   * - cells
     - 27,000
     - 14,000
     - 122,000
   * - macros
     - 8
     - 3
     - 35
   * - macro area (um2)
     - 4,253.6
     - 5,937.1
     - 22,951.4

The block's figures are four legs and the top's own: 4 x 27,000 + 14,000 =
122,000 cells and 4 x 4,253.6 + 5,937.1 = 22,951.4 um2 of macros.

At each level at most 25% of the cells are SLVT. Clock nets use LVT cells of
drive x4 and up, and no flop or hold buffer is SLVT.

SRAM corners
------------

The fakeram macros come with one typical view each (0.7 V, 25 C), so their
timing at SS and FF is derived from the kit's own cells. ``scripts/kit_ratios.py``
pairs every entry of the delay tables of the kit's INVBUF and SEQ libraries
between corners. For the SRAM-flavour cells, the ones closest to a memory's
periphery, SS/TT runs from 1.153 to 1.674 and FF/TT from 0.639 to 0.816
(RVT: 1.120 to 1.618 and 0.513 to 0.837). The macros' delays therefore take a
late derate of 1.674 x 1.05 = 1.76 and an early derate of 0.639 x 0.95 = 0.61,
which include the 5% OCV that every other cell carries. On the flops' setup
and hold tables (entries of 10 ps and more) SS/TT has a median of 1.29 to
1.41 and FF/TT of 0.71 to 0.72, so checks scale much like delays. The
macros' setup and hold requirements take 1.76 in both directions, above
nine in ten of those ratios. The largest (up to 2.7) sit on entries near
10 ps, where they add less than 20 ps. The constraints serve every corner,
so the hold requirement is set by the slow corner's ratio and is pessimistic
at FF, where the kit's own hold requirements shrink. The derates apply in
every mode and corner of both levels. A read of fakeram_256x64 thus takes
384 ps from clock to output in place of 218 ps, and its pins need 88 ps of
hold in place of 50 ps. Every timing figure on a path to or from a macro
rests on these derived views and is an estimate.

Power grid and IR drop
----------------------

A leg's power grid ends in M6 straps, which are its supply pins. The top's
grid runs on M8 and M9, which carry nothing else, and reaches the legs' M6
straps through vias on M7 straps of 0.544 um, the widest the kit allows,
which stand in pairs, a VDD and a VSS strap 0.7 um apart centre to centre,
every 2.096 um. The pitch divides the distance between the two columns of
legs (201.216 um = 96 x 2.096 um), so the straps stand alike on the middle
of each column, where the IR analysis feeds each leg M6 strap's current: a
VSS strap stands on the middle, and each column has two straps of its own,
a VDD strap 0.7 um east of the middle and a VSS strap 1.4 um west of it,
so that each rail has vias within 0.7 um and 1.4 um of the feed point. M8
and M9 take 0.4 ohm a square in the IR analysis, so their straps are the
deck's widest, 2 um. M8 carries each rail every 6.25 um, the rails
alternating every 3.125 um, 1.125 um apart. Each column of bumps has four
M9 straps of its own net, 4.5 um apart, under its 16 um pad, and one more
VSS strap stands midway between each VSS column and the next VDD column
east of it, over the legs' middles. A column of one rail is 25 um from the
next of the other. On this grid the top's drop is 1.323% VDD and 1.373% VSS
against its 1.8%, and with the leg's own added 1.697% and 1.921% against
2.5% (runs 102, 110 and 111).

Bumps
~~~~~

The bumps stand in rows 50 um apart, the first 15 um above the south edge, so
the five rows lie at y = 15, 65, 115, 165 and 215 um, the last 36 um below the
north edge. Along each row VDD and VSS alternate every 25 um, so each rail has
a bump every 50 um in every row, a 50 x 50 um grid. A row holds 20 bumps from
x = 15 to 490 um, ten of each rail, which gives 50 bumps a rail.

Because both rails share every row, each leg has two rows of both rails over
it, and the macro rows along the legs' outer edges lie under the rows at
y = 15 and 215 um.

Source model
~~~~~~~~~~~~

Each bump is modelled as several source points spread over its pad on the M9
straps, and these points are the sources of the top's IR analysis. M9 is thin,
so one point a bump would gather the current into a single via stack and
overstate the drop. A leg's own analysis is fed at the points where the top's
vias land on its M6 straps.

Shares
~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - static IR-drop share, per rail
     - analysis fed at
   * - leg
     - 0.7%
     - the top's via points on its M6 straps
   * - top
     - 1.8%
     - the points over each bump pad on M9
   * - block
     - 2.5%
     -

The two drops add. The leg's analysis takes its M6 straps as ideal, and the
top's analysis gives the drop from the bumps to those straps, so a cell in a
leg sees the top's drop at the via plus the leg's drop from the via to the
cell. Adding the two worst figures is pessimistic, since they need not fall
on the same via, and 0.7% + 1.8% = 2.5%.

Macro power
~~~~~~~~~~~

The IR analysis takes these figures for the macros.

.. list-table::
   :header-rows: 1

   * - macro
     - mW each
     - leg (mW)
     - top (mW)
     - block (mW)
   * - fakeram7_256x256
     - 8
     - 0
     - 16
     - 16
   * - fakeram_256x64
     - 4
     - 16
     - 0
     - 64
   * - fakeram7_128x64
     - 3
     - 12
     - 0
     - 48
   * - fakeram7_256x32
     - 2
     - 0
     - 2
     - 2
   * - total
     -
     - 28
     - 18
     - 130

Leg load at the top
~~~~~~~~~~~~~~~~~~~

The top's IR analysis must load each leg's M6 supply pins with that leg's
whole power, which is its 28 mW of macros plus the power of its cells in the
sustained workload. The legs' current flows through the top's M8 and M9 grid
on its way to them. The legs hold 112 of the block's 130 mW of macro power and
108,000 of its 122,000 cells, so a top analysis that sees only its own cells
misses most of the current in its own grid.

Latency budget
--------------

The planned receive-to-cancelled path, port to port, is as follows. Figures in
clk are 1 ns a cycle and figures in sclk 9.766 ns.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - cycles
     - ns
   * - input register and FIFO write
     - sclk
     - 2
     - 19.53
   * - two-flop pointer synchronization and read
     - clk
     - 4
     - 4
   * - wait for a running frame
     - clk
     - up to 8
     - 8
   * - spine to the leg
     - clk
     - 2
     - 2
   * - leg to e(n)
     - clk
     - 13
     - 13
   * - east to the egress and FIFO write
     - clk
     - 2
     - 2
   * - synchronization, read and output register
     - sclk
     - 3
     - 29.30
   * - egress start (START_DELAY, planned at 2)
     - sclk
     - 2
     - 19.53
   * - total
     -
     - 7 sclk + 29 clk
     - 97.36

With every step at its worst, the path takes 97.36 ns, or 9.97 sclk cycles,
which is inside the specification's limit of 10 cycles (97.66 ns) by 0.30 ns.
All figures are estimates until the bench measures them.

In steady streaming the frame wait should not arise. The core then sees
a new sample every 9 or 10 clk cycles, more than a frame's 8, and the egress
schedule is set by the first sample of a burst, which finds no frame running.
Later waits are taken up by START_DELAY. Without the wait the path is
7 sclk + 21 clk = 9.15 sclk cycles, so a steady stream is expected to measure
about 9.

START_DELAY must cover the spread of arrivals at the egress, which is at most
8 clk of frame wait, 1 clk of phase at the read side of the input FIFO and
1 sclk of phase at the egress synchronizer (18.8 ns). Two sclk cycles
(19.53 ns) just cover it. START_DELAY and the FIFO synchronizers are the
places where cycles can be won back if the measured worst case is over the
limit, as the other steps are set by the frame and the leg pipeline.

Scan
----

The 40 chains are numbered as the interface gives them, and each leg's eight
run through its own scan ports. Every flop is a mux-D scan flop except the
two stages of each of the six reset synchronizers, which have an asynchronous
reset and no scan twin. Each hop inverts, since the scan flops have only an
inverted output.

.. list-table::
   :header-rows: 1

   * - chains
     - runs through
     - domain
     - flops each
   * - 8i to 8i+7
     - leg i
     - clk
     - 898 or 899
   * - 32 to 35
     - top
     - clk
     - 1,014 or 1,015
   * - 36 to 38
     - top
     - sclk
     - 966 or 967
   * - 39
     - top
     - aclk
     - 191

The leg has 7,190 scan flops (run 170). The top has 4,058 scan flops in clk, 2,899 in sclk (mostly the
sixteen-entry input FIFOs) and 191 in aclk, so its eight chains are split
four, three and one, which keeps the longest chain near the clk and sclk
chains' common length (run 170 and later).

At the shift period of 10 ns, loading the longest chain takes
1,015 x 10 ns = 10.15 us.

Convergence on the test plants
------------------------------

The reference model was run on three test plants to see how deep the
cancellation gets and how long the windows take to settle. This section
records those runs and sets no rule.

Test plants
~~~~~~~~~~~

x and a are complex noise at -12 dBFS, flat over ``|f|`` < 0.45 fs. d is the
echo of x through the plant plus the leakage of a through eight taps plus
receiver noise of 3 LSB rms per component, quantized to 12 bits. Each
reflection is an echo of two taps, its gain at lag L and 0.3 - 0.2j times its
gain at lag L+1, with gains of 0.3 to 0.5. Every leg has a plant of its own.

.. list-table::
   :header-rows: 1

   * - plant
     - reflections
   * - inside
     - Three, all within the initial windows (lags 0 to 22).
   * - three
     - Three, at lags from 40 to 1000, all outside the initial windows.
   * - jump
     - One each at lags 2 and 12 and one at a lag from 230 to 845. Halfway
       through the run the one at lag 12 jumps to a lag from 95 to 700.

Each plant ran for 32,768 samples, once with the register reset values and
once with the values that the test cases write. The two differ only in DWELL
(1 at reset, 0 in the cases). A first study with the earlier reset values
(QSCALE 6, MOVE_THRESHOLD 0x04000, HOLD_LEVEL 0x01000, DWELL 2) moved no window
on any plant, because no sweep's best candidate came above 8,256, and held the
depth near 25 dB, because QSCALE 6 sets q to zero below an error of 64 LSB.
The reset values were changed to those below for that reason.

.. list-table::
   :header-rows: 1

   * - field
     - reset value
     - cases
   * - STEP
     - 4
     - 4
   * - QSCALE
     - 4
     - 4
   * - PFLOOR
     - 8
     - 8
   * - MOVE_THRESHOLD
     - 0x00800
     - 0x00800
   * - HOLD_LEVEL
     - 0x01800
     - 0x01800
   * - DWELL
     - 1
     - 0

Results
~~~~~~~

Samples to converge is the end of the first 256-sample block after which
every block stays within 3 dB of the depth over the last 2,048 samples,
counted from the plant change for the jump plant. The four figures in a cell
are legs 0 to 3.

.. list-table::
   :header-rows: 1

   * - plant
     - registers
     - samples to converge
     - depth (dB)
   * - inside
     - reset
     - 10,240, 7,168, 10,752, 7,168
     - 34.8, 35.1, 36.3, 35.8
   * - inside
     - cases
     - 10,240, 7,168, 7,168, 7,168
     - 34.9, 35.1, 35.6, 35.8
   * - three
     - reset
     - 8,192, 11,520, 8,960, 9,728
     - 37.5, 36.8, 36.7, 36.6
   * - three
     - cases
     - 13,056, 8,192, 11,776, 9,728
     - 37.5, 36.6, 36.7, 36.9
   * - jump
     - reset
     - 3,584, 10,496, 5,376, 3,840
     - 36.3, 36.5, 36.6, 37.2
   * - jump
     - cases
     - 3,584, 3,328, 5,376, 3,840
     - 36.6, 36.6, 36.7, 36.8

The table comes from::

    python3 model/convergence.py

which takes about two minutes on four cores. It also prints each leg's final
windows, its number of moves, the largest activity A of any sweep's best
candidate and whether every reflection tap lies in a window at the end.

Window search
~~~~~~~~~~~~~

Windows find reflections slowly, by a search that is biased but largely
random. A lag's activity is refreshed once a sweep and remembers about eight
refreshes, so a reflection raises the activity of its lags by not much more
than the noise of the others. The best of the 509 candidates is then usually
a noise candidate, and a leg of the three plant takes tens of moves to place
three windows. Once a window holds a reflection, its energy rises above
HOLD_LEVEL and it stays.

A window often lands with only one tap of a two-tap reflection inside, at its
first or last tap, and shifts by four lags at the next sweep end to hold both.
A window at 526 that has caught lag 533 of a reflection at lags 533 and 534,
for example, has its largest tap in tap 7, and shifts to 530. The four lags
that both windows cover keep their coefficients, so the cancellation of the
taps already learned is not lost.

Two reflections 6 to 8 lags apart span 8 to 10 lags and mostly need two
windows next to each other. A window that holds one of them whole and the
first tap of the other in tap 7 shifts away from one of them, and a move then
places a second window over it. A shift that a neighbour blocks makes the
neighbour step aside first when its largest tap stays in its window, and a
lane whose shift up finds no way out becomes the victim, so that a move can
place a window over the whole reflection. Without these rules such a leg can
stay at 5 to 17 dB with one or two taps outside every window. The window that
holds both main taps stays above HOLD_LEVEL, and a lane that takes only the
weak tap left outside stays below it and is moved on at every sweep end.

Reflections in a chain, each 6 to 9 lags after the one before, need their
three windows close together, and a move can leave two of them 10 to 14 lags
apart, with a reflection in the narrow gap between. Without the opening of
narrow gaps and the victim beside one, 22 of the 96 legs of 24 chain plants
and 8 of the 96 legs of 24 close plants ended with a tap outside every
window, at 3.6 to 17.2 dB. The peak rule leaves a narrow gap alone, since
the opening would shift the window straight back.

Close reflections also let rules undo each other. A cut head sent a lane
down and the opening of a gap sent it back up, or a cut head sent it up at
one start and down at the other, at every sweep end, and no move was ever
decided. The memory of each lane's last shift stops that. Two windows often
hold three close reflections between them, with the third lane quiet, and
the victim beside a narrow gap then moved a window that held whole
reflections. Waiting until both windows have settled leaves them in place,
since by then no candidate reaches MOVE_THRESHOLD. The activity of the gap
itself was tried as a sign of a reflection there and does not tell: in the
model, gaps that held a tap showed no more activity than empty ones. The
second tap of a reflection is weak, so the search seldom finds one that a
window cuts off, and a lane that lands on it alone stays below HOLD_LEVEL.
The quiet lane is therefore sent to the tail of a cut head, and the pair
that then holds the reflection is kept. Under the rules before these, the
six close plants of the table below ended with a tap outside every window on
10 of their 96 legs at seeds 601 to 604 (2.8 to 9.6 dB), and 6 of 1,024 drawn
legs did at the end of their runs (5.5 to 18.4 dB).

The tests on the taps compare them with each other and with half HOLD_LEVEL
rather than with a share of E. While a tap lies outside every window the error
carries its echo, and the lanes near it pick up a good part of it. A window
that held only lag 256 of a reflection at lags 255 and 256 had 4,645 of its E
of 19,422 in tap 0, its largest tap. Windows next to a missing main tap had
2,000 to 3,000 in each of the taps nearest to it, and a window with no
reflection at all reached an E of 9,262, well above HOLD_LEVEL, with no tap
above 2,369.

Drawn plants test the rules beyond the three fixed ones. A drawn three plant
has three reflections at lags from 40 to 1000, with gains of magnitude 0.3 to
0.5 and any phase. A drawn jump plant keeps the reflections at lags 2 and 12
and draws the third from 230 to 845, and halfway through the run the one at
lag 12 jumps to a lag from 95 to 700. On a pair plant every leg has two
reflections 6, 7 or 8 lags apart, the two of a three plant and, on a jump
plant, the third reflection and the one that jumps. On a chain plant every
leg's three reflections lie in a chain, each 6 to 9 lags after the one
before. A close plant draws each leg either as a chain with steps of 6 to 10
lags or as a pair 2 to 16 lags apart with a third reflection at least 16 lags
from both. Chain and close plants are three plants. The six close cases are
the plants on which earlier rules failed, one leg's three reflections placed
on all four legs of a plant, at seeds 601 to 604. The figures come from::

    python3 model/convergence.py --chains 96 --close 96 --pairs 64 --cases
    python3 model/convergence.py --free 16

The first runs 96 chain plants, 96 close plants, 64 pair plants, alternating
three and jump plants and gaps of 6, 7 and 8 lags, and the close cases, the
second 16 plants without a pair, all with the register values of the cases.
The first takes about 45 minutes on eleven cores. Another run starts every leg
from one of four stuck states, windows placed by hand that leave a tap of two
close reflections outside::

    python3 model/convergence.py --stuck

A leg counts when its windows hold both taps of every reflection at the end
and at every sweep end of the last 2048 samples, the samples its depth is
taken over. The commands end with a non-zero status when a leg does not. The
first row of the table below comes from the command under Results.

.. list-table::
   :header-rows: 1

   * - plants
     - legs
     - every tap in a window
     - depth (dB)
   * - inside, three and jump, both register sets
     - 24
     - 24
     - 34.8 to 37.5
   * - drawn, with a pair
     - 256
     - 256
     - 30.2 to 37.7
   * - drawn, without a pair
     - 64
     - 64
     - 34.7 to 38.3
   * - drawn, chain
     - 384
     - 384
     - 27.3 to 37.8
   * - drawn, close
     - 384
     - 382
     - 6.6 to 38.3
   * - close cases A to F, four seeds
     - 96
     - 96
     - 33.7 to 37.7
   * - stuck states, four legs each
     - 16
     - 16
     - 35.1 to 37.2

Two close legs miss, and they end the same under the rules before these. On
close plant 536, leg 3 (reflections at 720, 728 and 735), lag 735 lies in a
gap of two lags between windows at 726 and 736 while no lane is quiet, so no
rule moves either window (6.6 dB). On close plant 577, leg 2 (reflections at
295, 307 and 717), the window at 296 has picked up echo in every tap from lag
295 just below it, and its peak in tap 0 may not shift into the narrow gap
that the shift would leave to the window at 304 (8.0 dB).

Of the 256 legs with a pair, 90 end between 30.2 and 35 dB, 65 of them on
jump plants, whose reflection jumps halfway through the run. Windows held
close together cancel a little less: 199 of the 766 chain and close legs that
hold every tap end between 27.3 and 35 dB. Four legs still moved a window in
the last 8,192 samples of their run: three jump legs (18, 5 and 3 moves, 30.2
to 35.1 dB) and one chain leg (reflections at 735, 741 and 747, 39 moves, 27.3
dB), all of them with every tap in a window through the last 2048 samples.
