ECO 1 trial on release 1.0's database
=====================================

This run applied ECO 1 (a tile's first command active one edge after its TILE_START) to run 10's final database in the release build folder, on 8 threads, to build and judge the ECO stage before the release run of 1.1. It is not that release run: the build folder was not new, the ECO stage's scripts changed between its passes, and the later passes were started by hand on the kept databases of the earlier ones, so make's own chain did not run them in one go. The patched RTL was synthesized with the frozen settings at commit fb56f22 (54,061 cells against 54,507 for 1.0, and 6,962 flops against 6,959, because synthesis copied the three bits of ``u_stack_ctrl.layer_top``). Both syntheses repeated exactly when run again.

.. image:: 11-eco1-trial.png

The picture is written from the ECO's final DEF by flow/scripts/picture.py, with the ECO's 1,059 cells named ``eco1_*`` in magenta. They run from the sequencer above the clip banks down across the lanes, because the new cones read the sequencer's pipeline registers and the command queue's entries where they stand.

Passes
------

The cones of the 54 changed registers (``u_bank_seq.act_*``, ``u_bank_seq.clear_*``, ``u_stack_ctrl.op_valid``) hold 1,057 cells of the patched netlist and reach 436 released register outputs. Their old cones in run 10's database hold 599 cells, of which 156 drove nothing once the new cones were in and were swept.

- First pass (fb56f22): the cones were placed with every released cell locked and routed without a violation, but the final stage timed setup at -189.4 ps at SS on 54 endpoints, all of them the active-operation registers. The cones come from synthesis unsized and unbuffered (a path of 17 cells took 901 ps). The stage had timed them at +87 ps before routing, because it read run 10's SPEF over the placement estimate, and nets that the SPEF did not name lost their estimated wires.
- Second pass (8654c90): the stage times from the placement estimate alone and repairs setup with 20 ps in hand, resizing only the new cells and buffering only the new nets (24 buffers, 188 cells resized). It estimated +13.6 ps, and the extraction gave -21.0 ps. The worst path was now a released one: ``u_bank_seq.pipe_group[1]`` to the lane's written-bit register lost 41.6 ps to a single new load far away (the register's output went from 2.9 to 7.5 fF).
- Repair stage (8a86e37): the routed patch is extracted in a session of its own and timed. A released register whose released paths fail gets a buffer in front of its new loads (``pipe_group[1]`` and ``act_group[1]``), and the new logic is repaired again and rerouted (5 cells, 11 nets). A first attempt that extracted in the same session sent the router to 1,683,970 violations in its first iteration, because extraction drops the router's patches from the database in memory, as the flow's own ECO rounds already note. It was stopped. With the extraction split off the route was clean, and setup came to -4.2 ps at SS on five paths from ``u_bank_seq.act_group[5]`` to ``u_bank_seq.act_mode``.
- Swap step (3411223): two new cells on those paths were swapped from RVT to SLVT (``eco1_325`` XOR2x2, ``eco1_404`` OA211x2). A swap keeps the footprint and pins, so no wire moved. Setup came to +6.7 ps.

.. code-block:: text

    eco: patch has 1057 cells and 54 register inputs
    eco: 1057 cells added, 156 cells swept
    eco: placed: setup -179.3 ps at SS, hold 1.2 ps at SS and -46.7 ps at FF
    eco: repairs added 24 cells
    eco: repaired: setup 13.6 ps at SS, hold 1.2 ps at SS and -46.7 ps at FF
    eco: 1570 nets rerouted
    eco: 0 routing violations left in eco_violations.rpt
    eco_repair: routed and extracted: setup -21.0 ps at SS, hold 22.7 ps at SS and 7.1 ps at FF
    eco_repair: 11 nets rerouted
    eco_repair: 0 routing violations left in eco_repair_violations.rpt
    eco_repair: 1353 fill cells under new cells dropped, 76165 put back
    eco_vt: 2 cells swapped; setup 6.7 ps at SS, hold 22.7 ps at SS and 7.1 ps at FF

The placement estimate's hold figures are not comparable with the extraction's, because the estimate of the clock nets moves hold by up to 50 ps, so hold is judged only after routing.

Sign-off
--------

``signoff run signoff/comp_slice_eco1.toml`` then gave SIGNOFF FAIL only because runs/signoff.csv had no row for the ECO's configuration (every other check passed). It was run again with ``--record`` at 3411223 on the same files and gave SIGNOFF PASS; that run wrote the ECO's 16 rows into runs/signoff.csv beside release 1.0's. ``equiv`` proved the ECO database against the patched RTL's netlist, and ``rtl`` against the patched RTL (16 of 21,816 compare points, the never-written ``u_stack_ctrl.layer_mode[0]``, rest on random cycles). The [frozen] table held ports, pins, pin order, outline, clock tree, placement and logic against run 10's final database, with only the 54 changed registers and the 156 swept gates excepted.

.. code-block:: text

    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 156 changes
            note: logic: frozen.except allows 54 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        9 of 9 items passed
    goals cells_added 1085 (at most 1163), cells_removed 156 (at most 599), cells_moved 0 (at most 0), nets_rerouted 1895 (at most 2509)
    goals bench_tile_start_to_fill_edges 1 (at most 1), bench_short_tile_pixels_per_lane_cycle 1 (at least 1)
    ir drop/VDD 1.3134 % (at most 3), 9.19 mV at u_clip_p0.clip_bank.u_sram.u_macro (106.024, 23.328)
    ir drop/VSS 1.4263 % (at most 3), 9.98 mV at u_clip_p0.clip_bank.u_sram.u_macro (106.024, 22.944)
    SIGNOFF PASS comp_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks ran on the ECO database by hand, with the commands of ``make eco1-signoff-own``:

.. code-block:: text

    scan shift: PASS, every chain shows its pattern after exactly its length
    reset: PASS, 29 control outputs known from the third edge of reset to 100 edges after it
    PASS: all 2680 slice registers inside their regions
    PASS: 6957 of 6957 scan flops on chains
    PASS: every one of 6969 clock sinks within 350.0 ps at SS
    LVT 12002, RVT 38522, SLVT 8397 (14.3% of cells)

Against run 10
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (release 1.0)
     - Run 11 (ECO 1)
   * - Setup at SS, ``func`` (sign-off)
     - +7.8 ps
     - +6.7 ps
   * - Hold at SS, TT, FF (sign-off)
     - +24.7, +14.2, +7.4 ps
     - +22.7, +12.8, +7.1 ps
   * - Static IR drop, VDD and VSS
     - 1.32%, 1.44%
     - 1.31%, 1.43%
   * - DRC in the 56 windows drawn
     - 23,718 markers, all of stock rule classes
     - 24,510 markers, all of stock rule classes
   * - Power on the workload
     - 66.1 mW
     - 64.2 mW, on the longer workload of the patched testbench
   * - Cells, cell area (final)
     - 57,992, 7,828.9 um2
     - 58,921, 7,919.8 um2
   * - Insertion at SS, flops
     - 263.2 to 318.6 ps
     - 267.6 to 320.7 ps
   * - ``tile_start_to_fill_edges``
     - 2 (patched testbench on the 1.0 RTL)
     - 1
   * - ``short_tile_pixels_per_lane_cycle``
     - 0.9846 (patched testbench on the 1.0 RTL)
     - 1.0000

The worst setup path at sign-off is now a lane path (``lanes[1].u_lane.e1_word_c3[2]`` to ``e2_m_t_c2[13]``), and the worst hold path is the one of run 10. The clock tree's cells, places and sinks did not change (the frozen check's clock_tree item), yet its insertion delay moved by up to 4.4 ps; whether through rerouted clock wires or new coupling was not traced.

What failed or went unchecked
-----------------------------

- The first pass missed setup by 189.4 ps, the second by 21.0 ps, and the repair stage alone by 4.2 ps; each fix is above. The stages' scripts changed between the passes, and the repair stage and the swap step were started by hand on the databases kept from the pass before, so this run shows what each step does, not that ``make`` runs them end to end. That is for the release run of 1.1.
- DRC: the sign-off draw reached 13 of the 41 windows that hold ECO cells (windows about 9.9 by 9.5 um, counted as column and row from the die's lower left corner). Three further draws of the same GDS (``signoff run signoff/comp_slice_eco1.toml --only drc --seed 1`` to ``3``) each passed, and ``scripts/eco_drc_windows.py`` over the four draws counts 36 of the 41 reached. The five left, holding 46 of the 1,085 added cells, are (1,6), (1,7), (1,8), (6,5) and (9,6). They have not been checked with the DRC deck.

.. code-block:: text

    eco_drc_windows: 1085 added cells in 41 of 276 windows
    eco_drc_windows: 36 of 41 windows with added cells drawn; 5 not drawn, holding 46 of 1085 added cells

- ``make handoff`` was not run on the ECO database, so no view of 1.1 exists yet.
- The placement estimate read 20 to 40 ps faster than the extraction on the ECO's paths after the repairs, so the stage's figures before routing are only a guide.
