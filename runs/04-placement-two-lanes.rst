Placement at two lanes
======================

This run took the RTL at ``LANES`` = 2 through synthesis, floorplan, power grid, scan swap, slice placement, global placement with scan stitching, and placement repair with detailed placement, all on 8 threads. Timing is at SS with the functional SDC, placement parasitics and an ideal clock.

Before: the RTL of commit 49aafd9, with repair_design only after global placement. The worst paths ended at the lanes' E1 registers::

    Startpoint: u_bank_seq.pipe_ctx[1]$_DFF_P_
    Endpoint: lanes[0].u_lane.e1_word_c3[5]$_DFF_P_
       25   42.4  132.9   91.1  342.8 v place7688/Y (BUFx3_ASAP7_75t_L)
        1    2.6   41.7  267.2  610.0 v _78524_/Y (OA211x2_ASAP7_75t_R)
    -229.0   slack (VIOLATED)

and at the command queue, where the span check decoded ``cmd_data`` straight from the port after its 460 ps budget (-176.8 ps). Synthesis had merged the per-lane copies of the context and parity selects with the sequencer's own ``pipe_ctx`` register, so one register drove every bit of the 4:1 bank select, and the select stood in the lanes, a macro row away from the macros.

Fix: each bank port now ANDs its ``rd_out`` with its own registered read flag, and the lanes OR the four color banks (and the two clip banks), so no select crosses the macro row. The command queue holds the command one cycle before decoding it, and counts that register as a queue entry. Placement now runs ``repair_timing -setup`` before legalization, with ``scan_en`` held at 0 as in the functional mode.

After: commit 0ccb3b6 for the RTL, with the flow scripts of the commit that adds this record::

    worst slack max 10.98
    worst slack min 7.34
    tns max 0.00
    Startpoint: u_color_c1_p1.seq_valid_q$_SDFF_PN0_
    Endpoint: lanes[0].u_lane.e1_word_c3[5]$_DFF_P_
       44   70.8   87.1   87.0  203.8 ^ place4842/Y (BUFx10_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS after global placement (ps)
     - -354.1
     - -162.5
   * - WNS placed (ps)
     - -229.0
     - +11.0
   * - TNS placed (ns)
     - -4.14
     - 0.00
   * - Cells
     - 55,601
     - 53,722
   * - Std-cell area (um2)
     - 7,542.5
     - 7,437.7
   * - SLVT share
     - 13.3%
     - 14.7%

The die is 227.88 x 113.94 um with a core of 223.56 x 109.62 um at 54.0% starting utilization, and 57% after placement (design area 13,898 um2). The scan stitch made 24 chains, 23 of 290 flops and one of 287, with all 6,957 scan flops on a chain. ``scripts/check_floorplan.tcl`` and ``scripts/check_slices.tcl`` pass on the placed database, with all 2,680 slice registers inside their regions.

The floorplan check was seen to fail once, on a copy of the global placement database in which ``u_color_c0_p1`` was turned to MX, and exited with status 1::

    FAIL: u_color_c0_p1.color_bank.u_sram.u_macro is PLACED in MX
    FAIL: u_color_c0_p1.color_bank.u_sram.u_macro sits on the core's south edge or on the bank below
    FAIL: u_color_c0_p1.color_bank.u_sram.u_macro has a soft keep-out over its channel
    check_floorplan: 3 checks failed

``signoff run --early`` on the global placement database gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing, once the SRAMs' early check derate was raised from 0.90 to 1.10 (at 0.90 the sdc check failed: "the derate helps, by 10%").

The picture shows the macro row on the south edge (the two clip banks stacked in the west column, then the four color banks), lane 0's slice registers in red and lane 1's in blue, in columns by stage, west of the row.

Not checked here: the clock tree, hold with a real clock, the fast corner, routing and everything after it. The hold figure above is with an ideal clock.
