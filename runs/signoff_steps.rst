The project's own sign-off steps on the final databases
=======================================================

At commit 8d6ef7b the steps of ``make signoff`` that are the
project's own scripts ran, each as ``make signoff-step-NAME``, on the final
databases of the leg (run 40) and the top (run 43). ``make signoff`` as one
command was not run: it would have run both whole sign-off runs again,
which took 4,719 s for the leg (run 44) and had not ended after an hour for
the top (run 45). Flat timing ran before (``runs/flat_timing.rst``), and the
added IR drop could not run, since the top's sign-off report has no drop
for either rail (run 45: no power sources).

::

   PASS floorplan-leg in 3 s     (placed leg: utilization and chains)
   PASS floorplan-top in 15 s
       PASS channels           widest 12.00 um (at most 12)
       PASS keepout_cells      0 instances inside (15.1 15.1 98.8 98.8 um)
       PASS keepout_blockage   placement blockage present, routing obstructions missing on none
       PASS keepout_routes     0 nets cross it, of 29155 routed
       PASS pin_sides          452 of 452 signal pins on their edge
       PASS macro_orientation  4 legs, north row R0 and south row MX
       PASS routing_wires      29155 routed nets, highest layer M7 (top M7)
       PASS scan_chains        40 complete chains of 40, 0 to 862 flops, 5869 scan flops
   PASS vt-leg in 3 s            slvt_share 9.96% (5,094 SLVT of 51,122 cells)
   PASS vt-top in 3 s            slvt_share 3.73% (1,054 SLVT of 28,292 cells)
   PASS xcheck in 28 s           XCHECK PASS
   PASS scan-leg in 49 s         SCAN FLUSH PASS: 8 chains, 7022 flops
   PASS scan-top in 177 s        SCAN FLUSH PASS: 40 chains, 33957 flops
                                 (12 reset-synchronizer flops without scan)

The rebuilt levels (runs 52 and 62)
-----------------------------------

At commit e32c524 the same steps ran one after the other on the rebuilt
leg's final database (run 52) and the rebuilt top's (run 62), beside both
sign-off runs; the floorplan check of the leg reads its placement (run
46)::

   PASS floorplan-leg 5 s    utilization 51.7% (52 +- 2), 242 of 242 pins on
                             their edge, 8 macros in facing pairs, 8 chains of
                             877 to 878 flops
   PASS floorplan-top 33 s   widest channel 12.00 um, 0 instances and 0 of
                             30,125 routed nets in the keep-out, 452 of 452
                             pins on their edge, 40 chains
   PASS vt-leg 5 s           SLVT 8.92% (4,562 of 51,134 cells)
   PASS vt-top 4 s           SLVT 5.71% (1,671 of 29,258 cells)
   PASS scan-leg 76 s        SCAN FLUSH PASS: 8 chains, 7022 flops
   PASS scan-top 250 s       SCAN FLUSH PASS: 40 chains, 33957 flops
   PASS xcheck 53 s          XCHECK PASS

Flat timing and the added IR drop were not run on these databases at this
commit.

At commit b6bf052 the top's steps ran again on its new final database (run
76), beside the top's sign-off run 77::

   PASS floorplan-top 28 s   widest channel 12.00 um, 0 instances and 0 of
                             29,522 routed nets in the keep-out, 452 of 452
                             pins on their edge, 40 chains
   PASS vt-top 3 s           SLVT 4.69% (1,343 of 28,655 cells)
   PASS scan-top 244 s       SCAN FLUSH PASS: 40 chains, 33957 flops

The leg's steps were not run again, since its final database is that of
run 52. Flat timing was not run on run 76.

At commit 7c9b029 the top's steps ran on its final database of run 92,
beside the top's sign-off run 95::

   PASS floorplan-top 31 s   widest channel 12.00 um, 0 instances and 0 of
                             29,379 routed nets in the keep-out, 452 of 452
                             pins on their edge, 40 chains, M7 the highest
                             routed layer
   PASS vt-top 3 s           SLVT 3.66% (1,045 of 28,513 cells)
   PASS scan-top 220 s       SCAN FLUSH PASS: 40 chains, 33957 flops
   FAIL flat                 FLAT FAIL (runs/flat_timing.rst)

``make views`` then wrote, at 927d69c, the hand-off views of run 92 into build/views in
three sessions of 45 to 51 s, one for each corner, with the final stage's
files marked up to date on make's command line (``-o``), since their stage
stamps come from the build folder in which they were made. The leg's steps
were not run again, since its final database is that of run 52.

Run 111: ``make -j 2 signoff`` from an empty build folder
---------------------------------------------------------

At commit 4b24eb6, on a machine whose build folder started empty, ``make -j
2 signoff THREADS=4 ROUTE_THREADS=8`` built the top from its floorplan to
its GDS and views (runs 103 to 108), signed the leg off as soon as its GDS
was there (run 102), and then ran every step. The kit, both levels'
synthesis and the leg's stages to its GDS and views had been made by
``make gds-leg abstract-leg`` with the same files just before (run 100),
so make found them up to date. It took from 19:45 to 23:13 and ended::

   PASS signoff-leg in 3019 s
   FAIL signoff-top in 4765 s     SIGNOFF FAIL pec_top: 25 passed; failed: ir
                                  (its pending row only); open: slack, clocks,
                                  electrical (run 110)
   PASS floorplan-leg in 3 s      8 macros on the north edge, 8 chains
   PASS floorplan-top in 24 s     widest channel 12.00 um, 0 instances and 0
                                  of 29,687 routed nets in the keep-out, 452 of
                                  452 pins on their edge, M7 the highest layer
   PASS vt-leg in 4 s             SLVT 8.92% (4,560 of 51,134 cells)
   PASS vt-top in 4 s             SLVT 3.62% (1,042 of 28,821 cells)
   PASS scan-leg in 73 s          SCAN FLUSH PASS: 8 chains, 7022 flops
   PASS scan-top in 245 s         SCAN FLUSH PASS: 40 chains, 33957 flops
   PASS xcheck in 41 s            XCHECK PASS
   FAIL flat in 1175 s            FLAT FAIL (runs/flat_timing.rst)
   PASS ir in 1 s                 VDD 0.374 + 1.323 = 1.697%, VSS 0.547 +
                                  1.373 = 1.921% (at most 2.5%)
   9 passed, 2 failed

The views of run 108 were written by the same run (the top's three
Liberty corners and LEF, 37 to 49 s each); ``make views`` was not run.

Run 125: ``make -j 2 signoff`` at eb0f2de
-----------------------------------------

On the build folder of runs 100 to 112, the leg's tree and global route
ran again to equal databases (run 114) and the top was built from its tree
stage (runs 117 to 121); the leg's sign-off ran beside the top's detailed
route. It took from 01:32 to 05:34 and ended::

   PASS signoff-leg in 3696 s     SIGNOFF PASS pec_leg (run 122)
   FAIL signoff-top in 4807 s     SIGNOFF FAIL pec_top: 26 passed; failed:
                                  electrical (its pending row only); open:
                                  slack, clocks (run 123)
   PASS floorplan-leg in 4 s
   PASS floorplan-top in 16 s     widest channel 12.00 um, 0 instances and 0
                                  of 29,995 routed nets in the keep-out, 452 of
                                  452 pins on their edge, M7 the highest layer
   PASS vt-leg in 4 s             SLVT 8.92% (4,560 of 51,134 cells)
   PASS vt-top in 2 s             SLVT 3.58% (1,042 of 29,128 cells)
   PASS scan-leg in 66 s
   PASS scan-top in 258 s         SCAN FLUSH PASS: 40 chains, 33957 flops
   PASS xcheck in 43 s
   FAIL flat in 935 s             FLAT FAIL on the top's scan hops only
                                  (runs/flat_timing.rst, run 124)
   PASS ir in 1 s                 VDD 0.374 + 1.322 = 1.696%, VSS 0.547 +
                                  1.373 = 1.921% (at most 2.5%)
   9 passed, 2 failed

The top's views were written by the same run (38 to 45 s a corner);
``make views`` was not run.

Run 138: ``make -j 2 signoff`` at 9c0b5a2
-----------------------------------------

On the build folder of runs 114 to 126, after the tree reach, the global
route's hold margin and the ECO's refine session changed (9c0b5a2): the
leg's global route and ECO ran again to equal databases (run 129), the top
was built from its tree stage (runs 131 to 135), and the leg's sign-off ran
beside the top's detailed route. It took from 07:06 to 10:41 and ended::

   PASS signoff-leg in 3189 s     SIGNOFF PASS pec_leg (run 130)
   FAIL signoff-top in 5995 s     SIGNOFF FAIL pec_top: 26 passed; failed:
                                  clocks (its pending row only), electrical
                                  (1 pin); open: slack (run 136)
   PASS floorplan-leg in 7 s
   PASS floorplan-top in 34 s     widest channel 12.00 um, 0 of 30,844 routed
                                  nets in the keep-out, 452 of 452 pins on
                                  their edge, M7 the highest layer
   PASS vt-leg in 8 s             SLVT 8.9% (4,560 cells)
   PASS vt-top in 4 s             SLVT 3.5% (1,037 of 29,977 cells)
   PASS scan-leg in 115 s
   PASS scan-top in 378 s         SCAN FLUSH PASS: 40 chains, 33957 flops
   PASS xcheck in 64 s
   FAIL flat in 1303 s            FLAT FAIL at FF: the top's hops and one
                                  input of u_leg2 (runs/flat_timing.rst,
                                  run 137)
   PASS ir in 1 s                 VDD 0.374 + 1.323 = 1.697%, VSS 0.547 +
                                  1.373 = 1.921% (at most 2.5%)
   9 passed, 2 failed

The top's views were written by the same run (34 to 38 s a corner);
``make views`` was not run.

Run 151: ``make -j 2 signoff`` at 32ed3c1
-----------------------------------------

On the same build folder, after the ECO's patch session was switched on
with its full route (32ed3c1): the leg's ECO ran again to an equal
database, and the top's ECO, final stage, GDS and views ran (runs 145 and
146). It took from 18:26 to 21:04 and ended::

   PASS signoff-leg in 2677 s     SIGNOFF PASS pec_leg (run 147)
   FAIL signoff-top in 3043 s     stopped by hand (run 148): slack and
                                  electrical had failed only on their
                                  pending rows; run again by itself with
                                  the rows removed, SIGNOFF PASS pec_top in
                                  5,127 s (run 149)
   PASS floorplan-leg in 5 s
   PASS floorplan-top in 38 s     widest channel 12.00 um, 0 of 31,031 routed
                                  nets in the keep-out, 452 of 452 pins on
                                  their edge, M7 the highest layer
   PASS vt-leg in 7 s             SLVT 8.92% (4,560 of 51,134 cells)
   PASS vt-top in 5 s             SLVT 3.44% (1,037 of 30,164 cells)
   PASS scan-leg in 83 s          SCAN FLUSH PASS: 8 chains, 7022 flops
   PASS scan-top in 298 s         SCAN FLUSH PASS: 40 chains, 33957 flops
   PASS xcheck in 56 s
   PASS flat in 1197 s            FLAT PASS (runs/flat_timing.rst, run 150)
   FAIL ir in 1 s                 no build/signoff/pec_top/report.json: the
                                  top's sign-off run again had emptied its
                                  folder; run again after it (make
                                  signoff-step-ir, run 152): VDD 0.374 +
                                  1.323 = 1.697%, VSS 0.547 + 1.373 =
                                  1.921% (at most 2.5%), PASS
   9 passed, 2 failed

The correlation step was added to ``make signoff`` after this run and run
by itself (run 153). The top's views were written by the same run (47 to
48 s a corner); ``make views`` was not run.

Run 166: ``make -j 2 signoff`` from an empty build folder
---------------------------------------------------------

On a new machine with an empty build folder, ``make -j 2 signoff
THREADS=4 ROUTE_THREADS=8`` built both levels and ran every step. The first
invocation (from 03:13) built the leg and was stopped at the top's tree
stage, when the top's placement margin had changed the placed top; the
second, at 56b072c with that margin back, ran from 04:05 to 06:33 and built
the top, with the leg's stages up to date (``runs/pec_top_backend.rst``).
It ended::

   PASS signoff-leg in 1628 s     SIGNOFF PASS pec_leg (run 157)
   PASS signoff-top in 2610 s     SIGNOFF PASS pec_top, 29 checks (run 164)
   PASS floorplan-leg in 3 s
   PASS floorplan-top in 13 s     widest channel 12.00 um, 0 of 31,031 routed
                                  nets in the keep-out, 452 of 452 pins on
                                  their edge, M7 the highest layer
   PASS vt-leg in 3 s             SLVT 8.92% (4,560 of 51,134 cells)
   PASS vt-top in 3 s             SLVT 3.44% (1,037 of 30,164 cells)
   PASS scan-leg in 45 s          SCAN FLUSH PASS: 8 chains, 7022 flops
   PASS scan-top in 168 s         SCAN FLUSH PASS: 40 chains, 33957 flops
   PASS xcheck in 21 s
   PASS flat in 541 s             FLAT PASS, run 150's figures: setup +3.7 ps
                                  inside the legs, +3.8 ps the top's own;
                                  hold at FF +1.7 ps inside the legs, +8.2 ps
                                  into them, +5.5 ps the top's own
   PASS ir in 1 s                 VDD 0.374 + 1.323 = 1.697%, VSS 0.547 +
                                  1.373 = 1.921% (at most 2.5%)
   FAIL correlation in 166 s      M2 +85.2%, M4 -22.2% (run 140's figures);
                                  delay 0 of 500 paths over 5%
   PASS margins-leg in 0 s        placement +7.0, tree -1.2, global route
                                  -11.3, ECO -6.1, final -1.1 ps off
                                  sign-off's +4.8 ps
   FAIL margins-top in 1 s        placement +57.6, tree -176.0, global route
                                  -117.5 ps off sign-off's +4.5 ps; ECO
                                  -5.7, final -0.7 ps
   12 passed, 2 failed

This is the first ``make signoff`` in which every step ran in one
invocation and both sign-off runs passed. The two failures are the
specification's correlation targets, which the flow does not meet
(``runs/pec_leg_correlation.rst``; the top's stage margins in
``runs/pec_top_backend.rst``). ``make views`` was not run; the top's
views were written by the same make (22 to 29 s a corner).
