Leg placement: setup repair in the placement stage
==================================================

The placement stage first ran timing-driven global placement,
``repair_design`` and detailed placement only. On the leg RTL of 43,916 cells
at 182.736 x 110.97 um (run 2) it ended 99 ps short at SS, beyond the 50 ps
at which placement results go back to the RTL.

What the tool printed
---------------------

The worst path, from ``reports/place.rpt``::

   Startpoint: frame[3]$_SDFFE_PN1P_
   Endpoint: u_tracker.window[71]$_DFFE_PP_
   ...
        1    8.03   94.64   62.48 1023.47 ^ _76707_/Y (AND4x1_ASAP7_75t_SL)
   ...
                                   -99.15   slack (VIOLATED)

and the slew check::

   u_tracker.g_word[0].u_activity_gate.u_icg/SE  320.00  952.85 -632.85 (VIOLATED)

Diagnosis
---------

Grouped by start and end register, the failing endpoints were control
decode fanning into the datapath: the leg sequencer's ``frame`` counter into
``u_tracker.window`` (-99 ps), ``frame_cycle`` into ``energy`` (-70 ps),
``delay_low_valid`` into ``u_tracker.activity`` (-66 ps), and ``frame_cycle``
into the lanes' accumulators, steps and coefficient words (-34 to -47 ps).
The paths also held weak drivers on loaded nets, such as the AND4x1 above
with a 95 ps slew, which only setup repair sizes. The SE slew came from the
flow reading the SDC with scan_en under case analysis: ``repair_design``
then leaves the net alone, and one port buffer drove every clock gate.

Fix
---

``place.tcl`` now runs ``repair_timing -setup`` after ``repair_design``,
with ideal clocks, and reads the mode's SDC with scan_en and test_mode free,
putting the case analysis back before it reports. Run 3 took the next RTL
(44,724 cells) through the changed stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (before)
     - run 3 (after)
     - run 6 (RTL of 53dde24)
   * - WNS at SS (ps)
     - -99.2
     - -6.5
     - -21.4
   * - TNS at SS (ps)
     - -7,685
     - -33
     - -82
   * - hold at FF, ideal clocks (ps)
     - -3.5
     - -7.6
     - -7.1
   * - cells after placement
     - 44,564
     - 45,674
     - 46,095
   * - utilization
     - 52.6%
     - 53.1%
     - 53.2%
   * - slew violations
     - 1 (SE net)
     - 0
     - 0
   * - placement stage (s)
     - 497
     - 403
     - 720

Runs 2 and 3 had different RTL, so the table shows the stage's effect and not
a controlled comparison.

Open
----

In run 6 the worst path is still ``frame[4]`` into ``u_tracker.window[66]``,
26 cells deep and mostly SLVT already (-21.4 ps). The RTL owner has it. Hold
is not repaired before the clock tree, and the figures use the platform's
layer RC, not yet one fitted from the block's own extraction.
