First route to GDS
==================

This run took the placed database of run 04 through the new stages: clock tree, timing repair after the tree, global routing with repair, detailed routing, the timing ECO on the extracted routed database, fill and GDS, all on 8 threads while other runs shared the machine. Its chains still ended on the east-most flop of each band, as run 04 stitched them. Timing is at SS for setup and at SS and FF for hold, with the functional SDC read again after the tree.

.. image:: 06-first-route.png

Clock tree
----------

The tree builder took the six SRAM clock pins off the clock net first, built an H-tree of ``BUFx12_ASAP7_75t_L`` with wires estimated as M5, and then each SRAM clock pin was hung on the nearest ungated leaf, 3.4 to 21.5 um from its driver. With placement estimates the insertion check failed on the clock-tree database, which is its failing case::

    insertion: flop   6959 sinks,  296.9 to  345.6 ps
    insertion: gate      4 sinks,  154.2 to  163.4 ps
    insertion: sram      6 sinks,  321.1 to  352.8 ps
    FAIL: 1 sinks over 350.0 ps, 0 without an arrival

On the final database with its extracted parasitics, the same check passed::

    insertion: flop   6959 sinks,  265.1 to  313.6 ps
    insertion: sram      6 sinks,  288.6 to  317.9 ps
    PASS: every one of 6969 clock sinks within 350.0 ps at SS

The placement estimate of the clock wires, even on M5, is about 30 ps high.

Repair and routing
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS before, after (ps)
     - Hold before, after (ps)
     - Cells added
   * - After the tree (placement parasitics)
     - -15.2, +11.5
     - -54.6, +12.0
     - 2,429 hold buffers (+1.5% area)
   * - Global route (global-route parasitics)
     - -27.4, +10.1
     - -7.2, +12.0
     - 31 slew buffers, 62 setup buffers, 218 hold buffers
   * - ECO (extracted parasitics)
     - -1.0, +9.2
     - -1.5, +5.2
     - 1 resized cell, 22 hold buffers

Hold is read with ``scan_en`` free, so the shift paths count. Global routing had no overflow (19.0% of the resources used, M6 21%, M7 0.8%). Detailed routing took 80 minutes and ended after 64 iterations with three violations that it could not remove::

    violation type: Metal Spacing
        srcs: net:rst_n net:clk
        bbox = (0.0000, 106.0080) - (0.0840, 106.0320) on Layer M4
    violation type: Metal Spacing
        srcs: net:pix_ready net:clk
    violation type: Metal Spacing
        srcs: inst:u_clip_p0.clip_bank.u_sram.u_macro net:u_clip_p1.clip_bank.u_sram.rd_out\[0\]
        bbox = (101.8440, 44.1600) - (101.8680, 44.2080) on Layer M4

The clock net is routed with double spacing from its pin, and its neighbours sat one track away. The two clip banks were stacked with no gap, so the upper bank's lowest pin touched the lower bank's obstruction. The ECO rerouted 101 nets in 33 minutes and left the clip bank violation. The floorplan now leaves a free track on each side of ``clk`` and stacks the clip banks one row apart, and the floorplan check expects that gap.

Results
-------

The final database holds 57,419 cells (fill and taps aside) with 7,784.7 um2, 14.0% of them SLVT, and 77,989 fill cells. The routed wire is 354,640 um with 568,414 vias (M6 53,963 um, M7 3,243 um). All 2,680 slice registers are inside their regions. A first sign-off run of the layout groups on this database passed placement, macros, grid, antenna and crossings, and found 24 unread command inputs (bits 36 to 59, which no command uses), now listed with their reason.

The four-state reset simulation of an earlier netlist found ``scan_out`` unknown after reset on the 17 chains that ended on the drain's data register. The stitch now ends every chain on its east-most flop with a synchronous reset. This run was not timed by the sign-off command, and its scan and reset simulations were not run on its final netlist.
