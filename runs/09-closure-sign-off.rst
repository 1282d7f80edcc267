Closure run and sign-off
========================

This run rebuilt the block from synthesis to GDS in an empty build folder on 8 threads, with the RTL of commit 0ccb3b6 and the fixes of run 08 and of the closure: the grid with M7 straps and centred M8 pairs, the pins by lane, the SRAM clock buffers and the ``clock_trunk`` rule in the clock-tree stage, the chain ends found by the reset's connectivity, ``scan_en`` free in ``shift``, and the ECO in rounds of extraction and repair. It then ran ``make signoff SIGNOFF_RECORD=--record``.

The stages up to detailed routing ran from a checkout at commit a5de303, and the ECO and everything after it at commit c2c67fd, which changed only the ECO's scripts and its rule in flow/flow.mk. Every stage's content stamp up to detailed routing was the same at both commits, so those stages are what c2c67fd builds. The sign-off command of that ``make signoff`` ended with SIGNOFF FAIL for one reason only: every check passed, but signoff/pending still held the rows of run 07, and a row under which nothing fails is itself a failure. Commit 992ab03 emptied the list, and ``make signoff SIGNOFF_RECORD=--record`` ran again at that commit on the same build folder. No stage ran again (their stamps were unchanged), so it ran the sign-off command and the own checks on the same database, and runs/signoff.csv comes from that second run. The stages took 2 hours 2 minutes of wall time while other runs shared the machine: 1 hour 28 minutes from synthesis to the end of detailed routing (35 minutes of it in detailed routing), 30 minutes for the two ECO rounds and 3 minutes each for the final stage and the GDS. Each sign-off pass took about 25 minutes.

.. image:: 09-closure-sign-off.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Result
   * - Placement, ideal clock
     - +9.9
     - +9.3
     - 53,809 cells, 7,442.1 um2
   * - After the tree (placement parasitics)
     - -10.6
     - -6.5
     - 136 hold buffers (2,239 in run 07, when the SRAM clocks hung on the leaves)
   * - Global route
     - -3.5, TNS -6.5 ps
     - +7.9
     - no overflow, 76 hold buffers
   * - Detailed route
     -
     -
     - 0 violations, 353,428 um, 571,640 vias
   * - ECO round 1 (extracted)
     - +0.6
     - +24.7 SS, +2.5 FF
     - 43 slew and capacitance violations; 19 buffers, 13 hold buffers, 317 nets rerouted, 0 violations
   * - ECO round 2 (extracted)
     - +7.8
     - +24.7 SS, +8.1 FF
     - meets the targets, no repair

The detailed-route figures are the router's last report in the drt stage's log, and the wire length and vias after the ECO in the before-and-after table are the ECO round's router report.

The ECO stage was seen to fail once, on a copy of this run's routed database with the hold target set to an impossible 200 ps and one round. It repaired, rerouted, extracted again and stopped without writing ``eco.odb``:

.. code-block:: text

    eco: eco_1.odb extracted: setup 7.8 ps at SS, hold 24.7 ps at SS and 8.1 ps at FF, 0 slew, capacitance or fanout violations
    ERROR: eco_1.odb misses the targets (setup 0 ps at SS, hold 200 ps at SS and FF, no violation)
    eco: the targets are missed after 1 rounds, no eco.odb written

The final stage's timing report, on its own extraction:

.. code-block:: text

    timing: clock insertion delay, late arrival, min and max over the sinks
      SS  scan flops     6957 sinks   263.2 to  318.6 ps
      SS  clock gates       4 sinks   132.9 to  136.1 ps
      SS  SRAM clk pins     6 sinks   277.4 to  300.1 ps
      SS  gate ahead of its earliest flop  140.4 to  156.9 ps, of its latest flop  169.3 to  185.7 ps
      FF  scan flops     6957 sinks   162.0 to  209.8 ps
      FF  clock gates       4 sinks    85.4 to   87.9 ps
      FF  SRAM clk pins     6 sinks   170.8 to  190.9 ps
    timing: ten worst setup paths at SS (ps)
        slack stages    cell    wire wire%  launch capture   skew  startpoint -> endpoint
          7.8     18   710.5    62.4   8.1   304.3   260.5  -43.9  lanes[1].u_lane.e1_word_c3[2]$_DFF_P_/QN -> lanes[1].u_lane.e2_m_t_c2[13]$_DFF_P_/D
          9.9     19   716.5    62.0   8.0   304.3   260.6  -43.7  lanes[1].u_lane.e1_word_c3[2]$_DFF_P_/QN -> lanes[1].u_lane.e2_m_t_c2[15]$_DFF_P_/D
         12.2     20   677.2    85.8  11.3   304.3   261.0  -43.3  lanes[1].u_lane.e1_word_c3[2]$_DFF_P_/QN -> lanes[1].u_lane.e2_p_t_c1[14]$_DFF_P_/D
          ...
         16.8     19   672.2    81.8  10.8   304.3   260.9  -43.5  lanes[1].u_lane.e1_word_c3[2]$_DFF_P_/QN -> lanes[1].u_lane.e2_m_t_c1[12]$_DFF_P_/D
    timing: clock gate enables, func mode, 4 ENA pins
      setup SS    54.8 ps at u_stack_ctrl.u_gate_ctx1.u_icg/ENA
      hold  FF   135.0 ps at lanes[1].u_gate.u_icg/ENA
    timing: clock net routing rules
      68 of 430 clock nets have a non-default rule
      68 nets use clock_trunk

All ten worst setup paths start at one register, bit 2 of lane 1's selected color word for channel 3, and end in the channel 1 and 2 products of E2. Their wire share is 8 to 11%, so they are cell-bound: the bit feeds the multiplier's partial products through a buffer tree of 46 loads. The launching register sits at the east end of its slice, on a later leaf of the lane's gated subtree than the E2 registers further west, so each of these paths loses about 44 ps to skew. That is more than the 30 ps of the plan's budget, and it is met because the stages left more than that to spare. In run 07 the worst setup paths started at ``tile_ready`` and had 2.6 ps left.

Sign-off
--------

.. code-block:: text

    SIGNOFF FAIL comp_slice (not signed off): 24 passed; failed: ir, drc, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        fail pending/hold/func/FF: nothing fails under the pending row comp_slice:slack:hold/func/FF: remove the row
        fail pending/drop/VDD: nothing fails under the pending row comp_slice:ir:drop/VDD: remove the row
        fail pending/rule/M6.W.2: nothing fails under the pending row comp_slice:drc:rule/M6.W.2: remove the row

That was the first pass, from a checkout outside the project's usual place, where the lock check found no locked limits to compare (N/A). The second pass, after the pending list was emptied, ran from the project's checkout:

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  ir           2 of 2 items passed, 756 s
    figures: ... setup_slack_ns=0.007807 hold_slack_ns=0.007437 timed_endpoints=36419 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS comp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: sign-off command exit 0, own checks exit 0, 1421 s

Other figures of the second pass's report (build/signoff/full/report.json); the first pass gave the same on the same database:

.. code-block:: text

    lines_percent 100.0, branches_percent 99.74, mutants_percent 90.0, control_mutants_percent 90.0
    synth_cells 54508, placed_cells 57992, cell_area_um2 7828.9, utilisation_pct 58.3, die_area_um2 25964.6
    hold_slack_func_SS_ns 0.024664, hold_slack_func_TT_ns 0.014167, hold_slack_func_FF_ns 0.007437
    clock_latency_ns 0.2705, clock_skew_ns 0.0501, port_skew_ns 0.0258, clock_slew_ps 31.9
    power_mw 66.10, macro_power_mw 34.51, ir_drop_pct 1.437, drc_violations 0, router_violations 0

The drop was 9.26 mV (1.32%) on VDD and 10.06 mV (1.44%) on VSS, both worst at the even clip bank ``u_clip_p0`` (106.0, 23.3), where the narrow clip column is crossed by the fewest M7 straps. Run 07's worst was 28.5 mV (4.07%) on VDD at ``u_color_c0_p1``. DRC judged 56 of the die's 276 windows and found nothing beyond the 17 rules that stock blocks break too (23,718 markers).

Own checks, from the same ``make signoff``:

.. code-block:: text

    scan shift: PASS, every chain shows its pattern after exactly its length
    reset: PASS, 29 control outputs known from the third edge of reset to 100 edges after it
    PASS: all 2680 slice registers inside their regions
    check_floorplan: all checks passed
    PASS: every one of 6969 clock sinks within 350.0 ps at SS
    LVT 11964, RVT 37958, SLVT 8070 (13.9% of cells)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Setup at SS (sign-off)
     - +2.6 ps
     - +7.8 ps
   * - Hold at SS, TT, FF (sign-off)
     - +22.2, +9.5, -5.1 ps
     - +24.7, +14.2, +7.4 ps
   * - Insertion at SS, flops
     - 259.2 to 334.9 ps
     - 263.2 to 318.6 ps
   * - Insertion at SS, SRAM clock pins
     - 271.0 to 300.0 ps
     - 277.4 to 300.1 ps
   * - Port skew, clock skew (sign-off)
     - 19 ps, 47 ps
     - 25.8 ps, 50.1 ps
   * - Static IR drop, VDD and VSS
     - 4.07%, 3.86%
     - 1.32%, 1.44%
   * - DRC rule classes beyond a stock block's
     - M6.W.2 (100), V7.M7.EN.1 (13)
     - none
   * - Hold buffers after the tree
     - 2,239
     - 136
   * - Cells, cell area (final)
     - 57,877, 7,813.6 um2
     - 57,992, 7,828.9 um2
   * - SLVT share
     - 13.9%
     - 13.9%
   * - Wire length, vias after the ECO
     - 352,620 um, 571,446
     - 353,354 um, 571,824
   * - Power on the workload
     - 66.1 mW
     - 66.1 mW
   * - Four-state reset
     - ``scan_out[11]`` unknown
     - 29 of 29 control outputs known

Not run or not checked: the DRC deck on the 220 windows that the sign-off command did not draw; a top-level tool reading the hand-off views; the plan's M6 trunk, which is not built (section Clock tree of the specification gives the reason).
