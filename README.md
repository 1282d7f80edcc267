# Whipbird-COMP compositor slice

`comp_slice` is the clip-and-blend layer-stack compositor of one slice of a vector UI GPU. It composites one 16x16 tile at a time from 64-bit commands and four-pixel beats from the rasterizer, with eight layers, eight clip levels, the 13 Porter-Duff operators and nine separable blend modes in premultiplied RGBA8, and streams each finished tile to writeback while the next one is composed. It is hardened once as a flat ASAP7 block at 1,188 MHz (841.7 ps) with six SRAM macros (four `fakeram_256x128` color banks and two `fakeram7_256x32` clip banks) and placed four times in the GPU.

![Routed comp_slice of the release run of 1.1.1 (run 14): SRAM banks in dark grey, lane 0 and lane 1 slice registers in red and blue, clock buffers in black, ECO 1 cells in magenta](runs/14-release-1.1.1.png)

**Status: release 1.1, signed off and released; release 1.1.1 built and signed off, not yet released.** Release 1.1 is release 1.0 with ECO 1, which makes a tile's first command active one edge after its TILE_START (two in 1.0) and removes the bubble after a one-cycle operation, as patches in eco/eco1 applied to a copy of the frozen sources and as a script that copies the changed registers' cones into 1.0's routed database. It is built from commit 3a2f6f8 by run 12 (runs/12-release-1.1.rst), and doc/release.rst is the release note for 1.1 and 1.0, with the views' SHA-256 and the open items. Figures below come from run 14's ECO database, the release run of 1.1.1, unless the row names another source.

Release 1.1's database cannot be rebuilt: in run 12 the post-CTS stage mirrored four hold buffers the other way than in run 10, and release 1.1 is ECO 1 on that one rebuild of 1.0. The place and post-CTS stages now mirror in a session that reads their database from disk, every stage writes a fingerprint of its database, the GDS and the hand-off SPEF carry no date, the ECO stage starts only from the committed release database, and the `rebuilt` check of both sign-off configurations compares the final fingerprints with the committed ones of the trial build (run 13). The fixed flow rebuilds release 1.0's delivered database from global routing on, and release 1.1.1 is ECO 1 on it. Its release run, run 14 (runs/14-release-1.1.1.rst), one clean clone of commit 4030ad2, gave SIGNOFF PASS for both configurations with their `rebuilt` items and for both `--release` checks, and every stage's fingerprint and every view's SHA-256 equalled the trial's. Its hand-off repeat check failed all the same, because the manifest also named the database by the SHA-256 of its .odb file, whose bytes do not repeat from global routing on (a few hundred bytes differ, among them the pin access pattern numbers of some instances, while every instance, net, wire and pin repeats). The manifest now names the database by its fingerprint, and the release run must run again from a clean clone before 1.1.1 is released. 1.1.1 has 1.1's function and pins, and a top will take all of its views as one set.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bit-exact to the reference model | every tile beat | 12 of 12 bench runs of the patched testbench pass on the patched RTL; every run passes on the synthesized and the final netlist (gatesim, 24 of 24 items) | run 14 (bench, gatesim) |
| Fill throughput | at least 1.0 pixel per lane per cycle | 1.0000 at LANES = 2 (and at LANES = 4 in `make bench-lanes4`) | run 14 (goals) |
| First fill after TILE_START | the cycle after TILE_START (DR-05), at most 1 edge | 1 edge with ECO 1 (2 on the 1.0 RTL, where the patched testbench's check fails) | run 14 (goals), `make eco1-bench-fault` |
| Stream of one-fill full tiles | at least the 1.0 pixel per lane per cycle that the specification derives for the new schedule | 1.0000 with ECO 1 (0.9846 on the 1.0 RTL) | run 14 (goals) |
| Bank read to write-back latency | odd, at most 9 cycles | 9 cycles by construction (E0 to E9) | lane unit test, bench |
| Coverage | 90% of lines and branches | 100% of lines, 99.8% of branches | run 14 (coverage) |
| Mutants | 85% of 30 and 70% of 20 in control logic | 90% and 90% | run 14 (mutants) |
| Size | about 50,000 cells | 54,062 cells at synthesis of the patched RTL, 58,921 in the final database (7,919.7 um2) | run 14 |
| Setup at SS, extracted | no violation | +6.6 ps | run 14 (slack) |
| Hold at SS and FF, extracted | no violation, 5 ps kept inside the block | +22.3 ps at SS, +12.5 ps at TT, +6.9 ps at FF | run 14 (slack) |
| Clock insertion delay | at most 350 ps at SS to every sink | 267.9 to 320.7 ps at flops, 281.7 to 302.4 ps at SRAM clock pins, 135.0 to 138.9 ps at clock gates | run 14, `make check-insertion` |
| Clock slew and port skew | 60 ps at TT; port registers within 30 ps of the mean | pass; clock slew 31.9 ps, port skew 25.2 ps, clock skew 47.7 ps | run 14 (clocks) |
| Port budgets | input and output delay of 460 ps (`cmd_`), 380 ps (`pix_`) and 340 ps (`tile_`) from the mean clock arrival | worst setup slack at SS and hold slack at FF: `cmd_` +63.6 and +11.6 ps, `pix_` +81.4 and +8.0 ps, `tile_` +28.7 and +17.8 ps. Open: the constraints count the budgets from a register 18.9 ps (SS) and 11.8 ps (FF) after the mean for setup and as much before it for hold, so writeback is left 321.1 ps of its 340 ps at SS | run 14 (hand-off SDC step and block timing) |
| SLVT share | at most 35% of cells | 14.3% of 58,921 cells | run 14, `make check-vt` |
| Outline | 2:1 rectangle at 54% starting utilization | die 227.88 x 113.94 um (25,965 um2), 54.0% at floorplan, 58.7% final | run 14 (goals), `make check-floorplan` |
| Scan | 24 chains of at most 600 flops | 24 chains of 287 to 291 flops, all 6,957 scan flops shift correctly | run 14, `make check-floorplan`, `make scan-shift` |
| Known outputs after reset | no control output unknown | 29 of 29 known | run 14, `make reset-four-state` |
| Slice registers in their regions | all, through routing and ECO | 2,680 of 2,680 in the ECO database | run 14, `make check-slices` |
| Signal layers | M1 to M7 | no signal wire above M7; routing clean | run 14 (routing) |
| Static IR drop | at most 3% per rail | 1.31% VDD, 1.43% VSS, at the clip bank `u_clip_p0` | run 14 (ir) |
| DRC and LVS | no class of error beyond a stock block's | 24,558 markers in the 56 windows drawn, all in the 17 rule classes that stock blocks also break, none in another class; nine seeded draws of the same GDS pass too, and with the sign-off draw reach every window that holds an ECO cell and 182 of the 276; LVS passes | run 14 (drc, lvs), seeded draws in run 14's record |
| Power | reported | 64.2 mW on the patched testbench's workload (66.1 mW on release 1.0's shorter workload in runs 10 and 14), the specification's 14.4 mW of macro power included | run 14 (power) |
| Hand-off views | GDS, abstract, netlist, constraints | GDS, LEF, latest and earliest Liberty with the block's OCV in the setup and hold arcs and SDC of both modes at SS and FF, netlist, LVS netlist, SPEF, scan description and manifest, from run 14's ECO database, each equal in size and SHA-256 to the trial build's; the pin, stand-alone timing (0.001 ps at every port), model (every output within 0.001 ps, every setup and hold check within 1 ps of the derated block) and LVS netlist checks pass | run 14, `make handoff` |

The block is flat, so sign-off's timing is its flat timing. SRAM timing and power rest on the fakeram's typical-only views and are estimates.

## What is closed and what is open

Closed: releases 1.0 and 1.1 (doc/release.rst); the specification, interface description, design review table, hand-off guide and integration notes; the reference model, case generator and Murphi models; the RTL (frozen at release 1.0) with its testbench, coverage and mutants, and ECO 1's patches to both; constraints of both modes; the flow from synthesis through floorplan, grid, scan, slice placement, placement, clock tree, repair, global and detailed routing, ECO rounds, fill and GDS, with a content stamp and a fingerprint for each stage, and with detailed routing and the ECO stopping on any violation that the router reports; a rebuild that repeats the release build bit for bit (run 13: two clean builds with equal databases at every stage, and equal to release 1.0's from global routing on; run 14, the release run of 1.1.1: equal to them at every stage and in every view); ECO 1's stages on the routed 1.0 database, which start only from the committed release database and stop on any router violation and on any missed timing or slew target; the hand-off views with an LVS netlist and timing models that carry the block's OCV (`make handoff`); and the own checks, each seen to fail once on a bad input. signoff/pending is empty.

Open, with figures in doc/release.rst:

- Release 1.1.1 is not released. Its release run (run 14) passed every sign-off and release check and repeated every fingerprint and view, but failed the hand-off repeat check on the database's file checksum, which does not repeat; the check now compares the database's fingerprint, and the release run must be repeated from a clean clone. Release 1.1's database (run 12) cannot be rebuilt. Release 1.0's views were not written again from the rebuilt 1.0 database (`make handoff-1.0`), so they have not been compared with run 10's manifest.
- ECO 1's worst released path starts at `u_bank_seq.pipe_group[1]`, whose only output is a scan flop's QN and which drives one buffer for the new logic. That load takes the path from 18.5 to 10.7 ps at SS (flow timing without OCV; +10.7 ps at sign-off), more than the ECO's 5 ps margin. The ECO may not resize the register, and moving the load onto the register's own buffer tree failed the new paths by 63 ps (runs/13-repeatable-trial.rst).
- DRC is judged by the sign-off command on 56 of the die's 276 windows. On run 14's ECO GDS (trial A's bytes) the sign-off draw and nine seeded draws, all passing, reach all 41 windows that hold ECO cells and 182 of the 276 windows; the other 94 have not been checked with the DRC deck on this GDS.
- The fix of the post-CTS stage's repeat rests on `optimize_mirroring` repeating on a database read back from disk, as it did in every run made; OpenROAD's source was not read. The final stage's own SPEF, which is not a view, keeps its date.
- The clock tree is OpenROAD's H-tree, not the planned M6 trunk with M7 drops (the specification, section Clock tree, gives the reason). The worst 1.0 setup paths lose about 44 ps to skew inside lane 1's gated subtree, more than the plan's 30 ps.
- No top-level tool has read the views, and no top has placed the block in either orientation. The SRAM timing and power are estimates from typical-only views.
- The port budgets count from a register whose clock arrives 18.9 ps after the mean at SS (11.8 ps at FF) for setup and as much before it for hold. Writeback is therefore left 321.1 ps of its 340 ps, and outputs may change 18.9 ps before the mean. Run 14's output slack covers the gap, but no check holds a later database to it.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, sby with z3, KLayout, Python 3, and rumur for the Murphi models (Debian package `rumur`, installed by `make model-install`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks (the test command of .ci/run, about 25 minutes on 15 cores from a clean checkout): unit tests, the routing stages' stop on violations (`make route-check-fault`), the fingerprint comparison's stop at the first stage that differs (`make fingerprint-fault`), `make bench-lanes4`, `signoff run --only lock,design,bench,coverage,mutants`, the lock, design and bench checks of ECO 1 (`make eco1-function`), the flow through global placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator at the chosen LANES = 2 |
| `make unit` | the model self-test, the exhaustive multiplier test and its sby proof, the blend lane test |
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | the three Murphi models (outside CI, about five minutes); `make model-faults` shows each broken copy failing |
| `make synth`, `floorplan`, `pdn`, `scan`, `slices`, `gpl`, `place`, `cts`, `postcts`, `grt`, `drt`, `eco`, `final`, `gds` | the flow stages, each saving a database under build/flow and its fingerprint under build/flow/fingerprints; a stage reruns when its inputs' content changes |
| `make fingerprint-check`, `eco1-fingerprint-check` | every stage's fingerprint of the flow and of ECO 1 against the release build's in signoff/fingerprints, stopping at the first stage that differs; sign-off's `rebuilt` check compares the same files |
| `make eco1-start-check`, `handoff-repeat-check` | the ECO stage's own check that its start database is the committed release database, which names the first stage that differs; the hand-off manifest against the release build's |
| `scripts/release_run.sh CLONE BUILD` | a release run: a clean clone of HEAD into CLONE with an empty build folder, `make signoff`, then `make handoff` beside `signoff run --release` of both configurations on 4 threads each, the hand-off's fault targets and the three comparisons above, each with its own log |
| `make signoff` | the flow to GDS, every check of the sign-off command and the own checks on release 1.0's database (on 4 threads, beside ECO 1's stages, lines in build/signoff/release_1.0.log), ECO 1 applied to that database, and the same checks on the result with signoff/comp_slice_eco1.toml |
| `make eco1-src`, `eco1-synth`, `eco1`, `eco1-gds` | ECO 1 (release 1.1): the frozen sources copied to build/eco1/src with the patches of eco/eco1, the patched RTL synthesized with the frozen settings, the changed registers' fan-in cones copied into release 1.0's final database, placed, repaired and routed with every released cell locked, then filled, extracted and streamed out |
| `make eco1-bench`, `eco1-bench-fault` | the patched testbench on the patched RTL at both lane counts, and on the frozen RTL, where its first-fill check must fail |
| `make eco1-function`, `eco1-signoff-tool`, `eco1-signoff-own` | ECO 1's sign-off: the checks that need only the sources, every check of the sign-off command, and the own checks on the ECO database |
| `make handoff` | GDS, LEF, the latest and the earliest Liberty and the SDC of each mode at SS and FF, netlist, LVS netlist, SPEF, scan description and manifest of the ECO 1 database into build/handoff/, with the pin, stand-alone timing, model and LVS netlist checks (about 35 minutes); `make handoff-1.0` writes the views of the 1.0 database that `make` builds into build/handoff_1.0/, which match release 1.0's only where that build repeats run 10 |
| `make handoff-derates`, `make ir-estimate` | the block's OCV at each input, which the models' setup and hold arcs now carry, and the static drop estimated at the macros' Liberty power and at the specification's |
| `make check-floorplan`, `check-slices`, `check-insertion`, `check-vt`, `scan-shift`, `reset-four-state` | the own checks; each `-fault` target shows its check failing on a bad input, as do `route-check-fault`, `handoff-check-fault`, `handoff-lvs-fault` and `handoff-models-fault` |

The documents are in doc/: the specification (doc/specification.rst), the port and register behaviour (doc/interface.rst), the design review table, the model checking results and the integration notes. runs/ holds the table of runs and a record of each run that decided something.
