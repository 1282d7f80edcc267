===============================
Compositor slice hand-off views
===============================

``comp_slice`` is delivered to the GPU top as a hard block with its layout, an abstract, two timing models, the netlist, its parasitics and the constraints of both modes. All of them are written from one database, the final routed database of the flow with the clock tree built, so that they describe the same layout. How you place and connect the block is described in the integration notes.


Building the views
==================

You build the views with

.. code-block:: text

   make handoff

which writes them into build/handoff/ and then runs the pin check below. Every step prints a line that starts with ``handoff:`` and names the file it wrote, and the logs of the OpenROAD sessions are kept in build/handoff_work/logs/. A step that cannot run stops the target, and its view is removed. Every session runs with four threads.

The make variable ``HANDOFF_DB`` names the database (default build/flow/final/comp_slice.odb), and the GDS is taken from the file of the same name with the suffix .gds. The views are written again whenever the content of the database changes, and the views of the previous database are removed first, so that no view of another database is left in build/handoff/. ``make handoff`` never starts the flow itself, so you build the final stage and its GDS first (``make gds``).

Each view also has a target of its own: ``handoff-gds``, ``handoff-lef``, ``handoff-netlist``, ``handoff-spef``, ``handoff-lib`` and ``handoff-sdc``. Before the flow is routed, you can write trial views from the clock-tree database with

.. code-block:: text

   make handoff-lef handoff-netlist handoff-lib handoff-sdc HANDOFF_DB=build/flow/cts.odb HANDOFF_PARASITICS=placement

Trial views take their wire parasitics from the placement and are not for release. The SPEF target fails on a database that is not routed, and the GDS target fails until the final stage has written its GDS.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Contents
     - Written by
   * - ``comp_slice.gds``
     - layout of the final stage, with its filler cells
     - copied from the final stage
   * - ``comp_slice.lef``
     - outline, signal pins on M4, supply pins on M9, blockages on M1 to M8
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``comp_slice_ss.lib``
     - timing model at SS, ``func`` mode
     - ``write_timing_model``, SS libraries only
   * - ``comp_slice_ff.lib``
     - timing model at FF, ``func`` mode
     - ``write_timing_model``, FF libraries only
   * - ``comp_slice.v``
     - netlist with scan, without taps, fill and decaps
     - ``write_verilog``
   * - ``comp_slice.spef``
     - parasitics of every routed signal net
     - ``extract_parasitics`` with the platform's rcx_patterns.rules, ``write_spef``
   * - ``comp_slice_func.sdc``, ``comp_slice_shift.sdc``
     - constraints of the two modes
     - copied from constraints/


Abstract
--------

The signal pins sit on M4, the inputs on the west edge and the outputs on the east edge. The abstract blocks M1 to M8 over the whole area that the block's shapes cover, so the top routes no signal across the block. M8 is blocked because it holds the block's own mesh, which has no pins.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. M9 holds no other shape of the block, so the abstract leaves M9 open, and you lay the top's M9 straps onto these pins. A top strap of one supply must not cross a pin of the other.

``write_abstract_lef`` also blocks the implant layers and M9. The hand-off step removes those blockages, after it has checked on the database that every M9 shape is a supply pin.

Timing models
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 20 24 30

   * - File
     - Library
     - Corner
     - Mode
   * - ``comp_slice_ss.lib``
     - ``comp_slice_ss``
     - SS, 0.63 V, 100 C
     - ``func`` (``scan_en`` held at 0)
   * - ``comp_slice_ff.lib``
     - ``comp_slice_ff``
     - FF, 0.77 V, 0 C
     - ``func`` (``scan_en`` held at 0)

Each model is written in an OpenROAD session of its own, in which only that corner's libraries are loaded. With both corners loaded, the fast view would carry the slow corner's clock-to-output delays and hide hold misses at the top. The session reads the database, the hand-off SPEF and the functional constraints with ``clock_tree_built`` set to 1, so the clock is propagated through the built tree.

The constraints for the models are written without their ``set_driving_cell`` lines (build/handoff_work/comp_slice_func_views_ss.sdc and _ff.sdc). ``write_timing_model`` would otherwise count the driver of ``clk`` into every arc and the drivers of the inputs into their setup and hold times, while the top times its own drivers.

Each model holds:

- setup and hold of every input against the rising edge of ``clk``,
- clock-to-output delay and transition of every output, as tables over the load,
- the capacitance of every input pin,
- the shortest and longest insertion delay from ``clk`` to the block's registers (``min_clock_tree_path`` and ``max_clock_tree_path``), which you use to balance the top's tree,
- ``VDD`` and ``VSS`` as power and ground pins.

What the models leave out:

- Paths inside the block. They are closed by the block's own sign-off.
- Derates. The arcs are the corner's delays without the 5% OCV derate and the 10% SRAM derate of the block's constraints (a model written with and without the derate lines gave the same arcs). The top's own derates apply to the block's arcs as to any other cell.
- The input transition. Setup and hold are single values taken with an ideal transition at the pin, so the slew of your driver at the pin does not change them.
- Slew and capacitance limits on the pins. The top must keep the transition at the block's inputs within the platform's limits by its own constraints.
- The ``shift`` mode. ``scan_en`` has no arc, because it is held by case analysis. The ``scan_in`` pins keep their setup and hold, and ``scan_out`` its clock-to-output delay.
- Power, leakage and noise.

Note that the SRAMs (``fakeram_256x128``, ``fakeram7_256x32``) have a Liberty view at one typical corner only, which the block uses at SS and at FF with the 10% derate of its constraints. Every SRAM path inside the block, and with it the block's timing closure that these models rest on, is therefore an estimate. No port arc passes through an SRAM, because every port is registered.

Netlist
-------

``comp_slice.v`` is the flat netlist of the database, with the scan flops, the clock tree and the repair buffers. Cells without a signal pin (taps, fill and decaps) are left out, because they only join the supplies and have no function. The top needs them neither for timing nor for simulation, and the GDS holds them. The step prints how many of each it left out. Supply ports are not written, and the SRAMs appear as instances of ``fakeram_256x128`` and ``fakeram7_256x32``, for which you supply the models.

Parasitics
----------

``comp_slice.spef`` is extracted from the routed database with the platform's rcx_patterns.rules. ASAP7 has one set of extraction rules, so the same file serves SS and FF. Its names match ``comp_slice.v``. The step stops if any signal net with a load is not routed, and the timing-model sessions stop if a loaded driver has no parasitics.

Constraints
-----------

The SDC files are copies of the block's constraints, which sign-off reads. They are not written out after the tree, for three reasons:

- The port budgets count from the mean clock arrival at the block's registers, and ``at_mean_arrival`` picks the register nearest that mean at the corner that is loaded. On the clock-tree database the chosen register differs between SS and FF in ``shift``, so one written file would fit one corner only.
- ``write_sdc`` drops the comments, and sign-off wants a written reason beside every exception.
- The copies stay the single source, so the block and the top read the same budgets.

To read them, you load the block's netlist and SPEF, one corner per session, and set ``clock_tree_built`` to 1 before ``read_sdc``. They source /opt/signoff/sdc.tcl, which comes with the sign-off command. The hand-off step reads each copy back in this way at SS and at FF, fails on any warning or on a database without a clock tree, and prints the mean arrival, the register that the budgets count from and the worst setup and hold slack.

The budgets themselves are listed in the specification (section Timing budgets). At the top, you constrain each interface to its share of the cycle, counted from the same mean arrival, which the timing models give as the range of insertion delays on ``clk``.


Pin check
=========

``make handoff-check`` (scripts/check_handoff.tcl) reads the views in build/handoff/ and fails unless:

- the abstract, the netlist and both timing models have the same signal pins, with the same directions,
- the abstract's supply pins are ``VDD`` (power) and ``VSS`` (ground) on M8 or M9, and its signal pins lie on M1 to M7,
- the abstract blocks exactly M1 to M8,
- each model has ``VDD`` and ``VSS`` as supply pins and is characterized at its corner's voltage.

A missing view, an unparsed port line or an unreadable file also fails. To check other files, set ``HANDOFF_CHECK_DIR`` to their folder. The check was seen to fail on a copy of the views in which ``tile_ready`` was turned into an output in the abstract and ``scan_en`` renamed in the FF model:

.. code-block:: text

   FAIL: comp_slice.lef and comp_slice.v have the same 427 pins (direction differs: {tile_ready output/input})
   FAIL: comp_slice.v and comp_slice_ff.lib have the same 427 pins (only in comp_slice.v: scan_en; only in comp_slice_ff.lib: scan_enable)
   check_handoff: FAIL, 2 checks missed


Status
======

The flow is not routed yet, so the views have been written only as trial views from the clock-tree database with placement parasitics. The abstract, the netlist, both timing models and both constraint copies were written and passed the pin check. The GDS and SPEF steps failed as intended, for lack of a GDS and of routed nets. No view has yet been written from the final database, and the abstract and models have not been read by a top-level flow.
