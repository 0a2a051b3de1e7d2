CI at 1103e31
=============

``.ci/run`` in a clean clone of commit 1103e31 with an empty HOME (``env
-i`` with PATH, HOME set to an empty folder, and PDK_ROOT), on the session's
machine beside the top's placement of run 167, from 06:34 to 06:56, about
1,320 s in all. It is the first CI run with the stage margin check's
failing demonstration (``margins-bad``). It ended::

   PASS function-leg in 861 s
   PASS function-top in 1261 s
   PASS flow in 599 s
   PASS xcheck in 23 s
   PASS xcheck-bad in 1 s
   PASS bumps in 0 s
   PASS bumps-bad in 0 s
   PASS margins-bad in 0 s
   PASS early-leg in 60 s
   PASS early-top in 42 s
   PASS floorplan-leg in 2 s
   PASS floorplan-bad in 0 s
   PASS vt-leg in 1 s
   PASS vt-bad in 0 s
   PASS ir-bad in 0 s
   PASS scan-leg in 39 s
   PASS scan-bad in 38 s
   17 passed, 0 failed

The bench figures and mutant counts were not read out of the reports for
this record.
