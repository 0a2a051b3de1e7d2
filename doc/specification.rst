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
drops the 11 lowest columns of the partial-product matrix of the magnitudes,
keeps column 11 as the compensation column (h = 0 in the paper), and rounds
at column 11. With A = |w| (15 bits), B = |x| (12 bits, |-2048| = 2048) and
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
    ok_x(n) = 1 if P(n) >= 2^PFLOOR else 0

The top keeps five history values H0 to H4 per reference, zero after the
initialization pass. In a frame with n mod 256 = 255, after P(n) is known,
H4..H1 take H3..H0 and H0 takes P(n). Then::

    Psig(n)    = max(P(n), H0, H1, H2, H3, H4)
    L(n)       = max(floor(log2 Psig(n)), PFLOOR)         (floor(log2 0) = 0)
    shift_x(n) = min(31, max(0, STEP + L(n) - 17))

The history makes the step follow the loudest 256-sample power of at least the
last 1,280 samples, longer than the 1,026 samples that a window's taps and
their update can hold. A reference that drops 30 dB therefore keeps its small
step until its loud samples have left every tap line, so the loop gain never
rises above its steady-state value. The floor test uses P(n) alone, so
updates and activity refreshes stop as soon as a muted reference has been
quiet for 256 samples.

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
the old window of a move that has not yet retired. Two windows overlap when
their starts differ by less than 8.

Through the sweep the tracker keeps the best legal candidate: the one with the
greatest A, the earlier-evaluated (lower s) on a tie.

Move decision
~~~~~~~~~~~~~

The decision is taken in the last frame of a sweep (g = 127), after that
frame's candidates. A move is decided when all of these hold:

* CTRL.TRACK is 1 and the leg is enabled in that frame;
* every frame of the sweep refreshed its group (no refresh was skipped);
* a legal candidate exists with A >= MOVE_THRESHOLD;
* a victim exists: among the reflection lanes whose dwell count is at least
  DWELL, the one with the least coefficient energy E, the lowest lane on a
  tie, and its E is below HOLD_LEVEL.

The coefficient energy of a lane is ``E = sum over its 8 active taps of
|wr| + |wi|`` (20 bits), taken over w(n) of the decision frame. A lane's dwell
count is the number of sweep ends since its last switch (or since the
initialization pass), saturating at 15; every count rises by one after the
decision of each sweep end. At most one window moves per sweep.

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

Ownership
~~~~~~~~~

Each lag's coefficient has exactly one owner: a lane or its bank word.

* A lag of a lane's initial window, or of a move's new window, is lane-owned
  from the switch frame (frame 0 for initial windows) onwards.
* A lag of a move's old window stays lane-owned up to and including the retire
  frame, and is bank-owned from the frame after it.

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
frame n of that sweep the leg sends the eight coefficients of group g(n), lags
8g to 8g+7, as they stand at the start of frame n. For a bank-owned lag that
is the bank word read in cycles 0 and 1 of frame n. For a lane-owned lag it is
the lane's coefficient w[k](n). The leakage taps are not part of a snapshot.
A capture ends 128 frames after it starts, and the top then raises the
capture count.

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
reading, in the same cycle.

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

Each input stream has an 8-entry asynchronous FIFO. A sample that arrives at
a full FIFO is dropped and sets that stream's sticky overflow bit in STATUS.
The sources keep the six streams within the FIFO depth of each other.

Each egress stream has an 8-entry asynchronous FIFO. When the first sample
reaches an empty FIFO, the egress starts that stream a fixed START_DELAY sclk
cycles later, whether or not more samples follow, then sends one sample per
sclk cycle while the FIFO holds one. When the FIFO runs empty the stream stops
and waits for the next first sample. START_DELAY covers the arrival jitter of
frames against sclk, so a continuous input gives a continuous output.

The receive-to-cancelled latency, port to port, is at most 10 sclk cycles.
The testbench measures the worst case and prints it as
``FIGURE latency_sclk``.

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
     - 4, 6, 8
   * - MOVE_THRESHOLD
     - [19:0]
     - 0x04000
   * - HOLD_LEVEL
     - [19:0]
     - 0x01000
   * - DWELL
     - [3:0]
     - 2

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
     - 30
     - start lag of reflection lane l in bits 10l+9 to 10l
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - scan shift enable and the leg's eight chains
