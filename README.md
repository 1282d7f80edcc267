# Whipbird-COMP compositor slice

`comp_slice` is the clip-and-blend layer-stack compositor of one slice of a vector UI GPU. It composites one 16x16 tile at a time from 64-bit commands and four-pixel beats from the rasterizer, with eight layers, eight clip levels, the 13 Porter-Duff operators and nine separable blend modes in premultiplied RGBA8, and streams each finished tile to writeback while the next one is composed. It is hardened once as a flat ASAP7 block at 1,188 MHz (841.7 ps) with six SRAM macros (four `fakeram_256x128` color banks and two `fakeram7_256x32` clip banks) and placed four times in the GPU.

![Routed comp_slice of run 15, the build of release 1.2: SRAM banks in dark grey, lane 0 and lane 1 slice registers in red and blue, clock buffers in black](runs/15-release-1.2.png)

**Status: release 1.2 built and signed off (SIGNOFF PASS, every own check passing) by run 15 (flow inputs of commit 8cf44f4, sign-off at 6f290a9); its release run from a clean clone has not run yet, so release 1.1 remains the released version.** Release 1.2 corrects screen and exclusion to the W3C formulas, (P (-) X) (+) Q and (P (-) X) (+) (Q (-) X), where releases 1.0 and 1.1 clipped P + Q at 255 before taking X off and gave far too dark a result whenever P + Q passed 255 (opaque grey 200 screened over grey 200 gave 98 for 243). It keeps release 1.1's function otherwise, its ports and its schedule: ECO 1's change, which 1.1 applied as a functional ECO, is now part of the RTL and the testbench. Release 1.2 is a new layout by the full flow on the frozen outline, so every view differs from 1.1's and a top takes them all again as one set. doc/release.rst describes the change, run 15's views and their SHA-256. Figures below come from run 15 (runs/15-release-1.2.rst) unless the row names another source.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact to the reference model | every tile beat | 12 of 12 bench runs pass, among them `+case=modes` with screen and exclusion where P + Q passes 255; every run passes on the synthesized and the final netlist (gatesim, 24 of 24 items) | run 15 (bench, gatesim) |
| Fill throughput | at least 1.0 pixel per lane per cycle | 1.0000 at LANES = 2 (and at LANES = 4 in `make bench-lanes4`) | run 15 (goals) |
| First fill after TILE_START | the cycle after TILE_START (DR-05), at most 1 edge | 1 edge (2 in release 1.0) | run 15 (goals) |
| Stream of one-fill full tiles | at least the 1.0 pixel per lane per cycle that the specification derives for the schedule | 1.0000 (0.9846 in release 1.0) | run 15 (goals) |
| Bank read to write-back latency | odd, at most 9 cycles | 9 cycles by construction (E0 to E9) | lane unit test, bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches (403 of 405) | run 15 (coverage) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 90% (27 of 30) and 90% (18 of 20) | run 15 (mutants) |
| Size | about 50,000 cells | 55,306 cells at synthesis, 60,031 in the final database (7,998.6 um2) | run 15 |
| Setup at SS, extracted | no violation | +6.8 ps | run 15 (slack) |
| Hold at SS and FF, extracted | no violation, 5 ps kept inside the block | +23.6 ps at SS, +15.7 ps at TT, +7.4 ps at FF | run 15 (slack) |
| Clock insertion delay | at most 350 ps at SS to every sink | 274.6 to 345.1 ps at flops, 297.4 to 314.1 ps at SRAM clock pins, 117.1 to 118.5 ps at clock gates | run 15, `make check-insertion` |
| Clock slew and port skew | 60 ps at TT; port registers within 30 ps of the mean | pass; clock slew 31.9 ps, port skew 26.0 ps at SS | run 15 (clocks) |
| Port budgets | input and output delay of 460 ps (`cmd_`), 380 ps (`pix_`) and 340 ps (`tile_`) from the mean clock arrival | worst setup slack at SS and hold slack at FF: `cmd_` +46.8 and +22.2 ps, `pix_` +132.0 and +24.8 ps, `tile_` +28.0 and +25.6 ps. Open: the constraints count the budgets from a register 19.0 ps (SS) and 11.4 ps (FF) after the mean for setup and as much before it for hold, so writeback is left 321.0 ps of its 340 ps at SS | run 15 (hand-off SDC step and block timing) |
| SLVT share | at most 35% of cells | 12.7% of 60,031 cells | run 15, `make check-vt` |
| Outline | 2:1 rectangle at 54% starting utilization | die 227.88 x 113.94 um (25,965 um2), frozen at RTL freeze; 54.2% at floorplan with this netlist, 59.0% final | run 15 (goals), `make check-floorplan` |
| Scan | 24 chains of at most 600 flops | 24 chains of 288 to 291 flops, all 6,960 scan flops shift correctly | run 15, `make check-floorplan`, `make scan-shift` |
| Known outputs after reset | no control output unknown | 29 of 29 known | run 15, `make reset-four-state` |
| Slice registers in their regions | all, through routing and ECO | 2,680 of 2,680 in the final database | run 15, `make check-slices` |
| Signal layers | M1 to M7 | no signal wire above M7; routing clean | run 15 (routing) |
| Static IR drop | at most 3% per rail | 1.31% VDD, 1.43% VSS, at the clip bank `u_clip_p0` | run 15 (ir) |
| DRC and LVS | no class of error beyond a stock block's | 23,099 markers in the 56 windows drawn, all in 16 of the rule classes that stock blocks also break, none in another class; three seeded draws of the same GDS pass too (24,056 to 25,588 markers in 15 to 18 stock classes), and the four draws together reach 138 of the 276 windows; LVS passes | run 15 (drc, lvs), seeded draws in run 15's record |
| Power | reported | 64.5 mW on the workload, the specification's 14.4 mW of macro power included | run 15 (power) |
| Hand-off views | GDS, abstract, netlist, constraints | GDS, LEF, latest and earliest Liberty with the block's OCV in the setup and hold arcs and SDC of both modes at SS and FF, netlist, LVS netlist, SPEF, scan description and manifest, from run 15's final database; the pin, stand-alone timing (0.001 ps at every port), model (every output within 0.001 ps, every setup and hold check within 1 ps of the derated block) and LVS netlist checks pass, and the four fault targets fail on their bad inputs | run 15, `make handoff` |

The block is flat, so sign-off's timing is its flat timing. SRAM timing and power rest on the fakeram's typical-only views and are estimates.

## What is closed and what is open

Closed: releases 1.0 and 1.1 (doc/release.rst); the specification, interface description, design review table, hand-off guide and integration notes; the reference model, case generator and Murphi models; the RTL, which now holds release 1.1's schedule and the corrected screen and exclusion, with its testbench, coverage and mutants; constraints of both modes; the flow from synthesis through floorplan (on the frozen outline), grid, scan, slice placement, placement, clock tree, repair, global and detailed routing, ECO rounds, fill and GDS, with a content stamp and a fingerprint for each stage, and with detailed routing and the ECO stopping on any violation that the router reports; the build of release 1.2 (run 15), signed off with SIGNOFF PASS and every own check passing; the hand-off views with an LVS netlist and timing models that carry the block's OCV (`make handoff`); and the own checks, each seen to fail once on a bad input. signoff/pending is empty.

Open, with figures in doc/release.rst:

- Release 1.2 is not released. Its views come from run 15, a build in a working checkout whose flow stages ran from commit 8cf44f4 and whose fingerprints and manifest are committed. `signoff run --release` passes on run 15's database (30 checks), but a release run (`scripts/release_run.sh` from a clean clone into an empty build folder) must still repeat the build bit for bit. The flow repeated every stage from global routing on in runs 13 and 14, but no second build of this RTL and flow has been made.
- Clock insertion at SS reaches 345.1 ps at `u_stack_ctrl.snapshot1[1]`, 4.9 ps inside the 350 ps limit, where release 1.1 had 320.7 ps. The clock tree is OpenROAD's H-tree, not the planned M6 trunk with M7 drops (the specification, section Clock tree, gives the reason), and the worst setup paths lose about 40 ps to skew between the lanes' leaves, more than the plan's 30 ps.
- DRC is judged by the sign-off command on 56 of the die's 276 windows. On run 15's GDS the sign-off draw and three seeded draws, all passing, reach 138 of the 276 windows; the other 138 have not been checked with the DRC deck on this GDS.
- The testbench fails three cases under its default arguments (no `+gap`, `tile_ready` always high), which no run of tb/runs.json uses. `+case=modes`, `+case=clip` and `+case=overflow` fail its check that a first fill after a wait for a context was measured, because with those arguments they hold no such wait. `+case=overflow` also fails its stall check at tile 0x0404, where it counts no open layer after 267 pushes and 256 pops that leave six, so it allows 4 stated cycles for an END_TILE that pops for 1,537. Both are faults of the testbench's bookkeeping, and in those runs no tile beat differed from the model. The testbench also holds pixel stalls to a tighter sum than the stated cycles of the specification at four lanes (specification, section Testbench).
- The saturation branch of `s2` in `comp_lane` is the one uncovered branch of the lane (99.5% of branches). It needs a colour channel above its alpha, which no premultiplied word has and no case generates.
- The fix of the post-CTS stage's repeat rests on `optimize_mirroring` repeating on a database read back from disk, as it did in every run made; OpenROAD's source was not read. The .odb files' bytes differ between builds from global routing on, so the manifest names the database by its DEF fingerprint. The final stage's own SPEF, which is not a view, keeps its date.
- No top-level tool has read the views, and no top has placed the block in either orientation. The SRAM timing and power are estimates from typical-only views.
- The port budgets count from a register whose clock arrives 19.0 ps after the mean at SS (11.4 ps at FF) for setup and as much before it for hold. Writeback is therefore left 321.0 ps of its 340 ps, and outputs may change 19.0 ps before the mean. Run 15's output slack covers the gap (at least 46.8 ps of setup at SS and 53.2 ps of hold at FF), but no check holds a later database to it.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, sby with z3, KLayout, Python 3, and rumur for the Murphi models (Debian package `rumur`, installed by `make model-install`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command of .ci/run, about 20 minutes on 15 cores from a clean checkout): unit tests, the routing stages' stop on violations (`make route-check-fault`), the fingerprint comparison's stop at the first stage that differs (`make fingerprint-fault`), `make bench-lanes4`, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator at the chosen LANES = 2 |
| `make unit` | the model self-test, the exhaustive multiplier test and its sby proof, the blend lane test |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | the three Murphi models (outside CI, about five minutes); `make model-faults` shows each broken copy failing |
| `make synth`, `floorplan`, `pdn`, `scan`, `slices`, `gpl`, `place`, `cts`, `postcts`, `grt`, `drt`, `eco`, `final`, `gds` | the flow stages, each saving a database under build/flow and its fingerprint under build/flow/fingerprints; a stage reruns when its inputs' content changes |
| `make fingerprint-check` | every stage's fingerprint against the release build's in signoff/fingerprints/flow, stopping at the first stage that differs; sign-off's `rebuilt` check compares the same files |
| `make handoff-repeat-check` | the hand-off manifest against the release build's |
| `scripts/release_run.sh CLONE BUILD` | a release run: a clean clone of HEAD into CLONE with an empty build folder, `make signoff`, then `make handoff` beside `signoff run --release` on 4 threads each, the hand-off's fault targets and the two comparisons above, each with its own log |
| `make signoff` | the flow to GDS, every check of the sign-off command with signoff/comp_slice.toml, then the own checks on the final database |
| `make handoff` | GDS, LEF, the latest and the earliest Liberty and the SDC of each mode at SS and FF, netlist, LVS netlist, SPEF, scan description and manifest of the final database into build/handoff/, with the pin, stand-alone timing, model and LVS netlist checks (about 35 minutes) |
| `make handoff-derates`, `make ir-estimate` | the block's OCV at each input, which the models' setup and hold arcs now carry, and the static drop estimated at the macros' Liberty power and at the specification's |
| `make check-floorplan`, `check-slices`, `check-insertion`, `check-vt`, `scan-shift`, `reset-four-state` | the own checks; each `-fault` target shows its check failing on a bad input, as do `route-check-fault`, `handoff-check-fault`, `handoff-lvs-fault` and `handoff-models-fault` |

ECO 1 (release 1.1) was a functional ECO on release 1.0's routed database. Its change is now part of the RTL and the testbench, so the build no longer applies it. Its patches, make rules, stages and sign-off configuration stay in the tree outside the build and CI (eco/eco1, flow/scripts/eco_cones.tcl, eco_cone_count.tcl, eco_functional.tcl, eco_functional_repair.tcl, eco_functional_vt.tcl, eco_released.tcl, eco_released_slack.tcl, scripts/eco_drc_windows.py, signoff/comp_slice_eco1.toml, signoff/fingerprints/eco1), and they run at commit 5d433a8, whose Makefile includes eco/eco1/eco1.mk.

The documents are in doc/: the specification (doc/specification.rst), the port and register behaviour (doc/interface.rst), the design review table, the model checking results and the integration notes. runs/ holds the table of runs and a record of each run that decided something.
