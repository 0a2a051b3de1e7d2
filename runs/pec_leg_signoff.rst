Leg sign-off runs of the rerouted leg
=====================================

The leg was routed again (runs 30 to 37) with the flow's fixes for the misses
of the first whole sign-off run (run 26, ``runs/pec_leg_backend.rst``):
clock-pin slew repair, repair 20% under the slew limit, a buffer on each
output port that logic drives, and the snapshot check that starts at the
first reset.

Run 38: ``signoff run -j 4 --record signoff/pec_leg.toml`` at e7f74c5
------------------------------------------------------------------------

The run was stopped after 4,242 s, in its DRC, once its routing check had
shown the cause below; it wrote no verdict and no row of
``runs/signoff.csv``. Its checks up to then::

   PASS  lock design size structure placement crossings equiv grid
         parasitics corners macros coverage bench power exceptions
         constrained sdc rtl
   FAIL  electrical, slack, clocks   only the pending rows under which
                                     nothing failed any more
   FAIL  lvs      gds/wires: 9 wires, vias or pins of the database are
                  missing from the GDS (M2 at 74.676 4.437 um and 8 more)
   FAIL  ir       drop/VSS 0.917% (at most 0.7), 6.42 mV at
                  clkbuf_leaf_46_clk_regs_split_0 (83.592, 91.8 um)
   OPEN  routing  4 of 19 items: Metal_Spacing M4 3, M3 2; Min_Area M2
                  15,698; Corner_Spacing M2 414, M3 4,110, M4 637, M5 13,
                  M6 1; end-of-line rules on M3 and M4
         note: no wire has a patch: extract_parasitics drops them, so
               write the database and the DEF before it

Setup, hold, clock slew, data slew and the port buffers now pass. The
routing failures are the ECO stage's: it wrote ``8_eco.odb`` after its own
extraction, which drops the router's patches (the final stage already wrote
its database before extracting for that reason). The ECO's second session
now writes the database before it extracts.

The 9 missing M2 pieces are each a 3 nm M2 segment with no end extension at
an SDFH D pin. For ``qscale[2]`` the DEF reads ``VIA23 ( 74670 * )
( 74673 * 0 )``: the via stands on the pin's own M2 (74.642 to 74.794 um),
so the net is connected, but the stream to GDS leaves the segment out. The
IR miss is at one of the clock buffers that the tree stage's slew repair
split off a leaf, among the delay-line SRAMs in the north, where the grid
reaches the cells past the macros.

Run 56: the rebuilt leg signed off
----------------------------------

``signoff run -j 4 --record signoff/pec_leg.toml`` at 0996556 on the
rebuilt leg's final database (run 52), with no pending row for the leg,
took 5,168 s and ended::

   PASS  lock design size structure lvs placement grid equiv crossings
         macros bench power electrical parasitics slack corners coverage
         exceptions constrained clocks sdc routing rtl ir gatesim drc
         mutants
   N/A   frozen rebuilt antenna levels goals faults record
   SIGNOFF PASS pec_leg: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

   figures: setup_slack_ns=0.004784 hold_slack_ns=0.001153
            power_mw=71.493 synth_cells=45500 cell_area_um2=7329
            wire_length_um=2.9644e+05 timed_endpoints=29474

Run 55, the same run with run 44's pending rows for ir and routing still
in, ended SIGNOFF FAIL only because nothing failed under those rows.

Run 64 repeated the whole run on the same database at commit 613a651, into
``build/signoff/pec_leg``, where the top's level check reads the leg's
report: SIGNOFF PASS, 27 checks passed and 7 not applicable, with the same
figures (setup +4.8 ps at SS, hold +1.2 ps at FF, IR 0.560% VDD and 0.645%
VSS, power 71.5 mW).

Run 93 repeated the whole run on the same database at commit 8e0259f, with
the feed points that ``scripts/leg_sources.tcl`` wrote from the top's
floorplan of run 85, where M7 stands in VDD and VSS pairs every 4.192 um
(945 points a rail, against 357 VDD and 378 VSS before): SIGNOFF PASS, 27
checks passed, with IR 0.418% VDD (2.92 mV at a delay-line SRAM) and
0.553% VSS (3.87 mV at a clock buffer), and the other figures as before.
It took 4,688 s at -j 4 beside the top's runs.

Run 102 is the whole run again, on the leg rebuilt from the committed files
on a new machine (run 100), started by ``make -j 2 signoff`` at commit
4b24eb6 as soon as the leg's GDS was written, beside the top's stages, at
-j 6: SIGNOFF PASS, 27 checks passed, in 3,019 s. Its feed points are the
ones that ``scripts/leg_sources.tcl`` wrote from the top's floorplan of
the grid trial (run 99), with a VSS strap on each column's middle and M7
pairs every 2.096 um (1,911 VDD and 1,890 VSS points): IR 0.374% VDD
(2.62 mV at a delay-line SRAM) and 0.547% VSS (3.83 mV at a clock buffer).
Setup +4.8 ps at SS (4.757 ps against run 93's 4.784) and hold +1.1 ps at
FF, power 71.5 mW.
