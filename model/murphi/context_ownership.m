-- Context ownership of comp_slice

-- Tile indices are kept modulo four. At most two tiles are alive at once, so
-- four values are enough to tell a stale beat from a current one.
const
  CONTEXTS: 2;
  TILE_IDS: 4;
  GROUPS: 2;
  SKID_DEPTH: 3;
  READ_LATENCY: 2;
  FLIGHT_DEPTH: 3;
  WRITES_PER_TILE: 2;

type
  context_t: 0..CONTEXTS-1;
  tile_t: 0..TILE_IDS-1;
  group_t: 0..GROUPS-1;
  step_t: 0..GROUPS;
  owner_t: enum { FREE, COMPOSING, FULL, DRAINING };
  flight_kind_t: enum { WRITE, RETIRE };

  flight_entry_t: record
    kind: flight_kind_t;
    context: context_t;
  end;

  beat_t: record
    context: context_t;
    tile: tile_t;
    group: group_t;
    status: boolean;
    last: boolean;
  end;

var
  -- stack controller
  owner: array [context_t] of owner_t;
  context_tile: array [context_t] of tile_t;
  context_status: array [context_t] of boolean;
  tile_open: boolean;
  open_context: context_t;
  open_writes: 0..WRITES_PER_TILE;
  start_waiting: boolean;
  take_next: context_t;
  drain_next: context_t;
  next_tile: tile_t;

  -- bank pipeline, writes and retire markers in issue order
  flight: array [0..FLIGHT_DEPTH-1] of flight_entry_t;
  flight_count: 0..FLIGHT_DEPTH;

  -- messages
  landed_queue: array [0..CONTEXTS-1] of context_t;
  landed_count: 0..CONTEXTS;
  start_queue: array [0..CONTEXTS-1] of context_t;
  start_count: 0..CONTEXTS;
  free_queue: array [0..CONTEXTS-1] of context_t;
  free_count: 0..CONTEXTS;

  -- drain
  reading: boolean;
  read_context: context_t;
  read_step: step_t;
  reads: array [0..READ_LATENCY-1] of beat_t;
  read_count: 0..READ_LATENCY;
  skid: array [0..SKID_DEPTH-1] of beat_t;
  skid_count: 0..SKID_DEPTH;

  -- checker
  tile_status_enable: array [tile_t] of boolean;
  out_tile: tile_t;
  out_step: step_t;

-- Queue procedures

procedure flight_push(kind: flight_kind_t; context: context_t);
begin
  assert flight_count < FLIGHT_DEPTH "flight queue overflow";
  flight[flight_count].kind := kind;
  flight[flight_count].context := context;
  flight_count := flight_count + 1;
end;

procedure flight_pop();
begin
  for i := 0 to FLIGHT_DEPTH-2 do
    if i + 1 < flight_count then
      flight[i] := flight[i+1];
    endif;
  endfor;
  undefine flight[flight_count-1];
  flight_count := flight_count - 1;
end;

procedure read_pop();
begin
  for i := 0 to READ_LATENCY-2 do
    if i + 1 < read_count then
      reads[i] := reads[i+1];
    endif;
  endfor;
  undefine reads[read_count-1];
  read_count := read_count - 1;
end;

procedure skid_pop();
begin
  for i := 0 to SKID_DEPTH-2 do
    if i + 1 < skid_count then
      skid[i] := skid[i+1];
    endif;
  endfor;
  undefine skid[skid_count-1];
  skid_count := skid_count - 1;
end;

-- Each message channel is one ordered queue, as one signal with a context
-- number would be in the RTL.
procedure message_push(var queue: array [0..CONTEXTS-1] of context_t;
                       var count: 0..CONTEXTS; context: context_t);
begin
  for i := 0 to CONTEXTS-1 do
    if i < count & queue[i] = context then
      error "second message for one context in a channel";
    endif;
  endfor;
  assert count < CONTEXTS "message channel overflow";
  queue[count] := context;
  count := count + 1;
end;

procedure message_pop(var queue: array [0..CONTEXTS-1] of context_t;
                      var count: 0..CONTEXTS);
begin
  for i := 0 to CONTEXTS-2 do
    if i + 1 < count then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[count-1];
  count := count - 1;
end;

function writes_in_flight(context: context_t): boolean;
begin
  for i := 0 to FLIGHT_DEPTH-1 do
    if i < flight_count & flight[i].kind = WRITE & flight[i].context = context then
      return true;
    endif;
  endfor;
  return false;
end;

function retire_in_flight(context: context_t): boolean;
begin
  for i := 0 to FLIGHT_DEPTH-1 do
    if i < flight_count & flight[i].kind = RETIRE & flight[i].context = context then
      return true;
    endif;
  endfor;
  return false;
end;

function drain_holds(context: context_t): boolean;
begin
  if reading & read_context = context then
    return true;
  endif;
  for i := 0 to READ_LATENCY-1 do
    if i < read_count & reads[i].context = context then
      return true;
    endif;
  endfor;
  for i := 0 to SKID_DEPTH-1 do
    if i < skid_count & skid[i].context = context then
      return true;
    endif;
  endfor;
  return false;
end;

-- Stack controller

-- Retire the open tile at once. The marker follows the last write down the
-- pipeline, so it comes out exactly when that write lands.
procedure retire_open_tile();
begin
  if owner[open_context] != COMPOSING | retire_in_flight(open_context) then
    error "retire for a context that is not composing an open tile";
  endif;
  flight_push(RETIRE, open_context);
  tile_open := false;
  undefine open_context;
  undefine open_writes;
end;

ruleset status_enable: boolean do
  rule "TILE_START"
    !start_waiting & (!tile_open | flight_count < FLIGHT_DEPTH)
  ==>
  begin
    if tile_open then
      retire_open_tile();
    endif;
    start_waiting := true;
    tile_status_enable[next_tile] := status_enable;
  endrule;
endruleset;

rule "take context"
  start_waiting & owner[take_next] = FREE
==>
begin
  assert !drain_holds(take_next) "context taken while the drain holds it";
  assert !writes_in_flight(take_next) "context taken with writes in flight";
  owner[take_next] := COMPOSING;
  context_tile[take_next] := next_tile;
  context_status[take_next] := tile_status_enable[next_tile];
  tile_open := true;
  open_context := take_next;
  open_writes := 0;
  start_waiting := false;
  take_next := (take_next + 1) % CONTEXTS;
  next_tile := (next_tile + 1) % TILE_IDS;
endrule;

rule "FILL write issue"
  tile_open & !start_waiting & open_writes < WRITES_PER_TILE & flight_count < FLIGHT_DEPTH
==>
begin
  assert owner[open_context] = COMPOSING "write issued to a context not composing";
  flight_push(WRITE, open_context);
  open_writes := open_writes + 1;
endrule;

rule "END_TILE"
  tile_open & !start_waiting & flight_count < FLIGHT_DEPTH
==>
begin
  retire_open_tile();
endrule;

rule "receive last write landed"
  landed_count > 0
==>
var context: context_t;
begin
  context := landed_queue[0];
  message_pop(landed_queue, landed_count);
  if owner[context] != COMPOSING then
    error "last write landed in a context that is not composing";
  endif;
  if tile_open & open_context = context then
    error "last write landed while the tile is still open";
  endif;
  owner[context] := FULL;
endrule;

rule "receive free"
  free_count > 0
==>
var context: context_t;
begin
  context := free_queue[0];
  message_pop(free_queue, free_count);
  if owner[context] != DRAINING then
    error "free for a context that is not draining";
  endif;
  owner[context] := FREE;
endrule;

rule "send drain start"
  owner[drain_next] = FULL
==>
begin
  owner[drain_next] := DRAINING;
  message_push(start_queue, start_count, drain_next);
  drain_next := (drain_next + 1) % CONTEXTS;
endrule;

-- Bank pipeline

rule "write lands"
  flight_count > 0 & flight[0].kind = WRITE
==>
begin
  if owner[flight[0].context] != COMPOSING then
    error "write landed in a context that is not composing";
  endif;
  if reading & read_context = flight[0].context then
    error "write landed in the context the drain reads";
  endif;
  flight_pop();
endrule;

rule "retire marker leaves"
  flight_count > 0 & flight[0].kind = RETIRE
==>
begin
  message_push(landed_queue, landed_count, flight[0].context);
  flight_pop();
endrule;

-- Drain

rule "receive drain start"
  start_count > 0 & !reading
==>
var context: context_t;
begin
  context := start_queue[0];
  if drain_holds(context) then
    error "drain start for a context the drain still holds";
  endif;
  if owner[context] != DRAINING then
    error "drain start for a context that is not draining";
  endif;
  message_pop(start_queue, start_count);
  reading := true;
  read_context := context;
  read_step := 0;
endrule;

-- Issue a read only when the skid has room for every read in flight, so that
-- tile_ready can fall in any cycle without losing a beat.
rule "drain read issue"
  reading & skid_count + read_count < SKID_DEPTH & read_count < READ_LATENCY
==>
var beat: beat_t;
begin
  assert owner[read_context] = DRAINING "drain read of a context it does not own";
  assert !writes_in_flight(read_context) "drain read of a context being written";

  beat.context := read_context;
  beat.tile := context_tile[read_context];
  if read_step = GROUPS then
    undefine beat.group;
    beat.status := true;
    beat.last := true;
  else
    beat.group := read_step;
    beat.status := false;
    beat.last := read_step = GROUPS-1 & !context_status[read_context];
  endif;
  reads[read_count] := beat;
  read_count := read_count + 1;

  if beat.last then
    reading := false;
    undefine read_context;
    undefine read_step;
  else
    read_step := read_step + 1;
  endif;
endrule;

-- The drain substitutes unwritten words with the context's own written bits
-- and clear color as the read data returns, so it must still own the context.
rule "drain read returns"
  read_count > 0
==>
begin
  assert owner[reads[0].context] = DRAINING "drain read returned after its context was freed";
  assert skid_count < SKID_DEPTH "skid overflow";
  skid[skid_count] := reads[0];
  skid_count := skid_count + 1;
  read_pop();
endrule;

rule "tile beat accepted"
  skid_count > 0
==>
var beat: beat_t;
begin
  beat := skid[0];
  assert beat.tile = out_tile "beat carries the wrong tile index";
  assert owner[beat.context] = DRAINING "beat sent from a context not draining";
  if out_step = GROUPS then
    assert beat.status "status beat expected";
  else
    assert !beat.status & beat.group = out_step "groups out of order";
  endif;
  assert beat.last = (out_step = GROUPS | (out_step = GROUPS-1 & !tile_status_enable[out_tile]))
    "tile_last on the wrong beat";
  skid_pop();

  if beat.last then
    message_push(free_queue, free_count, beat.context);
    undefine tile_status_enable[out_tile];
    out_tile := (out_tile + 1) % TILE_IDS;
    out_step := 0;
  else
    out_step := out_step + 1;
  endif;
endrule;

startstate
begin
  for context: context_t do
    owner[context] := FREE;
  endfor;
  undefine context_tile;
  undefine context_status;
  tile_open := false;
  undefine open_context;
  undefine open_writes;
  start_waiting := false;
  take_next := 0;
  drain_next := 0;
  next_tile := 0;
  undefine flight;
  flight_count := 0;
  undefine landed_queue;
  landed_count := 0;
  undefine start_queue;
  start_count := 0;
  undefine free_queue;
  free_count := 0;
  reading := false;
  undefine read_context;
  undefine read_step;
  undefine reads;
  read_count := 0;
  undefine skid;
  skid_count := 0;
  undefine tile_status_enable;
  out_tile := 0;
  out_step := 0;
endstartstate;

-- Ownership

invariant "composer and drain never share a context"
  forall context: context_t do
    (tile_open & open_context = context) -> !drain_holds(context)
  endforall;

invariant "drain holds only draining contexts"
  forall context: context_t do
    drain_holds(context) -> owner[context] = DRAINING
  endforall;

invariant "writes in flight only to composing contexts"
  forall context: context_t do
    writes_in_flight(context) -> owner[context] = COMPOSING
  endforall;

invariant "open tile owns a composing context"
  tile_open -> owner[open_context] = COMPOSING;

-- Alternate allocation is assumed to lose nothing. A TILE_START that waits
-- for its context must find the other context busy too.
invariant "no TILE_START waits while a context is free"
  (start_waiting & owner[take_next] != FREE)
  -> forall context: context_t do owner[context] != FREE endforall;

-- Collisions that must be reached

cover "drain reads while the other context composes"
  reading & tile_open & open_context != read_context;

cover "skid holds the last tile while the drain reads the next"
  reading & skid_count > 0 & skid[0].context != read_context;

cover "TILE_START waits for a context"
  start_waiting & owner[take_next] != FREE;

cover "tile composes while the last one has writes in flight"
  tile_open & exists context: context_t do
    context != open_context & writes_in_flight(context)
  endexists;

-- Deadlock

liveness "slice can always drain to idle"
  !tile_open & !start_waiting & flight_count = 0 & skid_count = 0 & read_count = 0 & !reading
  & forall context: context_t do owner[context] = FREE endforall;
