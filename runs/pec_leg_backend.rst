Leg back end: scan, clock tree and routing on the outline with scan flops
=========================================================================

The leg RTL of commit 877a789 went from synthesis to a routed database
with the stages of commit 3e3d409, on the outline that the specification
derives with the scan flops in (189.216 x 115.29 um). The rows are runs 17
to 19 of ``runs/runs.csv`` and the routed rows that follow them.

Placement with scan
-------------------

Every flop became an SDFH before global placement, and the eight chains were
stitched after it, 877 or 878 flops each. The placed leg came to 6,689 um2 of
cells, which is 51.9% of the core with the macros and taps, against the 52%
that the outline was derived for. The floorplan check reads::

   PASS utilization        51.9% (52 +- 2)
   PASS scan_chains        8 complete chains of 8, 877 to 878 flops, 7022 scan flops

Setup after placement is +39.0 ps with the 20 ps margin that the stage keeps
for the tree and the wires. The same RTL without scan placed at +60.7 ps
(run 15).

Note that the chains are ordered in strips one row high and not eight, as
the setup file says. ``stitch_scan_chains`` hands the strip height in
microns to an ordering that counts database units. The chains are complete
and short (2,300 to 3,750 um of estimated wire each), and the next placement
of the leg gets the units right.

Clock tree
----------

The tree builder now balances levels across the 75 clock gates. The flops'
arrivals at SS still spread from 260 to 355 ps, about as in the round on the
older RTL (266 to 367 ps), so the option did not narrow the spread. The SRAM
clock pins hang on the nearest ungated leaf and arrive at up to 411 ps.
Before repair setup read -16.6 ps. Repair ended at +12.1 ps and inserted
4,937 hold buffers, most of them on scan hops, since the flow's constraints
leave scan_en free so that shift paths get hold repair.

Global route
------------

The route on M2 to M6 had no overflow (22.6% of the resources used, 391 mm
of wire). On its parasitics setup fell to -57.0 ps, and repair brought it to
-7.4 ps with 479 more hold buffers. The worst path starts in the tracker's
refresh select and loses 53 ps to the tree, launched at 388 ps and captured
at 334 ps::

   387.58  387.58   clock network delay (propagated)
   ...
   334.34 1334.34   clock network delay (propagated)
    -7.42   slack (VIOLATED)

Setup was within 10 ps of met and there was no overflow, so detailed
routing started from this database.

Detailed route
--------------

The first detailed route ended with 2 violations after 20 iterations, and the
stage then stopped at fill, since the list held LVT fill only and a gap
between RVT cells takes RVT fill::

   [ERROR DPL-0050] No fillers found for RVTN.

The database was not saved, so the route was run again with a stage that
saves ``7_route_detailed.odb`` before fill and fills with all three Vt. It
took 8,519 s and ended as the first did::

   15362, 1806, 1228, 26, 8, 8, then 2 from the 6th iteration on
   2 x violation type: Metal Spacing

The stage then stopped in its wire-length figure after writing the filled
database, and make deleted that database. Fill, supply connection and the
violation count are now a stage of their own (``fill.tcl``), which finished
the job from the saved routed database in 22 s.

Final database
--------------

The final stage extracted the filled database with the platform's rules and
timed it one corner a session (run 24)::

   wns_ps -20.9   tns_ps -35.5   (SS)
   hold_ps 1.6                   (FF)

Setup is 13.5 ps worse than at the global route, where the stage's repair
had left -7.4 ps. The GDS was streamed with the fakerams as empty outlines
(``runs/pec_leg_route.png`` was made of the routed leg, and has been
replaced since). No sign-off run, flat
timing, IR analysis or correlation has been made on this database yet, and
the 2 spacing violations are still in it.

Sign-off's slack check on the final database (``signoff run
signoff/pec_leg.toml --only slack``, both modes, every corner) agreed with the
flow's figure::

   OPEN  slack        35 of 36 items passed, 383 s
         fail setup/func/SS: -0.020878 ns (at least 0), u_tracker.frame_cycle[4]$_DFF_P_/QN to
         u_tracker.u_coeff_bank0.u_ram/wd_in[30]; 4 of 14643 endpoints miss, by 0.03549 ns in all
   figures: period_ns=1 setup_slack_ns=-0.020878 hold_slack_ns=0.00158

Whole sign-off run on run 24's leg
----------------------------------

``signoff run -j 4 signoff/pec_leg.toml`` at commit 97014ec, every check in
both modes at every corner, took 4,471 s and ended ``SIGNOFF FAIL``. Besides
pending rows under which nothing failed any more (antenna, structure, lvs,
placement, equiv, grid, crossings, macros, power, parasitics, corners,
exceptions, constrained, sdc, ir, rtl: all their items passed), these items
failed::

   gatesim   all 20 runs (10 tests, synthesized and final netlist):
             pec_snapshot.sv:124 assertion failed at 1,000 ns
   routing   rules/Metal_Spacing/M4: 2, at 80.104 92.616 um and
             109.200 92.616 um (delay-line SRAM read_data[0] by the
             facing SRAM)
   slack     setup/func/SS -20.9 ps on 4 of 14,643 endpoints
   clocks    slew/func/TT and slew/shift/TT: 70.92 ps (at most 60),
             u_tracker.refresh_select[5] CLK, 5 of 7,022 pins over
   electrical  slew/func/SS and slew/shift/SS: 8 pins over, worst
             place3442/A 0.3711 ns (at most 0.32); port_buffers: the 8
             scan outputs meet logic with no buffer
   record    runs/signoff.csv has no row for pec_leg (the run was made
             without --record)

DRC on the GDS, LVS as far as the kit allows (the GDS's metal traced to the
cells' pins, no device extraction), the grid, IR drop, power, equivalence,
coverage, bench and crossings all passed. The figures include 71.7 mW of
power at the specification's workload.

The gate-level failures are one cause. Sign-off's gate-level runs start every
flop at a random value (and all ones), and the snapshot unit of the top,
which the leg's bench keeps in RTL around the leg's netlist, checks that two
legs of one RAM never write in the same cycle only while its synchronized
reset is high. At the first clock edge both pending flags held their random
ones and the reset synchronizer had not yet seen the reset. The check now
starts at the first reset (specification, RTL freeze). ``signoff run
--only gatesim`` with that RTL and run 24's netlists then passed all 20 runs
(1,354 s). The clock slew, data
slew and port buffer misses are fixed in the flow of 8ac123d (clock-pin slew
repair to 55 ps at SS, repair 20% under the slew limit, a buffer on each
output port that logic drives), which takes effect at the leg's next route.

ECO on the routed leg
---------------------

The ECO stage (``flow/eco.tcl``) works on the routed and filled database.
Two tries that let the resizer add hold buffers and rerouted the changed
nets incrementally were stopped. With every net's guides kept from the first
global route, the detailed router began again on all 51,456 nets and stood
at 955,968 violations at 60% of its first pass; with the guides of all but
the 286 changed nets cleared, it still stood at 606,291 violations at 40%.
The stage now repairs setup by Vt swaps only: the kit's L, R and SL
flavours of every cell have the same outline and pins (compared in the
kit's LEFs, 212 cells each), so a swap needs no new wire. On run 23's
routed database, extracted as in the final stage::

   eco: before: setup -20.9 ps (TNS -35.5), hold 1.6 ps
   eco: _53935_ AOI211x1_ASAP7_75t_R -> AOI211x1_ASAP7_75t_SL
   eco: place4230 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L
   eco: after: 2 Vt swaps, setup 6.3 ps (TNS 0.0), hold 1.6 ps

That database was not taken through the final stage, since the leg was
routed again with the flow of f81e3d6 (see below).

The leg rebuilt (runs 46 to 52)
-------------------------------

The build folder was empty at the start of this round, so the leg was
synthesized and taken to GDS again at 8683c5b, with four changes that its
sign-off run 44 and the review of its flow called for:

- The two delay-line banks of each column stand 0.96 um apart (20 M4
  tracks, inside their halos). Run 44's two M4 spacing violations were at
  the seam of the abutted banks, where the upper bank's ``read_data[0]`` pin
  lies 0.048 um above its bottom edge.
- The leg's M5 straps are at 2.7 um instead of 5.4 um, against run 44's IR
  miss at a clock buffer between the delay-line banks.
- Placement, the tree and the global route estimate wires with the layer
  table fitted to the leg's own extraction (``flow/layer_rc.tcl``).
- The scan strips are 2.16 um high as the setup file says; the chains take
  1,209 to 1,697 um of estimated wire (2,300 to 3,750 before).

The RTL's only change is the leg's checks that now start at the first
reset (specification, RTL freeze). The stages read::

   run  stage   setup     hold    notes
   46   place   +31.8     -5.3    utilization 51.7%, 898 s
   47   cts     +13.6     +6.2    852 s (run 30: +7.0 and -33.9)
   48   groute   -6.5     +4.4    -38.7 ps before repair, no overflow, 391 s
   50   route                     14,614, 2,149, 1,580, 39, 5, 5, then 0
                                  violations at the 7th iteration, 4,555 s
   51   eco     -39.8 -> +3.8     25 Vt swaps on the extraction
   52   final    +3.8     +1.1    utilization 54.9%, GDS streamed

The router ended with no violation. Setup on the extraction before the ECO
(-39.8 ps) was 33 ps worse than at global route, where the earlier leg
came out 31 ps better; the fitted table reads less wire resistance than the
platform's (M2 29.7 against 46.2 ohm/um), which the repair at the earlier
stages then leaves in. The ECO's 25 Vt swaps close it.

Sign-off run 55 (``signoff run --record`` on run 52, 4 cores) passed
lock, design, size, structure, LVS, equivalence, grid, bench, crossings,
electrical, parasitics, slack (36 of 36), corners, rtl, placement, macros,
constrained, clocks, sdc, power and coverage. IR passed, fed at the 357 VDD
and 378 VSS points where the top's V6 vias land on the leg
(``scripts/leg_sources.tcl``). Its ir and routing checks failed only on
the pending rows of run 44, under which nothing failed any more; the rows
were removed and the leg's whole sign-off was started again (run 56).
