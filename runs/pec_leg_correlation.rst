Leg correlation: layer RC from the routed leg's extraction
==========================================================

A layer R and C table was fitted to the leg's own sign-off extraction, and
the flow's global-route estimate was compared with that extraction, layer by
layer and on the 500 worst setup paths at SS. The routed leg is run 24
(commit 1d6040a), the final database of run 23's detailed route of run 19's
global route, read from ``build/pec_leg/6_final.odb`` and its SPEF (OpenRCX
with the platform's rules). The estimate is the flow's own,
``estimate_parasitics -global_routing`` on the guides in run 19's
``6_groute.odb``, with the table under test sourced in place of the
platform's. Neither table passes the specification's limits of 10% per
layer and 5% per path.

Fit
---

``scripts/fit_layer_rc.tcl`` takes each net's routed length on every layer
and its vias on every cut layer from the database's wires, and its total
capacitance (ground and coupling, no pin capacitance) and the sum of its
resistors from the SPEF. A least-squares fit over all 51,390 routed nets,
with every value kept at zero or above, gives the capacitance and resistance
per micron of each layer and the resistance of each via. It wrote
``flow/layer_rc.tcl`` with::

   FIT_SOURCE="run 24 (1d6040a), ..." openroad -no_splash -exit scripts/fit_layer_rc.tcl

and reported::

   51390 nets, capacitance R2 0.9751, relative RMS 18.7%, total -0.01%
   resistance R2 1.0000, relative RMS 0.5%, total +0.10%, vias 55.1% of the resistance

.. list-table::
   :header-rows: 1

   * - layer
     - routed wire (um)
     - R fitted (ohm/um)
     - R platform (ohm/um)
     - C fitted (fF/um)
     - C platform (fF/um)
   * - M2
     - 82,966
     - 29.7
     - 46.2
     - 0.1726
     - 0.1845
   * - M3
     - 95,412
     - 31.3
     - 36.3
     - 0.1580
     - 0.1540
   * - M4
     - 80,492
     - 18.0
     - 20.3
     - 0.1814
     - 0.1894
   * - M5
     - 15,990
     - 19.0
     - 19.3
     - 0.1543
     - 0.1716
   * - M6
     - 34,002
     - 11.9
     - 11.9
     - 0.1859
     - 0.1761

The router put no wire on M1 (pins are reached from M2) and none on M7, so
both keep the platform's values. The vias come out at 17.5 to 17.8 ohm on V1
to V3 and 12.1 to 12.2 ohm on V4 and V5, against the platform's 17.2 and
11.8. The extraction rules hold no via resistance. OpenRCX takes it from the
database's cut layers, where ``set_layer_rc`` in the earlier stages wrote the
platform's values, so the fit mostly reads back the platform's table. Once
the fitted table is sourced, the extraction will take its via values
instead. Signal wires without a layer get the mean of M2 to M6 weighted by
the leg's signal wire (24.6 ohm/um, 0.171 fF/um), and clock wires M5's
values.

Correlation
-----------

``scripts/correlate.sh --table FILE`` runs two OpenROAD sessions, and it
ran with ``build/kit/set_rc.tcl`` (the platform's table) and with
``flow/layer_rc.tcl``. The first session times the
final database on its SPEF, keeps the 500 worst setup paths at SS (one per
endpoint) and splits each net's extracted capacitance over its routed
layers by length times a capacitance per micron fitted in the same session,
since the SPEF has no layers. The second loads ``6_groute.odb``, runs the
estimate once for each layer with only that layer's capacitance (the layers
must add up to the full estimate within 0.5%), and finds every path again
through the same pins. The delay compared is the data path, from the
launching register's clock pin to the endpoint, and every path must be
within 5%.

.. list-table::
   :header-rows: 1

   * - figure
     - platform table
     - fitted table
   * - M2 capacitance
     - +98.3%
     - +85.5%
   * - M3 capacitance
     - -4.9%
     - -2.4%
   * - M4 capacitance
     - -19.8%
     - -23.2%
   * - M5 capacitance
     - +10.3%
     - -0.8%
   * - M6 capacitance
     - -5.5%
     - -0.2%
   * - all wire capacitance
     - +19.5%
     - +16.0%
   * - mean absolute path error
     - 1.56%
     - 1.07%
   * - mean path error
     - +1.18%
     - -0.14%
   * - worst path error
     - -6.82%
     - -9.10%
   * - paths over 5%
     - 5
     - 14

With the fitted table the script ends::

   M2         82965.7       0.1726      26528.1     14301.4   +85.5%  FAIL
   M4         80492.4       0.1814      11278.0     14685.3   -23.2%  FAIL
   ...
     mean absolute error 1.07%, worst -9.10%, over 5%: 14
     worst path 327: 868.4 ps on the extraction, 789.4 ps on the estimate, u_tracker.frame_cycle[4]$_DFF_P_/QN to u_tracker.u_coeff_bank0.u_ram/wd_in[5]
   CORRELATION FAIL

The layer errors come from the estimate's wire lengths, not from its values
per micron. Divided by the platform's capacitance per micron, the estimate
holds 153,700 um of M2 against the router's 83,000 um, and 62,200 um of M4
against 80,500 um, while M3, M5 and M6 are within 3%. The extra M2
looked like each pin's connection in the global route, which the router
replaces with a via and a short stub; run 153's record below traces it in
the estimate's source.

The delay errors sit on the long write-data paths into the coefficient banks.
With the fitted table, 12 of the 14 paths over the limit end on a
``wd_in`` pin and are 5 to 9% fast on the estimate, and the other two end on
``u_error.y_im[18]`` and ``[19]`` and are 5% slow. On path 0 most of the gap
is in one stage, the wire from ``place4229`` (68 loads, 45 fF) to a far
load, at the same load and slew. The stage reads on the SPEF, then on the
estimate with the fitted table::

     1    2.0   30.8  130.8  904.3 ^ _53931_/Y (OA211x2_ASAP7_75t_R)
     1    1.9   29.8   82.8  889.4 ^ _53931_/Y (OA211x2_ASAP7_75t_R)

The estimate also puts the clock tree about 30 ps late (322.7 against
352.6 ps at the launching flop of that path), which is why the endpoint
arrivals, clock included, differ more than the data paths (mean 2.64% with
the fitted table). Path 0 has -20.9 ps of slack on the extraction and
+48.3 ps on the estimate with the fitted table.

Trial tables
------------

To see whether any per-layer table can meet both limits, the
capacitance was fitted to the estimate's own layer lengths instead of the router's, in
two ways, and the same check ran on the flow's own extraction of the database
before fill (the same commands as the final stage, which gave the same fit
to every printed digit). Neither table is in the repository.

.. list-table::
   :header-rows: 1

   * - capacitance fitted as
     - worst layer
     - paths over 5%
     - worst path
   * - extraction per layer over estimated length
     - +0.6% (M2)
     - 86
     - -13.1%
   * - least squares on estimated lengths
     - +63.3% (M2)
     - 23
     - -10.8%

Matching the layers' totals takes M2 down to 0.094 fF/um, which makes the
long M2 wires too fast. The fitted table from the router's lengths is the
best compromise found, and it is the one in ``flow/layer_rc.tcl``.

Failing demonstration
---------------------

``tests/cases/rc_bad/layer_rc.tcl`` is the fitted table with M3's
capacitance halved. Since the fitted table fails too, the demonstration is
the item that changes: M3 goes from -2.4% (pass) to -51.2% (FAIL), the paths
over 5% from 14 to 124, and the script exits 1 with CORRELATION FAIL. A
missing table stops it before any session, and a table with a misspelt
option stops the estimate session at that line, both with CORRELATION FAIL.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time (s)
     - peak memory (MB)
   * - fit
     - 47
     - 501
   * - correlation, extraction session
     - 86 to 111
     - 1,256
   * - correlation, estimate session
     - 191 to 251
     - 1,146
   * - correlation, whole script
     - 277 to 362
     -

The leg in use since run 100 (run 140)
--------------------------------------

The same script with the fitted table on the leg that every later top is
built on: run 100's ``6_final.odb`` and SPEF, against the estimate on run
129's ``6_groute.odb`` (equal in content to run 100's), at commit e8759f2::

   scripts/correlate.sh --out <scratch folder>

.. code-block:: text

   M2         79789.5       0.1720      25455.0     13746.3   +85.2%  FAIL
   M3         96536.7       0.1583      15067.3     15263.7    -1.3%  pass
   M4         71326.7       0.1802      10023.8     12890.4   -22.2%  FAIL
   M5         17251.6       0.1559       2649.3      2714.8    -2.4%  pass
   M6         31521.5       0.1855       5816.9      5860.1    -0.7%  pass
   all                                  59012.2     50475.3   +16.9%
   paths 500, worst slack 3.7 ps to 62.8 ps
   mean absolute error 0.98%, worst +4.72%, over 5%: 0
   arrival at the endpoint, clock included: mean absolute error 1.98%, worst +5.21%
   CORRELATION FAIL

The delay limit is now met on all 500 paths (run 24: 14 over, worst
-9.1%); the capacitance limit is still missed on M2 and M4, by about the
same figures as in run 24, where the layer errors were traced to the
estimate's wire lengths (not looked at again here). The extraction session took 75 s
and the estimate 156 s.

Run 153: the correlation step of ``make signoff``
-------------------------------------------------

``make signoff`` now runs the same script as its last step
(``scripts/correlate.sh --out build/signoff/correlation``). Run by itself
(``make signoff-step-correlation``) on the leg of run 100 at 32ed3c1, with
the step added, it gave run 140's figures again: M2 +85.2% and M4 -22.2%
(FAIL), M3, M5 and M6 within 2.4%, all layers +16.9%; delay within 5% on
all 500 paths (worst +4.72%); CORRELATION FAIL. The extraction session took
92 s and the estimate 228 s. From the fitted capacitance, the global route
puts about 148,000 um on M2 where the detailed router puts 79,790 um, and
about 55,600 um on M4 against 71,327 um.

Where the extra M2 comes from, as read in the source of OpenROAD's
parasitic estimate from the global route (``MakeWireParasitics``, a recent
public version; the source of the installed 26Q2 build was not read): each
pin is joined to the centre of its gcell by a wire on the layer above the
pin's, where the route reaches that layer there, else on the pin's own
layer. The cells' pins are on M1, so every pin of the leg brings a stub of
up to half a gcell in x and in y on M2 into the estimate, which the
detailed router makes with short M1 and M2 access wires. Neither a stub
count nor a run with smaller gcells was made. M4 reads low because the
detailed router puts more wire there than the global route planned.

Run 155: the estimate's M2 and M4 measured
------------------------------------------

The leg rebuilt by ``make -j 2 signoff`` at 4c6a3f2 on a new machine came
out equal to run 100 at every stage figure (placement +31.8 ps, tree
+13.6 ps, global route -6.5 ps, final +3.7 ps and hold +1.0 ps). On its
``6_groute.odb`` two figures were read in a scratch session:

* The global router's own wire by layer (``report_wire_length
  -global_route -summary``, as the stage's report prints it): M2 95,884 um,
  M3 90,342, M4 55,024, M5 17,018 and M6 31,288 um. Against the detailed
  router's wire (run 140's table above), the global route plans 20% more
  M2, 6% less M3 and 23% less M4.
* The stub from each pin to the centre of its gcell, as the estimate's
  source draws it: the gcells are 0.57 um square, and over the 178,292
  pins of the 51,325 signal and clock nets the distance from the centre of
  the pin's shapes to its gcell's centre adds up to 50,764 um (0.285 um a
  pin). The estimate's own pin position was not read; the centre of the
  pin's shapes stands in for it.

Together, 95,884 um of routed M2 and 50,764 um of stubs make 146,648 um,
the 148,000 um that run 153's fitted capacitance implies. So about three
quarters of M2's excess is the stubs and a quarter the global router's
layer choice, and M4's shortfall is the layer choice alone. A layer table
cannot take the stubs out: they carry M2's capacitance per micron, and a
lower M2 value makes the long M2 wires too fast (the trial tables above).
The installed OpenROAD has no setting for the gcell size or the stub's
layer (``global_route`` and ``estimate_parasitics`` were read with
``help``), so the capacitance limit on M2 is not met by this flow's
estimate, and M4's would need the global router's layer choice to move
towards the detailed router's, which was not tried.

The correlation step of ``make signoff`` on that rebuilt leg (run 166,
166 s) gave run 140's figures to the last digit: M2 +85.2% and M4 -22.2%,
delay worst +4.72% with no path over 5%, CORRELATION FAIL. The same script
on the top, by hand (run 165), is recorded in ``runs/pec_top_backend.rst``:
every layer misses there, and 31 of 500 paths.

Not checked
-----------

* M7 has no wire in the leg, so its capacitance is not judged and keeps the
  platform's value. On the top it carries 235 um (run 165), too little to
  fit.
* Placement and the clock tree read the fitted table too
  (``set_layer_parasitics`` in every stage), but only the global route's
  estimate is correlated here; hold and the FF corner were not
  correlated.
* The fit and the check use the same run, so the fitted values are judged
  on the data they came from.
* A path is found again through the same pins, and the estimate's worse
  transition is taken, which can differ from the extraction's.
* The global route stage repairs to a setup margin of 0 on the grounds that
  routing comes out better than its estimate. On this leg it came out worse
  (-7.4 ps at the global route, run 19, and -20.9 ps extracted, run 24),
  and with the fitted table the estimate is up to 79 ps fast on the
  write-data paths.
