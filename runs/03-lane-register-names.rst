Lane register names after flattening
====================================

The first synthesis of the full RTL at four lanes stopped in the slice step, because 160 lane registers had names outside the rule::

    ERROR: 160 lane registers outside the naming rule, for example {lanes\[0\].u_lane.ab\[0\]$_DFF_P_} ...

The RTL names its registers as the rule asks. The names came from wires that alias a register's output, such as ``wire [7:0] ab = e1_word_c3`` and ``cs_c0``, ``cs_c1``, ``cs_c2`` and ``as``. When Yosys flattens the design it keeps one name for each net, and among public wires with equal standing it takes the one that sorts first, so ``ab`` won over ``e1_word_c3``. ``rename -wire`` then named the flops after it.

A first fix set ``keep`` on each register's output wire in ``SYNTH_CANONICALIZE_TCL``. The names came out right, but the netlist grew from 84,876 to 274,295 cells, 152,325 of them BUFx2, so that fix was dropped. A custom attribute in place of ``keep`` left the names as they were.

The fix that stands is ``flow/scripts/synth_names.tcl``. Before flattening it folds the front end's buffer cells in the lane modules (``opt_expr``, ``opt_clean``), then hides every other name of a lane register's output (``rename -hide`` on the aliases, ports excepted). After that every lane flop carries its ``e<N>_`` name, or the name of the lane output that it drives (``out_cov_e7``, ``out_cov_e8``), which the rule maps to its stage.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (four lanes)
     - Lane flops outside the rule
   * - stock
     - 84,876
     - 160
   * - ``keep`` on register outputs
     - 274,295
     - 0
   * - aliases hidden (the flow now)
     - 84,876
     - 0

The same count at two lanes was 54,645 cells with the aliases hidden. The RTL needs no change, but an alias of a register that sorts before ``e`` will no longer show up in a netlist, which you may notice when you search one.
