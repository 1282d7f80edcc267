=============================
Compositor slice integration
=============================

``comp_slice`` is delivered as one hard block, which the GPU top places four times, once for each slice. Each instance takes commands from the binner and pixels from its rasterizer on the west edge and sends finished tiles to writeback on the east edge. Every instance runs on the core clock and has its own reset input. The block is built with ``LANES`` = 2, which sets its size but not its ports. The ports and their rules are given in the interface description, and the sizes, limits and budgets in the specification.


Hand-off views
==============

The views are built from the final routed database into build/handoff/ by ``make handoff``. The hand-off guide describes how each view is written and what the timing models leave out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``comp_slice.gds``
     - layout, with the SRAM macros as references to the ASAP7 platform's cells
   * - ``comp_slice.lef``
     - abstract with the outline, pins and routing blockages
   * - ``comp_slice_ss.lib``, ``comp_slice_ff.lib``
     - Liberty timing model at SS and FF
   * - ``comp_slice.v``
     - final netlist, with scan inserted
   * - ``comp_slice.spef``
     - extracted parasitics of the final netlist
   * - ``comp_slice_func.sdc``, ``comp_slice_shift.sdc``
     - constraints of the two modes

The SRAM models of the ASAP7 platform have a typical view only, which the block derates at every corner. Timing in the Liberty models and the SPEF-based figures that include a macro path are therefore estimates.


Placing the block
=================

You place each of the four instances in R0 or MX, so that the inputs stay on the west edge and tile out on the east edge. Place the rasterizer against the west edge of its slice, because the ``pix_`` budget assumes an adjacent source. The binner can be further away, and writeback sits east of the slices.

The block uses M1 to M7 for signals and M8 and M9 for its power grid. The LEF blocks M1 to M8 over the block except at the signal pins, so the top routes no signal across it. The block's M9 straps are its supply pins, and the top lays its own M9 straps on them.


Port budgets
============

The port budgets of the specification (section Timing budgets) give the share of each cycle that belongs to the top. Each share is measured from the mean clock arrival at the slice's registers. For every input, the path from the launching register in the binner, the rasterizer or writeback to the slice's pin, with its wire and buffers, must fit its share at SS. For every output, the path from the slice's pin to the capturing register must fit its share in the same way. The block meets hold with a delay of 0 outside it, so the top adds no hold margin at these pins beyond its own clock skew.

No signal passes through the block from an input to an output without a register, so you can time each side of the block on its own.


Clock
=====

``clk`` enters at the top of the west edge. The block's insertion delay stays within the specification's limit at SS (section Clock tree). Balance the rasterizer's and writeback's clock trees to that limit, so that the port budgets hold as they were derived. Drive ``clk`` with a buffer of at least the strength of ``BUFx4_ASAP7_75t_L``, which is what the block's constraints assume.


Reset
=====

The reset rule of the interface description (section Reset) must hold at the top. In practice, reset the binner, the rasterizer and writeback together with the slice, or flush the binner's command stream and the rasterizer's pixel stream, before you release ``rst_n``. Writeback must discard the tile it was receiving when the reset began.

The rule is needed because ``pix_`` has no framing. After a reset in the middle of a FILL, the block would take the rest of that FILL's beats as the beats of the next command, and every later tile would be wrong.

If only the binner or the rasterizer is reset, reset the slice with it. Hold ``rst_n`` low for at least the specification's minimum reset length.


Scan
====

Each bit of ``scan_in`` starts a chain that ends at the same bit of ``scan_out``. One ``scan_en`` drives every scan flop and clock gate of the block. Hold ``scan_en`` at 0 in normal operation. In the ``shift`` mode, the top's scan routing to and from the block must fit the port budget of that mode in the specification (section Timing budgets). The synchronizer flops of the reset are on no chain.


Power
=====

The supply pins are the M9 straps of the block, VDD and VSS. Connect the top's mesh to every strap. The static IR drop limit of the specification is measured from these pins. The top's grid adds its own drop in series, so count the slice's share in the chip's budget.
