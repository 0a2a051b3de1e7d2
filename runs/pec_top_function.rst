Function checks of the top at commit 6681ba6
============================================

We ran the function group of sign-off on the top, with the leg as RTL inside
it::

    signoff run signoff/pec_top.toml --only lock,design,bench,mutants,coverage -j 4

It printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 808 s
    PASS  coverage     3 of 3 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 1332 s
            note: survivor 14 (all): rtl/pec_frame.sv:55: 'spacing == 3'(FRAME_CYCLES - 1)' stuck at 1 ...
            note: survivor 27 (all): rtl/pec_reset_sync.sv:20: u_aclk_aresetn_sync.test_mode stuck at 0 ...
    figures: bench_stream_msps=102.4 bench_latency_sclk=9 bench_cycles=34685

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines covered
     - 99.7%
   * - branches covered
     - 99.4%
   * - mutants caught, all modules
     - 93.3% (28 of 30)
   * - mutants caught, control logic
     - 100% (20 of 20)
   * - slowest cancelled stream
     - 102.4 MS/s
   * - worst receive-to-cancelled latency
     - 9 sclk cycles

Survivors and the tests that answer them
----------------------------------------

The first survivor lets frames start closer than 8 core cycles. No run could
see it, because with the inputs at one sample per sclk cycle frames never need
to start that close. The moves run now sends bursts of six samples of every
stream at a 4 ns sclk period every 200 samples, which makes frames run back to
back at exactly 8 cycles. With the mutant applied by hand, that run fails on an
assertion in the delay line, and with assertions off it fails with 16,411
mismatches against the model.

The second survivor removes the reset bypass of test_mode from a reset
synchronizer. No run set test_mode. The port_resets run now releases aresetn
and rst_n with test_mode at 1 and requires the domain to open earlier than it
does through its synchronizer. With the mutant applied by hand the run fails
with two errors. srst_n shows no difference at the ports, because the ingress
holds each sample for the two sclk edges that its synchronized reset needs, and
a comment in the bench says so.

Both new tests are in commit 7c5c8bd. The mutation run has not been repeated on
that commit.

Survivors in the CI run at commit c35708c
-----------------------------------------

``make ci`` in a clean clone of c35708c ran the mutants at both levels. Both
passed their bars: the top caught 28 of 30 and 19 of 20 control mutants, the
leg 26 of 30 and 18 of 20. These survived, and each still needs a better
test:

.. list-table::
   :header-rows: 1

   * - level
     - place
     - change
   * - top
     - rtl/pec_lane_mac.sv:28
     - u_leg1 lane 0 tap_cycle stuck at 0
   * - top
     - rtl/pec_reset_sync.sv:20
     - test_mode stuck at 0 in the srst_n synchronizer, which no port shows
   * - top
     - rtl/pec_snapshot.sv:146
     - read bank select inverted in ram_enable
   * - leg
     - rtl/pec_leg_seq.sv:46
     - bit 5 of the initialization pass's last address inverted
   * - leg
     - rtl/pec_delay_line.sv:236
     - bit 14 of the edge sample stuck at 0
   * - leg
     - rtl/pec_fw_multiplier.sv:15
     - bit 8 of a partial-product row stuck at 0
   * - leg
     - rtl/pec_leg_windows.sv:269
     - bit 1 of the window distance inverted in the overlap test
   * - leg
     - rtl/pec_leg_windows.sv:93
     - frame_cycle[9] inverted in the ownership decode
   * - leg
     - rtl/pec_leg_windows.sv:171
     - bit 0 of the dwell increment inverted
