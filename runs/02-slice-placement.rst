Slice registers as regions or as placed cells
=============================================

The first trial of the slice step put every blend pipeline register into an OpenROAD region (``odb::dbRegion_create`` and ``dbGroup_create``, type INCLUSIVE), one for each lane, channel and bit, with a second one at the east end of each slice. It ran on an early netlist, before the lane RTL existed, with the same floorplan, grid and scan steps as now.

Global placement treated every region as a fence. Each one became a Nesterov region of its own, the other regions counted as blocked area inside it, and the rest of the design could not enter any of them::

    [INFO GPL-0009] Dummy instances:                  4947
    [INFO GPL-0017] Fixed instances area:        13700.345 um^2
    [INFO GPL-0033] ---- Initialize Nesterov Region: slice_0_0_0
    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density -0.0000.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The lane region is almost entirely slices, so fences would have pushed the multipliers out of it. The step was rewritten to place the registers itself. ``flow/scripts/slices.tcl`` now puts each register on free sites inside its slice, in a column for its stage (E1 next to the east end, E7 furthest west), with the registers that take or drive the bank data (``e1_word``, ``e1_clip``, ``e8_*``) in the east end, and sets them FIRM. No region object is left in the database, so the placer puts the logic around the registers, and later steps cannot move them. ``flow/scripts/slice_rule.tcl`` holds the rule and the region boxes, and ``scripts/check_slices.tcl`` recomputes both from the database.

.. list-table::
   :header-rows: 1

   * - Slice step
     - Global placement
     - Slice registers in their regions
   * - Regions (INCLUSIVE groups)
     - GPL-0304, no placement
     - not reached
   * - Registers placed and FIRM
     - converges, 345 iterations
     - all, by ``check_slices.tcl``

The check was seen to fail once, on a copy of the placed database in which one register (``lanes[1].u_lane.e4_s_t_c1[3]``) was moved 5.4 um north::

    FAIL: lanes\[1\].u_lane.e4_s_t_c1\[3\]$_DFF_P_ at (44.982, 42.660) lies outside slice_1_1_3
    FAIL: 1 of 2680 slice registers outside their regions, 0 outside the naming rule

Not checked here: whether the registers stay in place through clock tree synthesis, routing and the ECOs. The check must be run on the routed database too.
