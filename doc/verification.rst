Powellite-EC verification plan
==============================

Powellite-EC is verified at the top level against its reference model, bit
for bit. The model implements every rule of the specification at the sample
level, a generator turns scenarios into test cases, and the testbench plays
each case through ``pec_top`` and compares every cancelled sample, register
read and snapshot word with what the model wrote. Sign-off then measures line
and branch coverage and mutant detection on the same runs. The project's own checks
cover what sign-off does not judge, which is the scan chains, X after reset,
timing across the hierarchy, the floorplan, the Vt mix, the IR drop of both
levels added together and the correlation of the flow with sign-off.

The bench, the model and its cases, the four-state reset check, the
floorplan check, the scan shift simulation, the SLVT share, flat timing,
the added IR drop, the correlation record and the stage margin check exist, and ``make signoff``
runs each of them after the two sign-off runs. The last section gives what
has been run.

Reference model and cases
-------------------------

The model is ``model/pec_model.py``. It steps one leg a frame at a time with
the inputs its ports see, and wraps four legs, the reference power and the
registers into the block. All arithmetic is on integers. Its self-test
(``python3 model/pec_model.py --selftest``) checks the fixed-width product
against a direct evaluation and a few invariants, and it must fail when the
rounding column is moved (``--perturb-fw``).

The cases are written by::

    python3 model/make_cases.py

which fills ``tests/cases/NAME/`` with the input samples, the expected
cancelled samples, the events and the expected snapshots, in the format that
the document Test cases gives. The files are generated, so a change goes into
the generator's scenarios and never into the files. The generator must be
seeded so that it writes the same files on every machine.

Bench runs
----------

The bench ``pec_tb`` runs once for each plusargs entry of the design
description (``designs/pec_top.json``).
Case runs play ``tests/cases/NAME`` with ``+test=NAME``, and directed runs
test the ports where the model has nothing to add. Each run ends with
BENCH PASS only if every check passed, and has a watchdog. All runs together
stay under 40 seconds, because gate simulation and mutants repeat them many
times. Sign-off allows at most twelve runs, so the streams run also plays the
lead case, which has no run of its own.

Each test task runs in an ``initial`` process of its own, which ``run_test``
starts and waits for, and the stream driver (``drive``) and the AXI master
(``axi_access``) each run as one process that their tasks hand requests to.
Verilator copies a task's body into every call and compiles each process to
one C++ function. With every test in the main process, that function had
about 388,000 lines, and sign-off's bench stopped on its own 60-minute time-out
with the compile unfinished, on an otherwise lightly loaded machine (run 285).
Verilator 5.046 also splits a long process at its outermost statements and
then fails to compile a fork split from its set-up, so each test's call stands
inside an ``if``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 10

   * - run
     - scenario
     - checks
     - review rows
   * - workload
     - All legs enabled, an echo at fixed lags and adjacent-band leakage on
       every leg, a sample in every sclk cycle
     - bit-exact output, ``FIGURE stream_msps`` and ``FIGURE latency_sclk``
     -
   * - converge
     - Three reflections and leakage on every leg, and a reflection that
       jumps to another lag in mid-run
     - bit-exact output, WINDOW registers, snapshots
     -
   * - moves
     - Reflections at lag 0, at lags 1018 to 1023 and across two windows,
       repeated moves with a small DWELL, retires in the frame in which the
       tracker refreshes the same lags, a capture across a move, inputs out
       of step by up to 4 samples, and bursts at a 4 ns sclk period so that
       frames start exactly 8 cycles apart
     - bit-exact output, snapshots, no overflow
     - R1, R2, R3, R4
   * - resets
     - rst_n alone in mid-traffic with a sample in every sclk cycle and the
       windows away from their initial lags, srst_n alone and aresetn alone,
       then (``+tracker``) directed frames after a core reset: sweeps with no
       activity, planted spots at chosen lags (107, 213, 1023 and others),
       and coefficients set by single errors with STEP 0 and QSCALE 8. These
       give three victims chosen by energy (lane 1, lane 0 and lane 2, where
       lanes 0 and 1 in turn hold their energy in tap 7, lane 1's 2000 there
       under half HOLD_LEVEL, so that no pair keeps it). Two more victims
       move lane 1 to 110 and lane 0 to 100, and then a cut head in tap 7 of
       lane 0 asks for a shift up that meets lane 1, whose largest tap lies
       in its lower half. Lane 2's tap 2 holds -11000 meanwhile and meets
       samples of 1000, products that need the carry of partial rows 6 and
       8 alone. Two quiet victims then move lane 0 to 110 and lane 1 to
       100. With every lane above HOLD_LEVEL, lane 1 holding 7000 in tap 7
       alone, a cut head whose shift up lane 0 blocks, and lane 2 four taps
       of 2000, lane 2 is the victim with no tap of half HOLD_LEVEL, ahead
       of lane 1, and moves to 40. Then, after lane 1 has moved to 110, lane
       0 holds 14000 in tap 5 and 4000 in tap 7, which is neither its
       largest tap nor a quarter of its E, and lane 2's only tap of half
       HOLD_LEVEL is 3500, which reaches it by its bit 10. The narrow-gap
       tests follow, each after lane 0 has moved from 0 as a quiet victim.
       With lane 1 quiet and lanes 2 and 0 holding 7000 each at 16 and 30,
       lane 1 is the victim, since neither lane beside the gap has a dwell
       count of 15, and so it is with lane 0 at 32. A peak of 7000 in tap 0
       of lane 0 stays at 30, where its target would leave a gap of two
       lags above lane 2, and shifts from 36 to 32. At 36 it stays while
       tap 5 holds 1536, a quarter of HOLD_LEVEL, and shifts to 32 once that
       tap is trimmed to 1535. Then lane 1 moves on to
       110, and lanes 2 (16) and 0 (30) each hold 7000 in the far half and
       1536, exactly a quarter of HOLD_LEVEL, in the half towards the gap.
       Neither steps away. With lane 2's tap trimmed to 1535 it steps down
       to 12, and with both trimmed lane 0 steps up to 34 first. Eight
       tests of the newer window rules end the run. Lane 2 shifts up from
       16 to 20 on a cut head and stays there, although tap 0 then holds
       its largest tap and the gap to lane 1 is narrow, until its dwell
       count reaches 15 at the eighteenth sweep end; then it shifts back to
       16. Lane 0 shifts up from 0 to 4 in the same way once lane 1 has
       moved to 110, and its shift back is still refused at the sweep end
       after one that skipped refreshes. Lane 2 shifts up to 20, moves to
       110 as the quiet lane, and there shifts down to 106 on a peak in
       tap 0 at once, as the move has cleared its last shift.
       Lane 0 at 32 holds 14000 in tap 3 and 7000 in tap 7 and asks for no
       shift down, and with a candidate at 110 the quiet lane 1 goes to 40,
       where that reflection goes on. With lanes 0 and 1 meeting at lag 8
       over one reflection and lane 0's largest tap in its lower half,
       lane 2 (E 3000) is the victim rather than lane 1 (E 1000). Then
       lanes 2 (16) and 0 (30) beside a gap of six lags give the victim to
       lane 1 at the third sweep end and take it, lane 2, at the
       eighteenth, once both have a dwell count of 15. Last, with lane 0 at
       26 and a cut head of 14000 in tap 7 of lane 2, whose shift up to 20
       lane 0 blocks, the victim at the eighteenth sweep end is lane 0, the
       upper lane
     - bit-exact output after each reset, STATUS.READY, the WINDOW register
       after every planted spot, every victim and every sweep end of the
       narrow-gap tests and of the newer rules (a shifted lane at dwell
       counts 0, 14 and 15, and a moved one at 0), and no move when lane 1
       holds its largest tap in its lower half, nor at the sweep end where
       a candidate finds no victim and lane 0 cuts no head
     - R5, R13
   * - mute
     - Reference muted and restored, and a 30 dB drop after a loud period
     - bit-exact output
     - R7, R12
   * - saturation
     - Full-scale inputs including -2048, coefficients and activities driven
       to their limits, e at both clamps
     - bit-exact output
     -
   * - registers
     - Reset values, writes with unlisted bits set, a write to ID, STATUS
       during and after a capture, two captures
     - register reads and SNAPSHOT words against the model
     -
   * - axi
     - Every register's reset value, WSTRB, unlisted addresses, writes to
       read-only registers, read and write of one register in the same cycle,
       address and data apart in both orders, an OVERFLOW clear against a new
       overflow, START while busy, a leg enabled while samples flow. Then
       one burst at a 4 ns sclk period is played three times from a core
       reset with the legs adapting: once with a STEP write timed to land
       between frames 5 and 6 of the burst, which start eight cycles apart,
       and twice with the write made while the streams are paused, before
       sample 6 and before sample 7
     - responses and data as the interface gives them, no false overflow.
       The timed write must give the output of the paused write before
       sample 6 and differ from the one before sample 7
     - R8
   * - streams
     - The lead case with all legs enabled, played in phases in which one
       input runs 0 to 8 samples ahead of the other five, or the other five
       run 0 to 8 ahead of it, every input in turn, and then all six run
       together at one sample per sclk cycle for 64 cycles, a whole period
       of the phase of sclk against clk. Then, with the legs disabled, gaps
       of every length, lone samples (one sample, then 100 idle cycles), and
       a source running ahead to the FIFO depth of 16 and one sample past it.
       In the lead case legs 0 to 2 each have two reflections 6 to 8 lags
       apart (7 on leg 0, 6 on leg 1, 8 on leg 2), the later one at lags 23
       and 24, so that lane 2's initial window at 16 holds three of their
       four taps and neither of its edge taps holds half its energy. A third
       reflection lies in lane 0's window. Leg 3 has a chain of three
       reflections at lags 23, 31 and 39. A move at sample 511 brings a
       window to 34, next to one at 20, and leaves lags 31 and 32 in a gap
       of six lags where no candidate fits. At the next sweep end the window
       at 34 steps up to 38, and a move at sample 1,919 places a window at
       28 over both. DWELL 0, 6,720 samples
     - bit-exact output of the lead case, so that a lost sample shows as a
       wrong cancelled sample, every frame out and no OVERFLOW bit after
       each phase, latency of every sample, OVERFLOW bits. The generator
       stops unless every tap of every reflection of the lead case lies in
       one of its leg's windows at each of the last four sweep ends and at
       the end, every leg's depth over the last 256 samples is above 20 dB,
       and leg 3's windows at some sweep start leave a tap of the chain
       between two windows whose starts differ by 10 to 14 lags
     - R16
   * - shift
     - A two-tap reflection at lags 23 and 24, so that lane 2 (window at 16)
       holds its main tap in tap 7 and shifts to 20 at the third sweep end
       (DWELL 2, HOLD_LEVEL 0x01000) on legs 0 to 2. Leg 0 has a move on
       offer in the sweep of its shift, leg 1 has all three lanes loaded,
       leg 2 has a main tap in tap 0 of lane 0, whose shift to -4 is out of
       range, and on leg 3 a main tap in tap 0 of lane 2 asks for no shift,
       since lane 1's window starts eight lags below it. A capture covers
       the shift. Leg 0's
       reflection then moves to lags 27 and 28, and its lane 2 shifts again
       from 20 to 24 inside a second capture, so that the old window starts
       at a lag with bit 2 set
     - bit-exact output, snapshot, WINDOW registers (lane 2 at 20 after the
       shift, and at 24 on leg 0 at the end), SNAPSHOT reads of leg 0's lags
       16 to 39 after the second capture. The generator stops if the model
       shows no shift from 16 to 20 on legs 0 to 2, or no shift from 20 to
       24 on leg 0 inside the second capture
     -
   * - step_return
     - The inside plant on every leg, STEP 0x00060304 (STEP 4, QSCALE 3,
       PFLOOR 6), a at -12 dBFS, x at -12 dBFS for 1,337 samples, 30 dB
       lower up to sample 4,740 but for loud bursts of 10 and 11 samples at
       samples 3,319 and 3,659, and at -12 dBFS from 4,740 for 300 samples,
       one sample per sclk cycle. The return comes when the second burst
       has just left the step's span
     - bit-exact output. The generator stops unless every leg's cancelled
       power is below its receive power over the 128 frames from the
       return, over every 128-frame block that holds a whole burst and over
       every block from the return on
     -
   * - port_resets
     - Each reset at the ports while traffic and AXI accesses are in flight,
       a snapshot read across rst_n at five offsets, and the reset bypass of
       test_mode for aresetn, rst_n and srst_n (srst_n with sclk at the clk
       period, where the first sample must come out sooner with test_mode 1)
     - SLVERR, AWREADY, WREADY and ARREADY held low, no hang
     - R15

Mutants, coverage and gate simulation
-------------------------------------

These come from sign-off. All runs together must reach 90% of the RTL's lines
and branches. Sign-off draws 30 mutants over all modules and 20 more in
control logic, and the runs must catch 26 and 14 of them. A survivor is
answered with a better test. Gate simulation repeats every run on the
synthesized and final netlists from random starting states, which also fills
the SRAMs with junk and so tests the initialization pass.

The last mutant run at the top left four survivors. Each was applied by hand
to a copy of the RTL and run on the bench. With the tests below, those for
the leg's survivors further on and the narrow-gap tests, the twelve runs
simulate 751 us. The narrow-gap tests add 38 us to the resets run, which
took 1 to 4 s longer in three timings. The tests of the newer window rules
add 5,662 frames, and the resets run then simulates 183 us instead of
112 us. With every test in place, on the RTL of 6f18d58, sign-off's bench
check timed the twelve runs at 41 s together at each level in ``make -j 2
signoff`` (runs 303 and 304), and at 40 to 52 s in other runs on a loaded
machine, so the bench has little time left for more. Sign-off's mutant runs
with every test in place caught all mutants at the leg but the equivalent
``pec_lane_mac.sv:267`` (run 300) and all at the top but
``pec_snapshot.sv:154`` and ``pec_clock_gate.sv:17`` (run 304). With the cases
of dc36a6c and without the narrow-gap tests, the RTL of 95fc38f, before the
narrow-gap rules, passes ten runs at both levels and fails the streams and
shift runs. The first wrong sample is sample 513 of stream 0 in the streams
run (leg 0 of the lead case) and sample 641 of stream 0 in the shift run,
and with the old model's expected samples on legs 0 to 2 the chain of leg 3
alone first differs at sample 641 of stream 3.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_leg_windows.sv:332``
     - bit 2 of leg 0's old window start stuck at 0 where the snapshot
       splits a shift's shared lags between the old and the new window
     - The shift run gives leg 0 a second shift, from 20 to 24, inside a
       capture. The mutant fails the run on an assertion in the leg's
       snapshot, and without assertions on the SNAPSHOT reads of lags 28 to
       31. Every earlier shift started at a multiple of 8, where the bit is
       0 anyway.
   * - ``pec_top_power_step.sv:147``
     - the step result of x taken in every cycle, not only in the last
       stage
     - Between stages the result follows the next frame's STEP, and the
       copy for the legs is taken two cycles after the last stage. When
       frames start eight cycles apart and STEP changes between them, the
       earlier frame's x step takes the new STEP while its a step keeps the
       old one. No run wrote STEP outside a pause, so the axi run times one
       write into a burst. The mutant fails it, because the timed write then
       matches neither paused write.
   * - ``pec_snapshot.sv:154``
     - read bank select inverted in ram_enable
     - None, see Known weaknesses.
   * - ``pec_clock_gate.sv:17``
     - clk stuck at 1 in the gate of entry 11 of the adj input FIFO
     - None, see Known weaknesses.

The leg's sign-off runs left two survivors of their own; run 188 (the
layout at 88a1f40) drew the same two, with a bench that lacked the shift
and step_return cases. With both cases in the leg's design file, the leg's
function checks (run 198) caught the second and left the first:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_lane_spare.sv:107``
     - bit 5 of the shift word stuck at 0 where the spare's tap 6 loads a
       lane's coefficient in a shift
     - None yet. The shifted coefficients of the shift case have bit 5 at
       0 in tap 6, so a shift case with that bit set is needed.
   * - ``pec_leg_windows.sv:338``
     - bit 3 of the upper-half flags stuck at 1 in the snapshot's choice of
       window for a shift's shared lags
     - The shift case, now in the leg's bench: run 198 drew the mutant
       and caught it.

On the RTL of 38c2001 the leg's mutant run drew six mutants that the cases alone left alive,
five of them in the logic of the move rule (specification, section Move
decision). Four change what a sweep end decides or what a lane computes,
and the directed tests of the resets run catch them. Two are equivalent as
long as frames start at least 8 cycles apart, which the sequencer's
assertion checks. Sign-off's proof lets the frame strobe come in any cycle
and does not decide them.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_leg_windows.sv:109``
     - at_most01 loaded in every cycle but cycle 9
     - The decision in cycle 10 then reads the comparison of cycle 8, when
       the energy sums still lack tap 7. The victims of 1000, 5000 and 3000,
       with lane 1's 5000 in tap 7, must leave lane 0 as the victim. The
       mutant takes lane 2.
   * - ``pec_leg_windows.sv:109``
     - at_most02 never loaded
     - It keeps its value from power-up. The victims of 1000, 5000 and 3000
       need it at 1 and those of 3000, 5000 and 1000 at 0, so either value
       fails one of the two.
   * - ``pec_leg_windows.sv:216``
     - lane 1's upper_ahead stuck at 1 where lane 1 steps up out of lane
       0's way
     - Lane 1 steps aside with its largest tap in its lower half. In the
       step-aside test lane 1 moves from 110 to 114 at the fourth sweep end,
       where no window may move. The mutant reaches only the pair with lane
       1 above lane 0, which needs two victim moves before the cut head.
   * - ``pec_fw_multiplier.sv:15``
     - bit 8 of the AND of rows 6 and 8 stuck at 0 in the first carry-save
       stage of lane 2's real product
     - It needs a coefficient magnitude with bits 13 and 11 set against a
       sample magnitude with bits 8 and 6 set, and row 7 without bit 8
       (bit 12 of the coefficient or bit 7 of the sample clear). The
       step-aside test gives lane 2's tap 2 -11000, and the cancelled
       samples where a sample of 1000 meets that tap come out wrong.
   * - ``pec_lane_mac.sv:199``
     - first_top cleared by any tap above the lower half's maximum, not only
       by taps 1 to 3
     - Equivalent. first_top is read only where first_peak is loaded in
       cycle 9, and cycle 2 of every energy frame sets it again. Taps 4 to 6
       are the only extra taps that can clear it before that read, and such
       a tap also makes the upper half's maximum greater than the lower
       half's, which clears first_peak in both designs. Tap 7 clears it
       only at the end of cycle 9, after the read.
   * - ``pec_lane_mac.sv:230``
     - lane 0's upper_ahead loaded in every cycle, not only in cycle 9
     - Equivalent. The window logic reads upper_ahead only in cycle 10 of
       the sweep's last frame, and in both designs it then holds the value
       loaded at the end of cycle 9.

With these tests the leg's mutant run on 38c2001 caught 29 of 30 mutants
over all modules and 19 of 20 in control logic, and the resets run caught
each of the four above; its two survivors were the two equivalent mutants.
The line numbers above are of 38c2001.

57be419 reshaped the profile logic of ``pec_lane_mac.sv``, and the mutants
are drawn afresh from it. On 57be419 the leg's run again catches 29 of 30
and 19 of 20, and leaves these two:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_lane_mac.sv:271``
     - lane 1's floor_reach stuck at 0 in the logic of faint
     - faint marks a lane with no tap of half HOLD_LEVEL, the victim that
       the move rule takes when no lane is below HOLD_LEVEL. The mutant
       drops tap 7 from that test. In the resets run every lane is above
       HOLD_LEVEL, lane 1 holds 7000 in tap 7 alone and lane 2 holds 2000
       in each of four taps, so lane 2 must be the victim. The mutant finds
       lane 1 faint too and moves it, the lower of the two.
   * - ``pec_lane_mac.sv:265``
     - lane 0's profile_end stuck at 1, so upper_ahead is loaded in every
       cycle
     - Equivalent, as the same mutant on 38c2001 above.

The top's mutant run on 57be419 passes its bars too, and besides the two
survivors that this plan lists for the top (``pec_clock_gate.sv:17`` and
``pec_snapshot.sv:154``) leaves two in the leg's profile logic. The last
sweep end of the resets run answers both. There a candidate finds no victim
and no lane may shift, so no window moves.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_lane_mac.sv:172``
     - bit 10 of leg 2 lane 2's held tap magnitude stuck at 0
     - Lane 2 holds 2000, 3500 and 3000 in taps 1, 3 and 5. Only the 3500
       reaches half HOLD_LEVEL (3072), and it needs bit 10 to do so. The
       mutant sees 2476, finds the lane faint and moves it to 100.
   * - ``pec_lane_mac.sv:242``
     - the load condition of leg 2 lane 0's upper maximum inverted
     - Lane 0 holds 14000 in tap 5 and 4000 in tap 7, with lag 8 free.
       Tap 7 rises over tap 6 and reaches half HOLD_LEVEL, but it is not
       the largest tap and ``4 |w[7]|`` is below E (18000), so it cuts no
       head. The mutant takes a tap into the upper maximum only when it
       does not pass it, which leaves the maximum at tap 4's 0, so tap 7
       counts as the largest tap and lane 0 shifts to 4.

Each of the three mutants was run by number on a bench built from the
mutant netlists of those runs, and each fails the resets run at the check
named above. Sign-off's later mutant runs draw from later RTL, and on
6f18d58 none of their survivors is one of these three (runs 300 and 304).

The cases meet each of the three narrow-gap rules of the move decision
(specification, section Move decision) only once or twice, so the resets
run has directed tests for them. Each change below was made by hand in a
copy of the RTL of dc36a6c and switched on alone. Each fails the resets
run at the check named, on all four legs, and the copy with no change on
passes it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_lane_mac.sv:283``
     - quarter_reach compares twice the tap with HOLD_LEVEL, not four
       times
     - Lanes 2 and 0, at 16 and 30, hold 1536 (a quarter of HOLD_LEVEL)
       in the halves towards the gap between them, so neither steps away.
       The mutant finds both halves small, and lane 0 steps up to 34 a
       sweep end early.
   * - ``pec_lane_mac.sv:283``
     - ``>=`` made ``>``
     - The same check, since four times 1536 equals HOLD_LEVEL.
   * - ``pec_leg_windows.sv:434``
     - the victim beside a narrow gap never taken
     - Lane 1, the quiet lane, moves to 110 in place of lane 2.
   * - ``pec_leg_windows.sv:423``
     - the upper lane of the pair also needs a dwell count of DWELL
     - Lane 0 has just switched and DWELL is 1, so lane 1 moves.
   * - ``pec_leg_windows.sv:239``
     - a peak at tap 0 asks for its shift whatever gap the target leaves
     - Lane 0 shifts from 30 to 26.
   * - ``pec_leg_windows.sv:383``
     - no step away from a narrow gap
     - Lane 2 stays at 16 with 1535 in lag 21, and with 1535 in lags 21
       and 31 lane 0 stays at 30.
   * - ``pec_leg_windows.sv:334``
     - the step away taken by the highest lane first
     - With 1535 on both sides, lane 2 steps down to 12 ahead of lane 0.

The newer window rules (the last shift's direction, the refused shift down
of a cut head, the pairs that keep their lanes, the settled narrow gap and
the quiet lane sent after a cut head) make lane 1 the victim at the check
that answered the first two changes above, so these changes would now be
left to the settled-gap test. None of them has been repeated on the RTL of
the newer rules. On the RTL before those rules (``pec_leg_windows.sv`` of
bd8e829) each test of the newer rules fails the resets run, and so does
the changed narrow-gap check.

The leg's mutant run on the RTL of the newer rules left alive again two
mutants that the tests above had answered. Both tests set half HOLD_LEVEL
or more in tap 7 of lane 1 alone, at lag 15. Under the newer rules that tap
is a cut head that lane 2's window at 16 meets, and the pair keeps lane 1
out of the victim rules, so neither its faint flag nor the comparison of
its energy with lane 0's reaches the decision. Each mutant below was
applied by hand to a clone of dc13c95, the first only in lane 1 of each
leg, through a lane parameter added to the copy. With a display of the
decision's inputs added, each passed the bench as it stood and showed lane
1 kept by the pair. Without the display, each fails the resets run of the
mended bench at the check named, on all four legs, and the RTL passes it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - place
     - change
     - answer
   * - ``pec_lane_mac.sv:273``
     - lane 1's floor_reach stuck at 0 in the logic of faint
     - The faint test first moves lane 0 to 110 and lane 1 to 100 as
       quiet victims. At the fourth sweep end lane 1 holds 7000 in tap 7
       alone, a cut head whose shift up to 104 lane 0 blocks, and no window
       starts at 108, so no pair keeps it. Lane 2, with four taps of 2000,
       must be the victim and move to 40 ahead of lane 1. The mutant finds
       lane 1 faint too and moves it, the lower lane.
   * - ``pec_leg_windows.sv:118``
     - at_most01 loaded in every cycle but cycle 9
     - The first victim by energy now has 1000, 2000 and 3000, with lane
       1's 2000 in tap 7, under half HOLD_LEVEL and so no cut head. Lane 0
       must be the victim. The mutant compares lane 0's 1000 with lane 1's
       sum before tap 7 is added, finds lane 0 the larger and moves lane 1
       to 110.

In the faint test only lane 1 has a tap 7 of half HOLD_LEVEL, so the same
mutant in lane 0 or 2 is not answered. The mended tests add 256 frames, and
the resets run simulates 236 us where it simulated 233 us. Sign-off's bench check passed
15 of 15 items before and after, with other jobs on the machine. It timed
the runs at 47 s before and at 42 s after, and at 45 s in a run beside
a mutant's, so the figure still moves with the load more than with the
tests.

Some faults matter too much to leave to the draw, so each is planted as a
patch and must fail the run named.

.. list-table::
   :header-rows: 1

   * - planted fault
     - must fail
     - review row
   * - the MAC reads the wrong tap line after a switch
     - moves
     - R1
   * - the tracker writes back a word that a lane owns
     - moves
     - R2
   * - the initialization pass skips the last word
     - resets
     - R5

Own checks
----------

Every check fails when it cannot run, which covers a missing tool, file or
report section, a line it cannot parse, a crash and a time-out. Each has a
demonstration in which a known fault makes it fail.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - check
     - what it checks
     - failing demonstration
   * - scan shift
     - ``scripts/scan_flush.sh`` traces every chain from its scan input in a
       level's netlist, all 40 at the top and 8 in a leg, builds a gate model
       from the kit's views at run time, and shifts a pattern through all
       chains at once with scan_en and test_mode high. Each scan output must
       show it after exactly the traced length with the traced polarity
       (SDFHx1 has only QN, so odd chains invert). It is a zero-delay
       simulation without the SRAMs and gives no fault coverage.
     - ``tests/cases/scan_broken``: the SI of one flop of chain 3 left open
   * - four-state reset
     - Simulates the RTL in Icarus from all-X flops and SRAMs with the
       plain-overwrite models, applies each reset alone, and requires the
       outputs to be free of X once READY is 1.
     - an RTL copy whose initialization pass skips one word
   * - reset structure
     - Traces each reset in the synthesized top to its synchronizers and
       requires one synchronizer a domain, feeding all six input FIFO writes
       (and one for all reads).
     - a netlist with a second synchronizer on one FIFO
   * - flat timing
     - ``scripts/flat_timing.sh`` times both levels' final netlists with
       their SPEFs in sta, one mode and corner a session, and compares them
       with the top's timing on the leg's views. It requires positive setup
       and hold slack and refuses a run without SPEF unless marked as
       development.
     - ``tests/cases/flat_bad``: clk redefined at 300 ps
   * - floorplan
     - ``scripts/check_floorplan.tcl`` reads the placed databases and checks
       the outlines, orientations (R0 north, MX south), channel widths, the
       keep-out's position, its placement blockage and M1 to M7 routing
       blockages, the pin edges, the scan chains and the leg's utilization
       (52% +- 2).
     - ``tests/cases/floorplan_bad``: a leg with one coefficient bank R180
   * - SLVT share
     - ``scripts/check_vt.tcl`` counts SLVT cells at each level against the
       specification's share of 25%. The rules on clock cells, flops and hold
       buffers are kept by the flow's cell lists and are not checked here.
     - ``tests/cases/vt_bad``: six cells, four of them SLVT
   * - added IR drop
     - ``scripts/check_ir.py`` adds the leg's worst static drop to the top's
       for each rail from the two sign-off reports, and checks each level
       against its share and the sum against the specification's total.
       Whether the top's analysis loaded every leg's supply pins is not
       checked.
     - ``tests/cases/ir_bad``: a leg report 0.1% over its share
   * - correlation record
     - ``scripts/correlate.sh`` compares the global route's estimate with
       the fitted layer table against sign-off extraction on the routed
       leg: capacitance per layer on M2 to M7 (10%) and the delay of the
       500 worst setup paths (5%). Placement and global routing use the
       layer R and C fitted to the block's own sign-off extraction
       (``scripts/fit_layer_rc.tcl``).
     - ``tests/cases/rc_bad``: the fitted table with M3's capacitance
       halved (run 24's record: M3 from -2.4% to -51.2%, CORRELATION
       FAIL). It needs the routed leg, so CI does not run it; the check
       also fails on the leg itself, on its M2 and M4 capacitance (runs
       140 and 153)
   * - stage margins
     - ``scripts/stage_margins.py`` reads each stage's worst setup slack at
       SS in sign-off's mode (placement, tree, global route, and the ECO's
       database as the final stage times it on its own extraction), takes
       off the margin that the level's settings write for it, and compares
       the result with sign-off's setup slack at SS in the function mode
       (20 ps, the specification's target on the final run). The ECO's own
       sessions time the flow's mode, with the scan enable free, so their
       figures are not read.
     - ``tests/cases/stage_margins_bad``: hand-written figures whose tree
       stage is 54.8 ps under sign-off with its margin applied

What has been run
-----------------

All ten bench runs pass on the RTL of commit 877a789, bit for bit against the
model. ``make ci`` in a clean clone of commit 5a4d062 passed 14 of 14 steps.
Sign-off's function checks there gave 99.7% of lines and 99.6% of branches
at the top and 100% of both at the leg, with 30 of 30 mutants at both levels
and 19 of 20 and 20 of 20 control mutants caught. The one survivor cannot be
seen at the ports (``runs/pec_top_function.rst``).
``scripts/xcheck_reset.sh``, the floorplan check, the SLVT check and the scan
flush of the placed leg passed there, and each failed on its bad input, as
did the added-IR check. The scan flush also passed all 40 chains of the
placed top (run 20). Flat timing has run only on placed netlists as a
development run, and the added IR drop only on its hand-written cases.

On the routed levels, ``make -j 2 signoff`` at commit 32ed3c1 (run 151)
ran the scan flush of both final netlists (8 and 40 chains, 33,957 flops
at the top with its legs), the four-state reset check, the floorplan and
SLVT checks on the final databases and flat timing (run 150, FLAT PASS);
the added IR check passed when run again after the top's sign-off (run
152), and the correlation record, run by itself (run 153), ends
CORRELATION FAIL on capacitance. Both levels' sign-off ends SIGNOFF PASS
(runs 147 and 149).

From an empty build folder, ``make -j 2 signoff`` at 56b072c (run 166,
restarted once, ``runs/signoff_steps.rst``) ran every step: both sign-off
runs pass (runs 157 and 164), and so do the floorplan, SLVT, scan flush,
four-state, flat timing, added IR and the leg's stage margins; the
correlation record (the leg's M2 and M4 capacitance) and the top's stage
margins (placement, tree and global route) fail.

On the RTL of 6f18d58, ``make ci`` in a clean clone of b026ab7 passed 18 of
18 steps (run 302), and ``make -j 2 signoff`` from a clean clone of 2329bf9
ran every step: both sign-off runs pass (runs 303 and 304), and so do the
floorplan, SLVT, scan flush, four-state, flat timing and added IR checks;
the correlation of both levels and the stage margins of both fail (run 305).

Known weaknesses
----------------

* Lines 221 and 222 of ``pec_leg_windows.sv`` (a shift decided in the
  sweep's last group off a boundary) are reached by no case, the shift
  case included (run 198: lines 99.76%).
* The leg's full sign-off of the current layout (run 188) ran its bench
  with ten of the twelve cases, before shift and step_return were added to
  its design file; its bench, coverage and mutants were run again with the
  twelve (run 198), and the rest of its checks were not.
* The test_mode bypass of the srst_n synchronizer shows at the ports only
  when sclk runs at the clk period, so port_resets checks it at that ratio,
  which is a test condition and not the functional one.
* The check of the initialization pass relies on the resets case leaving
  activity at lags 896 to 1023 of leg 0. A change to that case can weaken it.
* Two kinds of top mutant survive and cannot be seen at the ports. The
  first inverts the bank select of the snapshot SRAM read in ram_enable
  (``runs/pec_top_function.rst``). It enables the bank in idle cycles and
  skips its read in the cycle that starts a read, so the word returned is
  that of the cycle before, which always reads the same word with no write
  in between. The second holds the clock input of an input FIFO entry's
  clock gate at 1, so the gate passes its latched enable. The entry then
  loads at the falling edge of sclk that opens the latch rather than at the
  next rising edge. The enable and the write data come from sclk registers
  and hold for the whole cycle, and the write pointer still moves at the
  rising edge, so the entry takes the same word and is read no earlier.
  Only scan_en, which opens every gate, would tell them apart, and no run
  drives traffic with scan_en high. Mutants that survive a later CI run are
  listed in its log.
* The STEP write of the axi run is timed in aclk edges from the first
  sample of its burst (26, ``+step_edges`` overrides it). The four edges
  that reach the intended frame lie between 24 and 29, depending on the
  phase of sclk, in runs with seeds 1 to 4, and 26 passes with seeds 1 to
  6. A change of the ingress or frame latency moves the write to another
  frame, which fails the run, and the delay must then be found again.
* The tracker's window search is slow and partly random on the test plants
  (specification, section Window search), and the bench cases are short, so
  they show moves and their rules rather than full convergence. Placement
  over whole runs is tested on the model alone, by ``make ci``'s step
  'windows' (``model/convergence.py --cases --chains 32 --close 32 --pairs
  16``): the six close plants on which earlier rules failed, on every leg at
  four seeds, and 320 drawn legs, each of which must hold every tap in a
  window at each sweep end of its last 2048 samples. The RTL follows the
  model only as far as the bench cases and directed runs take it.
* The lead phases drain between phases, so every lead builds up from empty
  FIFOs, and they cover the phases of sclk against clk only at the
  functional ratio. A lead that grows while the FIFOs are partly full, or
  another sclk frequency, is not tested. The streams run also holds the
  directed stream tests, so its verdict covers both, and the message of a
  failure names the phase.
* The shift case checks shifts up by four lags only. Its one shift down
  comes after leg 0's lane 0 has moved away from 0, when lane 1 steps from
  8 to 4 at sample 639, away from the four free lags between the windows at
  8 and 20, and no generator check requires it. A shift down for a peak in
  tap 0 appears only where it is refused (out of range on leg 2,
  overlapping lane 1 on leg 3), because with the initial windows at 0, 8
  and 16 every target four lags down overlaps a window or leaves the range.
* The step_return case is one plant set and one schedule, and its
  generator checks are the only sign that it still meets the rules it was
  written for. A step that follows the loudest 256-sample powers and the
  current eight-sample power alone leaves the blocks of the second burst
  only 3.4 to 4.2 dB above the receive power, which is a small margin.
* The lead case puts every pair at the end of lane 2's initial window,
  where the initial windows leave a tap out from the first frame. Pairs
  that a window reaches by search elsewhere are not tested.
* The chain of the lead case is one draw of gains whose search happens to
  reach a narrow gap within a few sweeps. The generator requires the gap
  and the final cover, but a change to the search can take leg 3 past the
  gap, and another draw must then be found. The directed tests of the
  resets run hold the three narrow-gap rules to one geometry, a gap of six
  lags between windows at 16 and 30 (two lags below the refused peak's
  target), and only the victim tests set DWELL above 0. The upper victim
  beside a settled gap is tested at a gap of two lags alone (16 and 26).
  The lower victim and the steps beside gaps of 2 and 4 lags, and a peak
  whose target would leave a narrow gap above it, are left to the cases. A lane with a narrow gap on each side can shift neither way,
  as each target overlaps a window or leaves a narrow gap, so the order of
  down before up within a lane cannot show and no test has it.
* The directed tests of the newer window rules have one geometry each. The
  last shift's direction is tested only on a shift up followed by a peak in
  tap 0, not on a shift down, a step aside or an opening alone. The kept
  pair is tested only where the lower lane's largest tap lies in its lower
  half, and the quiet lane sent after a cut head only with one such lane.
  The dwell count of 15 is checked against 14 for the last shift, but the
  settled gap only against counts of 0 and 2. The upper half of a peak is
  tested with one tap (tap 5) at a quarter of HOLD_LEVEL and one under it,
  and the upper victim only where the lower lane's cut head is its largest
  tap and its shift up overlaps the upper lane.
* SNAPSHOT words before the first capture since power-up are undefined, and
  no run reads them.
* Up to run 126 the ECO's refine session judged each Vt swap by the first
  path group's path through the cell's output pin, not the worst of all
  groups, and looked cells up by names that the database escapes, so that
  it never tried a flop (run 120 kept two hold swaps on buffers with about
  190 ps of hold through them). Both are mended from run 128 on.
* The correlation record's bad input (``tests/cases/rc_bad``) needs the
  routed leg, so CI does not run it; it was run by hand on run 24's leg.
* The ECO times with the flow's copy of the SDC, whose input budgets are
  not sign-off's: in run 128 it read -8.0 ps of hold at FF from rx_valid[0]
  into u_ingress.port_valid[2], where sign-off's run 123 lists no hold miss
  at that register, so the ECO's hold figure can differ from sign-off's.
