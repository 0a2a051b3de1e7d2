# Powellite-EC

Powellite-EC is the echo and adjacent-band leakage canceller of one 96 MHz
channel of the full-duplex DOCSIS node chip. Each of its four legs cancels the
downstream echo in one upstream receive stream with a sparse delayed NLMS
filter over a 1,024-lag span, and the adjacent-band leakage with eight more
taps, using sign-magnitude errors and fixed-width multipliers. It is built on
ASAP7 at 1.0 GHz as a top level, `pec_top`, that holds four copies of one
hardened partition, `pec_leg`, and 35 SRAM macros.

![pec_top routed](runs/pec_top_route.png)

The routed top above is of run 298, on the RTL of 6f18d58: four legs
(green), the spine between them, the west region with the SRAMs and the
keep-out (purple).

The window rules were mended again for reflections close together
(specification, sections Move decision and Window search;
`runs/close_windows.rst`): shifts no longer undo each other, a quiet
lane is sent to the tail of a reflection that a window cuts off, and the
windows beside a narrow gap move only once both have settled (7630ce4,
2a69577 and 6f18d58). On the model, 1,118 of 1,120 legs of close, chain and
pair plants and of the six close plants that failed before keep every tap
in a window (run 261), and the CI step 'windows' passes 416 of 416 legs in a
clean clone (run 279).

**Both levels are laid out on this RTL and each level's `signoff run` ends
SIGNOFF PASS.** The leg was laid out again from an empty build folder in a
clean clone of 80dc3ca (runs 280 to 289), and the top on it in `make -j 2
signoff` from a clean clone of 7125a96 (runs 291 to 298), whose final stage
was run again at 2329bf9 (run 301). In `make -j 2 signoff` from a clean
clone of 2329bf9:

- leg: SIGNOFF PASS, 26 checks passed, setup +3.02 ps at SS, hold +7.03 ps
  at FF, IR 0.411%, power 72.71 mW (run 303; the same in runs 294 and 300,
  the second with the mended tests of b7452e8, 27 passed, every mutant
  caught but the equivalent one);
- top: SIGNOFF PASS, 28 checks passed, setup +2.64 ps at SS, hold +8.15 ps
  at FF, IR 1.345% and 1.397% against 1.8%, power 326.06 mW, no pin over
  the slew limit, DRC and LVS clean (run 304).

The project's own steps of that make pass the floorplan, SLVT, scan-flush,
reset, flat-timing (setup +2.3 ps at SS, hold +7.8 ps at FF over both
levels) and added-IR checks, and fail the correlation of both levels and the
stage margins of both (run 305), so `make signoff` ends with 11 steps passed
and 4 failed. Those four are the specification's targets that this layout
misses, listed below and in `signoff/pending`.

| top of 6f18d58, stage | figure | run |
|---|---|---|
| placement with scan flops | setup +60.8 ps, utilization 79.4% | 291 |
| clock tree (27 repeaters on single-load tree nets), global route | setup +7.3 ps, +0.3 ps; hold -32.1 ps, -26.2 ps for the ECO; no overflow | 292, 293 |
| route, ECO's Vt swaps | 0 violations; 265 swaps, setup +0.3 ps in sign-off's mode | 296, 297 |
| ECO's patch (847 hold cells, full route), recovery (340 swaps), final | setup +2.3 ps at SS, hold +7.8 ps at FF, 0 violations, utilization 80.5% | 298, 301 |

| leg of 6f18d58, stage | figure | run |
|---|---|---|
| synthesis | 49,682 cells, 10,816.6 um2 | 280 |
| placement with scan flops | setup +49.5 ps, utilization 54.0% (52 +- 2, floorplan check passes) | 281 |
| clock tree, global route | setup +1.2 ps, -35.9 ps; hold +2.3 ps, +6.2 ps; no overflow | 282, 283 |
| route, ECO's Vt swaps | 0 violations; setup -38.0 ps, then -17.5 ps after 40 swaps | 284 |
| ECO's patch (3 size-ups, 1 net split, 213 hold cells, full route), final | setup +1.7 ps at SS, hold +6.8 ps at FF, 0 violations, utilization 57.6% | 288, 289 |
| `signoff run` | SIGNOFF PASS, 26 passed; setup +3.02 ps, hold +7.03 ps | 294, 300, 303 |

The global route of this layout read 15 ps worse than that of the same RTL
and flow in run 269 (-35.9 against -20.6 ps), from the same clock tree; the
stage's repair is not repeatable from one machine to another, so the run
table holds both. The ECO closed it as it had closed run 269's.

The top's tree now puts a BUFx12 every 100 um on a tree net with one load
farther than that (de98dc3): on the top of 912452d the 162 um net into the
leaf buffer `clkbuf_leaf_79_clk_regs` read 0.3541 ns of slew at SS at
sign-off against 0.32 ns (runs 254 and 257), and on this top the rule put 27
repeaters on nets of 102 to 189 um (run 292); sign-off's electrical check
found no pin over its limit on it (run 299). The bench now runs each test in
a process of its own, so that Verilator's C++ compiles in about 80 s where
sign-off's bench had stopped on its own 60-minute time-out (7125a96, runs
285 to 287). The final stage now reads the SDC after the SPEF, as sign-off
does (2329bf9): the port budgets count from a register that the SDC picks
when it is read, and read before the wires it picked another one for sclk
at FF and showed -52.9 ps of hold on 59 east outputs of the top, where
sign-off read +11.4 ps (runs 298, 299 and 301).

Open (the misses stand in `signoff/pending` with their figures):

- The flow's stages before the final one still read the SDC before their
  parasitics, so their port budgets may count from another register than
  sign-off's; their slack on port paths is then not sign-off's.
- Mutants: both levels' sign-offs with the mended tests catch every mutant
  but those the test plan names: the equivalent `pec_lane_mac.sv:267` at
  the leg (run 300), `pec_clock_gate.sv:17` and `pec_snapshot.sv:154` at
  the top (run 304). The mended faint test answers `floor_reach` stuck at 0
  in lane 1 only, not in lanes 0 and 2 (`doc/verification.rst`).
- Window placement: close plant 536, leg 3, and close plant 577, leg 2,
  keep a reflection tap outside every window (6.6 and 8.0 dB), as they did
  under the earlier rules (run 261, `runs/close_windows.rst`).
- Correlation, leg: capacitance M2 +87.6% and M4 -25.2% against 10%, and 14
  of 500 paths over 5% (worst -7.68%), on the leg of run 289 (run 305). The
  M2 excess is the estimate's stubs from each pin to its gcell's centre,
  which no layer table or installed setting removes.
- Correlation, top: M2 +42.9%, M3 +14.4%, M4 -21.9%, M5 +31.6%, M6 -23.5%
  against 10%, and 25 of 500 paths over 5% (worst -9.89%) (run 305).
- Stage margins, leg: the global route reads -35.9 ps and the ECO's Vt swaps
  -17.5 ps, 48.9 and 25.5 ps under sign-off's +3.0 ps once their margins are
  taken off; the patch session's size-ups and full route give the setup back
  (+1.7 ps). This layout's global route read 15 ps worse than run 269's on
  the same RTL and flow (run 305).
- Stage margins, top: the ECO's patch session reads -111.4 ps of setup,
  114.0 ps under sign-off's +2.6 ps, since its hold cells sit on nets that
  also start setup paths; the recovery after it gives the setup back
  (+2.3 ps in the final stage) (run 305).
- Size: the leg has 49,682 cells at synthesis against the plan's 27,000
  (the locked bar is 54,000), and the top's own logic 24,467 against 14,000
  (bar 28,000).
- The bench's twelve runs took 41 s together at each level by sign-off's
  figure in `make -j 2 signoff` (runs 303 and 304), and 40 to 52 s in other
  runs on a loaded machine, against the 40 s that sign-off asks for them.

Every timing figure on a path to or from an SRAM macro rests on views
derived from the macros' typical views with the kit's own corner ratios
(specification, section SRAM corners) and is an estimate. Known weaknesses
of the bench are in the test plan (`doc/verification.rst`).

## Targets

Figures from the databases are at SS 0.63 V 100 C for setup and FF for hold,
with the platform's extraction rules and the fitted layer table. The run
numbers are rows of `runs/runs.csv`. Both levels' rows are of their layout
on the RTL of 6f18d58 (runs 280 to 305, `runs/close_windows.rst`); figures
of other layouts are in the other records under `runs/`.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, leg after placement with scan flops | 1.0 GHz, WNS no worse than -50 ps | +49.5 ps | 80dc3ca, run 281 |
| core clock, leg after the clock tree and after global route | 1.0 GHz | +1.2 ps, -35.9 ps (hold +2.3 ps, +6.2 ps) | 80dc3ca, runs 282 and 283 |
| core clock, leg routed, after the ECO's Vt swaps and patch | 1.0 GHz | -17.5 ps after 40 Vt swaps (hold +0.7 ps); +1.7 ps after 3 size-ups, one slow net split, 213 hold cells and a full route, hold +6.8 ps in the flow's final stage | 80dc3ca, runs 284, 288 and 289 |
| core clock, leg, `signoff run` (both modes, every corner) | 1.0 GHz | SIGNOFF PASS, 26 passed (27 with the mended tests); setup +3.02 ps at SS, hold +7.03 ps at FF (estimates on SRAM paths) | 7125a96, run 294; b7452e8, run 300 |
| data slew, leg; top | at most 0.32 ns at SS | met: worst 0.2901 ns (leg) and 0.2847 ns (top) at SS in sign-off's electrical check, both modes, every corner; no clock pin over its limit at the top | 7125a96, run 294; 2329bf9, run 304 |
| router violations, leg | 0 | 0 after the route stage and after the patch's full route | 80dc3ca, runs 284 and 288 |
| core, AXI and sample clocks, top's own logic after placement with scan flops | 1.0 GHz, 500 MHz, 102.4 MHz | +60.8 ps | 7125a96, run 291 |
| the top after its tree and global route | 1.0 GHz | +7.3 ps, +0.3 ps (hold -32.1 ps, -26.2 ps on the estimate, for the ECO's patch) | 7125a96, runs 292 and 293 |
| the top routed, after its ECO's Vt swaps, patch, recovery and hold cells | 1.0 GHz | +0.3 ps after 265 Vt swaps, -111.4 ps (hold +7.8 ps) after 847 hold cells and a full route, +2.3 ps after the recovery, no endpoint left for delay cells; final stage +2.3 ps at SS, hold +7.8 ps at FF (all in sign-off's mode) | 7125a96, runs 297 and 298; 2329bf9, run 301 |
| `signoff run` of the top | 1.0 GHz | SIGNOFF PASS, 28 passed; setup +2.64 ps at SS, hold +8.15 ps at FF (estimates on SRAM paths) | 2329bf9, run 304 |
| flat timing over both levels; static IR added | 1.0 GHz; 2.5% per rail | flat: setup +2.3 ps at SS, hold +7.8 ps at FF, every group met; added IR: VDD 1.752%, VSS 1.808% | 2329bf9, run 305 |
| hold at FF | 0 ps slack, 8 ps uncertainty | leg +7.03 ps, top +8.15 ps in sign-off; +7.8 ps flat (estimates on SRAM paths) | 2329bf9, runs 303 to 305 |
| static IR drop, leg alone; top | at most 0.7% per rail; 1.8% | leg 0.407% and 0.411%, top 1.345% and 1.397% (sign-off's figures) | 2329bf9, runs 303 and 304 |
| partition utilization | 52% | 54.0% after placement with scan flops (floorplan check passes), 57.6% routed | 80dc3ca, runs 281 and 289 |
| SLVT share | at most 25% of cells | leg 12.61% (7,035 of 55,807), top 2.87% (1,018 of 35,527) | 2329bf9, run 305 |
| clock gates | LVT, drive x4 and up | ICGx4_ASAP7_75t_L: 75 in the leg, 164 at the top | counted on the final DEFs of runs 289 and 298 |
| scan chains | 8 in the leg, 40 at the top | leg 8 chains of 915 to 916 flops, flushed (7,322 flops); top 40 chains flushed (36,386 flops) | 2329bf9, run 305 |
| capacitance and delay correlation, leg | 10% per layer, 5% on 500 paths | not met: M2 +87.6%, M4 -25.2% (M3, M5, M6 within 5.8%); 14 of 500 paths over 5% (worst -7.68%) | 2329bf9, run 305 |
| capacitance and delay correlation, top | 10% per layer, 5% on 500 paths | not met: M2 +42.9%, M3 +14.4%, M4 -21.9%, M5 +31.6%, M6 -23.5% (M7 +0.7%); 25 of 500 paths over 5% (worst -9.89%) | 2329bf9, run 305 |
| each stage's setup slack less its margin, against sign-off's | within 20 ps | not met: leg at the global route (48.9 ps off +3.0 ps) and the Vt swaps (25.5 ps off), every other stage within 11.8 ps; top at the ECO's patch session (114.0 ps off +2.6 ps), every other stage within 8.2 ps | 2329bf9, run 305 |
| power at the specification's workload |  | leg 72.71 mW, top 326.06 mW (estimates: SRAM power from typical views) | 2329bf9, runs 303 and 304 |
| cancelled-stream throughput | at least 102.4 MS/s | 102.4 MS/s | 2329bf9, bench of run 304 |
| receive-to-cancelled latency | at most 10 sclk cycles | 9 | 2329bf9, bench of run 304 |
| stream lead or lag with all six streams running | up to 8 samples, no loss | 0 to 8 on every input, no OVERFLOW, every cancelled sample as the model's (streams run, lead case) | 2329bf9, bench of run 304 |
| window placement on the three and jump plants | both taps of every reflection in a window | every leg of the fixed plants, 34.8 to 37.5 dB; of drawn plants, with every tap in a window through the last 2048 samples: 384 of 384 chain legs (27.3 to 37.8 dB), 382 of 384 close legs (not met on two, 6.6 and 8.0 dB), 256 of 256 legs with a pair 6 to 8 lags apart (30.2 to 37.7 dB), 64 of 64 without (34.7 to 38.3 dB), and 96 of 96 legs of the six close plants that failed before (33.7 to 37.7 dB) | model of 2a69577, run 261 |
| leg cells (synthesis) | 54,000 (27,000 planned) | 49,682 | 80dc3ca, run 280 |
| top's own cells (synthesis) | 28,000 (14,000 planned) | 24,467 | 7125a96, run 291 |
| RTL lines and branches covered | 90% | leg 99.42%, 97.15%; top 99.36%, 97.86% | leg b7452e8, run 300; top 2329bf9, run 304 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20); survivors pec_clock_gate.sv:17 and pec_snapshot.sv:154, as in the test plan | 2329bf9, run 304 |
| mutants caught, leg | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20); survivor the equivalent pec_lane_mac.sv:267 (with the tests of 7125a96: 96.7% and 90%, run 294) | b7452e8, run 300 |

The die is 502.2 x 251.1 um, larger than the first estimate of 460 x 230 um,
because the leg's outline follows its measured area with the scan flops in
(specification, section Outline).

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
its failing demonstration, the check of the top's feed points against the
bump plan, the stage margin check's failing demonstration, and the model's
window study on the six close plants and 320 drawn legs (the step
'windows', which passed 416 of 416 legs in 567 s on four cores in a clean
clone and fails on the rules of dc36a6c, runs 279 and 263). `.ci/run` with
an empty HOME passed all 18 steps in 1,134 s in a clean clone of b026ab7
(run 302). `make leg top` builds both levels through placement,
the stage targets in `flow/README.rst` take them further, `make -j 2
signoff` builds both levels to GDS and runs `signoff` and the project's own
checks (with `-j 2` the leg's sign-off runs while the top is built; on 15
cores the leg took 112 minutes to GDS and its sign-off 26 to 28 minutes,
runs 280 to 294 and 303; the top took about 100 minutes from synthesis to
GDS, runs 291 to 298), and
`make views` gathers the hand-off views. `python3 model/make_cases.py`
writes the bench cases again.

## Tools

The repository builds from its own files and these installed tools:
`signoff` (the project's sign-off command), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy (for
the model), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
