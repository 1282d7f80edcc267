Release 1.2 build
=================

This run laid out the block again from the RTL with screen and exclusion mended and ECO 1's change folded in, and signed it off. It ran in the working checkout's build folder on 8 threads, not from a clean clone, so it is the trial build of release 1.2 and not its release run. The first build (flow inputs of commit 02112ab with the RTL mend of 8c0b56a) failed sign-off on the clock slew of one flop and on the die area. The fix (8cf44f4) changed the clock tree and floorplan stages, and the second build ran from the floorplan on. Its fingerprints were committed (6f290a9), and ``make signoff SIGNOFF_RECORD=--record`` then gave SIGNOFF PASS with 29 checks and every own check passing, and wrote runs/signoff.csv. ``make handoff`` wrote the views from the same database.

.. image:: 15-release-1.2.png

Cause and fix
-------------

The specification's B table gave screen as (P (+) Q) (-) X and exclusion as (P (+) Q) (-) s2(X), evaluated from left to right with saturation at each step. P + Q was therefore clipped at 255 before X was taken off, and every screen or exclusion whose P + Q passed 255 came out far too dark: opaque grey 200 screened over grey 200 gave 98 where W3C Compositing and Blending gives 243, and exclusion gave 0 for 86. The reference model, the lane test's vectors and ``comp_lane``'s ``blend`` all followed the table, so the testbench agreed with the RTL. The table now reads (P (-) X) (+) Q and (P (-) X) (+) (Q (-) X). For premultiplied words P and Q are never below X, so both differences are exact and the results equal P + Q - X and P + Q - 2X clipped at 255. The other seven mix rows were checked against W3C's formulas in premultiplied form and are unchanged.

Two new tests fail on the old formulas. The model's self-test has a pixel whose R channel is the 200-over-200 case and whose G and B channels have P + Q of 340 (240 and 100 each way), and ``+case=modes`` ends with four new tiles: the 200-over-200 program by screen and by exclusion (tiles 0x0340 and 0x0341), and opaque pairs whose P + Q is 254, 255, 256 or 257 in every channel (0x0342 and 0x0343). On a copy of the RTL with the old two lines of ``blend``, and with the old model:

.. code-block:: text

      FAIL mix 2 with P + Q over 255: got (98, 161, 161, 255), expected (243, 246, 246, 255)
      FAIL mix 8 with P + Q over 255: got (0, 67, 67, 255), expected (86, 152, 152, 255)
    model self-test: FAIL (2 checks)

    ERROR cycle 147902: modes beat 4128 (tile 64, beat 0 of the tile): expected ... index 0340 data fff3f3f3fff3f3f3fff3f3f3fff3f3f3, got ... index 0340 data ff626262ff626262ff626262ff626262
    ERROR cycle 148288: modes beat 4192 (tile 65, beat 0 of the tile): expected ... index 0341 data ff565656ff565656ff565656ff565656, got ... index 0341 data ff000000ff000000ff000000ff000000

    lane_tb: TOP_WAIT 2 FAIL, 470 errors in 20652 color and 1404 coverage checks
    lane_tb: TOP_WAIT 4 FAIL, 564 errors in 20402 color and 734 coverage checks

The modes run stops at ten errors, the first of them in older tiles of the case whose expected beats the corrected model changed; run with ``+max_errors=100000`` it gave 289 errors at two and at four lanes, 64 in each new tile. After the mend every one of these passes, ``make bench`` passes 12 of 12 runs and ``make bench-lanes4`` 2 of 2, and the ``+case=modes`` run passes at four lanes too.

A change inside the blend pipeline of every lane touches the cones of the lanes' slice registers, so the block was laid out again by the full flow rather than by a functional ECO on a routed database of release 1.1. A full run also gives a database that the flow rebuilds from committed sources, with no ECO stage on top. ECO 1's patches were folded into the sources first, so the RTL, the testbench and the workload case now hold release 1.1's schedule without a patch, and the flow builds 1.1's function with the mend from synthesis. ECO 1's make rules, stages and sign-off configuration stay in the tree outside the build and CI, and run at commit 5d433a8.

First build
-----------

The first build of the mended RTL ran from synthesis to GDS in 1 hour 30 minutes on 8 threads (01:36 to 03:06 UTC), with no global-route overflow and no router violation left, and ended with +9.9 ps of setup at SS and +6.1 ps of hold at FF in the flow's own timing. Its sign-off failed on three checks, while the other 27 passed (setup +9.9 ps and hold +6.1 ps with OCV, IR drop, DRC, LVS, equivalence, the bench and gate-level runs among them):

.. code-block:: text

    FAIL  clocks       8 of 10 items passed, 631 s
            fail slew/func/TT: 62.741 ps (at most 60), u_bank_seq.lane_input[0].split.hold_word[21]$_DFF_P_/CLK; 1 of 6962 pins over
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2/max: 26088 (at most 25970)
    FAIL  record       12 of 16 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_short_tile_pixels_per_lane_cycle, bench_tile_start_to_fill_edges
    SIGNOFF FAIL comp_slice (not signed off): 27 passed; failed: clocks, goals, record; not applicable: frozen, antenna, levels, faults

The flop with the slow clock edge was one of two that the tree builder had left on branch nets of the H-tree, among the leaf buffers. ``hold_word[21]`` hung on ``clknet_4_0_0_clk_regs`` with nine leaf buffers and a dummy load, on a net 60 um wide, 24 um from the nearest leaf buffer. The clock stage now moves every flop that it finds on a net that also drives tree buffers to the nearest leaf net under the same gate. Both moved flops then take a leaf's insertion delay, and their branch nets, which no longer drive a flop, get the trunk's spacing rule like every other branch.

The die was one row taller than the outline goal of the specification, because the floorplan sized a 2:1 die for 54% starting utilization from the synthesized area, and the mended RTL with ECO 1's change synthesizes to 6,974.2 um2, one row more than release 1.0's netlist. The outline is frozen at RTL freeze, since the top places the block by its outline and pins, so the floorplan now keeps its 406 rows (227.88 x 113.94 um) and reports the utilization that this netlist gives there, 54.2%. The record check failed on figures that move with a new layout; the second sign-off was run with ``--record``, which wrote runs/signoff.csv.

Second build
------------

The second build ran from the floorplan to the GDS in 1 hour 40 minutes (03:25 to 05:05 UTC), 29 minutes of it in detailed routing and 35 in two ECO rounds. The floorplan kept the frozen outline, and the clock stage moved one flop that the builder had left on a branch of a context's gated subtree:

.. code-block:: text

    floorplan: 407 rows at the starting utilization, 406 rows in the frozen outline
    floorplan: die 227.880 x 113.940 um, core 223.560 x 109.620 um, 406 rows
    floorplan: utilization 54.2%
    cts: 356 leaf nets, 1 flops on branch nets
    cts: u_stack_ctrl.snapshot0\[98\]$_SDFFE_PN0P_ clock moved from clknet_2_2__leaf_u_stack_ctrl.ctx0_clock to clknet_leaf_29_u_stack_ctrl.ctx0_clock, driver 12.4 um away
    eco: route.odb extracted: setup -1.0 ps at SS, hold 23.6 ps at SS and -3.5 ps at FF, 3 slew, capacitance or fanout violations
    eco: eco_1.odb extracted: setup 6.8 ps at SS, hold 23.6 ps at SS and 4.8 ps at FF, 0 slew, capacitance or fanout violations
    eco: eco_2.odb extracted: setup 6.8 ps at SS, hold 23.6 ps at SS and 7.4 ps at FF, 0 slew, capacitance or fanout violations
    eco: round 3 meets the targets, eco.odb written

Global routing had no overflow, and detailed routing and both ECO routes ended with no violation. The worst setup paths run from ``lanes[0].u_lane.e1_word_c3[2]`` into the second stage of the lane's products and lose 39.8 ps to skew between the lane's leaves, as the worst paths of release 1.0 did. Sign-off, on 8 threads, took 16 minutes and the own checks 4:

.. code-block:: text

    PASS  rebuilt      14 of 14 items passed, 0 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  clocks       10 of 10 items passed, 465 s
    PASS  drc          3 of 3 items passed, 840 s
            note: 23099 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 935 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS comp_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: bench_cycles=19178 bench_fill_pixels_per_lane_cycle=1 bench_short_tile_pixels_per_lane_cycle=1 bench_tile_start_to_fill_edges=1 synth_cells=55306 die_area_um2=25965 core_area_um2=24507 cell_area_um2=7998.6 wire_length_um=3.5927e+05 power_mw=64.48 period_ns=0.8417 setup_slack_ns=0.006814 hold_slack_ns=0.007418 timed_endpoints=36434 exceptions=1 excepted_endpoints=0
    insertion: flop   6962 sinks,  274.6 to  345.1 ps
    insertion: latest 345.1 ps at u_stack_ctrl.snapshot1\[1\]$_SDFFE_PN0P_/CLK, limit 350 ps
    PASS: all 2680 slice registers inside their regions
    scan shift: PASS, every chain shows its pattern after exactly its length
    reset: PASS, 29 control outputs known from the third edge of reset to 100 edges after it
    own checks: all passed

Before and after
----------------

Run 14's figures are those of ECO 1 on release 1.0's rebuilt database (release 1.1.1, not released), and run 10's those of release 1.0. Timing is sign-off's, extracted, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 10 (1.0)
     - Run 14 (1.1.1)
     - Run 15 (1.2)
   * - Setup at SS
     - +7.8 ps
     - +6.6 ps
     - +6.8 ps
   * - Hold at SS, TT, FF
     - +24.7, +14.2, +7.4 ps
     - +22.3, +12.5, +6.9 ps
     - +23.6, +15.7, +7.4 ps
   * - Clock insertion at SS, flops
     - 263.2 to 318.6 ps
     - 267.9 to 320.7 ps
     - 274.6 to 345.1 ps
   * - Clock slew at TT, port skew at SS
     - 31.9 ps, 25.8 ps
     - 31.9 ps, 25.2 ps
     - 31.9 ps, 26.0 ps
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.44%
     - 1.31%, 1.43%
     - 1.31%, 1.43%
   * - DRC markers in the sign-off draw
     - 23,718 in 17 stock classes
     - 24,558 in 17 stock classes
     - 23,099 in 16 stock classes
   * - Power on the workload
     - 66.1 mW (shorter workload)
     - 64.2 mW
     - 64.5 mW
   * - Cells at synthesis, final, cell area
     - 54,508, 57,992, 7,828.9 um2
     - 54,062, 58,921, 7,919.7 um2
     - 55,306, 60,031, 7,998.6 um2
   * - SLVT share
     - 13.9%
     - 14.3%
     - 12.7%
   * - Wire length
     - 353,354 um
     - 374,700 um
     - 359,271 um
   * - First fill after TILE_START, short tiles
     - 2 edges, 0.9846
     - 1 edge, 1.0000
     - 1 edge, 1.0000
   * - Coverage, mutants
     - 100%, 99.7%; 90%, 90%
     - 100%, 99.8%; 90%, 90%
     - 100%, 99.5%; 90%, 90%

The synthesized netlist is 1,244 cells larger than ECO 1's, and the new branch coverage misses the saturation of ``s2``, which only exclusion could reach before the mend and which no premultiplied word reaches now.

Hand-off
--------

``make handoff`` wrote the views from the final database in 29 minutes, beside the sign-off, and every check passed (hand-off guide, section Release runs). The abstract has release 1.1's bytes, so the pins, the outline and the blockages are unchanged, and every other view is new. The manifest is committed as signoff/fingerprints/handoff/comp_slice_manifest.txt. The four fault targets failed on their bad inputs as they must, ``make handoff-repeat-check`` passed against the committed manifest, and ``make fingerprint-check`` against the committed fingerprints, which trivially hold for the build that wrote them. The budgets count from ``u_drain.spare0[83]`` at SS, 19.0 ps from the mean arrival of 273.1 ps either way, and from ``u_bank_seq.lane_input[0].mode_q[5]`` at FF, 11.4 ps from 167.5 ps:

.. code-block:: text

    handoff: budgets of comp_slice_func.sdc at SS count from u_drain.spare0[83]$_DFFE_PP_/CLK, clock arrival 254.080 ps early, 292.147 ps late
    handoff: budgets of comp_slice_func.sdc at FF count from u_bank_seq.lane_input[0].mode_q[5]$_DFF_P_/CLK, clock arrival 156.117 ps early, 178.855 ps late
    check_handoff: PASS
    handoff: views in build/handoff from build/flow/final/comp_slice.odb, listed in build/handoff/comp_slice_manifest.txt

What failed or went unchecked
-----------------------------

- This run is a trial build in the working checkout. No release run has rebuilt it from a clean clone, and no second build has shown that the new clock stage and floorplan repeat; the committed fingerprints are this build's own. ``signoff run --release`` passed on this database (SIGNOFF PASS, 30 checks, the record among them), beside the seeded DRC draws, but it is not a release run.
- The first build failed sign-off, as described above. Its database is gone, and its figures are quoted from its sign-off log.
- Clock insertion at SS reaches 345.1 ps, 4.9 ps inside the limit, where release 1.1's latest flop had 320.7 ps. The latest flop is ``u_stack_ctrl.snapshot1[1]``, a register of context 1; the cause of the 24 ps rise was not traced.
- The range of clock arrival at each kind of sink was measured at SS only; the integration notes give the FF mean and the models' FF tree path instead.
- DRC: the sign-off draw and three seeded draws (``signoff run signoff/comp_slice.toml --only drc --seed 1`` to ``3``, on 2 threads each, beside the sign-off, the hand-off and the release check) all passed, with 23,099 to 25,588 markers in 15 to 18 rule classes that stock blocks also break and none in another. ``scripts/drc_windows.py`` counts 138 of the die's 276 windows reached by the four draws, and the other 138 have not been checked with the DRC deck on this GDS.
- The branch coverage misses the saturation of ``s2`` in ``comp_lane`` and one branch of ``comp_stack_ctrl`` (line 497), 403 of 405 branches.
- The three testbench runs that fail under default arguments, and the testbench's tighter stall sum at four lanes, are listed in the README. They were found by running the testbench with its defaults while the new tests were written, not by a listed run.

CI (``.ci/run`` with an empty HOME, on a fresh clone) passed at 1bcb487 and at 2da0a38, 8 steps each in about 20 minutes; the later commits change documents, run records and committed figures only.
