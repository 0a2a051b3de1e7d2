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
