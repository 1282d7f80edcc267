Clean run and full sign-off
===========================

This run rebuilt the block in a fresh build folder from the RTL of commit 0ccb3b6 and the flow of commit b357cb4 (synthesis, then every stage from the floorplan to GDS on 8 threads), and then ran ``make signoff SIGNOFF_RECORD=--record``. It carries the fixes of the first route: the clip banks one row apart, a free track beside ``clk``, chains that end on a flop named with a synchronous clear, repair of slew in the ECO, and a clock buffer of its own for each SRAM clock pin. The stages from the floorplan to GDS took 2 hours 18 minutes of wall time while other runs shared the machine, 54 minutes of it in detailed routing.

.. image:: 07-clean-run-sign-off.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS before, after (ps)
     - Hold before, after (ps)
     - Result
   * - After the tree (placement parasitics)
     - -8.1, -13.8
     - -61.0, +8.3
     - 2,239 hold buffers
   * - Global route
     - -13.8, +9.4
     - +4.6 at the end
     - no overflow, 18.9% of the resources, 439,874 um
   * - Detailed route
     -
     -
     - 0 violations, 352,620 um, 571,446 vias
   * - ECO (extracted)
     - -1.4, no repair needed
     - -0.8, +5.3
     - 9 slew misses (worst 381.9 ps) mended by 3 resized cells and 12 buffers, 1 hold buffer, 6 SRAM clock buffers, 59 nets rerouted

Sign-off
--------

The sign-off command ran every check in both modes at SS, TT and FF in 22 minutes and wrote runs/signoff.csv::

    SIGNOFF FAIL comp_slice (not signed off): 25 passed; failed: slack; open: ir, drc
    fail hold/func/FF: -0.005112 ns (at least 0), u_clip_p0.ce_q$_SDFF_PN0_/QN to u_clip_p0.clip_bank.u_sram.u_macro/ce_in; 2 of 14556 endpoints miss
    fail drop/VDD: 4.069 % (at most 3), 28.5 mV at u_color_c0_p1.color_bank.u_sram.u_macro (151.484, 44.064)
    fail rule/M6.W.2: 100 of 'Max. vertical width of M6 : 640nm' at (72.85, 94.56) in comp_slice
    fail rule/V7.M7.EN.1: 13 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Setup passed with +2.6 ps at SS, and routing, LVS, equivalence, the RTL comparison, gate-level simulation of every bench run, power (66.1 mW), clocks (port skew 19 ps), electrical, crossings and structure passed. The hold miss appeared in the ECO: the new SRAM clock buffer moved the clip bank's clock, and the hold repair that followed saw the new nets without extracted wires. The DRC and IR misses come from the power grid: the M5 to M8 via stacks leave M6 pads 1.6 um tall and V7 cuts without M7 enclosure, and the M6 straps over the bank row reach the M8 mesh only beside the row. The slack and DRC rows in signoff/pending were written before this run from the first route's figures and were not yet there for the hold miss, so the verdict is FAIL and not OPEN.

The own checks ran after the sign-off command with ``make signoff-own``, because the recipe of ``make signoff`` stopped at the command's exit status (fixed since). They were run on the same final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through the 24 chains
     - pass, every chain shows its pattern after exactly its length (134 s)
   * - Four-state reset
     - fail, ``scan_out[11]`` unknown after reset
   * - Slice containment
     - pass, 2,680 of 2,680 slice registers inside their regions
   * - Floorplan and scan targets
     - pass, after the check learned to read routed wires (it had stopped on the first routed database)
   * - Insertion delay at SS, extracted
     - pass, flops 259.2 to 334.9 ps, clock gates 125.2 to 152.7 ps, SRAM clock pins 271.0 to 300.0 ps
   * - SLVT share
     - pass, 13.9% of 57,877 cells

Chain 11 ends on ``lanes[1].u_lane.e2_diff_c1[5]``. Its name carries Yosys's ``$_SDFF_``, but its synchronous clear is a data condition and not the reset, so the stitch's rule is too weak. The other 23 chains end on flops that the reset clears.

Not run on this database: a second ECO round on the extracted ECO database, and any change of the grid. Both need the flow to run again, and the grid change reruns every stage from the power grid on.
