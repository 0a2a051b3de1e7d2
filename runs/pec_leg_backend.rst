Leg back end: scan, clock tree and routing on the outline with scan flops
=========================================================================

We took the leg RTL of commit 877a789 from synthesis to a routed database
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
(``runs/pec_leg_route.png`` shows the routed leg). No sign-off run, flat
timing, IR analysis or correlation has been made on this database yet, and
the 2 spacing violations are still in it.

Sign-off's slack check on the final database (``signoff run
signoff/pec_leg.toml --only slack``, both modes, every corner) agreed with the
flow's figure::

   OPEN  slack        35 of 36 items passed, 383 s
         fail setup/func/SS: -0.020878 ns (at least 0), u_tracker.frame_cycle[4]$_DFF_P_/QN to
         u_tracker.u_coeff_bank0.u_ram/wd_in[30]; 4 of 14643 endpoints miss, by 0.03549 ns in all
   figures: period_ns=1 setup_slack_ns=-0.020878 hold_slack_ns=0.00158

The other checks of sign-off have not been run on it.
