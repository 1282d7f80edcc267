==========================
Compositor slice interface
==========================

You drive ``comp_slice`` with a stream of 64-bit commands on ``cmd_`` and a stream of pixel beats on ``pix_``, and you receive each finished tile on ``tile_``. Every transfer happens on a rising edge of ``clk``. The block executes commands one at a time in the order it accepts them, and a PUSH_CLIP or FILL takes its pixel beats from the pixel stream in the same order. The command encoding, the configuration selectors, the event counters and the stack rules are given in the specification, in the sections Commands, Event counters and Stacks and spans.


Ports
=====

The edge column names the side of the block where the pin is placed.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 8 58

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - west
     - reset, active low, asynchronous
   * - ``cmd_valid``
     - in
     - 1
     - west
     - a command is offered
   * - ``cmd_ready``
     - out
     - 1
     - west
     - the block can accept a command
   * - ``cmd_data``
     - in
     - 64
     - west
     - command, opcode in [63:60]
   * - ``pix_valid``
     - in
     - 1
     - west
     - a pixel beat is offered
   * - ``pix_ready``
     - out
     - 1
     - west
     - the block can accept a pixel beat
   * - ``pix_data``
     - in
     - 160
     - west
     - one group of four pixels with their coverages
   * - ``tile_valid``
     - out
     - 1
     - east
     - a tile beat is offered
   * - ``tile_ready``
     - in
     - 1
     - east
     - writeback can accept a tile beat
   * - ``tile_data``
     - out
     - 128
     - east
     - one group of four pixels, or the status word
   * - ``tile_index``
     - out
     - 16
     - east
     - tile index given by the tile's TILE_START
   * - ``tile_status``
     - out
     - 1
     - east
     - 1 on the status beat
   * - ``tile_last``
     - out
     - 1
     - east
     - 1 on the last beat of a tile
   * - ``scan_en``
     - in
     - 1
     - west
     - scan enable, 0 in normal operation
   * - ``scan_in``
     - in
     - 24
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - east
     - scan chain outputs, tied low in the RTL

The parameter ``LANES`` (2 or 4) does not change the ports.


Handshakes
==========

The three streams use the same valid and ready rules.

- A transfer happens on a rising edge of ``clk`` at which valid and ready are both high.
- Once valid is high, it stays high with stable data until the transfer happens. The block keeps this rule on ``tile_`` (``tile_data``, ``tile_index``, ``tile_status`` and ``tile_last`` are all held), and the sources of ``cmd_`` and ``pix_`` must keep it too.
- Ready may rise or fall in any cycle, whether valid is high or not. In a block that holds no command, ``cmd_ready`` is high.
- No output depends on an input without a register between them, so ready never waits for valid and valid never waits for ready. The ``tile_`` outputs come from the drain's output register, and ``cmd_ready``, ``pix_ready`` and ``tile_valid`` are gated only by the synchronized reset.

Pixel beats
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``pix_data``
     - Contents
   * - [32p+31:32p]
     - color of pixel p, premultiplied RGBA8 with R in the low byte and A in the high byte
   * - [128+8p+7:128+8p]
     - coverage of pixel p

Beat i of a PUSH_CLIP or FILL belongs to group first+i. At each edge, the beats owed are the group counts of every PUSH_CLIP and FILL accepted at an earlier edge, less the beats accepted at earlier edges. Commands that are ignored, discarded or counted as an error still owe their beats. The pixel queue is a two-entry skid buffer, so it can take up to two beats before the command that owes them has been accepted. Those beats are held in order and belong to the next PUSH_CLIP or FILL. Apart from the throughput rules below, whether ``pix_ready`` is high at a given edge depends on the pipeline and is free. A beat taken ahead of its command is lost at a reset, which the reset rule of the integration notes allows for.

Throughput
----------

With ``pix_valid`` and ``tile_ready`` held high, the block accepts one pixel per lane per cycle over back-to-back FILL commands of 64 groups within one tile. That is one beat every G = 4 / ``LANES`` cycles, so every second cycle at two lanes. The testbench's workload run measures this as the pixels accepted per lane per cycle and prints it as ``FIGURE fill_pixels_per_lane_cycle``. The figure must be at least 1.0.

Where a PUSH_CLIP or FILL of 64 groups follows another one, ``pix_ready`` may hold up the stream between their beats for at most the stated cycles of the commands in between (specification, section Commands) plus G + 1 cycles. The rule applies where no PUSH_CLIP or FILL of count above 0 lies between the two spans. The hold-up is counted from the cycle in which the first span's last group is read to the cycle in which the second span's first group is read. The margin covers the spacing of the beats and the registered ``pix_ready``. An END_TILE that waited for its last write would add about nine cycles and break this rule.

A TILE_START that waits for a context shows its first FILL at the pixel port. Let the beat with ``tile_last`` of the context that the TILE_START takes be accepted at edge F, while the pixel queue holds two beats of that FILL (``pix_ready`` low) and the block has no other command to finish. The sequencer then takes the FILL's first beat from the pixel queue at edge F + 2 + N + W, and ``pix_ready`` is high in the cycle that begins at that edge. N is the number of edges from TILE_START to the cycle of the first read, which is 1 (2 in release 1.0). W is 1 when the first group's parity does not match the phase of the cycle that begins N edges after TILE_START executes, and 0 otherwise. The phase is 0 in the first cycle after reset in which ``cmd_ready`` can be high and changes in every cycle. At two lanes a read needs phase 0, and at four lanes a group of parity p needs phase p.


Tile beats
==========

The drain sends each tile as 64 group beats in group order, followed by a status beat when the tile's copy of the status enable is 1. Tiles leave in the order of their TILE_START commands. Every beat of a tile, the status beat included, carries that tile's own index on ``tile_index``. A tile that is still open when the command stream ends is not sent.

.. list-table::
   :header-rows: 1
   :widths: 16 30 12 42

   * - Beat
     - ``tile_data``
     - ``tile_status``
     - ``tile_last``
   * - 0 to 62
     - group 0 to 62 of layer 0
     - 0
     - 0
   * - 63
     - group 63 of layer 0
     - 0
     - 1 if the status enable copy is 0, else 0
   * - 64, status enable copy 1 only
     - counter snapshot
     - 1
     - 1

In a group beat, pixel p is in ``tile_data[32p+31:32p]`` in the same RGBA8 format as ``pix_data``. A group that no operation wrote carries the tile's clear color. The status word holds the four counters as they stood when the tile ended, in the positions given in the specification's section Event counters.

With ``tile_ready`` held high, the beats of a tile, the status beat included, are sent on consecutive edges. Exactly one beat of each tile has ``tile_last`` high, and it is the last beat of that tile. The tile's context is freed when that beat is accepted.


Registers
=========

Software sees no registers besides the configuration and the counters. It writes them with CONFIG and reads the counters back only through the status beat.

.. list-table::
   :header-rows: 1
   :widths: 18 8 16 28 30

   * - Register
     - Width
     - Reset value
     - Written by
     - Read back by
   * - clear color
     - 32
     - 0
     - CONFIG selector 0
     - group beats of later tiles, in groups that no operation wrote
   * - overflow policy
     - 1
     - 0 (drop)
     - CONFIG selector 1
     - not read back, seen in the results of later tiles
   * - status enable
     - 1
     - 0
     - CONFIG selector 2
     - presence of the status beat in later tiles
   * - counters 0 to 3
     - 4 x 32
     - 0
     - events, and CONFIG selector 3 (all four to zero)
     - status beat, as a snapshot

Each context holds its own copy of the clear color, the overflow policy and the status enable, taken at TILE_START, and its own counter snapshot, taken when the tile ends. These copies are not visible except through the tile that uses them.


Reset
=====

In the table, F1 to F3 are the first three rising edges of ``clk`` after ``rst_n`` falls, and R1 to R3 the first three after it rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Effect at the ports
   * - F1, F2
     - A transfer can still complete on any port. What it carries is lost with the rest of the state.
   * - after F2
     - ``cmd_ready``, ``pix_ready`` and ``tile_valid`` are low.
   * - F3 to R2
     - No transfer completes on any port. From F3 on, ``cmd_ready``, ``pix_ready``, ``tile_valid``, ``tile_last``, ``tile_status`` and ``scan_out`` are known. ``tile_data`` and ``tile_index`` come from data registers without a reset and can be unknown until the first tile beat, while ``tile_valid`` is low.
   * - after R2
     - ``cmd_ready`` and ``pix_ready`` can rise, and ``tile_valid`` stays low.
   * - R3
     - The first command can be accepted.

``rst_n`` must be low for at least the specification's minimum reset length. A reset discards every command, pixel beat and tile beat that is in the block, every open tile and every tile that has not been sent in full. The configuration and counters return to their reset values.

The block cannot find its place again in a pixel stream that was cut in the middle of a command, because ``pix_`` has no framing. The following rule therefore holds for every reset.

- The binner's command stream and the rasterizer's pixel stream are flushed or reset before ``rst_n`` is released, so that the first command after reset starts a new stream and the first pixel beat belongs to its first PUSH_CLIP or FILL.
- Writeback discards a tile whose beat with ``tile_last`` it had not accepted when the reset began.


Where requests meet
===================

Commands are executed in order, so most cases have one outcome. The table gives the outcome wherever two requests meet on one word, one context or one port.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A read of a word while a write to it is in flight, for example two FILL commands on one group, or a POP_LAYER after a short FILL
     - The read waits until the write has landed, and the result is computed from the written value. Only the rate shows it at the ports.
   * - A clear of a level (TILE_START, PUSH_LAYER, PUSH_CLIP) while an earlier write to that level is in flight
     - The clear wins. The old write lands in the SRAM, but its word stays unwritten and reads as its initial value.
   * - CONFIG of the clear color, the policy or the status enable while a tile is open or draining
     - It affects only tiles whose TILE_START follows the CONFIG.
   * - CONFIG counter clear while a tile is open
     - All four counters are zero at once. The snapshot of the open tile holds only the events after the clear.
   * - TILE_START with a tile open
     - The open tile is ended exactly as by END_TILE, one sequence event is counted and included in its snapshot, and then the new tile starts. Both tiles are sent, in order.
   * - TILE_START with both contexts busy
     - The TILE_START and every command after it wait until a context is freed. ``cmd_ready`` is low at the latest once the command queue is full. When it falls before that is free.
   * - ``tile_ready`` held low
     - The drain holds its beat. Composition goes on into the other context, if it is free, and then waits at the next TILE_START. No beat is lost or relabelled.
   * - Pixel beats offered while none is owed
     - Up to two are taken into the pixel queue and then ``pix_ready`` falls. The beats belong to the next PUSH_CLIP or FILL.
   * - A PUSH_CLIP or FILL whose result is discarded (no tile open, virtual level on top, push beyond the clip stack)
     - Its beats are taken in full and discarded.
   * - A span that reaches past group 63
     - Beats beyond group 63 are taken and discarded, and one encoding event is counted for the command. A count of 0 takes no beat and counts one encoding event. A count of 65 to 127 takes all its beats.
   * - One command that is several events, for example a FILL with count 0 and no tile open
     - Each event is counted once, in its own counter.
   * - A counter at 2^32-1
     - It stays there until a counter clear or a reset.
   * - Status enable and ``tile_last``
     - The tile's copy decides. With 0, ``tile_last`` is on group 63. With 1, it is on the status beat only, never on group 63.
   * - Reset in the middle of a command or a tile
     - Everything in flight is lost, as given in the section Reset. The streams must be flushed and writeback must discard the partial tile.
   * - The drain and the composer
     - They never meet on a bank, because the drain reads only the banks of a context that is full or draining, and nothing writes them. Should a write, a drain read and a composer read reach one bank port in the same cycle, the port takes the write, then the drain read, then the composer read.
   * - A PUSH_CLIP with count 0, then POP_CLIP
     - The PUSH_CLIP pushes no level, so the POP_CLIP pops the level that was on top before it, or counts an underflow.
