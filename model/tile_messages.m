-- Tile messages between the top and two shards

const
  KEY_COUNT: 4;
  SHARD_COUNT: 2;
  SHARD_CAPACITY: 1;
  STASH_ENTRIES: 1;
  WALK_LIMIT: 2;
  COMMAND_BUDGET: 3;
  COMMAND_SLOTS: 3;
  PATH_DEPTH: 2;
  REPORT_DEPTH: 2;

  -- Fault switch, 0 in the delivered model. The Makefile edits it to check
  -- that a broken rule is caught: 1 makes the stash check at command
  -- acceptance, 2 lets a seed write run before earlier commands respond,
  -- 3 sends a command to a shard whose re-insert is still running.
  FAULT: 0;

type
  key_t: 1..KEY_COUNT;
  shard_t: 0..SHARD_COUNT - 1;
  handle_t: 0..1;
  stash_index_t: 0..STASH_ENTRIES - 1;
  moves_t: 0..WALK_LIMIT;
  command_index_t: 0..COMMAND_SLOTS - 1;

  opcode_t: enum { OP_INSERT, OP_DELETE, OP_SEED };
  command_state_t: enum { COMMAND_WAITING, COMMAND_RUNNING, COMMAND_DONE };
  status_t: enum { STATUS_INSERTED, STATUS_SPILLED, STATUS_REPLACED, STATUS_DELETED,
                   STATUS_NOT_FOUND, STATUS_REJECTED, STATUS_CONFIGURED, STATUS_REFUSED };
  report_status_t: enum { REPORT_PLACED, REPORT_REPLACED, REPORT_DELETED, REPORT_NOT_FOUND,
                          REPORT_REJECTED, REPORT_SPILL, REPORT_SPILLED };
  update_op_t: enum { UPDATE_INSERT, UPDATE_DELETE, UPDATE_REINSERT };
  phase_t: enum { WALKER_IDLE, WALKER_WALKING, WALKER_WAIT_MARKER };
  expect_t: enum { EXPECT_HIT, EXPECT_MISS, EXPECT_EITHER };

  command_t: record
    op: opcode_t;
    key: key_t;
    handle: handle_t;
    state: command_state_t;
    status: status_t;
    reserved: boolean;
    slot: stash_index_t;
    stash_seen: boolean;
  end;

  stash_entry_t: record
    valid: boolean;
    key: key_t;
    handle: handle_t;
    reserved: boolean;
    failed: boolean;
  end;

  update_t: record
    valid: boolean;
    op: update_op_t;
    key: key_t;
    handle: handle_t;
    may_walk: boolean;
  end;

  report_t: record
    status: report_status_t;
    key: key_t;
    handle: handle_t;
  end;

  item_t: record
    marker: boolean;
    stash_hit: boolean;
    stash_handle: handle_t;
    expect: expect_t;
    expect_handle: handle_t;
    seed: 0..1;
  end;

  walker_t: record
    phase: phase_t;
    op: update_op_t;
    moves: moves_t;
    carry_valid: boolean;
    carry_key: key_t;
    carry_handle: handle_t;
  end;

  shard_state_t: record
    walker: walker_t;
    update: update_t;
    reports: array [0..REPORT_DEPTH - 1] of report_t;
    report_count: 0..REPORT_DEPTH;
    path: array [0..PATH_DEPTH - 1] of item_t;
    path_count: 0..PATH_DEPTH;
    busy: boolean;
    command: command_index_t;
    reinsert: boolean;
    reinsert_slot: stash_index_t;
    reinsert_aborted: boolean;
    marker_pending: boolean;
  end;

var
  -- table contents, indexed by key
  in_table: array [key_t] of boolean;
  table_handle: array [key_t] of handle_t;
  table_seed: array [key_t] of 0..1;

  shards: array [shard_t] of shard_state_t;
  stash: array [stash_index_t] of stash_entry_t;
  commands: array [command_index_t] of command_t;
  command_count: 0..COMMAND_SLOTS;
  budget: 0..COMMAND_BUDGET;
  seed: 0..1;
  occupancy: 0..KEY_COUNT;

  -- reference state
  watched: key_t;
  present: array [key_t] of boolean;
  handle: array [key_t] of handle_t;
  in_progress: array [key_t] of 0..COMMAND_SLOTS;

-- Shard, stash and count functions

function shard_of(key: key_t): shard_t;
begin
  if key > 2 then
    return 1;
  end;
  return 0;
end;

function table_count(shard: shard_t): 0..KEY_COUNT;
var count: 0..KEY_COUNT;
begin
  count := 0;
  for k: key_t do
    if in_table[k] & shard_of(k) = shard then
      count := count + 1;
    end;
  end;
  return count;
end;

function stash_has(key: key_t): boolean;
begin
  return exists i: stash_index_t do stash[i].valid & stash[i].key = key end;
end;

function held(key: key_t): 0..3;
var count: 0..3;
begin
  count := 0;
  if in_table[key] then count := count + 1; end;
  if stash_has(key) then count := count + 1; end;
  if shards[shard_of(key)].walker.carry_valid & shards[shard_of(key)].walker.carry_key = key then
    count := count + 1;
  end;
  return count;
end;

function entries_held(): 0..KEY_COUNT * 2;
var count: 0..KEY_COUNT * 2;
begin
  count := 0;
  for k: key_t do
    if in_table[k] then count := count + 1; end;
  end;
  for i: stash_index_t do
    if stash[i].valid then count := count + 1; end;
  end;
  return count;
end;

-- A command is waiting for shard s when it has not started and nothing
-- older holds it back except the shard itself.
function command_waits_for(shard: shard_t): boolean;
begin
  return exists i: command_index_t do
    i < command_count & commands[i].state = COMMAND_WAITING
    & (commands[i].op = OP_SEED | shard_of(commands[i].key) = shard)
  end;
end;

procedure clear_stash_entry(i: stash_index_t);
begin
  undefine stash[i];
  stash[i].valid := false;
  stash[i].reserved := false;
  stash[i].failed := false;
end;

procedure send_report(shard: shard_t; status: report_status_t; key: key_t; value: handle_t);
begin
  assert shards[shard].report_count < REPORT_DEPTH "report queue overflow";
  alias report: shards[shard].reports[shards[shard].report_count] do
    report.status := status;
    if status = REPORT_SPILL then
      report.key := key;
      report.handle := value;
    else
      undefine report.key;
      undefine report.handle;
    end;
  end;
  shards[shard].report_count := shards[shard].report_count + 1;
end;

procedure walker_idle(shard: shard_t);
begin
  undefine shards[shard].walker;
  shards[shard].walker.phase := WALKER_IDLE;
  shards[shard].walker.carry_valid := false;
end;

procedure spill(shard: shard_t);
begin
  alias walker: shards[shard].walker do
    send_report(shard, REPORT_SPILL, walker.carry_key, walker.carry_handle);
    walker.phase := WALKER_WAIT_MARKER;
  end;
end;

procedure start_update(shard: shard_t; op: update_op_t; key: key_t; value: handle_t; may_walk: boolean);
begin
  assert !shards[shard].update.valid "update while another is pending";
  shards[shard].update.valid := true;
  shards[shard].update.op := op;
  shards[shard].update.key := key;
  shards[shard].update.handle := value;
  shards[shard].update.may_walk := may_walk;
  shards[shard].busy := true;
end;

-- Start from reset, or with A and C already placed

ruleset start_watched: key_t; preloaded: boolean do
startstate "start"
begin
  for k: key_t do
    in_table[k] := false;
    undefine table_handle[k];
    undefine table_seed[k];
    present[k] := false;
    undefine handle[k];
    in_progress[k] := 0;
  end;
  for s: shard_t do
    undefine shards[s];
    walker_idle(s);
    shards[s].update.valid := false;
    shards[s].report_count := 0;
    shards[s].path_count := 0;
    shards[s].busy := false;
    shards[s].reinsert := false;
    shards[s].reinsert_aborted := false;
    shards[s].marker_pending := false;
  end;
  for i: stash_index_t do
    clear_stash_entry(i);
  end;
  undefine commands;
  command_count := 0;
  budget := COMMAND_BUDGET;
  seed := 0;
  occupancy := 0;
  watched := start_watched;
  if preloaded then
    for k: key_t do
      if k = 1 | k = 3 then
        in_table[k] := true;
        table_handle[k] := 0;
        table_seed[k] := 0;
        present[k] := true;
        handle[k] := 0;
      end;
    end;
    occupancy := 2;
  end;
end;
end;

-- Command link

ruleset op: opcode_t; key: key_t; value: handle_t do
rule "accept command"
  budget > 0 & command_count < COMMAND_SLOTS
  & (op = OP_INSERT | value = 0)
  & (op != OP_SEED | key = 1)
==>
begin
  alias command: commands[command_count] do
    undefine command;
    command.op := op;
    command.state := COMMAND_WAITING;
    command.reserved := false;
    if op != OP_SEED then
      command.key := key;
      command.stash_seen := stash_has(key);
      in_progress[key] := in_progress[key] + 1;
      if key = watched then
        for s: shard_t do
          for i: 0..PATH_DEPTH - 1 do
            if i < shards[s].path_count & !shards[s].path[i].marker then
              shards[s].path[i].expect := EXPECT_EITHER;
            end;
          end;
        end;
      end;
    end;
    if op = OP_INSERT then
      command.handle := value;
    end;
  end;
  command_count := command_count + 1;
  budget := budget - 1;
end;
end;

-- Command start in its shard, with the stash check

ruleset i: command_index_t do
rule "start insert or delete"
  i < command_count
  & commands[i].state = COMMAND_WAITING
  & commands[i].op != OP_SEED
  & (!shards[shard_of(commands[i].key)].busy | (FAULT = 3 & shards[shard_of(commands[i].key)].reinsert))
  & !(exists j: command_index_t do
        j < i & (commands[j].op = OP_SEED & commands[j].state != COMMAND_DONE
                 | commands[j].op != OP_SEED & commands[j].state != COMMAND_DONE
                   & shard_of(commands[j].key) = shard_of(commands[i].key))
      end)
==>
var shard: shard_t;
  found: boolean;
  free: boolean;
begin
  alias command: commands[i] do
    shard := shard_of(command.key);
    found := stash_has(command.key);
    if FAULT = 1 then
      found := found & command.stash_seen;
    end;
    if found then
      for j: stash_index_t do
        if stash[j].valid & stash[j].key = command.key then
          if command.op = OP_INSERT then
            stash[j].handle := command.handle;
            command.status := STATUS_REPLACED;
          else
            clear_stash_entry(j);
            command.status := STATUS_DELETED;
          end;
        end;
      end;
      command.state := COMMAND_DONE;
    else
      command.state := COMMAND_RUNNING;
      free := false;
      if command.op = OP_INSERT then
        for j: stash_index_t do
          if !free & !stash[j].valid & !stash[j].reserved then
            free := true;
            command.slot := j;
          end;
        end;
        if free then
          stash[command.slot].reserved := true;
          command.reserved := true;
        end;
        start_update(shard, UPDATE_INSERT, command.key, command.handle, free);
      else
        start_update(shard, UPDATE_DELETE, command.key, 0, false);
      end;
      shards[shard].command := i;
    end;
  end;
end;

rule "start seed write"
  i < command_count
  & commands[i].state = COMMAND_WAITING
  & commands[i].op = OP_SEED
  & (FAULT = 2 | i = 0)
  & forall s: shard_t do !shards[s].busy end
==>
begin
  alias command: commands[i] do
    assert FAULT = 2 | occupancy = entries_held() "occupancy count is wrong";
    if occupancy = 0 then
      seed := 1 - seed;
      command.status := STATUS_CONFIGURED;
    else
      command.status := STATUS_REFUSED;
    end;
    command.state := COMMAND_DONE;
  end;
end;
end;

-- Background re-insert of a stash entry

ruleset s: shard_t; j: stash_index_t do
rule "start re-insert"
  !shards[s].busy
  & !command_waits_for(s)
  & stash[j].valid & !stash[j].failed & !stash[j].reserved
  & shard_of(stash[j].key) = s
==>
begin
  start_update(s, UPDATE_REINSERT, stash[j].key, stash[j].handle, true);
  shards[s].reinsert := true;
  shards[s].reinsert_slot := j;
  shards[s].reinsert_aborted := false;
end;
end;

-- Shard takes an update

ruleset s: shard_t do
rule "shard takes update"
  shards[s].update.valid
==>
var key: key_t;
begin
  alias walker: shards[s].walker; update: shards[s].update do
    assert walker.phase = WALKER_IDLE "update while the walker is busy";
    key := update.key;
    walker.op := update.op;
    if update.op = UPDATE_DELETE then
      if in_table[key] then
        in_table[key] := false;
        undefine table_handle[key];
        undefine table_seed[key];
        send_report(s, REPORT_DELETED, key, 0);
      else
        send_report(s, REPORT_NOT_FOUND, key, 0);
      end;
    elsif in_table[key] then
      assert update.op = UPDATE_INSERT "re-insert of a key already in the table";
      table_handle[key] := update.handle;
      send_report(s, REPORT_REPLACED, key, 0);
    elsif table_count(s) < SHARD_CAPACITY then
      in_table[key] := true;
      table_handle[key] := update.handle;
      table_seed[key] := seed;
      send_report(s, REPORT_PLACED, key, 0);
    elsif !update.may_walk then
      send_report(s, REPORT_REJECTED, key, 0);
    else
      -- the new key is the entry in motion until the first move
      walker.phase := WALKER_WALKING;
      walker.moves := 0;
      walker.carry_valid := true;
      walker.carry_key := key;
      walker.carry_handle := update.handle;
    end;
    undefine update;
    update.valid := false;
  end;
end;
end;

-- Walk, one move per step, victim chosen freely

ruleset s: shard_t; victim: key_t do
rule "walk move"
  shards[s].walker.phase = WALKER_WALKING
  & !(shards[s].reinsert & command_waits_for(s))
  & shards[s].walker.moves < WALK_LIMIT
  & in_table[victim] & shard_of(victim) = s
==>
var key: key_t;
  value: handle_t;
begin
  alias walker: shards[s].walker do
    key := walker.carry_key;
    value := walker.carry_handle;
    walker.carry_key := victim;
    walker.carry_handle := table_handle[victim];
    in_table[victim] := false;
    in_table[key] := true;
    table_handle[key] := value;
    table_seed[key] := seed;
    walker.moves := walker.moves + 1;
  end;
end;
end;

ruleset s: shard_t do
rule "walk places entry"
  shards[s].walker.phase = WALKER_WALKING
  & table_count(s) < SHARD_CAPACITY
==>
begin
  alias walker: shards[s].walker do
    in_table[walker.carry_key] := true;
    table_handle[walker.carry_key] := walker.carry_handle;
    table_seed[walker.carry_key] := seed;
    walker_idle(s);
    send_report(s, REPORT_PLACED, 1, 0);
  end;
end;

rule "walk ends in a spill"
  shards[s].walker.phase = WALKER_WALKING
  & (shards[s].walker.moves = WALK_LIMIT | (shards[s].reinsert & command_waits_for(s)))
==>
begin
  if shards[s].reinsert & command_waits_for(s) then
    shards[s].reinsert_aborted := true;
  end;
  spill(s);
end;
end;

-- Lookup path

ruleset s: shard_t do
rule "accept lookup"
  shard_of(watched) = s
  & shards[s].path_count < PATH_DEPTH
  & forall i: 0..PATH_DEPTH - 1 do i >= shards[s].path_count | shards[s].path[i].marker end
==>
var hit: boolean;
begin
  alias item: shards[s].path[shards[s].path_count] do
    undefine item;
    item.marker := false;
    item.seed := seed;
    item.stash_hit := false;
    for j: stash_index_t do
      if stash[j].valid & stash[j].key = watched then
        item.stash_hit := true;
        item.stash_handle := stash[j].handle;
      end;
    end;
    if in_progress[watched] > 0 then
      item.expect := EXPECT_EITHER;
    elsif present[watched] then
      item.expect := EXPECT_HIT;
      item.expect_handle := handle[watched];
    else
      item.expect := EXPECT_MISS;
    end;
  end;
  shards[s].path_count := shards[s].path_count + 1;
end;

rule "send marker"
  shards[s].marker_pending
  & shards[s].path_count < PATH_DEPTH
==>
begin
  alias item: shards[s].path[shards[s].path_count] do
    undefine item;
    item.marker := true;
  end;
  shards[s].path_count := shards[s].path_count + 1;
  shards[s].marker_pending := false;
end;

rule "shard reads lookup item"
  shards[s].path_count > 0
==>
var item: item_t;
  table_hit: boolean;
  carry_hit: boolean;
  value: handle_t;
begin
  item := shards[s].path[0];
  for i: 0..PATH_DEPTH - 1 do
    if i + 1 < PATH_DEPTH then
      shards[s].path[i] := shards[s].path[i + 1];
    end;
  end;
  undefine shards[s].path[PATH_DEPTH - 1];
  shards[s].path_count := shards[s].path_count - 1;

  alias walker: shards[s].walker do
    if item.marker then
      assert walker.phase = WALKER_WAIT_MARKER "marker without a spill";
      walker_idle(s);
      send_report(s, REPORT_SPILLED, 1, 0);
    else
      table_hit := in_table[watched] & table_seed[watched] = item.seed;
      carry_hit := walker.carry_valid & walker.carry_key = watched;
      if item.stash_hit then
        value := item.stash_handle;
      elsif table_hit then
        value := table_handle[watched];
      elsif carry_hit then
        value := walker.carry_handle;
      end;
      if item.expect = EXPECT_HIT then
        assert item.stash_hit | table_hit | carry_hit "lookup missed a present key";
        assert value = item.expect_handle "lookup returned a stale handle";
      elsif item.expect = EXPECT_MISS then
        assert !(item.stash_hit | table_hit | carry_hit) "lookup hit an absent key";
      end;
    end;
  end;
end;

-- Reports to the top

rule "top takes report"
  shards[s].report_count > 0
==>
var report: report_t;
  slot: stash_index_t;
begin
  report := shards[s].reports[0];
  for i: 0..REPORT_DEPTH - 1 do
    if i + 1 < REPORT_DEPTH then
      shards[s].reports[i] := shards[s].reports[i + 1];
    end;
  end;
  undefine shards[s].reports[REPORT_DEPTH - 1];
  shards[s].report_count := shards[s].report_count - 1;
  assert shards[s].busy "report without an update";

  alias shard: shards[s] do
    if report.status = REPORT_SPILL then
      if shard.reinsert then
        slot := shard.reinsert_slot;
      else
        assert commands[shard.command].reserved "spill without a reserved stash entry";
        slot := commands[shard.command].slot;
      end;
      stash[slot].valid := true;
      stash[slot].key := report.key;
      stash[slot].handle := report.handle;
      shard.marker_pending := true;

    elsif shard.reinsert then
      assert report.status = REPORT_PLACED | report.status = REPORT_SPILLED "unexpected re-insert report";
      if report.status = REPORT_PLACED then
        clear_stash_entry(shard.reinsert_slot);
      else
        stash[shard.reinsert_slot].failed := !shard.reinsert_aborted;
      end;
      shard.reinsert := false;
      shard.reinsert_aborted := false;
      undefine shard.reinsert_slot;
      shard.busy := false;

    else
      alias command: commands[shard.command] do
        assert command.state = COMMAND_RUNNING "report for a command that is not running";
        switch report.status
        case REPORT_PLACED:
          command.status := STATUS_INSERTED;
        case REPORT_SPILLED:
          command.status := STATUS_SPILLED;
        case REPORT_REPLACED:
          command.status := STATUS_REPLACED;
        case REPORT_DELETED:
          command.status := STATUS_DELETED;
          for j: stash_index_t do
            if stash[j].valid & shard_of(stash[j].key) = s then
              stash[j].failed := false;
            end;
          end;
        case REPORT_NOT_FOUND:
          command.status := STATUS_NOT_FOUND;
        case REPORT_REJECTED:
          assert !command.reserved "rejected with a reserved stash entry";
          command.status := STATUS_REJECTED;
        end;
        if command.reserved then
          stash[command.slot].reserved := false;
          command.reserved := false;
        end;
        command.state := COMMAND_DONE;
      end;
      undefine shard.command;
      shard.busy := false;
    end;
  end;
end;
end;

-- Responses in command order

rule "send response"
  command_count > 0 & commands[0].state = COMMAND_DONE
==>
begin
  alias command: commands[0] do
    switch command.status
    case STATUS_INSERTED, STATUS_SPILLED:
      assert command.op = OP_INSERT & !present[command.key] "insert response for a present key";
      present[command.key] := true;
      handle[command.key] := command.handle;
      occupancy := occupancy + 1;
    case STATUS_REPLACED:
      assert command.op = OP_INSERT & present[command.key] "replace response for an absent key";
      handle[command.key] := command.handle;
    case STATUS_DELETED:
      assert command.op = OP_DELETE & present[command.key] "delete response for an absent key";
      present[command.key] := false;
      undefine handle[command.key];
      occupancy := occupancy - 1;
    case STATUS_NOT_FOUND:
      assert command.op = OP_DELETE & !present[command.key] "delete missed a present key";
    case STATUS_REJECTED:
      assert command.op = OP_INSERT & !present[command.key] "insert of a present key rejected";
    case STATUS_CONFIGURED, STATUS_REFUSED:
      assert command.op = OP_SEED "configuration status for an update";
    end;
    if command.op != OP_SEED then
      in_progress[command.key] := in_progress[command.key] - 1;
    end;
  end;
  for i: command_index_t do
    if i + 1 < COMMAND_SLOTS then
      commands[i] := commands[i + 1];
    end;
  end;
  undefine commands[COMMAND_SLOTS - 1];
  command_count := command_count - 1;
  for s: shard_t do
    if shards[s].busy & !shards[s].reinsert then
      shards[s].command := shards[s].command - 1;
    end;
  end;
end;

-- Drained tile, so that a stuck state is a real deadlock

rule "idle"
  budget = 0 & command_count = 0
  & forall s: shard_t do !shards[s].busy & shards[s].path_count = 0 end
==>
begin
end;

-- Ownership

invariant "key held once outside a re-insert or hand-off"
  forall k: key_t do
    !(in_table[k] & stash_has(k))
    | (shards[shard_of(k)].reinsert & stash[shards[shard_of(k)].reinsert_slot].key = k)
  end;

invariant "present key is held with its handle"
  forall k: key_t do
    in_progress[k] > 0 | !present[k]
    | (held(k) > 0
       & (!in_table[k] | table_handle[k] = handle[k])
       & forall i: stash_index_t do !stash[i].valid | stash[i].key != k | stash[i].handle = handle[k] end)
  end;

invariant "absent key is held nowhere"
  forall k: key_t do
    in_progress[k] > 0 | present[k] | held(k) = 0
  end;

invariant "one stash entry per key"
  forall i: stash_index_t do forall j: stash_index_t do
    i = j | !stash[i].valid | !stash[j].valid | stash[i].key != stash[j].key
  end end;

-- Deadlock freedom beyond a stuck state

liveness "commands drain"
  command_count = 0 & forall s: shard_t do !shards[s].busy end;

-- Coverage

cover "delete right after a spilling insert"
  command_count = 2 & commands[0].state = COMMAND_RUNNING & commands[0].op = OP_INSERT
  & commands[1].op = OP_DELETE & shards[shard_of(commands[0].key)].walker.phase = WALKER_WAIT_MARKER;
cover "command waits on a re-insert of its key"
  exists s: shard_t do shards[s].reinsert & command_waits_for(s)
    & exists i: command_index_t do i < command_count & commands[i].op != OP_SEED
      & commands[i].key = stash[shards[s].reinsert_slot].key end end;
cover "re-insert ended by abort" exists s: shard_t do shards[s].reinsert_aborted & shards[s].walker.phase = WALKER_WAIT_MARKER end;
cover "seed write refused" command_count > 0 & commands[0].state = COMMAND_DONE & commands[0].status = STATUS_REFUSED;
cover "seed write configured" command_count > 0 & commands[0].state = COMMAND_DONE & commands[0].status = STATUS_CONFIGURED;
cover "insert rejected" command_count > 0 & commands[0].state = COMMAND_DONE & commands[0].status = STATUS_REJECTED;
cover "both shards busy with commands" forall s: shard_t do shards[s].busy & !shards[s].reinsert end;
cover "lookup of the watched key while it is in the carry"
  shards[shard_of(watched)].path_count > 0 & !shards[shard_of(watched)].path[0].marker
  & shards[shard_of(watched)].walker.carry_valid & shards[shard_of(watched)].walker.carry_key = watched;
