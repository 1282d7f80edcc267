# Whipbird-COMP compositor slice

`comp_slice` is the clip-and-blend layer-stack compositor of one slice of a vector UI GPU. It composites one 16x16 tile at a time from 64-bit commands and four-pixel beats from the rasterizer, with eight layers, eight clip levels, the 13 Porter-Duff operators and nine separable blend modes in premultiplied RGBA8, and streams each finished tile to writeback while the next one is composed. It is hardened once as a flat ASAP7 block at 1,188 MHz (841.7 ps) with six SRAM macros (four `fakeram_256x128` color banks and two `fakeram7_256x32` clip banks) and placed four times in the GPU.

![Routed comp_slice: SRAM banks in dark grey, lane 0 and lane 1 slice registers in red and blue, clock buffers in black](runs/09-closure-sign-off.png)

**Status: signed off (SIGNOFF PASS), not yet released.** Run 09 rebuilt the block from synthesis to GDS in an empty build folder (RTL of commit 0ccb3b6, flow of commit c2c67fd, pending list emptied at commit 992ab03) and ran `make signoff`: the sign-off command gave SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and every own script passed. The RTL is frozen at commit 0ccb3b6. Figures below come from run 09 (runs/09-closure-sign-off.rst and runs/signoff.csv) unless the row names another run.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact to the reference model | every tile beat | 12 of 12 bench runs pass on the RTL; every run passes on the synthesized and the final netlist (gatesim, 24 of 24 items) | run 09 (bench, gatesim) |
| Fill throughput | at least 1.0 pixel per lane per cycle | 1.0000 at LANES = 2 (and at LANES = 4 in `make bench-lanes4`) | run 09 (goals) |
| Bank read to write-back latency | odd, at most 9 cycles | 9 cycles by construction (E0 to E9) | lane unit test, bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | run 09 (coverage) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 90% and 90% | run 09 (mutants) |
| Size | about 50,000 cells | 54,508 cells at synthesis, 57,992 in the final database (7,828.9 um2) | run 09 |
| Setup at SS, extracted | no violation | +7.8 ps | run 09 (slack) |
| Hold at SS and FF, extracted | no violation, 5 ps kept inside the block | +24.7 ps at SS, +14.2 ps at TT, +7.4 ps at FF | run 09 (slack) |
| Clock insertion delay | at most 350 ps at SS to every sink | 263.2 to 318.6 ps at flops, 277.4 to 300.1 ps at SRAM clock pins, 132.9 to 136.1 ps at clock gates | run 09, final stage's report and `make check-insertion` |
| Clock slew and port skew | 60 ps at TT; port registers within 30 ps of the mean | pass; clock slew 31.9 ps, port skew 25.8 ps, clock skew 50.1 ps | run 09 (clocks) |
| SLVT share | at most 35% of cells | 13.9% of 57,992 cells | run 09, `make check-vt` |
| Outline | 2:1 rectangle at 54% starting utilization | die 227.88 x 113.94 um (25,965 um2), 54.0% at floorplan, 58.3% final | run 09 (goals), `make check-floorplan` |
| Scan | 24 chains of at most 600 flops | 24 chains of 287 to 291 flops, all 6,957 scan flops shift correctly | run 09, `make check-floorplan`, `make scan-shift` |
| Known outputs after reset | no control output unknown | 29 of 29 known | run 09, `make reset-four-state` |
| Slice registers in their regions | all, through routing and ECO | 2,680 of 2,680 in the routed database | run 09, `make check-slices` |
| Signal layers | M1 to M7 | no signal wire above M7; routing clean | run 09 (routing) |
| Static IR drop | at most 3% per rail | 1.32% VDD, 1.44% VSS, at the clip bank `u_clip_p0` | run 09 (ir) |
| DRC and LVS | no class of error beyond a stock block's | 23,718 markers in the 56 windows drawn, all in the 17 rule classes that stock blocks also break, none in another class; LVS passes | run 09 (drc, lvs) |
| Power | reported | 66.1 mW on the workload, macros included | run 09 (power) |
| Hand-off views | GDS, abstract, netlist, constraints | GDS, LEF, Liberty and SDC of both modes at SS and FF, netlist, SPEF, scan description and manifest written from run 09's database; pin check and the stand-alone timing check (within 0.001 ps of the block at every port) pass | `make handoff` on run 09 |

The block is flat, so sign-off's timing is its flat timing. SRAM timing and power rest on the fakeram's typical-only views and are estimates.

## What is closed and what is open

Closed: the specification, interface description, design review table and integration notes; the reference model, case generator and Murphi models; the RTL (frozen) with its testbench, coverage and mutants; constraints of both modes; the flow from synthesis through floorplan, grid, scan, slice placement, placement, clock tree, repair, global and detailed routing, ECO rounds, fill and GDS, with a content stamp for each stage; the hand-off views (`make handoff`); and the own checks, each seen to fail once on a bad input. signoff/pending is empty.

Open:

- Release 1.0: the release run (`make signoff`, `make handoff` and `signoff run --release` from a clean checkout) has not been run, and there is no release note yet.
- The clock tree is OpenROAD's H-tree, not the planned M6 trunk with M7 drops (the specification, section Clock tree, gives the reason). The worst setup paths lose about 44 ps to skew inside lane 1's gated subtree, more than the plan's 30 ps.
- DRC is judged by the sign-off command on 56 of the die's 276 windows; the other windows were not drawn.
- A tile's first fill issues two edges after its TILE_START (DR-05 asks for the next cycle); the bench checks the stated cycles plus two.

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
| `make signoff` | the flow to GDS, every check of the sign-off command, then the own checks (about 2.5 hours on 8 threads, 25 minutes of it in the sign-off command; run 09) |
| `make handoff` | GDS, LEF, Liberty and SDC of each mode at SS and FF, netlist, SPEF, scan description and manifest into build/handoff/, with the pin and stand-alone timing checks (about 18 minutes) |
| `make check-floorplan`, `check-slices`, `check-insertion`, `check-vt`, `scan-shift`, `reset-four-state` | the own checks; each `-fault` target shows its check failing on a bad input |

The documents are in doc/: the specification (doc/specification.rst), the port and register behaviour (doc/interface.rst), the design review table, the model checking results and the integration notes. runs/ holds the table of runs and a record of each run that decided something.
