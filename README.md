# Powellite-EC

Powellite-EC is the echo and adjacent-band leakage canceller of one 96 MHz
channel of the full-duplex DOCSIS node chip. Each of its four legs cancels the
downstream echo in one upstream receive stream with a sparse delayed NLMS
filter over a 1,024-lag span, and the adjacent-band leakage with eight more
taps, using sign-magnitude errors and fixed-width multipliers. It is built on
ASAP7 at 1.0 GHz as a top level, `pec_top`, that holds four copies of one
hardened partition, `pec_leg`, and 35 SRAM macros.

![pec_top after placement](runs/pec_top_place.png)

**The design is not signed off.** Both levels are placed at 1.0 GHz and the
bench passes on the RTL. Scan stitching, clock trees, routing, GDS and the
layout, timing and deck checks of sign-off are still open (`signoff/pending`
lists each). Surviving mutants and other known weaknesses are listed in the
test plan (`doc/verification.rst`).

## Targets

Figures from the placed databases are at SS 0.63 V 100 C with the platform's
layer RC and ideal clocks. The run numbers are rows of `runs/runs.csv`.

| target | specification | measured | commit, run |
|---|---|---|---|
| core clock, leg (WNS after placement, no scan flops) | 1.0 GHz | +60.7 ps | c35708c, run 15 |
| core clock, leg with scan flops swapped in | 1.0 GHz | -68.4 ps on the RTL before the timing work, with scan stages not yet committed; not yet run on the current RTL | 3d24f46, run 13 |
| core, AXI and sample clocks, top's own logic (WNS after placement) | 1.0 GHz, 500 MHz, 102.4 MHz | +54.7 ps (top RTL before the 27-bit window port) | 1832978, run 11 |
| hold (FF, ideal clocks, before repair) | 0 ps slack, 8 ps uncertainty | leg -5.0 ps, top -14.7 ps | runs 15 and 11 |
| partition utilization | 52% | 53.6% at the floorplan, 53.2% after placement | run 15 |
| channels between partitions | at most 12 um | 12 um | run 11 |
| keep-out W/6 x H/3 at 3%, 6% | no cell, macro or route inside | clean (floorplan check) | run 11 |
| SLVT share | at most 25% of cells | leg 10.8% (synthesis), top 3.6% | runs 15 and 11 |
| static IR drop, both levels added | at most 2.5% per rail | not measured | |
| capacitance and delay correlation | 10% per layer, 5% on 500 paths | not measured | |
| cancelled-stream throughput | at least 102.4 MS/s | 102.4 MS/s | c35708c, signoff bench |
| receive-to-cancelled latency | at most 10 sclk cycles | 9 | c35708c, signoff bench |
| leg cells (synthesis) | 54,000 (27,000 planned) | 45,892 | c35708c, run 15 |
| top's own cells (synthesis) | 28,000 (14,000 planned) | 19,874 | 1832978, run 11 |
| RTL lines and branches covered | 90% | 99.7%, 99.4% | 6681ba6, signoff coverage |
| mutants caught, top | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 95% (19 of 20) | c35708c, signoff mutants |
| mutants caught, leg | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | c35708c, signoff mutants |

The sign-off figures at c35708c come from `make ci` in a clean clone of that
commit, and those at 6681ba6 from `signoff run signoff/pec_top.toml --only
lock,design,bench,mutants,coverage` (`runs/pec_top_function.rst`). The die
is 486 x 243 um, larger than the first estimate of 460 x 230 um, because the
leg's outline follows its measured area (`runs/leg_outline.rst`).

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

It runs the bench and mutants at both levels, the four-state reset check, the
leg through global placement, the early sign-off of both levels and the
floorplan check, each with its failing demonstration. In a clean clone of
c35708c it took about 24 minutes and ended with 9 passed, 0 failed. `make leg top` builds
both levels through placement (about 21 minutes), and `python3
model/make_cases.py` writes the bench cases again.

## Tools

The repository builds from its own files and these installed tools:
`signoff` (the project's sign-off command), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy (for
the model), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
