const
  MEMBERS: 3;
  LANES: 4;
  FRAME_BYTES: 4;                        -- bytes of one member in one frame
  FIFO_DEPTH: 4;
  FRAME_TAGS: 3;                         -- frames in flight span at most three
  NEAR_DECISIONS: 3;                     -- decisions left when the next frame may be decided
  SETTLE_CYCLES: 5;
  REVISION: 0;                           -- 0 for revision A, 1 for revision B
  REMOVAL_STARTS: 2 + 2 * REVISION;      -- frame starts that a failed member may stay through
  ALONE_STARTS: 1 + REVISION;            -- the same while no packet change waits

type
  slot_t: scalarset(MEMBERS);
  sequence_t: 0..MEMBERS-1;
  count_t: 0..MEMBERS;
  lane_t: 0..LANES-1;
  head_t: 0..1;
  advance_t: 0..2;
  index_t: 0..FRAME_BYTES-1;
  frame_t: 0..FRAME_TAGS-1;
  position_t: 0..FRAME_BYTES*MEMBERS;
  ahead_t: -3..2;                        -- a frame less the target frame, the next one to start
  period_t: -3..1;                       -- the same for the latest packet frame, -3 for three or more back
  word_count_t: 0..FRAME_BYTES*MEMBERS/LANES;

  lane_map_t: record
    count: count_t;
    slot: array [sequence_t] of slot_t;  -- undefined from count on
  end;

  byte_t: record                         -- identity of a payload byte
    slot: slot_t;
    frame: frame_t;
    index: index_t;
  end;

  select_t: record
    enable: boolean;
    sequence: sequence_t;                -- undefined unless enabled
    slot: slot_t;                        -- looked up at d+2, undefined before
    head: head_t;                        -- undefined unless enabled
  end;

  decision_t: record
    valid: boolean;
    start: boolean;                      -- first decision of a read frame
    frame: frame_t;
    advance: array [slot_t] of advance_t;
    select: array [lane_t] of select_t;
    complete: boolean;                   -- lane LANES-1 is written
  end;

  window_t: array [head_t] of byte_t;

var
  -- LCAS unit output register
  next_valid: boolean;
  next_map: lane_map_t;                  -- undefined unless valid
  next_ahead: ahead_t;
  next_packet: boolean;

  -- swap control
  pending_valid: boolean;
  pending_map: lane_map_t;               -- undefined unless valid
  pending_ahead: ahead_t;                -- -1 for any frame already passed
  swap_load: boolean;
  swap_held: boolean;                    -- revision B
  held_ahead: ahead_t;                   -- frame of the hold, undefined unless held
  staged_valid: boolean;
  staged_map: lane_map_t;                -- undefined unless valid
  active: lane_map_t;

  -- read side and sequencer
  starting: boolean;                     -- target frame decided, not yet released
  release_pulse: boolean;
  settle: 0..SETTLE_CYCLES;
  armed: boolean;
  in_frame: boolean;
  read_map: lane_map_t;                  -- map of the frame that the sequencer reads
  read_frame: frame_t;
  position: position_t;                  -- stream bytes of the read frame already decided
  frame_begin: boolean;                  -- boundary pulses, one cycle apart
  map_switch: boolean;
  read_frame_start: boolean;
  frame_start_seen: boolean;
  frame_step: boolean;
  middle_passed: boolean;                -- the frame has run past its middle

  -- LCAS unit
  lcas_pending: boolean;                 -- last map sent, until its frame is settled
  lcas_ahead: ahead_t;                   -- undefined unless pending
  lcas_exact: boolean;                   -- carries a packet change, undefined unless pending
  lcas_decided: boolean;                 -- the target frame is decided, its frame step not yet come
  sent_late: boolean;                    -- the last map sent reached swap control after that decision
  captured_ahead: ahead_t;               -- read frame taken at read_frame_start, undefined otherwise
  read_ahead: ahead_t;                   -- read frame as the LCAS unit sees it
  period_ahead: period_t;
  failed: array [slot_t] of boolean;

  -- pipeline registers
  decided: decision_t;                   -- end of d
  windows: array [slot_t] of window_t;   -- end of d+1, undefined for idle slots
  windows_select: decision_t;
  inputs: array [slot_t] of window_t;    -- end of d+2
  inputs_select: decision_t;
  lanes: array [lane_t] of byte_t;       -- end of d+3
  lanes_written: array [lane_t] of boolean;
  lanes_start: boolean;                  -- the word holds the first byte of a frame
  pointer: array [slot_t] of index_t;    -- next byte of each slice
  pointer_frame: frame_t;
  fifo_count: 0..FIFO_DEPTH;

  -- reference
  source_valid: boolean;                 -- a packet change waits for the source's frame
  source_map: lane_map_t;                -- the packet's map less failed members, undefined unless valid
  source_ahead: ahead_t;                 -- source's frame less the target frame, undefined unless valid
  removal_starts: array [slot_t] of 0..REMOVAL_STARTS;   -- frame starts that a failed member stayed through
  decided_valid: boolean;
  decided_map: lane_map_t;               -- map of the target frame as decided, undefined unless valid
  frame_map: array [frame_t] of lane_map_t;
  check_frame: frame_t;
  check_word: word_count_t;
  check_words: word_count_t;

-- HELPERS

function words_of(map: lane_map_t): word_count_t;
begin
  return FRAME_BYTES * map.count / LANES;
end;

function take_of(map: lane_map_t): 0..LANES;
begin
  if 2 * map.count < LANES then
    return 2 * map.count;
  endif;
  return LANES;
end;

-- bytes per decision, 2 for X = 1, 1 for X = 2 and 0 otherwise as in the RTL
function width_of(map: lane_map_t): 0..2;
begin
  if map.count = 1 then
    return 2;
  elsif map.count = 2 then
    return 1;
  endif;
  return 0;
end;

function frame_length(map: lane_map_t): position_t;
begin
  return FRAME_BYTES * map.count;
end;

function in_map(map: lane_map_t; s: slot_t): boolean;
begin
  for index: sequence_t do
    if index < map.count then
      if map.slot[index] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure remove_slot(var map: lane_map_t; s: slot_t);
var result: lane_map_t;
begin
  undefine result;
  result.count := 0;
  for index: sequence_t do
    if index < map.count then
      if map.slot[index] != s then
        result.slot[result.count] := map.slot[index];
        result.count := result.count + 1;
      endif;
    endif;
  endfor;
  map := result;
end;

procedure strip_failed(var map: lane_map_t);
var result: lane_map_t;
begin
  undefine result;
  result.count := 0;
  for index: sequence_t do
    if index < map.count then
      if !failed[map.slot[index]] then
        result.slot[result.count] := map.slot[index];
        result.count := result.count + 1;
      endif;
    endif;
  endfor;
  map := result;
end;

function same_map(a: lane_map_t; b: lane_map_t): boolean;
begin
  if a.count != b.count then
    return false;
  endif;
  for index: sequence_t do
    if index < a.count then
      if a.slot[index] != b.slot[index] then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure clear_decision(var decision: decision_t);
begin
  decision.valid := false;
  decision.start := false;
  decision.frame := 0;
  decision.complete := false;
  for s: slot_t do
    decision.advance[s] := 0;
  endfor;
  for j: lane_t do
    decision.select[j].enable := false;
    undefine decision.select[j].sequence;
    undefine decision.select[j].slot;
    undefine decision.select[j].head;
  endfor;
end;

function later(ahead: ahead_t): ahead_t;
begin
  if ahead > -3 then
    return ahead - 1;
  endif;
  return -3;
end;

-- The LCAS unit always sends its whole map, so the newest map is the first one found on the
-- way from its output register to the active map.
function newest_map(): lane_map_t;
begin
  if next_valid then
    return next_map;
  elsif pending_valid then
    return pending_map;
  elsif staged_valid then
    return staged_map;
  endif;
  return active;
end;

function newest_has(s: slot_t): boolean;
var map: lane_map_t;
begin
  map := newest_map();
  return in_map(map, s);
end;

-- map that the sequencer would start a frame with in this cycle
function staged_view(): lane_map_t;
begin
  if swap_load then
    return pending_map;
  elsif staged_valid then
    return staged_map;
  endif;
  return active;
end;

function near_end(): boolean;
begin
  if armed then
    return false;
  elsif !in_frame then
    return true;
  endif;
  return frame_length(read_map) - position <= NEAR_DECISIONS * take_of(read_map);
end;

function can_decide(): boolean;
begin
  return !starting & settle = 0 & middle_passed & near_end();
end;

function lcas_due(): boolean;
begin
  return frame_step & lcas_pending & lcas_ahead = read_ahead;
end;

-- a pending map more than three frames ahead of the read frame, or behind it, is stale
function lcas_stale(): boolean;
begin
  return frame_step & lcas_pending & (lcas_ahead < read_ahead | lcas_ahead > read_ahead + 3);
end;

-- The third slot of a full group is the one that neither of the first two names.
function packet_of(size: count_t; first: slot_t; second: slot_t): lane_map_t;
var map: lane_map_t;
begin
  undefine map;
  map.count := size;
  map.slot[0] := first;
  if size >= 2 then map.slot[1] := second; endif;
  if size >= 3 then
    for s: slot_t do
      if s != first & s != second then
        map.slot[2] := s;
      endif;
    endfor;
  endif;
  return map;
end;

procedure emit(map: lane_map_t; ahead: ahead_t; packet: boolean; late: boolean);
begin
  next_valid := true;
  next_map := map;
  next_ahead := ahead;
  next_packet := packet & REVISION = 1;
  sent_late := late;
end;

-- The lateness of the last map is read only while a map is pending, so it is cleared otherwise.
procedure forget_late();
begin
  if !lcas_pending then
    sent_late := false;
  endif;
end;

-- The frame tags are names only, so after every frame start they are renumbered to keep the
-- read frame at 0. States that differ only by a rotation of the tags then become one.
function older(tag: frame_t): frame_t;
begin
  return (tag + FRAME_TAGS - 1) % FRAME_TAGS;
end;

procedure renumber_window(var window: window_t);
begin
  for h: head_t do
    if !isundefined(window[h].frame) then
      window[h].frame := older(window[h].frame);
    endif;
  endfor;
end;

procedure renumber_frames();
var shifted: array [frame_t] of lane_map_t;
begin
  read_frame := older(read_frame);
  pointer_frame := older(pointer_frame);
  check_frame := older(check_frame);
  if decided.valid then decided.frame := older(decided.frame); endif;
  if windows_select.valid then windows_select.frame := older(windows_select.frame); endif;
  if inputs_select.valid then inputs_select.frame := older(inputs_select.frame); endif;
  for s: slot_t do
    renumber_window(windows[s]);
    renumber_window(inputs[s]);
  endfor;
  for j: lane_t do
    if !isundefined(lanes[j].frame) then
      lanes[j].frame := older(lanes[j].frame);
    endif;
  endfor;
  for f: frame_t do
    shifted[(f + FRAME_TAGS - 1) % FRAME_TAGS] := frame_map[f];
  endfor;
  frame_map := shifted;
end;

-- A failed member that has left every map cannot come back before it recovers, which clears
-- its count, so the count is cleared as soon as it leaves.
procedure forget_removals();
begin
  for s: slot_t do
    if failed[s]
       & !(next_valid & in_map(next_map, s))
       & !(pending_valid & in_map(pending_map, s))
       & !(staged_valid & in_map(staged_map, s))
       & !in_map(active, s) then
      removal_starts[s] := 0;
    endif;
  endfor;
end;

function holds_failed(map: lane_map_t): boolean;
begin
  for index: sequence_t do
    if index < map.count then
      if failed[map.slot[index]] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function empty_map(): lane_map_t;
var map: lane_map_t;
begin
  undefine map;
  map.count := 0;
  return map;
end;

function packet_timing(ahead: ahead_t): boolean;
begin
  return !(ahead = 0 & (starting | middle_passed))
    & (!lcas_pending | !lcas_exact | lcas_ahead = ahead)
    & (!source_valid | source_ahead = ahead + REVISION)
    & (REVISION = 0 | period_ahead = ahead | period_ahead <= ahead - 3);
end;

function packet_allowed(map: lane_map_t): boolean;
begin
  return !holds_failed(map) & !same_map(map, newest_map());
end;

procedure send_packet(map: lane_map_t; ahead: ahead_t);
begin
  emit(map, ahead, true, lcas_decided);
  lcas_pending := true;
  lcas_ahead := ahead;
  lcas_exact := true;
  if REVISION = 1 then
    period_ahead := ahead;
  endif;
  source_valid := true;
  source_map := map;
  source_ahead := ahead + REVISION;
  forget_late();
end;

-- START

startstate "reset"
  next_valid := false;
  undefine next_map;
  undefine next_ahead;
  next_packet := false;
  pending_valid := false;
  undefine pending_map;
  undefine pending_ahead;
  swap_load := false;
  swap_held := false;
  undefine held_ahead;
  staged_valid := false;
  undefine staged_map;
  undefine active;
  active.count := 0;
  starting := false;
  release_pulse := false;
  settle := 0;
  armed := false;
  in_frame := false;
  undefine read_map;
  read_map.count := 0;
  read_frame := 0;
  position := 0;
  frame_begin := false;
  map_switch := false;
  read_frame_start := false;
  frame_start_seen := false;
  frame_step := false;
  middle_passed := true;
  lcas_pending := false;
  undefine lcas_ahead;
  undefine lcas_exact;
  lcas_decided := false;
  sent_late := false;
  undefine captured_ahead;
  read_ahead := -1;
  period_ahead := -3;
  for s: slot_t do
    failed[s] := false;
    pointer[s] := 0;
  endfor;
  clear_decision(decided);
  clear_decision(windows_select);
  clear_decision(inputs_select);
  undefine windows;
  undefine inputs;
  undefine lanes;
  lanes_start := false;
  for j: lane_t do
    lanes_written[j] := false;
  endfor;
  pointer_frame := 0;
  fifo_count := 0;
  source_valid := false;
  undefine source_map;
  undefine source_ahead;
  for s: slot_t do
    removal_starts[s] := 0;
  endfor;
  decided_valid := false;
  undefine decided_map;
  undefine frame_map;
  check_frame := 0;
  check_word := 0;
  check_words := 0;
endstartstate;

-- LCAS UNIT

-- Each rule loads the LCAS unit's output register, which swap control sees in the next
-- cycle, so a change can reach swap control in any cycle of a boundary.
--
-- A packet change names the target frame or the one after, because the packet of write
-- frame m+15 can be accepted while the read side is still in frame m+14. One for the target
-- frame is sent before the middle of the frame before it, because the read side decides a
-- frame only 24 cycles after the last record of the frame before, and the LCAS unit sends
-- the map 8 cycles after that record, so it reaches swap control before the decision. A
-- second packet for the same frame replaces the map, which the LCAS unit always computes over
-- every member, and a packet change of another frame waits until the first is settled. Packet
-- frames are 16 frames apart. In revision B the model keeps them three apart, which allows more than the
-- interface does. Revision A needs no spacing.
--
-- Every ordered group of one to three slots is one instance, and the guard tests next_valid
-- and the slot parameters before it reads more of the state.
ruleset ahead: 0..1; size: 1..MEMBERS; first: slot_t; second: slot_t do
  rule "packet change"
    !next_valid
    & (size = 1) = (first = second)
    & packet_timing(ahead)
    & packet_allowed(packet_of(size, first, second))
  ==>
  begin
    send_packet(packet_of(size, first, second), ahead);
  endrule;
endruleset;

ruleset ahead: 0..1 do
  rule "packet change to an empty group"
    !next_valid & packet_timing(ahead) & packet_allowed(empty_map())
  ==>
  begin
    send_packet(empty_map(), ahead);
  endrule;
endruleset;

-- Any other change joins the change that the LCAS unit has sent and not yet settled, or
-- names the second frame after the read frame that the LCAS unit sees.
ruleset s: slot_t do
  rule "member fails"
    !next_valid & !failed[s]
  ==>
  var map: lane_map_t;
  begin
    failed[s] := true;
    map := newest_map();
    if in_map(map, s) then
      remove_slot(map, s);
      if lcas_pending then
        emit(map, lcas_ahead, false, lcas_decided);
      else
        emit(map, read_ahead + 2, false, lcas_decided);
        lcas_pending := true;
        lcas_ahead := read_ahead + 2;
        lcas_exact := false;
      endif;
    endif;
    if source_valid then
      remove_slot(source_map, s);
    endif;
    forget_late();
  endrule;

  rule "member recovers"
    failed[s] & !next_valid & !pending_valid & !staged_valid & !lcas_pending & !in_map(active, s)
  ==>
  begin
    failed[s] := false;
    removal_starts[s] := 0;
  endrule;
endruleset;

-- The model's frames are a few cycles long, where the RTL's last at least 1,904 cycles, and
-- an empty frame waits for the first words of the next frame, which come a frame later. The
-- middle of a frame therefore stands for that time. The next frame is decided only after it.
rule "middle of frame"
  !middle_passed & !frame_begin & !map_switch & !read_frame_start & !frame_start_seen & !frame_step
==>
begin
  middle_passed := true;
endrule;

-- CYCLE

-- The read side decides the target frame once its wait conditions are met (go). A slice
-- that is not ready stalls the decision (hold), and the demapper takes a word (drain). Both
-- are drawn only where they act.
ruleset hold: boolean; drain: boolean; go: boolean do
  rule "cycle"
    (!go | can_decide()) & (!hold | in_frame) & (!drain | fifo_count > 0)
  ==>
  var decision: decision_t;
  var stream: position_t;
  var member_byte: 0..FRAME_BYTES*MEMBERS;
  var lanes_frame: frame_t;
  var sequence: sequence_t;
  var taken: 0..FRAME_BYTES*MEMBERS;
  var in_flight: 0..2;
  var word_map: lane_map_t;
  var stripped: lane_map_t;
  var source_order: lane_map_t;
  var expected: byte_t;
  var staged_now: lane_map_t;
  var judged_exact: boolean;
  var judged_late: boolean;
  var keep_held: boolean;
  var load_next: boolean;
  var held_next: boolean;
  var decide: boolean;
  var start_idle: boolean;
  var start_next: boolean;
  var begin_frame: boolean;
  var release: boolean;
  var packet_waits: boolean;
  var send_again: boolean;
  var late_now: boolean;
  var resend_map: lane_map_t;
  var next_tag: frame_t;
  var frame_done: boolean;
  var seamless: boolean;
  begin

    -- demapper takes a word
    if drain & fifo_count > 0 then
      fifo_count := fifo_count - 1;
    endif;

    -- lanes, with the selects of decision d (end of d+3)
    if inputs_select.valid then
      if inputs_select.start then
        for j: lane_t do
          assert !lanes_written[j] "frame starts inside a word";
        endfor;
        lanes_start := true;
      endif;
      for j: lane_t do
        if inputs_select.select[j].enable then
          lanes[j] := inputs[inputs_select.select[j].slot][inputs_select.select[j].head];
          assert lanes[j].frame = inputs_select.frame "lane takes a byte of another frame";
          lanes_written[j] := true;
        endif;
      endfor;
      lanes_frame := inputs_select.frame;

      -- a word leaves when its last lane is written
      if inputs_select.complete then
        for j: lane_t do
          assert lanes_written[j] "word leaves with a lane unwritten";
          assert lanes[j].frame = lanes_frame "word mixes two frames";
        endfor;

        if lanes_start then
          assert check_word = check_words "frame ends early";
          check_frame := lanes_frame;
          check_words := words_of(frame_map[lanes_frame]);
          check_word := 0;
          lanes_start := false;
        endif;
        assert lanes_frame = check_frame "word of a frame that has not started";

        word_map := frame_map[check_frame];
        assert check_word < check_words "frame runs long";
        for j: lane_t do
          stream := check_word * LANES + j;
          expected.slot := word_map.slot[stream % word_map.count];
          expected.frame := check_frame;
          expected.index := stream / word_map.count;
          assert lanes[j] = expected "lane byte differs from the interleave";
          lanes_written[j] := false;
        endfor;
        undefine lanes;
        check_word := check_word + 1;
        if check_word = check_words then
          undefine frame_map[check_frame];
          check_word := 0;
          check_words := 0;
        endif;

        assert fifo_count < FIFO_DEPTH "output FIFO overflows";
        fifo_count := fifo_count + 1;
      endif;
    endif;

    -- crossbar inputs, with every lane's slot looked up in the active map (end of d+2)
    inputs := windows;
    inputs_select := windows_select;
    if windows_select.valid then
      assert same_map(active, frame_map[windows_select.frame]) "lane select reads another frame's map";
      for j: lane_t do
        if windows_select.select[j].enable then
          inputs_select.select[j].slot := active.slot[windows_select.select[j].sequence];
        endif;
      endfor;
    endif;

    -- head windows for decision d (end of d+1)
    undefine windows;
    if decided.valid then
      if decided.start then
        for s: slot_t do
          pointer[s] := 0;
        endfor;
        pointer_frame := decided.frame;
      endif;
      for s: slot_t do
        if decided.advance[s] > 0 then
          for h: head_t do
            if pointer[s] + h < FRAME_BYTES then
              windows[s][h].slot := s;
              windows[s][h].frame := pointer_frame;
              windows[s][h].index := pointer[s] + h;
            endif;
          endfor;
          if pointer[s] + decided.advance[s] < FRAME_BYTES then
            pointer[s] := pointer[s] + decided.advance[s];
          else
            pointer[s] := 0;
          endif;
        endif;
      endfor;
    endif;
    windows_select := decided;

    -- swap control judges the target frame at its decision
    staged_now := staged_view();
    frame_done := !in_frame;
    seamless := in_frame & width_of(staged_now) = width_of(read_map);
    keep_held := false;
    if REVISION = 1 & swap_held then
      keep_held := !(next_valid & next_packet & next_ahead != held_ahead);
    endif;
    if next_valid then
      judged_exact := next_ahead = 0;
      judged_late := next_ahead < 0;
    else
      judged_exact := pending_valid & pending_ahead = 0;
      judged_late := pending_valid & pending_ahead < 0;
    endif;
    held_next := false;
    load_next := false;
    if REVISION = 0 then
      load_next := go & (judged_exact | judged_late);
    elsif go then
      held_next := !keep_held & judged_exact;
      load_next := keep_held | judged_late;
    else
      held_next := keep_held;
    endif;

    -- sequencer: decision d, stalled only by FIFO credit or a slice that is not ready
    in_flight := 0;
    if windows_select.complete then in_flight := in_flight + 1; endif;
    if inputs_select.complete then in_flight := in_flight + 1; endif;
    clear_decision(decision);
    decide := in_frame & !hold & fifo_count + in_flight < FIFO_DEPTH;
    start_idle := (release_pulse | armed) & !in_frame;
    start_next := (release_pulse | armed) & frame_length(read_map) - position = take_of(read_map);
    begin_frame := start_idle | (decide & start_next);

    if decide then
      decision.valid := true;
      decision.start := position = 0;
      decision.frame := read_frame;
      taken := take_of(read_map);
      for i: 0..LANES-1 do
        if i < taken then
          stream := position + i;
          sequence := stream % read_map.count;
          member_byte := stream / read_map.count;
          decision.select[stream % LANES].enable := true;
          decision.select[stream % LANES].sequence := sequence;
          decision.select[stream % LANES].head := member_byte - (position + read_map.count - 1 - sequence) / read_map.count;
          decision.advance[read_map.slot[sequence]] := decision.advance[read_map.slot[sequence]] + 1;
          if stream % LANES = LANES - 1 then
            decision.complete := true;
          endif;
        endif;
      endfor;
      position := position + taken;
      if position = frame_length(read_map) then
        in_frame := false;
      endif;
    endif;

    -- the released frame starts from the staged map
    if begin_frame then
      assert decided_valid "frame starts without a decision";
      assert same_map(staged_now, decided_map) "frame starts with another map than it was decided with";
      decided_valid := false;
      undefine decided_map;

      -- the source's order, against the map without its failed members
      packet_waits := source_valid;
      source_order := read_map;
      strip_failed(source_order);
      if source_valid then
        if source_ahead = -1 then
          source_order := source_map;
          source_valid := false;
          undefine source_map;
          undefine source_ahead;
        endif;
      endif;
      stripped := staged_now;
      strip_failed(stripped);
      assert same_map(stripped, source_order) "map differs from the source's order";

      for s: slot_t do
        if failed[s] & in_map(staged_now, s) then
          assert removal_starts[s] < REMOVAL_STARTS "failed member stays too long";
          assert packet_waits | removal_starts[s] < ALONE_STARTS "failed member outstays its removal";
          removal_starts[s] := removal_starts[s] + 1;
        endif;
      endfor;

      next_tag := (read_frame + 1) % FRAME_TAGS;
      read_map := staged_now;
      middle_passed := false;
      read_frame := next_tag;
      position := 0;
      in_frame := staged_now.count > 0;
      armed := false;
      if staged_now.count > 0 then
        assert isundefined(frame_map[next_tag].count) "frame tag in use";
        frame_map[next_tag] := staged_now;
      endif;
    elsif release_pulse then
      armed := true;
    endif;
    decided := decision;

    -- read side: the decision, then the release once the old frame is done or can run on
    release := false;
    if starting then
      if !decided_valid then
        decided_valid := true;
        decided_map := staged_now;
      endif;
      release := frame_done | seamless;
      if release then
        starting := false;
      endif;
    elsif go then
      starting := true;
    endif;
    if frame_begin | release then
      settle := SETTLE_CYCLES;
    elsif settle > 0 then
      settle := settle - 1;
    endif;

    -- LCAS unit: read frame, and a map settled or sent again at the frame step
    send_again := false;
    late_now := go | (lcas_decided & !frame_step);
    if frame_step then
      if lcas_due() & !sent_late then
        lcas_pending := false;
        undefine lcas_ahead;
        undefine lcas_exact;
      elsif lcas_due() | lcas_stale() then
        send_again := true;
        resend_map := newest_map();
        lcas_ahead := read_ahead + 1;
        lcas_exact := false;
      endif;
      sent_late := false;
    endif;
    if go then
      lcas_decided := true;
    elsif frame_step then
      lcas_decided := false;
    endif;
    if frame_start_seen then
      read_ahead := captured_ahead;
      undefine captured_ahead;
    endif;
    if read_frame_start then
      captured_ahead := -1;
    endif;
    frame_step := frame_start_seen;
    frame_start_seen := read_frame_start;
    read_frame_start := map_switch;

    -- swap control registers
    if map_switch & staged_valid then
      active := staged_map;
    endif;
    if swap_load then
      staged_valid := true;
      staged_map := pending_map;
    elsif map_switch then
      staged_valid := false;
      undefine staged_map;
    endif;
    if next_valid then
      pending_valid := true;
      pending_map := next_map;
      pending_ahead := next_ahead;
    elsif swap_load then
      pending_valid := false;
      undefine pending_map;
      undefine pending_ahead;
    endif;
    swap_load := load_next;
    swap_held := held_next;
    if !held_next then
      undefine held_ahead;
    elsif go then
      held_ahead := 0;
    endif;

    -- LCAS output register
    next_valid := false;
    undefine next_map;
    undefine next_ahead;
    next_packet := false;
    if send_again then
      emit(resend_map, lcas_ahead, false, late_now);
    endif;

    -- boundary pulses
    release_pulse := release;
    map_switch := frame_begin;
    frame_begin := begin_frame;

    -- every frame reference moves on with the target frame at the release
    if release then
      if next_valid then next_ahead := later(next_ahead); endif;
      if pending_valid & pending_ahead > -1 then pending_ahead := pending_ahead - 1; endif;
      if swap_held then held_ahead := later(held_ahead); endif;
      if lcas_pending then lcas_ahead := later(lcas_ahead); endif;
      if !isundefined(captured_ahead) then captured_ahead := later(captured_ahead); endif;
      read_ahead := later(read_ahead);
      if source_valid then source_ahead := later(source_ahead); endif;
      if period_ahead > -3 then period_ahead := period_ahead - 1; endif;
    endif;
    if read_frame != 0 then
      renumber_frames();
    endif;
    forget_removals();
    forget_late();
  endrule;
endruleset;

-- PROPERTIES

invariant "active map holds a failed member past its frame"
  forall s: slot_t do
    (failed[s] & !next_valid & !pending_valid & !staged_valid) -> !in_map(active, s)
  endforall;

invariant "newest map holds a failed member"
  forall s: slot_t do
    failed[s] -> !newest_has(s)
  endforall;

invariant "held map is missing"
  swap_held -> pending_valid;

liveness "map change takes effect"
  !next_valid & !pending_valid & !staged_valid;
