Powellite-EC verification plan
==============================

Powellite-EC is verified at the top level against its reference model, bit
for bit. The model implements every rule of the specification at the sample
level, a generator turns scenarios into test cases, and the testbench plays
each case through ``pec_top`` and compares every cancelled sample, register
read and snapshot word with what the model wrote. Sign-off then measures line
and branch coverage and mutant detection on the same runs. Our own checks
cover what sign-off does not judge, which is the scan chains, X after reset,
timing across the hierarchy, the floorplan, the Vt mix, the IR drop of both
levels added together and the correlation of the flow with sign-off.

The bench, the model and its cases, the four-state reset check and the
floorplan check exist. Scan shift simulation, flat timing, the SLVT share,
the added IR drop and the correlation record do not exist yet, since they
need the routed layouts. The last section gives what has been run.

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
times.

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
       activity, planted spots at chosen lags (107, 213, 1023 and others) and
       a victim chosen by energy with STEP 0 and QSCALE 8
     - bit-exact output after each reset, STATUS.READY, the WINDOW register
       after every planted spot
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
       overflow, START while busy, a leg enabled while samples flow
     - responses and data as the interface gives them, no false overflow
     - R8
   * - streams
     - Gaps of every length, lone samples (one sample, then 100 idle cycles),
       a source running ahead to the FIFO depth and one sample past it
     - latency of every sample, OVERFLOW bits
     - R16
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
     - Shifts a pattern through every chain of the final netlists, all 40 at
       the top and 8 in a leg, in shift mode, and compares each chain's
       length and inversion with the stitching. SDFHx1 has only QN, so a
       chain may invert between flops.
     - a netlist with one chain link cut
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
     - Times both levels' final netlists with their parasitics in sta, one
       corner a session. It requires positive setup and hold slack and
       compares them with the top's timing on the leg views.
     - the same run with clk cut by the worst slack plus 10 ps
   * - floorplan
     - Reads the placed databases and checks the outlines, orientations
       (R0 north, MX south), channel widths, the keep-out's position, its
       placement blockage and M1 to M7 routing blockages, the margins, the
       pin edges, and reports the leg's utilization.
     - a floorplan with the keep-out 1 um off, or a south leg placed R0
   * - SLVT share
     - Counts SLVT cells at each level against the specification's share,
       and checks that clock nets use LVT x4 and up and that no flop or hold
       buffer is SLVT.
     - a netlist with SLVT swapped in past the share
   * - added IR drop
     - Adds the leg's worst static drop to the top's for each rail, checks
       each level against its share and the sum against the specification's
       total, and checks that the top's analysis loaded every leg's supply
       pins.
     - a leg report 0.1% over its share, or a top analysis without the leg
       loads
   * - correlation record
     - Records for each flow stage the flow's worst setup slack and
       sign-off's, and checks that the stage's written setup margin covers
       the gap. Placement and global routing use layer R and C fitted to the
       block's own sign-off extraction.
     - a record whose margin is below the measured gap, or one with a stage
       missing

What has been run
-----------------

All ten bench runs pass on the RTL of commit 877a789, bit for bit against the
model. Sign-off's function checks on the top at commit 6681ba6 gave 99.7% of
lines, 99.4% of branches and 28 of 30 mutants plus 20 of 20 control mutants
caught. The two survivors got the bursts of the moves run and the test_mode
checks of port_resets, and each new test fails on its mutant applied by hand
(``runs/pec_top_function.rst``). ``scripts/xcheck_reset.sh`` passes and fails
on its deliberate-bug patch. The floorplan check passes on both placed levels
and fails on ``tests/cases/floorplan_bad``.

Known weaknesses
----------------

* The test_mode bypass of the srst_n synchronizer shows at the ports only
  when sclk runs at the clk period, so port_resets checks it at that ratio,
  which is a test condition and not the functional one.
* The check of the initialization pass relies on the resets case leaving
  activity at lags 896 to 1023 of leg 0. A change to that case can weaken it.
* One top mutant survives and cannot be seen at the ports (the bank select
  of the snapshot SRAM read, ``runs/pec_top_function.rst``). Mutants that
  survive a later CI run are listed in its log.
* The tracker's window search is slow and partly random on the test plants
  (specification, section Window search), and the bench cases are short, so
  they show moves and their rules rather than full convergence.
* SNAPSHOT words before the first capture since power-up are undefined, and
  no run reads them.
