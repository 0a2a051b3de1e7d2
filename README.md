# Powellite-EC

Powellite-EC is the echo and adjacent-band leakage canceller of one 96 MHz
channel of the full-duplex DOCSIS node chip. Each of its four legs cancels the
downstream echo in one upstream receive stream with a sparse delayed NLMS
filter over a 1,024-lag span, and the adjacent-band leakage with eight more
taps, using sign-magnitude errors and fixed-width multipliers. It is built on
ASAP7 at 1.0 GHz as a top level, `pec_top`, that holds four copies of one
hardened partition, `pec_leg`, and 35 SRAM macros.

![pec_top routed](runs/pec_top_route.png)

The routed top above is of the last layout (run 197): four legs (green),
the spine between them, the west region with the SRAMs and the keep-out
(purple).

**The block is not signed off.** Three sets of design mends came after the
last layout of both levels: 38c2001 (windows stuck where two reflections lie
6 to 8 lags apart, and a step too large while a short loud burst passes
through windows away from lag 0), 57be419 (the first mend's logic in less
area), and dc36a6c (windows that left a reflection in a gap of 2 to 6 lags
between two others, in close chains and pairs; specification, sections Move
decision and Window search; `runs/narrow_gaps.rst`). The bench of this RTL
passes at both levels, and the RTL before the last mend fails two of its
runs. The leg is laid out on it from synthesis with the leg's new ECO patch
session (638249d): placement +52.0 ps at 53.84% utilization, routed with no
violation, and +6.9 ps of setup at SS and +6.1 ps of hold at FF in the
flow's final stage after 262 hold cells and a full route (runs 224 to 231,
`runs/narrow_gap_layout.rst`). Its `signoff run` (run 240) ended SIGNOFF
FAIL with 25 checks passed, among them LVS, equivalence, DRC, bench,
coverage, mutants (30 of 30, 19 of 20 in control), gate simulation, power
and IR. Its slack check passed every item of its own, with setup +7.4 ps at
SS and hold +6.3 ps at FF, so the hold miss of the leg of 57be419 is mended;
it failed only on that miss's pending row, since removed. Electrical stayed
open on data slew, 0.4198 ns at SS against 0.32 on 35 pins of one net of 35
loads (`net3795`, from an LVT BUFx6f), whose wire no Vt swap mends. The
leg's ECO patch now splits such a net behind a buffer (d8f82e0). Run again
with it, the patch split that net and one other, routed the leg in full to
no violation and left +8.4 ps of setup and +6.9 ps of hold in the final
stage, with no net over the ECO's 300 ps (runs 245 and 246); this leg has no
sign-off yet. The top is not laid out on it: a make of the top on the leg of
run 231 reached global route (+2.1 ps, no overflow, runs 242 to 244) and was
stopped when the leg's ECO had to run again, and one on this leg was started
at the end of this session. A trial make of the top on the leg of 57be419
(runs 232 to 238) ran the top's tree and ECO changes of b27cc03 and c76c10b
for the first time: sign-off's clock check passed every item (port skew and
clock slew), but the ECO patch's full route lost 127 ps of setup, and the
recovery swaps that won it back left hold at -5.3 ps at FF on 3 endpoints,
and one net of 85 loads read 0.389 ns of slew against 0.32. b83f1d6 gives
the top's patch the route stage's layer adjustment, untried at the top.
Every other layout figure below is of the RTL before the mends, laid out by
one `make -j 2 signoff` from an empty build folder started at 88a1f40 (runs
182 to 201, `runs/closing_layout.rst`). There the leg's `signoff run` ended
**SIGNOFF PASS pec_leg**, 27 checks passed: setup +7.96 ps at SS, hold +0.05
ps at FF, both estimates (run 188). The top routed clean, its ECO's recover
sessions (run by hand with the make's commands) left +2.0 ps at SS and -0.5
ps of hold at FF (run 197), and its `signoff run` failed on its clocks with
timing, electrical, LVS, equivalence, bench, coverage, mutants, gate
simulation, power and IR passed; its DRC never finished, since the session's
end stopped it (run 199). Flat timing found -0.5 ps of hold at FF on one of
the top's own paths, and the correlation of both levels and the leg's stage
margins missed.

Open (the misses stand in `signoff/pending` with their figures):

- The top is not laid out on the RTL of dc36a6c, so the mends are in no
  signed-off layout of both levels, and no `make signoff` from a clean
  checkout has run on them.
- The top's ECO patch (trial, runs 236 to 238): its full route under the
  router's default layer adjustment cost 127 ps of setup, the recovery left
  hold at -5.3 ps at FF on `u_axi.read_address[11]` into the snapshot SRAM's
  `addr_in[6]`, and net `_09026_` (85 loads, an SLVT INVx8) read 0.389 ns of
  slew at SS. The patch has no repair for a net whose driver is already at
  the fastest Vt.
- Top clocks: on the last full layout clk's port registers spread 74.0 ps
  at SS (64.9 at TT, 59.8 at FF) against 50 ps, and 16 of 7,160 clock pins
  read up to 68.9 ps of slew at TT against 60 ps (`reg_hold_level[2]`)
  (run 199). The trial top of run 238 passes both.
- Flat timing: hold -0.5 ps at FF on `u_axi.read_address[13]` into the
  snapshot SRAM's `ce_in`, a path of the top's own that the top's sign-off
  on the leg's views passes (run 200).
- Correlation, leg: capacitance M2 +83.2% and M4 -23.7% against 10%, and
  16 of 500 paths over 5% (worst -6.82%), on the leg of run 231 (run 239).
  The M2 excess is the estimate's stubs from each pin to its gcell's
  centre, which no layer table or installed setting removes.
- Correlation, top: every layer from M2 to M7 misses (M2 +43.0% to M5
  +32.9%, M4 -21.4%, M6 -22.2%, M7 -25.3%), and 80 of 500 paths are over
  5% (worst -11.13%) (run 201).
- Stage margins, leg: on the leg of 88a1f40 the placement's +57.3 ps less
  its 20 ps margin was 29.3 ps above sign-off's +8.0 ps (limit 20 ps), and
  the later stages were within 11.6 ps (run 192). The margin is +40 ps
  since b27cc03; the check has not run on the current leg.
- Data slew, leg: 0.4198 ns at SS on 35 pins of `net3795` (35 loads) in
  run 240, against 0.32 ns. The patch's split of such nets (d8f82e0) left
  no net over the ECO's 300 ps on the leg's rerun (runs 245 and 246),
  which has no sign-off yet.
- Size: the leg has 49,567 cells at synthesis against the plan's 27,000
  (the locked bar is 54,000), and the top's own logic 24,812 against 14,000
  (bar 28,000).
- The bench's twelve runs took 45.7 s (top) and 46.2 s (leg) together by
  sign-off's figure under load, 29 to 34 s one at a time, against the 40 s
  that sign-off asks for them (run 229).

Every timing figure on a path to or from an SRAM macro rests on views
derived from the macros' typical views with the kit's own corner ratios
(specification, section SRAM corners) and is an estimate. Known weaknesses
of the bench are in the test plan (`doc/verification.rst`).

## Targets

Figures from the databases are at SS 0.63 V 100 C for setup and FF for hold,
with the platform's extraction rules and the fitted layer table. The run
numbers are rows of `runs/runs.csv`. The leg's rows are of its layout on
the RTL of dc36a6c (`runs/narrow_gap_layout.rst`) where that has a figure,
and the top's of the last layout of both levels, on the RTL before the
mends (`runs/closing_layout.rst`); figures of other layouts are in the
other records under `runs/`.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, leg after placement with scan flops | 1.0 GHz, WNS no worse than -50 ps | +52.0 ps | dc36a6c, run 224 |
| core clock, leg after the clock tree and after global route | 1.0 GHz | +5.6 ps, +11.3 ps (hold +4.0 ps, +1.6 ps) | dc36a6c, runs 225 and 226 |
| core clock, leg routed, after the ECO's Vt swaps and patch | 1.0 GHz | +9.0 ps after 15 Vt swaps (hold +0.4 ps); +6.9 ps after 262 hold cells and a full route, hold +6.1 ps in the flow's final stage | 638249d, runs 230 and 231 |
| core clock, leg, `signoff run` (both modes, every corner) | 1.0 GHz | the leg of run 231: SIGNOFF FAIL, 25 passed; setup +7.37 ps at SS, hold +6.27 ps at FF (both estimates), slack failing only on a stale pending row; electrical open on data slew; the last pass, on the leg of 88a1f40: SIGNOFF PASS, 27 checks, setup +7.96 ps at SS, hold +0.05 ps at FF | 638249d, run 240; 88a1f40, run 188 |
| data slew, leg | at most 0.32 ns at SS | not met: 0.4198 ns at SS on 35 pins of one net | 638249d, run 240 |
| router violations, leg | 0 | 0 after the route stage and after the patch's full route | 638249d, runs 227 and 230 |
| core, AXI and sample clocks, top's own logic after placement with scan flops | 1.0 GHz, 500 MHz, 102.4 MHz | +52.6 ps | 88a1f40, run 189 |
| the top after its tree and global route | 1.0 GHz | +1.6 ps, +5.4 ps (hold -6.2 ps, -57.3 ps on the global route's parasitics, for the ECO's patch) | d277b15 and a7a4df3, runs 190 and 191 |
| the top routed, after its ECO's Vt swaps, its patch and its recover sessions | 1.0 GHz | +10.7 ps (hold -46.4 ps), -147.2 ps (hold -9.3 ps), then +2.0 ps (hold -0.5 ps) in the final stage | a7a4df3 and 5a6ec02, runs 195 to 197 |
| `signoff run` of the top | 1.0 GHz | fails on clocks (port skew 74.0 ps at SS against 50, clock slew 68.9 ps at TT against 60); slack, electrical, LVS, equivalence, bench, coverage, mutants (survivors at pec_clock_gate.sv:17 and pec_snapshot.sv:154, as in the test plan), gate simulation, power and IR pass; DRC still running, and the added IR and the top's stage margins not run, when this was written | a7a4df3 and 5a6ec02, runs 199 and 200 |
| flat timing over both levels; static IR added | 1.0 GHz; 2.5% per rail | flat: hold -0.5 ps at FF on one of the top's own paths, every other group met; added IR: not run when this was written | run 200 |
| hold at FF | 0 ps slack, 8 ps uncertainty | leg +6.3 ps in sign-off (estimate) | 638249d, run 240 |
| static IR drop, leg alone | at most 0.7% per rail | 0.411% (sign-off's figure) | 638249d, run 240 |
| partition utilization | 52% | 53.84% after placement with scan flops (floorplan check passes), 57.3% routed | dc36a6c and 638249d, runs 224 and 231 |
| SLVT share | at most 25% of cells | leg 11.62% (6,422 of 55,250), top 2.91% (1,050 of 36,046) | runs 239 and 197, SLVT check |
| clock gates | LVT, drive x4 and up | ICGx4_ASAP7_75t_L: 75 in the leg, 164 at the top | 5128b4b, runs 170 and 178 |
| scan chains | 8 in the leg, 40 at the top | leg 8 of 914 to 915 flops, flushed (7,313 flops); top 40 chains flushed (35,924 flops) | runs 239 and 197, scan flush |
| capacitance and delay correlation, leg | 10% per layer, 5% on 500 paths | not met: M2 +83.2%, M4 -23.7% (M3, M5, M6 within 3.6%); 16 of 500 paths over 5% (worst -6.82%) | d8f82e0, run 239 |
| capacitance and delay correlation, top | 10% per layer, 5% on 500 paths | not met: M2 +43.0%, M3 +14.0%, M4 -21.4%, M5 +32.9%, M6 -22.2%, M7 -25.3%; 80 of 500 paths over 5% (worst -11.13%) | run 201 |
| each stage's setup slack less its margin, against sign-off's | within 20 ps | leg: not met at placement (+29.3 ps off), tree to final -11.6 to -0.5 ps off; top: not run when this was written (it reads the top's sign-off report) | 88a1f40, run 192 |
| power at the specification's workload |  | leg 72.69 mW (estimate: SRAM power from typical views) | 638249d, run 240 |
| cancelled-stream throughput | at least 102.4 MS/s | 102.4 MS/s | 9a472fe, bench of run 188 and by hand |
| receive-to-cancelled latency | at most 10 sclk cycles | 9 | 9a472fe, bench |
| stream lead or lag with all six streams running | up to 8 samples, no loss | 0 to 8 on every input, no OVERFLOW, every cancelled sample as the model's (streams run, lead case) | 2fc19e8, bench |
| window placement on the three and jump plants | both taps of every reflection in a window | every leg of the fixed plants, 34.8 to 37.5 dB; 336 of 336 legs of 84 drawn plants (96 legs with a pair 6 to 8 lags apart, 96 with their reflections in a chain of steps 6 to 9, 96 with a close pair or chain), 30.2 to 38.3 dB | 95fc38f, run 221 |
| leg cells (synthesis) | 54,000 (27,000 planned) | 49,567 | dc36a6c, run 222 |
| top's own cells (synthesis) | 28,000 (14,000 planned) | 24,812 | 88a1f40, run 189 |
| RTL lines and branches covered | 90% | leg 99.50%, 97.87%; top 99.41%, 98.29% | 638249d, run 240; 8e893d1, run 241 |
| mutants caught, top | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20); survivors pec_clock_gate.sv:17 and pec_snapshot.sv:154, as in the test plan | 8e893d1, run 241 |
| mutants caught, leg | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20); survivor pec_lane_mac.sv:267, the equivalent mutant of the test plan | 638249d, run 240 |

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
its failing demonstration, and the check of the top's feed points against
the bump plan, and the stage margin check's failing demonstration. It last
ended with 17 passed, 0 failed, in a clean clone of 1103e31 with an empty
HOME, in about 1,320 s (`runs/ci_1103e31.rst`; earlier ones in
`runs/ci_*.rst`). It has not been run in a clean clone of the current
design; its function checks ran by hand (the top's bench, coverage and
mutants at eba50c8, the leg's in run 176), and the bench's twelve runs now
take 29 to 34 s one at a time and 46 s under load, against the 40 s that
sign-off asks for them together (run 229). `make leg top`
builds both levels through placement, the stage targets in
`flow/README.rst` take them further, `make -j 2 signoff` builds both
levels to GDS and runs `signoff` and the project's own checks (with `-j 2`
the leg's sign-off runs while the top is built; on 15 cores the current
leg took about 100 minutes to GDS and its sign-off 72 minutes, runs 182 to
188; the top's stage times are in runs 189 to 191), and
`make views` gathers the hand-off views. `python3 model/make_cases.py`
writes the bench cases again.

## Tools

The repository builds from its own files and these installed tools:
`signoff` (the project's sign-off command), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy (for
the model), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
