-- Reassembly rules of one connection under reordered, duplicated and overlapping segments

-- Sequence numbers are scaled down to 5 bits. Offsets from rcv_nxt are read as signed
-- 5-bit numbers, so the stream, the window and a segment must stay well inside half the
-- space, as they do inside 2^31 in the block.
const
  SEQ_SPACE: 32;
  HALF_SPACE: 16;
  STREAM: 9;
  MAX_LENGTH: 3;
  SMALL_WINDOW: 3;
  MAX_WINDOW: 8;
  RANGE_SLOTS: 3;
  SACK_BLOCKS: 4;
  ISN: 28;
  COMMANDS: 3;

type
  seq_t: 0..SEQ_SPACE-1;
  offset_t: -2*SEQ_SPACE..2*SEQ_SPACE;
  position_t: 0..STREAM;
  byte_t: 0..STREAM-1;
  length_t: 0..MAX_LENGTH;
  window_t: 0..MAX_WINDOW;
  slot_t: 0..RANGE_SLOTS-1;
  count_t: 0..RANGE_SLOTS;
  status_t: 0..6;

  range_t: record
    left: seq_t;
    right: seq_t;
  end;

  range_list_t: array [slot_t] of range_t;

  segment_t: record
    valid: boolean;
    position: byte_t;
    length: length_t;
    discard: boolean;
  end;

var
  -- connection state
  set_up: boolean;
  rcv_nxt: seq_t;
  wnd: window_t;
  count: count_t;
  ranges: range_list_t;

  -- segment accepted by the block and not yet handled
  pending: segment_t;

  -- host and sender view
  delivered: position_t;
  received: array [byte_t] of boolean;
  last_ack: seq_t;
  commands_left: 0..COMMANDS;


-- Sequence helpers

function wrap(x: offset_t): seq_t;
begin
  return (x + SEQ_SPACE) % SEQ_SPACE;
end;

function offset_from(x: seq_t; base: seq_t): offset_t;
var
  distance: seq_t;
begin
  distance := wrap(x - base);
  if distance >= HALF_SPACE then
    return distance - SEQ_SPACE;
  end;
  return distance;
end;

function offset(x: seq_t): offset_t;
begin
  return offset_from(x, rcv_nxt);
end;

function window_choice(choice: 0..2): window_t;
begin
  if choice = 0 then
    return 0;
  elsif choice = 1 then
    return SMALL_WINDOW;
  end;
  return MAX_WINDOW;
end;

-- stream position of a byte that lies at or ahead of rcv_nxt, or -1
function stream_position(o: offset_t): offset_t;
begin
  if delivered + o >= 0 & delivered + o < STREAM then
    return delivered + o;
  end;
  return -1;
end;

function in_ranges(list: range_list_t; n: count_t; o: offset_t): boolean;
begin
  for i: slot_t do
    if i < n then
      if offset(list[i].left) <= o & o < offset(list[i].right) then
        return true;
      end;
    end;
  end;
  return false;
end;

function same_range(x: range_t; y: range_t): boolean;
begin
  return x.left = y.left & x.right = y.right;
end;

procedure drop_connection();
begin
  set_up := false;
  undefine rcv_nxt;
  undefine wnd;
  undefine count;
  undefine ranges;
  undefine last_ack;
  delivered := 0;
  for q: byte_t do
    received[q] := false;
  end;
end;

procedure mark_pending();
begin
  if pending.valid then
    pending.discard := true;
  end;
end;


startstate "reset"
begin
  undefine pending;
  pending.valid := false;
  commands_left := COMMANDS;
  drop_connection();
end;


-- Network: any piece of the stream, any number of times, in any order
ruleset position: byte_t; length: length_t do
  rule "segment accepted"
    !pending.valid & position + length <= STREAM
  ==>
  begin
    pending.valid := true;
    pending.position := position;
    pending.length := length;
    pending.discard := false;
  end;
end;


-- Software: setup and teardown take effect between the handling of two segments
ruleset choice: 0..2 do
  rule "setup"
    commands_left > 0
  ==>
  begin
    commands_left := commands_left - 1;
    mark_pending();
    drop_connection();
    set_up := true;
    rcv_nxt := ISN;
    wnd := window_choice(choice);
    count := 0;
    last_ack := ISN;
  end;
end;

rule "teardown"
  commands_left > 0
==>
begin
  commands_left := commands_left - 1;
  mark_pending();
  drop_connection();
end;


-- Block: the reassembly rules, checked against the host and sender view
rule "segment handled"
  pending.valid
==>
var
  seq: seq_t;
  so: offset_t;
  eo: offset_t;
  a: offset_t;
  b: offset_t;
  merged_left: offset_t;
  merged_right: offset_t;
  touched: array [slot_t] of boolean;
  any_touched: boolean;
  covered: boolean;
  trimmed: boolean;
  status: status_t;
  start: seq_t;
  moved: offset_t;
  new_bytes: boolean;
  front_byte: boolean;
  old_rcv_nxt: seq_t;
  old_count: count_t;
  old_ranges: range_list_t;
  next: count_t;
  kept: count_t;
  found: boolean;
  q: offset_t;
begin
  seq := wrap(ISN + pending.position);
  status := 2;
  moved := 0;
  trimmed := false;

  -- not set up or discarded
  if !set_up then
    status := 5;
  elsif pending.discard then
    status := 6;
  end;

  if status < 5 then
    old_rcv_nxt := rcv_nxt;
    old_count := count;
    for i: slot_t do
      if i < count then
        old_ranges[i] := ranges[i];
      end;
    end;

    -- bytes the sender expects to be taken: inside the window and not yet received
    new_bytes := false;
    front_byte := false;
    for k: 0..MAX_LENGTH-1 do
      if k < pending.length then
        q := offset(wrap(seq + k));
        if q >= 0 & q < wnd then
          if !received[stream_position(q)] then
            new_bytes := true;
          end;
          if q = 0 then
            front_byte := true;
          end;
        end;
      end;
    end;

    so := offset(seq);
    eo := so + pending.length;

    if pending.length = 0 | eo <= 0 then
      status := 2;
    else
      if so > 0 then a := so; else a := 0; end;
      if eo < wnd then b := eo; else b := wnd; end;

      if b <= a then
        status := 4;
      else
        trimmed := true;
        -- touched ranges and merged interval
        merged_left := a;
        merged_right := b;
        any_touched := false;
        covered := false;
        for i: slot_t do
          touched[i] := false;
          if i < count then
            if offset(ranges[i].left) <= b & offset(ranges[i].right) >= a then
              touched[i] := true;
              any_touched := true;
              if offset(ranges[i].left) < merged_left then
                merged_left := offset(ranges[i].left);
              end;
              if offset(ranges[i].right) > merged_right then
                merged_right := offset(ranges[i].right);
              end;
              if offset(ranges[i].left) <= a & offset(ranges[i].right) >= b then
                covered := true;
              end;
            end;
          end;
        end;

        if a = 0 then
          -- front gap filled
          status := 0;
          start := rcv_nxt;
          moved := merged_right;
          next := 0;
          for i: slot_t do
            if i < count & !touched[i] then
              ranges[next] := old_ranges[i];
              next := next + 1;
            end;
          end;
          count := next;
          rcv_nxt := wrap(rcv_nxt + merged_right);
        elsif !any_touched & count = RANGE_SLOTS then
          status := 3;
        else
          -- merged range becomes the most recent
          if covered then status := 2; else status := 1; end;
          next := 1;
          for i: slot_t do
            if i < count & !touched[i] then
              ranges[next] := old_ranges[i];
              next := next + 1;
            end;
          end;
          ranges[0].left := wrap(rcv_nxt + merged_left);
          ranges[0].right := wrap(rcv_nxt + merged_right);
          count := next;
        end;
        for i: slot_t do
          if i >= count then
            undefine ranges[i];
          end;
        end;
      end;
    end;

    -- host view: bytes taken unless the segment was dropped
    if status <= 2 then
      for k: 0..MAX_LENGTH-1 do
        if k < pending.length then
          q := offset_from(wrap(seq + k), old_rcv_nxt);
          if q >= 0 & q < wnd then
            received[stream_position(q)] := true;
          end;
        end;
      end;
    end;

    -- delivery: in order, each byte once, only bytes received
    if status = 0 then
      assert front_byte "front gap filled without a byte at rcv_nxt";
      assert start = wrap(ISN + delivered) "delivery does not start where the host expects";
      assert moved > 0 "empty delivery";
      for k: 0..STREAM-1 do
        if k < moved then
          assert delivered + k < STREAM "delivery beyond the stream";
          assert received[delivered + k] "delivered a byte that never arrived";
        end;
      end;
      delivered := delivered + moved;
    else
      assert !front_byte "byte at rcv_nxt taken without delivery";
    end;
    assert offset_from(rcv_nxt, old_rcv_nxt) >= 0 "rcv_nxt moved back";
    assert rcv_nxt = wrap(ISN + delivered) "rcv_nxt and the host disagree";

    -- outcome against the sender's view of the bytes
    if status = 2 then
      assert !new_bytes "duplicate status for a segment with new bytes";
    end;
    if status = 1 then
      assert new_bytes "held status without a new byte";
    end;
    if status = 3 then
      assert new_bytes & old_count = RANGE_SLOTS "range-full drop with a free slot";
    end;
    if status = 4 then
      assert !new_bytes "window drop of a segment with bytes inside the window";
    end;

    -- a drop changes nothing
    if status >= 3 | (status = 2 & !trimmed) then
      assert rcv_nxt = old_rcv_nxt & count = old_count "drop changed the state";
      for i: slot_t do
        if i < count then
          assert same_range(ranges[i], old_ranges[i]) "drop changed a range";
        end;
      end;
    end;

    -- recency: survivors keep their order behind the range that was just made
    if status <= 2 & trimmed then
      if status = 0 then kept := 0; else kept := 1; end;
      next := 0;
      for i: slot_t do
        if i < old_count then
          found := false;
          for j: slot_t do
            if j >= kept & j < count then
              if same_range(ranges[j], old_ranges[i]) then
                found := true;
                assert j >= next "untouched ranges changed order";
                next := j;
              end;
            end;
          end;
          if !found then
            -- absorbed by the new range or by the filled gap
            if status = 0 then
              assert offset_from(old_ranges[i].right, rcv_nxt) <= 0 "range lost";
            else
              assert offset(old_ranges[i].left) >= offset(ranges[0].left)
                   & offset(old_ranges[i].right) <= offset(ranges[0].right) "range lost";
            end;
          end;
        end;
      end;
      if status > 0 then
        for k: 0..MAX_LENGTH-1 do
          if k < pending.length then
            q := offset(wrap(seq + k));
            if q >= 0 & q < wnd then
              assert offset(ranges[0].left) <= q & q < offset(ranges[0].right)
                "new bytes not in the most recent range";
            end;
          end;
        end;
      end;
    end;

    -- ACK: cumulative ACK moves forward, SACK blocks hold received bytes only
    assert offset_from(rcv_nxt, last_ack) >= 0 "cumulative ACK moved back";
    last_ack := rcv_nxt;
    for i: slot_t do
      if i < count & i < SACK_BLOCKS then
        for o: 1..MAX_WINDOW do
          if offset(ranges[i].left) <= o & o < offset(ranges[i].right) then
            assert received[stream_position(o)] "SACK block covers a byte that never arrived";
          end;
        end;
      end;
    end;
  end;

  undefine pending;
  pending.valid := false;
end;


-- Held ranges: inside (rcv_nxt, rcv_nxt + wnd], disjoint and not touching

invariant "ranges inside the window"
  set_up ->
  forall i: slot_t do
    i < count -> (0 < offset(ranges[i].left)
                & offset(ranges[i].left) < offset(ranges[i].right)
                & offset(ranges[i].right) <= wnd)
  end;

invariant "ranges apart"
  set_up ->
  forall i: slot_t do
    forall j: slot_t do
      (i < count & j < count & i != j) ->
        (offset(ranges[i].right) < offset(ranges[j].left)
       | offset(ranges[j].right) < offset(ranges[i].left))
    end
  end;

invariant "held bytes are exactly the received bytes not yet delivered"
  set_up ->
  forall q: byte_t do
    q >= delivered -> (received[q] = in_ranges(ranges, count, q - delivered))
  end;

invariant "delivered bytes were received"
  forall q: byte_t do
    q < delivered -> received[q]
  end;

-- After the last command the whole stream can still be delivered
liveness "stream completes"
  commands_left > 0 | !set_up | wnd = 0 | delivered = STREAM;
