First synthesis at both lane counts
===================================

The full RTL (commit 5bf95d7 for the lane, d3e9d17 for the control) was synthesized in ORFS at the SS corner with LVT first, RVT and SLVT allowed, no adder map and ABC mapping for delay, once at ``LANES`` = 4 and once at ``LANES`` = 2 (``VERILOG_TOP_PARAMS``). The counts below are from ``flow/scripts/count_cells.tcl`` on each netlist, and exclude the six macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Std-cell area (um2)
     - Flops
     - SLVT share
   * - 4
     - 84,876
     - 10,659.5
     - 9,151
     - 22.1%
   * - 2
     - 55,168
     - 6,916.5
     - 6,906
     - 18.7%

The count at four lanes is well above the plan's 55,000 to 60,000. One lane is about 15,000 cells and 1,276 flops, because each rounding product maps to about 430 cells against the plan's 300 and the products take two stages each (see the standalone multiplier record). The control, with 1,536 written bits, the scoreboard and the per-macro registers, is about 25,000 cells.

The specification's rule sets ``LANES`` to the legal value whose count is nearest the requirements' 50,000 cells. At four lanes the distance is 34,876 cells and at two lanes 5,168, so ``LANES`` is 2 from commit onwards of this record. Two lanes still compose one pixel per lane per cycle on fills, and the testbench's workload run gives 1.0000 at both values. The planned size in the specification is corrected to 55,200 cells and 6,920 um2 of standard cells, which gives a core of (6,920 + 6,320) / 0.54 = 24,500 um2.

Not checked here: timing of either netlist (see the placement records).
