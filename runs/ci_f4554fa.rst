CI at f4554fa
=============

``make ci`` in a clean clone of commit f4554fa with an empty HOME, on the
session's machine once the top's sign-off had ended. It ended::

   PASS function-leg in 1548 s
   PASS function-top in 1854 s
   PASS flow in 1177 s
   PASS xcheck in 56 s
   PASS xcheck-bad in 3 s
   PASS bumps in 1 s
   PASS bumps-bad in 1 s
   PASS early-leg in 110 s
   PASS early-top in 68 s
   PASS floorplan-leg in 5 s
   PASS floorplan-bad in 1 s
   PASS vt-leg in 3 s
   PASS vt-bad in 1 s
   PASS ir-bad in 1 s
   PASS scan-leg in 67 s
   PASS scan-bad in 62 s
   16 passed, 0 failed

Bench figures at both levels: stream 102.4 MS/s, latency 9 sclk cycles;
the mutant checks passed at both levels (their counts were not read out
of the reports for this record).
