# Powellite-EC

Powellite-EC is the echo and adjacent-band leakage canceller of one 96 MHz
channel of the full-duplex DOCSIS node chip. Each of its four legs cancels the
downstream echo in one upstream receive stream with a sparse delayed NLMS
filter over a 1,024-lag span, and the adjacent-band leakage with eight more
taps, using sign-magnitude errors and fixed-width multipliers. It is built on
ASAP7 at 1.0 GHz as a top level, `pec_top`, that holds four copies of one
hardened partition, `pec_leg`, and 35 SRAM macros.

![pec_top routed](runs/pec_top_route.png)

The routed top (run 146) is above: four legs (green), the spine between
them, the west region with the SRAMs and the keep-out (purple). The routed
leg (run 52) is in `runs/pec_leg_route.png`.

**Both levels are signed off: `signoff run` ends SIGNOFF PASS on the leg
(runs 56, 64, 93, 102, 122, 130, 141, 147 and 157) and on the top (runs 149
and 164, 29 checks passed; run 168 on the flow as committed now), and
`signoff/pending` is empty.** Both were rebuilt from an empty build folder
on a new machine by `make -j 2 signoff` at 56b072c (runs 155 to 166), with
every stage figure equal to the last build's. The top's flow then gained
Vt swaps after the hold repair of its tree and global route stages, so
that every stage's setup slack, less its margin, is within 20 ps of
sign-off's (run 167); that top, built in a scratch build on run 155's leg,
signs off as run 168 (setup +2.1 ps, hold +7.4 ps). What is still open is
outside the sign-off command: the correlation target on capacitance per
layer is not met, and the cell counts stand above the plan's (below).

The leg (runs 46 to 52, rebuilt as run 100) meets timing: +4.8 ps setup at
SS and +1.1 ps hold at FF in sign-off. Its whole sign-off passes on the
feed points of the top's grid (27 checks passed, DRC, LVS, gate-level runs
and mutants among them), and its IR drop is 0.374% VDD and 0.547% VSS
(`runs/pec_leg_signoff.rst`).

The top as signed off was built by `make -j 2 signoff` at commit 32ed3c1
(runs 145 to 152, `runs/pec_top_backend.rst`), from the tree and global route of
runs 131 and 132 (commit 9c0b5a2). Its ECO stage now
ends with the patch session, `flow/eco_patch.tcl`, asked for in
`flow/pec_top/eco_setup.tcl`:

- After the ECO's 189 Vt swaps, the session reads the routed top's own
  extraction, puts 187 delay cells in for the 194 endpoints under +10 ps of
  hold at FF (the legs' clock pins at their 23 ps allowance), and gives the
  three `scan_in` nets whose loads read over 256 ps at SS double spacing
  (the `scan_in[16]` miss of run 136 was coupling between neighbouring M3
  wires in the channel between the south legs).
- It then routes the whole top again from the global route's guides, which
  the routed database keeps: 9,062 violations after the first pass, none
  after the seventh (run 145). Routing only the changed nets and their
  neighbours had left 584 and 2,011 violations against old wires that the
  router never moved (runs 142 and 144); that mode is taken out (commit
  65dd690). The top's ECO stage replayed at 82dfabd in a scratch folder
  wrote a database byte for byte equal to run 145's (run 154).

The final top reads +3.8 ps setup at SS, TNS 0, and +5.5 ps hold at FF
(run 146). Its sign-off (run 149) reads setup +4.5 ps at SS and hold +5.8 ps
at FF in both modes, the worst data slew 0.2799 ns at SS against 0.32, the
worst clock-pin slew 41.8 ps at TT, IR 1.323% VDD and 1.373% VSS against
1.8%, and 320.3 mW; DRC and LVS with the leg merged pass. The first
sign-off of the make (run 148) was stopped once slack and electrical had
failed only on their pending rows, which no longer applied; the rows were
removed and the top's step run again by itself, and the added IR step,
which had run while that rerun had emptied the top's folder, was run again
after it (run 152). The project's steps of the same make
(`runs/signoff_steps.rst`, `runs/flat_timing.rst`) pass: flat timing (run
150) meets setup and hold in every mode and corner (worst hold +1.7 ps at
FF inside each leg, +8.2 ps into the legs, +5.5 ps on the top's own hops),
and floorplan, SLVT (top 3.44%), scan flush (40 chains, 33,957 flops),
four-state and added IR (VDD 1.697%, VSS 1.921%) pass.

`make -j 2 signoff` from an empty build folder (run 166, restarted once
at 56b072c) passed 12 of its 14 steps, both sign-off runs among them, and
failed the two correlation steps below (`runs/signoff_steps.rst`).

Open:

- The correlation record (`runs/pec_leg_correlation.rst`; runs 140, 153
  and 166) meets the delay limit on all 500 paths of the leg and misses the
  capacitance limit on M2 (+85.2%) and M4 (-22.2%). Of the estimate's
  146,600 um of M2, 95,900 um is the global route's own M2 (the router
  puts 79,800 um there) and 50,800 um the stubs that the estimate draws
  from each pin to its gcell's centre (run 155's reading); no layer table
  can take the stubs out, and the installed OpenROAD has no setting for
  them. On the top, run by hand (run 165), every layer misses and 31 of
  500 paths are over 5%.
- Stage margins (`scripts/stage_margins.py`, a step of `make signoff`):
  met at every stage of both levels, the top's on run 167 against run
  168's sign-off (placement +10.0, tree -11.9, global route +4.9, ECO
  -6.0, final -1.0 ps off). Run 166's `make signoff` on the earlier flow
  failed this step at the top. No `make signoff` has run from an empty
  build folder on the flow as committed now: the leg's stages would run
  again (their inputs include `flow/vt.tcl`, and the ECO's procedures
  moved there unchanged) and are expected, not shown, to give run 155's
  leg.
- The leg has 45,500 cells at synthesis against the plan's 27,000 (the
  locked bar is 54,000), and the top's own logic 20,011 against 14,000
  (bar 28,000), with LANES at 4.

Known weaknesses are in the test plan (`doc/verification.rst`).


## Targets

Figures from the databases are at SS 0.63 V 100 C for setup and FF for hold,
with the platform's extraction rules (runs 46 and later estimate with the
fitted layer table). The run numbers are rows of `runs/runs.csv`;
CI figures come from `make ci` in a clean clone of the commit named
(`runs/ci_5a8078c.rst`; older ones in `runs/ci_*.rst`).

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, leg after placement with scan flops | 1.0 GHz, WNS no worse than -50 ps | +31.8 ps | 8683c5b, run 46 |
| core clock, leg after the clock tree and after global route | 1.0 GHz | +13.6 ps, -6.5 ps | 8683c5b, runs 47 and 48 |
| core clock, leg routed, before and after the ECO's Vt swaps (flow's extraction) | 1.0 GHz | -39.8 ps, then +3.8 ps, TNS 0 | 8683c5b, run 51 |
| core clock, leg, `signoff run` (both modes, every corner) | 1.0 GHz | SIGNOFF PASS; setup +4.8 ps, hold +1.1 ps (run 93: +1.2 ps) | 0996556, run 56; 613a651, run 64; 8e0259f, run 93; 4b24eb6, run 102; eb0f2de, run 122; 9c0b5a2, run 130; 4c6a3f2, run 157 (rebuilt from an empty build folder) |
| router violations, leg | 0 | 0 (7th iteration), routing check passes | 8683c5b, runs 50 and 55 |
| core, AXI and sample clocks, top's own logic after placement with scan flops | 1.0 GHz, 500 MHz, 102.4 MHz | +62.1 ps | 385ae7d, run 70 (as run 57); 8e0259f, run 85 |
| the same after the top's clock tree | | -114.1 ps; -83.0 ps with the SRAMs' clock on their best level | 385ae7d, run 71; c98b9df, run 86 |
| the same after the top's global route, without repair | | -2,042.0 ps setup, -871.9 ps hold | 87413e7, run 72 |
| the same after repair on the global route (scratch session) | | -299.4 ps setup (aresetn to s_axi_wready bound; worst register path -155.1 ps), -75.8 ps hold | 87413e7, run 73 |
| the same routed and extracted without repair after global route, after 442 Vt swaps | | -2,365.4 ps setup, -839.5 ps hold | 87413e7, run 76 |
| the same with repair after global route (run 78: -380.6 ps, -130.2 ps), routed and extracted, after 80 Vt swaps | | -545.7 ps setup, -104.8 ps hold | 322bcbf, run 82 |
| the same with 0.10 of M4 and M6 given up to the global route's estimate: global route of run 71's tree, no repair (scratch session) | | clk's registers at 637.2 ps against the legs' 648.0 ps (run 72: 1,179.8 against 672.1); no overflow | 9bd241a, run 84 |
| the same, rebuilt with hold repair after global route, routed and extracted, after 39 Vt swaps | | -76.8 ps setup, -80.0 ps hold | c98b9df, runs 88 and 92 |
| the same after the ECO's delay cells in LVT | | -27.6 ps setup, -80.0 ps hold; sign-off's slack check: -27.7 ps setup, -64.4 ps hold at FF | 5c875ba, runs 96 to 98 |
| the same rebuilt by make with the repair's changes routed incrementally after global route: after global route | | -59.3 ps setup, -6.4 ps hold at FF, no overflow | 4b24eb6, run 105 |
| the same routed and extracted, after 70 Vt swaps | | -24.6 ps setup, -56.7 ps hold | 4b24eb6, runs 106 to 108 |
| the same rebuilt by make from the tree stage, split twins beside their drivers and the legs' hold allowance: after global route | | -122.6 ps setup, +4.7 ps hold at FF, no overflow, no slew miss | eb0f2de, run 118 |
| the same routed and extracted, after 75 Vt swaps (resizer, then the refine session) | | +5.4 ps setup, TNS 0; -12.9 ps hold | eb0f2de, runs 119 to 121 |
| the same rebuilt by make with the tree's reach at 50 um and hold repaired to +15 ps after global route: after global route | | -113.0 ps setup, +9.4 ps hold at FF, no overflow | 9c0b5a2, run 132 |
| the same routed and extracted, after 189 Vt swaps (31 launch flops to RVT) | | +5.3 ps setup, TNS 0 | 9c0b5a2, runs 133 to 135 |
| the same with the ECO's patch (187 hold delay cells, 3 spaced `scan_in` nets) and the whole top routed again from its guides | | +3.8 ps setup, TNS 0; +5.5 ps hold at FF; 0 router violations | 32ed3c1, runs 145 and 146 |
| core clock, top, `signoff run` | 1.0 GHz | SIGNOFF PASS, 29 checks: setup +4.5 ps at SS, hold +5.8 ps at FF, both modes, every corner; DRC and LVS pass (run 136 at 9c0b5a2: FAIL, hold -7.0 ps at FF on 5 endpoints, one data slew of 0.3546 ns at SS) | 32ed3c1, run 149; 56b072c, run 164 (rebuilt from an empty build folder) |
| flat timing, top with four legs | 1.0 GHz | FLAT PASS: setup and hold met in every mode and corner; setup +3.7 ps inside the legs, +3.8 ps the top's own; hold at FF +1.7 ps inside the legs, +8.2 ps into them (views +21.0 ps), +5.5 ps the top's own (run 137: -7.5 and -1.7 ps) | 32ed3c1 on runs 100 and 146 (run 150), `runs/flat_timing.rst` |
| router violations, top | 0 | 0 | 87413e7, run 74; 322bcbf, run 80; c98b9df, run 90; 4b24eb6, run 106; eb0f2de, run 119; 9c0b5a2, run 133; 32ed3c1, run 145 |
| hold at FF | 0 ps slack, 8 ps uncertainty | leg +1.1 ps in sign-off; top -2.6 ps after the tree, +9.4 ps after global route, -11.1 ps routed (flow, on input ports that sign-off does not list), +5.5 ps after the ECO's patch and route, +5.8 ps in sign-off (run 136: -7.0 ps) | runs 130, 131, 132, 135, 146, 149 |
| clock-pin slew at TT, top | at most 60 ps | 41.8 ps (run 136: 40.8 ps; run 123: 81.0 ps on 9 sclk output registers) | 32ed3c1, run 149 |
| partition utilization | 52% | 51.7% after placement with scan flops, 54.9% routed | runs 46, 52 and 100, floorplan check |
| channels between partitions | at most 12 um | 12 um on the routed top | runs 92, 108, 121, 135 and 146, floorplan check |
| keep-out W/6 x H/3 at 3%, 6% | no cell, macro or route inside | no cell, macro or route of the 31,031 routed nets; blockages on M1 to M7 | run 146, floorplan check (run 151) |
| SLVT share | at most 25% of cells | leg 8.9%, top 3.44% (1,037 of 30,164) on the final databases | runs 100 and 146, SLVT check (run 151) |
| scan chains | 8 in the leg, 40 at the top | 8 of 877 to 878 flops, 40 at the top; every chain of both levels flushed in the final netlists (33,957 flops) | runs 100 and 146, floorplan check and scan flush (run 151) |
| static IR drop, leg alone | at most 0.7% per rail | VDD 0.374%, VSS 0.547%, fed at the top's 1,911 and 1,890 via points (run 93: 0.418%, 0.553% at 945 a rail) | 4b24eb6, run 102 |
| static IR drop, top alone and both levels added | top 1.8%, both at most 2.5% per rail | top VDD 1.323%, VSS 1.373% (run 95: 2.527%, 2.818%); added VDD 1.697%, VSS 1.921% | 4b24eb6, runs 102, 110 to 112; eb0f2de, runs 122, 123 and 125; 9c0b5a2, runs 130, 136 and 138, `scripts/check_ir.py`; 32ed3c1, runs 149 and 152 |
| capacitance and delay correlation, leg | 10% per layer, 5% on 500 paths | not met: capacitance M2 +85.2%, M4 -22.2% (M3, M5, M6 within 2.4%); delay met, 0 of 500 paths over 5% (worst +4.72%) | run 140 (e8759f2, leg of run 100); run 153 (32ed3c1); run 166 (56b072c, leg of run 155), `runs/pec_leg_correlation.rst` |
| capacitance and delay correlation, top | 10% per layer, 5% on 500 paths | not met: M2 +38.2%, M3 +15.2%, M4 -21.0%, M5 +25.6%, M6 -22.2%, M7 +49.1% (235 um of wire); 31 of 500 paths over 5% (worst +13.12%) | 56b072c, run 165 (by hand), `runs/pec_top_backend.rst` |
| each stage's setup slack less its margin, against sign-off's | within 20 ps | leg: met at every stage (-11.3 to +7.0 ps off); top: met with Vt swaps after hold repair, placement +10.0, tree -11.9, global route +4.9, ECO -6.0, final -1.0 ps off (run 166 on the earlier flow: placement +57.6, tree -176.0, global route -117.5 ps, not met) | 56b072c, run 166; 70a3a27, runs 167 and 168, `scripts/stage_margins.py` |
| core clock, top with Vt swaps after the tree's and global route's hold repair | 1.0 GHz | tree +0.2 ps, global route +7.0 ps, final +1.1 ps setup, +7.5 ps hold; `signoff run`: SIGNOFF PASS, setup +2.1 ps at SS, hold +7.4 ps at FF | 70a3a27, runs 167 and 168 (scratch build) |
| power at the specification's workload, leg and top | | leg 71.5 mW, top 320.3 mW | runs 147 and 149 |
| cancelled-stream throughput | at least 102.4 MS/s | 102.4 MS/s | 5a8078c, CI bench |
| receive-to-cancelled latency | at most 10 sclk cycles | 9 | 5a8078c, CI bench |
| leg cells (synthesis) | 54,000 (27,000 planned) | 45,500 | 8683c5b, run 55 |
| top's own cells (synthesis) | 28,000 (14,000 planned) | 20,011 | 8683c5b, run 57 |
| RTL lines and branches covered | 90% | top 99.7%, 99.0%; leg 100%, 99.1% | 5a8078c, CI coverage |
| mutants caught, top | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20) | 5a8078c, CI mutants |
| mutants caught, leg | 85% of 30, 70% of 20 in control | 100% (30 of 30), 100% (20 of 20) | 5a8078c, CI mutants |

The die is 502.2 x 251.1 um, larger than the first estimate of 460 x 230 um,
because the leg's outline follows its measured area with the scan flops in
(specification, section Outline). The RTL is frozen as of commit 877a789.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, review record, test plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, case generator, convergence study |
| `tb/`, `tests/` | top-level testbench, SRAM models, generated cases, four-state reset check |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD flow, driven by make |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench, coverage and mutants at both levels, the four-state reset
check, the leg through global placement, the early sign-off of both levels,
and the project's floorplan, SLVT, scan-flush and added-IR checks, each with
its failing demonstration, and the check of the top's feed points against
the bump plan, and the stage margin check's failing demonstration. In a
clean clone of 1103e31 with an empty HOME it ended with 17 passed, 0 failed
in about 1,320 s (`runs/ci_1103e31.rst`; earlier ones in `runs/ci_*.rst`). `make leg top` builds both levels through placement, the
stage targets in `flow/README.rst` take them further, `make -j 2 signoff`
builds both levels to GDS and runs `signoff` and the project's own checks
(with `-j 2` the leg's sign-off runs while the top is built; from an
empty build folder on 15 cores, 42 minutes for the leg and about two and a
half hours more for the top, its sign-off and the steps, runs 155 to 166), and
`make views` gathers the hand-off views. `python3 model/make_cases.py`
writes the bench cases again.

## Tools

The repository builds from its own files and these installed tools:
`signoff` (the project's sign-off command), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy (for
the model), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
