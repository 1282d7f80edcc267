Model checking
==============

Two Murphi models check the protocols that the slice depends on. The first
covers context ownership between the composer and the drain as a message
model. The second follows the bank pipeline cycle by cycle with its phase
rule, scoreboard, pop pairs and written bits. Both were written before the
RTL and are checked by rumur. You run them with ``make model``, which is
not part of CI.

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

Sizes and results
-----------------

Both models pass. The figures below are from ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - State size
     - Run time
   * - context ownership
     - 2 contexts, 4 tile indices, 2 groups per tile, up to 2 writes per tile,
       3 writes in flight, skid of 3 beats, 2 drain reads in flight
     - 9,528
     - 143 bits
     - under 1 s
   * - bank pipeline
     - L = 9, 2 groups, 2 layers, 2 clip levels, programs of 6 commands
     - 5,762,465
     - 258 bits
     - 103 s to 143 s

Programs of four commands give 191,738 states in 4 s, and five commands give
1,121,133 states in 23 s. Six commands are used. They hold the clip
sequence of design review finding DR-01 with a fill both before the POP_CLIP
and after the second PUSH_CLIP, and the run stays well within the limit.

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

Counterexamples
---------------

The rules of the plan gave no counterexample. Each broken copy below gives
one, and each trace is the basis of a testbench case. Edges are counted from
the first command.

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

What the models leave out
-------------------------

The context ownership model has no pixel data, stack contents, counters,
configuration or reset. Its tiles have two groups instead of 64, and tile
indices are kept modulo four, which is enough because at most two tiles are
alive at once. Its messages take any number of cycles, so it checks order and
ownership but not throughput.

The bank pipeline model covers one context and the composer's side of the
banks only. A context is taken only after its last write has landed, which
the first model checks, so TILE_START has no write in flight to meet and is
left out. The clip banks that the next tile reuses behave as after a POP_CLIP
followed by a PUSH_CLIP, which the model covers. END_TILE's pops are the same
as POP_LAYER. The drain reads the other context's banks and is left out, as
are overflow (virtual levels have no bank traffic), spans past group 63,
arithmetic, and ``LANES`` = 2. Only the first pop pair is modelled, because
the model has two groups.
