Rounding multiplier alone at SS
===============================

This run decided whether one rounding product, m(x, y) = (t + (t >> 8)) >> 8 with t = x*y + 128, fits one lane stage at SS or needs two. The answer is two stages, and ``comp_mul`` is split at t. The lane was then built on that split and timed the same way.

What was run
------------

You can repeat every figure below with ``scripts/mul_timing/run.sh``. It writes to ``build/mul_timing`` unless ``BUILD_DIR`` is set, and needs ``FLOW_HOME`` for the ASAP7 platform.

The script places ``comp_mul`` between registers of SDFHx1_ASAP7_75t_L, the scan flop that replaces every lane register, either as one stage (``mul_one_stage``) or with a register on t (``mul_two_stage``). Yosys synthesizes it without an adder map and maps it with ABC and the OpenROAD-flow-scripts speed script onto LVT cells. OpenROAD then reads the SS libraries of LVT, RVT and SLVT (0.63 V, 100 C) and times the netlist with the specification's stage constraints: a period of 841.7 ps, 25 ps of setup uncertainty plus 30 ps of skew, and a 5% late derate. ``repair_timing`` may then swap threshold voltages, size and buffer the logic, with the flops held at LVT. A run with a repair margin of 100 ps shows how much SLVT buys.

The netlist is unplaced, so there is no wire load. The figures are the logic alone and are optimistic by the wire of the placed lane.

Results
-------

The structure of the multiplier mattered as much as the ABC script. A product written as ``x * y + 128`` and rounded as written was compared with the committed form, a carry-save tree of the partial products and a final add for t, followed by rounding as ``high + (low > ~high)``. The first three rows were run from a temporary copy of the script and RTL in the build folder.

.. list-table:: One stage, as mapped on LVT (cells include 24 scan flops)
   :header-rows: 1

   * - Multiplier RTL
     - ABC script
     - Cells
     - Logic (ps)
     - Slack (ps)
   * - as written
     - Yosys default, ``-D 630``
     - 324
     - 787.9
     - -136.7
   * - as written
     - speed script
     - 444
     - 680.0
     - -83.2
   * - carry-save tree
     - Yosys default
     - 364
     - 857.4
     - -215.3
   * - carry-save tree
     - speed script
     - 458
     - 643.3
     - -1.7

OpenSTA's own lines for the last row end as follows.

.. code-block:: text

   118.1  118.1 v x_register.bit_flop[6].flop/QN (SDFHx1_ASAP7_75t_L)
   ...
    37.5  761.4 ^ _854_/Y (XOR2x2_ASAP7_75t_L)
     0.0  761.4 ^ product_register.bit_flop[2].flop/D (SDFHx1_ASAP7_75t_L)
   -55.0  786.7   clock uncertainty
   -27.0  759.7   library setup time
          -1.7   slack (VIOLATED)

With the committed multiplier, repair gave these figures.

.. list-table:: After ``repair_timing``
   :header-rows: 1

   * - Design
     - Margin (ps)
     - Worst path
     - Logic (ps)
     - Slack (ps)
     - SLVT cells
   * - one stage
     - 0
     - x, y to product
     - 642.0
     - 4.7
     - 0 of 460
   * - one stage
     - 100
     - x, y to product
     - 569.2
     - 102.8
     - 110 of 480 (22.9%)
   * - two stages
     - 0
     - x, y to t
     - 452.0
     - 196.3
     - 0 of 446
   * - two stages
     - 0
     - t to product
     - 395.5
     - 291.5
     - 0 of 446
   * - ``comp_lane``, TOP_WAIT 2
     - 0
     - E1 to E2 (ce and A product)
     - 667.2
     - 0.0
     - 119 of 15,287 (0.8%)
   * - ``comp_lane``, TOP_WAIT 2
     - 100
     - E3 to E4 (D and the mix select)
     - 597.7
     - 85.5
     - 2,608 of 15,388 (16.9%)

The lane figures count the gate delay of the buffers that repair inserts on the input registers as logic. Before repair, the lane's worst slack is -398.5 ps, because each bit of ``e1_word_c3`` (ab) drives 76 to 96 gate inputs unbuffered.

Decision
--------

A product takes two stages. Alone in a stage, it has 4.7 ps of slack on LVT. Every product in the lane has a select, a saturating sum or an operand multiplexer in series with it, and the placed wire is still to come, so one stage would need SLVT on most of the lane. Split at t, the first half leaves about 196 ps and the second half about 290 ps for that logic.

The lane meets the stage timing unplaced with 0.8% SLVT, and keeps 85 ps of margin with 16.9%. Its critical stages are E1 to E2 and E5 to E6, where the first half of a product sits behind a register with a wide fanout.

The synthesis of the block must keep the settings of this run, because the carry-save tree is slower than the plain product under Yosys' default ABC script (857.4 ps against 787.9 ps). That means no adder map, so that the full adders are not mapped to FAx1, and the ABC speed script.

Not checked
-----------

The runs are unplaced, at SS only, and setup only. No hold, FF corner or wire parasitics were checked. The lane was timed at TOP_WAIT 2 only, and TOP_WAIT 4 adds only two register stages on the scaled top word. The measured size, about 450 cells a product and 15,000 cells a lane with 1,276 flops, is larger than the plan's estimate of about 300 cells a product.
