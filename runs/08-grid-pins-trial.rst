Grid, pins and tree trial to global route
=========================================

This run took the changes that commits ab090b4, 5cb9c68 and 1ef06ed then landed (the grid with M7 straps, the pins by lane, the SRAM clock buffers in the clock-tree stage and the trunk's spacing rule) from the floorplan to global route on 8 threads, in a folder of its own, with the synthesized netlist and the stitch of run 07. Its grid still had the M8 straps at their first offset of 4.0 um. Its purpose was to judge the grid and the pins before routing. Detailed routing was started and stopped after its first iteration, to leave the machine to the clean run.

.. image:: 08-grid-pins-trial.png

Grid
----

The grid was judged on the placed database, streamed to GDS, with ``signoff run ... --only grid,ir,drc``:

.. code-block:: text

    PASS  grid         7 of 7 items passed, 80 s
    ERROR ir           0 of 1 items passed, 339 s
            error run: extraction found no routed net
    FAIL  drc          3 of 5 items passed, 356 s
            fail pending/rule/M6.W.2: nothing fails under the pending row comp_slice:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row comp_slice:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 56 of the die's 276 windows; --seed draws others

The two rules of the old via stacks no longer fail in the sampled windows, and no other rule does. The sign-off command's IR check needs routed nets for its power, so it cannot judge a placed database. The drop was therefore estimated with OpenROAD's own analysis (``analyze_power_grid``, sources on every M9 strap, placement parasitics, 0.2 input activity, M8 and M9 at the extraction rules' resistance), on the placed databases of run 07 and of this run. This analysis takes the SRAMs' power from their Liberty, which is not the specification's 3.0 and 1.2 mW, so the figures are comparisons and not the sign-off figure.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop (mV)
     - Place
   * - Run 07 (stacks from M5 to M8)
     - 17.5
     - top of the lane region, (48.9, 110.4)
   * - This run (M7 straps, M8 offset 4.0 um)
     - 10.2
     - top of the control strip, (97.6, 105.6)
   * - M8 pairs centred in their bands (offset 9.8 um)
     - 8.2
     - top of the control strip

With the first offset, the last M8 pair ended 16.4 um below the top of the core, so the top rows hung on M7 alone. The pairs were then centred in their 21.6 um bands (commit ab090b4 carries the centred offset), which takes about 2 mV off the worst place. Run 07's sign-off figure was 4.07% (28.5 mV) at u_color_c0_p1 (151.5, 44.1), where the banks' power of the specification is drawn.

Global route
------------

Global routing finished without overflow. The grid's M7 straps take 11% of the M7 resource, and M6 gains a little, because the via stacks no longer take M6 pads. M4 use fell by 5%, which is the pins by lane: pixel 1 and pixel 2 no longer cross the lane region.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource, run 07
     - Resource, run 08
     - Usage, run 07
     - Usage, run 08
   * - M4
     - 521,271
     - 521,271
     - 21.42%
     - 20.32%
   * - M5
     - 558,714
     - 558,714
     - 7.05%
     - 7.79%
   * - M6
     - 443,643
     - 448,776
     - 20.98%
     - 22.23%
   * - M7
     - 475,135
     - 424,477
     - 0.82%
     - 1.30%

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, run 07 (ps)
     - Setup WNS, run 08 (ps)
     - Hold, run 07 (ps)
     - Hold, run 08 (ps)
   * - Placement, ideal clock
     - +11.0
     - +9.9
     - not timed
     - +9.3
   * - After the tree
     - -13.8
     - -10.0
     - +8.3
     - -5.3 (scan inputs of the context 1 snapshot)
   * - Global route
     - +9.4
     - -5.0, TNS -10 ps
     - +4.6
     - +11.4

The worst path at global route runs in lane 1 from ``e1_word_c3[2]`` to ``e2_m_t_c2[15]``. Its launch clock arrives 49 ps after its capture clock, and 80 ps of its delay is the wire of a net with 46 loads (the selected bank bit into the multiplier's partial products). The tree built the same way as in run 07 (3, 171, 42, 42, 80 and 80 buffers for the six clock nets), and ``-balance_levels`` gave exactly the same tree, so it was not kept. The six SRAM buffers and 68 trunk nets with the ``clock_trunk`` rule were created as planned.

Not run: detailed routing to the end, the ECO, the sign-off command on a routed database. The clean run that follows takes all of these changes from synthesis.
