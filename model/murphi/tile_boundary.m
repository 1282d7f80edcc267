-- Tile boundary of comp_slice

-- One rule firing is one clock edge. A decode between two firings is an
-- operation that the sequencer takes at the earlier of the two edges, so its
-- first read issues at the next firing at the soonest.
const
  GROUPS: 2;
  LEVELS: 2;
  LATENCY: 9;
  CONTEXTS: 2;
  TILES: 3;
  COMMANDS: 4;
  -- A tile's first operation can become active START_EDGES edges after its
  -- TILE_START executes, 1 from release 1.1 and 2 in release 1.0.
  START_EDGES: 1;
  CLIP: CONTEXTS;
  INITIAL: 0;
  STALE: COMMANDS + 1;

type
  group_t: 0..GROUPS-1;
  level_t: 0..LEVELS-1;
  context_t: 0..CONTEXTS-1;
  bank_t: 0..CLIP;
  count_t: 0..GROUPS;
  command_t: 1..COMMANDS;
  issued_t: 0..COMMANDS;
  tile_count_t: 0..TILES;
  value_t: 0..STALE+TILES;
  age_t: 0..LATENCY;
  wait_t: 0..START_EDGES+1;
  phase_t: 0..1;
  pop_step_t: 0..3;
  stage_kind_t: enum { FILL_WRITE, CLIP_WRITE, POP_TOP, POP_WRITE, END_MARK };
  command_kind_t: enum { FILL, PUSH_CLIP, PUSH_LAYER, POP_LAYER, END_TILE };
  context_state_t: enum { FREE, COMPOSING, FULL };
  choice_t: 0..9;

  port_t: record
    active: boolean;
    level: level_t;
    group: group_t;
    expect: value_t;
  end;

  stage_t: record
    kind: stage_kind_t;
    command: command_t;
    group: group_t;
    bank: bank_t;
    level: level_t;
  end;

var
  phase: phase_t;
  memory: array [bank_t] of array [level_t] of array [group_t] of value_t;
  written: array [bank_t] of array [level_t] of array [group_t] of boolean;
  golden: array [bank_t] of array [level_t] of array [group_t] of value_t;
  port: array [bank_t] of port_t;
  pipe: array [age_t] of stage_t;

  -- contexts
  context_state: array [context_t] of context_state_t;
  clear_color: array [context_t] of value_t;
  next_context: context_t;

  -- stack controller
  tile_open: boolean;
  tile_context: context_t;
  tile_count: tile_count_t;
  tile_first: command_t;
  layer_depth: 1..LEVELS;
  clip_depth: 0..LEVELS;
  issued: issued_t;
  hold: wait_t;
  start_age: wait_t;

  -- clears registered at the last edge
  level_clear: boolean;
  clear_bank: bank_t;
  clear_level: level_t;
  start_clear: boolean;
  start_context: context_t;
  start_color: value_t;

  -- operation in the sequencer
  busy: boolean;
  end_queued: boolean;
  kind: command_kind_t;
  command: command_t;
  context: context_t;
  first: group_t;
  count: count_t;
  index: count_t;
  pop_step: pop_step_t;
  layer: level_t;
  clip_used: boolean;
  clip_level: level_t;
  new_level: level_t;

-- Shared procedures

function is_write(stage: stage_t): boolean;
begin
  return !isundefined(stage.kind)
    & (stage.kind = FILL_WRITE | stage.kind = CLIP_WRITE | stage.kind = POP_WRITE);
end;

function pending(bank: bank_t; level: level_t; group: group_t): boolean;
begin
  for age := 0 to LATENCY-1 do
    if is_write(pipe[age]) & pipe[age].bank = bank & pipe[age].level = level
       & pipe[age].group = group then
      return true;
    endif;
  endfor;
  return false;
end;

function pipe_empty(): boolean;
begin
  for age := 0 to LATENCY do
    if !isundefined(pipe[age].kind) then
      return false;
    endif;
  endfor;
  for bank: bank_t do
    if port[bank].active then
      return false;
    endif;
  endfor;
  return true;
end;

function finished(): boolean;
begin
  return issued = COMMANDS & !busy & !level_clear & !start_clear & pipe_empty();
end;

function tile_color(tile: tile_count_t): value_t;
begin
  return STALE + 1 + tile;
end;

-- Layer 0 starts as the clear color of its context, every other level as 0.
function initial(bank: bank_t; level: level_t): value_t;
begin
  if bank != CLIP & level = 0 then
    return clear_color[bank];
  endif;
  return INITIAL;
end;

function sample(bank: bank_t; level: level_t; group: group_t): value_t;
begin
  if written[bank][level][group] then
    return memory[bank][level][group];
  endif;
  return initial(bank, level);
end;

procedure load_port(bank: bank_t; level: level_t; group: group_t);
begin
  port[bank].active := true;
  port[bank].level := level;
  port[bank].group := group;
  port[bank].expect := golden[bank][level][group];
end;

procedure clear_port(bank: bank_t);
begin
  port[bank].active := false;
  undefine port[bank].level;
  undefine port[bank].group;
  undefine port[bank].expect;
end;

procedure reset_golden(bank: bank_t; level: level_t; value: value_t);
begin
  for group: group_t do
    golden[bank][level][group] := value;
  endfor;
end;

procedure clear_bits(bank: bank_t; level: level_t);
begin
  for group: group_t do
    written[bank][level][group] := false;
  endfor;
end;

-- Register the clear of a pushed level. It is applied at the next edge.
procedure request_clear(bank: bank_t; level: level_t);
begin
  level_clear := true;
  clear_bank := bank;
  clear_level := level;
  reset_golden(bank, level, INITIAL);
end;

procedure set_stage(var stage: stage_t; stage_kind: stage_kind_t; group: group_t;
                    bank: bank_t; level: level_t);
begin
  stage.kind := stage_kind;
  stage.command := command;
  stage.group := group;
  if stage_kind != POP_TOP then
    stage.bank := bank;
    stage.level := level;
    golden[bank][level][group] := command;
  endif;
end;

-- The drain reads layer 0 of a full context, from banks that nobody writes.
procedure retire(retired: context_t);
begin
  context_state[retired] := FULL;
  for group: group_t do
    assert sample(retired, 0, group) = golden[retired][0][group]
      "drain does not see the tile's last write";
  endfor;
end;

procedure finish_command();
begin
  undefine command;
  undefine first;
  undefine count;
  undefine index;
  undefine pop_step;
  undefine layer;
  undefine clip_used;
  undefine clip_level;
  undefine new_level;

  -- take an END_TILE from the slot at the same edge
  if end_queued then
    kind := END_TILE;
    end_queued := false;
  else
    busy := false;
    undefine kind;
    undefine context;
  endif;
end;

function needs_beat(): boolean;
begin
  return busy & (kind = FILL | kind = PUSH_CLIP);
end;

-- A pop pair starts only in the even phase and only when none of its four
-- words has a write in flight. Its later reads then issue without a check.
function pop_may_issue(): boolean;
begin
  if pop_step = 0 then
    return phase = 0
      & !pending(context, layer, 0) & !pending(context, layer, 1)
      & !pending(context, layer-1, 0) & !pending(context, layer-1, 1);
  endif;
  return true;
end;

-- Decode

-- While an operation is active, only a POP_CLIP, which never enters the
-- sequencer, and an END_TILE, which waits in the slot, can leave the head.
ruleset choice: choice_t do
  rule "decode"
    tile_open & hold = 0 & issued < COMMANDS
    & (busy -> choice >= 8)
    & (choice <= 2
       | (choice <= 5 & clip_depth < LEVELS)
       | (choice = 6 & layer_depth < LEVELS)
       | (choice = 7 & layer_depth > 1)
       | (choice = 8 & clip_depth > 0)
       | (choice = 9 & layer_depth = 1 & tile_count < TILES))
  ==>
  begin
    -- let the next command reach the head
    hold := 1;

    -- end the tile
    if choice = 9 then
      tile_open := false;
      clip_depth := 0;
      if busy then
        end_queued := true;
      else
        busy := true;
        kind := END_TILE;
        context := tile_context;
      endif;
      return;
    endif;

    issued := issued + 1;
    if choice = 8 then
      clip_depth := clip_depth - 1;
      return;
    endif;

    busy := true;
    command := issued;
    context := tile_context;
    index := 0;
    layer := layer_depth - 1;

    -- pick the span: group 0, group 1 or both
    if choice <= 5 then
      first := (choice % 3 = 1) ? 1 : 0;
      count := (choice % 3 = 2) ? 2 : 1;
    endif;

    switch choice
    case 0, 1, 2:
      kind := FILL;
      clip_used := clip_depth > 0;
      if clip_used then
        clip_level := clip_depth - 1;
      endif;
    case 3, 4, 5:
      kind := PUSH_CLIP;
      new_level := clip_depth;
      clip_used := clip_depth > 0;
      if clip_used then
        clip_level := clip_depth - 1;
      endif;
      clip_depth := clip_depth + 1;
      request_clear(CLIP, new_level);
    case 6:
      kind := PUSH_LAYER;
      layer_depth := layer_depth + 1;
      layer := layer_depth - 1;
      request_clear(context, layer);
    case 7:
      kind := POP_LAYER;
      pop_step := 0;
      layer_depth := layer_depth - 1;
    endswitch;
  endrule;
endruleset;

-- Drain

-- The drain frees a full context after any number of cycles.
ruleset drained: context_t do
  rule "drain"
    context_state[drained] = FULL
  ==>
  begin
    context_state[drained] := FREE;
  endrule;
endruleset;

-- Clock edge

ruleset beat: boolean do
  rule "clock edge"
    !finished() & !(tile_open & !busy & hold = 0 & issued < COMMANDS)
    & (beat -> needs_beat())
  ==>
  var edge_parity: phase_t;
      issue: stage_t;
      group: group_t;
      writer: stage_t;
  begin
    edge_parity := 1 - phase;

    -- count down the wait at the head
    if hold > 0 then
      hold := hold - 1;
    endif;
    if !isundefined(start_age) then
      if start_age = START_EDGES + 1 then
        undefine start_age;
      else
        start_age := start_age + 1;
      endif;
    endif;

    -- sample the reads loaded at the last edge
    for bank: bank_t do
      if port[bank].active then
        assert port[bank].group % 2 = edge_parity "bank read outside its phase";
        assert bank = CLIP | context_state[bank] = COMPOSING
          "read of a context that is not composing";
        assert sample(bank, port[bank].level, port[bank].group) = port[bank].expect
          "read does not return the last write in program order";
      endif;
    endfor;

    -- check that the top word waited exactly two cycles for its parent
    if !isundefined(pipe[0].kind) & pipe[0].kind = POP_WRITE then
      assert !isundefined(pipe[2].kind) & pipe[2].kind = POP_TOP
        & pipe[2].group = pipe[0].group & pipe[2].command = pipe[0].command
        "pop pair separated";
    endif;

    -- set the bit of the word that the read of the last edge will write
    if is_write(pipe[0]) then
      written[pipe[0].bank][pipe[0].level][pipe[0].group] := true;
    endif;

    -- apply the clears registered at the last edge, after the set
    if level_clear then
      clear_bits(clear_bank, clear_level);
      level_clear := false;
      undefine clear_bank;
      undefine clear_level;
    endif;
    if start_clear then
      for level: level_t do
        clear_bits(start_context, level);
      endfor;
      clear_color[start_context] := start_color;
      start_clear := false;
      undefine start_context;
      undefine start_color;
    endif;

    -- write the oldest stage
    writer := pipe[LATENCY];
    if is_write(writer) then
      assert writer.group % 2 != edge_parity "bank write outside its phase";
      assert !(port[writer.bank].active & port[writer.bank].group % 2 = writer.group % 2)
        "bank read and written in one cycle";
      assert writer.bank = CLIP | context_state[writer.bank] = COMPOSING
        "write lands in a context that is not composing";
      memory[writer.bank][writer.level][writer.group] := writer.command;
    endif;

    -- retire the tile when its end mark reaches the write slot
    if !isundefined(pipe[LATENCY-1].kind) & pipe[LATENCY-1].kind = END_MARK then
      retire(pipe[LATENCY-1].bank);
    endif;

    for bank: bank_t do
      clear_port(bank);
    endfor;

    -- execute a TILE_START at the head once its context is free
    if !tile_open & tile_count < TILES & hold = 0 & context_state[next_context] = FREE then
      context_state[next_context] := COMPOSING;
      start_clear := true;
      start_context := next_context;
      start_color := tile_color(tile_count);
      for level: level_t do
        reset_golden(next_context, level, (level = 0) ? start_color : INITIAL);
      endfor;
      tile_open := true;
      tile_context := next_context;
      tile_first := issued + 1;
      tile_count := tile_count + 1;
      layer_depth := 1;
      next_context := CONTEXTS - 1 - next_context;
      hold := START_EDGES;
      start_age := 0;
    endif;

    -- issue at most one operation
    undefine issue;
    if busy then
      switch kind
      case FILL:
        group := first + index;
        if beat & group % 2 = phase & !pending(context, layer, group)
           & !(clip_used & pending(CLIP, clip_level, group)) then
          load_port(context, layer, group);
          if clip_used then
            load_port(CLIP, clip_level, group);
          endif;
          set_stage(issue, FILL_WRITE, group, context, layer);
          index := index + 1;
        endif;
      case PUSH_CLIP:
        group := first + index;
        if beat & group % 2 = phase & !(clip_used & pending(CLIP, clip_level, group)) then
          if clip_used then
            load_port(CLIP, clip_level, group);
          endif;
          set_stage(issue, CLIP_WRITE, group, CLIP, new_level);
          index := index + 1;
        endif;
      case PUSH_LAYER:
        finish_command();
      case END_TILE:
        issue.kind := END_MARK;
        issue.bank := context;
        finish_command();
      case POP_LAYER:
        if pop_may_issue() then
          group := pop_step % 2;
          if pop_step < 2 then
            load_port(context, layer, group);
            set_stage(issue, POP_TOP, group, context, layer);
          else
            load_port(context, layer-1, group);
            set_stage(issue, POP_WRITE, group, context, layer-1);
          endif;
          if pop_step = 3 then
            finish_command();
          else
            pop_step := pop_step + 1;
          endif;
        endif;
      endswitch;
      if busy & (kind = FILL | kind = PUSH_CLIP) & index = count then
        finish_command();
      endif;
    endif;

    -- advance the pipeline
    for age := LATENCY to 1 by -1 do
      pipe[age] := pipe[age-1];
    endfor;
    pipe[0] := issue;
    phase := edge_parity;
  endrule;
endruleset;

procedure reset_model();
begin
  phase := 0;
  for bank: bank_t do
    for level: level_t do
      for group: group_t do
        memory[bank][level][group] := STALE;
        written[bank][level][group] := false;
        golden[bank][level][group] := INITIAL;
      endfor;
    endfor;
    clear_port(bank);
  endfor;
  undefine pipe;
  for context: context_t do
    context_state[context] := FREE;
    clear_color[context] := INITIAL;
  endfor;
  next_context := 0;
  tile_open := false;
  undefine tile_context;
  tile_count := 0;
  undefine tile_first;
  layer_depth := 1;
  clip_depth := 0;
  issued := 0;
  hold := 0;
  undefine start_age;
  level_clear := false;
  undefine clear_bank;
  undefine clear_level;
  start_clear := false;
  undefine start_context;
  undefine start_color;
  end_queued := false;
  finish_command();
end;

startstate
begin
  reset_model();
endstartstate;

-- Start the next program once the pipeline has drained. The banks are refilled
-- with stale words to keep the state space small.
rule "restart"
  finished()
==>
begin
  reset_model();
endrule;

-- Collisions that must be reached

cover "TILE_START clears bits that the context's previous tile set"
  start_clear & exists level: level_t do exists group: group_t do
    written[start_context][level][group]
  endexists endexists;

cover "first read issues at the earliest edge after its TILE_START"
  !isundefined(start_age) & start_age = START_EDGES + 1 & port[tile_context].active;

cover "TILE_START executes with a write of the previous tile in flight"
  !isundefined(start_age) & start_age = 0
  & exists age: age_t do
    is_write(pipe[age]) & pipe[age].command < tile_first
  endexists;

cover "TILE_START executes while the previous tile's last operation is active"
  !isundefined(start_age) & start_age = 0 & busy & context != tile_context;

cover "TILE_START waits for its context"
  !tile_open & tile_count > 0 & tile_count < TILES & context_state[next_context] != FREE;

cover "fill waits on a clip write of the previous tile"
  busy & kind = FILL & clip_used & command >= tile_first & (first + index) % 2 = phase
  & exists age: age_t do
    age < LATENCY & is_write(pipe[age]) & pipe[age].bank = CLIP
    & pipe[age].level = clip_level & pipe[age].group = first + index
    & pipe[age].command < tile_first
  endexists;

cover "fill read waits on a write in flight"
  busy & kind = FILL & (first + index) % 2 = phase & pending(context, layer, first + index);

cover "pop pair waits on a write in flight"
  busy & kind = POP_LAYER & pop_step = 0 & phase = 0 & !pop_may_issue();

cover "clip level cleared with an older write in flight"
  exists age: age_t do
    age > 0 & is_write(pipe[age]) & pipe[age].bank = CLIP
    & !written[CLIP][pipe[age].level][pipe[age].group]
  endexists;

-- Deadlock

liveness "every program completes"
  finished();
