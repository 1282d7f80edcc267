Model checking
==============

Three Murphi models check the protocols that the slice depends on. The first
covers context ownership between the composer and the drain as a message
model. The second follows the bank pipeline cycle by cycle with its phase
rule, scoreboard, pop pairs and written bits. The third runs the same
pipeline across tile boundaries, with both contexts, END_TILE and the
TILE_START timing of release 1.1 (ECO 1). The first two were written before
the RTL and the third with ECO 1. All are checked by rumur. You run them with
``make model``, which is not part of CI.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with
``cc -O2 -mcx16`` and runs it on two threads in ``build/murphi/``. A model
passes when rumur reports no error, every cover property is hit and the run
ends within 300 s. A run that takes longer fails, and the model must then be
made smaller. If rumur is missing, ``make model-install`` installs the
``rumur`` package with apt.

``make model-faults`` applies each edit in ``model/murphi/faults/`` to a copy
of its model and checks that the copy gives a counterexample. It runs on one
thread, so the search is breadth first and the trace is a shortest one.

Context ownership
-----------------

Each context is free, composing, full or draining. The stack controller takes
a free context at TILE_START and retires the tile at END_TILE. A retire marker
follows the tile's last write down the bank pipeline, and the context becomes
full when the marker comes out. The drain takes full contexts in tile order,
reads the groups and then the status beat when it is enabled, and pushes the
beats through its skid buffer. The context is freed when the beat carrying
``tile_last`` is accepted.

The units exchange these messages, and a message that arrives in a state that
does not expect it is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From
     - To
     - Expected when
   * - retire
     - stack controller
     - bank pipeline
     - a tile is open on the context
   * - last write landed
     - bank pipeline
     - stack controller
     - the context is composing and its tile is no longer open
   * - drain start
     - stack controller
     - drain
     - the drain holds no beat or read of the context
   * - beat accepted
     - ``tile_ready``
     - drain
     - the skid buffer holds a beat
   * - free
     - drain
     - stack controller
     - the context is draining

The model checks the following properties:

* The open tile and the drain never hold the same context.
* The drain never reads a context with a write in flight, and its read data
  return while it still owns the context.
* A write lands only in a composing context.
* Beats leave in TILE_START order, with the tile's own index, the groups in
  order, ``tile_status`` only on the status beat and ``tile_last`` exactly
  once per tile.
* The skid buffer never overflows when ``tile_ready`` falls in any cycle.
* A TILE_START waits for a context only while neither context is free.
* From every state the slice can drain to idle (a liveness property).

Bank pipeline
-------------

One step of the model is one clock edge. An operation issued at edge *n*
loads the bank port at *n*. The SRAM samples the read at *n* + 1, and the
write at *n* + 10 (edges 0 and 9 in the pipeline numbering, L = 9). The model
holds two groups, one of each parity, two layers and two clip levels. A
program is a sequence of up to six commands, chosen from FILL and PUSH_CLIP
spans over group 0, group 1 or both, PUSH_LAYER, POP_LAYER and POP_CLIP,
whenever the stacks allow them. The pixel stream may stall in any cycle.

A word holds the number of the command that last wrote it. The model keeps a
reference copy of every word, updated in program order at issue, and sets it
to the initial value when the level is cleared. It checks the following
properties:

* Every read returns the last write to the word in program order, or the
  initial value when the word was not written since its level was cleared.
* A bank is read only in the phase of its parity and written only in the
  other phase, and no bank sees a read and a write in one cycle.
* The top word of a pop reaches the lanes exactly two cycles before its
  parent word.
* Every program completes (a liveness property).

Cover properties confirm that the collisions are reached: a fill read waiting
on a color write and on a clip write in flight, a pop pair waiting at its
start, and a clip level cleared while an older write to it is in flight.

Tile boundary
-------------

The tile boundary model runs the bank pipeline through three tiles, on
contexts 0, 1 and 0 in turn, so that the third tile reuses the context of the
first. Each context has its own color banks and layer written bits, and both
share the clip banks and clip bits. A program holds four operations, chosen
as in the bank pipeline model and spread over the tiles in any way. Each of
the first two tiles can end with an END_TILE whenever its layer stack is at
the base. The pixel stream may stall in any cycle.

A TILE_START executes at the first edge at which the END_TILE before it has
left the head of the command queue and its context is free. The drain frees a
full context after any number of cycles. With the TILE_START at edge T, the
model follows the edges below. ``START_EDGES`` in the model is 1 for release
1.1 and 2 for release 1.0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - T
     - TILE_START executes and registers the clear of its context
   * - T + 1
     - all layer bits of the context are cleared and the tile's clear color
       is copied in, and the tile's first operation becomes active
   * - T + 2
     - the first read issues at the soonest, one cycle later if its group
       does not match the phase
   * - T + 3
     - that read captures its written bits, at its edge 0

The written bits change edge by edge as in the RTL. A read captures the bits
of its words at its edge 0, as they stood before that edge, and the bit of
the word that it will write is set at that same edge. PUSH_LAYER and
PUSH_CLIP register the clear of their level at the edge at which they become
active, and TILE_START at the edge at which it executes. Each clear is applied
one edge after it is registered, after the sets of that edge, so a clear wins
over a set. END_TILE takes one sequencer cycle and places an end mark in the
pipeline. The context becomes full when the mark reaches the write slot with
the tile's last write.

Every tile has its own clear color, different from every written value. The
model checks the following properties:

* Every read returns the last write to the word in program order, or the
  initial value when the word was not written since its level was cleared.
  The initial value of layer 0 is the clear color of the tile that holds the
  context.
* When a context becomes full, layer 0 reads as the tile's last writes, with
  the context's own bits and clear color, as the drain will read it.
* A color bank is read and written only while its context is composing.
* Every bank follows the phase rule, and the top word of a pop reaches the
  lanes exactly two cycles before its parent word.
* Every program completes (a liveness property).

Cover properties confirm that a TILE_START clears bits that the previous tile
of its context set, that a first read issues at the earliest edge after its
TILE_START, and that a TILE_START executes with a write of the previous tile
in flight, while the previous tile's last operation is still active, and
after waiting for its context. A fill also waits on a clip write of the
previous tile, and the collisions of the bank pipeline model are reached.

Sizes and results
-----------------

All three models pass. The figures below are from ``make model`` on two
threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - State size
     - Run time
   * - context ownership
     - 2 contexts, 4 tile indices, 2 groups per tile, up to 2 writes per tile,
       3 writes in flight, skid of 3 beats, 2 drain reads in flight
     - 9,528
     - 31,426
     - 143 bits
     - under 1 s
   * - bank pipeline
     - L = 9, 2 groups, 2 layers, 2 clip levels, programs of 6 commands
     - 5,762,465
     - 9,586,800
     - 258 bits
     - 103 s to 143 s
   * - tile boundary
     - L = 9, 2 contexts, 3 tiles, 2 groups, 2 layers, 2 clip levels,
       programs of 4 operations, ``START_EDGES`` = 1
     - 4,877,342
     - 9,766,721
     - 350 bits
     - 118 s

Programs of four commands give 191,738 states in 4 s, and five commands give
1,121,133 states in 23 s. Six commands are used. They hold the clip
sequence of design review finding DR-01 with a fill both before the POP_CLIP
and after the second PUSH_CLIP, and the run stays well within the limit.

The tile boundary model with programs of three operations gives 481,803
states in 10 s. Four operations are used, so that the tiles on both sides of
a boundary can each push a clip and fill under it, and a tile can push, fill
and pop a layer before its context is reused. A ``make model`` run of all
three models takes about four and a half minutes with compilation.

The table below gives the tile boundary model with the TILE_START edges moved
by hand, each run on two threads (one thread for the last). The first
operation's edge is set with ``START_EDGES``. The two later clears were made
by applying the TILE_START clear and the copy of the clear color two or
three edges after the TILE_START instead of one.

.. list-table::
   :header-rows: 1

   * - First operation active
     - Clear and clear color copy
     - Result
     - States
     - Rules fired
     - Run time
   * - T + 2 (release 1.0)
     - T + 1
     - no error
     - 4,860,292
     - 9,712,960
     - 126 s
   * - T + 1 (release 1.1)
     - T + 1
     - no error
     - 4,877,342
     - 9,766,721
     - 118 s
   * - T
     - T + 1
     - no error
     - 4,890,789
     - 9,811,555
     - 135 s
   * - T + 1
     - T + 2
     - no error
     - 5,886,855
     - 11,725,404
     - 160 s
   * - T + 1
     - T + 3
     - counterexample
     - 39
     - 42
     - under 1 s

The release 1.1 timing therefore leaves one edge of margin. The first read
of a tile captures its bits at T + 3 at the soonest, two edges after the
clear. A first operation that became active at T, the edge at which the
TILE_START executes, would still read at T + 1 and capture at T + 2, after
the clear. The model fails only when the capture falls on the edge of the
clear or before it. In the last row, the first tile's first FILL captures
group 0 at T + 3 and substitutes the clear color that the context held
before its TILE_START.

Decisions
---------

The plan left these points open. The models were written with the choices
below, and the RTL must follow them.

* Contexts are taken and drained in strict alternation, with one pointer bit
  on each side instead of a queue of context numbers. This loses nothing,
  because tiles drain in order and the older context is always freed first.
  The model checks it with the property that a TILE_START never waits while a
  context is free.
* A tile becomes full when its retire marker leaves the bank pipeline behind
  the last write. A tile without any write becomes full L cycles after its
  END_TILE, not at once.
* Each message is one ordered channel, as one signal with a context number
  would be. An early version of the model used a separate flag for each
  context. Two free messages could then be seen out of order, and a
  TILE_START waited while a context was free.
* The drain may read the next full context while the skid buffer still holds
  the last beats of the previous tile. Every skid entry carries its context,
  tile index, ``tile_status`` and ``tile_last``.
* The drain issues a read only when the skid buffer has room for that read and
  for every read still in flight.
* A read samples the written bits before the set and the clear of the same
  edge. The first fill of a word therefore reads the initial value.
* A clear is made in the sequencer's issue slot, in program order. A
  PUSH_CLIP clears its level at the edge that issues its first group, and a
  PUSH_LAYER at its own edge. A clear made at decode could overtake the read
  of an earlier command that is still waiting for a beat or for the
  scoreboard.
* The scoreboard checks every word that a read touches. For a fill these are
  the color word and the clip word.
* A PUSH_CLIP does not wait for an older write in flight to the word that it
  writes. The fixed latency keeps the two writes in order, and the cleared bit
  hides the older one.
* The scoreboard compares all nine writes in flight. A single read can only
  match the writes issued an even number of cycles earlier, but the start of
  a pop pair also checks top *g* + 1 and parent *g* + 1, which issue one cycle
  later.

The tile boundary model needed these further choices.

* An operation decoded between two edges of the model is one that the
  sequencer takes at the earlier edge. A TILE_START at edge T then gives a
  first FILL read at T + 2 at the soonest. This matches the interface
  description, where a TILE_START that executes at F + 1 lets the FILL take
  its first beat at F + 2 + N, with N = 1.
* The written bits are captured at edge 0, set at edge 0 and cleared one edge
  after the clear is registered, instead of being sampled and set at issue as
  in the bank pipeline model. The two agree as long as no read of a level
  issues at the edge at which a clear of that level is applied, which holds
  for every clear of the specification.
* PUSH_LAYER and PUSH_CLIP register their clear when they become active, as
  the RTL does, rather than when the first group issues. An operation becomes
  active only after the operation before it has issued its last read, so the
  clear cannot overtake that read.
* The reference copy of the words is reset at TILE_START in program order,
  and the written bits one edge later.
* A POP_CLIP leaves the head of the command queue without entering the
  sequencer, as in the RTL, and the next command reaches the head one cycle
  later. In the bank pipeline model a POP_CLIP takes one sequencer cycle.
* An END_TILE can wait in the operation slot while the last operation of its
  tile is active, so the TILE_START behind it can execute before the previous
  tile has issued its last read. Other operations are taken from the head
  when the sequencer is free, which gives the edges of release 1.1.
* A TILE_START executes as soon as it reaches the head and its context is
  free, and commands are never late, as in the bank pipeline model. The drain
  may free a full context after any number of cycles, including none, which
  covers every drain length.

Counterexamples
---------------

The rules of the plan gave no counterexample. Each broken copy below gives
one, and each trace is the basis of a testbench case. Edges are counted from
the first command. ``make model-faults``, run as above, finds all five in
49 s.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Trace
     - Failed check
   * - Written bit set when the write register loads (E8), not at read issue
     - PUSH_CLIP of group 0 on level 0 issues at edge 1. POP_CLIP follows at
       edge 2. PUSH_CLIP of group 1 on level 0 gets its beat at edge 8 and
       clears the level. A FILL of groups 0 and 1 gets its first beat at
       edge 11, after the old write set the bit of group 0 again at edge 10.
     - The fill reads the first push's coverage instead of 0.
   * - Pop reads checked one by one, so a stall can split a pair
     - FILL of group 0 on layer 0 issues at edge 1. PUSH_LAYER at edge 2.
       POP_LAYER reads both top words at edges 3 and 4, and the parent read of
       group 0 waits for the fill's write until edge 11.
     - The top word waited eight cycles instead of two.
   * - Scoreboard compares only the writes of the read's own parity
     - PUSH_LAYER at edge 1. FILL of group 1 on layer 1 issues at edge 2.
       POP_LAYER starts its pair at edge 3, and top group 1 is read at edge 4
       while the fill's write is in flight.
     - The pop reads a stale top word of group 1.
   * - Context freed when its last read issues
     - Tile 0 starts, and a second TILE_START ends it at once. Tile 0 becomes
       full and drains with status disabled. The context is
       freed when the read of group 1 issues, before either read returns.
     - The drain holds reads of a free context, which the waiting TILE_START
       can take and clear.
   * - TILE_START leaves the layer bits of its context as they were
     - TILE_START of tile 0 on context 0 at edge 1. A FILL of group 0 on
       layer 0 reads at edge 3 and writes at edge 13. Tile 1 starts on
       context 1 at edge 4 and ends at once. Context 0 becomes full at edge
       13 and is drained at once. Tile 2 starts on context 0 at edge 14, and
       its FILL of groups 0 and 1 reads group 0 at edge 17.
     - The fill reads tile 0's word instead of tile 2's clear color.

Testbench cases
---------------

At full size these traces become the following cases.

#. FILL of group 0 on layer 0 with its beat offered at once, then PUSH_LAYER
   and POP_LAYER back to back. Group 0 must be composed from the filled
   parent, and the first pop pair must not start before the fill's write has
   landed.
#. PUSH_CLIP of group 0 only, POP_CLIP, PUSH_CLIP of group 1 only with its
   beat held back five cycles, then FILL of groups 0 and 1 with its first beat
   held back two cycles. Group 0 must stay at the clear color, and group 1 must
   be filled under the second clip.
#. PUSH_LAYER, FILL of group 1 only on the new layer, then POP_LAYER at once.
   Group 1 of layer 0 must be composed from the filled top word.
#. Three TILE_STARTs in a row with status disabled and no FILL, with
   ``tile_ready`` held low from the first tile's first beat. The third
   TILE_START must not take the first tile's context before that tile's
   beat of group 63 is accepted, and every beat of the first tile must carry
   its own index and clear color.
#. Three tiles on contexts 0, 1 and 0, with a new clear color for the third.
   The first tile fills group 0 of layer 0. The third starts with a
   translucent FILL of groups 0 and 1 whose beats are already queued, so that
   its first read issues at the earliest edge that the phase allows. Both
   groups must be composed over the third tile's clear color. The DR-03
   sequence of ``+case=review`` has this form with opaque fills, which show a
   missing clear only in the groups that the third tile does not fill.

What the models leave out
-------------------------

The context ownership model has no pixel data, stack contents, counters,
configuration or reset. Its tiles have two groups instead of 64, and tile
indices are kept modulo four, which is enough because at most two tiles are
alive at once. Its messages take any number of cycles, so it checks order and
ownership but not throughput.

The bank pipeline model covers one context and the composer's side of the
banks only, and TILE_START and END_TILE are left to the tile boundary model.
END_TILE's pops are the same as POP_LAYER. The drain reads the other
context's banks and is left out, as are overflow (virtual levels have no bank
traffic), spans past group 63, arithmetic, and ``LANES`` = 2. Only the first
pop pair is modelled, because the model has two groups.

The tile boundary model has three tiles and four operations, so a tile
holds at most four operations and a context is reused once. A TILE_START that
ends an open tile is the same as END_TILE followed by TILE_START and is not
modelled apart. The drain's reads, skid buffer and beats are left to the
context ownership model, and the drain's view of layer 0 is checked once,
when the context becomes full. The model substitutes the clear color with
the value that the context holds before edge 0 of the read, while the RTL
substitutes at E1. The copy at T + 1 comes before either. CONFIG, the other
configuration that TILE_START copies (overflow policy, status enable),
counters, arithmetic, ``LANES`` = 2 and the short-tile throughput are left
out. Release 1.0 also placed a bubble after every one-cycle operation, which
the model does not have, so the run with ``START_EDGES`` = 2 checks the
TILE_START timing of release 1.0 alone.
