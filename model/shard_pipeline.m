-- Shard lookup pipeline, walker and stash hand-off

const
  KEY_COUNT: 5;
  SLOT_COUNT: 8;
  STASH_ENTRIES: 1;
  WALK_LIMIT: 2;
  WAIT_LIMIT: 2;
  QUEUE_DEPTH: 2;
  CREDITS: QUEUE_DEPTH + 1;
  COMMAND_BUDGET: 2;
  MAX_ORDER: QUEUE_DEPTH + 5;

  -- Fault switch, 0 in the delivered model. The Makefile edits it to check
  -- that a broken rule is caught: 1 marks the item already in the dispatch
  -- register, 2 releases the carry at the spill report, 3 drops the carry
  -- compare, 5 makes the carry compare when an item enters the head register
  -- instead of in its read cycle. Variant 4 marks the item that compares the
  -- stash in the cycle of the stash write, the earliest legal choice, and
  -- must pass.
  FAULT: 0;

type
  key_t: 0..KEY_COUNT;
  slot_t: 0..SLOT_COUNT - 1;
  stash_index_t: 0..STASH_ENTRIES - 1;
  moves_t: 0..WALK_LIMIT;
  wait_t: 0..WAIT_LIMIT;
  credit_t: 0..CREDITS;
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
  phase_t: enum { WALKER_IDLE, WALKER_READ_HOME, WALKER_CHOOSE_HOME,
                  WALKER_READ_ALTERNATE, WALKER_CHOOSE_ALTERNATE,
                  WALKER_WRITE, WALKER_WAIT_RELEASE };
  write_kind_t: enum { WRITE_PLACE, WRITE_REPLACE, WRITE_DELETE, WRITE_MOVE, WRITE_ORIGIN };
  status_t: enum { REPORT_PLACED, REPORT_REPLACED, REPORT_DELETED, REPORT_NOT_FOUND,
                   REPORT_REJECTED, REPORT_SPILL, REPORT_SPILLED };

  walker_t: record
    phase: phase_t;
    op: update_op_t;
    key: key_t;
    may_walk: boolean;
    moves: moves_t;
    motion: key_t;
    has_origin: boolean;
    origin: slot_t;
    from_slot: slot_t;
    continuing: boolean;
    write_slot: slot_t;
    write_key: key_t;
    write_kind: write_kind_t;
    wait: wait_t;
  end;

  report_t: record
    valid: boolean;
    status: status_t;
    key: key_t;
  end;

  stash_entry_t: record
    valid: boolean;
    key: key_t;
    reserved: boolean;
    failed: boolean;
  end;

  command_t: record
    valid: boolean;
    started: boolean;
    op: update_op_t;
    key: key_t;
    slot: stash_index_t;
    reserved: boolean;
  end;

var
  -- shard
  table: array [slot_t] of key_t;
  carry: key_t;
  walker: walker_t;
  report: report_t;
  answer_credit: boolean;
  request_queue: array [0..QUEUE_DEPTH - 1] of item_t;
  queue_count: 0..QUEUE_DEPTH;
  head: item_t;
  compare_stage: item_t;
  answer_stage: item_t;

  -- top
  request_stage: item_t;
  dispatch: item_t;
  credits: credit_t;
  stash: array [stash_index_t] of stash_entry_t;
  marker_pending: boolean;
  command: command_t;
  budget: budget_t;
  update_outstanding: boolean;
  reinsert_active: boolean;
  reinsert_slot: stash_index_t;
  reinsert_aborted: boolean;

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

function alternate_base(key: key_t; slot: slot_t): slot_t;
begin
  if slot < 4 then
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
  return exists i: stash_index_t do stash[i].valid & stash[i].key = key end;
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
end;

procedure send_report(status: status_t; key: key_t);
begin
  report.valid := true;
  report.status := status;
  if status = REPORT_SPILL then
    report.key := key;
  else
    undefine report.key;
  end;
end;

procedure older_answer_left(var item: item_t);
begin
  if probe(item) then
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

function probes_in_flight(): order_t;
var count: order_t;
begin
  count := 0;
  if probe(dispatch) then count := count + 1; end;
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_count & probe(request_queue[i]) then count := count + 1; end;
  end;
  if probe(head) then count := count + 1; end;
  if probe(compare_stage) then count := count + 1; end;
  if probe(answer_stage) then count := count + 1; end;
  return count;
end;

function watched_in_flight(): boolean;
begin
  return request_stage.kind = ITEM_WATCHED | dispatch.kind = ITEM_WATCHED
       | (exists i: 0..QUEUE_DEPTH - 1 do i < queue_count & request_queue[i].kind = ITEM_WATCHED end)
       | head.kind = ITEM_WATCHED | compare_stage.kind = ITEM_WATCHED
       | answer_stage.kind = ITEM_WATCHED;
end;

-- Walker steps

procedure spill(key: key_t);
begin
  carry := key;
  send_report(REPORT_SPILL, key);
  walker.phase := WALKER_WAIT_RELEASE;
  walker.wait := 0;
end;

procedure continue_walk();
begin
  if walker.moves = WALK_LIMIT then
    spill(carry);
  else
    walker.motion := carry;
    walker.phase := WALKER_READ_ALTERNATE;
  end;
end;

procedure start_write(slot: slot_t; key: key_t; kind: write_kind_t);
begin
  walker.phase := WALKER_WRITE;
  walker.write_slot := slot;
  walker.write_key := key;
  walker.write_kind := kind;
end;

procedure walker_read_home();
var found: boolean;
  free: boolean;
  slot: slot_t;
begin
  found := false;
  free := false;
  for choice: 0..3 do
    if !found & table[home_slot(walker.key, choice)] = walker.key then
      found := true;
      slot := home_slot(walker.key, choice);
    end;
  end;

  -- delete
  if walker.op = UPDATE_DELETE then
    if found then
      start_write(slot, 0, WRITE_DELETE);
    else
      send_report(REPORT_NOT_FOUND, 0);
      go_idle();
    end;
    return;
  end;

  -- insert or re-insert
  if found then
    assert walker.op = UPDATE_INSERT "re-insert of a key already in the table";
    start_write(slot, walker.key, WRITE_REPLACE);
    return;
  end;
  for choice: 0..3 do
    if !free & table[home_slot(walker.key, choice)] = 0 then
      free := true;
      slot := home_slot(walker.key, choice);
    end;
  end;
  if free then
    start_write(slot, walker.key, WRITE_PLACE);
  elsif !walker.may_walk then
    send_report(REPORT_REJECTED, 0);
    go_idle();
  elsif WALK_LIMIT = 0 then
    spill(walker.key);
  else
    walker.phase := WALKER_CHOOSE_HOME;
  end;
end;

procedure walker_read_alternate();
var base: slot_t;
begin
  base := alternate_base(walker.motion, walker.from_slot);
  if table[base] = 0 then
    start_write(base, walker.motion, WRITE_MOVE);
  elsif table[base + 1] = 0 then
    start_write(base + 1, walker.motion, WRITE_MOVE);
  else
    walker.write_slot := base;
    walker.phase := WALKER_CHOOSE_ALTERNATE;
  end;
end;

procedure walker_write();
var old: key_t;
  slot: slot_t;
begin
  slot := walker.write_slot;
  old := table[slot];
  table[slot] := walker.write_key;

  switch walker.write_kind
  case WRITE_PLACE:
    send_report(REPORT_PLACED, 0);
    go_idle();
  case WRITE_REPLACE:
    send_report(REPORT_REPLACED, 0);
    go_idle();
  case WRITE_DELETE:
    send_report(REPORT_DELETED, 0);
    go_idle();
  case WRITE_MOVE:
    -- the carry changes in the same cycle as the write
    carry := old;
    walker.from_slot := slot;
    walker.moves := walker.moves + 1;
    walker.continuing := old != 0;
    if walker.has_origin then
      walker.phase := WALKER_WRITE;
      walker.write_kind := WRITE_ORIGIN;
      walker.write_key := walker.key;
      walker.write_slot := walker.origin;
    elsif walker.continuing then
      continue_walk();
    else
      send_report(REPORT_PLACED, 0);
      go_idle();
    end;
  case WRITE_ORIGIN:
    walker.has_origin := false;
    if walker.continuing then
      continue_walk();
    else
      send_report(REPORT_PLACED, 0);
      go_idle();
    end;
  end;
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
  carry := 0;
  go_idle();
  undefine report;
  report.valid := false;
  answer_credit := false;
  for i: 0..QUEUE_DEPTH - 1 do
    clear_item(request_queue[i]);
  end;
  queue_count := 0;
  clear_item(head);
  clear_item(compare_stage);
  clear_item(answer_stage);
  clear_item(request_stage);
  clear_item(dispatch);
  credits := CREDITS;
  for i: stash_index_t do
    undefine stash[i];
    stash[i].valid := false;
    stash[i].reserved := false;
    stash[i].failed := false;
  end;
  marker_pending := false;
  undefine command;
  command.valid := false;
  budget := COMMAND_BUDGET;
  update_outstanding := false;
  reinsert_active := false;
  undefine reinsert_slot;
  reinsert_aborted := false;
  watched := start_watched;
  for k: key_t do
    present[k] := k >= 1 & k <= 4;
  end;
end;
end;

-- Victim choice, the LFSR in the RTL

ruleset choice: 0..3 do
rule "choose home victim"
  walker.phase = WALKER_CHOOSE_HOME
==>
begin
  walker.origin := home_slot(walker.key, choice);
  walker.from_slot := walker.origin;
  walker.has_origin := true;
  walker.motion := table[walker.origin];
  walker.phase := WALKER_READ_ALTERNATE;
end;
end;

ruleset way: 0..1 do
rule "choose alternate victim"
  walker.phase = WALKER_CHOOSE_ALTERNATE
==>
begin
  start_write(walker.write_slot + way, walker.motion, WRITE_MOVE);
end;
end;

-- One clock cycle

ruleset lookup_input: item_kind_t; command_input: 0..2 * KEY_COUNT do
rule "cycle"
  walker.phase != WALKER_CHOOSE_HOME
  & walker.phase != WALKER_CHOOSE_ALTERNATE
  & lookup_input != ITEM_MARKER
  & (lookup_input != ITEM_WATCHED | !watched_in_flight())
  & (lookup_input = ITEM_EMPTY | request_stage.kind = ITEM_EMPTY | credits > 0)
  & (command_input = 0 | (!command.valid & budget > 0))
  & (command_input = 0 | command_input > KEY_COUNT | !present[command_input])
==>
var seen: report_t;
  abort: boolean;
  walker_wants: boolean;
  walker_granted: boolean;
  lookup_granted: boolean;
  head_leaves: boolean;
  release: boolean;
  moving: item_t;
  dispatched: item_t;
  returned: boolean;
  taken: boolean;
  key_hit: boolean;
  written: boolean;
  marked_now: boolean;
  old_dispatch_place: 0..2;
  free_slot: boolean;
  slot: stash_index_t;
begin
  seen := report;
  undefine report;
  report.valid := false;
  returned := answer_credit;
  abort := command.valid & !command.started & reinsert_active;
  if abort then
    reinsert_aborted := true;
  end;

  -- answer leaves the shard
  if probe(answer_stage) then
    assert answer_stage.order = 0 "answer out of order";
    if answer_stage.kind = ITEM_WATCHED then
      key_hit := answer_stage.hit | answer_stage.stash_hit;
      assert !(answer_stage.expect = EXPECT_HIT & !key_hit) "lookup missed a present key";
      assert !(answer_stage.expect = EXPECT_MISS & key_hit) "lookup hit an absent key";
    end;
    older_answer_left(compare_stage);
    older_answer_left(head);
    for i: 0..QUEUE_DEPTH - 1 do
      if i < queue_count then
        older_answer_left(request_queue[i]);
      end;
    end;
    older_answer_left(dispatch);
    older_answer_left(request_stage);
  end;
  answer_stage := compare_stage;

  -- re-insert ends at the next move when a command waits
  if walker.phase = WALKER_READ_ALTERNATE & abort then
    if walker.has_origin then
      spill(walker.key);
    else
      spill(carry);
    end;
  end;

  -- arbiter
  walker_wants := walker.phase = WALKER_READ_HOME
                | walker.phase = WALKER_READ_ALTERNATE
                | walker.phase = WALKER_WRITE;
  lookup_granted := probe(head) & !(walker_wants & walker.wait = WAIT_LIMIT);
  walker_granted := walker_wants & !lookup_granted;
  if walker_wants & !walker_granted then
    walker.wait := walker.wait + 1;
  elsif walker_wants then
    walker.wait := 0;
  end;

  -- read stage
  head_leaves := lookup_granted | head.kind = ITEM_MARKER;
  release := head_leaves & head.marked;
  clear_item(compare_stage);
  if lookup_granted then
    compare_stage := head;
    if head.kind = ITEM_WATCHED then
      compare_stage.hit := exists choice: 0..3 do table[home_slot(watched, choice)] = watched end;
      if FAULT = 5 then
        compare_stage.hit := compare_stage.hit | head.early_carry_hit;
      elsif FAULT != 3 then
        compare_stage.hit := compare_stage.hit | carry = watched;
      end;
    end;
    compare_stage.marked := false;
  end;
  if release then
    assert walker.phase = WALKER_WAIT_RELEASE "marker without a spill";
    carry := 0;
    send_report(REPORT_SPILLED, 0);
    go_idle();
  end;
  answer_credit := head_leaves;

  -- walker memory operation
  if walker_granted then
    switch walker.phase
    case WALKER_READ_HOME:
      walker_read_home();
    case WALKER_READ_ALTERNATE:
      walker_read_alternate();
    case WALKER_WRITE:
      walker_write();
    end;
  end;

  -- request queue and head register
  old_dispatch_place := 0;
  if head_leaves | head.kind = ITEM_EMPTY then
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
      old_dispatch_place := 1;
    else
      clear_item(head);
    end;
    if FAULT = 5 & head.kind = ITEM_WATCHED then
      head.early_carry_hit := carry = watched;
    end;
  end;
  if dispatch.kind != ITEM_EMPTY then
    assert queue_count < QUEUE_DEPTH "request queue overflow";
    request_queue[queue_count] := dispatch;
    queue_count := queue_count + 1;
    clear_item(dispatch);
    old_dispatch_place := 2;
  end;

  -- stash compare and dispatch
  taken := false;
  marked_now := false;
  if request_stage.kind != ITEM_EMPTY & credits > 0 then
    dispatch := request_stage;
    if request_stage.kind = ITEM_WATCHED then
      dispatch.stash_hit := in_stash(watched);
    end;
    clear_item(request_stage);
    taken := true;
  elsif marker_pending & credits > 0 then
    clear_item(dispatch);
    dispatch.kind := ITEM_MARKER;
    taken := true;
  end;
  if taken & marker_pending then
    dispatch.marked := true;
    marker_pending := false;
  end;
  credits := credits - (taken ? 1 : 0) + (returned ? 1 : 0);

  -- report from the shard
  written := false;
  if seen.valid then
    switch seen.status
    case REPORT_SPILL:
      if reinsert_active then
        slot := reinsert_slot;
      else
        assert command.reserved "spill without a reserved stash entry";
        slot := command.slot;
      end;
      stash[slot].valid := true;
      stash[slot].key := seen.key;
      written := true;
    else
      update_outstanding := false;
      if reinsert_active then
        assert seen.status = REPORT_PLACED | seen.status = REPORT_SPILLED "unexpected re-insert report";
        if seen.status = REPORT_PLACED then
          undefine stash[reinsert_slot];
          stash[reinsert_slot].valid := false;
          stash[reinsert_slot].reserved := false;
          stash[reinsert_slot].failed := false;
        else
          stash[reinsert_slot].failed := !reinsert_aborted;
        end;
        reinsert_active := false;
        reinsert_aborted := false;
        undefine reinsert_slot;
      else
        assert command.valid & command.started "report without an update";
        switch seen.status
        case REPORT_PLACED, REPORT_REPLACED, REPORT_SPILLED:
          assert command.op = UPDATE_INSERT "insert report for a delete";
          present[command.key] := true;
        case REPORT_DELETED:
          assert command.op = UPDATE_DELETE "delete report for an insert";
          present[command.key] := false;
          for i: stash_index_t do
            stash[i].failed := false;
          end;
        case REPORT_NOT_FOUND:
          assert !present[command.key] "delete missed a present key";
        case REPORT_REJECTED:
          assert !command.reserved & !present[command.key] "wrong reject";
        end;
        if command.reserved then
          stash[command.slot].reserved := false;
        end;
        undefine command;
        command.valid := false;
      end;
    end;
  end;

  -- marker placement
  if written then
    if FAULT = 1 & old_dispatch_place = 1 then
      head.marked := true;
    elsif FAULT = 1 & old_dispatch_place = 2 then
      request_queue[queue_count - 1].marked := true;
    elsif FAULT = 4 & taken then
      dispatch.marked := true;
    elsif FAULT = 2 then
      carry := 0;
      send_report(REPORT_SPILLED, 0);
      go_idle();
    else
      marker_pending := true;
    end;
  end;

  -- command start and stash check
  if command.valid & !command.started & !update_outstanding & !seen.valid then
    if in_stash(command.key) then
      for i: stash_index_t do
        if stash[i].valid & stash[i].key = command.key then
          if command.op = UPDATE_DELETE then
            undefine stash[i];
            stash[i].valid := false;
            stash[i].reserved := false;
            stash[i].failed := false;
          end;
        end;
      end;
      present[command.key] := command.op = UPDATE_INSERT;
      undefine command;
      command.valid := false;
    else
      command.started := true;
      command.reserved := false;
      if command.op = UPDATE_INSERT then
        free_slot := false;
        for i: stash_index_t do
          if !free_slot & !stash[i].valid & !stash[i].reserved then
            free_slot := true;
            command.slot := i;
          end;
        end;
        if free_slot then
          stash[command.slot].reserved := true;
          command.reserved := true;
        end;
      end;
      assert walker.phase = WALKER_IDLE "update while the walker is busy";
      walker.phase := WALKER_READ_HOME;
      walker.op := command.op;
      walker.key := command.key;
      walker.may_walk := command.reserved;
      walker.moves := 0;
      walker.has_origin := false;
      walker.wait := 0;
      update_outstanding := true;
    end;

  -- background re-insert of the oldest entry
  elsif !command.valid & !update_outstanding & !seen.valid & !marker_pending then
    for i: stash_index_t do
      if !reinsert_active & stash[i].valid & !stash[i].failed & !stash[i].reserved then
        reinsert_active := true;
        reinsert_slot := i;
        reinsert_aborted := false;
        assert walker.phase = WALKER_IDLE "re-insert while the walker is busy";
        walker.phase := WALKER_READ_HOME;
        walker.op := UPDATE_REINSERT;
        walker.key := stash[i].key;
        walker.may_walk := true;
        walker.moves := 0;
        walker.has_origin := false;
        walker.wait := 0;
        update_outstanding := true;
      end;
    end;
  end;

  -- lookup request accepted
  if lookup_input != ITEM_EMPTY then
    assert request_stage.kind = ITEM_EMPTY "request stage overrun";
    request_stage.kind := lookup_input;
    request_stage.marked := false;
    request_stage.order := probes_in_flight();
    if lookup_input = ITEM_WATCHED then
      request_stage.stash_hit := false;
      if command.valid & command.key = watched then
        request_stage.expect := EXPECT_EITHER;
      elsif present[watched] then
        request_stage.expect := EXPECT_HIT;
      else
        request_stage.expect := EXPECT_MISS;
      end;
    end;
  end;

  -- command accepted
  if command_input != 0 then
    command.valid := true;
    command.started := false;
    command.reserved := false;
    if command_input <= KEY_COUNT then
      command.op := UPDATE_INSERT;
      command.key := command_input;
    else
      command.op := UPDATE_DELETE;
      command.key := command_input - KEY_COUNT;
    end;
    budget := budget - 1;
    if command.key = watched then
      command_touches(request_stage);
      command_touches(dispatch);
      for i: 0..QUEUE_DEPTH - 1 do
        if i < queue_count then
          command_touches(request_queue[i]);
        end;
      end;
      command_touches(head);
      command_touches(compare_stage);
      command_touches(answer_stage);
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
  carry = 0 | table_count(carry) = 0;

invariant "one copy in the table outside a first move"
  forall k: 1..KEY_COUNT do
    table_count(k) <= 1
    | (table_count(k) = 2 & walker.phase = WALKER_WRITE & walker.has_origin
       & walker.write_kind = WRITE_ORIGIN & table[walker.origin] = k)
  end;

invariant "table and stash exclusive outside a re-insert"
  forall k: 1..KEY_COUNT do
    table_count(k) = 0 | !in_stash(k)
    | (reinsert_active & stash[reinsert_slot].valid & stash[reinsert_slot].key = k)
  end;

invariant "one stash entry per key"
  forall i: stash_index_t do forall j: stash_index_t do
    i = j | !stash[i].valid | !stash[j].valid | stash[i].key != stash[j].key
  end end;

invariant "present key is held somewhere"
  forall k: 1..KEY_COUNT do
    !present[k] | (command.valid & command.key = k)
    | table_count(k) > 0 | carry = k | in_stash(k)
  end;

invariant "absent key is held nowhere"
  forall k: 1..KEY_COUNT do
    present[k] | (command.valid & command.key = k)
    | (table_count(k) = 0 & carry != k & !in_stash(k))
  end;

invariant "credits match the items in flight"
  credits + (dispatch.kind != ITEM_EMPTY ? 1 : 0) + queue_count
  + (head.kind != ITEM_EMPTY ? 1 : 0) + (answer_credit ? 1 : 0) = CREDITS;

-- Deadlock freedom

liveness "tile drains"
  request_stage.kind = ITEM_EMPTY & dispatch.kind = ITEM_EMPTY & queue_count = 0
  & head.kind = ITEM_EMPTY & compare_stage.kind = ITEM_EMPTY
  & answer_stage.kind = ITEM_EMPTY & walker.phase = WALKER_IDLE
  & !command.valid & !update_outstanding & !marker_pending & !report.valid;

-- Coverage

cover "spill report" report.valid & report.status = REPORT_SPILL;
cover "watched key held in the carry register" carry != 0 & carry = watched & probe(head) & head.kind = ITEM_WATCHED;
cover "carry released by a marked lookup" walker.phase = WALKER_WAIT_RELEASE & head.marked & probe(head);
cover "carry released by a marker alone" walker.phase = WALKER_WAIT_RELEASE & head.marked & head.kind = ITEM_MARKER;
cover "re-insert aborted" reinsert_active & reinsert_aborted & walker.phase = WALKER_WAIT_RELEASE;
cover "re-insert placed" report.valid & report.status = REPORT_PLACED & reinsert_active;
cover "second move into a free way" walker.phase = WALKER_WRITE & walker.write_kind = WRITE_MOVE & walker.moves = 1
  & !walker.has_origin & table[walker.write_slot] = 0;
cover "walker served after waiting" walker.wait = WAIT_LIMIT & probe(head);
