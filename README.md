# Whipbird-COMP compositor slice

`comp_slice` is the clip-and-blend layer-stack compositor of one slice of a vector UI GPU. It composites one 16x16 tile at a time from 64-bit commands and four-pixel beats from the rasterizer, with eight layers, eight clip levels, the 13 Porter-Duff operators and nine separable blend modes in premultiplied RGBA8, and streams each finished tile to writeback while the next one is composed. It is hardened once as a flat ASAP7 block at 1,188 MHz (841.7 ps) with six SRAM macros (four `fakeram_256x128` color banks and two `fakeram7_256x32` clip banks) and placed four times in the GPU.

![Placed comp_slice](runs/04-placement-two-lanes.png)

**Status: not signed off.** The RTL, testbench, reference model, protocol models, constraints and the flow through placement are in place. Clock tree synthesis, routing, GDS, the hand-off views and a full sign-off run have not been run yet. Each figure below names the run that made it; the function figures come from commit 1cb8c78, and the placement figures from the run recorded in runs/04-placement-two-lanes.rst (RTL of commit 0ccb3b6, flow of commit 22e630b).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact to the reference model | every tile beat | 12 of 12 bench runs pass, `signoff --only lock,design,bench` passes | `make bench`, `signoff run --only lock,design,bench`, commit 1cb8c78 |
| Fill throughput | at least 1.0 pixel per lane per cycle | 1.0000 at LANES = 2 and at LANES = 4 | bench `+case=workload`, `make bench-lanes4` |
| Bank read to write-back latency | odd, at most 9 cycles | 9 cycles by construction (E0 to E9) | lane unit test, bench |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | passes, 5 survivors explained in the specification | `signoff --only mutants` |
| Size | about 50,000 cells | 55,168 cells at synthesis with LANES = 2 (84,876 at LANES = 4), 53,722 placed | runs/01-first-synthesis.rst, runs/04-placement-two-lanes.rst |
| Setup at SS, placed | WNS no worse than -42 ps at placement (5% of the period) | +11.0 ps WNS, 0 TNS, ideal clock | runs/04-placement-two-lanes.rst |
| SLVT share | at most 35% of cells | 14.7% of 53,722 placed cells | runs/04-placement-two-lanes.rst |
| Outline | 2:1 rectangle at 54% starting utilization | die 227.88 x 113.94 um, 54.0% at floorplan, 57% placed | runs/04-placement-two-lanes.rst, `make check-floorplan` |
| Scan | 24 chains of at most 600 flops | 24 chains of 287 to 290 flops, all 6,957 scan flops stitched | runs/04-placement-two-lanes.rst, `make check-floorplan` |
| Slice registers in their regions | all, through routing and ECO | all 2,680 inside on the placed database; not yet checked on a routed one | `make check-slices` |
| Clock insertion delay | at most 350 ps at SS | not run (no clock tree yet) | |
| Hold at SS and FF | no violation | not run (no clock tree yet) | |
| Signal layers | M1 to M7 | not run (no routing yet) | |
| Static IR drop | at most 3% per rail | not run | |
| DRC and LVS | no class of error beyond a stock block's | not run | |

The block is flat, so sign-off's timing is its flat timing.

## What is closed and what is open

Closed: the specification and interface description (doc/), the design review table, the bit-exact Python reference model and its case generator, two Murphi models of context ownership and of the bank pipeline, the RTL at LANES = 2 and 4, the self-checking testbench with its reset runs, coverage and mutants, the constraints of both modes, and the flow through synthesis, floorplan, power grid, scan swap, slice regions, global placement with scan stitching and detailed placement.

Open, each listed in signoff/pending with its figure: placed setup timing, clock tree synthesis, hold repair, routing, GDS, the hand-off views (`make handoff`), a full `make signoff` run and the project's own post-route scripts (scan shift simulation, four-state reset simulation, slice containment on the routed database, insertion delay, clock-tree slew).

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, sby with z3, KLayout, Python 3, and rumur for the Murphi models (Debian package `rumur`, installed by `make model-install`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks (about 21 minutes on 15 cores from a clean checkout) (the test command of .ci/run): unit tests, `make bench-lanes4`, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator at the chosen LANES = 2 |
| `make unit` | the model self-test, the exhaustive multiplier test and its sby proof, the blend lane test |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | the Murphi models (outside CI, about three minutes) |
| `make synth`, `floorplan`, `pdn`, `scan`, `slices`, `gpl`, `place` | the flow stages, each saving a database under build/flow |
| `make check-floorplan`, `make check-slices` | the project's floorplan and slice checks on a database |

The documents are in doc/: the specification (doc/specification.rst), the port and register behaviour (doc/interface.rst), the design review table, the model checking results and the integration notes. runs/ holds the table of runs and a record of each run that decided something.
