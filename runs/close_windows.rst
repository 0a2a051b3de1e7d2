Windows on close reflections
============================

Six three plants with close reflections, the close cases, showed the
window rules of dc36a6c leaving a tap outside every window for good: chains
at 98, 104 and 111 (A), at 837, 846 and 852 (B) and at 881, 887 and 893 (F),
and pairs at 463 and 469 (C), 601 and 605 (D) and 425 and 432 (E), each with
a third reflection. On the model of dc36a6c, at seeds 601 to 604, ten of
their legs ended so, at 2.8 to 9.6 dB, where covered legs reach 33 to 38 dB
(run 263). The specification's Move decision gives the mended rules
(7630ce4, 2a69577 and 6f18d58), and the model, the RTL and the specification
carry them together.

Causes and rules
----------------

Shifts undid each other. A cut head sent lane 2 of D from 594 to 598, and
at 598 the cut head of lag 605 sent it back, at every sweep end, and since a
move is only decided when no shift is, no move came again. In C a cut head
and the opening of a narrow gap did the same. Each lane now keeps the
direction of its last shift and no rule shifts it back until its dwell count
reaches 15 or a move places it. A cut head whose lower half holds the largest
tap asks for nothing when tap 3 tops taps 0 to 2, and a peak at tap 0 does
not shift when its upper half holds a tap of a quarter of HOLD_LEVEL, since
either shift would make the next request.

The victim beside a narrow gap moved windows that held whole reflections (A,
B). It now waits until both windows beside the gap have stayed 15 sweep ends,
when a leg whose windows hold every tap has no candidate left at
MOVE_THRESHOLD. When the lower window's tap 7 holds a cut head, the upper
window is moved instead, so that the lower one can shift up over it. The
activity of the gap was tried as a sign of a reflection inside and dropped:
over 10 chain and close plants (2,984 sweep ends with a narrow gap), gaps of
four and six lags that held a tap had a median activity of 1,641 and 2,914,
against 2,405 and 3,604 for empty ones.

A lone tap next to a window was never held (E, F). The tail of a reflection
has about a third of its head's gain, so the activity search seldom finds
it, and a lane placed on it stays below HOLD_LEVEL and is the quiet victim
again. The quiet lane is now sent to s + 8 of a steady lane whose tap 7 holds
a cut head, and two lanes that hold one reflection across their common edge
are not victims.

Model studies (run 261)
-----------------------

32,768 samples, x and a at -12 dBFS, the registers of the cases. A leg counts
when its windows hold both taps of every reflection at the end and at every
sweep end of the last 2048 samples::

    python3 model/convergence.py --chains 96 --close 96 --pairs 64 --cases
    python3 model/convergence.py --free 16
    python3 model/convergence.py --stuck
    python3 model/convergence.py

.. list-table::
   :header-rows: 1

   * - plants
     - legs
     - rules of dc36a6c
     - rules of 2a69577
     - depth at 2a69577 (dB)
   * - close cases A to F, seeds 601 to 604
     - 96
     - 86
     - 96
     - 33.7 to 37.7
   * - drawn, chain
     - 384
     - 382 at the end of the run
     - 384
     - 27.3 to 37.8
   * - drawn, close
     - 384
     - 381 at the end of the run
     - 382
     - 6.6 to 38.3
   * - drawn, with a pair
     - 256
     - 255 at the end of the run
     - 256
     - 30.2 to 37.7
   * - drawn, without a pair
     - 64
     - not run
     - 64
     - 34.7 to 38.3
   * - stuck states
     - 16
     - not run
     - 16
     - 35.1 to 37.2
   * - fixed plants, both register sets
     - 24
     - not run
     - 24
     - 34.8 to 37.5

The old rules' drawn figures are from a run that counted the last sample
only. Under them, the close cases failed on B at seeds 601 and 604 (three
legs), D at 602 to 604 (six legs) and F at 602 (one leg), at 2.8 to 9.6 dB;
A, C and E held every tap at these seeds, and no seed from 601 to 612 made
them fail.

The two misses of 2a69577 fail the same way under the old rules. Close plant
536, leg 3 (reflections at 720, 728 and 735), keeps lag 735 in a gap of two
lags between windows at 726 and 736 while no lane is quiet (6.6 dB). Close
plant 577, leg 2 (reflections at 295, 307 and 717), has a window at 296 that
has picked up echo in every tap from lag 295 below it, and its peak may not
shift into the narrow gap it would leave (8.0 dB). Four legs still moved a
window in the last 8,192 samples, every tap in a window through the last 2048
samples: three jump legs (18, 5 and 3 moves) and chain plant 483, leg 1 (39
moves, 27.3 dB).

The test
--------

``make ci`` runs the step 'windows', ``python3 model/convergence.py --cases
--chains 32 --close 32 --pairs 16 --jobs 4``: the six cases on every leg at
seeds 601 to 604 and 320 drawn legs, so a fault in one leg of a hundred
shows with a probability of about 96%. On the model of 2a69577 it passed 416
of 416 legs (30.3 to 38.3 dB) in 574 s on four cores (run 262). On the model
of dc36a6c, with the same command, it failed with 405 of 416: the ten case
legs above and chain plant 425, leg 3 (5.5 dB) (run 263).

Layout and what is not done
---------------------------

The bench passes at both levels on 6f18d58 with a directed test of each new
rule, and each test fails on the windows module before the rule (runs 264,
265, 271 and 272, and the direct builds named in the commits of 5e46406 and
79dfa7b). The leg is laid out on 6f18d58 to GDS (runs 266 to 274). Its
synthesis grew by 115 cells and 24.4 um2 over dc36a6c, and it placed at 54.0%
against 52% +- 2. The Vt swaps left -17.5 ps on four paths whose cells were
all at SLVT already, and the ECO's patch session now sizes up cells on such
paths before its full route (76d328b): five size-ups, 234 hold cells and a
full route left setup +0.4 ps at SS and hold +3.8 ps at FF with no violation.
``runs/pec_leg_route.png`` was made of this leg, routed (run 274), and has
been replaced since.

The top on that leg was placed, given its clock tree and globally routed
with no overflow (+60.8, +7.3 and +3.3 ps at SS, runs 275 to 277), and was
not routed before that machine was replaced.

A second layout
---------------

On a new machine with an empty build folder the leg was laid out again from
a clean clone of 80dc3ca (runs 280 to 289). Synthesis, placement and the
clock tree came out as before, but the global route's repair did not:

.. list-table::
   :header-rows: 1

   * - stage
     - run 269 to 274
     - run 283 to 289
   * - global route
     - -20.6 ps
     - -35.9 ps
   * - route, then 40 Vt swaps
     - -17.5 ps (TNS -67.9 ps)
     - -38.0 ps, then -17.5 ps (TNS -71.0 ps)
   * - patch and full route
     - +0.4 ps, hold +3.8 ps (5 size-ups, 234 hold cells)
     - +1.7 ps, hold +6.8 ps (3 size-ups, 213 hold cells)

The worst paths are the same in both, from ``u_tracker.refresh_select[5]``
into activity flops, launched about 59 ps after their capture on the
estimate. The leg's ``signoff run``, in ``make -j 2 signoff`` from a clean
clone of 7125a96, ended SIGNOFF PASS with 26 checks passed (run 294)::

    PASS  slack        ... 0.003024 ns (at least 0), move_lane[1]$_SDFFE_PN0P_/QN to group_coeff[15]$_DFF_P_/D
    PASS  electrical   ... 0 pins over; worst _86517_/B 0.2901 ns (at most 0.32)
    PASS  ir           ... 0.41086 % (at most 0.7)
    SIGNOFF PASS pec_leg: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its hold is +7.03 ps at FF. ``runs/pec_leg_route.png`` shows this leg.

Before that run could pass, the bench had to compile within sign-off's
time-out. The bench's main process held every test, and Verilator copied the
tasks into it until it was one C++ function of 388,505 lines; sign-off's
bench stopped after 60 minutes with the compile unfinished (run 285). Each
test now runs in a process of its own (7125a96), and the bench compiles in
about 80 s (runs 286 and 287).

The mutant runs of both levels passed their bars but left survivors in the
new logic. At the top (run 290) two were in the direction memory of the
shifts, and two directed tests now catch them (dc13c95, run 295). At the leg
(run 294) lane 1's floor_reach in the logic of faint and at_most01's load
survived, which the tests of the victim choice caught on earlier RTL.

The top on this leg was placed, given its clock tree with 27 repeaters on
long single-load tree nets (de98dc3) and globally routed with no overflow
(+60.8, +7.3 and +0.3 ps, hold -26.2 ps, runs 291 to 293), routed to no
violation (run 296) and taken through the ECO: 265 Vt swaps, 847 hold cells
and a full route, and 340 recovery swaps, to +2.3 ps at SS (run 298).

Its final stage first read -52.9 ps of hold at FF on 59 east output ports
of sclk. The SDC's port budgets count from a register that it picks when it
is read, and the final stage read it before the SPEF:

.. list-table::
   :header-rows: 1

   * - session
     - reference register for sclk at FF
     - worst hold at FF
   * - final stage, SDC before SPEF (run 298)
     - ``u_ingress.g_stream[0].u_fifo.write_data[11]`` (449.7 ps)
     - -52.9 ps, ``scan_out[36]``
   * - sign-off, SPEF before SDC (run 299)
     - ``u_ingress.g_stream[4].u_fifo.entries[191]``
     - +11.4 ps
   * - final stage, SPEF before SDC (2329bf9, run 301)
     - as sign-off's
     - +7.8 ps

The sign-off run of run 299 was stopped by hand on the first reading, and
its electrical check had already failed only on the pending row of the old
clock-pin slew, which nothing broke any more; the row is gone. A scratch
change to the ECO's hold sessions that judged hold with FF alone, tried on
that database, would have put 59 delay cells on those ports; it was dropped
once sign-off's reading was known. The other stages of the flow still read
the SDC before their parasitics.

``make ci`` passed all 18 steps in a clean clone of b026ab7 with an empty
HOME (run 302). ``make -j 2 signoff`` from a clean clone of 2329bf9 ran
both sign-offs to SIGNOFF PASS (runs 303 and 304) and the project's own
steps (run 305)::

    SIGNOFF PASS pec_leg: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS pec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    FAIL correlation-leg in 220 s (build/signoff/logs/correlation-leg.log)
    FAIL correlation-top in 114 s (build/signoff/logs/correlation-top.log)
    FAIL margins-leg in 1 s (build/signoff/logs/margins-leg.log)
    FAIL margins-top in 1 s (build/signoff/logs/margins-top.log)
    11 passed, 4 failed

.. list-table::
   :header-rows: 1

   * - figure
     - leg
     - top
   * - setup at SS, sign-off
     - +3.02 ps
     - +2.64 ps
   * - hold at FF, sign-off
     - +7.03 ps
     - +8.15 ps
   * - IR drop, sign-off
     - 0.411%
     - 1.397%
   * - power, sign-off
     - 72.71 mW
     - 326.06 mW
   * - mutants caught
     - 30 of 30, 19 of 20 (run 300)
     - 29 of 30, 19 of 20

Flat timing over both levels reads setup +2.3 ps at SS and hold +7.8 ps at
FF. The four failing steps are the correlation of both levels, whose M2
estimate is still far over the extraction, and the stage margins: at the
leg its global route and Vt swaps, which read this layout 15 ps worse than
run 269's, and at the top the patch session, as on the earlier top. They
stand in ``signoff/pending`` with this layout's figures.
