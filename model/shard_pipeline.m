-- Shard lookup pipeline, walker and stash hand-off

const
  KEY_COUNT: 5;
  SLOT_COUNT: 8;
  STASH_ENTRIES: 1;
  WALK_LIMIT: 2;
  WAIT_LIMIT: 1;
  HOLD_CYCLES: 3;
  ABORT_DELAY: 1;
  QUEUE_DEPTH: 2;
  QUEUE_CREDITS: QUEUE_DEPTH + 1;
  RETURN_DEPTH: 1;
  ANSWER_HOPS: 1;
  QUEUE_CREDIT_HOPS: 1;
  RETURN_CREDIT_HOPS: 1;
  COMMAND_BUDGET: 2;
  MAX_ORDER: QUEUE_DEPTH + 6;

  -- Fault switch, 0 in the delivered model. The Makefile edits it to check
  -- that a broken rule is caught: 1 puts the marker on the item already in
  -- the dispatch register, 2 releases the carry at the stash write, 3 drops
  -- the carry compare, 5 makes the carry compare when an item enters the head
  -- register instead of in its read cycle, 6 starts a walk without waiting
  -- for the grant, 7 lets a command make its stash check while a re-insert
  -- runs, 8 passes a lookup from the head register without a return credit.
  -- Variant 4 lets the marker ride on a stale item, which is safe because
  -- that item compares the carry in the release cycle, and must pass.
  FAULT: 0;

  -- Lane marker rule. 0 is the lane before the fix, which sends a marker
  -- alone while a stale item is still offered. 1 holds the marker back until
  -- that item has been taken.
  LANE_FIX: 1;

  -- Followed key. A key number follows that key only, and 0 follows every
  -- key in one run, which takes far longer than five runs of one key each.
  FOLLOWED_KEY: 0;

  -- Liveness run. The proof takes longer than the search itself, so it is
  -- made in a run of its own. Liveness does not depend on the followed key.
  LIVENESS_RUN: 0;

type
  key_t: 0..KEY_COUNT;
  slot_t: 0..SLOT_COUNT - 1;
  stash_index_t: 0..STASH_ENTRIES - 1;
  moves_t: 0..WALK_LIMIT;
  wait_t: 0..WAIT_LIMIT;
  hold_t: 0..HOLD_CYCLES;
  abort_wait_t: 0..ABORT_DELAY;
  queue_credit_t: 0..QUEUE_CREDITS;
  return_credit_t: 0..RETURN_DEPTH;
  order_t: 0..MAX_ORDER;
  budget_t: 0..COMMAND_BUDGET;

  item_kind_t: enum { ITEM_EMPTY, ITEM_OTHER, ITEM_WATCHED, ITEM_MARKER };
  expect_t: enum { EXPECT_HIT, EXPECT_MISS, EXPECT_EITHER };

  item_t: record
    kind: item_kind_t;
    marked: boolean;
    stash_hit: boolean;
    expect: expect_t;
    hit: boolean;
    early_carry_hit: boolean;
    order: order_t;
  end;

  update_op_t: enum { UPDATE_INSERT, UPDATE_DELETE, UPDATE_REINSERT };
  phase_t: enum { WALKER_IDLE, WALKER_READ, WALKER_CHECK, WALKER_RESERVE,
                  WALKER_MOVE, WALKER_WRITE, WALKER_SPILL_WAIT };
  write_kind_t: enum { WRITE_PLACE, WRITE_REPLACE, WRITE_DELETE };
  status_t: enum { REPORT_PLACED, REPORT_REPLACED, REPORT_DELETED, REPORT_NOT_FOUND,
                   REPORT_REJECTED, REPORT_SPILL, REPORT_SPILLED };
  command_phase_t: enum { COMMAND_WAITING, COMMAND_COMPARE, COMMAND_DECIDE, COMMAND_SENT };

  walker_t: record
    phase: phase_t;
    op: update_op_t;
    moves: moves_t;
    limit_reached: boolean;
    alternate: 0..1;
    picked: boolean;
    pick: 0..3;
    write_slot: slot_t;
    write_kind: write_kind_t;
    wait: wait_t;
  end;

  report_t: record
    valid: boolean;
    status: status_t;
    key: key_t;
    moves: moves_t;
  end;

  stash_entry_t: record
    visible: boolean;
    reserved: boolean;
    busy: boolean;
    blocked: boolean;
    key: key_t;
  end;

  command_t: record
    valid: boolean;
    phase: command_phase_t;
    op: update_op_t;
    key: key_t;
    match: boolean;
  end;

var
  -- shard
  table: array [slot_t] of key_t;
  carry_key: key_t;
  carry_valid: boolean;
  walker: walker_t;
  report: report_t;
  queue_credit_hops: array [1..QUEUE_CREDIT_HOPS] of boolean;
  return_credits: return_credit_t;
  lookup_hold: hold_t;
  request_queue: array [0..QUEUE_DEPTH - 1] of item_t;
  queue_count: 0..QUEUE_DEPTH;
  head: item_t;
  read_stage: item_t;

  -- top lookup path
  compare_stage: item_t;
  compare_register: item_t;
  dispatch: item_t;
  queue_credits: queue_credit_t;
  lane_ready: boolean;
  lane_ready_q: boolean;
  answer_hops: array [1..ANSWER_HOPS] of boolean;
  return_count: 0..RETURN_DEPTH;
  return_credit_hops: array [1..RETURN_CREDIT_HOPS] of boolean;
  marker_request: boolean;
  marker_pending: boolean;
  marker_stale: boolean;

  -- top command path
  stash: array [stash_index_t] of stash_entry_t;
  command: command_t;
  budget: budget_t;
  update_valid: boolean;
  update_op: update_op_t;
  update_key: key_t;
  busy: boolean;
  running_command: boolean;
  abort_wait: abort_wait_t;
  update_abort: boolean;
  walk_grant: boolean;
  walk_refuse: boolean;
  walk_answered: boolean;

  -- reference state
  watched: key_t;
  present: array [key_t] of boolean;

-- Hash values

function index0(key: key_t): 0..1;
begin
  if key = 4 then
    return 1;
  end;
  return 0;
end;

function index1(key: key_t): 0..1;
begin
  return 0;
end;

function home_slot(key: key_t; choice: 0..3): slot_t;
begin
  if choice < 2 then
    return index0(key) * 2 + choice;
  end;
  return 4 + index1(key) * 2 + choice - 2;
end;

function bucket_base(key: key_t; sub_table: 0..1): slot_t;
begin
  if sub_table = 1 then
    return 4 + index1(key) * 2;
  end;
  return index0(key) * 2;
end;

-- Location functions

function table_count(key: key_t): 0..SLOT_COUNT;
var count: 0..SLOT_COUNT;
begin
  count := 0;
  for s: slot_t do
    if table[s] = key then
      count := count + 1;
    end;
  end;
  return count;
end;

function in_stash(key: key_t): boolean;
begin
  return exists i: stash_index_t do stash[i].visible & stash[i].key = key end;
end;

function in_carry(key: key_t): boolean;
begin
  return carry_valid & carry_key = key;
end;

function probe(item: item_t): boolean;
begin
  return item.kind = ITEM_OTHER | item.kind = ITEM_WATCHED;
end;

procedure clear_item(var item: item_t);
begin
  undefine item;
  item.kind := ITEM_EMPTY;
  item.marked := false;
end;

procedure go_idle();
begin
  undefine walker;
  walker.phase := WALKER_IDLE;
  walker.wait := 0;
  walker.picked := false;
  carry_key := 0;
end;

procedure send_report(status: status_t; key: key_t);
begin
  report.valid := true;
  report.status := status;
  if status = REPORT_SPILLED then
    report.moves := walker.moves;
  else
    undefine report.moves;
  end;
  if status = REPORT_SPILL then
    report.key := key;
  else
    undefine report.key;
  end;
end;

procedure older_answer_left(var item: item_t);
begin
  if item.kind = ITEM_WATCHED then
    assert item.order > 0 "answer order lost";
    item.order := item.order - 1;
  end;
end;

procedure command_touches(var item: item_t);
begin
  if item.kind = ITEM_WATCHED then
    item.expect := EXPECT_EITHER;
  end;
end;

function probes_ahead(): order_t;
var count: order_t;
begin
  count := 0;
  if probe(compare_register) then count := count + 1; end;
  if probe(dispatch) then count := count + 1; end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & probe(request_queue[i]) then count := count + 1; end;
  end;
  if probe(head) then count := count + 1; end;
  if probe(read_stage) then count := count + 1; end;
  return count;
end;

function watched_in_flight(): boolean;
begin
  return compare_stage.kind = ITEM_WATCHED | compare_register.kind = ITEM_WATCHED
       | dispatch.kind = ITEM_WATCHED
       | (exists i: 0..QUEUE_DEPTH - 1 do i < queue_count & request_queue[i].kind = ITEM_WATCHED end)
       | head.kind = ITEM_WATCHED | read_stage.kind = ITEM_WATCHED;
end;

-- The lane takes the offered item on a ready flag two cycles old
function lane_takes(): boolean;
begin
  return compare_register.kind != ITEM_EMPTY & lane_ready_q;
end;

function answers_held(): 0..ANSWER_HOPS;
var count: 0..ANSWER_HOPS;
begin
  count := 0;
  for hop: 1..ANSWER_HOPS do
    if answer_hops[hop] then count := count + 1; end;
  end;
  return count;
end;

function queue_hops_held(): 0..QUEUE_CREDIT_HOPS;
var count: 0..QUEUE_CREDIT_HOPS;
begin
  count := 0;
  for hop: 1..QUEUE_CREDIT_HOPS do
    if queue_credit_hops[hop] then count := count + 1; end;
  end;
  return count;
end;

function return_hops_held(): 0..RETURN_CREDIT_HOPS;
var count: 0..RETURN_CREDIT_HOPS;
begin
  count := 0;
  for hop: 1..RETURN_CREDIT_HOPS do
    if return_credit_hops[hop] then count := count + 1; end;
  end;
  return count;
end;

-- A lookup leaves the head register only with a return credit
function head_may_leave(): boolean;
begin
  return head.kind = ITEM_MARKER
       | (probe(head) & (return_credits > 0 | FAULT = 8));
end;

function compare_stage_moves(): boolean;
begin
  return compare_register.kind = ITEM_EMPTY | lane_takes();
end;

-- Walker decisions

function match_slot_found(): boolean;
begin
  return walker.moves = 0
       & exists choice: 0..3 do table[home_slot(carry_key, choice)] = carry_key end;
end;

function free_slot_found(): boolean;
var base: slot_t;
begin
  if walker.moves = 0 then
    return exists choice: 0..3 do table[home_slot(carry_key, choice)] = 0 end;
  end;
  base := bucket_base(carry_key, walker.alternate);
  return table[base] = 0 | table[base + 1] = 0;
end;

function needs_victim(): boolean;
begin
  return walker.phase = WALKER_CHECK & !walker.picked
       & walker.op != UPDATE_DELETE
       & !match_slot_found() & !free_slot_found();
end;

procedure walker_check();
var found: boolean;
  slot: slot_t;
  spill_now: boolean;
  base: slot_t;
begin
  found := false;

  -- match on the first read only
  if walker.moves = 0 then
    for choice: 0..3 do
      if !found & table[home_slot(carry_key, choice)] = carry_key then
        found := true;
        slot := home_slot(carry_key, choice);
      end;
    end;
  end;

  -- delete
  if walker.op = UPDATE_DELETE then
    if found then
      walker.phase := WALKER_WRITE;
      walker.write_slot := slot;
      walker.write_kind := WRITE_DELETE;
    else
      send_report(REPORT_NOT_FOUND, 0);
      go_idle();
    end;
    return;
  end;

  if found then
    walker.phase := WALKER_WRITE;
    walker.write_slot := slot;
    walker.write_kind := WRITE_REPLACE;
    return;
  end;

  -- free way, lowest slot first
  if walker.moves = 0 then
    for choice: 0..3 do
      if !found & table[home_slot(carry_key, choice)] = 0 then
        found := true;
        slot := home_slot(carry_key, choice);
      end;
    end;
  else
    base := bucket_base(carry_key, walker.alternate);
    for way: 0..1 do
      if !found & table[base + way] = 0 then
        found := true;
        slot := base + way;
      end;
    end;
  end;
  if found then
    walker.phase := WALKER_WRITE;
    walker.write_slot := slot;
    walker.write_kind := WRITE_PLACE;
    return;
  end;

  -- walk step with the victim chosen ahead of this cycle
  assert walker.picked "victim not chosen";
  if walker.moves = 0 then
    walker.write_slot := home_slot(carry_key, walker.pick);
  else
    walker.write_slot := bucket_base(carry_key, walker.alternate) + walker.pick;
  end;
  walker.picked := false;
  undefine walker.pick;
  spill_now := walker.limit_reached | (walker.op = UPDATE_REINSERT & update_abort);
  if walker.op = UPDATE_INSERT & walker.moves = 0 & FAULT != 6 then
    walker.phase := WALKER_RESERVE;
  elsif spill_now then
    send_report(REPORT_SPILL, carry_key);
    walker.phase := WALKER_SPILL_WAIT;
  else
    walker.phase := WALKER_MOVE;
  end;
end;

procedure walker_reserve();
begin
  if walk_refuse then
    send_report(REPORT_REJECTED, 0);
    go_idle();
  elsif walk_grant & walker.limit_reached then
    send_report(REPORT_SPILL, carry_key);
    walker.phase := WALKER_SPILL_WAIT;
  elsif walk_grant then
    walker.phase := WALKER_MOVE;
  end;
end;

-- The entry in hand goes over the victim, which goes into the carry register at the same edge
procedure walker_move();
var victim: key_t;
  slot: slot_t;
begin
  slot := walker.write_slot;
  victim := table[slot];
  assert victim != 0 "move over a free slot";
  table[slot] := carry_key;
  carry_key := victim;
  carry_valid := true;
  undefine walker.write_slot;
  walker.moves := walker.moves + 1;
  walker.limit_reached := walker.moves = WALK_LIMIT;
  walker.alternate := (slot < 4) ? 1 : 0;
  walker.phase := WALKER_CHECK;
end;

procedure walker_write();
begin
  if walker.write_kind = WRITE_DELETE then
    table[walker.write_slot] := 0;
  else
    table[walker.write_slot] := carry_key;
  end;
  carry_valid := false;
  switch walker.write_kind
  case WRITE_PLACE:
    send_report(REPORT_PLACED, 0);
  case WRITE_REPLACE:
    send_report(REPORT_REPLACED, 0);
  case WRITE_DELETE:
    send_report(REPORT_DELETED, 0);
  end;
  go_idle();
end;

-- Initial table: A, B in sub-table 0 bucket 0 and C, D in sub-table 1 bucket 0

ruleset start_watched: 1..KEY_COUNT do
startstate "start"
begin
  for s: slot_t do
    table[s] := 0;
  end;
  table[0] := 1;
  table[1] := 2;
  table[4] := 3;
  table[5] := 4;
  carry_valid := false;
  go_idle();
  undefine report;
  report.valid := false;
  for hop: 1..QUEUE_CREDIT_HOPS do
    queue_credit_hops[hop] := false;
  end;
  return_credits := RETURN_DEPTH;
  lookup_hold := 0;
  for i: 0..QUEUE_DEPTH - 1 do
    clear_item(request_queue[i]);
  end;
  queue_count := 0;
  clear_item(head);
  clear_item(read_stage);
  clear_item(compare_stage);
  clear_item(compare_register);
  clear_item(dispatch);
  queue_credits := QUEUE_CREDITS;
  lane_ready := true;
  lane_ready_q := true;
  for hop: 1..ANSWER_HOPS do
    answer_hops[hop] := false;
  end;
  return_count := 0;
  for hop: 1..RETURN_CREDIT_HOPS do
    return_credit_hops[hop] := false;
  end;
  marker_request := false;
  marker_pending := false;
  marker_stale := false;
  for i: stash_index_t do
    undefine stash[i];
    stash[i].visible := false;
    stash[i].reserved := false;
    stash[i].busy := false;
    stash[i].blocked := false;
  end;
  undefine command;
  command.valid := false;
  budget := COMMAND_BUDGET;
  update_valid := false;
  undefine update_op;
  undefine update_key;
  busy := false;
  running_command := false;
  abort_wait := 0;
  update_abort := false;
  walk_grant := false;
  walk_refuse := false;
  walk_answered := false;
  watched := (FOLLOWED_KEY = 0) ? start_watched : FOLLOWED_KEY;
  for k: key_t do
    present[k] := k >= 1 & k <= 4;
  end;
end;
end;

-- Victim choice, the LFSR in the RTL

ruleset pick: 0..3 do
rule "choose victim"
  needs_victim() & (walker.moves = 0 | pick < 2)
==>
begin
  walker.picked := true;
  walker.pick := pick;
end;
end;

-- One clock cycle

ruleset lookup_input: item_kind_t; command_input: 0..2 * KEY_COUNT; pop: boolean do
rule "cycle"
  !needs_victim()
  & lookup_input != ITEM_MARKER
  & (lookup_input != ITEM_WATCHED | !watched_in_flight())
  & (lookup_input = ITEM_EMPTY | compare_stage.kind = ITEM_EMPTY | compare_stage_moves())
  & (command_input = 0 | (!command.valid & budget > 0))
  & (command_input = 0 | command_input > KEY_COUNT | !present[command_input])
  & (!pop | return_count > 0)
==>
var seen: report_t;
  walker_wants: boolean;
  walker_urgent: boolean;
  walker_granted: boolean;
  lookup_granted: boolean;
  release: boolean;
  take: boolean;
  offered: boolean;
  marker_wanted: boolean;
  marker_carry: boolean;
  marker_alone: boolean;
  moved: boolean;
  loaded: item_t;
  head_open: boolean;
  key_hit: boolean;
  busy_before: boolean;
  running_before: boolean;
  walker_idle: boolean;
  returned: boolean;
  credit_back: boolean;
  wanted: boolean;
  walk_request: boolean;
  walk_pending: boolean;
  walk_allowed: boolean;
  spilled: boolean;
  send_now: boolean;
  entry_found: boolean;
  slot: stash_index_t;
begin
  seen := report;
  undefine report;
  report.valid := false;
  busy_before := busy;
  running_before := running_command;
  walker_idle := walker.phase = WALKER_IDLE;
  returned := queue_credit_hops[QUEUE_CREDIT_HOPS];
  credit_back := return_credit_hops[RETURN_CREDIT_HOPS];
  wanted := command.valid & command.phase != COMMAND_SENT;
  walk_request := walker.phase = WALKER_RESERVE;

  -- arbiter
  walker_wants := walker.phase = WALKER_READ
                | walker.phase = WALKER_MOVE
                | walker.phase = WALKER_WRITE;
  walker_urgent := walker_wants & walker.wait = WAIT_LIMIT;
  lookup_granted := head_may_leave() & lookup_hold = 0 & !walker_urgent;
  walker_granted := walker_wants & !lookup_granted;
  if walker_granted & walker_urgent then
    lookup_hold := HOLD_CYCLES;
  elsif lookup_hold > 0 then
    lookup_hold := lookup_hold - 1;
  end;
  if walker_wants & !walker_granted then
    walker.wait := walker.wait + 1;
  else
    walker.wait := 0;
  end;

  -- lane decisions from this cycle's registers
  offered := compare_register.kind != ITEM_EMPTY;
  take := lane_takes();
  marker_wanted := marker_pending | marker_request;
  if FAULT = 1 & marker_request & dispatch.kind != ITEM_EMPTY then
    dispatch.marked := true;
    marker_wanted := marker_pending;
  end;
  if FAULT = 4 then
    marker_carry := marker_wanted & take;
  else
    marker_carry := marker_pending & !marker_stale & take;
  end;
  marker_alone := marker_wanted & !take & queue_credits > 0;
  if LANE_FIX = 1 then
    marker_alone := marker_alone & !(offered & (marker_request | marker_stale));
  end;

  -- answer registers in the shard and the strip, then the return buffer
  if answer_hops[ANSWER_HOPS] then
    assert return_count < RETURN_DEPTH "return buffer overflow";
    return_count := return_count + 1;
  end;
  for hop: 1..ANSWER_HOPS do
    if hop < ANSWER_HOPS then
      answer_hops[ANSWER_HOPS - hop + 1] := answer_hops[ANSWER_HOPS - hop];
    end;
  end;
  answer_hops[1] := probe(read_stage);

  -- taken answer frees its place, and its credit goes back through the strip
  if pop then
    return_count := return_count - 1;
  end;
  for hop: 1..RETURN_CREDIT_HOPS do
    if hop < RETURN_CREDIT_HOPS then
      return_credit_hops[RETURN_CREDIT_HOPS - hop + 1] := return_credit_hops[RETURN_CREDIT_HOPS - hop];
    end;
  end;
  return_credit_hops[1] := pop;

  -- answer order and result are settled once the read stage is left
  if probe(read_stage) then
    if read_stage.kind = ITEM_WATCHED then
      assert read_stage.order = 0 "answer out of order";
      key_hit := read_stage.hit | read_stage.stash_hit;
      assert !(read_stage.expect = EXPECT_HIT & !key_hit) "lookup missed a present key";
      assert !(read_stage.expect = EXPECT_MISS & key_hit) "lookup hit an absent key";
    end;
    older_answer_left(head);
    for i: 0..QUEUE_DEPTH - 1 do
      if i < queue_count then
        older_answer_left(request_queue[i]);
      end;
    end;
    older_answer_left(dispatch);
    older_answer_left(compare_register);
    older_answer_left(compare_stage);
  end;

  -- read stage, carry compared in the cycle the read address is presented
  release := lookup_granted & head.marked;
  clear_item(read_stage);
  if lookup_granted & probe(head) then
    read_stage := head;
    if head.kind = ITEM_WATCHED then
      read_stage.hit := exists choice: 0..3 do table[home_slot(watched, choice)] = watched end;
      if FAULT = 5 then
        read_stage.hit := read_stage.hit | head.early_carry_hit;
      elsif FAULT != 3 then
        read_stage.hit := read_stage.hit | in_carry(watched);
      end;
    end;
    read_stage.marked := false;
    if return_credits > 0 then
      return_credits := return_credits - 1;
    end;
  end;
  if release then
    assert walker.phase = WALKER_SPILL_WAIT "marker without a spill";
    carry_valid := false;
    send_report(REPORT_SPILLED, 0);
    go_idle();
  end;
  for hop: 1..QUEUE_CREDIT_HOPS do
    if hop < QUEUE_CREDIT_HOPS then
      queue_credit_hops[QUEUE_CREDIT_HOPS - hop + 1] := queue_credit_hops[QUEUE_CREDIT_HOPS - hop];
    end;
  end;
  queue_credit_hops[1] := lookup_granted;
  if credit_back then
    assert return_credits < RETURN_DEPTH "return credit duplicated";
    return_credits := return_credits + 1;
  end;

  -- walker
  if walker_granted then
    switch walker.phase
    case WALKER_READ:
      walker.phase := WALKER_CHECK;
    case WALKER_MOVE:
      walker_move();
    case WALKER_WRITE:
      walker_write();
    end;
  elsif walker.phase = WALKER_CHECK then
    walker_check();
  elsif walker.phase = WALKER_RESERVE then
    walker_reserve();
  end;

  -- update accepted by an idle walker
  if update_valid & walker_idle then
    assert walker.phase = WALKER_IDLE "update while the walker is busy";
    walker.phase := WALKER_READ;
    walker.op := update_op;
    walker.moves := 0;
    walker.limit_reached := WALK_LIMIT = 0;
    walker.picked := false;
    walker.wait := 0;
    carry_key := update_key;
    carry_valid := false;
    update_valid := false;
    undefine update_op;
    undefine update_key;
  end;

  -- request queue and head register
  head_open := head.kind = ITEM_EMPTY | lookup_granted;
  if head_open then
    if queue_count > 0 then
      head := request_queue[0];
      for i: 0..QUEUE_DEPTH - 1 do
        if i + 1 < QUEUE_DEPTH then
          request_queue[i] := request_queue[i + 1];
        end;
      end;
      clear_item(request_queue[QUEUE_DEPTH - 1]);
      queue_count := queue_count - 1;
    elsif dispatch.kind != ITEM_EMPTY then
      head := dispatch;
      clear_item(dispatch);
    else
      clear_item(head);
    end;
    if FAULT = 5 & head.kind = ITEM_WATCHED then
      head.early_carry_hit := in_carry(watched);
    end;
  end;
  if dispatch.kind != ITEM_EMPTY then
    assert queue_count < QUEUE_DEPTH "request queue overflow";
    request_queue[queue_count] := dispatch;
    queue_count := queue_count + 1;
    clear_item(dispatch);
  end;

  -- dispatch register
  if take then
    assert queue_credits > 0 "item taken without a queue credit";
    dispatch := compare_register;
    dispatch.marked := marker_carry;
  elsif marker_alone then
    clear_item(dispatch);
    dispatch.kind := ITEM_MARKER;
    dispatch.marked := true;
  end;
  queue_credits := queue_credits - ((take | marker_alone) ? 1 : 0) + (returned ? 1 : 0);
  lane_ready_q := lane_ready;
  lane_ready := queue_credits > 1;
  marker_pending := marker_wanted & !(marker_carry | marker_alone);
  marker_stale := offered & !take & (marker_request | marker_stale);

  -- compare register loads the stash result with the item
  moved := !offered | take;
  if moved then
    loaded := compare_stage;
    if compare_stage.kind = ITEM_WATCHED then
      loaded.stash_hit := in_stash(watched);
    end;
    compare_register := loaded;
    clear_item(compare_stage);
  end;

  -- walk reservation, answered one cycle after the request
  walk_pending := walk_request & !walk_answered;
  walk_allowed := exists i: stash_index_t do !stash[i].reserved & !stash[i].visible end;
  walk_grant := walk_pending & walk_allowed;
  walk_refuse := walk_pending & !walk_allowed;
  walk_answered := (walk_answered | walk_pending) & walk_request;
  if walk_grant then
    entry_found := false;
    for i: stash_index_t do
      if !entry_found & !stash[i].reserved & !stash[i].visible then
        entry_found := true;
        stash[i].reserved := true;
        undefine stash[i].key;
      end;
    end;
  end;

  -- report from the shard
  spilled := false;
  if seen.valid then
    if seen.status = REPORT_SPILL then
      entry_found := false;
      for i: stash_index_t do
        if stash[i].reserved | (stash[i].visible & stash[i].busy) then
          assert !entry_found "spill into two stash entries";
          entry_found := true;
          stash[i].reserved := false;
          stash[i].visible := true;
          stash[i].key := seen.key;
        end;
      end;
      assert entry_found "spill without a reserved stash entry";
      spilled := true;
    else
      assert busy "report without an update";
      busy := false;
      for i: stash_index_t do
        stash[i].reserved := false;
      end;
      if !running_command then
        assert seen.status = REPORT_PLACED | seen.status = REPORT_REPLACED | seen.status = REPORT_SPILLED
          "unexpected re-insert report";
        for i: stash_index_t do
          if stash[i].visible & stash[i].busy then
            stash[i].busy := false;
            if seen.status = REPORT_SPILLED then
              stash[i].blocked := seen.moves = WALK_LIMIT;
            else
              undefine stash[i].key;
              stash[i].visible := false;
              stash[i].blocked := false;
            end;
          end;
        end;
      else
        assert command.valid & command.phase = COMMAND_SENT "report without a command";
        switch seen.status
        case REPORT_PLACED, REPORT_REPLACED, REPORT_SPILLED:
          assert command.op = UPDATE_INSERT "insert report for a delete";
          present[command.key] := true;
        case REPORT_DELETED:
          assert command.op = UPDATE_DELETE "delete report for an insert";
          present[command.key] := false;
          for i: stash_index_t do
            stash[i].blocked := false;
          end;
        case REPORT_NOT_FOUND:
          assert command.op = UPDATE_DELETE & !present[command.key] "delete missed a present key";
        case REPORT_REJECTED:
          assert command.op = UPDATE_INSERT & !present[command.key] "wrong reject";
        end;
        running_command := false;
        undefine command;
        command.valid := false;
      end;
    end;
  end;

  -- stash write and marker request
  marker_request := false;
  if spilled then
    if FAULT = 2 then
      carry_valid := false;
      send_report(REPORT_SPILLED, 0);
      go_idle();
    else
      marker_request := true;
    end;
  end;

  -- abort a re-insert after a command has waited ABORT_DELAY cycles
  update_abort := wanted & busy_before & !running_before & abort_wait = ABORT_DELAY;
  if !wanted | !busy_before | running_before then
    abort_wait := 0;
  elsif abort_wait != ABORT_DELAY then
    abort_wait := abort_wait + 1;
  end;

  -- command issue: start, stash compare, then answer from the stash or send to the shard
  send_now := false;
  if command.valid & command.phase = COMMAND_WAITING & (!busy_before | (FAULT = 7 & !running_before)) then
    command.phase := COMMAND_COMPARE;
  elsif command.valid & command.phase = COMMAND_COMPARE then
    command.match := in_stash(command.key);
    command.phase := COMMAND_DECIDE;
  elsif command.valid & command.phase = COMMAND_DECIDE then
    if command.match then
      for i: stash_index_t do
        if stash[i].visible & stash[i].key = command.key & command.op = UPDATE_DELETE then
          undefine stash[i];
          stash[i].visible := false;
          stash[i].reserved := false;
          stash[i].busy := false;
          stash[i].blocked := false;
        end;
      end;
      present[command.key] := command.op = UPDATE_INSERT;
      undefine command;
      command.valid := false;
    elsif !update_valid then
      send_now := true;
      update_valid := true;
      update_op := command.op;
      update_key := command.key;
      busy := true;
      running_command := true;
      command.phase := COMMAND_SENT;
      undefine command.match;
    else
      command.match := in_stash(command.key);
    end;
  end;

  -- background re-insert of the oldest entry
  if !busy_before & !busy & !wanted & !update_valid & !send_now then
    entry_found := false;
    for i: stash_index_t do
      if !entry_found & stash[i].visible & !stash[i].busy & !stash[i].blocked then
        entry_found := true;
        stash[i].busy := true;
        update_valid := true;
        update_op := UPDATE_REINSERT;
        update_key := stash[i].key;
        busy := true;
        running_command := false;
      end;
    end;
  end;

  -- lookup request enters the stash compare stage
  if lookup_input != ITEM_EMPTY then
    assert compare_stage.kind = ITEM_EMPTY "compare stage overrun";
    compare_stage.kind := lookup_input;
    compare_stage.marked := false;
    if lookup_input = ITEM_WATCHED then
      compare_stage.order := probes_ahead();
      compare_stage.stash_hit := false;
      if command.valid & command.key = watched then
        compare_stage.expect := EXPECT_EITHER;
      elsif present[watched] then
        compare_stage.expect := EXPECT_HIT;
      else
        compare_stage.expect := EXPECT_MISS;
      end;
    end;
  end;

  -- command accepted
  if command_input != 0 then
    command.valid := true;
    command.phase := COMMAND_WAITING;
    undefine command.match;
    if command_input <= KEY_COUNT then
      command.op := UPDATE_INSERT;
      command.key := command_input;
    else
      command.op := UPDATE_DELETE;
      command.key := command_input - KEY_COUNT;
    end;
    budget := budget - 1;
    if command.key = watched then
      command_touches(compare_stage);
      command_touches(compare_register);
      command_touches(dispatch);
      for i: 0..QUEUE_DEPTH - 1 do
        if i < queue_count then
          command_touches(request_queue[i]);
        end;
      end;
      command_touches(head);
      command_touches(read_stage);
    end;
  end;
end;
end;

-- Ownership

invariant "every entry sits in one of its own buckets"
  forall s: slot_t do
    table[s] = 0
    | exists choice: 0..3 do home_slot(table[s], choice) = s end
  end;

invariant "carry entry is out of the table"
  !carry_valid | table_count(carry_key) = 0;

invariant "a key is in the table at most once"
  forall k: 1..KEY_COUNT do table_count(k) <= 1 end;

invariant "table and stash exclusive outside a re-insert"
  forall k: 1..KEY_COUNT do
    table_count(k) = 0 | !in_stash(k)
    | exists i: stash_index_t do stash[i].visible & stash[i].busy & stash[i].key = k end
  end;

invariant "carry and stash overlap only before the release"
  forall k: 1..KEY_COUNT do
    !in_carry(k) | !in_stash(k) | walker.phase = WALKER_SPILL_WAIT
  end;

invariant "present key is held somewhere"
  forall k: 1..KEY_COUNT do
    !present[k] | (command.valid & command.key = k)
    | table_count(k) > 0 | in_carry(k) | in_stash(k)
  end;

invariant "absent key is held nowhere"
  forall k: 1..KEY_COUNT do
    present[k] | (command.valid & command.key = k)
    | (table_count(k) = 0 & !in_carry(k) & !in_stash(k))
  end;

invariant "queue credits match the items in flight"
  queue_credits + (dispatch.kind != ITEM_EMPTY ? 1 : 0) + queue_count
  + (head.kind != ITEM_EMPTY ? 1 : 0) + queue_hops_held() = QUEUE_CREDITS;

invariant "return credits match the answers in flight"
  return_credits + (probe(read_stage) ? 1 : 0) + answers_held() + return_count
  + return_hops_held() = RETURN_DEPTH;

invariant "no stash check of a command while a re-insert runs"
  !(command.valid & (command.phase = COMMAND_COMPARE | command.phase = COMMAND_DECIDE))
  | (!(busy & !running_command) & forall i: stash_index_t do !stash[i].busy end);

invariant "reservation only for a waiting walk"
  forall i: stash_index_t do
    !stash[i].reserved | walker.phase = WALKER_RESERVE | walker.phase = WALKER_CHECK
    | walker.phase = WALKER_MOVE | walker.phase = WALKER_WRITE | walker.phase = WALKER_SPILL_WAIT
    | (report.valid & report.status = REPORT_PLACED)
  end;

-- Deadlock freedom

liveness "tile drains"
  LIVENESS_RUN = 0
  | compare_stage.kind = ITEM_EMPTY & compare_register.kind = ITEM_EMPTY
  & dispatch.kind = ITEM_EMPTY & queue_count = 0
  & head.kind = ITEM_EMPTY & read_stage.kind = ITEM_EMPTY
  & return_count = 0 & answers_held() = 0 & walker.phase = WALKER_IDLE
  & !command.valid & !busy & !update_valid & !marker_pending & !marker_request & !report.valid;

-- Coverage

cover "spill report" report.valid & report.status = REPORT_SPILL;
cover "watched key read from the carry register" in_carry(watched) & head.kind = ITEM_WATCHED;
cover "carry released by a marked lookup" walker.phase = WALKER_SPILL_WAIT & head.marked & probe(head);
cover "carry released by a marker alone" walker.phase = WALKER_SPILL_WAIT & head.marked & head.kind = ITEM_MARKER;
cover "marker held back from a stale item" marker_pending & marker_stale & lane_takes();
cover "stale item waits for a queue credit" marker_stale & queue_credits = 0;
cover "queue full behind a return stall" queue_count = QUEUE_DEPTH & probe(head) & return_credits = 0;
cover "walker served while a lookup waits for a return credit"
  probe(head) & return_credits = 0 & (walker.phase = WALKER_MOVE | walker.phase = WALKER_WRITE);
cover "re-insert aborted" busy & !running_command & walker.phase = WALKER_SPILL_WAIT & update_abort;
cover "re-insert placed" report.valid & report.status = REPORT_PLACED & busy & !running_command;
cover "re-insert blocked" exists i: stash_index_t do stash[i].blocked end;
cover "second move into a free way" walker.phase = WALKER_WRITE & walker.write_kind = WRITE_PLACE
  & walker.moves = 1;
cover "walker served after waiting" walker.wait = WAIT_LIMIT & head.kind != ITEM_EMPTY;

-- With one return place the lookup that made the walker wait gets its credit
-- back in the cycle the hold ends, so the hold never meets a lookup that could
-- leave. These two are judged in the run with two return places.
cover "lookup held after an urgent walker grant"
  RETURN_DEPTH = 1 | lookup_hold > 0 & head_may_leave();
cover "walker served while lookups are held"
  RETURN_DEPTH = 1 | lookup_hold > 0 & walker.phase = WALKER_MOVE & head_may_leave();
