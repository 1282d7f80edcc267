===============================
Compositor slice hand-off views
===============================

``comp_slice`` is delivered to the GPU top as a hard block. The top places it four times and must be able to place, power, clock, time and test it from the views alone, without this repository. Every view is written from one database, the final routed database of the flow with its clock tree, so that all of them describe the same layout. How you place and connect the block is described in the integration notes.


Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - File
     - Contents
     - Written by
   * - ``comp_slice.gds``
     - layout of the final stage, with its fill and decaps
     - copied from the final stage
   * - ``comp_slice.lef``
     - outline, signal pins on M4, supply pins on M9, blockages on M1 to M8
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``comp_slice.v``
     - netlist with scan and the clock tree, without taps, fill and decaps
     - ``write_verilog``
   * - ``comp_slice_lvs.v``
     - the same netlist with the supply ports ``VDD`` and ``VSS``, every supply pin and the decaps, for LVS at the top
     - ``write_verilog -include_pwr_gnd``
   * - ``comp_slice.spef``
     - parasitics of every routed signal net, for SS and FF
     - ``extract_parasitics``, ``write_spef``
   * - ``comp_slice_func_ss.lib``, ``comp_slice_func_ff.lib``
     - timing model of the ``func`` mode at SS and FF
     - ``write_timing_model`` and flow/scripts/handoff_liberty.tcl, one corner for each session
   * - ``comp_slice_shift_ss.lib``, ``comp_slice_shift_ff.lib``
     - timing model of the ``shift`` mode at SS and FF
     - ``write_timing_model`` and flow/scripts/handoff_liberty.tcl, one corner for each session
   * - ``comp_slice_func_ss_early.lib`` and the three others
     - the same models with the earliest clock-to-output of every output, for hold
     - flow/scripts/handoff_liberty.tcl, from the session of its model
   * - ``comp_slice_func_ss.sdc``, ``comp_slice_func_ff.sdc``, ``comp_slice_shift_ss.sdc``, ``comp_slice_shift_ff.sdc``
     - constraints of each mode with the port delays resolved at each corner
     - flow/scripts/handoff_sdc.tcl
   * - ``comp_slice_scan.txt``
     - scan chains, their ports, lengths and flops in shift order
     - scripts/scan_description.tcl
   * - ``comp_slice_manifest.txt``
     - size in bytes and SHA-256 of every view above
     - ``make handoff`` after its checks pass

To check a delivery, you compare the output of ``sha256sum`` and ``stat -c %s`` for each file with its line in the manifest. The manifest also names the database that the views were written from by its fingerprint, the SHA-256 of the DEF that OpenROAD writes from it. The .odb file itself is not named by its checksum, because a few hundred of its bytes differ between builds from the global-route stage on, while every instance, net, wire and pin repeats.

No view carries a date. The GDS has zero in the time fields of its library and structure records, and the SPEF has an empty ``*DATE``, so views built again from the same commit have the same bytes and the same lines in the manifest. signoff/fingerprints holds the fingerprint of every stage's database of the release build, and ``make fingerprint-check`` compares a build with them.


Abstract
--------

The signal pins sit on M4. The west edge holds ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and the command and pixel ports, among them the outputs ``cmd_ready`` and ``pix_ready``. The east edge holds the tile ports, among them the input ``tile_ready``, and ``scan_out``. Each pin is centred on one of the block's own M4 tracks, and the integration notes give the placement grid that keeps the pins on the top's tracks in each orientation. The abstract blocks M1 to M8 over the whole area that the block's shapes cover, so the top routes no signal across the block. The pins lie inside the M4 blockage at the block's edge, as in the platform's fakeram abstracts, and are reached from outside the block. M8 is blocked because it holds the block's own mesh, which has no pins.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 11 of each. M9 holds no other shape of the block, so the abstract leaves M9 open, and you lay the top's M9 straps onto these pins. A top strap of one supply must not cross a pin of the other. ``write_abstract_lef`` also blocks the implant layers and M9. The hand-off step removes those blockages, after it has checked on the database that every M9 shape is a supply pin.

Timing models
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 22 26

   * - File
     - Library
     - Corner
     - ``scan_en``
   * - ``comp_slice_func_ss.lib``
     - ``comp_slice_func_ss``
     - SS, 0.63 V, 100 C
     - held at 0
   * - ``comp_slice_func_ff.lib``
     - ``comp_slice_func_ff``
     - FF, 0.77 V, 0 C
     - held at 0
   * - ``comp_slice_shift_ss.lib``
     - ``comp_slice_shift_ss``
     - SS, 0.63 V, 100 C
     - free
   * - ``comp_slice_shift_ff.lib``
     - ``comp_slice_shift_ff``
     - FF, 0.77 V, 0 C
     - free

Each mode and corner has two models. The one named in the table is the latest model, which you read for setup. Beside it, ``comp_slice_MODE_CORNER_early.lib`` (library ``comp_slice_MODE_CORNER_early``) is the earliest model, which you read for hold, in OpenSTA with ``read_liberty -max`` for the first and ``read_liberty -min`` for the second. The two differ only in the clock-to-output arcs.

Each model is written in an OpenROAD session of its own, in which only that corner's libraries are loaded. With both corners loaded, the fast model would carry the slow corner's clock-to-output delays and hide hold misses at the top. The session reads the database, the hand-off SPEF and the mode's constraints, and propagates the clock through the built tree.

The constraints for the models are written without their ``set_driving_cell`` and ``set_load`` lines (build/handoff_work/comp_slice_MODE_views_CORNER.sdc). ``write_timing_model`` would otherwise count the driver of ``clk`` into every arc (about 25 ps) and the drivers of the inputs into their setup and hold times, while the top times its own drivers. It also builds each output's table over the load on top of the load that the constraints set, so the 10 fF of the constraints would count twice. Run 09's models were written with it, and their output arcs were 21.5 to 28.1 ps late at SS and 11.3 to 12.8 ps at FF. In the ``shift`` models ``scan_en`` is free, as the shift constraints leave it, so they carry its arcs to every scan flop and clock gate, which the top must time. In the ``func`` models ``scan_en`` is held at 0 and has no arc. Note that the setup time of ``scan_en`` is long, because its buffer tree reaches all 6,957 scan flops and the four clock gates (in run 10 up to 2,612.3 ps at SS and 1,919.7 ps at FF without the OCV, and 2,762.9 ps and 2,029.4 ps with it). It fits the 10 ns shift period, but the top must switch ``scan_en`` early enough before the first shift or capture edge.

Each model holds:

- setup and hold of every input that reaches a register, against the rising edge of ``clk``, with the block's own OCV in them (except in release 1.0, see below),
- clock-to-output delay and transition of every output, as tables over the load, from the output's latest path in the latest model and from its earliest path in the earliest model,
- the capacitance of every input pin,
- ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, the earliest and the latest arrival from the ``clk`` pin at a register clock pin of the final tree at that corner, which you use to balance the top's tree,
- ``VDD`` and ``VSS`` as power and ground pins.

``write_timing_model`` gives the clock tree paths itself, so they are not added afterwards. They count from an ideal edge at the ``clk`` pin, without the driver of ``clk`` and without derates. The Liberty step measures the same earliest and latest arrival on the tree and stops if either differs from the model by more than 0.5 ps. It was seen to stop on a model whose ``max_clock_tree_path`` had been raised by 1 ps.

``write_timing_model`` gives each output one arc, from its latest path, so a top that read only that model would take it for hold as well. In run 10 at SS, ``tile_valid`` rose 421.0 ps after ``clk`` on its earliest path and 533.0 ps on its latest (without derates and external load), and the model gave the later figure for both. The Liberty step therefore measures the earliest and latest arrival of each edge at every output and writes the earliest model, whose output arcs are the latest model's less that gap. Both paths end in the output's own buffer, so the gap does not depend on the load. The earliest model is a file of its own, because OpenSTA used only one of two arcs between the same pins of one cell. The step also records both arrivals (build/handoff_work/model_arrivals_MODE_CORNER.txt) for the model check below.

Setup and hold are single values, not tables over the input transition, because ``write_timing_model`` writes no such tables. They are taken with a transition of 0 ps at the pin, because the model's constraints set no driver and no input transition. A real transition makes the setup time longer and the hold time shorter. In run 07 at SS, a 40 ps transition at ``cmd_valid`` moved its setup from -94.0 ps to -79.6 ps and its hold from 125.7 ps to 111.3 ps. You therefore add the effect of your transition to the setup of your paths into the block, or keep the transition at its pins small.

The setup and hold arcs that ``make handoff`` writes carry the block's own OCV, so you read the models without a derate of your own on them. ``write_timing_model`` ignores the derates of the constraints, so the Liberty step measures the setup and hold time of each edge at every input in the same session, once with the derates of the constraints and once without them. With the derates, setup takes the late data path (1.05) against the early clock path (0.95), and hold the early data path against the late clock path, as the block's sign-off times them. A setup time is the period less the input's arrival and its slack, and a hold time is the arrival less the slack. Both count from the ``clk`` port with the clock uncertainty set to 0 and no transition at the pin, as the arcs of ``write_timing_model`` do. Each arc then grows by its own pin's difference between the two measures. The step stops if a measure without derates differs from the arc that ``write_timing_model`` wrote by more than 0.5 ps, or if the timed inputs and the arcs do not match one for one. It was seen to stop in a session that kept the clock uncertainty of the constraints, which adds 8 ps to every hold time (``cmd_valid`` at FF, 104.211 ps in the arc and 112.211 ps measured).

Release 1.0's models (the ``.lib`` files of its manifest under Release runs) were written before the Liberty step added the OCV, and their setup and hold arcs leave it out. With those models you add the figures of the table below as margin to the setup and hold that your paths into the block must meet. Release 1.1's models carry the OCV in their arcs.

A ``-cell_check`` derate on the model cannot stand in for the OCV. Most setup times of the block are negative, because its own clock tree lies on the clock side of the check. At SS the falling ``cmd_data[28]`` has a setup time of -81.4 ps without derates, and its OCV makes that -62.6 ps. A late check derate of 1.2 would make it -97.7 ps, which loosens the check. You therefore set no ``-cell_check`` derate on either release's models.

.. list-table:: Block OCV of the setup and hold arcs, largest of each input group in ps, run 10
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Inputs
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``cmd_``
     - 18.8
     - 19.2
     - 11.3
     - 11.6
   * - ``pix_``
     - 22.2
     - 20.5
     - 12.8
     - 12.4
   * - ``tile_ready``
     - 30.1
     - 20.1
     - 18.8
     - 13.0
   * - ``rst_n``, ``scan_in``
     - 19.8
     - 20.4
     - 12.3
     - 12.7
   * - ``scan_en``, ``shift`` only
     - 150.7
     - 18.9
     - 109.7
     - 11.2

The table gives the ``func`` mode, except for the last row. The ``shift`` mode has the same figures to within 0.1 ps, and ``scan_en`` in addition. The OCV of every arc is at least 14.8 ps at SS and 9.4 ps at FF.

``make handoff-derates`` measures the block's derated timing again, in a session of its own for each mode and corner, and records the figure with derates, the figure without them and the model's figure of every port (build/handoff_work/derates_MODE_CORNER.txt). The model check compares the models with it. On release 1.0's views it gave the table's figures as the OCV that their arcs leave out. On run 10's database the setup and hold arcs of all four models with the OCV lay within 0.004 ps of the derated block, and the block's derated timing was the same as for release 1.0.

What the models leave out:

- Paths inside the block. They are closed by the block's own sign-off.
- Derates on the clock-to-output arcs. An output arc is the block's whole delay from the ``clk`` pin without derates, and the block's own derates scale it by exactly 1.05 (no output path passes an SRAM). Your ``-cell_delay`` derate on the model covers it if it is 5% or more, early and late. In run 10 the derates moved the output arcs by up to 27.3 ps (latest) and 22.2 ps (earliest) at SS and by 17.1 ps and 13.7 ps at FF. A ``-cell_delay`` derate does not reach the setup and hold arcs, so it does not count their OCV twice.
- Clock uncertainty. You add your own.
- Slew and capacitance limits on the pins. The top must keep the transition at the block's inputs within the platform's limits by its own constraints.
- Power, leakage and noise.

Note that the SRAMs (``fakeram_256x128``, ``fakeram7_256x32``) have a Liberty view at one typical corner only, which the block uses at SS and at FF with the 10% derate of its constraints. Every SRAM path inside the block, and with it the block's timing closure that these models rest on, is therefore an estimate. No port arc passes through an SRAM, because every port is registered.

Netlist
-------

``comp_slice.v`` is the flat netlist of the database, with the scan flops, the clock tree and the repair buffers. Cells without a signal pin (taps, fill and decaps) are left out, because they only join the supplies. The top needs them neither for timing nor for simulation, and the GDS holds them. Supply ports are not written, and the SRAMs appear as instances of ``fakeram_256x128`` and ``fakeram7_256x32``, for which you supply the models. Instance names that hold brackets or dots are escaped identifiers. Because the decaps hold devices that the GDS contains, this netlist is not for LVS.

LVS netlist
-----------

``comp_slice_lvs.v`` is the netlist for LVS of the top. It has the supply ports ``VDD`` and ``VSS`` and connects every supply pin of every instance to them. It holds every cell that contains devices: the logic, the clock tree, the repair buffers and the decaps (``DECAPx1`` to ``DECAPx10`` in all three threshold voltages). The SRAMs are instances without contents, because their layout in the GDS is an empty reference to the platform's cell, so the top's LVS must treat ``fakeram_256x128`` and ``fakeram7_256x32`` as black boxes.

Fill (``FILLER``, ``FILLERxp5``) and taps (``TAPCELL_ASAP7_75t_L``) are left out. The kit's cell netlists give the taps no device and have no entry for the fill, and their layouts hold no gate over active, so a netlist extracted from the GDS has nothing to match them to. The step reads the kit's netlists (asap7sc7p5t_28_R, _L and _SL) from ``$PDK_ROOT`` to decide which cells without a signal pin to keep, and it fails if ``PDK_ROOT`` is not set.

Parasitics
----------

``comp_slice.spef`` is extracted from the routed database with the platform's rcx_patterns.rules. ASAP7 comes with this one set of extraction rules, which holds a single nominal model and no temperature terms. There is no Cworst or Cbest rule set to extract from, so the file is the nominal RC corner, and the same file serves SS and FF. The block's sign-off reads the same extraction at both corners and covers the spread of the wires with the 5% derate on net delays in its constraints. If your process needs RC corners, you add that margin at the top.

Its names match ``comp_slice.v``. The step stops if any signal net with a load is not routed, and the timing sessions stop if a loaded driver has no parasitics.

Constraints
-----------

The hand-off SDCs stand alone. You read one with the netlist, the SPEF, the kit's Liberty of its corner and the SRAM Liberty, and nothing else. They source no file, and they set the clock as propagated, so the block is timed through its own tree.

The block's own constraints (constraints/comp_slice_func.sdc and comp_slice_shift.sdc) count the port budgets of the specification (section Timing budgets) from the register nearest the mean clock arrival, through a procedure of the sign-off tool that the top does not have. For each mode and corner, flow/scripts/handoff_sdc.tcl reads those constraints on the final database and the hand-off SPEF, finds the chosen register and its clock arrival, and writes the same constraints with each port delay as a plain number against the ``clk`` port. An input delay is the budget plus the reference register's arrival and an output delay is the budget less it, with the late arrival for setup and the early arrival for hold. That is how OpenSTA applies a delay given with ``-reference_pin``. The minimum output delays are therefore negative. Each file names its reference register and the two arrivals in a comment.

Every other line is copied with its comment, so each case analysis and timing exception keeps its written reason. The drivers and loads of the block's constraints (``BUFx4_ASAP7_75t_L`` on ``clk``, ``BUFx2_ASAP7_75t_L`` on the inputs, 10 fF on the outputs) stay in the hand-off SDCs.

The resolved numbers differ between SS and FF, because the tree is faster at FF and another register lies nearest the mean, and between the modes, because the budgets differ. So there is one file for each mode and corner.

Scan description
----------------

``comp_slice_scan.txt`` is generated from the final database by scripts/scan_description.tcl, and its header says so. It lists each chain with its ``scan_in`` and ``scan_out`` port, its length and the number of buffers on it, followed by the flops of every chain in shift order. Position 1 is the flop fed from ``scan_in``. The script traces each chain back from ``scan_out[i]`` through buffers, inverters and the QN to SI connections of the flops, and stops if a chain does not start at ``scan_in[i]``, if a flop is on two chains or on none, or if a chain is longer than 600 flops. It was seen to stop on the database with the SI pin of the last flop of chain 5 disconnected.

The scan flops (``SDFHx1_ASAP7_75t_L``) have only the inverting output QN, so the chain inverts at every flop. The polarity column gives each flop's state as the bit applied at ``scan_in`` (true) or its inverse (inverted), and the table gives the polarity at ``scan_out``. A chain of odd length with no inverter therefore shows the inverse of its input at ``scan_out``. The header also lists the storage cells that are on no chain, which are the two reset synchronizer flops, the clock gates and the SRAMs.


Building the views
==================

You build the views with

.. code-block:: text

   make handoff

which writes them into build/handoff/, runs the checks below and, when they pass, writes the manifest. Every step prints lines that start with ``handoff:`` and the time its session took, and the logs of the OpenROAD sessions are kept in build/handoff_work/logs/. A step that fails stops the target and removes its view. The sessions run one at a time with four threads each.

Before its checks, ``make handoff`` also runs ``make handoff-derates``, because the model check compares the models with the derated timing that it records. On run 10's database the sessions took about 33 minutes in all, 5 of them in the checks, against 16 minutes for release 1.0. The four sessions of ``make handoff-derates`` account for about 10 minutes of the increase, and each Liberty session now times every input twice.

The make variable ``HANDOFF_DB`` names the database (default build/flow/final/comp_slice.odb), and the GDS is taken from the file of the same name with the suffix .gds. ``HANDOFF_DIR`` and ``HANDOFF_WORK`` move the views and the work files to other folders. The views are written again whenever the content of the database changes, and the views of the previous database are removed first, so that no view of another database is left behind. ``make handoff`` never starts the flow itself, so you build the database and its GDS first (``make gds``).

Each view also has a target of its own: ``handoff-gds``, ``handoff-lef``, ``handoff-netlist``, ``handoff-lvs-netlist``, ``handoff-spef``, ``handoff-lib``, ``handoff-sdc`` and ``handoff-scan``. Before the flow is routed, you can write trial views from the clock-tree database with

.. code-block:: text

   make handoff-lef handoff-netlist handoff-lib handoff-sdc HANDOFF_DB=build/flow/cts.odb HANDOFF_PARASITICS=placement

Trial views take their wire parasitics from the placement and are not for release. The SPEF target fails on a database that is not routed, and the GDS target fails until the final stage has written its GDS.


Checks
======

``make handoff-check`` runs four scripts on the views in build/handoff/: the pin check, the LVS netlist check, and the timing check and the model check for each mode and corner. To check other files, you set ``HANDOFF_CHECK_DIR`` to their folder and ``HANDOFF_CHECK_REFERENCE`` to the folder of the recorded block timing, clock-to-output and derated timing. Any miss fails the target, and a missing view, an unparsed line or an unreadable file is a miss.

The pin check (scripts/check_handoff.tcl) fails unless:

- the abstract, the netlist and the four timing models have the same signal pins, with the same directions,
- the abstract's supply pins are ``VDD`` (power) and ``VSS`` (ground) on M9, its signal pins lie on M1 to M7, and it blocks exactly M1 to M8,
- every pin shape of the abstract, supply pins on M9 included, is a pin shape of the same net and layer in the GDS top cell, and the other way round, to within 1 nm, and every pin of the GDS has its label on one of its shapes (read with KLayout and scripts/handoff_gds_pins.py),
- each model has ``VDD`` and ``VSS`` as supply pins, is characterized at its corner's voltage and gives the clock tree paths on ``clk``,
- each model gives setup and hold on every ``scan_in`` and a clock-to-output arc on every ``scan_out``, the ``shift`` models setup and hold on ``scan_en``, and the ``func`` models no arc on ``scan_en``,
- the scan description is generated by its script and lists 24 chains.

The model check (scripts/check_handoff_models.tcl) runs once for each mode and corner. It wraps the block in a top with the same ports, reads the latest model with ``read_liberty -max`` and the earliest with ``read_liberty -min``, and creates a propagated clock at ``clk``. The clock must be propagated, because with an ideal clock OpenSTA takes the model's clock tree path off the output arcs. The check fails unless:

- the earliest and latest arrival of each edge at every output is within 1 ps of the arrival that the Liberty step recorded on the block without derates and without external load,
- every setup and hold time that the top sees is at most 1 ps shorter than the block's own derated figure from ``make handoff-derates``, for each edge of every input, and the block and the models have the same checks.

The top's setup and hold times are read with an input delay of 0 on every input, as the period less the slack and as the negated slack. For each group of inputs the check prints how far the models' figures lie from the derated block and the largest OCV that they carry. On the models with the OCV written from run 10's database (see Release runs) it printed for ``func`` SS:

.. code-block:: text

   check_handoff_models: func_ss clock-to-output of 173 outputs, largest difference 0.001 ps
   check_handoff_models: func_ss inputs cmd_* (41 pins): setup -0.001 to +0.001 ps against the derated block, OCV up to 18.8 ps; hold -0.001 to +0.000 ps against the derated block, OCV up to 19.2 ps
   check_handoff_models: func_ss inputs pix_* (161 pins): setup -0.001 to +0.001 ps against the derated block, OCV up to 22.2 ps; hold -0.001 to +0.001 ps against the derated block, OCV up to 20.5 ps
   check_handoff_models: func_ss inputs tile_* (1 pins): setup +0.000 to +0.001 ps against the derated block, OCV up to 30.1 ps; hold -0.000 to +0.000 ps against the derated block, OCV up to 20.1 ps
   check_handoff_models: func_ss inputs other (25 pins): setup -0.001 to +0.001 ps against the derated block, OCV up to 19.8 ps; hold -0.001 to +0.000 ps against the derated block, OCV up to 20.4 ps
   check_handoff_models: PASS, func_ss clock-to-output of 173 outputs within 1.0 ps of the block, and 912 setup and hold checks of 228 inputs no more than 1.0 ps looser than the derated block

The check failed on release 1.0's ``func`` SS pair, which leaves the OCV out. All 912 setup and hold checks were short, the ``cmd_`` inputs by 15.3 to 18.8 ps in setup and 15.7 to 19.2 ps in hold, and ``tile_ready`` by up to 30.1 ps in setup.

``make handoff-models-fault`` shows the check failing on a pair whose earliest model is a copy of the latest one, and ``make handoff-ocv-fault`` on the setup and hold of one pin. The second copies the ``func`` SS models with the rising setup of ``cmd_valid`` 5 ps shorter in the latest model and its rising hold 5 ps shorter in the earliest model, and expects the check to fail on both. On the models with the OCV from run 10's database they printed:

.. code-block:: text

   handoff-models-fault: the model check failed as expected:
   FAIL: scan_out[11] fall min: model 408.653 ps, block 390.606 ps
   FAIL: and 336 more
   check_handoff_models: FAIL, func_ss has 346 arrivals more than 1.0 ps from the block and 0 setup or hold checks looser than the derated block by more than 1.0 ps or missing
   handoff-ocv-fault: the model check failed as expected:
   FAIL: cmd_valid hold rise: model 138.855 ps, derated block 143.855 ps
   FAIL: cmd_valid setup rise: model -80.528 ps, derated block -75.528 ps
   check_handoff_models: FAIL, func_ss has 0 arrivals more than 1.0 ps from the block and 2 setup or hold checks looser than the derated block by more than 1.0 ps or missing

The LVS netlist check (scripts/check_lvs_netlist.py, run in KLayout) reads the GDS and counts the instances of its top cell by cell. A cell holds devices when its layout has a gate (7/0) over active (11/0), and a cell with no shape at all is a macro's reference. The check fails unless the LVS netlist has exactly as many instances of each cell as the GDS has of each device-holding or macro cell, none of the others, the ports ``VDD`` and ``VSS``, and both supply pins of every instance on them. It does not compare connectivity, which the block's own sign-off LVS does.

The timing check (scripts/check_handoff_timing.tcl) runs once for each mode and corner. It reads the hand-off SDC in a session with only the netlist, the SPEF and the kit's and the SRAMs' Liberty and LEF (OpenROAD links a netlist only against LEF masters). It fails if the SDC sources a file or calls a procedure of the sign-off tool, if a case analysis or exception has no written reason beside it, or if reading it gives a warning. It then compares the worst setup and hold slack, and the worst setup and hold slack of every port, with the block's own timing, which the SDC step recorded from the block's constraints on the same database and SPEF (build/handoff_work/timing_MODE_CORNER.txt). A difference over 1 ps fails it. The ports are compared one by one, because a wrong delay on a port whose paths are not the worst would not show in the worst slack.

``make handoff-check-fault`` shows the timing check failing. It copies ``comp_slice_func_ss.sdc`` with the maximum output delay of ``cmd_ready`` raised by 5 ps and expects the check to fail on that port. The worst slack does not move, so only the comparison port by port finds it. In run 07 it printed:

.. code-block:: text

   check_handoff_timing: func_ss worst setup slack 2.595 ps (block 2.595 ps), worst hold slack 22.160 ps (block 22.160 ps)
   FAIL: cmd_ready setup/hold slack 66.489/166.786 ps against 71.489/166.786 ps
   check_handoff_timing: FAIL, 1 differences over 1.0 ps in func_ss

The timing check also failed on the block's own comp_slice_func.sdc given as a hand-off SDC (``reaches outside the views: source /opt/signoff/sdc.tcl``) and on a hand-off SDC whose case analysis had lost its reason (``has no written reason beside: set_case_analysis``). The pin check failed on a copy of the views in which ``tile_ready`` was turned into an output and one M9 pin of ``VDD`` was moved by 1 um in the abstract, and ``scan_en`` was renamed in ``comp_slice_func_ff.lib``:

.. code-block:: text

   FAIL: comp_slice.lef and comp_slice.gds have the same 449 pin shapes, 22 of them supply pins on M9 (differ: {VDD M9 (11 in the LEF, 11 in the GDS)})
   FAIL: comp_slice.lef and comp_slice.v have the same 427 pins (direction differs: {tile_ready output/input})
   FAIL: comp_slice.v and comp_slice_func_ff.lib have the same 427 pins (only in comp_slice.v: scan_en; only in comp_slice_func_ff.lib: scan_enable)
   check_handoff: FAIL, 3 checks missed

``make handoff-lvs-fault`` shows the LVS netlist check failing on two netlists: ``comp_slice.v``, which has no supply ports and no decaps, and a copy of ``comp_slice_lvs.v`` with one ``DECAPx10_ASAP7_75t_R`` taken out. On run 10's views it printed, as on run 09's:

.. code-block:: text

   handoff-lvs-fault: comp_slice.v failed as expected:
   check_lvs_netlist: FAIL: no supply port VDD
   check_lvs_netlist: FAIL: no supply port VSS
   check_lvs_netlist: FAIL: 57998 instances without VDD and VSS on the supply ports
   handoff-lvs-fault: one_decap_short.v failed as expected:
   check_lvs_netlist: FAIL: DECAPx10_ASAP7_75t_R: 7072 in the netlist, 7073 device-holding in the layout

When the pin check reads the four models into one session, OpenSTA warns (STA-1111) that the ``scan_en`` arcs of the shift models are missing from the first model. The warning is expected.


Release runs
============

Release 1.2
-----------

The views of release 1.2 were written with ``make handoff`` from the final database of run 15 (runs/15-release-1.2.rst), the build that signed release 1.2 off, in 29 minutes beside the sign-off. Release 1.2 has not been released, and its release run will write them again. Every check passed:

.. code-block:: text

    check_handoff: PASS
    check_lvs_netlist: PASS: 104053 instances equal the layout's by cell, 6 of them macros without layout (fakeram7_256x32, fakeram_256x128), 38501 cells without devices left out (...)
    check_handoff_timing: PASS, func_ss worst slack and 426 ports within 1.0 ps of the block timing (largest difference 0.001 ps)
    check_handoff_models: PASS, func_ss clock-to-output of 173 outputs within 1.0 ps of the block, and 912 setup and hold checks of 228 inputs no more than 1.0 ps looser than the derated block

The timing and model checks passed in the same way for ``func`` FF, ``shift`` SS and ``shift`` FF. The budgets count from ``u_drain.spare0[83]`` at SS, whose clock arrives 254.080 ps (early) and 292.147 ps (late) against a mean of 273.1 ps, and from ``u_bank_seq.lane_input[0].mode_q[5]`` at FF, at 156.117 ps and 178.855 ps against 167.5 ps. The models give a clock tree path of 223.2 to 301.5 ps at SS and 141.5 to 201.3 ps at FF. ``make handoff-derates`` finds no setup or hold left out of the models, only the derates on the output arcs:

.. code-block:: text

    handoff_derates: SS func: summary, the model leaves out up to +0.0 ps of setup (pix_data[135]), +0.0 ps of hold (cmd_data[20]), +28.1 ps on the latest output (tile_valid) and +22.8 ps on the earliest output (scan_out[0])
    handoff_derates: FF func: summary, the model leaves out up to +0.0 ps of setup (pix_data[61]), +0.0 ps of hold (scan_in[16]), +16.5 ps on the latest output (tile_valid) and +14.0 ps on the earliest output (scan_out[0])

The four fault targets failed on their bad inputs as they must, and ``make handoff-repeat-check`` passed against the manifest committed from these views:

.. code-block:: text

    handoff-check-fault: the timing check failed as expected: FAIL: cmd_ready setup/hold slack 41.783/183.056 ps against 46.784/183.056 ps
    handoff-lvs-fault: one_decap_short.v failed as expected:
    check_lvs_netlist: FAIL: DECAPx10_ASAP7_75t_R: 6542 in the netlist, 6543 device-holding in the layout
    handoff-models-fault: the model check failed as expected:
    FAIL: scan_out[11] fall min: model 423.788 ps, block 407.662 ps
    handoff-ocv-fault: the model check failed as expected:
    FAIL: cmd_valid setup rise: model -66.504 ps, derated block -61.504 ps

Release 1.1
-----------

The views of release 1.1 were written with ``make handoff`` at commit 3a2f6f8 from the ECO database of run 12 (runs/12-release-1.1.rst), the release run, in 37 minutes. doc/release.rst lists them with their SHA-256. Every check passed:

.. code-block:: text

    check_handoff: PASS
    check_lvs_netlist: PASS: 102922 instances equal the layout's by cell, 6 of them macros without layout (fakeram7_256x32, fakeram_256x128), 38409 cells without devices left out (...), and 639375 via instances
    check_handoff_timing: PASS, func_ss worst slack and 426 ports within 1.0 ps of the block timing (largest difference 0.001 ps)
    check_handoff_models: PASS, func_ss clock-to-output of 173 outputs within 1.0 ps of the block, and 912 setup and hold checks of 228 inputs no more than 1.0 ps looser than the derated block

The timing and model checks passed in the same way for ``func`` FF, ``shift`` SS and ``shift`` FF (916 setup and hold checks of 229 inputs in ``shift``). The models carry the block's OCV in their setup and hold arcs, so ``make handoff-derates`` finds nothing left out of them, only the derates on the output arcs that the section What the models leave out describes:

.. code-block:: text

    handoff_derates: SS func: summary, the model leaves out up to +0.0 ps of setup (pix_data[28]), +0.0 ps of hold (pix_data[120]), +29.4 ps on the latest output (tile_valid) and +22.1 ps on the earliest output (pix_ready)
    handoff_derates: FF func: summary, the model leaves out up to +0.0 ps of setup (cmd_data[27]), +0.0 ps of hold (cmd_data[27]), +18.6 ps on the latest output (tile_valid) and +13.8 ps on the earliest output (scan_out[12])

The port budgets count from ``u_stack_ctrl.written1[119]`` at SS, whose clock arrives 251.790 ps (early) and 292.505 ps (late) after ``clk`` against a mean of 272.2 ps, and from ``u_stack_ctrl.counter_overflow[26]`` at FF, at 159.409 ps and 182.900 ps against a mean of 171.2 ps. The models give a clock tree path of 217.8 to 276.7 ps at SS and 142.2 to 190.6 ps at FF. The least output hold slack is 47.2 ps at FF (``tile_data[69]``).

Not run on these views: ``make handoff-check-fault``, ``handoff-lvs-fault``, ``handoff-models-fault`` and ``handoff-ocv-fault``, which ran on release 1.0's views and on run 10's database.

Release 1.0
-----------

The views of release 1.0 were written with ``make handoff`` at commit 051fc62 from the final database of run 10 (runs/10-release.rst), the release run. The table and the figures below are that run's. The slack figures are the same as run 09's.

.. list-table:: Worst slack in ps, the block's own constraints against the hand-off SDC on the views
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode and corner
     - Setup, block
     - Setup, hand-off
     - Hold, block
     - Hold, hand-off
   * - ``func`` SS
     - 7.807
     - 7.807
     - 24.664
     - 24.664
   * - ``func`` FF
     - 211.556
     - 211.556
     - 7.437
     - 7.437
   * - ``shift`` SS
     - 2940.884
     - 2940.884
     - 24.664
     - 24.664
   * - ``shift`` FF
     - 3769.620
     - 3769.620
     - 7.437
     - 7.437

Every port's worst setup and hold slack agreed to within 0.001 ps in all four. The port budgets count from a register whose clock arrives 250.390 ps (early) and 290.685 ps (late) after ``clk`` at SS, and 156.895 ps and 181.995 ps at FF, and each SDC names it. The models give a clock tree path of 212.1 to 274.4 ps at SS and 138.2 to 188.8 ps at FF.

.. list-table:: Manifest of release 1.0 (run 10)
   :header-rows: 1
   :widths: 34 16 50

   * - File
     - Bytes
     - SHA-256
   * - ``comp_slice.gds``
     - 75,638,746
     - 371f84f3835351f0cb4de978f2a0d6e6a5a53e6bd034bb95f2fbef57aa00addc
   * - ``comp_slice.lef``
     - 66,873
     - 4230b14ef0a06c91b5e72e2732cafe7499c4f4ed74835d303f8329add7c9209f
   * - ``comp_slice.v``
     - 6,619,621
     - 790c236f5c17001b3c537d76f12519037888c2b8a1c1399876d0e46cf9eb6f03
   * - ``comp_slice_lvs.v``
     - 11,240,957
     - 29538e7d26fb9eae1ac338204068cb6541c0a2ee9fa2a85d0c840b4201923a59
   * - ``comp_slice.spef``
     - 85,848,339
     - 467dfc28996e52dacdce0464ae4452cbfb8c3a5c6506e8354a6644d533098b97
   * - ``comp_slice_scan.txt``
     - 406,307
     - 1b1f26db88bdeee135bccf152e2fd5b3ddf408eb3b125faae9047e2c8c594ea5
   * - ``comp_slice_func_ss.lib``
     - 322,186
     - 8ea87c70434c36f8ae300cdb7d3b7703ab81b1be334dca13b422b6d268a5d543
   * - ``comp_slice_func_ss_early.lib``
     - 322,192
     - 59ed9a6572405b6440a24434d01bbb2c89386641023b26a172160caa3360b6c1
   * - ``comp_slice_func_ss.sdc``
     - 3,429
     - 2d47187c640548d562a880d4bf582c3a1ee0345543e210b45bcf4f7569438654
   * - ``comp_slice_func_ff.lib``
     - 321,339
     - a13eda4cd831775354c5fc8c75ef4498bb37b72232859c65b34bf951ead3c27b
   * - ``comp_slice_func_ff_early.lib``
     - 321,345
     - b4175fc9d3881948a6fc9785375d69c0b7923cff5fb525bbbf52afe6820fc3d4
   * - ``comp_slice_func_ff.sdc``
     - 3,435
     - ed6635d14f123199c0fe0f1b242c66ed903630dcdbd13db4bfe8280452ed07ff
   * - ``comp_slice_shift_ss.lib``
     - 322,668
     - 3c6ec83c2d69eeb7d11bebea9cf6dd9cd23d2baec02675e33f143d5fb11f17aa
   * - ``comp_slice_shift_ss_early.lib``
     - 322,674
     - fed66c50cf11cfe3803fedeb42ad55e178c8e80b3e1daf8785e3d5ab1a6532dd
   * - ``comp_slice_shift_ss.sdc``
     - 2,522
     - ec5b6742c6529d242daa1acc1fd06891c7776735de02afbb6d87add1f541b0ff
   * - ``comp_slice_shift_ff.lib``
     - 321,821
     - b7cf24b6a5330d1dfc033e7adf9a56c0118bbb7ca07f42cbec6130b2f3f488cd
   * - ``comp_slice_shift_ff_early.lib``
     - 321,827
     - 23d87d9c7abae1d25b59a08657dc44bb69d8432340c24143f6504fac98d8839d
   * - ``comp_slice_shift_ff.sdc``
     - 2,526
     - e9bb232645d68f4e22b320791903a60621104d3ca86e08e3c2955b612ca2eedc

The target took 16 minutes from empty folders, 5 of them in the checks. The SPEF carries the date of its extraction and the GDS the date it was written, so their SHA-256 change with every run even when the content does not. Every other view of run 10 has the same SHA-256 as the views written from run 09's database with the same scripts. In run 07 the same target passed on that run's database, whose hold miss at FF (-5.1 ps) the views showed unchanged.

The models with the OCV in their arcs came after release 1.0 and were first delivered with release 1.1. The current scripts wrote and checked views of run 10's final database in folders outside the build and the release. Every check passed in all four modes and corners (see Checks for the model check's lines), and ``make handoff-models-fault`` and ``make handoff-ocv-fault`` failed as expected. The GDS, the abstract, both netlists, the scan description and the SDCs have the SHA-256 of release 1.0, and the SPEF differs only in its date. The eight models are new. ``make handoff-check-fault`` and ``make handoff-lvs-fault`` were not run on these views.

What was not verified: no top-level flow or tool has read the abstract, the models (release 1.0's or those with the OCV), the SDCs or the LVS netlist, no top has placed the block in either orientation, no router at the top has reached the pins through the abstract's blockage, and no LVS tool has compared the LVS netlist with the GDS device by device. The scan description of run 07 was compared with the chains that the scan shift simulation traces in that run's netlist (same flops in the same order, same polarity at ``scan_out``); for runs 09 and 10 only the description's own checks ran. No ATPG tool has read it.
