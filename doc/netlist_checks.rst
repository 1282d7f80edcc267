=========================
Gate-level netlist checks
=========================

The gate-level netlist of ``comp_slice`` has 24 scan chains of scan flops (``SDFHx1_ASAP7_75t_L``, each of which inverts through its QN output) and a synchronous reset on every control flop. Two simulations of that netlist cover what sign-off does not: a scan shift through every chain, and a four-state reset after which no control output may be unknown. Both read the flow's final netlist, ``build/flow/final/comp_slice.v``, unless you name another one with ``NETLIST``, and both run in Icarus Verilog.


Running the checks
==================

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Command
     - What it does
     - Run time
   * - ``make scan-shift``
     - traces the chains in the netlist and shifts a pattern through all of them
     - about 90 s
   * - ``make reset-four-state``
     - resets the netlist from unknown flops and checks the control outputs
     - about 20 s
   * - ``make scan-shift-fault``
     - runs the scan shift on two damaged copies of the netlist
     - about 105 s
   * - ``make reset-four-state-fault``
     - runs the reset check on two damaged copies of the netlist
     - about 60 s

The checks need Yosys, Icarus Verilog and Python 3, and ``FLOW_HOME`` set to the installed OpenROAD-flow-scripts. For example, ``make scan-shift NETLIST=build/netlist/stand_in.v`` checks the netlist written from the post-clock-tree database. Each check prints its progress, ends with a PASS line or with lines that begin with ``FAIL``, and exits non-zero on a failure. It also fails when it cannot run: a missing tool, netlist or model, a netlist statement that the reader does not know, a compiler warning, or a simulation that stops early or runs out of time. The logs are kept in ``build/netlist/scan_shift/NAME`` and ``build/netlist/reset/NAME``, where NAME is the netlist's file name. To keep the cell models, damaged copies and logs in another folder, set ``NETLIST_DIR``.


Cell models
===========

The standard cells are simulated from models that ``tests/netlist/cell_models.sh`` writes into ``build/netlist/cells.v`` at build time. It reads the typical-corner Liberty of the installed ASAP7 platform (all five cell groups in LVT, RVT and SLVT) with Yosys ``read_liberty``, which turns the Liberty function of each cell into Verilog. Yosys cannot model the clock gates, whose latch is given as a state table, so the testbench's hand-written ``ICGx1_ASAP7_75t_L`` model is used. Tap, filler and decap cells get empty modules. The SRAMs use the testbench models with their address-unique fill.

The models have no delays, so both checks are zero-delay simulations of the logic.


Scan shift
==========

``tests/netlist/scan_chains.py`` first derives the chains from the netlist. From each ``scan_out[i]`` it walks back through buffers, inverters and scan flops, from QN to SI, until it reaches a scan input. Every cell whose name begins with SDF counts as a scan flop, so that a flop resized by repair (one ``SDFHx2_ASAP7_75t_R`` in the current netlist) is covered too. The netlist fails when:

- a chain's port is missing, or the walk meets an undriven net, a constant, a loop or any cell other than a buffer, an inverter or a scan flop,
- the walk ends at ``scan_in[j]`` with j other than i,
- a chain has no flops or more than 600,
- a scan flop is on two chains or on none,
- a storage cell other than the two stages of the reset synchronizer is not a scan flop.

The simulation then holds ``scan_en`` at 1 and drives every ``scan_in`` with its own pseudo-random sequence at once, while all flops start unknown. After the edge that ends cycle k, ``scan_out[i]`` must show the bit that was driven into ``scan_in[i]`` in cycle k - L + 1, where L is the chain's traced length. The bit is inverted when the chain has an odd number of flops and inverters. The run lasts the longest chain plus 400 cycles, so at least 401 bits of every chain are compared. An unknown output counts as a mismatch. An output that is one cycle early or late fails on about half of its bits.

Icarus is used rather than Verilator because a stage with an unknown or floating input shows up as a mismatch in four-state simulation, and because the netlist compiles in about 10 s in Icarus against about two minutes in Verilator.

The check leaves out:

- the order of the flops within a chain, which a shift cannot see,
- capture (a cycle with ``scan_en`` at 0 between two shifts),
- the clock gates with SE at 0,
- timing, which sign-off checks in the ``shift`` mode. That mode leaves ``scan_en`` free, so the paths into every SI pin and the ``scan_en`` tree to the SE pins and clock gates are timed at 10 ns.


Four-state reset
================

Every flop starts unknown, because Icarus starts every register at X. The clock runs, ``scan_en`` is 0 from the start, and the inputs are idle: ``cmd_valid`` and ``pix_valid`` low, all data and ``scan_in`` at 0, and ``tile_ready`` high. ``rst_n`` is held low from time 0 for 12 cycles of ``clk``, the minimum reset length in the specification (section Minimum reset length), and the run goes on for 100 cycles after its release. In the table, F3 is the third rising edge after ``rst_n`` falls and R2 the second after it rises, as in the interface description (section Reset). Every check is made between two rising edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``cmd_ready``, ``pix_ready``, ``tile_valid``
     - known from F3 to the end of the run, and low from the second edge of the reset to R2
   * - ``tile_last``, ``tile_status``
     - known from F3 to the end of the run
   * - ``scan_out[23:0]``
     - known from F3 to the end of the run, with ``scan_en`` at 0
   * - ``tile_valid``
     - low after R2, because no tile is sent from an idle block
   * - ``cmd_ready``
     - high after R2, so that the first command can be accepted at R3
   * - ``tile_data``, ``tile_index``
     - not judged, because they carry data and may be unknown while ``tile_valid`` is low. The run reports the number of cycles in which they are unknown.

These are the control outputs. Every output that is ever unknown is reported with the number of cycles, in reset and after it.

The check leaves out:

- SRAM contents, which start from the testbench fill rather than unknown,
- traffic during the reset and the first access after it, which the testbench covers on the RTL,
- resets longer than the minimum,
- any X that the gate models pass on where the real logic would give a known value. The models propagate X one operator at a time, so such a case would show up as a failure and not be hidden.


Chain ends
----------

With ``scan_en`` at 0, each ``scan_out[i]`` shows the QN of its chain's last flop, so that flop must be one that the synchronous reset clears. The stitch (``flow/scripts/stitch.tcl``, run at the end of global placement) finds such flops by connectivity. The reset net is the output net of the synchronizer flop in ``u_reset_sync`` that feeds no other synchronizer flop, together with every net reached from it through buffers and inverters. A scan flop counts as cleared when the cell driving its D pin has an input on the reset net. Each chain ends on the east-most cleared flop of its band.

Some bands hold no flop that counts as cleared. Over the lane slices there are only data registers, and the written bits of ``u_stack_ctrl`` take the reset through a shared clear one gate further back. Such a band takes the cleared flop nearest its east end from another band that keeps a cleared flop for its own end, so its chain is one flop longer and the lending chain one shorter. The stitch stops with an error when no band can lend one. It prints the flop that ends each chain and every loan.

Flop names are not used, because Yosys names a flop ``$_SDFF_`` for any synchronous clear, data conditions included. Note that an input on the reset net does not by itself prove a clear. The four-state simulation is the check that every chain end is cleared.


Fault runs
==========

Each fault target writes a damaged copy of the netlist into ``NETLIST_DIR`` with ``tests/netlist/damage.py`` and runs the check on it. The target passes only when the check fails and its failure names the damaged chain or output.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Damage
     - Expected failure
   * - ``scan-shift-fault``
     - the SI pin of the middle flop of chain 5 left unconnected
     - the trace reports chain 5 broken
   * - ``scan-shift-fault``
     - the SE pin of the same flop tied low
     - the trace passes, and the simulation reports chain 5 wrong
   * - ``reset-four-state-fault``
     - the D pin of the register behind ``tile_last`` fed from its own QN, so that it has no reset path
     - ``tile_last`` unknown
   * - ``reset-four-state-fault``
     - ``scan_out[11]`` moved from its chain's last flop onto the nearest flop before it that is not cleared by the rule of the stitch
     - ``scan_out[11]`` unknown

The second damage refuses a netlist whose chain 11 already ends on a flop that is not cleared, such as the final netlist of run 07.


Results
=======

On the netlist written from the post-clock-tree database (``build/netlist/stand_in.v``, 58,989 instances):

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Result
     - Run time
   * - ``make scan-shift``
     - pass, 24 chains of 287 to 290 flops, all 6,957 scan flops on exactly one chain, 401 to 404 bits compared on each chain without a mismatch
     - 93 s
   * - ``make reset-four-state``
     - fail, ``scan_out[0]`` to ``scan_out[16]`` unknown in every cycle from F3 on. The other control outputs pass every rule above.
     - 18 s
   * - ``make scan-shift-fault``
     - pass, both damaged copies fail as expected
     - 104 s
   * - ``make reset-four-state-fault``
     - pass, ``tile_last`` unknown in every cycle
     - 22 s

Chains 0 to 16 of that netlist ended on the drain's output data register (``u_drain.out_beat`` and ``u_drain.spare1``), which has no reset. With ``scan_en`` at 0, each of those ``scan_out`` pins therefore showed a ``tile_data`` bit, which stays unknown until the first tile beat. The stitch then ended each chain on its east-most flop whose name carried Yosys's ``$_SDFF_`` or ``$_SDFFE_``.

On the final netlist of the run record *Clean run and full sign-off*, ``make scan-shift`` passes (134 s) and ``make reset-four-state`` still fails on one output, ``scan_out[11]``. Chain 11 ends on ``lanes[1].u_lane.e2_diff_c1[5]``, whose synchronous clear is a data condition and not the reset. The other 28 judged outputs are known from F3 on.

The stitch by connectivity was run on the slice placement of that run. Global placement was rebuilt from its slice database, and the netlist was written from the new database with ``write_verilog``. The stitch found 477 of the 6,957 scan flops cleared by the reset. Chains 11 and 23 had none in their bands and took one each:

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - Chain
     - Flops
     - Last flop
     - Lent by
   * - 11
     - 291
     - ``u_drain.spare_head[1]``
     - chain 12, 8.7 um from the band's east end
   * - 23
     - 288
     - ``u_stack_ctrl.tile_index1[6]``
     - chain 15, 26.2 um from the band's east end

The other chains end in their own bands, on flops of ``u_stack_ctrl`` (counter snapshots, clear color and tile index), ``u_drain`` and ``u_cmd_queue``. On that netlist:

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Result
     - Run time
   * - ``make reset-four-state``
     - pass, all 29 control outputs known from F3 to 100 edges after R2
     - 23 s
   * - ``make scan-shift``
     - pass, 24 chains of 288 to 291 flops, all 6,957 scan flops on exactly one chain, 401 to 404 bits compared on each chain without a mismatch
     - 142 s
   * - ``make reset-four-state-fault``
     - pass, ``tile_last`` unknown in every cycle, and ``scan_out[11]`` unknown in every cycle once moved onto ``u_drain.out_beat[116]``
     - 62 s

These results come from the global placement database, before repair, the clock tree and the ECO.

On the final netlist of the run record *Closure run and sign-off* (run 09), which was built with this stitch from synthesis, only chain 23 had no cleared flop in its band. It took ``u_stack_ctrl.snapshot0[115]`` from chain 17, 21.9 um from its east end, and chain 11 ended in its own band on ``u_stack_ctrl.snapshot0[93]``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Check
     - Result
     - Run time
   * - ``make scan-shift``
     - pass, 24 chains of 287 to 291 flops, all 6,957 scan flops on exactly one chain
     - 99 s
   * - ``make reset-four-state``
     - pass, all 29 control outputs known from F3 to 100 edges after R2
     - 16 s
   * - ``make reset-four-state-fault``
     - pass, ``tile_last`` unknown in every cycle, and ``scan_out[11]`` unknown in every cycle once moved from ``u_stack_ctrl.snapshot0[93]`` onto ``u_drain.out_beat[93]``, which the reset does not clear
     - 45 s
