==============================
Compositor slice specification
==============================

The compositor slice ``comp_slice`` composites one 16x16 tile at a time. It takes 64-bit commands from the binner and groups of four pixels from the rasterizer, keeps a stack of layers and clip levels for the tile in SRAM, and streams each finished tile to writeback while it composes the next one. The slice is hardened once as a flat ASAP7 block and placed four times in the GPU. It runs on one clock, ``clk``, at 1,188 MHz (841.7 ps), which is the display's 4K120 pixel clock.

The RTL is hand-written Verilog, one module per file. Synthesis runs in OpenROAD-flow-scripts, and every later stage is the project's own Tcl in OpenROAD. The parameter ``LANES`` sets the number of pixel lanes. Its legal values are 2 and 4. The block is built with ``LANES`` = 2, the value that the first synthesis chose (section Size, threshold voltage and power). Figures in this document are for two lanes unless a section says otherwise, and the schedule at four lanes is kept as the other legal value.

You find the ports, the handshakes, the beat formats and the registers that software sees in the interface description. The names below are fixed, because the sign-off limits of the specification use them.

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
   * - Sizing parameter
     - ``LANES``, 2 (default) or 4
   * - Color SRAM
     - ``fakeram_256x128`` of the ASAP7 platform, four instances
   * - Clip SRAM
     - ``fakeram7_256x32`` of the ASAP7 platform, two instances


Tile, groups and memories
=========================

A tile holds 64 groups of four pixels. Group g covers row g[5:2] and columns 4*g[1:0] to 4*g[1:0]+3. With four lanes, pixel p of every group is processed by lane p. With two lanes, lane n processes pixels n and n+2 in two cycles. The drain sends groups 0 to 63 in that order.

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

Lazy initialization
-------------------

No level is ever cleared in SRAM. Instead, a written bit is kept for each layer and group of each context (512 bits per context) and for each clip level and group (512 bits). A word whose bit is clear reads as its initial value:

- the context's clear color on layer 0,
- transparent (0) on layers 1 to 7,
- coverage 0 on a clip level.

TILE_START clears every layer bit of the new context, so layer 0 reads as its clear color. PUSH_LAYER clears the bits of the new layer. PUSH_CLIP clears the bits of the new clip level and then writes its span, so groups outside the span read as coverage 0.

The bit of a word is set while the read of the operation that will write it is still in the bank pipeline, and every read takes the bits as they stood at its issue. The exact edges are given in the section Sequencer control. A write still in flight from an earlier use of a level therefore lands in the macro after the level was cleared, but its word stays unwritten and reads as the initial value. The sequencer substitutes the initial value before E1. The drain substitutes on its own read path, with the draining context's layer-0 bits and clear color.

Every correct read thus returns written data or an initial value. The testbench fills the SRAM models with an address-unique pattern, so a read from a wrong address cannot pass unnoticed.


Commands
========

A command is one 64-bit word with its opcode in bits [63:60]. Bits that the table does not list are ignored and should be zero.

The last column gives the stated cycles of each command, the time for which it may hold up the pixel stream. In it, G = 4 / ``LANES`` is the number of cycles that a group spends in the sequencer (2 at two lanes, 1 at four). Every command states at least 1 cycle. The testbench holds the block to these figures by the rule given under Throughput in the interface description.

.. list-table::
   :header-rows: 1
   :widths: 8 16 34 12 30

   * - Opcode
     - Command
     - Fields
     - Pixel beats
     - Stated cycles
   * - 0
     - reserved
     - none
     - 0
     - 1
   * - 1
     - TILE_START
     - tile index [15:0]
     - 0
     - 1 once a context is free, plus the pops of a tile that it ends
   * - 2
     - PUSH_LAYER
     - opacity [7:0], compose operator [11:8], mix mode [15:12]
     - 0
     - 1
   * - 3
     - PUSH_CLIP
     - first group [5:0], group count [14:8]
     - count
     - count x G
   * - 4
     - FILL
     - first group [5:0], group count [14:8]
     - count
     - count x G
   * - 5
     - POP_LAYER
     - none
     - 0
     - 128 x G, plus 1 at four lanes
   * - 6
     - POP_CLIP
     - none
     - 0
     - 1
   * - 7
     - END_TILE
     - none
     - 0
     - 128 x G for each open real layer, plus 2 at four lanes if it pops one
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

Four 32-bit counters record the events below. They saturate at 2^32-1. Only a counter clear and a reset set them to zero, so they run on across tiles. The status beat carries counter k in tile_data[32k+31:32k].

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

Each event is counted once, in command order. The sequence check and the encoding checks are made independently, so one command can count in both counters. For example, a FILL with count 0 and no tile open counts one sequence and one encoding event. CONFIG and the reserved opcodes are never sequence events. A command that is consumed for a sequence event has no effect on the stacks, so it never also counts overflow or underflow. A span fault counts one encoding event per command, however many of its beats fall outside the tile.

The four counters are copied into the context's snapshot at END_TILE, including an END_TILE implied by a TILE_START with a tile open. The snapshot includes every event counted up to and including the command that ends the tile. A TILE_START that ends an open tile therefore has its sequence event in the snapshot of the tile it ends.


Stacks and spans
================

Spans
-----

PUSH_CLIP and FILL take exactly ``count`` pixel beats (0 to 127), whatever the overflow policy, the tile state or the stack state. Beat i (from 0) belongs to group first+i. A beat whose group first+i is above 63 is taken and discarded, and nothing wraps to group 0. A command with count 0 takes no beat and does nothing except count its encoding event. A PUSH_CLIP with count 0 therefore pushes no level, and a later POP_CLIP pops the level that was on top before it.

Pops and END_TILE
-----------------

POP_LAYER composites the top layer into its parent with the layer's mix mode, operator and opacity, then discards it. POP_CLIP discards the top clip level. A pop of an empty stack is ignored and counted as an underflow.

END_TILE pops every open real layer as POP_LAYER does, unwinds the virtual ones and discards the open clip levels. The tile then goes to the drain.

Overflow policy
---------------

A push beyond the stack makes a virtual level, which is kept only as a count. The layer stack and the clip stack each have their own virtual count, up to 255. Further pushes leave the count at 255 and are still counted as overflow events. A pop first unwinds the virtual count, and only a pop with no virtual level acts on a real one. Note that once a virtual count has saturated, the 256th pop after it reaches a real level, however many pushes went beyond the stack.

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

TILE_START with a tile open ends the open tile first, exactly as END_TILE would, and then starts the new tile. Any PUSH_LAYER, PUSH_CLIP, FILL, POP_LAYER, POP_CLIP or END_TILE with no tile open is consumed, with the pixel beats of a PUSH_CLIP or FILL, and changes nothing else. Both cases are sequence events. CONFIG and the reserved opcodes act the same way in and out of a tile. A tile that is still open when the command stream ends is never sent, because only END_TILE or the next TILE_START ends it.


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
     - (P (-) X) (+) Q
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
     - (P (-) X) (+) (Q (-) X)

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
   :widths: 20 30 50

   * - Module
     - Instances
     - Job
   * - ``comp_slice``
     - top level
     - ports, write data of the lanes, bank ports
   * - ``comp_cmd_queue``
     - ``u_cmd_queue``
     - four-entry command FIFO that decodes ahead, so back-to-back fills leave no bubble
   * - ``comp_stack_ctrl``
     - ``u_stack_ctrl``
     - layer and clip stacks with their virtual counts, modes and opacities, written bits, configuration, counters, context ownership
   * - ``comp_pix_queue``
     - ``u_pix_queue``
     - two-entry skid buffer on ``pix_``, which releases beats to the sequencer
   * - ``comp_bank_seq``
     - ``u_bank_seq``
     - read and write issue by the phase rule, pop pairs, scoreboard, select and substitution for the lanes
   * - ``comp_bank_port``
     - ``u_color_c<ctx>_p<parity>`` (4), ``u_clip_p<parity>`` (2)
     - address, write enable and chip enable registers of one macro, and its wrapper
   * - ``comp_sram_color``
     - one in each color bank port
     - wrapper of ``fakeram_256x128``
   * - ``comp_sram_clip``
     - one in each clip bank port
     - wrapper of ``fakeram7_256x32``
   * - ``comp_lane``
     - ``lanes[n].u_lane``, n = 0 to ``LANES`` - 1
     - blend pipeline registers E1 to E8 of one lane
   * - ``comp_mul``
     - 32 in each lane
     - one rounding multiplier m(x, y), split into two stages by the caller's register on t
   * - ``comp_drain``
     - ``u_drain``
     - read of the finished context with its own select and substitution, status beat, skid buffer on ``tile_``
   * - ``comp_clock_gate``
     - ``lanes[n].u_gate``, ``u_stack_ctrl.u_gate_ctx0`` and ``u_gate_ctx1``
     - wrapper of ``ICGx1_ASAP7_75t_L``, ``LANES`` + 2 in all
   * - ``comp_reset_sync``
     - ``u_reset_sync``
     - two-flop reset synchronizer

The flow finds the macros through the instance names of their bank ports, so these names must not change.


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
     - bank port, pipeline entry 0
     - The sequencer issues the read. It loads the address and chip enable registers of the bank port, takes the pixel beat and loads entry 0 of its control pipeline.
   * - 0
     - select registers
     - The SRAM samples the read address. The written bits of the read and the selects of the lanes are captured, and the bit of the word that the operation will write is set.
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

Stages of the lane
------------------

A rounding product does not fit one stage at SS under the SLVT cap, so every product takes two stages. ``comp_mul`` forms t = x*y + 128 in the first stage, the caller registers t, and the rounding (t + (t >> 8)) >> 8 follows in the second stage. The run record *Rounding multiplier alone at SS* gives the timing that decided this. In the table below, a product listed at register En is computed over the two stages that end at En, and "first half" names the register on its t.

.. list-table::
   :header-rows: 1
   :widths: 8 26 18 48

   * - Register
     - Fill
     - Push clip
     - Pop layer
   * - E1
     - words selected and substituted
     - same
     - same
   * - E2
     - first half of ce
     - first half of new
     - first halves of P, Q, X, M = m(255 - ab, cs) and A, the differences ab (-) cb and as (-) cs, the branch bit of overlay or hard-light, Fa and Fb
   * - E3
     - ce
     - new
     - P, Q, X, M and A, first half of D
   * - E4
     - first half of s
     - carried
     - D, and B as selected by the mix mode
   * - E5
     - s, compose operands
     - carried
     - cm = M (+) B, compose operands
   * - E6
     - first halves of m(s, 255) and m(d, 255 - s_a)
     - carried
     - first halves of m(cm, Fa) and m(cb, Fb)
   * - E7
     - d', the saturating sum of the two products
     - carried
     - co, the saturating sum of the two products
   * - E8
     - transport
     - transport
     - transport

D is m(ab (-) cb, as (-) cs). Overlay and hard-light both use it, because the product does not depend on the order of its operands. The fill's ce and the pop's A share one multiplier, and the lane's operation code selects the operands.

The fill is composed in the same two products as a pop, as source-over of s with the factors Fa = 255 and Fb = 255 - s_a. This is exact, because m(s, 255) = s for every s.

The top word of a pop enters E1 ahead of its parent. It is scaled by the opacity on its way (first half at E2, cs and as at E3) and held until the parent is at E1. The wait is ``TOP_WAIT`` cycles, 2 at four lanes, and 4 at two lanes, where the scaled word is held to E5.

Sequencer control
-----------------

The sequencer decides at each edge whether to issue, from registers only: the active operation, the phase bit, the pixel queue's occupancy and the nine entries of its control pipeline. The written bits are not part of that decision.

The written bits of a read are looked up in the cycle after issue, with the address in pipeline entry 0, and captured at edge 0. This is equivalent to sampling them at issue. Any set that the lookup could newly see belongs to a write still in flight to the same word, which the scoreboard has already excluded, and a clear registered at the issue edge belongs to a later operation.

The bit of the word that an operation writes is set at edge 0 of its read. A clear is registered at the edge at which its operation becomes active in the sequencer (PUSH_LAYER, PUSH_CLIP) and applied at the next edge. TILE_START clears all layer bits of its context and copies the configuration into it at the edge after it executes. A clear wins over a set in the same edge.

Note that the bank pipeline model of the section Model checking clears a PUSH_CLIP's level when its first group issues, and the RTL clears it earlier, when the PUSH_CLIP becomes active. The two are equivalent. An operation becomes active only at or after the edge at which the one before it issues its last read. That read captures its written bits no later than the edge at which the clear is applied, and a capture takes the bits as they stood before its edge, so the read never sees the clear.

The stack controller hands each command from the head of the command queue to a one-entry operation slot, and the sequencer takes the operation from the slot when its active operation ends. An operation that the sequencer can take in the cycle in which it is handed goes straight to the sequencer and skips the slot. The sequencer can take it when no operation waits in the slot and the sequencer is idle or its active operation ends in that cycle.

A TILE_START executes at the edge at which it leaves the head of the queue. Its context must be free in the cycle before that edge. A TILE_START that waits for a context therefore executes at the edge after the one at which that context's beat with tile_last is accepted. When the slot is empty and the sequencer has nothing left of the tile before, the tile's first command is handed in the cycle after TILE_START executes and becomes active at the next edge. A first FILL then issues its first read in the cycle that begins one edge after its TILE_START executes, or one cycle later when its group's parity does not match the phase (section Phase rule). A PUSH_LAYER, and an END_TILE with no layer left to pop, takes one sequencer cycle, and a command waiting at the head becomes active at the edge after it. An operation is handed only when the slot is empty, so the slot and the sequencer never take the same operation. An END_TILE that pops hands its first pop one edge after it reaches the head of the queue, and its end token takes one sequencer cycle after its last read. At four lanes a pop pair starts only in phase 0. These edges are exact.

Release 1.0 passed every operation through the slot. There, a tile's first command became active two edges after its TILE_START executed, and each one-cycle operation was followed by one bubble.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Edges, phase waits left out
     - Release 1.0
     - Release 1.1
   * - TILE_START executes to the cycle of its first FILL's first read
     - 2
     - 1
   * - PUSH_LAYER active to the next command active, with that command waiting at the head
     - 2
     - 1

The testbench prints the first row as ``FIGURE tile_start_to_fill_edges``. It measures the row at the ports, where a TILE_START waits for a context (interface description, section Throughput).

END_TILE places an end token in the control pipeline behind the last read of its pops. The token moves down the pipeline like a read, and the context becomes full at the edge at which it reaches the write slot, which is the edge of the tile's last write.

Each bank port loads its address register every cycle, from the write if there is one, else from the drain read, else from the sequencer read. The phase rule and the context states keep these three apart, so the priority never has to decide between two live requests.

Phase rule
----------

A free-running phase bit toggles every cycle. A bank of parity p is read only when its SRAM edge is in phase p, and written only in the other phase. Because L is odd, a group read in phase p is written in the other phase, so a read and a write never meet in one bank, whatever stalls come in between. At four lanes a fill streams the groups of its span in order, one per cycle, so the parities alternate and no cycle is lost within the span. The first read of a span then waits one cycle if its group's parity does not match the phase. The clip banks follow the same rule, and a fill's layer read and clip read issue in the same cycle.

Pop pairs
---------

A pop reads two groups as a pair: top g, top g+1, parent g and parent g+1, with g even. The pair is issued only when none of the four words has a write in flight, and its four reads are never separated. At four lanes the reads take four consecutive cycles, and the write of group g lands nine cycles after the read of parent g.

Scoreboard
----------

A read waits while a write to the same bank word is in flight. A write whose read issued at edge -1 is sampled by the SRAM at edge 9, so a read of the same word may issue at edge 9 at the earliest, and issues then when its beat is in the pixel queue and no other write in flight holds it. The scoreboard therefore holds the nine writes in flight, each with its context, level and group, and stalls the issue of a read that matches one of them. A color read is compared with the color writes of its context and layer, a clip read with the clip writes of its level, and the start of a pop pair with the writes to both of its layers in both of its groups. Read-after-write to a group stays in order, and the stalled read returns the written value. After a short span, even a full-tile command can wait.

Two lanes
---------

With ``LANES`` = 2, a group passes the two lanes in two cycles, pixels 0 and 1 first, then pixels 2 and 3. Reads issue only in even cycles and writes land only in odd cycles, so a bank still never sees a read and a write together. The sequencer holds pixels 2 and 3 for one cycle after the select, because rd_out is valid for one cycle only. The second half skips the E8 transport register, and the write data is {second half from E7, first half from E8}, so L stays 9. A pop pair takes 8 cycles, with its four reads in even cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Operation, whole tile
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - FILL or PUSH_CLIP of 64 groups
     - 128 cycles
     - 64 cycles
   * - POP_LAYER
     - 256 cycles
     - 128 cycles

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
     - when its end token reaches the write slot after END_TILE has retired
   * - full
     - at the edge of its last write
     - when the drain takes it
   * - draining
     - when the drain takes it
     - when the beat with tile_last is accepted

A TILE_START waits until a context is free. END_TILE retires as soon as its pops have issued, without waiting for their writes, so the next tile starts on the other context without a gap. Contexts are taken and drained in strict alternation.

Short tiles
-----------

A stream of tiles that each hold one FILL of 64 groups, with ``pix_valid`` and ``tile_ready`` held high, shows the cost of a tile boundary. At two lanes a fill reads its 64 groups in the even cycles of 128. The drain of the previous tile takes 64 cycles and ends while the fill streams, so the next TILE_START has executed before the fill ends and waits for nothing. END_TILE is active in the odd cycle after the last read, and the next FILL becomes active at the edge after it, in an even cycle, and reads at once. A tile then takes 128 cycles, which is 1.0 pixel per lane per cycle. In release 1.0 the bubble after END_TILE moved the next FILL into an odd cycle, where it waited for the phase, so a tile took 130 cycles and the stream ran at 128 / 130 = 0.985 pixel per lane per cycle.

At four lanes the fill takes 64 cycles, less than the end token's nine edges and the drain's 64 reads together, so the stream is bound by the drain. A TILE_START then waits for its context in every second tile, and the release 1.1 schedule saves cycles only in those tiles, which brings the stream from 0.871 to 0.884 pixel per lane per cycle (section Testbench).

The testbench measures the stream in the workload run as ``FIGURE short_tile_pixels_per_lane_cycle``, and it must be at least 1.0 at two lanes from release 1.1.

The drain reads groups 0 to 63 of layer 0 of the full context, one per cycle, from banks that nobody writes. A 2:1 select by parity picks between the draining context's two banks (the context is fixed for the whole drain), and the drain substitutes unwritten words with the context's own layer-0 bits and clear color. The beats go through a skid buffer of four beats, whose output register drives ``tile_data``, ``tile_index``, ``tile_status`` and ``tile_last``. Each entry carries its tile index and flags. The drain issues a read only when the buffer has room for it and for every read still in flight, so ``tile_ready`` can fall in any cycle. The beat formats are given in the interface description.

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
     - free
     - scan shift and capture

Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF, both with 5% on-chip variation. The clock uncertainty is 25 ps for setup and 8 ps for hold in both modes. In ``func``, ``scan_en`` is held at 0 by case analysis. In ``shift`` it is left free, so that the chains are timed through every flop's scan input at 10 ns and the ``scan_en`` tree to the 6,957 scan enables and the four clock gates is timed against the port budget of that mode.


Reset
=====

``rst_n`` is asynchronous and active low at the port. It passes the two-flop synchronizer in ``comp_reset_sync`` and becomes ``rst_sync``, active high. Every control flop (valid bits, pointers, states, counters, configuration and context copies) has a synchronous reset from ``rst_sync``, because no ASAP7 scan flop has an asynchronous reset. Flops that carry only data have no reset. Each of them is qualified by a control flop that has one, and the testbench's runs from a random start state check that no output depends on them. Each clock gate ORs ``rst_sync`` into its enable, so state behind a gate is cleared too. ``cmd_ready``, ``pix_ready`` and ``tile_valid`` are gated by ``rst_sync`` and are low for the whole reset.

The block is in reset from just after the second rising edge of ``clk`` after ``rst_n`` falls to just after the second edge after it rises. Every flop with a reset takes its reset value at the first edge inside that interval, the third after ``rst_n`` falls. The block has one clock and one reset domain, so a reset always acts on the whole block. The interface description gives the effect at the ports edge by edge.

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

In the RTL every flop with a reset is cleared at the third edge after ``rst_n`` falls, so the bound holds with margin. The reset of the neighbouring units and of their streams is an integration rule, given in the interface description.


Scan and clock gates
====================

In synthesis every flop except the synchronizer's two is replaced by a scan flop (``SDFHx1_ASAP7_75t_L``). After global placement the scan flops are stitched by location into 24 chains, from ``scan_in[i]`` to ``scan_out[i]``. The synchronizer flops are on no chain. ``scan_out`` shows a chain's last flop in mission mode, so each chain ends on a flop that the synchronized reset clears, found by connectivity: the cell that drives its D pin has an input on ``rst_sync`` or on a buffered copy of it. A band over the lane slices can hold no such flop, because the slices have only data registers. Such a band takes the cleared flop nearest its east end from another band, which makes its chain one flop longer. ``scan_en`` drives the scan enable of every scan flop and the SE pin of every clock gate. In the RTL, ``scan_out`` is tied low, so that the RTL, the netlist and the LEF have the same ports.

The chain length follows from the flop count. The first synthesis counts about 6,900 flops at two lanes, which gives about 290 flops per chain against the specification's limit of 600 flops per chain.

``comp_clock_gate`` instantiates ``ICGx1_ASAP7_75t_L`` with ENA = enable | ``rst_sync`` and SE = ``scan_en``. One gate is placed on the pipeline registers of each lane, enabled while any read is in entries 1 to 8 of the control pipeline. One gate is placed on the state of each context (written bits, clear color, policy and status enable copies, tile index, counter snapshot), enabled in the cycles that set, clear or copy it. At two lanes that is four gates.


Floorplan
=========

Outline
-------

The die is a 2:1 rectangle, long in the direction of the data flow from west to east. The starting utilization is 54%, counted as cell and macro area over core area, so the core area is

.. code-block:: text

   core area = (standard-cell area + 6,320 um2) / 0.54

The macro area is 4 x 16.72 x 84 um (``fakeram_256x128``) plus 2 x 8.36 x 42 um (``fakeram7_256x32``), which is 5,617.9 + 702.2 = 6,320 um2. The core is placed 2.16 um (eight rows) inside the die on every side, which leaves room for pin access. The die is 2:1, and the core is derived from it, with its height rounded to whole rows of 0.27 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size at the planned 6,920 um2 of cells
     - Value
   * - core area
     - (6,920 + 6,320) / 0.54 = 24,519 um2
   * - core
     - 223.56 x 109.62 um (406 rows), 24,507 um2
   * - die
     - 227.88 x 113.94 um, 2:1

The outline is fixed at RTL freeze from the synthesized cell area, by the same formula.

Macro row
---------

The six macros form one row flush with the south edge of the core, all in R0 with their pins facing west. Each macro has a channel of 8.1 um (150 sites) on its west side for pin access and hold buffers. From west to east, the row holds the two clip banks stacked in one column (even parity to the south), then the color banks of context 0 (even, odd) and of context 1 (even, odd). The clip banks stand at least one row (0.27 um) apart, because the upper bank's lowest pin would otherwise touch the lower bank's obstruction. Placement puts the upper bank on the M4 track grid, so the gap is 0.288 um and the clip column is 84.29 um high.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - x from the west edge of the row (um)
     - y (um)
   * - clip, even
     - 8.10
     - 0
   * - clip, odd
     - 8.10
     - 42.00
   * - color, context 0, even
     - 24.56
     - 0
   * - color, context 0, odd
     - 49.38
     - 0
   * - color, context 1, even
     - 74.20
     - 0
   * - color, context 1, odd
     - 99.02
     - 0

The row is 5 x 8.1 + 8.36 + 4 x 16.72 = 115.74 um wide and 84 um high. Its east edge is 16.2 um west of the east edge of the core, and its west edge is snapped to the site grid.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Region
     - Place, at the planned size
     - Contents
   * - lanes
     - west of the row, full core height, 91.58 um wide
     - the lanes, the pixel queue, the slices
   * - strip
     - above the row, 115.74 x 25.62 um
     - command queue, stack controller, bank sequencer, bank port registers, next to the control pins at the top of the macros
   * - drain
     - east of the row, full core height, 16.2 um wide
     - drain and its skid buffer, next to the ``tile_`` pins

The lane region is what remains of the core width, so it follows the outline when the size is corrected at RTL freeze.

Pins
----

The ports give 427 signal pins, 255 on the west edge and 172 on the east edge, all on M4. The west edge is divided by the data flow. Below the top of the bank row (84 um), each lane takes a band of equal height, from lane 0 in the south, and lane l's band holds the ``pix_`` pins of pixels l, l + ``LANES`` and so on, each pixel's coverage above its color. A lane's pins thus sit beside its own slices, and no pixel wire crosses another lane. Above the bank row, next to the control strip, come the pixel handshake, ``clk``, ``rst_n``, ``scan_en``, the ``cmd_`` pins and the scan inputs. A free place is left on each side of ``clk``, because its net is routed with double spacing. On the east edge, ``tile_data`` runs in bit order from south to north, followed by ``tile_index``, the handshake and flags, and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin group
     - Pins
     - Span (um)
     - M4 tracks a pin
   * - each lane's pixels, at two lanes
     - 80
     - 42.0
     - 10.9
   * - handshake, clock, reset, scan, commands
     - 97 places
     - 25.6
     - 5.5
   * - east edge
     - 172
     - 109.6
     - 13.3

Routing over the macro row
--------------------------

M1 to M4 are blocked over the macros, so M6 is the only horizontal signal layer there. The 84 um of row height hold 1,312 M6 tracks at the 64 nm pitch. The grid's M6 straps take about 95 of them (section Power grid), which leaves about 1,220 free.

Each color bank's 128-bit read bus runs west to the lanes and east to the drain, and the 128-bit write bus runs east from the lanes to the color banks. Over the clip column and over each of the first three color banks, the cut crosses the read buses of all four color banks once each and the write bus, that is 4 x 128 + 128 = 640 tracks. The clip buses stay west of the color banks. That leaves about 580 tracks free over the row. The bus widths do not depend on ``LANES``.

Slices
------

The blend pipeline registers are placed in slice regions, one for each lane, channel and bit, which gives ``LANES`` x 4 x 8 = 64 slices at two lanes. Each slice holds the registers E1 to E8 of its bit, with E1 and E8 at its east end next to the row. The slices are stacked from the south edge of the core in the order of the color banks' data pins, so that no slice's wires cross another's. The flow's slice script sets the exact order within that rule and the height of a slice. The regions let other logic in, so the placer puts the multipliers around and above the registers. Slice registers stay in their regions through repair, routing and ECO, and ``scripts/check_slices.tcl`` checks this on the database.


Power grid
==========

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9. Every pair of neighbouring supply layers meets through vias between those two layers only, so current reaches each cell and each bank from the mesh straight down. The M9 straps are the block's supply pins. Signals use M1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - Placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4 (2.7 over a bank)
     - whole core, and a denser set over each bank across its M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 10.8
     - whole core, over the bank row too
   * - M7
     - vertical
     - 0.544
     - 10.8
     - whole core, over the bank row too
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - each pair in the middle of a 21.6 um band of the core
   * - M9
     - vertical
     - 1.6
     - 21.6
     - block pins, offset 4.0 um from the core's west edge

A bank's M4 supply pins join the M5 straps above it, which meet the core's M6 straps every 10.8 um of bank height. The M6 straps meet the M7 straps, and those meet the M8 mesh, over the bank itself.

Sizing
------

The block draws 66.1 mW at the sign-off power (runs 07, 09 and 10), so each rail carries 94 mA at 0.7 V. The sizing gives the banks only the specification's 14.4 mW (3.0 mW per color bank, 1.2 mW per clip bank) and counts the other 51.7 mW, or 74 mA, as logic in the 18,190 um2 of core outside the banks: 4.1 uA/um2. That is an upper bound. The sign-off power of 66.1 mW is the Liberty power on the workload (31.6 mW of cells and 20.1 mW of macros) plus the specification's 14.4 mW, which the sign-off command adds to each macro instance on top of its Liberty power, so the logic draws 31.6 mW. The limit is 3% of the supply (21 mV) for the block and the GPU top together, because the top's grid drop adds in series, so the block's own share is aimed at a third of it.

The static drop of a strap fed at both ends, with current i per um along it, is i r L^2 / 8 at the middle, where r is its resistance per um and L the distance between its feed points. With the sheet resistances of the kit (M1 1.27, M2 0.83, M5 0.46, M6 0.38, M7 0.40 and M8 0.34 ohm per square):

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Layer
     - Current (uA/um)
     - r (ohm/um)
     - L (um)
     - Drop (mV)
   * - M1 with M2
     - 2.2 (two half rows)
     - 27.9
     - 5.4
     - 0.2
   * - M5
     - 22
     - 3.9
     - 10.8
     - 1.2
   * - M6
     - 44
     - 1.3
     - 10.8
     - 0.8
   * - M7
     - 44
     - 0.74
     - 21.6
     - 1.9
   * - M8
     - 88
     - 0.21
     - 21.6
     - 1.1

The sum, about 5 mV (0.7%), holds in the middle of the core. A row beyond the last M8 strap is fed from one end only, with a drop of i r L^2 / 2, so the M8 pairs are centred in their bands and no row is more than about 11 um of M7 from the mesh. With the pairs offset as in the first runs, the top 16 um of the core hung on M7 alone and the drop there was about 7 mV more.

A color bank draws 4.3 mA a rail through its M4 pins. Over a bank the M5 straps meet M6 about 8 times along 84 um, the M6 straps meet M7 about 1.5 times across its 16.72 um, and each M7 strap reaches M8 about 4 times. The path to the mesh then drops about 6 mV at the middle of the bank. The sign-off of the release run (run 10, the same as run 09) measured 9.3 mV (1.32%) on VDD and 10.1 mV (1.44%) on VSS, both worst at the even clip bank ``u_clip_p0``, whose 8.36 um column is crossed by fewer M7 straps than a color bank. That leaves about 1.6% of the supply for the GPU top's grid. The widths of M7 and M8 and the cut pitches are those that pass the kit's DRC deck: 0.544 um is the widest M7 of the deck's width table, and the arrays between M6 and M7, M7 and M8 and M8 and M9 stand 0.34 by 0.08, 0.078 and 0.114 um apart, because pdngen's own arrays break the via spacing rules there.

Tracks
------

The grid's straps take signal tracks on M6 and M7, the only horizontal and vertical signal layers above M5.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer and region
     - Tracks taken by the grid
     - Tracks left
   * - M6 over the bank row (84 um high)
     - about 95 of 1,312
     - about 1,220
   * - M7 over the lane region (93.7 um wide)
     - about 180 of 1,460
     - about 1,280
   * - M7 over the bank row (115.7 um wide)
     - about 225 of 1,810
     - about 1,585

A pair of straps blocks its width plus one spacing on each side. The buses over the row need about 640 of the M6 tracks there (section Routing over the macro row). The global router's report of run 10 (as in run 09) gives M7 424,477 units of resource against 475,135 in run 07 (the M7 straps take 11%), with 1.1% used, and M6 448,776 against 443,643, because the via stacks of run 07 no longer take M6 pads. M6 is 21.8% used over the whole core.

Clock tree
==========

The clock enters on the west edge above the lane bands, next to the control strip. The tree is OpenROAD's H-tree of ``BUFx12_ASAP7_75t_L`` (LVT), built in clusters of at most 20 sinks within 30 um. Its clock wires are estimated as M5, because the platform's default estimate of 51 ohm/um is far above M5's 19 ohm/um and would make the builder add levels that the routed wires do not need. The clock nets are routed on M4 to M7.

The four clock gates (one for each lane, one for each context) are sinks of the root tree, and each drives a subtree of its own, so a gate sits one subtree ahead of its flops. The timing report of the final stage gives the gates' insertion against their flops' and the slack at their enable pins.

The six SRAM clock pins are taken off the clock net before the tree is built, because the builder would otherwise give them a tree of their own that arrives well ahead of the flops. After the tree is built, each pin is given a ``BUFx12_ASAP7_75t_L`` of its own beside the macro, fed from the net that feeds the nearest ungated leaf buffer. The SRAM then sits at the same depth of the tree as the flops around it, and the repairs after the tree, at global route and in the ECO all see its buffer.

Every clock net above the leaves (``clk``, the branches of the H-tree, the nets into the clock gates and into the SRAM buffers) carries the non-default rule ``clock_trunk``, which doubles the spacing on M4 to M7. The width stays at the minimum, because the widths that the deck allows on M6 and M7 step from 0.032 to 0.16 um, and a 0.16 um clock wire would take four tracks for little gain in resistance. The leaf nets keep the default rule. The builder's own rules are turned off (``-apply_ndr none``), so this rule is the only one.

The plan's trunk on M6 with drops on M7 is not built. The H-tree meets the specification's insertion limit and the port skew limits, and an own trunk would leave the gated subtrees unbalanced, since the builder balances only what it builds. The last paragraph of this section gives the skew that the worst paths see.

The insertion delay is at most 350 ps at SS to every sink, flops, clock gates and SRAM clock pins alike, which is the specification's limit. ``make check-insertion`` reads the latest rising arrival at SS at every sink of the final database with its extracted parasitics and fails if one is over the limit. In run 10, the release run, the insertion at SS was 263.2 to 318.6 ps at the flops, 277.4 to 300.1 ps at the SRAM clock pins and 132.9 to 136.1 ps at the clock gates, and at FF 162.0 to 209.8 ps at the flops. The stage budget below assumes at most 30 ps of skew between launching and capturing registers. In run 10 the ten worst setup paths at SS all lose about 44 ps to skew, because their launching register sits on a later leaf of lane 1's gated subtree than the E2 registers it feeds, and they still meet with 7.8 ps to spare. The clock gates sit 140 to 186 ps ahead of their flops at SS, and their enables have 54.8 ps of setup slack at SS and 135.0 ps of hold slack at FF.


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

The requirements estimate 50,000 cells, and the specification's ceiling is 100,000 cells. ``LANES`` was set at the first synthesis to the legal value whose cell count came nearest to 50,000. Four lanes gave far more than the plan's estimate, because a rounding product maps to about 430 cells and every product takes two stages, and two lanes came nearest. The run record *First synthesis at both lane counts* gives the counts at both widths. The planned size is corrected to that synthesis at two lanes: 55,200 cells and 6,920 um2 of standard cells, without the macros and before repair. The floorplan above is derived from it.

SLVT cells are at most 35% of all cells. Flops and clock buffers are LVT, and a script counts the share.

The macros take about 14.4 mW, that is 3.0 mW for each color bank and 1.2 mW for each clip bank, plus the logic, whose power comes from the activity of the testbench's workload run. The static IR drop is at most 3% per rail.


Verification
============

The reference model ``model/comp_model.py`` is the executable form of the sections Commands to Arithmetic, and the RTL must match it bit for bit. Where the plan left a choice, the model made it, and those sections state the result: the independent encoding and sequence checks, stack commands with no tile open, a PUSH_CLIP with count 0, pops after a saturated virtual count, when the counters are cleared, the index on the status beat, the copy of the status enable at TILE_START, and a tile that is still open at the end of a stream. ``tests/gen_cases.py`` writes the test cases of ``tests/cases/`` from the model, and ``make cases`` regenerates them.

Testbench
---------

``tb/comp_slice_tb.sv`` runs one case per simulation and checks every tile beat (data, index, ``tile_status`` and ``tile_last``) against the model's output. In every run it also checks that no handshake completes and ``cmd_ready``, ``pix_ready`` and ``tile_valid`` are low during reset, that no control output is unknown after reset, and that ``tile_`` holds its beat until it is accepted. The sources keep their valids high through each reset, so the first command and pixel beat are offered in the first cycle after it. ``make bench`` runs the list below at ``LANES`` = 2, and ``make bench-lanes4`` runs ``+case=short`` and ``+case=workload`` at four lanes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - What it checks
   * - ``+case=workload``
     - Eight tiles of back-to-back full-tile fills with both sources at full rate and ``tile_ready`` high. It prints ``FIGURE fill_pixels_per_lane_cycle`` and checks the pixel stalls between full-tile spans. It gives the activity for power.
   * - ``+case=modes +seed=2 +gap=20 +ready=toggle``
     - Every mix code with every compose code, reserved codes included, on opaque and translucent layers at several opacities, then screen and exclusion of opaque grey 200 over grey 200 and of opaque pairs whose P + Q is 254 to 257 in every channel, with ``tile_ready`` toggling every cycle.
   * - ``+case=overflow +seed=3 +gap=20 +ready=stall``
     - Nine layers and nine clips under each policy, pops past empty and saturated virtual counts, with stalls of 200 to 1,700 cycles on ``tile_ready``.
   * - ``+case=review +seed=4 +gap=10 +ready=boundary``
     - The design review's failing cases and the Murphi counterexamples, span faults, counter clear and every reserved code. ``tile_ready`` is held low over each tile's last beats until the command port has waited 200 cycles, so a TILE_START waits for a context.
   * - ``+case=clip +seed=5 +gap=0 +ready=random``
     - Nested clips with partial spans at every level, reused levels, writes to only even or only odd groups, and short clip spans filled at once at every level.
   * - ``+case=random_1 +seed=6 +gap=30 +ready=random``
     - A random stream of legal and illegal commands.
   * - ``+case=random_2 +seed=7 +gap=20 +ready=mixed``
     - A second random stream, with the ready pattern changing from tile to tile.
   * - ``+case=random_3 +seed=8 +gap=25 +ready=random +verilator+rand+reset+2``
     - A third random stream, started from random flop values.
   * - ``+test=reset_fill +case=review +next=random_1 +seed=9 +gap=10 +ready=random``
     - Reset in the middle of a fill, then ``random_1`` from the first cycle after it.
   * - ``+test=reset_drain +case=short +next=clip +seed=10``
     - Reset at every cycle from three cycles before the first tile beat to three cycles after that tile's last beat, each time after a restart of the case, then ``short`` and ``clip`` in full.
   * - ``+test=reset_long +case=modes +next=short +seed=11 +gap=10 +ready=stall``
     - A reset of 3,000 cycles after a third of the pixel beats.
   * - ``+test=reset_fill +case=workload +next=overflow +seed=12 +gap=5 +ready=boundary +verilator+rand+reset+2``
     - Reset in a fill from random flop values, with ``tile_ready`` held low over tile ends.

Every reset in these runs holds ``rst_n`` low for exactly the minimum reset length, except the long pulse of ``reset_long``. The block has one clock and one reset domain, so there is no crossing to reset in, and the drain run covers every cycle of the transfer on ``tile_``.

Two checks are weaker than their rules, because the pixel queue takes beats ahead of their command. The fill rate is timed from the ninth beat of a run of full-tile fills to its end. The rule that END_TILE retires at once (design review DR-05) is checked as the pixel-port stall between full-tile spans, against the rule given under Throughput in the interface description.

The workload case ends with two streams of short tiles. The first holds 20 tiles of one FILL of 64 groups, and the workload run prints ``FIGURE short_tile_pixels_per_lane_cycle`` from it: the pixels accepted per lane per cycle from beat 32 of the fifth tile to beat 32 of the last. It must be at least 1.0 at two lanes and is only printed at four lanes. A run that holds a single fill of 64 groups is left out of ``fill_pixels_per_lane_cycle``. The second stream holds 16 tiles of one FILL of two to five groups, so each TILE_START waits for the drain with two beats of its fill in the pixel queue.

Every run checks such a TILE_START against the rule under Throughput in the interface description. F is the edge at which the tile two before ends with its ``tile_last`` beat. The condition that the block has no other command to finish cannot be seen at the ports, so an instance is measured only when the TILE_START and the second beat of its fill were accepted at least the stated cycles of the commands since the previous span, plus 16 edges, before F. The testbench reads N from the first cycle after F in which ``pix_ready`` is high, with the phase counted from the end of reset. N = 1 with a phase wait and N = 2 without one give the same edge, so it takes the smaller N, and only instances whose phase matches at F + 2 can tell them apart. An instance with N above 1 fails the run. Every run that measures one prints the count and ``FIGURE tile_start_to_fill_edges`` (the largest N), and the workload run fails if it measures none. A pixel stall behind a TILE_START that waited for its context is not held to the stated cycles, because that wait is not among them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - RTL
     - ``LANES``
     - ``short_tile_pixels_per_lane_cycle``
     - ``tile_start_to_fill_edges``
   * - 1.0
     - 2
     - 0.9846, a failure of the run
     - 2, a failure of the run
   * - 1.0
     - 4
     - 0.8711
     - 2, a failure of the run
   * - 1.1
     - 2
     - 1.0000
     - 1
   * - 1.1
     - 4
     - 0.8840
     - 1

The 1.0 rows come from this testbench on the release 1.0 RTL (``make eco1-bench-fault`` at commit 5d433a8, where the RTL of 1.1 is still a patch in eco/eco1), and the 1.1 rows from ``make bench`` and ``make bench-lanes4``. On the 1.0 RTL the first-fill check fails the workload, ``+case=review``, ``+case=random_1``, ``+case=random_2`` and the ``+test=reset_fill`` run from ``+case=review``. The ``+case=random_3`` run passes there, because its one instance cannot tell N = 1 from N = 2.

The workload gives these figures. The stall is the time for which ``pix_ready`` stays low at each tile boundary of the workload, between the last full-tile fill of one tile and the first of the next.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``LANES``
     - ``fill_pixels_per_lane_cycle``
     - Stall at a tile boundary (cycles)
     - Stated cycles of the commands between
   * - 2
     - 1.0000
     - 259
     - 262
   * - 4
     - 1.0000
     - 130
     - 135

The testbench holds each stall to a sum that counts 0 for an END_TILE that pops nothing and leaves out the four-lane additions of the Commands table, which is 261 and 133 cycles here, so it checks a tighter bound than the stated cycles.

Unit tests and proofs
---------------------

``make unit`` runs the model's own test (``tests/unit/model``), an Icarus sweep of ``comp_mul`` over all 65,536 input pairs (``tests/unit/mul``), an SBY proof of ``comp_mul`` against the rounding formula for every input on smtbmc with z3 (``tests/formal``), and the blend lane against the reference formulas at ``TOP_WAIT`` 2 and 4 (``tests/unit/lane``). ``make model`` runs the Murphi models of the section Model checking, outside CI. Their counterexamples are sequences of ``+case=review``.

Mutants
-------

Sign-off's mutants check passes its bar. Four kinds of surviving mutant are known and are not detectable at the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no test can catch it
   * - A context clock gate without its reset input
     - The state behind the gate is rewritten at TILE_START before it is used.
   * - The reset value of the composing context (``cur_ctx``)
     - The two contexts are symmetric, so which one a tile takes after reset is not visible at the ports.
   * - Extra bank reads with the sequencer's ``issue`` stuck at 1
     - They are idle reads whose data no output uses.
   * - A clip scoreboard compare of entry 6, or of another entry that at two lanes holds only operations issued an odd number of cycles before a read
     - At ``LANES`` = 2 every read issues in an even cycle, so those entries can never match a read. The compare is needed at ``LANES`` = 4.

On the RTL of release 1.2 (run 15), the same check caught 27 of 30 mutants over all modules and 18 of 20 in control logic. Its five survivors are of the four kinds above: the context clock gate's reset input, the reset of ``cur_ctx``, ``issue`` stuck at 1 on the color reads, and two clip scoreboard compares that cannot match at two lanes.

Two earlier survivors led to new tiles in ``+case=clip``. A written bit set on the neighbouring group is caught by tiles 0x0610 and 0x0611, which write only even or only odd groups of each layer and clip level. A clip scoreboard that never hits is caught by tile 0x0605, which fills clip spans of one to eight groups at once at every level. That tile needs the pixel beats with no gaps, so the ``+case=clip`` run has ``+gap=0``, because with gaps the fill's read comes after the clip write has landed.
