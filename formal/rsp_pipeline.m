-- Engine pipeline, cycle by cycle: issue, state memory, forwarding, commands and credits

-- Each connection holds a small counter in place of its state words. A segment on a set-up
-- connection adds one, and setup writes SETUP_VALUE. UNKNOWN stands for an SRAM word that
-- was never written or belongs to a connection that is torn down.
const
  INDICES: 2;
  VALUES: 2;
  UNKNOWN: VALUES;
  SETUP_VALUE: 0;

  -- The top holds 2 of its 8 credits. The credit loop is 4 cycles, so one credit already
  -- keeps issues 8 apart, and two let a queue of mixed indices meet a command.
  INGRESS_ENTRIES: 8;
  SEGMENT_CREDITS: 2;
  OUTPUT_ENTRIES: 2;
  LINK_CREDITS: 2;
  TOP_ENTRIES: 2;

  ISSUE_INTERVAL: 8;
  COMMAND_GAP: 7;
  LAST_STAGE: 8;
  STAGE_SLOTS: 2;
  RESPONSE_CYCLE: 3;
  COMMAND_WAIT_LIMIT: 8;

type
  index_t: scalarset(INDICES);
  value_t: 0..VALUES;
  age_t: 1..LAST_STAGE;
  source_t: enum { FROM_SRAM, FROM_FORWARD, FROM_RESULT };
  opcode_t: enum { SETUP, TEARDOWN, READ_STATE, READ_COUNTER };

  -- "before": on the engine's pins or inside it when the pending setup or teardown of
  -- its index reached the command port (ghost)
  entry_t: record
    valid: boolean;
    index: index_t;
    discard: boolean;
    before: boolean;
  end;

  -- segment in C1 to C8
  stage_t: record
    age: age_t;
    index: index_t;
    writes: boolean;
    killed: boolean;
    source: source_t;
    word: value_t;
    expected: value_t;
  end;

  command_t: record
    valid: boolean;
    opcode: opcode_t;
    index: index_t;
    wait: 0..COMMAND_WAIT_LIMIT;
  end;

  command_stage_t: record
    valid: boolean;
    age: 1..RESPONSE_CYCLE;
    opcode: opcode_t;
    index: index_t;
    set_up: boolean;
    expected: value_t;
  end;

  output_entry_t: record
    filled: boolean;
    first_sent: boolean;
  end;

var
  -- ingress
  input_register: entry_t;
  queue: array [0..INGRESS_ENTRIES-1] of entry_t;
  queue_count: 0..INGRESS_ENTRIES;

  -- pipeline, oldest stage first
  stages: array [0..STAGE_SLOTS-1] of stage_t;
  stage_count: 0..STAGE_SLOTS;
  command: command_t;
  command_stage: command_stage_t;

  -- state memory
  set_up: array [index_t] of boolean;
  sram: array [index_t] of value_t;
  macro_out: record
    valid: boolean;
    index: index_t;
    word: value_t;
  end;
  read_data: record
    index: index_t;
    word: value_t;
  end;
  result: record
    valid: boolean;
    index: index_t;
    live: boolean;
    word: value_t;
  end;
  forward: record
    live: boolean;
    pending: boolean;
    index: index_t;
    word: value_t;
  end;

  -- output queue and link
  output: array [0..OUTPUT_ENTRIES-1] of output_entry_t;
  output_count: 0..OUTPUT_ENTRIES;
  link_credits: 0..LINK_CREDITS;
  res_credit_pin: boolean;

  -- top side
  segment_credits: 0..SEGMENT_CREDITS;
  seg_credit_pin: boolean;
  top_partial: boolean;
  top_complete: 0..TOP_ENTRIES;
  command_outstanding: boolean;

  -- newest value in issue order (ghost)
  newest: array [index_t] of value_t;


-- cycles since the last segment issue, saturating at LAST_STAGE
function since_issue(): age_t;
begin
  if stage_count > 0 then
    return stages[stage_count-1].age;
  end;
  return LAST_STAGE;
end;

function increment(word: value_t): value_t;
begin
  return (word + 1) % VALUES;
end;

function needs_read_data(s: stage_t): boolean;
begin
  return s.writes & s.age >= 2 & (s.age = 2 | s.source = FROM_SRAM);
end;

function uses_source(s: stage_t; source: source_t): boolean;
begin
  return s.writes & s.age >= 3 & s.source = source;
end;

function segments_held(): 0..SEGMENT_CREDITS + 2;
var
  total: 0..SEGMENT_CREDITS + 2;
begin
  total := segment_credits + queue_count;
  if input_register.valid then total := total + 1; end;
  if seg_credit_pin then total := total + 1; end;
  return total;
end;

function results_held(): 0..LINK_CREDITS + 3;
var
  total: 0..LINK_CREDITS + 3;
begin
  total := link_credits + top_complete;
  if top_partial then total := total + 1; end;
  if res_credit_pin then total := total + 1; end;
  return total;
end;

function unfilled_entries(): 0..OUTPUT_ENTRIES;
var
  total: 0..OUTPUT_ENTRIES;
begin
  total := 0;
  for i: 0..OUTPUT_ENTRIES-1 do
    if i < output_count then
      if !output[i].filled then total := total + 1; end;
    end;
  end;
  return total;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure mark(var entry: entry_t; index: index_t);
begin
  if entry.valid & entry.index = index then
    entry.discard := true;
  end;
end;

procedure note_before(var entry: entry_t; index: index_t);
begin
  if entry.valid & entry.index = index then
    entry.before := true;
  end;
end;

procedure check_before(var entry: entry_t);
begin
  if entry.valid then
    assert !(entry.before & !entry.discard)
      "segment that came before the command is neither handled nor discarded";
    entry.before := false;
  end;
end;


startstate "reset"
begin
  clear_entry(input_register);
  for i: 0..INGRESS_ENTRIES-1 do
    clear_entry(queue[i]);
  end;
  queue_count := 0;

  undefine stages;
  stage_count := 0;
  undefine command;
  command.valid := false;
  undefine command_stage;
  command_stage.valid := false;

  for i: index_t do
    set_up[i] := false;
    sram[i] := UNKNOWN;
    newest[i] := UNKNOWN;
  end;
  undefine macro_out;
  macro_out.valid := false;
  undefine read_data;
  undefine result;
  result.valid := false;
  undefine forward;
  forward.live := false;
  forward.pending := false;

  undefine output;
  output_count := 0;
  link_credits := LINK_CREDITS;
  res_credit_pin := false;

  segment_credits := SEGMENT_CREDITS;
  seg_credit_pin := false;
  top_partial := false;
  top_complete := 0;
  command_outstanding := false;
end;


-- One clock cycle with what the top puts on the engine's pins
procedure clock(segment_in: entry_t; command_in: command_t; drain: boolean);
var
  segment_issue: boolean;
  command_issue: boolean;
  write_due: boolean;
  reads: 0..2;
  writes: 0..3;
  read_index: index_t;
  result_in_c9: boolean;
  result_deferred: boolean;
  word: value_t;
  issued: stage_t;
  retire: boolean;
  first_beat: boolean;
  second_beat: boolean;
  filled: boolean;
  new_entry: entry_t;
  keep: boolean;
begin
  result_in_c9 := result.valid;

  -- Issue
  segment_issue := queue_count > 0
                 & since_issue() >= ISSUE_INTERVAL
                 & output_count < OUTPUT_ENTRIES;
  write_due := (result.valid & result.live) | forward.pending;
  command_issue := command.valid
                 & since_issue() >= COMMAND_GAP
                 & !write_due
                 & !segment_issue;

  if command.valid & !command_issue then
    assert command.wait < COMMAND_WAIT_LIMIT "command waited more than 8 cycles";
  end;

  -- Memory port: a read wins and the result write waits one cycle in F
  reads := 0;
  writes := 0;
  result_deferred := false;
  if segment_issue then
    reads := reads + 1;
    read_index := queue[0].index;
  end;
  if command_issue & command.opcode = READ_STATE then
    reads := reads + 1;
    read_index := command.index;
  end;
  if command_issue & command.opcode = SETUP then
    writes := writes + 1;
  end;
  if result.valid & result.live then
    if reads > 0 then
      assert !forward.pending "write buffer needed twice";
      result_deferred := true;
    else
      writes := writes + 1;
    end;
  end;
  if forward.pending then
    assert reads = 0 "buffered write met a read";
    writes := writes + 1;
  end;
  assert reads + writes <= 1 "SRAM port used twice in one cycle";

  -- C2 select, then the selected words must hold through C8
  for s: 0..STAGE_SLOTS-1 do
    if s < stage_count then
      if stages[s].writes & stages[s].age = 2 then
        if result.valid & result.live & result.index = stages[s].index then
          stages[s].source := FROM_RESULT;
          stages[s].word := result.word;
        elsif forward.live & forward.index = stages[s].index then
          stages[s].source := FROM_FORWARD;
          stages[s].word := forward.word;
        else
          assert !isundefined(read_data.index) & read_data.index = stages[s].index
            "no read data for the segment at C2";
          stages[s].source := FROM_SRAM;
          stages[s].word := read_data.word;
        end;
        assert stages[s].word = stages[s].expected "segment read a stale state";
      elsif stages[s].writes & stages[s].age > 2 then
        switch stages[s].source
        case FROM_RESULT: word := result.word;
        case FROM_FORWARD: word := forward.word;
        case FROM_SRAM: word := read_data.word;
        end;
        assert word = stages[s].word "selected words changed before C8";
      end;
    end;
  end;

  if command_stage.valid & command_stage.opcode = READ_STATE & command_stage.age = 2 then
    if result.valid & result.live & result.index = command_stage.index then
      word := result.word;
    elsif forward.live & forward.index = command_stage.index then
      word := forward.word;
    else
      assert !isundefined(read_data.index) & read_data.index = command_stage.index
        "no read data for read_state at C2";
      word := read_data.word;
    end;
    if command_stage.set_up then
      assert word = command_stage.expected "read_state saw a stale state";
    end;
  end;

  -- Command issue: set-up bit, kill and discard marks
  if command_issue then
    if command.opcode = SETUP | command.opcode = TEARDOWN then
      for s: 0..STAGE_SLOTS-1 do
        if s < stage_count then
          if stages[s].writes & stages[s].index = command.index then
            stages[s].killed := true;
          end;
        end;
      end;
      if forward.live & forward.index = command.index then
        forward.live := false;
      end;
      mark(input_register, command.index);
      for i: 0..INGRESS_ENTRIES-1 do
        mark(queue[i], command.index);
      end;

      set_up[command.index] := command.opcode = SETUP;
      if command.opcode = SETUP then
        newest[command.index] := SETUP_VALUE;
      else
        -- the word is dead, so it is made unknown to catch any later use
        newest[command.index] := UNKNOWN;
        sram[command.index] := UNKNOWN;
      end;
    end;
    check_before(input_register);
    for i: 0..INGRESS_ENTRIES-1 do
      check_before(queue[i]);
    end;
  end;

  -- Segment issue: set-up bit and discard mark looked up at C0
  if segment_issue then
    issued.age := 1;
    issued.index := queue[0].index;
    issued.writes := set_up[queue[0].index] & !queue[0].discard;
    issued.killed := false;
    if issued.writes then
      issued.expected := newest[queue[0].index];
      assert issued.expected != UNKNOWN "set-up connection without a state";
      newest[queue[0].index] := increment(newest[queue[0].index]);
    end;
  end;

  -- Link: both beats of the oldest entry on consecutive cycles under one link credit
  first_beat := false;
  second_beat := false;
  if output_count > 0 then
    if output[0].first_sent then
      second_beat := true;
    elsif output[0].filled & link_credits > 0 then
      first_beat := true;
    end;
  end;

  -- End of cycle: SRAM and read data
  if command_issue & command.opcode = SETUP then
    sram[command.index] := SETUP_VALUE;
  end;
  if forward.pending then
    sram[forward.index] := forward.word;
  end;
  if result.valid & result.live & !result_deferred then
    sram[result.index] := result.word;
  end;

  if macro_out.valid then
    read_data.index := macro_out.index;
    read_data.word := macro_out.word;
  end;
  if reads > 0 then
    macro_out.valid := true;
    macro_out.index := read_index;
    macro_out.word := sram[read_index];
  else
    undefine macro_out;
    macro_out.valid := false;
  end;

  -- End of cycle: F takes the result register at the end of C9
  if result.valid then
    forward.live := result.live;
    forward.pending := result_deferred;
    forward.index := result.index;
    if result.live then
      forward.word := result.word;
    else
      undefine forward.word;
    end;
  elsif forward.pending then
    forward.pending := false;
  end;

  -- End of cycle: result register from C8, stages advance
  retire := false;
  if stage_count > 0 then
    retire := stages[0].age = LAST_STAGE;
  end;
  if retire then
    result.valid := true;
    result.index := stages[0].index;
    result.live := stages[0].writes & !stages[0].killed;
    if stages[0].writes then
      result.word := increment(stages[0].word);
    else
      undefine result.word;
    end;
    for s: 0..STAGE_SLOTS-2 do
      stages[s] := stages[s+1];
    end;
    undefine stages[STAGE_SLOTS-1];
    stage_count := stage_count - 1;
  else
    result.valid := false;
  end;
  for s: 0..STAGE_SLOTS-1 do
    if s < stage_count then
      stages[s].age := stages[s].age + 1;
    end;
  end;
  if segment_issue then
    assert stage_count < STAGE_SLOTS "more segments in flight than stage slots";
    stages[stage_count] := issued;
    stage_count := stage_count + 1;
  end;

  -- End of cycle: commands, cfg_rsp on the pins in C3
  if command_stage.valid then
    if command_stage.age = RESPONSE_CYCLE then
      undefine command_stage;
      command_stage.valid := false;
      command_outstanding := false;
    else
      command_stage.age := command_stage.age + 1;
    end;
  end;
  if command_issue then
    assert !command_stage.valid "two commands in flight";
    command_stage.valid := true;
    command_stage.age := 1;
    command_stage.opcode := command.opcode;
    command_stage.index := command.index;
    command_stage.set_up := set_up[command.index];
    if command.opcode = READ_STATE then
      command_stage.expected := newest[command.index];
    else
      undefine command_stage.expected;
    end;
    undefine command;
    command.valid := false;
  elsif command.valid then
    command.wait := command.wait + 1;
  end;

  -- End of cycle: ingress queue and segment credits
  if segment_issue then
    for i: 0..INGRESS_ENTRIES-2 do
      queue[i] := queue[i+1];
    end;
    clear_entry(queue[INGRESS_ENTRIES-1]);
    queue_count := queue_count - 1;
  end;
  if seg_credit_pin then
    segment_credits := segment_credits + 1;
  end;
  seg_credit_pin := segment_issue;
  if input_register.valid then
    assert queue_count < INGRESS_ENTRIES "ingress queue overflow";
    queue[queue_count] := input_register;
    queue_count := queue_count + 1;
  end;
  new_entry := segment_in;
  if segment_in.valid then
    segment_credits := segment_credits - 1;
  end;

  -- New command into the command register
  if command_in.valid then
    assert !command.valid "command register overrun";
    command := command_in;
    command_outstanding := true;
    if command_in.opcode = SETUP | command_in.opcode = TEARDOWN then
      note_before(new_entry, command_in.index);
      for i: 0..INGRESS_ENTRIES-1 do
        note_before(queue[i], command_in.index);
      end;
    end;
  end;
  input_register := new_entry;

  -- End of cycle: output queue, reserved at issue and filled at the end of C9
  if second_beat then
    for i: 0..OUTPUT_ENTRIES-2 do
      output[i] := output[i+1];
    end;
    undefine output[OUTPUT_ENTRIES-1];
    output_count := output_count - 1;
  end;
  if first_beat then
    output[0].first_sent := true;
    link_credits := link_credits - 1;
  end;
  if result_in_c9 then
    filled := false;
    for i: 0..OUTPUT_ENTRIES-1 do
      if !filled & i < output_count then
        if !output[i].filled then
          output[i].filled := true;
          filled := true;
        end;
      end;
    end;
    assert filled "result without a reserved output entry";
  end;
  if segment_issue then
    assert output_count < OUTPUT_ENTRIES "output queue overrun";
    output[output_count].filled := false;
    output[output_count].first_sent := false;
    output_count := output_count + 1;
  end;

  -- End of cycle: top result buffer and link credits
  if res_credit_pin then
    link_credits := link_credits + 1;
  end;
  res_credit_pin := drain;
  if drain then
    top_complete := top_complete - 1;
  end;
  if second_beat then
    assert top_partial "second beat without a first";
    top_partial := false;
    top_complete := top_complete + 1;
  end;
  if first_beat then
    assert !top_partial & top_complete < TOP_ENTRIES "top result buffer overrun";
    top_partial := true;
  end;

  -- Drop words that no stage will look at again
  keep := command_stage.valid & command_stage.opcode = READ_STATE & command_stage.age = 2;
  for s: 0..STAGE_SLOTS-1 do
    if s < stage_count then
      keep := keep | needs_read_data(stages[s]);
    end;
  end;
  if !keep then
    undefine read_data;
  end;

  keep := forward.live;
  for s: 0..STAGE_SLOTS-1 do
    if s < stage_count then
      keep := keep | uses_source(stages[s], FROM_FORWARD);
    end;
  end;
  if !keep then
    undefine forward.index;
    undefine forward.word;
  end;

  keep := result.valid;
  for s: 0..STAGE_SLOTS-1 do
    if s < stage_count then
      keep := keep | uses_source(stages[s], FROM_RESULT);
    end;
  end;
  if !keep then
    undefine result.index;
    undefine result.live;
    undefine result.word;
  end;
end;


-- The top may send a segment under a credit, send a command when none is outstanding,
-- and free a complete result entry once both its descriptors have left.
function segment_on_pins(index: index_t): entry_t;
var
  entry: entry_t;
begin
  entry.valid := true;
  entry.index := index;
  entry.discard := false;
  entry.before := false;
  return entry;
end;

function command_on_pins(opcode: opcode_t; index: index_t): command_t;
var
  request: command_t;
begin
  request.valid := true;
  request.opcode := opcode;
  request.index := index;
  request.wait := 0;
  return request;
end;

ruleset drain: boolean do
  rule "cycle"
    !drain | top_complete > 0
  ==>
  var
    no_segment: entry_t;
    no_command: command_t;
  begin
    clear_entry(no_segment);
    undefine no_command;
    no_command.valid := false;
    clock(no_segment, no_command, drain);
  end;

  ruleset index: index_t do
    rule "cycle with segment"
      segment_credits > 0 & (!drain | top_complete > 0)
    ==>
    var
      no_command: command_t;
    begin
      undefine no_command;
      no_command.valid := false;
      clock(segment_on_pins(index), no_command, drain);
    end;
  end;

  ruleset opcode: opcode_t; index: index_t do
    rule "cycle with command"
      !command_outstanding & (!drain | top_complete > 0)
    ==>
    var
      no_segment: entry_t;
    begin
      clear_entry(no_segment);
      clock(no_segment, command_on_pins(opcode, index), drain);
    end;

    ruleset segment_index: index_t do
      rule "cycle with segment and command"
        segment_credits > 0 & !command_outstanding & (!drain | top_complete > 0)
      ==>
      begin
        clock(segment_on_pins(segment_index), command_on_pins(opcode, index), drain);
      end;
    end;
  end;
end;


-- Credits are conserved
invariant "segment credits"
  segments_held() = SEGMENT_CREDITS;

invariant "link credits"
  results_held() = LINK_CREDITS;

-- Results fill their reserved entries in issue order
invariant "results in issue order"
  forall i: 0..OUTPUT_ENTRIES-2 do
    i + 1 < output_count -> (output[i+1].filled -> output[i].filled)
  end;

invariant "one reserved entry for each segment in flight"
  unfilled_entries() = stage_count + (result.valid ? 1 : 0);

invariant "one segment in C1 to C8"
  stage_count <= 1;

invariant "write buffer holds a live result"
  forward.pending -> forward.live;

-- Every queued segment and command issues and every result drains
liveness "engine drains"
  queue_count = 0 & !input_register.valid & !command_outstanding
  & output_count = 0 & !top_partial & top_complete = 0;
