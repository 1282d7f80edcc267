=============
Design review
=============

The plan of the compositor slice was reviewed against the requirements before design work began, and reviewed a second time after its first fixes. Each finding below is a case that fails under the plan as it stood, with the fix that the specification now holds and the test or run that covers it. No requirement was eased.

Bench runs are named by their plusargs (``+case=review``), and the reset runs are the four runs with ``+test=reset_*``. The specification lists every run under Verification. ``context_ownership``, ``bank_pipeline`` and ``tile_boundary`` are the Murphi models run by ``make model``. Run records are named by their titles. An entry marked planned does not exist yet and has not been run. The rows L-01 to L-08 are faults that the layout runs found in the implementation of the plan, each with the run that first showed it, H-01 to H-04 are faults of the hand-off views, H-05 to H-12 faults of the flow's stops, the views and the integration figures found before the release, and H-13 to H-17 faults of the release 1.0 documents found after the views went to the top. E1-01 to E1-12 are the review of ECO 1, which reviewed the RTL patch against the requirements and the specification's sections Sequencer control and Phase rule, with the clear-against-read cases at TILE_START, E1-13 and E1-14 faults of the ECO's stages that the release run of 1.1 found, E1-15 and B-01 to B-06 faults of the ECO and of the build's repeatability that its record and the trial builds of release 1.1.1 showed, B-07 a fault that the release run of 1.1.1 found, and F-01 and F-02 faults of the specification found after release 1.1, each with the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - PUSH_CLIP on level k over all 64 groups, POP_CLIP, then PUSH_CLIP on level k over groups 8 to 11. The first push's writes to groups 57 to 63 land after the second push has cleared the level's bits and set them again, so a FILL under the new clip uses the old coverage in rows 14 and 15.
     - serious
     - A written bit is set while the read of the writing operation is in the pipeline, every read takes the bits as they stood at its issue, and a clear wins over a set in the same edge, so a later clear always wins.
     - ``+case=review`` (also with a FILL issued just before the POP_CLIP), ``+case=clip``, ``bank_pipeline``
   * - DR-02
     - FILL of groups 0 and 1 of the top layer, PUSH_LAYER, POP_LAYER. The parent read of group 0 waits for the fill's write while the top word waits a fixed two cycles, so both groups are composed with the wrong top word.
     - serious
     - A pop pair issues only when none of its four words has a write in flight, and its four reads are never separated.
     - ``+case=review`` (short spans before POP_LAYER and before END_TILE, and the ``bank_pipeline`` counterexamples), ``bank_pipeline``
   * - DR-03
     - One tile writes all of layer 0 in context 0, and a later tile in context 0 fills groups 0 to 3 only. With substitution only in the lanes, the drain sends the old tile's pixels in groups 4 to 63.
     - serious
     - The drain substitutes on its own read path with the draining context's layer-0 bits and clear color.
     - ``+case=review``, with the SRAM models filled with an address-unique pattern
   * - DR-04
     - Difference or exclusion with source-over on two opaque layers. If alpha were mixed like a color channel, cm_a would be 0 and the result transparent.
     - minor
     - Alpha is not mixed (cm_a = as).
     - ``+case=modes``, ``+case=review``, tests/unit/model, tests/unit/lane
   * - DR-05
     - END_TILE waited about ten cycles for its last write, so a stream of one-fill tiles ran below one pixel per lane per cycle.
     - minor
     - END_TILE retires once its pops have issued, and its end token marks the context full at the edge of its last write.
     - ``+case=workload`` (fill rate figure, and the pixel stall between full-tile spans against the stated cycles) at two lanes and in ``make bench-lanes4``, ``context_ownership``
   * - DR-06
     - Context state behind a clock gate whose enable is 0 in reset never sees the synchronous reset. After a reset from a random state, a partial tile drains the old clear color.
     - serious
     - The clock gate wrapper ORs ``rst_sync`` into its enable.
     - The reset runs, and ``+case=random_3`` and the last ``+test=reset_fill`` run from random flop values. With the context copies taken at TILE_START, the failing case no longer shows at the ports, and a mutant that removes the gate's reset input survives. Gate-level runs from random starts (planned).
   * - DR-07
     - Choosing ``LANES`` by the count nearest 50,000 cells could pick 3, which leaves pixel 3 without a lane, or 2, whose schedule lost a cycle per group and made the latency even, since the SRAM has no write mask.
     - serious
     - The legal values are 2 and 4, with a stated schedule at 2 (reads in even cycles, writes in odd cycles, halves joined in the write register, L = 9). The first synthesis chose 2.
     - Run record *First synthesis at both lane counts*, ``make bench`` at two lanes, ``make bench-lanes4`` for the other value, tests/unit/lane at ``TOP_WAIT`` 2 and 4
   * - DR-08
     - A clear color CONFIG inside a tile changed groups already blended over the old color, and a status enable CONFIG during a drain changed which beat carried ``tile_last``.
     - minor
     - The clear color, the policy and the status enable are copied into the context at TILE_START, as R2-2 states.
     - ``+case=review``, tests/unit/model
   * - DR-09
     - With ``tile_ready`` low, the drain freed its context at its last read, and the waiting TILE_START relabelled the beats still in the skid buffer.
     - minor
     - The context is freed when its last beat is accepted, and each skid entry carries its own index and flags.
     - ``+case=review +seed=4 +gap=10 +ready=boundary`` (also the ``context_ownership`` counterexample), the ``+test=reset_fill +case=workload`` run with ``+ready=boundary``, ``context_ownership``
   * - DR-10
     - A registered ``cmd_ready`` fell one edge after the synchronized reset, so a command taken at that edge was lost.
     - minor
     - ``cmd_ready``, ``pix_ready`` and ``tile_valid`` are gated by ``rst_sync``.
     - The reset runs (no handshake in the reset interval, and an access in the first cycle after it), ``+test=reset_drain`` at every cycle of a drain
   * - DR-11
     - TILE_START with a tile open left the old tile composing, and the slice hung at the next TILE_START.
     - minor
     - TILE_START with a tile open ends it first. A command with no tile open is consumed with its beats. Both are counted as sequence events.
     - ``+case=review``, ``+case=random_1`` to ``+case=random_3``
   * - DR-12
     - An ignored PUSH_CLIP or a discarded FILL that took no pixel beats put every later fill out of step.
     - minor
     - Every PUSH_CLIP and FILL takes exactly its count of beats.
     - ``+case=overflow`` (nine layers and nine clips under each policy, with fills after them)
   * - DR-13
     - One multiply-and-round at SS does not fit the logic budget of a stage under the SLVT cap.
     - serious
     - A product may take two stages within L = 9. The bank select moves into E0 to E1, the opacity into the top word's wait, and the last sum into the last product's stage.
     - Run record *Rounding multiplier alone at SS* (every product takes two stages), tests/unit/mul, the proof in tests/formal, run record *Placement at two lanes* (placed WNS +11.0 ps at SS)
   * - DR-14
     - The plan's cell count left about 1,500 cells for hold buffers, sums, selects and substitution, far below what they need.
     - serious
     - The estimate is restated in the specification, and the planned size is corrected to the first synthesis count.
     - Run record *First synthesis at both lane counts*
   * - DR-15
     - The clock trunk was planned on M7, which runs vertically.
     - minor
     - The plan put the trunk on M6 with drops on M7. The tree that is built is the tool's H-tree with the ``clock_trunk`` spacing rule on its 68 upper nets, because it meets the insertion and port skew limits and an own trunk would leave the gated subtrees unbalanced. The trunk is not built.
     - Run record *Closure run and sign-off*: insertion at SS 263 to 319 ps at flops, port skew 25.8 ps
   * - DR-16
     - E1 and E8 could not be both slice registers and per-bank registers at the macro pins.
     - minor
     - E1 (after the select) and E8 sit at the east end of the slices, and the drain has its own read register.
     - scripts/check_slices.tcl on the placed database (run record *Placement at two lanes*) and on the routed database (run record *Clean run and full sign-off*)
   * - DR-17
     - A 2:1 core gives a die of about 1.97:1.
     - minor
     - The die is 2:1 and the core is derived from it.
     - scripts/check_floorplan.tcl in CI, on the global placement database
   * - R2-1
     - A reset in the middle of a FILL leaves the pixel stream out of step, and the block cannot recover because ``pix_`` has no framing.
     - serious
     - Integration rule: both streams are flushed before ``rst_n`` is released, and writeback discards the partial tile.
     - The reset runs, which restart both sources on the next case
   * - R2-2
     - CONFIG inside an open tile had contradictory effects. The status enable was copied at END_TILE yet said to affect later tiles, and the policy had no copy point.
     - minor
     - The clear color, the policy and the status enable are copied at TILE_START. The counter snapshot is taken at END_TILE, and a counter clear acts at once.
     - ``+case=review``, tests/unit/model
   * - R2-3
     - With a status beat enabled, it was not stated which beat carries ``tile_last``.
     - minor
     - Only the final beat carries it, that is the status beat when enabled and group 63 otherwise. The context is freed when that beat is accepted.
     - ``+case=review``, ``+case=short``, tests/unit/model, ``context_ownership``
   * - R2-4
     - A span past group 63 was undefined.
     - minor
     - Beats beyond group 63 are taken and discarded, with one encoding event per command. A count of 0 takes no beat and is counted. Counts of 65 to 127 take all their beats.
     - ``+case=review``, ``+case=random_1`` to ``+case=random_3``, tests/unit/model
   * - L-01
     - The grid joined M5 to M8 with stacked vias, leaving 1.6 um tall M6 pads and V7 cuts on 0.12 um M7 pads. Sign-off's DRC found M6.W.2 (100) and V7.M7.EN.1 (13) in run 07.
     - serious
     - Vertical M7 straps between the M6 and M8 straps, in the core and over the bank row, with each upper connection between neighbouring layers and its own cut pitch.
     - Run record *Grid, pins and tree trial to global route* (DRC on the placed GDS) and *Closure run and sign-off* (drc)
   * - L-02
     - The bank grid reached the mesh only through the M5 straps beside the bank row, so each bank was fed sideways: static drop 4.07% on VDD and 3.86% on VSS at u_color_c0_p1 in run 07.
     - serious
     - The M7 straps cross the bank row, so each bank's M5 and M6 straps reach M8 from above. The M8 pairs are centred in their bands, so the top rows no longer hang on M7 alone.
     - Run record *Closure run and sign-off* (ir)
   * - L-03
     - Hold at FF missed by 5.1 ps on two clip-bank inputs in run 07: the ECO added the SRAM clock buffers after reading the extracted wires and repaired hold on nets that had none.
     - serious
     - The SRAM clock buffers are built in the clock-tree stage. The ECO runs in bounded rounds, each timed on its own extraction, and fails unless the last one meets setup and 5 ps of hold at SS and FF.
     - Run record *Closure run and sign-off* (slack, ECO rounds)
   * - L-04
     - Chain 11 ended on a flop whose Yosys synchronous clear is a data condition, so ``scan_out[11]`` was unknown after reset in run 07.
     - serious
     - The stitch ends each chain on a flop whose D-pin driver has an input on the synchronized reset net, found by connectivity, and a band without one borrows one.
     - ``make reset-four-state`` and its fault target on the final netlist of run 09
   * - L-05
     - At two lanes the ``pix_`` pins stood in pixel order, so pixel 1's 40 pins sat in lane 0's band and pixel 2's in lane 1's, and about 80 wires crossed the lane region.
     - minor
     - Lane l's band of the west edge holds pixels l and l + ``LANES``, derived from ``LANES`` in the floorplan and its check.
     - scripts/check_floorplan.tcl (lane order), run 07's database fails it
   * - L-06
     - The 97 command, handshake and scan input pins were packed into the top 6 um of the west edge, one pin per 1.3 M4 tracks, while the specification claimed one in nine.
     - minor
     - They take the edge beside the control strip above the bank row, one pin per 5.5 tracks, and the check holds every west pin at least four tracks from the next.
     - scripts/check_floorplan.tcl (pin spacing)
   * - L-07
     - ``scan_en`` was held by case analysis in both modes, so its tree to 6,957 scan enables and the clock gates was never timed.
     - minor
     - ``shift`` leaves ``scan_en`` free, so the tree is timed against that mode's port budget and the chains through every scan input at 10 ns.
     - Sign-off's slack and sdc checks in the ``shift`` mode, run 09
   * - L-08
     - The specification said that ``clk`` is routed with double spacing, and no rule of the flow created that.
     - minor
     - The clock-tree stage creates ``clock_trunk`` (double spacing on M4 to M7) and assigns it to the 68 clock nets above the leaves, with the builder's own rules off.
     - Timing report of the final stage (clock rule), run 09
   * - H-01
     - The hand-off SDCs sourced a Tcl file of the sign-off command, which the top owner does not have, and their port budgets resolved against registers that the abstract and the Liberty do not hold.
     - serious
     - One SDC for each mode and corner, with every port delay resolved to a number against ``clk`` on the final tree, nothing sourced, and each exception with its reason.
     - ``make handoff``: the views alone give the block's worst slack and every port's slack within 1 ps (run 09: 0.001 ps); ``make handoff-check-fault``
   * - H-02
     - With both corners loaded, the fast timing model takes the slow corner's clock-to-output, which hides hold misses at the top.
     - serious
     - Each model is written in a session with only its own corner loaded.
     - ``make handoff`` sessions, run 09
   * - H-03
     - ``write_timing_model`` counts the driving cell of ``clk`` into every arc (about 25 ps), so the top would read hold from the block better than flat timing does.
     - minor
     - The models are written from constraints without ``set_driving_cell``, and the integration notes say how the insertion figures differ from the models' clock tree paths.
     - doc/handoff.rst, doc/integration.rst, run 09
   * - H-04
     - There was no model of the ``shift`` mode, so ``scan_en`` and the scan ports had no arcs at the top.
     - minor
     - A ``shift`` model at SS and FF, with ``scan_en`` free, beside the ``func`` models.
     - scripts/check_handoff.tcl (``scan_en`` arcs only in the ``shift`` models), run 09
   * - H-05
     - Detailed routing and the ECO wrote their database whatever violations the route left, and the routing stage counted the database's markers, which include stale ones, under a comment that said it stops. A route with shorts would have gone on to the GDS and the views, while sign-off's DRC draws 56 of 276 windows.
     - serious
     - Both stages count the violations in the router's own report of that route, and stop without writing their database when one is left, when the report is missing or when a line of it is not understood.
     - ``make route-check-fault`` (CI step): both stages stop on a router report with four violations, on an unparsed line and on a missing report; run 10's stages read 0 violations from the router's reports
   * - H-06
     - The hand-off netlist left out the decaps, which hold devices in the GDS, and had no supply ports, so the top could run no LVS.
     - serious
     - ``comp_slice_lvs.v``: supply ports, every supply pin, the decaps and the macros as black boxes, with fill and taps left out because they hold no device.
     - scripts/check_lvs_netlist.py in ``make handoff`` (instances by cell against the GDS cells with a gate over active), run 10: 102,393 instances; ``make handoff-lvs-fault``
   * - H-07
     - The integration notes said that the top needs no hold margin at the outputs beyond its own skew, while the hand-off SDCs let an output change at the reference register's early arrival, up to 20.1 ps before the mean arrival that the top balances to, and take the gap on the late side from writeback's setup share.
     - minor
     - Both gaps at SS and FF, for inputs and outputs, and what they take from each budget, in the integration notes.
     - doc/integration.rst (Port budgets and hold), from the hand-off SDC step's arrivals in run 10
   * - H-08
     - The share of the drop limit left to the top was given without saying what macro power it rests on, and the specification put 34.5 mW in the macros' Liberty power, while the sign-off command adds the specification's 14.4 mW to the Liberty's 20.1 mW.
     - minor
     - The integration notes give the supply current of each instance and part, the sign-off drop with the power it counts, and the drop estimated at Liberty power alone and at the specification's alone.
     - ``make ir-estimate`` on run 10, which reproduces the sign-off drop within 3 uV at every pin when given the same power
   * - H-09
     - The hand-off guide said that the top's derates apply to the models' arcs as to any other cell, but a cell-delay derate does not reach the setup and hold arcs, which leave out the block's own OCV.
     - minor
     - The guide gives what the check arcs leave out for each port group at SS and FF (up to 30.1 ps of setup and 20.5 ps of hold at SS in ``func``), and how the output arcs scale.
     - ``make handoff-derates`` on run 10, whose script also holds every check arc within 0.5 ps of the block without derates
   * - H-10
     - The output arcs of the timing models counted the constraints' 10 fF load twice, 21.5 to 28.1 ps late at SS.
     - serious
     - The models are written from constraints without ``set_load``.
     - scripts/check_handoff_models.tcl in ``make handoff`` (run 10: largest difference 0.001 ps)
   * - H-11
     - Each output had one arc, from its latest path, which the top would also take for hold: ``tile_valid`` could change 112 ps earlier at SS than the model said.
     - serious
     - An earliest model for each mode and corner, read by the top as its hold library.
     - scripts/check_handoff_models.tcl in ``make handoff``, run 10; ``make handoff-models-fault``
   * - H-12
     - Run 09's record gave two different wire lengths and via counts for the route, and the README said that DRC found nothing in the windows drawn, while it found 23,718 markers of the stock rule classes.
     - minor
     - The record takes both figures from the router's reports and names the stage of each, and the README states the markers.
     - runs/09-closure-sign-off.rst, README.md
   * - H-13
     - The hand-off guide told the top to cover the OCV that the models' setup and hold arcs leave out with a ``-cell_check`` derate on the model. Most setup times are negative, because the block's own tree lies on the clock side of the check, so a late derate of 1.2 turns ``cmd_data[28]``'s -81.4 ps at SS into -97.7 ps and loosens the check, where the block's own OCV makes it -62.6 ps.
     - serious
     - The advice is withdrawn. The guide gives the OCV of each input group at SS and FF as a margin that the top adds on its paths into the block, and the release note lists the correction.
     - ``make handoff-derates`` on run 10, whose lines the run record *Release run 1.0* quotes
   * - H-14
     - An MX instance placed on the grid of an R0 instance has every M4 pin 12 nm off the top's tracks, because the block is 2,373.75 M4 pitches high. The integration notes allowed R0 or MX without a condition.
     - serious
     - The integration notes give the placement grid of each orientation for top tracks at 0.012 + 0.048m um (y = 0.048n um in R0, 0.036 + 0.048n um in MX) and say that the M9 supply pins do not move.
     - Derived from the abstract of run 10 (all 427 signal pins on M4 at 0.012 + 0.048k um). Not tested, because no check places the block at a top and the pin check compares the abstract with the GDS in the block's own coordinates only.
   * - H-15
     - The reference register's arrivals, the mean arrival at FF, the models' clock tree paths, the least output hold slack with the figures derived from it, and the earliest and latest clock-to-output of ``tile_valid`` stood in the integration notes and the hand-off guide but in no run record.
     - minor
     - The run record quotes the lines of the hand-off step's logs, the Liberty step's arrivals and the sign-off report that give them.
     - Run record *Release run 1.0* (Figures for the top)
   * - H-16
     - The port budgets count from the reference register's late arrival for setup, 20.2 ps after the mean at SS, so writeback is left 319.8 ps of its 340 ps, and an output may change 20.1 ps before the mean. The integration notes gave this, but the release note listed no open item for it and the README's target table had no row for the port budgets.
     - minor
     - A README row gives each group's budget, its worst slack at SS and FF and the gap, and the release note and the README list the gap as open.
     - Sign-off report of run 10 (slack) and the hand-off SDC step of run 10
   * - H-17
     - The hand-off guide put the inputs on the west edge and the outputs on the east, while ``cmd_ready`` and ``pix_ready`` are outputs on the west edge and ``tile_ready`` an input on the east. The integration notes called run 10 the closure run, which is run 09, and the closure run's record called ``u_clip_p0`` the odd clip bank, while p0 holds the even groups.
     - minor
     - Each statement is corrected, and the orientation rule of the integration notes names the port groups of each edge.
     - scripts/check_floorplan.tcl (pin sides by prefix), the abstract of run 10 (pin directions by edge), the clip write enables of the bank sequencer
   * - E1-01
     - A TILE_START that arrives with a tile open. The open layers' pops and the END_TILE are handed while the TILE_START holds the head, so the END_TILE can wait in the slot while the new tile's first command is handed.
     - none
     - Correct as patched: the offer takes the slot first while it holds an operation, so the first command cannot overtake the END_TILE, and the TILE_START's clear touches only the new context's bits.
     - ``+case=review`` and the random cases (TILE_START with a tile open), with the SRAM models filled with an address-unique pattern
   * - E1-02
     - A TILE_START that waits for a context. The context's last beat is accepted at edge D, the TILE_START executes at D + 1, and the layer clear, the clear color copy and the first command's activation all land at D + 2.
     - none
     - Correct as patched: the first read enters pipeline entry 0 at D + 3 or later and samples its written bits after the clear.
     - The first-fill check in every run of the ECO 1 testbench (``+case=workload`` measures 15 such TILE_STARTs, ``+ready=boundary`` runs more), ``tile_boundary`` model
   * - E1-03
     - PUSH_CLIP as the first command of a tile. It becomes active at T + 1, its level clear lands at T + 2 and its first read captures its bits at T + 3. TILE_START does not clear the shared clip bits.
     - none
     - Correct as patched: the clear still precedes the first capture by one edge, as before the change.
     - ``+case=clip`` and ``+case=review`` (clips pushed first in a tile), ``bank_pipeline``
   * - E1-04
     - PUSH_LAYER as the first command, and one-cycle operations back to back. Without the bubble, two pushes can become active on consecutive edges, so their clears are registered on consecutive edges.
     - none
     - Correct as patched: each edge still carries one clear, applied after the previous operation's last capture.
     - ``+case=overflow`` and ``+case=modes`` (stacked PUSH_LAYER and PUSH_CLIP), ``tile_boundary`` model
   * - E1-05
     - A reset that takes effect at the edge at which TILE_START executes, or at one of the two edges after it.
     - none
     - Correct as patched: every register that the bypass loads is cleared by the synchronous reset, and the context state is reached through the clock gate's reset input.
     - The four reset runs of the ECO 1 testbench, ``make reset-four-state`` on the ECO database
   * - E1-06
     - The written-bit sampling rule against the first read: an operation must still become active only at or after the edge at which the one before it issues its last read, or its read sees a clear too early or too late.
     - none
     - Correct as patched: ``op_take`` keeps the sequencer's own condition, and the first read is substituted at T + 3, after the clear color copy at T + 1.
     - ``tile_boundary`` model (first operation one edge after TILE_START, and its broken copy one edge earlier)
   * - E1-07
     - The slot and the offer could hold one operation twice, or lose one, if the stack controller handed an operation while the slot still held another.
     - none
     - Correct as patched, because every hand needs an empty slot. The specification now states that condition.
     - Specification, section Sequencer control; every bench run checks every tile beat against the model
   * - E1-08
     - A reader of the slot registers inside the stack controller that means the operation just taken would see the previous operation in every cycle that bypasses the slot.
     - none
     - No such reader exists: ``op_take`` and the slot registers are read only by the slot's own logic and the offer.
     - RTL patch as reviewed
   * - E1-09
     - A combinational loop through the offer, and the new path from the command queue's head through the hand decode and ``layer_mode`` into the sequencer's active-operation registers.
     - none
     - No loop, because the hand never depends on ``op_take``. The new path is timed at SS.
     - Sign-off timing of the ECO 1 database (the ECO stage's log reports the paths through the new cells)
   * - E1-10
     - The specification's first-command timing held only when the slot is empty and the sequencer has finished the tile before, which it did not say. A figure taken from a long fill before the TILE_START would read 63 edges.
     - minor
     - The specification states the condition, and the testbench measures the figure only where a TILE_START waits for a context.
     - Specification, section Sequencer control; the first-fill check of the ECO 1 testbench
   * - E1-11
     - The specification's sampling rule numbers the read's edges from the SRAM's edge 0 and uses issue both as an edge and as a cycle.
     - minor
     - Left as written for release 1.0's sections. The new rows count edges to the cycle of the first read and say so.
     - Specification, sections Edges of one operation and Sequencer control
   * - E1-12
     - The timing table compared END_TILE with the next command, which is normally a TILE_START that never becomes active in the sequencer, and a one-cycle END_TILE needs no layer left to pop.
     - minor
     - The table's second row is PUSH_LAYER followed by a waiting command, and the text names an END_TILE with no layer left. The clear color, the policy and the status enable are copied at TILE_START, as DR-08 states.
     - Specification, section Sequencer control
   * - E1-13
     - In the release run of 1.1, a released net with one new load (``_00489_``, a scan flop's output to a scan input 118 um away) was routed again as a whole and came back longer, and the ECO database failed sign-off's slew limit at SS (366.3 ps against 320 ps). Neither ECO step checked slew or capacitance on released nets.
     - serious
     - The repair stage gives a buffer at the driver to the loads more than 20 um away of a released net with new loads that breaks a limit, and the swap step stops on any slew, capacitance or fanout violation or missed timing target.
     - Run record *Release run 1.1* (ECO 1), where the swap step stopped on the failing database and the repaired one passed sign-off
   * - E1-14
     - The [frozen] exceptions named the repair buffers that the ECO swept in run 10's database. The release run rebuilt 1.0 with other repair buffers, because the post-CTS stage does not repeat bit for bit, so the exceptions no longer matched the swept gates.
     - minor
     - The exceptions name the buffers of run 12's rebuild, with a comment on where the names come from. A rebuild that differs again needs them renewed; the release note lists this as open.
     - Run record *Release run 1.1* (Release 1.0 rebuilt), frozen check 8 of 8
   * - E1-15
     - In the release run of 1.1 the ECO's new load on ``u_bank_seq.pipe_group[1]`` took a released path from +7.1 to +2.2 ps at SS, more than the ECO's own setup margin of 5 ps. The repair stage gave new loads a buffer only where a released path failed.
     - minor
     - The ECO stage measures the released slack from every register that the patch reads on the start database and its extraction. Where the new loads take a released path more than 5 ps down and below the flow's 10 ps setup margin, the repair stage gives them one buffer beside the register. Moving them to one of the register's own buffers instead failed the new paths by 63 ps on run 12's patch, and the resizer may not buffer the released net that it would need.
     - Run record *Repeatable build trial* (ECO 1), the repair stage's lines
   * - B-01
     - Run 12's post-CTS stage mirrored four hold buffers the other way than run 10's from the same inputs, so global routing and every later stage differed, and ``make`` could not rebuild a delivered database. Two runs of the stage from one database mirrored 22,401 and 22,403 cells: after the repairs of the same session, ``optimize_mirroring`` did not repeat, while on the database read back from disk it repeated in every run.
     - serious
     - The place and post-CTS stages write their legalized database and mirror in a session that reads it from disk. Every stage writes a fingerprint of its database.
     - Run record *Repeatable build trial* (two clean builds with equal fingerprints at every stage); the ``rebuilt`` check of both sign-off configurations
   * - B-02
     - The [frozen] exceptions named repair buffers of one rebuild of 1.0, so a later rebuild could fail the frozen check with the ECO unchanged.
     - serious
     - The ECO stage fingerprints its start database and stops, naming the first stage that differs, unless it is the committed release database, so the exceptions always belong to the base that they were taken from.
     - ``make eco1-start-check`` (at commit 5d433a8) stopping on run 12's database (run record *Repeatable build trial*); the ``rebuilt`` check
   * - B-03
     - The GDS carried the time of writing in every library and structure record and the SPEF in its ``*DATE``, so no view's SHA-256 repeated and a top could not tell a rebuilt view from a changed one.
     - minor
     - The GDS's time fields are cleared to zero and the hand-off SPEF's date is left empty.
     - Run record *Repeatable build trial* (equal manifests of two builds)
   * - B-04
     - The release run of 1.1 was fast-forwarded twice while it ran, so no single pass of the release commit exists.
     - minor
     - A release run is one clean clone of one commit. A fault that it finds is fixed in a later commit, and the release run starts again from a clean clone. The ``rebuilt`` check fails a release run whose databases differ from the committed trial build's.
     - Run record *Release run 1.1.1* (one clean clone of one commit, no commit brought in); a release run of 1.2 (planned)
   * - B-05
     - The ECO's make targets wrote one temporary file for their shared content stamp, so sign-off and the own checks started side by side failed on it.
     - minor
     - Every content stamp is written to a temporary file named by its make process and renamed.
     - Run record *Repeatable build trial* (sign-off, own checks and hand-off side by side)
   * - B-06
     - Yosys wrote the path of the ECO's patched sources, which runs through the build folder's real place, into every ``src`` attribute of the ECO's netlist, so two clean builds in folders of other names gave two netlists.
     - minor
     - The ECO's synthesis rule names the patched copy ``eco1/src`` in the netlist.
     - Run record *Repeatable build trial* (trials A and B, in folders of different names, with one netlist)
   * - B-07
     - The hand-off manifest named the database by the SHA-256 of its .odb file, and ``make handoff-repeat-check`` compared that line too. In the release run of 1.1.1 every stage's fingerprint and every view equalled the trial's, but a few hundred bytes of the .odb files differ from the global-route stage on (in ``grt.odb`` the pin access pattern numbers of four instances), so the check failed and the release run did not pass.
     - minor
     - The manifest names the database by its fingerprint, the SHA-256 of its DEF, which holds every instance, net, wire and pin. The release run is repeated from a clean clone.
     - Run record *Release run 1.1.1* (Repeat); ``make handoff-repeat-check`` on a copy with one SPEF checksum altered; a release run of 1.2 (planned)
   * - F-01
     - Screen and exclusion were specified as (P (+) Q) (-) X and (P (+) Q) (-) s2(X), so P + Q clipped at 255 before X was taken off. Opaque grey 200 screened over grey 200 gave 98 for W3C's 243, and exclusion 0 for 86. The model, the lane test's vectors and the RTL all followed the table, so no test failed.
     - serious
     - Screen is (P (-) X) (+) Q and exclusion (P (-) X) (+) (Q (-) X). For premultiplied words P and Q are never below X, so the differences are exact. The other mix rows equal W3C's formulas in premultiplied form.
     - Model self-test pixel with P + Q above 255; ``+case=modes`` tiles 0x0340 to 0x0343 (200 over 200, and pairs with P + Q of 254 to 257), which fail on the old blend lines; run record *Release 1.2 build*
   * - F-02
     - At four lanes the throughput rule failed where pops followed one-cycle operations: FILL of 64 groups, two PUSH_LAYERs, END_TILE, TILE_START and FILL of 64 groups read 263 cycles apart against 261 allowed, because an END_TILE hands its first pop one edge late and a pop pair waits for phase 0. Commands of count 0 and END_TILEs with nothing to pop stated 0 cycles, and the rule did not say between which spans or where its hold-up is counted.
     - minor
     - The Commands table states POP_LAYER at 128 x G plus 1 at four lanes, a popping END_TILE plus 2, and at least 1 cycle for every command. Sequencer control states the pop hand-off, the end token's cycle and the four-lane pop phase as exact edges, and the interface's Throughput section says which spans the rule covers and counts the hold-up from read to read.
     - The workload stall table in the specification's Testbench section (130 cycles against 135 stated at four lanes); the testbench's own stall check, which holds the tighter sum. The failing sequence was worked cycle by cycle and is in no testbench case.
