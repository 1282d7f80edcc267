==============================
Compositor slice specification
==============================

The compositor slice ``comp_slice`` composites one 16x16 tile at a time. It takes 64-bit commands from the binner and groups of four pixels from the rasterizer, keeps a stack of layers and clip levels for the tile in SRAM, and streams each finished tile to writeback while it composes the next one. The slice is hardened once as a flat ASAP7 block and placed four times in the GPU. It runs on one clock, ``clk``, at 1,188 MHz (841.7 ps), which is the display's 4K120 pixel clock.

The RTL is hand-written Verilog, one module per file. Synthesis runs in OpenROAD-flow-scripts, and every later stage is the project's own Tcl in OpenROAD. The parameter ``LANES`` sets the number of pixel lanes. Its legal values are 2 and 4, and 4 is planned. Figures in this document are for four lanes unless a section says otherwise.

The ports, the handshakes, the beat formats and the registers that software sees are specified in the interface description. The names below are fixed, because the sign-off limits of the specification use them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Top module and sign-off level
     - ``comp_slice``
   * - Clock port and SDC clock
     - ``clk``
   * - Reset port
     - ``rst_n``, active low, asynchronous at the port
   * - Modes
     - ``func`` and ``shift``
   * - Port prefixes
     - ``cmd_`` commands, ``pix_`` pixels, ``tile_`` tile out, ``scan_`` scan
   * - Color SRAM
     - ``fakeram_256x128`` of the ASAP7 platform, four instances
   * - Clip SRAM
     - ``fakeram7_256x32`` of the ASAP7 platform, two instances


Tile, groups and memories
=========================

A tile holds 64 groups of four pixels. Group g covers row g[5:2] and columns 4*g[1:0] to 4*g[1:0]+3, and pixel p of every group is processed by lane p. The drain sends groups 0 to 63 in that order.

.. list-table::
   :header-rows: 1
   :widths: 18 8 32 20 22

   * - Macro
     - Count
     - Contents
     - Address
     - Word
   * - ``fakeram_256x128``
     - 4
     - color of context c, groups of parity g[0]
     - {layer[2:0], g[5:1]}
     - pixel p RGBA8 in [32p+31:32p]
   * - ``fakeram7_256x32``
     - 2
     - clip coverage of the composing context, groups of parity g[0]
     - {level[2:0], g[5:1]}
     - pixel p coverage in [8p+7:8p]

Within a color word, the channels of a pixel are R in the low byte, then G, B and A. All colors are premultiplied RGBA8 and all coverages are 8-bit.

Layer 0 is the base of the tile and starts as the clear color. You can push seven layers above it, so the layer stack is eight deep. The clip stack holds eight levels. With no clip level pushed, a fill is unclipped. Only the composing context needs clip levels, so both contexts share the two clip banks.

Lazy initialisation
-------------------

No level is ever cleared in SRAM. Instead, a written bit is kept for each layer and group of each context (512 bits per context) and for each clip level and group (512 bits). A word whose bit is clear reads as its initial value:

- the context's clear color on layer 0,
- transparent (0) on layers 1 to 7,
- coverage 0 on a clip level.

TILE_START clears every layer bit of the new context, so layer 0 reads as its clear color. PUSH_LAYER clears the bits of the new layer. PUSH_CLIP clears the bits of the new clip level and then writes its span, so groups outside the span read as coverage 0.

A bit is set when the operation that will write its word issues its read, and every read samples the bits at issue and carries them down the pipeline. A clear takes one cycle. A write still in flight from an earlier use of the level therefore lands in the macro, but its word stays invalid and reads as the initial value. The lanes substitute the initial value at E1. The drain substitutes on its own read path, with the draining context's layer-0 bits and clear color.

Every correct read thus returns written data or an initial value. The testbench fills the SRAM models with an address-unique pattern, so a read from a wrong address cannot pass unnoticed.


Commands
========

A command is one 64-bit word with its opcode in bits [63:60]. Bits that the table does not list are ignored and should be zero. The last column is informative.

.. list-table::
   :header-rows: 1
   :widths: 8 16 36 12 28

   * - Opcode
     - Command
     - Fields
     - Pixel beats
     - Cycles at four lanes
   * - 0
     - reserved
     - none
     - 0
     - 1
   * - 1
     - TILE_START
     - tile index [15:0]
     - 0
     - 1, once a context is free
   * - 2
     - PUSH_LAYER
     - opacity [7:0], compose operator [11:8], mix mode [15:12]
     - 0
     - 1
   * - 3
     - PUSH_CLIP
     - first group [5:0], group count [14:8]
     - count
     - count
   * - 4
     - FILL
     - first group [5:0], group count [14:8]
     - count
     - count
   * - 5
     - POP_LAYER
     - none
     - 0
     - 128
   * - 6
     - POP_CLIP
     - none
     - 0
     - 1
   * - 7
     - END_TILE
     - none
     - 0
     - 128 for each open real layer
   * - 8
     - CONFIG
     - value [31:0], selector [35:32]
     - 0
     - 1
   * - 9 to 15
     - reserved
     - none
     - 0
     - 1

A reserved opcode is ignored and counted as an encoding event.

Configuration
-------------

CONFIG writes one setting, chosen by its selector. The reset values of the settings are listed with the registers in the interface description.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Selector
     - Setting
     - Value
   * - 0
     - clear color
     - premultiplied RGBA8, R in [7:0], G in [15:8], B in [23:16], A in [31:24]
   * - 1
     - overflow policy
     - value[0]: 0 drop, 1 flatten
   * - 2
     - status enable
     - value[0]: 1 appends a status beat to every later tile
   * - 3
     - counter clear
     - value ignored
   * - 4 to 15
     - reserved
     - ignored, counted as an encoding event

The clear color, the overflow policy and the status enable are copied into the context at TILE_START and hold for that whole tile. A CONFIG inside an open tile therefore affects only later tiles. The counter clear is the exception. It sets all four counters to zero at once, it takes effect immediately, and the CONFIG itself is not counted.

Mix modes and compose operators
-------------------------------

A PUSH_LAYER gives the layer a mix mode, a compose operator and an opacity, which act when the layer is popped. Mix mode and operator are independent fields.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Code
     - Mix mode [15:12]
     - Compose operator [11:8]
   * - 0
     - normal
     - clear
   * - 1
     - multiply
     - copy
   * - 2
     - screen
     - destination
   * - 3
     - overlay
     - source-over
   * - 4
     - darken
     - destination-over
   * - 5
     - lighten
     - source-in
   * - 6
     - hard-light
     - destination-in
   * - 7
     - difference
     - source-out
   * - 8
     - exclusion
     - destination-out
   * - 9
     - reserved
     - source-atop
   * - 10
     - reserved
     - destination-atop
   * - 11
     - reserved
     - xor
   * - 12
     - reserved
     - plus
   * - 13 to 15
     - reserved
     - reserved

A reserved mix mode is executed as normal and a reserved operator as source-over. Each is counted as an encoding event at the PUSH_LAYER, so a PUSH_LAYER with both reserved counts two. Dodge, burn and soft-light are not supported in hardware.


Event counters
==============

Four 32-bit counters record the events below. They saturate at 2^32-1. The status beat carries counter k in tile_data[32k+31:32k].

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Counter
     - Name
     - Events
   * - 0
     - overflow
     - a PUSH_LAYER or PUSH_CLIP beyond its stack
   * - 1
     - underflow
     - a POP_LAYER with only the base layer, or a POP_CLIP with no clip level, and no virtual level in either case
   * - 2
     - sequence
     - a TILE_START with a tile open, or a PUSH_LAYER, PUSH_CLIP, FILL, POP_LAYER, POP_CLIP or END_TILE with no tile open
   * - 3
     - encoding
     - a reserved opcode, CONFIG selector, mix mode or compose operator, and a PUSH_CLIP or FILL whose span is empty (count 0) or reaches past group 63 (first + count > 64)

Each event is counted once, in command order. The sequence check and the encoding checks are made independently, so one command can count in both counters. For example, a FILL with count 0 and no tile open counts one sequence and one encoding event. A command that is consumed for a sequence event has no effect on the stacks, so it never also counts overflow or underflow. A span fault counts one encoding event per command, however many of its beats fall outside the tile.

The four counters are copied into the context's snapshot at END_TILE, including an END_TILE implied by a TILE_START with a tile open. The snapshot includes every event counted up to and including the command that ends the tile. A TILE_START that ends an open tile therefore has its sequence event in the snapshot of the tile it ends.


Stacks and spans
================

Spans
-----

PUSH_CLIP and FILL take exactly ``count`` pixel beats (0 to 127), whatever the overflow policy, the tile state or the stack state. Beat i (from 0) belongs to group first+i. A beat whose group first+i is above 63 is taken and discarded, and nothing wraps to group 0. A command with count 0 takes no beat and does nothing except count its encoding event, so a PUSH_CLIP with count 0 pushes no level and needs no POP_CLIP.

Pops and END_TILE
-----------------

POP_LAYER composites the top layer into its parent with the layer's mix mode, operator and opacity, then discards it. POP_CLIP discards the top clip level. A pop of an empty stack is ignored and counted as an underflow.

END_TILE pops every open real layer as POP_LAYER does, unwinds the virtual ones and discards the open clip levels. The tile then goes to the drain.

Overflow policy
---------------

A push beyond the stack makes a virtual level, which is kept only as a count. The layer stack and the clip stack each have their own virtual count, up to 255. Further pushes leave the count at 255 and are still counted as overflow events. Note that after more than 255 pushes beyond a stack, a later pop reaches a real level earlier than the pushes would suggest. A pop first unwinds the virtual count, and only a pop with no virtual level acts on a real one.

The policy copied at TILE_START decides what the data does while a virtual level is on top.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - drop
     - flatten
   * - PUSH_LAYER beyond the layer stack
     - virtual layer
     - ignored for data
   * - PUSH_CLIP beyond the clip stack
     - virtual clip level, its beats discarded
     - ignored for data, its beats discarded
   * - FILL with a virtual layer or a virtual clip level on top
     - discarded, beats taken
     - lands in the top real layer, clipped by the top real clip level
   * - PUSH_CLIP with a virtual layer on top and room in the clip stack
     - pushed normally
     - pushed normally
   * - pop of a virtual level
     - unwinds the count
     - unwinds the count

The two stacks are independent, so a virtual layer never stops a clip level from being pushed or popped.

Tile state
----------

TILE_START with a tile open ends the open tile first, exactly as END_TILE would, and then starts the new tile. Any PUSH_LAYER, PUSH_CLIP, FILL, POP_LAYER, POP_CLIP or END_TILE with no tile open is consumed, with the pixel beats of a PUSH_CLIP or FILL. Both cases are sequence events. CONFIG and the reserved opcodes act the same way in and out of a tile.


Arithmetic
==========

Every result is bit-exact to the reference model. All values are 8-bit unsigned. A product is rounded and every sum and difference saturates at each step, evaluated from left to right:

.. code-block:: text

   m(x, y) = (t + (t >> 8)) >> 8,  where t = x*y + 128
   a (+) b = min(255, a + b)
   a (-) b = max(0, a - b)
   s2(x)   = min(255, 2x)

Fill
----

For each pixel, src and cov come from the pixel beat, d is the word of the top layer, and clip is the coverage of the top clip level, or 255 with no clip level pushed. For each channel c of R, G, B and A:

.. code-block:: text

   ce    = m(cov, clip)
   s_c   = m(src_c, ce)
   d'_c  = s_c (+) m(d_c, 255 - s_a)

Push clip
---------

For each pixel of the span, parent is the coverage of the current top clip level, or 255 with no clip level pushed:

.. code-block:: text

   new = m(cov, parent)

Pop layer
---------

For each pixel, t is the word of the top layer k, b is the word of its parent layer k-1, and M, O and o are layer k's mix mode, operator and opacity. The source is scaled by the opacity first:

.. code-block:: text

   cs_c = m(t_c, o)   for c in R, G, B
   as   = m(t_a, o)
   cb_c = b_c
   ab   = b_a

The mix is applied to each color channel with these four products:

.. code-block:: text

   P = m(cs, ab)    Q = m(cb, as)    X = m(cs, cb)    A = m(as, ab)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mix mode
     - B
   * - normal
     - P
   * - multiply
     - X
   * - screen
     - (P (+) Q) (-) X
   * - overlay
     - s2(X) if 2*cb <= ab, else A (-) s2(m(ab (-) cb, as (-) cs))
   * - darken
     - min(P, Q)
   * - lighten
     - max(P, Q)
   * - hard-light
     - s2(X) if 2*cs <= as, else A (-) s2(m(as (-) cs, ab (-) cb))
   * - difference
     - max(P, Q) - min(P, Q)
   * - exclusion
     - (P (+) Q) (-) s2(X)

.. code-block:: text

   cm_c = m(255 - ab, cs) (+) B     for c in R, G, B
   cm_a = as

The alpha channel is not mixed, so difference and exclusion keep opaque layers opaque. The operator then gives the factors Fa and Fb:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Operator
     - Fa
     - Fb
   * - clear
     - 0
     - 0
   * - copy
     - 255
     - 0
   * - destination
     - 0
     - 255
   * - source-over
     - 255
     - 255 - as
   * - destination-over
     - 255 - ab
     - 255
   * - source-in
     - ab
     - 0
   * - destination-in
     - 0
     - as
   * - source-out
     - 255 - ab
     - 0
   * - destination-out
     - 0
     - 255 - as
   * - source-atop
     - ab
     - 255 - as
   * - destination-atop
     - 255 - ab
     - as
   * - xor
     - 255 - ab
     - 255 - as
   * - plus
     - 255
     - 255

.. code-block:: text

   co_c = m(cm_c, Fa) (+) m(cb_c, Fb)    for all four channels

For alpha, cm_a = as and cb_a = ab. The result co is written to layer k-1.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Module
     - Instances
     - Job
   * - ``comp_slice``
     - 1
     - top level
   * - ``comp_cmd_queue``
     - 1
     - four-entry command FIFO that decodes ahead, so back-to-back fills leave no bubble
   * - ``comp_stack_ctrl``
     - 1
     - layer and clip stacks with their virtual counts, modes and opacities, written bits, configuration, counters, context ownership
   * - ``comp_pix_queue``
     - 1
     - skid buffer on ``pix_``, releases beats to the sequencer
   * - ``comp_bank_seq``
     - 1
     - read and write issue by the phase rule, pop pairs, scoreboard
   * - ``comp_bank_port``
     - 6
     - duplicated address, write enable and chip enable registers of one macro, and its wrapper
   * - ``comp_sram_color``
     - 4
     - wrapper of ``fakeram_256x128``
   * - ``comp_sram_clip``
     - 2
     - wrapper of ``fakeram7_256x32``
   * - ``comp_lane``
     - ``LANES``
     - blend pipeline registers E1 to E8 of one lane
   * - ``comp_mul``
     - one per product
     - one rounding multiplier m(x, y)
   * - ``comp_drain``
     - 1
     - read of the finished context with its own select and substitution, status beat, skid buffer on ``tile_``
   * - ``comp_clock_gate``
     - ``LANES`` + 2
     - wrapper of ``ICGx1_ASAP7_75t_L``
   * - ``comp_reset_sync``
     - 1
     - two-flop reset synchronizer


Pipeline and bank schedule
==========================

The latency from a bank read to the write-back of the same group is L = 9 cycles, with the SRAM read included. L is odd, and the bank interleave and the hazard rules below depend on it.

Edges of one operation
----------------------

The edges of one read are numbered from the edge at which the SRAM samples the read address.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Register
     - Action
   * - -1
     - bank port
     - The sequencer issues the read. It loads the address and chip enable registers of the bank port, takes the pixel beat, samples the written bits and sets the bit of the word that the operation will write.
   * - 0
     - none
     - The SRAM samples the read address.
   * - 1
     - E1
     - rd_out is selected (4:1 among the color banks by context and parity, 2:1 among the clip banks by parity), substituted where the word is unwritten, and captured.
   * - 2 to 7
     - E2 to E7
     - lane stages
   * - 8
     - E8, bank port
     - The write register captures the result and drives wd_in. The bank port's address, write enable and chip enable registers are loaded.
   * - 9
     - none
     - The SRAM samples the write.

A product may take two stages, because one rounding multiplier at SS under the SLVT cap is estimated at 650 to 820 ps against about 630 ps of logic in a stage. In the table below, a product listed at register En is computed over the two stages that end at En.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 40

   * - Register
     - Fill
     - Push clip
     - Pop layer
   * - E1
     - words selected and substituted
     - same
     - same. The top word waits two cycles for its parent and is scaled by the opacity while it waits.
   * - E3
     - ce = m(cov, clip)
     - new = m(cov, parent)
     - P, Q, X, A, m(255 - ab, cs), and the products of overlay and hard-light
   * - E4
     -
     -
     - B selected, cm saturated
   * - E5
     - s = m(src, ce)
     -
     -
   * - E6
     -
     -
     - m(cm, Fa), m(cb, Fb)
   * - E7
     - d' = s (+) m(d, 255 - s_a)
     -
     - co, sum and saturation
   * - E8
     - transport
     - transport
     - transport

Before the lane RTL is fixed, one rounding multiplier is synthesized and timed alone at SS. If it fits one stage, the spare stage goes to transport.

Phase rule
----------

A free-running phase bit toggles every cycle. A bank of parity p is read only when its SRAM edge is in phase p, and written only in the other phase. Because L is odd, a group read in phase p is written in the other phase, so a read and a write never meet in one bank, whatever stalls come in between. A fill streams the groups of its span in order, one per cycle, so the parities alternate and no cycle is lost within the span. The first read of a span waits one cycle if its group's parity does not match the phase. The clip banks follow the same rule, and a fill's layer read and clip read issue in the same cycle.

Pop pairs
---------

A pop reads two groups as a pair: top g, top g+1, parent g and parent g+1 in four consecutive cycles, with g even. The pair is issued only when none of the four words has a write in flight, and its four reads are never separated. That gives 4 cycles per two groups, half the fill rate, and 128 cycles for a POP_LAYER. The write of group g lands nine cycles after the read of parent g.

Scoreboard
----------

A read waits while a write to the same bank word is in flight. A write whose read issued at edge -1 is sampled by the SRAM at edge 9, so a read of the same word may issue at edge 9 at the earliest. The scoreboard therefore holds the nine writes in flight, each with its bank and address, and stalls the issue of a read that matches one of them. Read-after-write to a group stays in order, and the stalled read returns the written value. After a short span, even a full-tile command can wait.

Two lanes
---------

With ``LANES`` = 2, a group passes the two lanes in two cycles, pixels 0 and 1 first, then pixels 2 and 3. Reads issue only in even cycles and writes land only in odd cycles, so a bank still never sees a read and a write together. The second half skips the E8 transport register. The write data is {second half from E7, first half from E8}, so L stays 9. A pop pair then takes 8 cycles, with its four reads in even cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Operation, whole tile
     - ``LANES`` = 4
     - ``LANES`` = 2
   * - FILL or PUSH_CLIP of 64 groups
     - 64 cycles
     - 128 cycles
   * - POP_LAYER
     - 128 cycles
     - 256 cycles

Both widths sustain one pixel per lane per cycle on fills and half that on pops. ``LANES`` = 3 is not legal, because a group of four pixels cannot be divided among three lanes in a word that has no write mask.


Contexts and drain
==================

Each of the two contexts is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Entered
     - Left
   * - free
     - at reset, or when the beat with tile_last is accepted
     - when a TILE_START takes it
   * - composing
     - at TILE_START
     - when its last write lands after END_TILE has retired
   * - full
     - when its last write lands
     - when the drain takes it
   * - draining
     - when the drain takes it
     - when the beat with tile_last is accepted

A TILE_START waits until a context is free. END_TILE retires as soon as its pops have issued, without waiting for their writes, so the next tile starts on the other context without a gap.

The drain takes full contexts in the order of their TILE_START. It reads groups 0 to 63 of layer 0, one per cycle, from banks that nobody writes. A 2:1 select by parity picks between the draining context's two banks (the context is fixed for the whole drain), and the drain substitutes unwritten words with the context's own layer-0 bits and clear color. The beats go through a skid buffer of at least three entries, and each entry carries its tile index and flags. The beat formats are given in the interface description.

.. include:: model_checking.rst


Clocks and modes
================

The block has one clock, ``clk``, and one reset domain.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 841.7 ps (1,188 MHz)
     - 0
     - normal operation
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - scan shift

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF, both with 5% on-chip variation. The clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. ``scan_en`` is held by case analysis in each mode.


Reset
=====

``rst_n`` is asynchronous and active low at the port. It passes the two-flop synchronizer in ``comp_reset_sync`` and becomes ``rst_sync``, active high. Every other flop has a synchronous reset from ``rst_sync``, because no ASAP7 scan flop has an asynchronous reset. Each clock gate ORs ``rst_sync`` into its enable, so state behind a gate is cleared too. ``cmd_ready``, ``pix_ready`` and ``tile_valid`` are gated by ``rst_sync`` and are low for the whole reset.

The block is in reset from just after the second rising edge of ``clk`` after ``rst_n`` falls to just after the second edge after it rises. Every flop takes its reset value at the first edge inside that interval, the third after ``rst_n`` falls. The block has one clock and one reset domain, so a reset always acts on the whole block. The interface description gives the effect at the ports edge by edge.

After reset both contexts are free, no tile is open, the stacks, queues and drain are empty, every written bit is clear, and the configuration and counters hold their reset values. The SRAM contents are not reset. They need not be, because every word is unwritten.

Minimum reset length
--------------------

The minimum low time of ``rst_n`` is 12 cycles of ``clk``. It covers everything the reset must clear, counted as the life of the last operation that can enter the block before the reset acts.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Part
     - Cycles
   * - the two synchronizer edges, at which a command can still be accepted
     - 2
   * - queue register, from which that command issues its read at the next edge
     - 1
   * - pipeline from the read to the SRAM write, L
     - 9
   * - total
     - 12

In the RTL every flop is cleared at the third edge after ``rst_n`` falls, so the bound holds with margin. The reset of the neighbouring units and of their streams is an integration rule, given in the interface description.


Scan and clock gates
====================

In synthesis every flop except the synchronizer's two is replaced by a scan flop (``SDFHx1_ASAP7_75t_L``). After global placement the scan flops are stitched by location into 24 chains, from ``scan_in[i]`` to ``scan_out[i]``. The synchronizer flops are on no chain. ``scan_en`` drives the scan enable of every scan flop and the SE pin of every clock gate. In the RTL, ``scan_out`` is tied low, so that the RTL, the netlist and the LEF have the same ports.

The chain length follows from the flop count. The plan counts 8,000 to 10,000 flops, which gives 334 to 417 flops per chain against the specification's limit of 600 flops per chain. The 24 chains hold up to 14,400 flops before the limit is reached. One load of a 417-flop chain takes 4.2 us at the shift clock.

``comp_clock_gate`` instantiates ``ICGx1_ASAP7_75t_L`` with ENA = enable | ``rst_sync`` and SE = ``scan_en``. One gate is placed on the pipeline registers of each lane and one on the state of each context (written bits, clear color, policy and status enable copies, tile index, counter snapshot).


Floorplan
=========

Outline
-------

The die is a 2:1 rectangle, long in the direction of the data flow from west to east. The starting utilization is 54%, counted as cell and macro area over core area, so the core area is

.. code-block:: text

   core area = (standard-cell area + 6,320 um2) / 0.54

The macro area is 4 x 16.72 x 84 um (``fakeram_256x128``) plus 2 x 8.36 x 42 um (``fakeram7_256x32``), which is 5,617.9 + 702.2 = 6,320 um2. The core is placed 2.16 um (eight rows) inside the die on every side, which leaves room for pin access. The die is 2:1, and the core is derived from it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size at the planned 7,500 um2 of cells
     - Value
   * - core area
     - (7,500 + 6,320) / 0.54 = 25,593 um2
   * - core
     - 228.42 x 112.05 um (415 rows of 0.27 um)
   * - die
     - 232.74 x 116.37 um, 2:1

The outline is fixed at RTL freeze from the synthesized cell area, by the same formula.

Macro row
---------

The six macros form one row flush with the south edge of the core, all in R0 with their pins facing west. Each macro has a channel of 8 um on its west side for pin access and hold buffers. From west to east, the row holds the two clip banks stacked in one column (even parity to the south), then the color banks of context 0 (even, odd) and of context 1 (even, odd).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - x from the west edge of the row (um)
     - y (um)
   * - clip, even
     - 8.00
     - 0
   * - clip, odd
     - 8.00
     - 42.00
   * - color, context 0, even
     - 24.36
     - 0
   * - color, context 0, odd
     - 49.08
     - 0
   * - color, context 1, even
     - 73.80
     - 0
   * - color, context 1, odd
     - 98.52
     - 0

The row is 8 + 8.36 + 4 x (8 + 16.72) = 115.24 um wide and 84 um high. Its east edge is 12 um west of the east edge of the core.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Place, at the planned size
     - Contents
   * - lanes
     - west of the row, full core height, 101.18 um wide
     - the lanes, the pixel queue, the slices
   * - strip
     - above the row, 115.24 x 28.05 um
     - command queue, stack controller, bank sequencer, bank port registers, next to the control pins at the top of the macros
   * - drain
     - east of the row, full core height, 12 um wide
     - drain and its skid buffer, next to the ``tile_`` pins

The lane region is what remains of the core width, so it grows with the corrected size.

Pins
----

The ports give 427 signal pins, 255 on the west edge and 172 on the east edge. On the west edge, the ``pix_`` pins sit in lane order from south to north next to the slices, then the ``cmd_`` pins, ``rst_n`` and the scan inputs, and ``clk`` at the top of the lane region. On the east edge, ``tile_data`` runs in bit order from south to north, followed by ``tile_index``, the flags and handshake, and ``scan_out``. Along 116 um of edge, the 255 west pins use about one M4 track in nine.

Routing over the macro row
--------------------------

M1 to M4 are blocked over the macros, so M6 is the only horizontal signal layer there. The 84 um of row height hold 1,312 M6 tracks at the 64 nm pitch. The via stacks that carry the M5 straps up to the M8 mesh and the clock drops on M7 block an estimated 400 of them, which leaves roughly 900 free.

Each color bank's 128-bit read bus runs west to the lanes and east to the drain, and the 128-bit write bus runs east from the lanes to the color banks. Over the clip column and over each of the first three color banks, the cut crosses the read buses of all four color banks once each and the write bus, that is 4 x 128 + 128 = 640 tracks. The clip buses stay west of the color banks. That leaves about 260 tracks free over the row.

Slices
------

The blend pipeline registers are placed in slice regions, one for each lane, channel and bit, which gives 4 x 4 x 8 = 128 slices. Slice k holds the registers E1 to E8 of bit k = 32*lane + 8*channel + b, with E1 and E8 at its east end next to the row. The slices are stacked from south to north in the order of the color banks' data pins, so no slice's wires cross another's.

The data pins span 0.05 to 36.6 um (rd_out) and 39.2 to 75.8 um (wd_in) on a 0.288 um pitch. To keep every slice within that band, a slice is 76 / 128 = 0.59 um high at most, which rounds down to two rows (0.54 um). The stack is then 128 x 0.54 = 69.12 um high, from the south edge of the core, and each slice is as wide as the lane region. The regions let other logic in, so the placer puts the multipliers around and above the registers. Slice registers stay in their regions through repair, routing and ECO.


Power grid
==========

The grid has rails on M1 and M2, straps on M5 and M6, and a mesh on M8 and M9. The M9 straps are the block's supply pins. M5 straps over each macro join its M4 supply pins and carry them up to the mesh. M6 straps are kept out of the macro row, because its tracks are needed for the buses there. Signals use M1 to M7.


Clock tree
==========

The clock enters on the west edge at the top of the lane region. A trunk on M6, with a non-default rule of double width and double spacing, runs east through the strip above the macro row. Drops on M7 run south from it, and branches feed the lanes, the channels, the strip and the drain. The SRAM clock pins are connected to the register tree after CTS rather than to a tree of their own. Their pins sit at the top of each macro, next to the trunk.

The insertion delay is at most 350 ps at SS, which is the specification's limit. The plan aims at 300 ps, so that the SRAM clock pins added after CTS and the later repair fit inside the limit. The stage budget below assumes at most 30 ps of skew between launching and capturing registers.


Timing budgets
==============

Stages
------

The logic budget of one stage at SS follows from the period:

.. code-block:: text

   841.7 ps  period
   - 25 ps   setup uncertainty
   - 118 ps  clock-to-output and setup of a scan flop (estimate)
   - 30 ps   skew
   = 668.7 ps, / 1.05 for the 5% derate = 637 ps, taken as 630 ps of logic

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Budget at SS
   * - E0 to E1
     - 240 ps of SRAM access (218 ps plus 10%, because the SRAM view is typical only, so an estimate), the wire across the row and the 4:1 select, about 450 ps in all
   * - E1 to E7
     - half a rounding product, or a saturating sum with its selects, per stage
   * - E8 to E9
     - the wire across the row to four macros and the hold buffers at their inputs, about 300 ps including 55 ps of SRAM setup

Ports
-----

Port budgets in ``func`` are counted from the mean clock arrival at the registers. The budget is the share of the cycle taken outside the block. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Left inside the block
   * - ``cmd_``
     - 460 ps
     - 460 ps
     - 356.7 ps
   * - ``pix_``
     - 380 ps
     - 380 ps
     - 436.7 ps
   * - ``tile_``
     - 340 ps
     - 340 ps
     - 476.7 ps
   * - ``rst_n`` and ``scan_`` in ``func``
     - 50% of the period
     - 50% of the period
     - 395.9 ps
   * - every port in ``shift``
     - 40% of the period
     - 40% of the period
     - 5.975 ns

Inputs are driven by ``BUFx2_ASAP7_75t_L`` and ``clk`` by ``BUFx4_ASAP7_75t_L``, and every output drives 10 fF. No path runs from an input port to an output port without passing a register, so the budgets on the two sides of the block never add up within one cycle.


Size, threshold voltage and power
=================================

The plan's count at four lanes is about 55,000 to 60,000 cells before repair: 140 rounding multipliers of about 300 cells, 8,000 to 10,000 flops with the two-stage products, the selects and sums, and the hold buffers. The requirements' 50,000 cells is an estimate, and the specification's ceiling is 100,000 cells. ``LANES`` is set at the first synthesis to the legal value whose count comes nearest to 50,000, and the planned size is then corrected to that first synthesis count. The run records give the measured counts at both widths.

SLVT cells are at most 35% of all cells. Flops and clock buffers are LVT, and a script counts the share.

The macros take about 14.4 mW, that is 3.0 mW for each color bank and 1.2 mW for each clip bank, plus the logic, whose power comes from the activity of the testbench's workload run. The static IR drop is at most 3% per rail.
