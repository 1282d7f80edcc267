# Whipbird-COMP compositor slice

`comp_slice` is the clip-and-blend layer-stack compositor of one slice of a vector UI GPU. It composites one 16x16 tile at a time from 64-bit commands and four-pixel beats from the rasterizer, with eight layers, eight clip levels, the 13 Porter-Duff operators and nine separable blend modes in premultiplied RGBA8, and streams each finished tile to writeback while the next one is composed. It is hardened once as a flat ASAP7 block at 1,188 MHz (841.7 ps) with six SRAM macros (four `fakeram_256x128` color banks and two `fakeram7_256x32` clip banks) and placed four times in the GPU.

![Routed comp_slice: SRAM banks in dark grey, lane 0 and lane 1 slice registers in red and blue, clock buffers in black](runs/10-release.png)

**Status: release 1.0, signed off and released.** Release 1.0 is built from commit 051fc62 (RTL frozen at 0ccb3b6) by run 10 (runs/10-release.rst), a clean clone into an empty build folder on 8 threads: `make signoff` gave SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable) and every own script passed, `make handoff` wrote the views with every check passing, and `signoff run --release` gave SIGNOFF PASS with nothing open. The run repeated every sign-off figure of run 09, the closure run. doc/release.rst is the release note, with the views' SHA-256 and the open items. Figures below come from run 10 unless the row names another source.

**ECO 1 (release 1.1): built and signed off in a trial, not released.** ECO 1 makes a tile's first command active one edge after its TILE_START and removes the bubble after a one-cycle operation, as patches in eco/eco1 applied to a copy of the frozen sources, with the changed registers' cones copied into release 1.0's routed database. In run 11 (runs/11-eco1-trial.rst), a trial on run 10's database at commits fb56f22 to 3411223, signoff/comp_slice_eco1.toml gave SIGNOFF PASS on the ECO database with 29 checks passed, the [frozen] table, equivalence with the patched RTL and the ECO's goals among them (setup +6.7 ps at SS, hold +7.1 ps at FF, 1,085 cells added, 156 removed, none moved), and the own checks passed on it. Its stages were started by hand between script changes, so it stands for the method, not for a release. The release run of 1.1 (a clean clone, `make signoff`, `make handoff` and `signoff run signoff/comp_slice_eco1.toml --release`) has not been made, so no 1.1 view has been delivered.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact to the reference model | every tile beat | 12 of 12 bench runs pass on the RTL; every run passes on the synthesized and the final netlist (gatesim, 24 of 24 items) | run 10 (bench, gatesim) |
| Fill throughput | at least 1.0 pixel per lane per cycle | 1.0000 at LANES = 2 (and at LANES = 4 in `make bench-lanes4`) | run 10 (goals) |
| First fill after TILE_START (ECO 1) | the cycle after TILE_START (DR-05), at most 1 edge | 1 edge with ECO 1 (2 on the 1.0 RTL, where the patched testbench's check fails) | run 11 (goals), `make eco1-bench-fault` |
| Stream of one-fill full tiles (ECO 1) | at least the 1.0 pixel per lane per cycle that the specification derives for the new schedule | 1.0000 with ECO 1 (0.9846 on the 1.0 RTL) | run 11 (goals) |
| Bank read to write-back latency | odd, at most 9 cycles | 9 cycles by construction (E0 to E9) | lane unit test, bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | run 10 (coverage) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 90% and 90% | run 10 (mutants) |
| Size | about 50,000 cells | 54,508 cells at synthesis, 57,992 in the final database (7,828.9 um2) | run 10 |
| Setup at SS, extracted | no violation | +7.8 ps | run 10 (slack) |
| Hold at SS and FF, extracted | no violation, 5 ps kept inside the block | +24.7 ps at SS, +14.2 ps at TT, +7.4 ps at FF | run 10 (slack) |
| Clock insertion delay | at most 350 ps at SS to every sink | 263.2 to 318.6 ps at flops, 277.4 to 300.1 ps at SRAM clock pins, 132.9 to 136.1 ps at clock gates | run 10, final stage's report and `make check-insertion` |
| Clock slew and port skew | 60 ps at TT; port registers within 30 ps of the mean | pass; clock slew 31.9 ps, port skew 25.8 ps, clock skew 50.1 ps | run 10 (clocks) |
| Port budgets | input and output delay of 460 ps (`cmd_`), 380 ps (`pix_`) and 340 ps (`tile_`) from the mean clock arrival | worst setup slack at SS and hold slack at FF: `cmd_` +75.9 and +11.1 ps, `pix_` +94.3 and +7.4 ps, `tile_` +28.2 and +16.7 ps. Open: the constraints count the budgets from a register 20.2 ps (SS) and 12.6 ps (FF) after the mean for setup and 20.1 ps and 12.5 ps before it for hold, so writeback is left 319.8 ps of its 340 ps at SS | run 10 (slack), hand-off SDC step |
| SLVT share | at most 35% of cells | 13.9% of 57,992 cells | run 10, `make check-vt` |
| Outline | 2:1 rectangle at 54% starting utilization | die 227.88 x 113.94 um (25,965 um2), 54.0% at floorplan, 58.3% final | run 10 (goals), `make check-floorplan` |
| Scan | 24 chains of at most 600 flops | 24 chains of 287 to 291 flops, all 6,957 scan flops shift correctly | run 10, `make check-floorplan`, `make scan-shift` |
| Known outputs after reset | no control output unknown | 29 of 29 known | run 10, `make reset-four-state` |
| Slice registers in their regions | all, through routing and ECO | 2,680 of 2,680 in the routed database | run 10, `make check-slices` |
| Signal layers | M1 to M7 | no signal wire above M7; routing clean | run 10 (routing) |
| Static IR drop | at most 3% per rail | 1.32% VDD, 1.44% VSS, at the clip bank `u_clip_p0` | run 10 (ir) |
| DRC and LVS | no class of error beyond a stock block's | 23,718 markers in the 56 windows drawn, all in the 17 rule classes that stock blocks also break, none in another class; LVS passes | run 10 (drc, lvs) |
| Power | reported | 66.1 mW on the workload: 51.7 mW from Liberty (31.6 mW of cells, 20.1 mW of macros) and the specification's 14.4 mW of macro power, which sign-off adds | run 10 (power), `make ir-estimate` |
| Hand-off views | GDS, abstract, netlist, constraints | GDS, LEF, latest and earliest Liberty and SDC of both modes at SS and FF, netlist, LVS netlist, SPEF, scan description and manifest, from run 10's database; the pin, stand-alone timing (0.001 ps at every port), model (0.001 ps at every output) and LVS netlist checks pass | run 10, `make handoff` |

The block is flat, so sign-off's timing is its flat timing. SRAM timing and power rest on the fakeram's typical-only views and are estimates.

## What is closed and what is open

Closed: release 1.0 (doc/release.rst); the specification, interface description, design review table, hand-off guide and integration notes; the reference model, case generator and Murphi models; the RTL (frozen) with its testbench, coverage and mutants; constraints of both modes; the flow from synthesis through floorplan, grid, scan, slice placement, placement, clock tree, repair, global and detailed routing, ECO rounds, fill and GDS, with a content stamp for each stage, and with detailed routing and the ECO stopping on any violation that the router reports; the hand-off views with an LVS netlist and earliest timing models (`make handoff`); and the own checks, each seen to fail once on a bad input. signoff/pending is empty.

Open, with figures in doc/release.rst:

- The clock tree is OpenROAD's H-tree, not the planned M6 trunk with M7 drops (the specification, section Clock tree, gives the reason). The worst setup paths lose about 44 ps to skew inside lane 1's gated subtree, more than the plan's 30 ps, and meet with +7.8 ps.
- DRC is judged by the sign-off command on 56 of the die's 276 windows. Twelve further draws with `--seed` found no rule beyond the stock classes and brought the windows checked to 186; the other 90 have not been checked.
- In release 1.0 a tile's first fill issues two edges after its TILE_START (DR-05 asks for the next cycle). ECO 1 brings it to one edge (`FIGURE tile_start_to_fill_edges 1`, 2 on the 1.0 RTL) and a stream of one-fill tiles to 1.0000 pixel per lane per cycle (0.9846 on 1.0), but release 1.1 has not been made.
- No top-level tool has read the views. Release 1.0's timing models leave the block's own OCV out of their setup and hold arcs (up to 30.1 ps of setup at SS), which the top adds as margin on its paths into the block; `make handoff` now writes models that carry it, checked on run 10's database but not delivered. The SRAM timing and power are estimates from typical-only views.
- ECO 1's trial checked 36 of the 41 DRC windows that hold its cells over its sign-off draw and three seeded draws, all passing; five windows with 46 of its 1,085 cells are unchecked (`scripts/eco_drc_windows.py`), its cells spread from the sequencer across the lanes, and its setup margin of +6.7 ps at SS was reached only after its own repair stage and two SLVT swaps.
- The port budgets count from a register whose clock arrives 20.2 ps after the mean at SS (12.6 ps at FF) for setup and 20.1 ps before it (12.5 ps) for hold. Writeback is therefore left 319.8 ps of its 340 ps, and outputs may change 20.1 ps before the mean. Run 10's output slack covers the gap, but no check holds a later database to it.
- The post-CTS stage is not bit-repeatable at 8 threads (two hold buffers flipped between runs 09 and 10); every database from global routing on was the same.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, sby with z3, KLayout, Python 3, and rumur for the Murphi models (Debian package `rumur`, installed by `make model-install`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command of .ci/run, about 25 minutes on 15 cores from a clean checkout): unit tests, the routing stages' stop on violations (`make route-check-fault`), `make bench-lanes4`, `signoff run --only lock,design,bench,coverage,mutants`, the lock, design and bench checks of ECO 1 (`make eco1-function`), the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator at the chosen LANES = 2 |
| `make unit` | the model self-test, the exhaustive multiplier test and its sby proof, the blend lane test |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | the three Murphi models (outside CI, about five minutes); `make model-faults` shows each broken copy failing |
| `make synth`, `floorplan`, `pdn`, `scan`, `slices`, `gpl`, `place`, `cts`, `postcts`, `grt`, `drt`, `eco`, `final`, `gds` | the flow stages, each saving a database under build/flow; a stage reruns when its inputs' content changes |
| `make signoff` | the flow to GDS, every check of the sign-off command and the own checks on release 1.0's database, then ECO 1 applied to that database and the same checks on the result with signoff/comp_slice_eco1.toml |
| `make eco1-src`, `eco1-synth`, `eco1`, `eco1-gds` | ECO 1 (release 1.1): the frozen sources copied to build/eco1/src with the patches of eco/eco1, the patched RTL synthesized with the frozen settings, the changed registers' fan-in cones copied into release 1.0's final database, placed, repaired and routed with every released cell locked, then filled, extracted and streamed out |
| `make eco1-bench`, `eco1-bench-fault` | the patched testbench on the patched RTL at both lane counts, and on the frozen RTL, where its first-fill check must fail |
| `make eco1-function`, `eco1-signoff-tool`, `eco1-signoff-own` | ECO 1's sign-off: the checks that need only the sources, every check of the sign-off command, and the own checks on the ECO database |
| `make handoff` | GDS, LEF, the latest and the earliest Liberty and the SDC of each mode at SS and FF, netlist, LVS netlist, SPEF, scan description and manifest of the ECO 1 database into build/handoff/, with the pin, stand-alone timing, model and LVS netlist checks (about 35 minutes); `make handoff-1.0` writes release 1.0's views into build/handoff_1.0/ |
| `make handoff-derates`, `make ir-estimate` | the block's OCV at each input, which the models' setup and hold arcs now carry, and the static drop estimated at the macros' Liberty power and at the specification's |
| `make check-floorplan`, `check-slices`, `check-insertion`, `check-vt`, `scan-shift`, `reset-four-state` | the own checks; each `-fault` target shows its check failing on a bad input, as do `route-check-fault`, `handoff-check-fault`, `handoff-lvs-fault` and `handoff-models-fault` |

The documents are in doc/: the specification (doc/specification.rst), the port and register behaviour (doc/interface.rst), the design review table, the model checking results and the integration notes. runs/ holds the table of runs and a record of each run that decided something.
