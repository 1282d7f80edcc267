Release run 1.1
===============

This run built release 1.1 from a clean clone of main into a new, empty build folder on 8 threads. It started at commit 95448c4 and ran ``make signoff``, which rebuilt release 1.0's database from synthesis, signed it off with signoff/comp_slice.toml, ran the own checks on it, and then ran ECO 1 end to end through make for the first time: the patched copy of the sources, its synthesis, the cones, the ECO stage, its repair stage and swap step, the final stage and the GDS, followed by signoff/comp_slice_eco1.toml and the own checks on the ECO database. While the ECO stage ran, the clone was fast-forwarded to commit 95aa426, which changes only the [frozen] exceptions of signoff/comp_slice_eco1.toml (see Release 1.0 rebuilt). No stage reads that file.

The ECO database failed sign-off on slew at SS. Commit 3a2f6f8 changed the repair stage and the swap step (see ECO 1), the clone was fast-forwarded to it, and ``make eco1-gds`` ran those two steps again with the final stage and the GDS. The ECO's sign-off, its own checks, ``make handoff`` and ``signoff run signoff/comp_slice_eco1.toml --release`` then ran at 3a2f6f8, side by side with 6, 6 and 4 threads. No file that the 1.0 stages, the synthesis of the patched RTL, the cones or the ECO stage read differs between 95448c4 and 3a2f6f8, so every database is what 3a2f6f8 builds from this run's rebuild of 1.0.

The 1.0 flow took 2 hours 16 minutes to its GDS (41 minutes of detailed routing and 50 minutes for two ECO rounds), and its sign-off and own checks 21 minutes. ECO 1 took 61 minutes from the patched copy to its first GDS (27 minutes for the ECO stage and 24 for its repair stage, mostly detailed routing) and 36 minutes from 3a2f6f8 to the second. Sign-off, the release check and the hand-off, side by side, took 41 minutes. A CI run of 95aa426 shared the machine at low priority during the first pass of the ECO's repair stage.

.. image:: 12-release-1.1.png

The picture is written from the ECO's final DEF by flow/scripts/picture.py, with the ECO's cells (named ``eco1_*``) in magenta.

Release 1.0 rebuilt
-------------------

The rebuild of release 1.0 is not run 10's database. The post-CTS stage again did not repeat bit for bit: four hold buffers came out with another orientation than in run 10 (``hold5790``, ``hold6188``, ``hold6190`` and ``hold8746``), which was all that differed in the post-CTS database. In run 10 two such flips left the global route unchanged. Here the moved pins changed the global route, it took nine extra iterations against overflow where run 10's took five, its repair added other buffers, and every later stage differed. The flow's ECO rounds needed two repair rounds (542 and 16 nets) where run 10 needed one (317 nets).

.. code-block:: text

    eco: route.odb extracted: setup 4.5 ps at SS, hold 19.1 ps at SS and 4.0 ps at FF, 33 slew, capacitance or fanout violations
    eco: 542 nets rerouted
    eco: 0 routing violations left in eco_1_violations.rpt
    eco: eco_1.odb extracted: setup 1.9 ps at SS, hold 19.1 ps at SS and 5.9 ps at FF, 1 slew, capacitance or fanout violations
    eco: 16 nets rerouted
    eco: 0 routing violations left in eco_2_violations.rpt
    eco: eco_2.odb extracted: setup 7.1 ps at SS, hold 19.1 ps at SS and 6.1 ps at FF, 0 slew, capacitance or fanout violations
    eco: eco_2.odb meets the targets

Of the 62,802 cells other than fill in run 10's final database, 790 are not in this one at the same place, orientation and master, and 689 of this run's 62,701 are not in run 10's. The rebuilt database signs off with signoff/comp_slice.toml, and its figures lie within 2% of run 10's record (the record check, 16 of 16 items), but its setup and hold margins are smaller:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 182 s
    PASS  ir           2 of 2 items passed, 717 s
    PASS  drc          3 of 3 items passed, 980 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=7823.4 wire_length_um=3.5492e+05 power_mw=66.094 period_ns=0.8417 setup_slack_ns=0.007084 hold_slack_ns=0.006147 timed_endpoints=36419 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS comp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: release 1.0: sign-off command exit 0, own checks exit 0, 1267 s

The own checks passed on it (2,680 slice registers in their regions, 6,957 scan flops on 24 chains that shift, 29 control outputs known after reset, every clock sink within 350 ps at SS with the latest at 317.0 ps, SLVT 14.0% of 57,891 cells).

ECO 1 therefore started from this database, as ``make signoff`` builds it, and not from run 10's, which is the database of the delivered release 1.0. Release 1.1 differs from release 1.0 in these 790 and 689 cells and in the routing that followed, besides the ECO's own change. The ECO stage swept 155 gates here against 156 on run 10's database: the released cones held the repair buffer ``rebuffer9018`` in this database, where run 10's held ``hold9178`` and ``rebuffer9014``. The [frozen] exceptions named the run 10 buffers, so the frozen check would have failed on the removed ``rebuffer9018``. Commit 95aa426 names the buffers of this database, with a comment that a rebuild can name others.

ECO 1
-----

The make chain ran every step of ECO 1 without a stop. The patched RTL's synthesis gave 54,062 cells in sign-off's count, as in run 11, and the cones of the 54 changed registers held the same 1,057 cells. On this run's 1.0 database the ECO stage swept 155 released gates, placed the cones with every released cell locked, repaired their setup with 21 new cells and rerouted 1,567 nets without a router violation. The repair stage extracted the routed patch in its own session and found one released register, ``u_bank_seq.pipe_group[1]``, slowed by a new load, as in run 11. It buffered that load, rerouted 10 nets without a violation and put the fill back. The swap step found no failing path.

.. code-block:: text

    eco: comp_slice.odb has 140192 cells
    eco: patch has 1057 cells and 54 register inputs
    eco: 1057 cells added, 155 cells swept
    eco: placed: setup -179.2 ps at SS, hold -0.4 ps at SS and -54.1 ps at FF
    eco: repairs added 21 cells
    eco: repaired: setup 7.5 ps at SS, hold -0.4 ps at SS and -54.1 ps at FF
    eco: 1567 nets rerouted
    eco: 0 routing violations left in eco_violations.rpt
    eco_repair: routed and extracted: setup -27.4 ps at SS, hold 19.1 ps at SS and 7.1 ps at FF
    eco_repair: u_bank_seq.pipe_group\[1\]$_DFF_P_ gets a buffer for its 1 new loads (released path to u_bank_seq.lane_input\[0\].color_bit_q$_DFF_P_ at -27.4 ps)
    eco_repair: 3 cells added or resized
    eco_repair: 10 nets rerouted
    eco_repair: 0 routing violations left in eco_repair_violations.rpt
    eco_vt: 0 cells swapped; setup 2.2 ps at SS, hold 19.1 ps at SS and 7.1 ps at FF

signoff/comp_slice_eco1.toml then gave SIGNOFF FAIL on this database, with 29 checks passed (the [frozen] table with the exceptions of 95aa426 among them) and one failed:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 213 s
            fail slew/func/SS: 5 pins over; worst u_stack_ctrl.snapshot0[90]$_SDFFE_PN0P_/SI 0.3663 ns (at most 0.32), eco1_654/A 0.3588 ns (at most 0.32)
            fail slew/shift/SS: 5 pins over; worst u_stack_ctrl.snapshot0[90]$_SDFFE_PN0P_/SI 0.3663 ns (at most 0.32), eco1_654/A 0.3588 ns (at most 0.32)
    SIGNOFF FAIL comp_slice_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
    signoff: ECO 1: build exit 0, sign-off command exit 2, own checks exit 0, 5072 s

The five pins are all on one released net, ``_00489_``, which the scan flop ``u_stack_ctrl.layer_mode[5][10]`` (SDFHx1, output QN) drives to two gates beside it and to the scan input of ``u_stack_ctrl.snapshot0[90]`` 118 um away. The ECO gave it one new load (``eco1_654``, 5 um from the driver), so the ECO stage destroyed its wire and routed it again as a whole. The new route came back longer: the net's extracted capacitance rose from 20.8 to 25.4 fF and its resistance from 1.9 to 2.6 kohm, and the slew at the far scan input from 300.7 ps on the 1.0 database to 366.3 ps. Neither the ECO stage nor its repair stage checked slew or capacitance on released nets, and the swap step wrote its database without a check of its own.

Commit 3a2f6f8 fixed both. The repair stage now lists the slew and capacitance violations on its extraction, and a released net with new loads that breaks a limit gets a BUFx4 at its driver for every load more than 20 um away, since the resizer cannot buffer a released net. The swap step stops on a missed setup or hold target or on any slew, capacitance or fanout violation. On this run's first filled database it stopped as intended:

.. code-block:: text

    eco_vt: 0 cells swapped; setup 2.2 ps at SS, hold 19.1 ps at SS and 7.1 ps at FF, 5 slew, capacitance or fanout violations
    ERROR: the ECO misses the targets (setup 0 ps at SS, hold 5 ps at SS and FF, no violation)

The clone was fast-forwarded to 3a2f6f8, and ``make eco1-gds`` ran the repair stage, the swap step, the final stage and the GDS again on the kept database of the ECO stage, whose inputs had not changed. The repair stage took 30 minutes, most of it in detailed routing:

.. code-block:: text

    eco_repair: routed and extracted: setup -27.4 ps at SS, hold 19.1 ps at SS and 7.1 ps at FF
    eco_repair: 5 slew or capacitance violations, 1 on released nets with new loads
    eco_repair: u_bank_seq.pipe_group\[1\]$_DFF_P_ gets a buffer for its 1 new loads (released path to u_bank_seq.lane_input\[0\].color_bit_q$_DFF_P_ at -27.4 ps)
    eco_repair: released net _00489_ gets a buffer for its 1 loads more than 20 um from its driver
    eco_repair: 4 cells added or resized
    eco_repair: 12 nets rerouted
    eco_repair: 0 routing violations left in eco_repair_violations.rpt
    eco_repair: 1346 fill cells under new cells dropped, 76145 put back
    eco_vt: pass 1, worst setup 2.2 ps at SS
    eco_vt: 0 cells swapped; setup 2.2 ps at SS, hold 19.0 ps at SS and 7.0 ps at FF, 0 slew, capacitance or fanout violations

The worst setup path of the final stage is the buffered released path, with +2.2 ps at SS, 4.5 ps less than in run 11:

.. code-block:: text

    slack stages    cell    wire wire%  launch capture   skew  startpoint -> endpoint
      2.2     13   689.1    97.0  12.3   281.1   247.8  -33.2  u_bank_seq.pipe_group[1]$_DFF_P_/QN -> u_bank_seq.lane_input[0].color_bit_q$_DFF_P_/D
      2.6     16   742.3    29.3   3.8   272.5   254.7  -17.8  u_bank_seq.act_group[1]$_DFF_P_/QN -> u_color_c1_p1.ce_q$_SDFF_PN0_/D
      5.2     13   743.2    27.2   3.5   275.3   237.2  -38.1  u_stack_ctrl.layer_top[2]$_SDFFE_PN0P_/QN -> u_bank_seq.act_group[3]$_DFF_P_/D

The first path is released logic whose register also drives a new load, now through the repair stage's buffer. It stood at -27.4 ps before the buffer. The repair stage may change only the new logic and its buffers, so the path keeps +2.2 ps.

Sign-off
--------

``make eco1-signoff-tool`` and ``eco1-signoff-own`` ran on the new database. The first start of the sign-off stopped at once, because it and the own checks ran make's content stamp of the patched sources side by side (``mv: cannot stat 'build/eco1/stamps/src.sum.new'``). It was started again once the own checks had ended and gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt, levels and faults not applicable). The [frozen] table held ports, pins, pin order, outline, clock tree, placement and logic against this run's 1.0 database, with only the 54 changed registers and the 155 swept gates excepted, and every name of the exceptions matched a change. ``equiv`` proved the ECO database against the patched RTL's netlist and ``rtl`` against the patched RTL.

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 360 s
    PASS  frozen       8 of 8 items passed, 382 s
    PASS  ir           2 of 2 items passed, 1098 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=54062 ... cell_area_um2=7914.1 wire_length_um=3.762e+05 power_mw=64.165 period_ns=0.8417 setup_slack_ns=0.00222 hold_slack_ns=0.00704 timed_endpoints=36419 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS comp_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report (build/signoff/eco1/report.json) gives these items, here as name and text:

.. code-block:: text

    goals/cells_added: 1081 (at most 1163)
    goals/cells_removed: 155 (at most 599)
    goals/cells_moved: 0 (at most 0)
    goals/nets_rerouted: 1913 (at most 2509)
    goals/bench_tile_start_to_fill_edges: 1 (at most 1)
    goals/bench_short_tile_pixels_per_lane_cycle: 1 (at least 1)
    frozen/listed: 0 frozen.except names that match no change
    ir/drop/VDD: 1.3131 % (at most 3), 9.19 mV at u_clip_p0.clip_bank.u_sram.u_macro (106.024, 23.328)
    ir/drop/VSS: 1.4259 % (at most 3), 9.98 mV at u_clip_p0.clip_bank.u_sram.u_macro (106.024, 22.944)

The record check compared the run with run 11's rows of runs/signoff.csv and found all 18 figures within 2%, so the file was not written again. The own checks passed on the ECO database:

.. code-block:: text

    scan shift: PASS, every chain shows its pattern after exactly its length
    reset: PASS, 29 control outputs known from the third edge of reset to 100 edges after it
    PASS: all 2680 slice registers inside their regions
    PASS: 6957 of 6957 scan flops on chains
    PASS: every one of 6969 clock sinks within 350.0 ps at SS
    LVT 12004, RVT 38431, SLVT 8382 (14.3% of cells)

Against run 10
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.0)
     - Run 12, 1.0 rebuilt
     - Run 12, ECO 1 (release 1.1)
   * - Setup at SS, ``func`` (sign-off)
     - +7.8 ps
     - +7.1 ps
     - +2.2 ps
   * - Hold at SS, TT, FF (sign-off)
     - +24.7, +14.2, +7.4 ps
     - +19.1, +13.8, +6.1 ps
     - +19.1, +12.6, +7.0 ps
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.44%
     - 1.32%, 1.44%
     - 1.31%, 1.43%
   * - DRC in the 56 windows drawn
     - 23,718 markers in 17 stock rule classes
     - 23,775 markers in 17 stock rule classes
     - 24,584 markers in the same 17 stock rule classes
   * - Power on the workload
     - 66.1 mW
     - 66.1 mW
     - 64.2 mW, on the longer workload of the patched testbench
   * - Cells, cell area (final)
     - 57,992, 7,828.9 um2
     - 57,891, 7,823.4 um2
     - 58,817, 7,914.1 um2
   * - SLVT share
     - 13.9%
     - 14.0%
     - 14.3%
   * - Insertion at SS, flops
     - 263.2 to 318.6 ps
     - 262.9 to 317.0 ps
     - 267.7 to 319.6 ps
   * - Clock slew, port skew
     - 31.9 ps, 25.8 ps
     - 32.6 ps, 25.9 ps
     - 32.6 ps, 25.5 ps
   * - ``tile_start_to_fill_edges``
     - 2 (patched testbench on the 1.0 RTL)
     - 2 (as run 10)
     - 1
   * - ``short_tile_pixels_per_lane_cycle``
     - 0.9846 (patched testbench on the 1.0 RTL)
     - 0.9846 (as run 10)
     - 1.0000

The bench figures of the 1.0 columns come from ``make eco1-bench-fault`` and the patched testbench on the 1.0 RTL (run 11), since the 1.0 sign-off's testbench does not print them. The clock tree's cells, places and sinks are those of the 1.0 rebuild (the frozen check's clock_tree item), yet its insertion delay rose by up to 4.8 ps at the flops and the SRAMs; the rerouted nets and the new cells near the tree were not traced as the cause.

Hand-off
--------

``make handoff`` ran at 3a2f6f8 on the ECO database after the own checks and passed in 37 minutes. The manifest is in doc/release.rst, and doc/handoff.rst gives the checks' lines and the figures for the top. The models now carry the block's OCV in their setup and hold arcs, and the model check held every setup and hold check within 1 ps of the derated block:

.. code-block:: text

    check_handoff: PASS
    check_handoff_timing: PASS, func_ss worst slack and 426 ports within 1.0 ps of the block timing (largest difference 0.001 ps)
    check_handoff_models: PASS, func_ss clock-to-output of 173 outputs within 1.0 ps of the block, and 912 setup and hold checks of 228 inputs no more than 1.0 ps looser than the derated block
    handoff_derates: SS func: summary, the model leaves out up to +0.0 ps of setup (pix_data[28]), +0.0 ps of hold (pix_data[120]), +29.4 ps on the latest output (tile_valid) and +22.1 ps on the earliest output (pix_ready)
    handoff: budgets of comp_slice_func.sdc at SS count from u_stack_ctrl.written1[119]$_SDFF_PN0_/CLK, clock arrival 251.790 ps early, 292.505 ps late
    handoff: budgets of comp_slice_func.sdc at FF count from u_stack_ctrl.counter_overflow[26]$_SDFFE_PP0P_/CLK, clock arrival 159.409 ps early, 182.900 ps late
    PASS: comp_slice_func_ss.lib gives the insertion delay on clk (217.80109 to 276.68484 ps)
    PASS: comp_slice_func_ff.lib gives the insertion delay on clk (142.15689 to 190.62694 ps)

The SDC step printed a mean clock arrival of 272.2 ps at SS and 171.2 ps at FF, so the budgets count from 20.3 ps after the mean for setup and 20.4 ps before it for hold at SS (11.7 ps and 11.8 ps at FF). The least output hold slack in the release check is 47.2 ps at FF (``output_hold/func/FF``, ``tile_data[69]``).

Release check
-------------

``signoff run signoff/comp_slice_eco1.toml --release`` ran at 3a2f6f8 with its own output folder, beside the ECO's sign-off and the hand-off, in 27 minutes. Its report gives the verdict PASS with ``release`` true and nothing open, and the same figures as the ECO's sign-off:

.. code-block:: text

    PASS  frozen       8 of 8 items passed, 297 s
    PASS  electrical   13 of 13 items passed, 344 s
    PASS  drc          3 of 3 items passed, 1512 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS comp_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The port groups' worst slack in the ECO database (build/signoff/release_eco1/timing/func/SS and FF/sta.tsv) is +64.5 ps of setup at SS (``cmd_ready``, 75.5 ps on the 1.0 rebuild) and +10.4 ps of hold at FF (``cmd_data[1]``) for ``cmd_``, +78.1 and +12.9 ps for ``pix_``, and +57.8 and +11.9 ps for ``tile_``.

What failed or went unchecked
-----------------------------

- The release run did not go through in one pass. Its ECO database first failed sign-off on slew, and the [frozen] exceptions had to be renewed for the rebuilt 1.0 database. Both fixes are above, and the stages that they changed were run again in the same build folder, so no single clean run of 3a2f6f8 from synthesis to sign-off has been made.
- The 1.0 database that this run rebuilt is not run 10's (see Release 1.0 rebuilt), and release 1.1 rests on the rebuild. Whether another rebuild repeats this one was not tried, and the cause of the post-CTS stage's flips was not traced further than the flipped orientations (the stage ends with ``detailed_placement`` and ``optimize_mirroring``).
- DRC: the sign-off draw reached 14 of the 42 windows that hold ECO cells (703 of the 1,081 added cells lie in the other 28). Three further draws of the same GDS (``signoff run signoff/comp_slice_eco1.toml --only drc --seed 1`` to ``3``, each with its own output folder, beside the hand-off) each passed, with 25,799, 26,172 and 25,027 markers in 16 to 17 rule classes that stock blocks also break and none in another class. ``scripts/eco_drc_windows.py`` over the four draws counts 37 of the 42 windows reached. The five left, holding 47 of the 1,081 added cells, are (1,6), (1,7), (1,8), (6,5) and (9,6), counted as column and row from the die's lower left corner. They have not been checked with the DRC deck.

  .. code-block:: text

      eco_drc_windows: 1081 added cells in 42 of 276 windows
      eco_drc_windows: 37 of 42 windows with added cells drawn; 5 not drawn, holding 47 of 1081 added cells

- The ECO's make targets share the content stamp of the patched sources, so two of them cannot start side by side (the first start of the ECO's sign-off stopped for that reason).
- The hand-off's checks were not run on faulty inputs again for these views (``make handoff-check-fault``, ``handoff-lvs-fault``, ``handoff-models-fault`` and ``handoff-ocv-fault``).
- No top-level tool has read the views, and the plan's M6 trunk is not built.
