Narrow-gap leg and a trial top
==============================

The leg was laid out again from synthesis on the RTL of dc36a6c, which adds
the narrow-gap window rules (``runs/narrow_gaps.rst``), with the leg's new
ECO patch session of 638249d. The top is not laid out on it yet. A trial
make of the top in a scratch build folder, on the leg of run 217, tried the
top's tree and ECO changes of b27cc03 and c76c10b, which no make had run.

Leg (runs 224 to 231)
---------------------

One ``make gds-leg THREADS=4 ROUTE_THREADS=8`` from the build folder of the
leg of 57be419. Every stage reran, since synthesis changed. The make was
stopped during the route stage and started again after it, so that it read
the leg's new ``eco_setup.tcl``. The stamps kept the route's result.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - notes
   * - synthesis
     -
     -
     - 49,567 cells, 203 more than 57be419, 10,792.2 um2 (+21.2)
   * - placement
     - +52.0
     - -38.8
     - utilization 53.84% (limit 54%), 744 s
   * - tree
     - +5.6
     - +4.0
     - 565 s
   * - global route
     - +11.3
     - +1.6
     - no overflow
   * - route
     -
     -
     - no violation, 3,490 s at 8 threads
   * - ECO swaps
     - +9.0
     - +0.4
     - 15 Vt swaps, 2 of them for data slew
   * - ECO patch
     - +6.9
     - +6.1
     - 262 hold cells for 241 endpoints under +10 ps, routed again in full
       to no violation in 3,905 s
   * - final
     - +6.9
     - +6.1
     - 55,250 cells, utilization 57.3%

Before this make the patch session was tried on a copy of run 217's folder
(run 228): 308 hold cells, a full route to no violation, -6.5 ps of setup
after it and +2.7 ps after the recovery swaps. Sign-off's timing of that
copy, stopped before its verdict, read +3.1 ps of setup at SS, hold +1.9 ps
at FF on the input port ``in_ref[23]`` and no slew or capacitance over its
limit. The leg's swaps for slew now look at nets of any fanout, since run
220's three slew misses lay on a net of two loads.

Sign-off of the leg (run 240) and the split of slow nets
--------------------------------------------------------

``make signoff-step-signoff-leg`` on the leg of run 231 ended SIGNOFF FAIL
with 25 checks passed, among them LVS, equivalence, DRC, bench, coverage
(99.50% of lines, 97.87% of branches), mutants (30 of 30, 19 of 20 in
control), gate simulation, power (72.69 mW) and IR (0.411%). The slack
check passed every item of its own, setup +7.4 ps at SS and hold +6.3 ps at
FF in both modes, so the leg of 57be419's hold miss is mended, and failed
only on that miss's pending row, since removed. Electrical stayed open on
data slew, 0.4198 ns at SS (0.4381 ns at FF) on 35 pins of ``net3795`` against 0.32 ns. That net has
35 loads from a BUFx6f, which the refine session had taken to LVT for its
427.9 ps at SS on the ECO's extraction (431.9 ps before), so its wire is
what is slow. The floorplan (53.8%), SLVT share (11.62%) and scan flush
(8 chains, 7,313 flops) checks pass on the same leg, and the correlation
step misses as before (run 239).

d8f82e0 splits such nets in the ECO patch: a BUFx4f takes over the half of
the loads farthest from the driver. The leg's ECO stage ran again with it on
the same route (runs 245 and 246). Its patch session split ``net3863`` (52
loads, 304.0 ps) and ``net3795``, added 267 hold cells and routed the leg in
full to no violation, leaving +8.4 ps of setup at SS and +6.9 ps of hold at
FF in the final stage, with no net over the ECO's 300 ps. That leg has no
sign-off yet. The top's make on the leg of run 231 had
reached its global route (+2.1 ps, no overflow, runs 242 to 244) and was
stopped, since its leg is to change.

Trial top (runs 232 to 238)
---------------------------

``make gds-top THREADS=4 ROUTE_THREADS=8`` in a worktree of a22304e whose
build folder was a copy of run 217's. The first patch session was stopped
after 13 minutes, when three routes at once would have filled the memory
(the leg's route and patch each take about 20 GB, the top's about 15), and
the ECO stage was then run by hand with the make's commands at 4 patch
threads.

* The patch brought clk's eight port registers from 82 ps before clk's mean
  arrival to within 15 ps of it in three passes, and sign-off's clock check
  then passed every item: port skew and clock slew, which run 199 missed.
* The patch's full route under the global router's default layer adjustment
  took setup from +5.8 ps to -121.3 ps in sign-off's mode. The recovery's
  331 faster Vt swaps and 18 delay cells to LVT gave +0.9 ps, with hold at
  -5.9 ps in the flow and -5.3 ps in sign-off on 3 endpoints
  (``u_axi.read_address[11]`` into the snapshot SRAM's ``addr_in[6]``).
* One net of 85 loads (``_09026_``), driven by an SLVT INVx8, read 0.389 ns
  of slew at SS against 0.32 after the full route. No Vt swap can mend it.

b83f1d6 gives the top's patch the route stage's layer adjustment, as the
leg's has, under which the leg's full route lost 2.1 ps. Neither it nor a
repair of the slow net has run at the top.
