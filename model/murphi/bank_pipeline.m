-- Bank pipeline of comp_slice

-- One rule firing is one clock edge. The SRAM samples a read one edge after
-- its issue and the write LATENCY edges after that, so the pipe has one stage
-- more than LATENCY.
const
  GROUPS: 2;
  LEVELS: 2;
  LATENCY: 9;
  COMMANDS: 6;
  INITIAL: 0;
  STALE: COMMANDS + 1;

type
  group_t: 0..GROUPS-1;
  level_t: 0..LEVELS-1;
  count_t: 0..GROUPS;
  command_t: 1..COMMANDS;
  issued_t: 0..COMMANDS;
  value_t: 0..COMMANDS+1;
  age_t: 0..LATENCY;
  phase_t: 0..1;
  pop_step_t: 0..3;
  bank_t: enum { COLOR, CLIP };
  stage_kind_t: enum { FILL_WRITE, CLIP_WRITE, POP_TOP, POP_WRITE };
  command_kind_t: enum { FILL, PUSH_CLIP, PUSH_LAYER, POP_LAYER, POP_CLIP };
  choice_t: 0..8;

  word_array_t: array [bank_t] of array [level_t] of array [group_t] of value_t;
  bit_array_t: array [bank_t] of array [level_t] of array [group_t] of boolean;

  port_t: record
    active: boolean;
    level: level_t;
    group: group_t;
    written: boolean;
    expect: value_t;
  end;

  stage_t: record
    kind: stage_kind_t;
    command: command_t;
    group: group_t;
    write_bank: bank_t;
    write_level: level_t;
  end;

var
  phase: phase_t;
  memory: word_array_t;
  written: bit_array_t;
  golden: word_array_t;
  port: array [bank_t] of port_t;
  pipe: array [age_t] of stage_t;

  -- stack controller
  layer_depth: 1..LEVELS;
  clip_depth: 0..LEVELS;
  issued: issued_t;

  -- command in the sequencer
  busy: boolean;
  kind: command_kind_t;
  command: command_t;
  first: group_t;
  count: count_t;
  index: count_t;
  pop_step: pop_step_t;
  layer: level_t;
  clip_used: boolean;
  clip_level: level_t;
  new_level: level_t;

-- Shared procedures

function pending(bank: bank_t; level: level_t; group: group_t): boolean;
begin
  for age := 0 to LATENCY-1 do
    if !isundefined(pipe[age].kind) & pipe[age].kind != POP_TOP
       & pipe[age].write_bank = bank & pipe[age].write_level = level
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
  return !port[COLOR].active & !port[CLIP].active;
end;

procedure load_port(bank: bank_t; level: level_t; group: group_t);
begin
  port[bank].active := true;
  port[bank].level := level;
  port[bank].group := group;
  port[bank].written := written[bank][level][group];
  port[bank].expect := golden[bank][level][group];
end;

procedure clear_port(bank: bank_t);
begin
  port[bank].active := false;
  undefine port[bank].level;
  undefine port[bank].group;
  undefine port[bank].written;
  undefine port[bank].expect;
end;

-- Set the written bit of a word when the operation that will write it issues.
procedure mark_written(bank: bank_t; level: level_t; group: group_t);
begin
  written[bank][level][group] := true;
end;

procedure clear_level(bank: bank_t; level: level_t);
begin
  for group: group_t do
    written[bank][level][group] := false;
    golden[bank][level][group] := INITIAL;
  endfor;
end;

procedure set_stage(var stage: stage_t; stage_kind: stage_kind_t; group: group_t;
                    bank: bank_t; level: level_t);
begin
  stage.kind := stage_kind;
  stage.command := command;
  stage.group := group;
  if stage_kind = POP_TOP then
    undefine stage.write_bank;
    undefine stage.write_level;
  else
    stage.write_bank := bank;
    stage.write_level := level;
    golden[bank][level][group] := command;
  endif;
end;

procedure finish_command();
begin
  busy := false;
  undefine kind;
  undefine command;
  undefine first;
  undefine count;
  undefine index;
  undefine pop_step;
  undefine layer;
  undefine clip_used;
  undefine clip_level;
  undefine new_level;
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
      & !pending(COLOR, layer, 0) & !pending(COLOR, layer, 1)
      & !pending(COLOR, layer-1, 0) & !pending(COLOR, layer-1, 1);
  endif;
  return true;
end;

-- Decode

ruleset choice: choice_t do
  rule "decode"
    !busy & issued < COMMANDS
    & (choice <= 2
       | (choice <= 5 & clip_depth < LEVELS)
       | (choice = 6 & layer_depth < LEVELS)
       | (choice = 7 & layer_depth > 1)
       | (choice = 8 & clip_depth > 0))
  ==>
  begin
    busy := true;
    issued := issued + 1;
    command := issued;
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
    case 6:
      kind := PUSH_LAYER;
      layer_depth := layer_depth + 1;
      layer := layer_depth - 1;
    case 7:
      kind := POP_LAYER;
      pop_step := 0;
      layer_depth := layer_depth - 1;
    case 8:
      kind := POP_CLIP;
      clip_depth := clip_depth - 1;
    endswitch;
  endrule;
endruleset;

-- Clock edge

ruleset beat: boolean do
  rule "clock edge"
    (busy | issued = COMMANDS) & !(issued = COMMANDS & !busy & pipe_empty())
    & (beat -> needs_beat())
  ==>
  var edge_parity: phase_t;
      value: value_t;
      issue: stage_t;
      group: group_t;
      writer: stage_t;
  begin
    edge_parity := 1 - phase;

    -- sample the reads loaded at the last edge
    for bank: bank_t do
      if port[bank].active then
        assert port[bank].group % 2 = edge_parity "bank read outside its phase";
        value := port[bank].written ? memory[bank][port[bank].level][port[bank].group] : INITIAL;
        assert value = port[bank].expect "read does not return the last write in program order";
      endif;
    endfor;

    -- check that the top word waited exactly two cycles for its parent
    if !isundefined(pipe[0].kind) & pipe[0].kind = POP_WRITE then
      assert !isundefined(pipe[2].kind) & pipe[2].kind = POP_TOP
        & pipe[2].group = pipe[0].group & pipe[2].command = pipe[0].command
        "pop pair separated";
    endif;

    -- write the oldest stage
    writer := pipe[LATENCY];
    if !isundefined(writer.kind) & writer.kind != POP_TOP then
      assert writer.group % 2 != edge_parity "bank write outside its phase";
      assert !(port[writer.write_bank].active
               & port[writer.write_bank].group % 2 = writer.group % 2)
        "bank read and written in one cycle";
      memory[writer.write_bank][writer.write_level][writer.group] := writer.command;
    endif;

    for bank: bank_t do
      clear_port(bank);
    endfor;

    -- issue at most one operation
    undefine issue;
    if busy then
      switch kind
      case FILL:
        group := first + index;
        if beat & group % 2 = phase & !pending(COLOR, layer, group)
           & !(clip_used & pending(CLIP, clip_level, group)) then
          load_port(COLOR, layer, group);
          if clip_used then
            load_port(CLIP, clip_level, group);
          endif;
          mark_written(COLOR, layer, group);
          set_stage(issue, FILL_WRITE, group, COLOR, layer);
          index := index + 1;
        endif;
      case PUSH_CLIP:
        group := first + index;
        if beat & group % 2 = phase & !(clip_used & pending(CLIP, clip_level, group)) then
          if clip_used then
            load_port(CLIP, clip_level, group);
          endif;
          if index = 0 then
            clear_level(CLIP, new_level);
          endif;
          mark_written(CLIP, new_level, group);
          set_stage(issue, CLIP_WRITE, group, CLIP, new_level);
          index := index + 1;
        endif;
      case PUSH_LAYER:
        clear_level(COLOR, layer);
        finish_command();
      case POP_CLIP:
        finish_command();
      case POP_LAYER:
        if pop_may_issue() then
          group := pop_step % 2;
          if pop_step < 2 then
            load_port(COLOR, layer, group);
            set_stage(issue, POP_TOP, group, COLOR, layer);
          else
            load_port(COLOR, layer-1, group);
            mark_written(COLOR, layer-1, group);
            set_stage(issue, POP_WRITE, group, COLOR, layer-1);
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
  layer_depth := 1;
  clip_depth := 0;
  issued := 0;
  finish_command();
end;

startstate
begin
  reset_model();
endstartstate;

-- Start the next program once the pipeline has drained. The banks are refilled
-- with stale words to keep the state space small.
rule "restart"
  issued = COMMANDS & !busy & pipe_empty()
==>
begin
  reset_model();
endrule;

-- Collisions that must be reached

cover "fill read waits on a write in flight"
  busy & kind = FILL & (first + index) % 2 = phase & pending(COLOR, layer, first + index);

cover "fill waits on a clip write in flight"
  busy & kind = FILL & (first + index) % 2 = phase & clip_used
  & pending(CLIP, clip_level, first + index);

cover "pop pair waits on a write in flight"
  busy & kind = POP_LAYER & pop_step = 0 & phase = 0 & !pop_may_issue();

cover "level cleared with an older write in flight"
  exists age: age_t do
    !isundefined(pipe[age].kind) & pipe[age].kind = CLIP_WRITE
    & pipe[age].write_level = clip_depth - 1 & !written[CLIP][clip_depth - 1][pipe[age].group]
  endexists;

-- Deadlock

liveness "every program completes"
  issued = COMMANDS & !busy & pipe_empty();
