Narrow gaps: model studies
==========================

Windows whose starts differ by 10, 12 or 14 leave a narrow gap of 2 to 6
lags that no candidate fits in. On plants with reflections close together a
move could leave one there, and a reflection tap inside it stayed outside
every window for good, while the third lane moved at every sweep end. The
specification's Move decision gives the mended rule: a peak at tap 0 does not
shift into a narrow gap, a lane beside one opens it by four lags when the
half it gives up is quiet, and while a lane is quiet the lower of two lanes
across a narrow gap is the victim.

Model studies (run 221)
-----------------------

Run on the model of 95fc38f, 32,768 samples, with the cases' registers::

    python3 model/convergence.py
    python3 model/convergence.py --pairs 24 --free 12
    python3 model/convergence.py --chains 24 --close 24
    python3 model/convergence.py --stuck

.. list-table::
   :header-rows: 1

   * - plants
     - legs
     - every tap in a window, old rule
     - every tap in a window, 95fc38f
     - depth at 95fc38f (dB)
   * - inside, three and jump, both register sets
     - 24
     - 24
     - 24
     - 34.8 to 37.5
   * - drawn, with a pair 6 to 8 lags apart
     - 96
     - 96
     - 96
     - 30.2 to 37.4
   * - drawn, without a pair
     - 48
     - 48
     - 48
     - 34.7 to 38.3
   * - drawn, chain
     - 96
     - 74 (the others at 3.6 to 8.3 dB)
     - 96
     - 31.7 to 37.5
   * - drawn, close
     - 96
     - 88 (4.3 to 17.2 dB)
     - 96
     - 33.2 to 38.3
   * - stuck states, four legs each
     - 16
     - 16
     - 16
     - 35.0 to 36.9

The old rule's chain and close columns come from the same commands and seeds
on the model of a22304e. Every leg left uncovered there ended with two
windows 10 to 14 lags apart and a reflection tap between them. Of the fixed
plants only the three plant's leg 1 with the reset registers changed (11,520
samples to converge and 36.8 dB, where it took 11,776 and reached 36.6).

Each part of the rule was tried on its own first, on the 24 chain plants,
with a switch in the model that the commit leaves out:

.. list-table::
   :header-rows: 1

   * - rule
     - legs with every tap in a window
   * - old rule
     - 74 of 96
   * - lanes open narrow gaps
     - 84, with legs that shifted 130 to 220 times, a peak at tap 0 moving the
       window back into the gap each time
   * - and no peak shift into a narrow gap
     - 89; the 7 left had gaps that neither window could open, each with a
       reflection tap in it
   * - and, in place of the victim rule, candidates that leave a narrow gap
       made illegal
     - 81: gaps of 10 to 14 lags could then no longer take a window
   * - and the lower lane across a narrow gap as the victim
     - 96 (also 96 of 96 on the close plants, with or without a rule that kept
       a lane learning a tap from being the victim for four sweeps, which was
       left out)
