Top floorplan: taps inside the monitor keep-out
===============================================

The first floorplan of the top (in a scratch folder, before run 5) put the keep-out
in as a hard placement blockage with routing obstructions on M1 to M7, then
ran ``tapcell -row_min_width 14``.

What the tool printed
---------------------

A count of the tap cells in the floorplan database::

   taps in keepout 448, taps west of keepout 299

Diagnosis
---------

``tapcell`` cuts rows only around macros, so the rows ran straight through
the keep-out and took taps there. Cut at the keep-out, they leave strips of
12.4 um to the west and 10.8 um to the east, which are too narrow for taps.
pdngen did respect the obstructions: only M8 and M9 cross the keep-out, as
planned.

Fix
---

``cut_rows_at`` in ``flow/open.tcl`` splits every row that crosses the
keep-out before ``tapcell`` and drops what is left narrower than 14 um.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - taps inside the keep-out
     - 448
     - 0
   * - taps west of the keep-out
     - 299
     - 0
   * - rows
     - 1,057
     - 757
   * - supply wires over the keep-out
     - M8, M9
     - M8, M9

``scripts/check_floorplan.tcl`` passes on the placed top (run 8) with no
instance in the keep-out, its blockage and obstructions present, 12 um
channels and all 452 pins on their edges.

Open
----

``signoff run signoff/pec_top.toml --early build/pec_top/3_place.odb`` fails
``constrained``: the top's registers ``g_leg_port[i].u_port.stat_windows[0]``,
``[10]`` and ``[20]`` have no timing arc in front of them. Those leg outputs
are constant (window starts are even), so the leg's timing model has no arc
to them. It passes ``lock``, ``placement`` (taps), ``exceptions`` and ``sdc``.
