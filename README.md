# Whipbird-COMP compositor slice

`comp_slice` is the clip-and-blend layer-stack compositor of one slice of a vector UI GPU. It composites one 16x16 tile at a time from 64-bit commands and four-pixel beats from the rasterizer, with eight layers, eight clip levels, the 13 Porter-Duff operators and nine separable blend modes in premultiplied RGBA8, and streams each finished tile to writeback while the next one is composed. It is hardened once as a flat ASAP7 block at 1,188 MHz (841.7 ps) with six SRAM macros (four `fakeram_256x128` color banks and two `fakeram7_256x32` clip banks) and placed four times in the GPU.

![Routed comp_slice: SRAM banks in dark grey, lane 0 and lane 1 slice registers in red and blue, clock buffers in black](runs/07-clean-run-sign-off.png)

**Status: not signed off.** The block has been taken from RTL to a routed, filled GDS and through a full `make signoff` run (run 07: RTL of commit 0ccb3b6, flow of commit b357cb4). The sign-off command passed 25 checks and gave SIGNOFF FAIL, with a hold miss of 5.1 ps at FF, the static IR drop and two DRC rule classes of the power grid left, each listed in signoff/pending with its cause. The RTL is frozen at commit 0ccb3b6: a later RTL change needs a reason from a report, a review or a failing test. Figures below name their run; function figures come from the same full run.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact to the reference model | every tile beat | 12 of 12 bench runs pass on the RTL; every run passes on the synthesized and the final netlist from four starts | run 07 (bench, gatesim) |
| Fill throughput | at least 1.0 pixel per lane per cycle | 1.0000 at LANES = 2 (and at LANES = 4 in `make bench-lanes4`) | run 07 (goals) |
| Bank read to write-back latency | odd, at most 9 cycles | 9 cycles by construction (E0 to E9) | lane unit test, bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (one saturating counter arm after 2^31 events) | run 07 (coverage) |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20, 5 survivors explained in the specification | run 07 (mutants) |
| Size | about 50,000 cells | 54,508 cells at synthesis, 57,877 in the final database (7,813.6 um2) | run 07 |
| Setup at SS, extracted | no violation | +2.6 ps | run 07 (slack) |
| Hold at SS and FF, extracted | no violation | +22.2 ps at SS, +9.5 ps at TT; -5.1 ps at FF on 2 of 14,556 endpoints (open) | run 07 (slack) |
| Clock insertion delay | at most 350 ps at SS to every sink | 259.2 to 334.9 ps at flops, 271.0 to 300.0 ps at SRAM clock pins | run 07, `make check-insertion` |
| Clock slew and port skew | 60 ps at TT; port registers within 30 ps of the mean | pass; port skew 19 ps, clock skew 47 ps | run 07 (clocks) |
| SLVT share | at most 35% of cells | 13.9% of 57,877 cells | run 07, `make check-vt` |
| Outline | 2:1 rectangle at 54% starting utilization | die 227.88 x 113.94 um, 54.0% at floorplan, 58.2% final | run 07, `make check-floorplan` |
| Scan | 24 chains of at most 600 flops | 24 chains of 287 to 290 flops, all 6,957 scan flops shift correctly | run 07, `make check-floorplan`, `make scan-shift` |
| Known outputs after reset | no control output unknown | 28 of 29 known; `scan_out[11]` unknown (open) | run 07, `make reset-four-state` |
| Slice registers in their regions | all, through routing and ECO | 2,680 of 2,680 in the routed database | run 07, `make check-slices` |
| Signal layers | M1 to M7 | no signal wire above M7; routing clean | run 07 (routing) |
| Static IR drop | at most 3% per rail | 4.07% VDD, 3.86% VSS (open) | run 07 (ir) |
| DRC and LVS | no class of error beyond a stock block's | LVS passes; DRC finds M6.W.2 (100) and V7.M7.EN.1 (13) at the grid's via stacks (open) | run 07 (drc, lvs) |
| Power | reported | 66.1 mW on the workload, macros included | run 07 (power) |
| Hand-off views | GDS, abstract, netlist, constraints | GDS, LEF, SS and FF Liberty, netlist, SPEF and both SDCs written from run 07's final database; pin check passes | `make handoff` on run 07 |

The block is flat, so sign-off's timing is its flat timing. SRAM timing and power rest on the fakeram's typical-only views and are estimates.

## What is closed and what is open

Closed: the specification, interface description, design review table and integration notes; the reference model, case generator and Murphi models; the RTL (frozen) with its testbench, coverage and mutants; constraints of both modes; the flow from synthesis through floorplan, grid, scan, slice placement, placement, clock tree, repair, global and detailed routing, ECO, fill and GDS, with a content stamp for each stage; the hand-off target (`make handoff`); and the own checks, each seen to fail once on a bad input.

Open, each in signoff/pending:

- Hold at FF misses by 5.1 ps on two clip-bank inputs. The ECO buffers the SRAM clocks and then repairs hold on nets without extracted wires; a second ECO round on the extracted ECO database is the fix.
- The power grid: its M5 to M8 via stacks break two DRC rules, and the bank row is fed sideways (IR 4.07%). The grid needs M7 straps between M6 and M8, and must be rerun from the grid stage.
- `scan_out[11]` is unknown after reset: the stitch ends chains on flops named with a synchronous clear, and chain 11's clear is a data condition.
- The clock tree is OpenROAD's H-tree, not the planned M6 trunk with M7 drops (see the specification, section Clock tree).

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, sby with z3, KLayout, Python 3, and rumur for the Murphi models (Debian package `rumur`, installed by `make model-install`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command of .ci/run, about 21 minutes on 15 cores from a clean checkout): unit tests, `make bench-lanes4`, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator at the chosen LANES = 2 |
| `make unit` | the model self-test, the exhaustive multiplier test and its sby proof, the blend lane test |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | the Murphi models (outside CI, about three minutes) |
| `make synth`, `floorplan`, `pdn`, `scan`, `slices`, `gpl`, `place`, `cts`, `postcts`, `grt`, `drt`, `eco`, `final`, `gds` | the flow stages, each saving a database under build/flow; a stage reruns when its inputs' content changes |
| `make signoff` | the flow to GDS, every check of the sign-off command, then the own checks (about 2.5 hours on 8 threads, 22 minutes of it in the sign-off command) |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC into build/handoff/ |
| `make check-floorplan`, `check-slices`, `check-insertion`, `check-vt`, `scan-shift`, `reset-four-state` | the own checks; each `-fault` target shows its check failing on a bad input |

The documents are in doc/: the specification (doc/specification.rst), the port and register behaviour (doc/interface.rst), the design review table, the model checking results and the integration notes. runs/ holds the table of runs and a record of each run that decided something.
