=============================
Compositor slice integration
=============================

``comp_slice`` is delivered as one hard block, which the GPU top places four times, once for each slice. Each instance takes commands from the binner and pixels from its rasterizer on the west edge and sends finished tiles to writeback on the east edge. Every instance runs on the core clock and has its own reset input. The block is built with ``LANES`` = 2, which sets its size but not its ports. The ports and their rules are given in the interface description, and the sizes, limits and budgets in the specification. Figures below name the run that measured them. Run 15 (runs/15-release-1.2.rst) is the build of release 1.2, which is signed off but not yet released, and run 10 (runs/10-release.rst) the run of release 1.0.

The figures below are release 1.2's, from run 15. Release 1.2 is a new layout on the outline, pins, pin order and supply pins of releases 1.0 and 1.1, and its abstract has release 1.1's bytes, so the placement, pin and power grid rules are the same for all three. For the timing, power and drop figures of releases 1.0 and 1.1, see their run records and doc/release.rst.


Hand-off views
==============

``make handoff`` writes the views from the final routed database into build/handoff/, with a manifest of their sizes and SHA-256. The hand-off guide describes each view, how it is written and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``comp_slice.gds``
     - layout, with the SRAM macros as references to the ASAP7 platform's cells
   * - ``comp_slice.lef``
     - abstract with the outline, signal pins on M4, supply pins on M9 and blockages on M1 to M8
   * - ``comp_slice_func_ss.lib``, ``comp_slice_func_ff.lib``, ``comp_slice_shift_ss.lib``, ``comp_slice_shift_ff.lib``
     - latest timing models of each mode at SS and FF, for setup, each written with one corner loaded
   * - ``comp_slice_func_ss_early.lib`` and the three others
     - earliest timing models, the same but with each output's earliest clock-to-output, for hold
   * - ``comp_slice.v``
     - final netlist, with scan and the clock tree
   * - ``comp_slice_lvs.v``
     - netlist for LVS, with ``VDD`` and ``VSS`` ports, the decaps and the SRAMs as black boxes
   * - ``comp_slice.spef``
     - extracted parasitics, one file for SS and FF, because the platform has one set of extraction rules
   * - ``comp_slice_func_ss.sdc`` and the three others
     - constraints of each mode and corner, with the port delays resolved to numbers and no file sourced
   * - ``comp_slice_scan.txt``
     - each chain's ports, length and flops in shift order
   * - ``comp_slice_manifest.txt``
     - size and SHA-256 of every view

Each view leaves something out. The abstract has no antenna values, so the top cannot judge antennas on nets that cross the block's edge from it. The timing models give setup and hold as single values for a 0 ps transition at the pin, and the setup and hold arcs carry the block's own OCV (release 1.0's left it out, and the hand-off guide gives the margins that you add with those models). Read the latest model for setup and the earliest for hold (``read_liberty -max`` and ``-min`` in OpenSTA), because the latest model's output arcs come from the latest paths, up to 107.2 ps after the earliest at SS in run 15. The SRAM models of the ASAP7 platform have a typical view only, which the block derates by 10% at every corner, so figures that include a macro path are estimates.


Placing the block
=================

The block is 227.88 x 113.94 um. You place each instance in R0 or MX, so that the command and pixel ports stay on the west edge and the tile ports on the east edge. MX mirrors the block about its horizontal axis, so the pin order on both edges runs from north to south: the command pins then sit at the south end of the west edge, and lane 0's pixel pins at the north end. Rotations and MY are not allowed, because they move the command and pixel ports off the west edge. Place the rasterizer against the west edge of its slice, because the ``pix_`` budget assumes an adjacent source. The binner can be further away, and writeback sits east of the slices.

Every signal pin is on M4, centred at y = 0.012 + 0.048k um from the block's origin, which is the block's own M4 track grid. The block is 113.94 um high, that is 2,373.75 M4 pitches, so in MX the pins sit at 0.024 + 0.048k um from the lower edge of the instance, a quarter pitch from where R0 puts them. With the top's M4 tracks at 0.012 um plus a multiple of 0.048 um from the top's origin, each orientation therefore has its own placement grid for the y of the instance's location (the lower-left corner of its placed outline, as DEF gives it). An MX instance placed on the R0 grid has every signal pin 12 nm off the tracks.

.. list-table:: Placement grid for the top's M4 tracks at 0.012 + 0.048m um
   :header-rows: 1
   :widths: 20 40 40

   * - Orientation
     - Pin centres above the instance's lower edge
     - y of the instance's location
   * - R0
     - 0.012 + 0.048k um
     - 0.048n um
   * - MX
     - 0.024 + 0.048k um
     - 0.036 + 0.048n um

The supply pins are vertical M9 straps that run from 2.151 um to 111.789 um, symmetric about the block's middle, so MX leaves them where R0 puts them, and the x grid is the same in both orientations. The grids are derived from the abstract of run 10, whose pins release 1.2's abstract keeps, and are untested. The pin check of ``make handoff-check`` compares the abstract's pins with the GDS in the block's own coordinates, that is R0 at the block's origin, and does not compare them with any track grid. No check has placed the block at a top in either orientation.

The block uses M1 to M7 for signals and M8 and M9 for its power grid. The LEF blocks M1 to M8 over the block except at the signal pins, so the top routes no signal across it. Keep a halo of 2.16 um (the block's own margin around its core) free of the top's cells on every side, so that the pins on M4 can be reached.


Power
=====

The supply pins are the block's M9 straps: 11 of VDD and 11 of VSS, 1.6 um wide, vertical, at a pitch of 21.6 um for each supply. The first VSS strap starts 5.36 um from the block's west edge and the first VDD strap 7.36 um from it. Lay the top's M9 straps on these pins with the same pitch and offset, and never let a strap of one supply cross a pin of the other.

Each instance draws the supply current below on the workload, in the ``func`` mode at TT (0.7 V), from the power of the sign-off run (run 15). The macros' power comes from the platform's SRAM Liberty, which charges every clock edge the same energy whether the bank is accessed or not, so it is an estimate.

.. list-table:: Power and supply current of one instance, run 15
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Power (mW)
     - Current (mA)
   * - standard cells, decaps and clock tree
     - 30.0
     - 42.8
   * - each clip bank (``u_clip_p0``, ``u_clip_p1``)
     - 3.33
     - 4.75
   * - each color bank (``u_color_c0_p0`` to ``u_color_c1_p1``)
     - 3.36 to 3.38
     - 4.79 to 4.82
   * - the six macros together
     - 20.1
     - 28.7
   * - the block, from Liberty
     - 50.1
     - 71.5
   * - the block with the specification's macro power added, as the sign-off IR check takes it
     - 64.5
     - 92.1

The specification's drop limit assumes 3.0 mW per color bank and 1.2 mW per clip bank. The sign-off command adds that power to each macro instance on top of its Liberty power, so its drop analysis counts 34.5 mW in the macros, more than either figure alone. The drop estimates at the other two macro powers come from ``make ir-estimate``, OpenROAD's solver on the final database with the same resistances, M9 pins and instance power as sign-off. Given sign-off's power it reproduces sign-off's drop to within 3 uV at every pin.

.. list-table:: Static IR drop inside the block, from its M9 pins, run 15
   :header-rows: 1
   :widths: 40 14 23 23

   * - Macro power in the analysis
     - Block (mW)
     - VDD
     - VSS
   * - Liberty plus the specification's (sign-off)
     - 64.5
     - 1.31% (9.2 mV)
     - 1.43% (10.0 mV)
   * - Liberty alone (estimate)
     - 50.1
     - 0.97% (6.8 mV)
     - 1.06% (7.4 mV)
   * - the specification's alone (estimate)
     - 44.4
     - 0.90% (6.3 mV)
     - 0.89% (6.3 mV)

The worst point is at the clip bank ``u_clip_p0`` in the first two rows, and at clock buffers in the last. The share of the 3% limit left for the top's grid is 1.57% (11.0 mV) on the worse rail, taken from the sign-off drop. It rests on more macro power than the Liberty gives, so it is conservative; with the Liberty power alone the block would leave 1.94%.

The specification's 3% limit covers the drop from the chip's bumps to every cell, so the top's grid must keep its own drop to the block's M9 pins within what the block leaves.


Clock
=====

``clk`` enters on the west edge above the lane pins, 87.1 um from the south edge. Drive it with a buffer of at least the strength of ``BUFx4_ASAP7_75t_L``, which is what the block's constraints assume. The insertion delay from the pin to the sinks, which the rasterizer's and writeback's trees must be balanced to, is given here at SS from the final database of run 15, as ``make check-insertion`` reads it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Sinks
     - SS (ps)
   * - flops, min to max
     - 274.6 to 345.1
   * - SRAM clock pins
     - 297.4 to 314.1
   * - clock gates
     - 117.1 to 118.5
   * - mean arrival at the registers, which the port budgets count from
     - 273.1

The table is read with the sign-off constraints: 5% derate, and ``clk`` driven by ``BUFx4_ASAP7_75t_L``. The latest flop, ``u_stack_ctrl.snapshot1[1]``, is 4.9 ps inside the 350 ps limit. At FF the mean arrival at the registers is 167.5 ps; the range of each kind of sink at FF was not measured for run 15. The timing models give the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` without derate and without the driver, 223.2 to 301.5 ps at SS and 141.5 to 201.3 ps at FF in run 15, because the top applies its own derate and drives ``clk`` itself.


Port budgets and hold
=====================

The port budgets of the specification (section Timing budgets) give the share of each cycle that belongs to the top. Each share is measured from the mean clock arrival at the slice's registers. For every input, the path from the launching register in the binner, the rasterizer or writeback to the slice's pin, with its wire and buffers, must fit its share at SS. For every output, the path from the slice's pin to the capturing register must fit its share in the same way. The hand-off SDCs hold these budgets as numbers against ``clk`` at each corner.

The block's constraints count each budget from one register, the one whose clock arrival is nearest the mean, and OpenSTA takes that register's late arrival for setup and its early arrival for hold. The hand-off SDCs keep these numbers. The top balances its own registers to the mean arrival, which lies between the two, so each side of a port sees one of the gaps in the table.

.. list-table:: Clock arrival at the reference register against the mean, run 15
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS (ps)
     - FF (ps)
   * - mean arrival at the registers
     - 273.1
     - 167.5
   * - reference register, early and late arrival
     - 254.1, 292.1
     - 156.1, 178.9
   * - mean less early arrival
     - 19.0
     - 11.4
   * - late arrival less mean
     - 19.0
     - 11.4

For outputs, both gaps are against the top:

- Setup. The block delivers an output by the period less the budget after the late arrival, so the share left to the capturing path at the top is the budget less the second gap. At SS that is 321.0 ps of the 340 ps for ``tile_``, 361.0 ps of the 380 ps for ``pix_ready`` and 441.0 ps of the 460 ps for ``cmd_ready``.
- Hold. The constraints let an output change as early as the reference's early arrival, which is the first gap before the mean. A register at the top clocked at the mean must therefore allow 19.0 ps at SS and 11.4 ps at FF on top of its own hold time and skew. The block's outputs actually change later than that. At FF the smallest hold slack of an output is 53.2 ps (``tile_data[88]``), so no output changes earlier than 41.8 ps after the mean arrival, and at SS (109.7 ps) than 90.7 ps after it.

For inputs, both gaps are in the top's favour. A launching register at the mean may take the budget plus the second gap to reach the pin, and an input may change as early as the first gap before the mean without breaking hold in the block. The block holds at least 19.8 ps of hold slack at every input at FF (``scan_in[23]``, and 22.2 ps on the ``cmd_`` inputs), so you add no hold margin at the inputs beyond your own skew.

Inside the block, the flow's ECO rounds keep at least 5 ps of hold slack at SS and FF, because flat timing at the top reads hold inside a block a few picoseconds worse than the block alone.

No signal passes through the block from an input to an output without a register, so you can time each side of the block on its own.


Reset
=====

The reset rule of the interface description (section Reset) must hold at the top. In practice, reset the binner, the rasterizer and writeback together with the slice, or flush the binner's command stream and the rasterizer's pixel stream, before you release ``rst_n``. Writeback must discard the tile it was receiving when the reset began.

The rule is needed because ``pix_`` has no framing. After a reset in the middle of a FILL, the block would take the rest of that FILL's beats as the beats of the next command, and every later tile would be wrong.

If only the binner or the rasterizer is reset, reset the slice with it. Hold ``rst_n`` low for at least the specification's minimum reset length of 12 cycles.


Scan
====

Each bit of ``scan_in`` starts a chain that ends at the same bit of ``scan_out``. The 24 chains hold 288 to 291 flops each, all 6,960 scan flops of the block, and ``comp_slice_scan.txt`` lists them in shift order. The scan flop has only an inverting output, so the data inverts at every flop, and the description gives each flop's polarity. One ``scan_en`` drives every scan flop and clock gate of the block. Hold ``scan_en`` at 0 in normal operation. In the ``shift`` mode (100 MHz) ``scan_en`` is timed like the other ports, and the top's scan routing to and from the block must fit that mode's port budget of 40% of the period. Each chain ends on a flop that the reset clears, so ``scan_out`` is known after reset. The synchronizer flops of the reset are on no chain.
