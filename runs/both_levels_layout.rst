Both levels on the narrow-gap RTL, and the top's last hold ECO
=============================================================

The leg of run 246 (``runs/narrow_gap_layout.rst``) carries every design
mend. This record covers the top laid out on it, the sign-off of both
levels, and the ECO session that mended the top's last hold miss.

One ``make -j 2 signoff`` (runs 247 to 254, 259)
-------------------------------------------------

``make -j 2 signoff THREADS=4 ROUTE_THREADS=8`` in a clean clone of
912452d, its ``build`` a link to the build folder of the leg of run 246, so
that the content stamps kept every stage of the leg. The top was built from
synthesis, and the leg's sign-off ran beside it. In the clone there was no
locked-limits folder beside the checkout, so sign-off's lock check was not
applicable there; in the working tree it passes.

Leg (run 247): SIGNOFF FAIL with 25 checks passed. Electrical failed only
on the pending row of run 240's slew miss, under which nothing fails now:
the ECO patch's split of slow nets (d8f82e0) mended it. The row is removed
at 363be11, and ``signoff run --only electrical`` on the same leg without
it passes (303 s). Setup +8.91 ps at SS and hold +7.27 ps at FF in both
modes; LVS, equivalence, DRC, bench, coverage (99.50% of lines, 97.87% of
branches), mutants (30 of 30, and 19 of 20 in control, the survivor the
equivalent mutant of the test plan), gate simulation, power (72.69 mW) and
IR (0.411%) pass.

The top's stages:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement (run 248)
     - +70.7
     - -48.9
     - 25,285 cells, 79.4% of the top's rows, 1,171 s
   * - tree (run 249)
     - +1.5
     - -30.1
     - 903 s
   * - global route (run 250)
     - +2.2
     - -39.5
     - no overflow, 314 s
   * - route (run 251)
     -
     -
     - no violation, 3,449 s at 8 threads
   * - ECO (run 252)
     - +1.6
     - -8.7
     - see below
   * - final (run 253)
     - +1.6
     - -8.7
     - 35,901 cells

In the ECO, 413 Vt swaps left +7.2 ps of setup in sign-off's mode with hold
at -71.8 ps at FF. The patch put 1,254 hold cells in (to +10 ps at FF),
found no data net over 300 ps to split, spaced one scan_in net, and routed
the top in full under the route stage's layer adjustment (b83f1d6) to no
violation in 3,378 s. After it setup read -136.2 ps in sign-off's mode and
hold -16.0 ps: the loss comes from the hold cells on nets that also start
setup paths, since the leg's patch under the same adjustment lost 2.1 ps.
The recovery's 21 delay cells to LVT, 88 faster and 3 slower swaps gave
+1.6 ps and -8.7 ps.

The top's sign-off of this make (run 254) passed LVS, equivalence,
crossings, bench, constraints and corners, and failed:

* slack, hold at FF: -8.0 ps in both modes on 3 of 15,524 endpoints, from
  ``u_axi.read_address[7]``, ``[8]`` and ``[11]`` into the snapshot SRAM
  ``u_snap_ram1``'s ``addr_in[2]``, ``[3]`` and ``[6]``. Every cell on those
  paths was RVT already, so the recovery had no slower Vt left.
* electrical: 0.3541 ns of slew at SS on one pin, the input of the leaf
  buffer ``clkbuf_leaf_79_clk_regs``, against 0.32 ns. Its net,
  ``clknet_3_6_0_clk_regs``, runs 162 um from a BUFx24 of clk's register
  tree to that one BUFx24 with no repeater. Extracted in a scratch session,
  the route stage's database (run 251) already read 356.6 ps there, so the
  tree left it and the patch's full route did not make it.
* clocks: only on the pending row of the old port skew and clock slew
  misses, under which nothing fails now (the trial top of run 238 had
  passed them too). The row is removed at 363be11.

The top's sign-off also failed its level check, since the leg's report of
run 247 says FAIL; it passed DRC, coverage, mutants, gate simulation, power
(325.91 mW) and IR, and read setup +2.58 ps at SS (10,964 s).

The make's own steps after both sign-offs (run 259), ending at 10:07 after
a start at 03:38, with 9 passed and 6 failed::

   FAIL signoff-leg      stale pending row of electrical (above)
   FAIL signoff-top      slack, electrical, clocks, levels (above)
   PASS floorplan-leg    53.8%, pins, macros, 8 chains
   PASS floorplan-top    widest channel 12.00 um, keep-out clear, 40 chains
   PASS vt-leg, vt-top   SLVT 11.62% and 2.86%
   PASS scan-leg         8 chains, 7,313 flops
   PASS scan-top         40 chains
   PASS xcheck
   FAIL flat             3 hold violations at FF, the paths of run 254
   PASS ir               added VDD 1.719%, VSS 1.807% (2.5%)
   FAIL correlation-leg  M2 +83.3%, M4 -24.0%; 15 of 500 paths over 5%
                         (worst -6.62%)
   FAIL correlation-top  M2 +43.3% to M6 -23.3%, as in run 258
   PASS margins-leg      every stage within 13.3 ps of sign-off's +8.9 ps
   FAIL margins-top      the patch session at -136.2 ps, 138.8 ps under
                         sign-off's +2.6 ps; the other stages within 11.1 ps

The leg's stage margins now pass, so their pending row (run 192) is
removed, and the top's patch session stands in its place.

The top's hold ECO (runs 255 to 258)
------------------------------------

363be11 adds two last sessions to the top's ECO stage
(``flow/eco_hold.tcl``): each endpoint still under +5 ps at FF gets the first
of HB1xp67 to HB4xp67 (RVT) that brings it there in memory with setup kept at
the ECO's 5 ps, in front of its pin; the apply session puts the listed
cells in, legalizes only them, and routes only the changed nets among every
other wire, which must end with no violation. The leg's ECO inputs do not
list the script, so its stamp stays.

Both sessions ran by hand with the make's commands on run 252's database, in
a copy of the build folder and a worktree of 912452d carrying the
uncommitted 363be11 files (identical to the commit), since the make's
sign-off steps were still reading the original. The ECO stamp was then
written as the make writes it, and ``make gds-top`` made the final database,
GDS and views (run 256).

* Run 255: three HB1xp67 cells, trial hold -8.7, -4.1 and -6.0 ps to +10.8,
  +16.8 and +13.1 ps, with 85.0 ps or more of setup left on those paths.
  The router made one full pass over the level (13 violations, then 0),
  2,006 s at 8 threads. After extraction: hold +6.7 ps at FF, setup
  +1.6 ps in sign-off's mode.
* Run 256: the final stage reads setup +1.6 ps at SS and hold +4.2 ps at
  FF, 35,904 cells.
* Run 257, ``make signoff-step-signoff-top`` in the copy, with the leg's
  report of run 247: SIGNOFF FAIL with 26 checks passed (12,206 s). It
  failed only its level check, since the leg's report says FAIL on the
  stale electrical row; electrical is open only on the clock pin above,
  under its pending row. Slack passes all 42 items: setup +2.58 ps at SS,
  hold +6.77 ps at FF. Clocks (22 of 22), LVS, equivalence, crossings, DRC,
  bench, coverage, mutants, gate simulation, power (325.91 mW), IR and the
  RTL check pass. On its report the added IR step reads VDD 1.719% and VSS
  1.807% (limit 2.5%), and the stage margin check fails on the patch
  session as in run 259.
* Run 258, the project's steps on the same top in the copy:

  ::

     PASS floorplan-top    widest channel 12.00 um, 0 of 36,741 routed nets in
                           the keep-out, 452 of 452 pins on their edge, 40 chains
     PASS vt-top           SLVT 2.86% (1,026 of 35,904 cells)
     PASS scan-top         SCAN FLUSH PASS: 40 chains, 36,350 flops
     PASS flat             setup +1.6 ps at SS, hold +6.7 ps at FF, every group
                           met in both modes at every corner (1,190 s)
     FAIL correlation-top  capacitance M2 +43.3%, M3 +15.4%, M4 -22.2%,
                           M5 +28.6%, M6 -23.3% (limit 10%); M7's 129.5 um of
                           wire read 20.6 fF on the estimate and 0.0 fF
                           extracted; 25 of 500 paths over 5%, worst -10.73%

  Flat timing now passes, so the pending row of the old flat hold miss
  (run 200) is removed.

The pictures ``runs/pec_top_route.png`` and ``runs/pec_top_place.png`` were
made of runs 256 and 248, and ``runs/pec_leg_place.png`` of the leg of run
224; the layouts of the RTL of 6f18d58 have replaced some of them since
(``runs/close_windows.rst``).

A clock repeater, tried outside the flow (run 260)
--------------------------------------------------

A scratch script on run 255's database put a BUFx12 (LVT) at the middle of
``clknet_3_6_0_clk_regs``, legalized only it and routed the two nets
incrementally: no violation, and the leaf buffer's input read 86.3 ps at SS
where it read 356.6 ps, with setup +1.6 ps in sign-off's mode and hold
+3.6 ps at FF under the flow's allowance at the legs' clock pins. It is not
in the flow and has no sign-off.

Open after these runs
---------------------

* The top's data slew on the one clock net above. The tree stage's slew
  repair ended its fourth pass with 47 clock pins still over its limits on
  the estimate (``5_cts.log`` of run 249); it makes drivers stronger or
  splits them, and this net's driver is already a BUFx24 with one load. The
  ECO's slew swaps and splits look at data nets only. The tree stage needs a
  repeater on such a net, or the ECO a clock repeater, and then the top is
  signed off again.
* Correlation of both levels (``signoff/pending``).
* No ``make signoff`` from a clean checkout passes: besides the above, the
  make at 912452d ran before the hold ECO.
