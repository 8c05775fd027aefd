// Siamang-CT testbench

`timescale 1ns/1ps

module siamang_ct_tb;

  import session_table_model_pkg::*;

  localparam int OUTSTANDING_LIMIT = 64;
  localparam int COMMAND_QUEUE_ENTRIES = 128;
  localparam int CLEAR_LIMIT = 270;
  localparam int LATENCY_UNCONTENDED = 12;
  localparam int LATENCY_LIMIT = 14;
  localparam int ERROR_LIMIT = 20;
  localparam int UPDATE_INTERVAL = 32;
  localparam int WALKER_WAIT = 32;
  localparam real TEST_CLOCK_PERIOD_NS = 1.25;
  localparam int RESET_OFFSETS = 16;
  localparam int WORKLOAD_TARGET = 3481;
  localparam int WORKLOAD_BATCH = 200;
  localparam int WORKLOAD_DEADLINE = 500;
  localparam int WORKLOAD_SEEDS = 32;

  typedef key_t key_list_t[$];

  // Clock, reset and ports
  real period_ns;
  bit clk = 0;
  bit rst_n = 1;
  bit test_clk;
  bit test_mode;
  bit scan_enable;
  bit [31:0] scan_in;
  wire [31:0] scan_out;
  bit request_valid;
  wire request_ready;
  bit [127:0] request_data;
  wire result_valid;
  bit result_ready;
  wire [31:0] result_data;
  bit command_valid;
  wire command_ready;
  bit [143:0] command_data;
  wire response_valid;
  bit response_ready;
  wire [31:0] response_data;

  siamang_ct dut (
    .clk            (clk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data)
  );

  // Run control
  bit started = 0;
  string test_name;
  string next_name;
  int seed;
  longint watchdog_limit;
  session_table_model model;
  int error_count;
  longint cycle;

  // Reset tracking
  int reset_edges;
  bit release_pending;
  longint release_edge;
  bit request_ready_seen;
  bit command_ready_seen;
  bit clear_overrun_reported;
  int reset_ready_worst;
  longint first_request_edge;
  longint first_request_ready_edge;

  // Request link
  typedef struct {
    bit [15:0] id;
    key_t key;
    longint cycle;
    bit present;
    handle_t handle;
  } lookup_t;

  key_t request_keys[$];
  bit request_stream;
  int request_offer_pct;
  key_t lookup_pool[$];
  int lookup_pool_pct;
  int lookup_present_pct;
  int lookup_fresh_shard;
  bit lookup_rotate;
  int lookup_turn;
  int lookup_other_pct;
  bit [15:0] next_request_id;
  bit request_taken;
  lookup_t outstanding[$];
  longint lookups_total;
  longint hits_total;
  longint lookup_ring[8];
  longint hit_ring[8];
  int latency_max;
  int latency_last;
  int outstanding_peak;
  int result_ready_pct;
  handle_t watched_handle[key_t];
  longint watched_hit[key_t];
  bit result_held;
  bit [31:0] result_held_data;
  longint result_progress_cycle;

  // Inputs and readies as they were before the drivers last changed them
  bit request_ready_before;
  bit command_ready_before;
  bit request_valid_before;
  bit command_valid_before;
  bit result_ready_before;
  bit response_ready_before;

  // Command link
  typedef struct {
    bit [143:0] word;
    int expected;
    int sequence_number;
    bit exact;
  } command_request_t;

  command_request_t command_queue[$];
  command_entry expected_responses[$];
  bit [31:0] responses[int];
  longint response_cycles[int];
  longint accept_cycles[int];
  int next_sequence;
  bit command_taken;
  int response_ready_pct;
  bit response_held;
  bit [31:0] response_held_data;
  longint response_progress_cycle;
  longint commands_total;
  longint responses_total;

  // Periodic inserts and deletes
  bit updates_on;
  int update_shard;
  int update_interval;
  bit updates_counted;
  int offered_inserts[$];
  int offered_commands[$];
  key_t protected_keys[key_t];
  bit [17:0] protected_place;
  longint window_closed;
  int focus_covered;

  // Request link held off below the outstanding limit
  bit hold_sampling;
  int hold_cycles;

  // Latest result of each watched key, {hit, handle}, or -1 before its first
  int final_result[key_t];

  // Reporting

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (error_count == ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  function automatic string describe_command(command_entry entry);
    case (entry.opcode())
      OPCODE_INSERT: return $sformatf("insert of key %028h handle %0d (command %0d, accepted at cycle %0d)", entry.key(), entry.handle(),
                                      entry.sequence_number, entry.accept_cycle);
      OPCODE_DELETE: return $sformatf("delete of key %028h (command %0d, accepted at cycle %0d)", entry.key(), entry.sequence_number,
                                      entry.accept_cycle);
      OPCODE_CONFIGURE: return $sformatf("configuration write to address %0d data %012h (command %0d, accepted at cycle %0d)", entry.address(),
                                         entry.word[47:0], entry.sequence_number, entry.accept_cycle);
      OPCODE_COUNTER: return $sformatf("read of counter %0d (command %0d, accepted at cycle %0d)", entry.address(), entry.sequence_number,
                                       entry.accept_cycle);
      default: return $sformatf("command with opcode %0d (command %0d, accepted at cycle %0d)", entry.opcode(), entry.sequence_number,
                                entry.accept_cycle);
    endcase
  endfunction

  // Monitor

  function automatic longint oldest_lookup_cycle();
    return outstanding.size() > 0 ? outstanding[0].cycle : cycle;
  endfunction

  function automatic void sample_reset();
    if (reset_edges == 0) begin
      outstanding.delete();
      expected_responses.delete();
      model.reset();
      lookups_total = 0;
      hits_total = 0;
      foreach (lookup_ring[i]) lookup_ring[i] = 0;
      foreach (hit_ring[i]) hit_ring[i] = 0;
      result_held = 0;
      response_held = 0;
    end
    reset_edges++;
    request_ready_seen = 0;
    command_ready_seen = 0;

    // Check that neither link transfers from the second edge of the reset on
    if (reset_edges >= 2 && ((request_valid && request_ready) || (command_valid && command_ready))) begin
      error($sformatf("transfer at edge %0d after the assertion of rst_n: request %0d, command %0d, expected none while rst_n is low", reset_edges,
                      request_valid && request_ready, command_valid && command_ready));
    end
    if (reset_edges >= 3 && (request_ready || result_valid || command_ready || response_valid)) begin
      error($sformatf("%0d edges into reset: request_ready %0d, result_valid %0d, command_ready %0d, response_valid %0d, expected all 0",
                      reset_edges, request_ready, result_valid, command_ready, response_valid));
    end
  endfunction

  function automatic void sample_release();
    string late_ready;
    if (reset_edges > 0) begin
      release_edge = cycle;
      release_pending = 1;
      clear_overrun_reported = 0;
      first_request_edge = -1;
      first_request_ready_edge = -1;
      reset_edges = 0;
    end
    if (!release_pending) return;
    if (!request_ready_seen && request_ready) begin
      request_ready_seen = 1;
      first_request_ready_edge = cycle;
    end
    if (!command_ready_seen && command_ready) command_ready_seen = 1;
    if (request_ready_seen && command_ready_seen) begin
      release_pending = 0;
      if (cycle - release_edge > reset_ready_worst) reset_ready_worst = int'(cycle - release_edge);
    end
    if (cycle - release_edge > CLEAR_LIMIT + 1 && !clear_overrun_reported) begin
      clear_overrun_reported = 1;
      if (request_ready_seen) late_ready = "command_ready";
      else if (command_ready_seen) late_ready = "request_ready";
      else late_ready = "request_ready and command_ready";
      error($sformatf("%s still 0 %0d cycles after the release of rst_n, expected 1 by %0d", late_ready, cycle - release_edge, CLEAR_LIMIT));
    end
  endfunction

  function automatic void accept_request();
    lookup_t lookup;
    if (outstanding.size() >= OUTSTANDING_LIMIT) error($sformatf("request accepted while %0d were outstanding", outstanding.size()));
    lookup.id = request_data[127:112];
    lookup.key = request_data[111:0];
    lookup.cycle = cycle;
    lookup.present = model.is_present(lookup.key);
    lookup.handle = model.handle_of(lookup.key);
    outstanding.push_back(lookup);
    if (outstanding.size() > outstanding_peak) outstanding_peak = outstanding.size();
    lookups_total++;
    if (first_request_edge < 0) first_request_edge = cycle;
    request_taken = 1;
  endfunction

  function automatic void take_result();
    lookup_t lookup;
    bit hit;
    handle_t handle;
    if (outstanding.size() == 0) begin
      error($sformatf("result %08h with no request outstanding", result_data));
      return;
    end
    lookup = outstanding.pop_front();
    hit = result_data[15];
    handle = result_data[14:0];
    if (hit) hits_total++;

    // Note the first hit of a watched key with its new handle
    if (hit && watched_handle.exists(lookup.key) && handle == watched_handle[lookup.key] && !watched_hit.exists(lookup.key)) begin
      watched_hit[lookup.key] = cycle;
    end

    if (final_result.exists(lookup.key)) final_result[lookup.key] = int'({hit, handle});

    latency_last = int'(cycle - lookup.cycle);
    if (latency_last > latency_max) latency_max = latency_last;
    if (result_data[31:16] != lookup.id) begin
      error($sformatf("result with request id %04h, expected %04h of the request accepted at cycle %0d (result lost or out of order)",
                      result_data[31:16], lookup.id, lookup.cycle));
    end else if (!model.lookup_allowed(lookup.key, lookup.cycle, cycle, lookup.present, lookup.handle, hit, handle)) begin
      error($sformatf("lookup of key %028h (id %04h, accepted at cycle %0d) returned hit %0d handle %0d; the key was %s at the request and is %s",
                      lookup.key, lookup.id, lookup.cycle, hit, handle,
                      lookup.present ? $sformatf("present with handle %0d", lookup.handle) : "absent", model.describe_state(lookup.key)));
    end
  endfunction

  function automatic void accept_command();
    command_request_t request;
    command_entry entry;
    if (command_queue.size() == 0) begin
      error("command transfer with no command offered");
      return;
    end
    request = command_queue.pop_front();
    entry = new;
    entry.sequence_number = request.sequence_number;
    entry.word = command_data;
    entry.accept_cycle = cycle;
    accept_cycles[entry.sequence_number] = cycle;
    entry.expected_status = request.expected;
    entry.exact = request.exact;
    entry.lookups_floor = lookup_ring[(cycle - 4) & 7];
    entry.hits_floor = hit_ring[(cycle - 4) & 7];
    if (entry.opcode() == OPCODE_INSERT) entry.record = model.begin_command(entry.key(), 1, entry.handle(), cycle, oldest_lookup_cycle());
    if (entry.opcode() == OPCODE_DELETE) entry.record = model.begin_command(entry.key(), 0, 15'd0, cycle, oldest_lookup_cycle());
    expected_responses.push_back(entry);
    commands_total++;
    command_taken = 1;
  endfunction

  function automatic void take_response();
    command_entry entry;
    int later_inserts;
    int later_deletes;
    string problem;
    if (expected_responses.size() == 0) begin
      error($sformatf("response %08h with no command outstanding", response_data));
      return;
    end
    entry = expected_responses.pop_front();
    later_inserts = 0;
    later_deletes = 0;
    foreach (expected_responses[i]) begin
      if (expected_responses[i].opcode() == OPCODE_INSERT) later_inserts++;
      if (expected_responses[i].opcode() == OPCODE_DELETE) later_deletes++;
    end
    case (entry.opcode())
      OPCODE_INSERT: problem = model.check_insert(entry, response_data, cycle);
      OPCODE_DELETE: problem = model.check_delete(entry, response_data, cycle);
      OPCODE_CONFIGURE: begin
        // Check that a seed write takes effect only with the table and the stash empty
        seed_write_empty: assert (!(entry.address() == ADDRESS_SEEDS && response_data[31:28] == STATUS_CONFIGURED) || model.occupancy() == 0)
          else error($sformatf("seed write took effect while the table and the stash held %0d entries", model.occupancy()));
        problem = model.check_configure(entry, response_data);
      end
      OPCODE_COUNTER: begin
        if (entry.exact) begin
          later_inserts = 0;
          later_deletes = 0;
        end
        problem = model.check_counter(entry, response_data, entry.lookups_floor, lookups_total, entry.hits_floor, hits_total, later_inserts,
                                      later_deletes);
      end
      default: problem = model.check_bad_opcode(entry, response_data);
    endcase
    if (problem != "") error($sformatf("response %08h to the %s: %s", response_data, describe_command(entry), problem));
    responses[entry.sequence_number] = response_data;
    response_cycles[entry.sequence_number] = cycle;
    responses_total++;
  endfunction

  function automatic void sample_links();
    sample_release();

    // Check that no ready follows its valid within a cycle
    if (request_ready != request_ready_before && request_valid != request_valid_before && result_ready == result_ready_before) begin
      error($sformatf("request_ready went to %0d between clock edges as request_valid went to %0d", request_ready, request_valid));
    end
    if (command_ready != command_ready_before && command_valid != command_valid_before && response_ready == response_ready_before) begin
      error($sformatf("command_ready went to %0d between clock edges as command_valid went to %0d", command_ready, command_valid));
    end

    // Check held outputs
    if (result_held && (!result_valid || result_data != result_held_data)) begin
      error($sformatf("result changed before its transfer: valid %0d data %08h, held %08h", result_valid, result_data, result_held_data));
    end
    if (response_held && (!response_valid || response_data != response_held_data)) begin
      error($sformatf("response changed before its transfer: valid %0d data %08h, held %08h", response_valid, response_data, response_held_data));
    end

    // Take transfers
    if (request_valid && request_ready) accept_request();
    if (result_valid && result_ready) take_result();
    if (command_valid && command_ready) accept_command();
    if (response_valid && response_ready) take_response();
    result_held = result_valid && !result_ready;
    result_held_data = result_data;
    response_held = response_valid && !response_ready;
    response_held_data = response_data;

    // Check for a stalled result or response link
    if (outstanding.size() == 0 || !result_ready || result_valid) result_progress_cycle = cycle;
    if (cycle - result_progress_cycle == 2000) error($sformatf("no result for 2000 cycles with %0d requests outstanding", outstanding.size()));
    if (expected_responses.size() == 0 || !response_ready || response_valid) response_progress_cycle = cycle;
    if (cycle - response_progress_cycle == 40000) error($sformatf("no response for 40000 cycles with %0d commands outstanding", expected_responses.size()));
  endfunction

  function automatic void sample_edge();
    cycle++;
    if (cycle == watchdog_limit) begin
      error($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    // Leave the links unchecked in test mode, where their behaviour is not specified
    if (test_mode) return;
    if (scan_out != 32'h0) error($sformatf("scan_out is %08h with test_mode 0", scan_out));
    if (!rst_n) sample_reset();
    else sample_links();
    lookup_ring[cycle & 7] = lookups_total;
    hit_ring[cycle & 7] = hits_total;
  endfunction

  always @(posedge clk) if (started) sample_edge();

  // Count cycles in which a shard without room holds off the request link
  always @(posedge clk) begin
    if (hold_sampling && rst_n && request_valid && !request_ready && outstanding.size() < OUTSTANDING_LIMIT) hold_cycles++;
  end

  // Drivers

  function automatic key_t next_lookup_key();
    int pick;
    pick = $urandom_range(99);
    if (lookup_other_pct > 0 && $urandom_range(99) < lookup_other_pct) return random_key();
    if (lookup_rotate && lookup_pool.size() > 0) begin
      lookup_turn++;
      return lookup_pool[lookup_turn % lookup_pool.size()];
    end
    if (lookup_pool.size() > 0 && pick < lookup_pool_pct) return lookup_pool[$urandom_range(lookup_pool.size() - 1)];
    if (model.occupancy() > 0 && pick < lookup_pool_pct + lookup_present_pct) return model.any_present_key();
    if (lookup_fresh_shard >= 0) return model.craft_in_shard(lookup_fresh_shard);
    return random_key();
  endfunction

  function automatic void present_request(key_t key);
    request_data = {next_request_id, key};
    next_request_id++;
    request_valid = 1;
  endfunction

  function automatic void drive_edge();
    request_ready_before = request_ready;
    command_ready_before = command_ready;
    request_valid_before = request_valid;
    command_valid_before = command_valid;
    result_ready_before = result_ready;
    response_ready_before = response_ready;
    if (request_taken) begin
      request_valid = 0;
      request_taken = 0;
    end
    if (command_taken) begin
      command_valid = 0;
      command_taken = 0;
    end
    if (rst_n) begin
      if (!request_valid) begin
        if (request_keys.size() > 0) present_request(request_keys.pop_front());
        else if (request_stream && $urandom_range(99) < request_offer_pct) present_request(next_lookup_key());
      end
      if (!command_valid && command_queue.size() > 0) begin
        command_data = command_queue[0].word;
        command_valid = 1;
      end
    end
    result_ready = $urandom_range(99) < result_ready_pct;
    response_ready = $urandom_range(99) < response_ready_pct;
  endfunction

  always @(negedge clk) if (started) drive_edge();

  // Test steps

  function automatic int send(bit [143:0] word, int expected = -1, bit exact = 0);
    command_request_t request;
    request.word = word;
    request.expected = expected;
    request.exact = exact;
    request.sequence_number = next_sequence;
    next_sequence++;
    command_queue.push_back(request);
    return request.sequence_number;
  endfunction

  function automatic handle_t random_handle();
    return handle_t'($urandom_range(0, 32767));
  endfunction

  function automatic key_t fresh_key(int shard);
    return shard < 0 ? random_key() : model.craft_in_shard(shard);
  endfunction

  function automatic bit shares_bucket(key_t key, bit [17:0] place);
    bit [17:0] own;
    own = model.place_of(key);
    return own[17:16] == place[17:16] && (own[15:8] == place[15:8] || own[7:0] == place[7:0]);
  endfunction

  // Return count keys of one shard that share both buckets.
  function automatic key_list_t make_group(int shard, int count);
    key_list_t keys;
    bit [17:0] place;
    do place = {shard[1:0], 8'($urandom), 8'($urandom)};
    while (!model.buckets_empty(place));
    for (int i = 0; i < count; i++) keys.push_back(model.craft(place, 18'h3FFFF));
    return keys;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_response(int sequence_number, output bit [31:0] word);
    longint start;
    start = cycle;
    word = 0;
    while (!responses.exists(sequence_number)) begin
      @(negedge clk);
      if (cycle - start > 200000) begin
        error($sformatf("no response to command %0d after %0d cycles", sequence_number, cycle - start));
        return;
      end
    end
    word = responses[sequence_number];
  endtask

  task automatic run_command(bit [143:0] word, int expected, output bit [31:0] response);
    int sequence_number;
    sequence_number = send(word, expected);
    wait_response(sequence_number, response);
  endtask

  task automatic drain_commands();
    longint start;
    start = cycle;
    while (command_queue.size() > 0 || expected_responses.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        error($sformatf("%0d commands still waiting and %0d without response after %0d cycles", command_queue.size(), expected_responses.size(),
                        cycle - start));
        return;
      end
    end
  endtask

  task automatic drain_lookups();
    longint start;
    start = cycle;
    request_stream = 0;
    while (request_keys.size() > 0 || request_valid || outstanding.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        error($sformatf("%0d requests outstanding after %0d cycles", outstanding.size(), cycle - start));
        return;
      end
    end
  endtask

  task automatic read_counter(bit [7:0] address, output bit [31:0] value);
    run_command(counter_word(address), -1, value);
  endtask

  task automatic expect_counter(bit [7:0] address, longint expected);
    bit [31:0] value;
    read_counter(address, value);
    if (value != expected) error($sformatf("counter %0d reads %0d, expected %0d", address, value, expected));
  endtask

  // Poll the stash occupancy until it reaches expected.
  task automatic expect_stash_drains(int expected, int limit);
    bit [31:0] value;
    longint start;
    start = cycle;
    read_counter(COUNTER_STASH, value);
    while (value != expected && cycle - start < limit) begin
      wait_cycles(100);
      read_counter(COUNTER_STASH, value);
    end
    if (value != expected) error($sformatf("stash holds %0d entries %0d cycles after a slot was freed, expected %0d", value, cycle - start, expected));
  endtask

  task automatic set_walk_limit(int limit);
    bit [31:0] response;
    run_command(configure_word(ADDRESS_WALK_LIMIT, 48'(limit)), STATUS_CONFIGURED, response);
  endtask

  task automatic insert_keys(key_list_t keys, int expected);
    int last;
    bit [31:0] response;
    foreach (keys[i]) last = send(insert_word(keys[i], random_handle()), expected);
    if (keys.size() > 0) wait_response(last, response);
  endtask

  task automatic delete_keys(key_list_t keys, int expected);
    int last;
    bit [31:0] response;
    foreach (keys[i]) last = send(delete_word(keys[i]), expected);
    if (keys.size() > 0) wait_response(last, response);
  endtask

  // Delete every key of the groups that is still stored.
  task automatic delete_groups(key_list_t groups[$]);
    key_list_t rest;
    foreach (groups[g]) foreach (groups[g][i]) if (model.is_present(groups[g][i])) rest.push_back(groups[g][i]);
    delete_keys(rest, STATUS_DELETED);
  endtask

  // Delete every stored key, stash entries included.
  task automatic empty_table();
    key_list_t keys;
    keys = model.present_keys;
    if (keys.size() > 0) note($sformatf("deleting all %0d entries", keys.size()));
    delete_keys(keys, STATUS_DELETED);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_counter(COUNTER_STASH, 0);
  endtask

  // Insert fresh keys until the table holds target entries.
  task automatic fill_table(int target, int shard);
    longint start;
    int missing;
    start = cycle;
    while (model.occupancy() < target) begin
      missing = target - model.occupancy() - command_queue.size() - expected_responses.size();
      for (int i = 0; i < missing; i++) void'(send(insert_word(fresh_key(shard), random_handle())));
      @(negedge clk);
      if (cycle - start > 400000) begin
        error($sformatf("table holds %0d entries after %0d cycles of filling, target %0d", model.occupancy(), cycle - start, target));
        return;
      end
    end
    drain_commands();
    note($sformatf("filled %0d entries in %0d cycles, %0d rejected", model.occupancy(), cycle - start, model.rejects));
  endtask

  // Offer one insert and one delete every update_interval cycles.
  task automatic periodic_updates();
    key_t key;
    int sequence_number;
    forever begin
      @(negedge clk);
      if (updates_on && rst_n) begin
        if (cycle % update_interval == 0) begin
          key = fresh_key(update_shard);
          sequence_number = send(insert_word(key, random_handle()));
          if (updates_counted) begin
            offered_inserts.push_back(sequence_number);
            offered_commands.push_back(sequence_number);
          end
        end
        if (cycle % update_interval == update_interval / 2 && model.occupancy() > 0) begin
          key = model.any_present_key();
          if (!protected_keys.exists(key)) begin
            sequence_number = send(delete_word(key));
            if (updates_counted) offered_commands.push_back(sequence_number);
          end
        end
      end
    end
  endtask

  // Sort the counted inserts by their outcome at the deadline.
  function automatic void count_inserts(longint deadline, output int stored, output int rejected, output int late);
    int status;
    stored = 0;
    rejected = 0;
    late = 0;
    foreach (offered_inserts[i]) begin
      if (responses.exists(offered_inserts[i]) && response_cycles[offered_inserts[i]] <= deadline) begin
        status = responses[offered_inserts[i]][31:28];
        if (status == STATUS_INSERTED || status == STATUS_SPILLED) stored++;
        if (status == STATUS_REJECTED) rejected++;
      end else begin
        late++;
      end
    end
  endfunction

  // Share of the counted inserts that were stored by the deadline.
  function automatic real insert_rate(longint deadline);
    int effective;
    int rejected;
    int late;
    count_inserts(deadline, effective, rejected, late);
    note($sformatf("%0d inserts offered: %0d stored, %0d rejected, %0d without response by cycle %0d", offered_inserts.size(), effective, rejected,
                   late, deadline));
    return offered_inserts.size() > 0 ? 100.0 * effective / offered_inserts.size() : 0.0;
  endfunction

  function automatic real command_rate(longint deadline);
    int done;
    done = 0;
    foreach (offered_commands[i]) begin
      if (responses.exists(offered_commands[i]) && response_cycles[offered_commands[i]] <= deadline) done++;
    end
    return offered_commands.size() > 0 ? 100.0 * done / offered_commands.size() : 0.0;
  endfunction

  // Assert rst_n at a random point of a cycle for exactly four cycles.
  task automatic pulse_reset();
    int percent;
    @(negedge clk);
    percent = $urandom_range(0, 1) ? $urandom_range(5, 44) : $urandom_range(56, 95);
    #(period_ns * percent / 100.0);
    rst_n = 0;
    request_valid = 0;
    command_valid = 0;
    request_taken = 0;
    command_taken = 0;
    request_stream = 0;
    updates_on = 0;
    request_keys.delete();
    command_queue.delete();
    request_ready_seen = 0;
    command_ready_seen = 0;
    #(period_ns * 4);
    rst_n = 1;
    note("reset released");
  endtask

  // Reset and, when asked, offer a lookup and an insert from the release on.
  task automatic reset_tile(bit access_after, key_t access_key);
    pulse_reset();
    if (access_after) begin
      request_keys.push_back(access_key);
      void'(send(insert_word(access_key, random_handle()), STATUS_INSERTED));
    end
    wait_ready();
    if (access_after && first_request_edge != first_request_ready_edge) begin
      error($sformatf("request_ready rose at cycle %0d but the waiting request was taken at cycle %0d", first_request_ready_edge, first_request_edge));
    end
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    @(negedge clk);
    while (!(request_ready_seen && command_ready_seen) || release_pending) begin
      @(negedge clk);
      if (cycle - start > 4 * CLEAR_LIMIT) begin
        error("request_ready or command_ready never rose after reset");
        return;
      end
    end
    note($sformatf("ready %0d cycles after the release", first_request_ready_edge - release_edge));
  endtask

  function automatic void stop_traffic();
    request_stream = 0;
    updates_on = 0;
    lookup_pool.delete();
    lookup_pool_pct = 0;
    lookup_present_pct = 0;
    lookup_fresh_shard = -1;
    lookup_rotate = 0;
    lookup_other_pct = 0;
  endfunction

  // Runs

  // Insert count random keys and wait for the last response.
  task automatic insert_random(int count);
    key_list_t keys;
    for (int i = 0; i < count; i++) keys.push_back(random_key());
    insert_keys(keys, -1);
  endtask

  // Fill the tile from reset to 85% load and measure one window of lookups and updates.
  task automatic workload_seed(int stimulus_seed, int window, output real insert_pct, output real lookup_pct, output real command_pct,
                               output int stash);
    longint start;
    longint window_start;
    longint window_end;
    longint lookups_start;
    int placed;
    int rejected;
    int late;
    bit [31:0] value;

    // Reseed so that each seed gives the same stimulus in any run
    void'($urandom(stimulus_seed));
    stop_traffic();
    drain_lookups();
    drain_commands();
    reset_tile(0, '0);

    start = cycle;
    while (model.occupancy() < WORKLOAD_TARGET) begin
      insert_random(WORKLOAD_TARGET - model.occupancy() < WORKLOAD_BATCH ? WORKLOAD_TARGET - model.occupancy() : WORKLOAD_BATCH);
      if (cycle - start > 100000) begin
        error($sformatf("workload: seed %0d, table holds %0d entries after %0d cycles of filling, target %0d", stimulus_seed, model.occupancy(),
                        cycle - start, WORKLOAD_TARGET));
        return;
      end
    end
    note($sformatf("workload: seed %0d, filled %0d entries in %0d cycles, %0d rejected", stimulus_seed, model.occupancy(), cycle - start,
                   model.rejects));

    // Offer an insert in cycle 32k and a delete in cycle 32k + 16 of the window
    lookup_present_pct = 50;
    request_offer_pct = 100;
    request_stream = 1;
    offered_inserts.delete();
    offered_commands.delete();
    window_start = cycle;
    lookups_start = lookups_total;
    for (int k = 0; k < window / UPDATE_INTERVAL; k++) begin
      offered_inserts.push_back(send(insert_word(random_key(), random_handle())));
      offered_commands.push_back(offered_inserts[$]);
      wait_cycles(UPDATE_INTERVAL / 2);
      offered_commands.push_back(send(delete_word(model.any_present_key())));
      wait_cycles(UPDATE_INTERVAL / 2);
    end
    window_end = cycle;
    lookup_pct = 100.0 * (lookups_total - lookups_start) / (window_end - window_start);
    request_stream = 0;
    drain_lookups();
    drain_commands();

    count_inserts(window_end + WORKLOAD_DEADLINE, placed, rejected, late);
    insert_pct = offered_inserts.size() > 0 ? 100.0 * placed / offered_inserts.size() : 0.0;
    command_pct = command_rate(window_end + WORKLOAD_DEADLINE);
    read_counter(COUNTER_STASH, value);
    stash = int'(value);
    note($sformatf("workload: seed %0d, %0d of %0d inserts placed (%0.2f%%), %0d rejected, %0d without response, lookup rate %0.2f%%, stash %0d",
                   stimulus_seed, placed, offered_inserts.size(), insert_pct, rejected, late, lookup_pct, stash));
  endtask

  // Report the lowest rates over the seeds. A low insert rate is a measured figure and never fails the run.
  task automatic run_workload();
    int seeds;
    int window;
    int below;
    real insert_pct;
    real lookup_pct;
    real command_pct;
    int stash;
    real insert_lowest;
    real insert_sum;
    real lookup_lowest;
    real command_lowest;
    int stash_max;
    if (!$value$plusargs("rate_seeds=%d", seeds)) seeds = WORKLOAD_SEEDS;
    if (!$value$plusargs("window=%d", window)) window = 8192;
    watchdog_limit = cycle + 200000 + 60000 * longint'(seeds);
    note($sformatf("workload: %0d seeds from seed %0d, fill to %0d entries (85%%), window of %0d cycles", seeds, seed, WORKLOAD_TARGET, window));

    below = 0;
    insert_lowest = 100.0;
    insert_sum = 0.0;
    lookup_lowest = 100.0;
    command_lowest = 100.0;
    stash_max = 0;
    for (int i = 0; i < seeds; i++) begin
      workload_seed(seed + i, window, insert_pct, lookup_pct, command_pct, stash);
      if (insert_pct < 99.0) below++;
      if (insert_pct < insert_lowest) insert_lowest = insert_pct;
      insert_sum += insert_pct;
      if (lookup_pct < lookup_lowest) lookup_lowest = lookup_pct;
      if (command_pct < command_lowest) command_lowest = command_pct;
      if (stash > stash_max) stash_max = stash;
    end

    figure("lookup_rate_pct", lookup_lowest);
    figure("insert_rate_pct", insert_lowest);
    figure("insert_rate_mean_pct", insert_sum / seeds);
    figure("insert_rate_seeds_below_99", below);
    figure("workload_seeds", seeds);
    figure("workload_command_rate_pct", command_lowest);
    figure("stash_occupancy_max", stash_max);
  endtask

  // Run one command and measure the cycles from its transfer to its response.
  task automatic timed_command(bit [143:0] word, int expected, output int latency);
    int sequence_number;
    bit [31:0] response;
    sequence_number = send(word, expected);
    wait_response(sequence_number, response);
    latency = int'(response_cycles[sequence_number] - accept_cycles[sequence_number]);
  endtask

  // Time updates of shard 0 without lookups and again with a lookup of shard 0 in every cycle.
  // Lookups win the macros, so the walker waits exactly WALKER_WAIT cycles for its read. The arbiter then
  // holds lookups off for three cycles, which serves the write after the CHECK cycle without a second wait.
  task automatic walker_arbitration();
    string names[3];
    int operations[3];
    int waits[3];
    int idle[3];
    int loaded[3];
    int latency;
    int missed;
    longint start;
    longint lookups_start;
    key_list_t group;
    key_t key;
    names = '{"delete of an absent key", "insert", "delete"};
    operations = '{1, 2, 2};
    waits = '{1, 1, 1};

    note("latency: updates of shard 0 with no lookups");
    group = make_group(0, 1);
    key = group[0];
    timed_command(delete_word(key), STATUS_NOT_FOUND, idle[0]);
    timed_command(insert_word(key, random_handle()), STATUS_INSERTED, idle[1]);
    timed_command(delete_word(key), STATUS_DELETED, idle[2]);
    foreach (names[i]) note($sformatf("latency: %s responds after %0d cycles", names[i], idle[i]));

    note("latency: the same updates with a lookup of shard 0 in every cycle");
    lookup_fresh_shard = 0;
    lookup_present_pct = 0;
    request_offer_pct = 100;
    request_stream = 1;
    for (int round = 0; round < 6; round++) begin
      group = make_group(0, 1);
      key = group[0];
      for (int step = 0; step < 3; step++) begin
        // Leave the walker idle for longer than its wait limit
        wait_cycles(WALKER_WAIT + 8 + $urandom_range(0, 7));
        start = cycle;
        lookups_start = lookups_total;
        case (step)
          0: timed_command(delete_word(key), STATUS_NOT_FOUND, latency);
          1: timed_command(insert_word(key, random_handle()), STATUS_INSERTED, latency);
          default: timed_command(delete_word(key), STATUS_DELETED, latency);
        endcase
        missed = int'((cycle - start) - (lookups_total - lookups_start));
        loaded[step] = latency;
        // Allow two held-back requests for each walker operation
        if (missed > 2 * operations[step]) begin
          error($sformatf("latency: the request link missed %0d cycles during the %s, so the walker was not held off by lookups", missed,
                          names[step]));
        end else if (latency != idle[step] + WALKER_WAIT * waits[step]) begin
          error($sformatf("latency: %s responded after %0d cycles against a lookup in every cycle, expected %0d (%0d idle plus %0d waits of %0d cycles for the walker's %0d macro operations)",
                          names[step], latency, idle[step] + WALKER_WAIT * waits[step], idle[step], waits[step], WALKER_WAIT, operations[step]));
        end
      end
      note($sformatf("latency: round %0d, %s after %0d, %s after %0d, %s after %0d cycles", round, names[0], loaded[0], names[1], loaded[1],
                     names[2], loaded[2]));
    end
    request_stream = 0;
  endtask

  task automatic run_latency();
    int isolated_max;
    key_t key;
    note("latency: single lookups in the empty tile");
    isolated_max = 0;
    for (int i = 0; i < 24; i++) begin
      if (i == 12) begin
        note("latency: single lookups with 256 entries stored");
        fill_table(256, -1);
        wait_cycles(50);
      end
      key = i % 2 == 1 && model.occupancy() > 0 ? model.any_present_key() : random_key();
      request_keys.push_back(key);
      drain_lookups();
      if (latency_last != LATENCY_UNCONTENDED) error($sformatf("single lookup took %0d cycles, expected %0d", latency_last, LATENCY_UNCONTENDED));
      if (latency_last > isolated_max) isolated_max = latency_last;
      wait_cycles($urandom_range(0, 4));
    end

    note("latency: lookups every cycle, result_ready held at 1");
    latency_max = 0;
    lookup_present_pct = 50;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles(2000);
    drain_lookups();
    if (isolated_max > latency_max) latency_max = isolated_max;
    if (latency_max > LATENCY_LIMIT) error($sformatf("longest uncontended latency is %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    figure("lookup_latency_cycles", latency_max);
    walker_arbitration();
  endtask

  task automatic run_single_shard();
    longint window_start;
    longint window_end;
    longint lookups_start;
    int window;
    window = 4096;
    note("single_shard: filling shard 0 to 870 entries (85%)");
    fill_table(870, 0);

    note("single_shard: lookups every cycle to shard 0, one insert and one delete every 32 cycles to shard 0");
    lookup_present_pct = 50;
    lookup_fresh_shard = 0;
    request_offer_pct = 100;
    request_stream = 1;
    update_shard = 0;
    update_interval = UPDATE_INTERVAL;
    updates_counted = 1;
    offered_inserts.delete();
    offered_commands.delete();
    @(negedge clk);
    while (cycle % UPDATE_INTERVAL != UPDATE_INTERVAL - 1) @(negedge clk);
    updates_on = 1;
    window_start = cycle;
    lookups_start = lookups_total;
    wait_cycles(window);
    window_end = cycle;
    updates_on = 0;
    updates_counted = 0;
    note($sformatf("single_shard: %0d commands waiting or in flight at the end of the window", command_queue.size() + expected_responses.size()));
    figure("single_shard_lookup_rate_pct", 100.0 * (lookups_total - lookups_start) / (window_end - window_start));
    request_stream = 0;
    drain_commands();
    figure("single_shard_insert_rate_pct", insert_rate(window_end + 1024));
    figure("single_shard_command_rate_pct", command_rate(window_end + 1024));
  endtask

  // Five keys share both buckets, so with a small walk limit the fifth insert spills.
  task automatic spill_round(int round, int limit, int follow);
    key_list_t group;
    key_list_t rest;
    key_t focus;
    int spill;
    bit [31:0] response;
    bit [31:0] reinserts_before;
    bit [31:0] reinserts_after;
    set_walk_limit(limit);
    group = make_group(round % 4, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    focus = group[$urandom_range(0, 3)];
    lookup_pool = group;
    if (follow == 0) begin
      lookup_pool.delete();
      lookup_pool.push_back(focus);
    end
    if (follow == 3) begin
      lookup_pool = group[0:3];
      lookup_rotate = 1;
    end
    lookup_pool_pct = 100;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles($urandom_range(4, 24));

    spill = send(insert_word(group[4], random_handle()), STATUS_SPILLED);
    case (follow)
      0: begin
        wait_response(spill, response);
        wait_cycles(150);
        read_counter(COUNTER_REINSERTS, reinserts_before);
        run_command(delete_word(focus), STATUS_DELETED, response);
        lookup_pool = group;
        wait_cycles(300);
        expect_stash_drains(0, 3000);
        read_counter(COUNTER_REINSERTS, reinserts_after);
        if (reinserts_after == reinserts_before) begin
          note($sformatf("round %0d: the key looked up every cycle was the entry in the stash", round));
          focus_covered++;
        end
      end
      3: begin
        wait_response(spill, response);
        wait_cycles(300);
        lookup_rotate = 0;
        lookup_pool = group;
        run_command(delete_word(group[$urandom_range(0, 4)]), STATUS_DELETED, response);
        wait_cycles(300);
        expect_stash_drains(0, 3000);
      end
      1: begin
        run_command(delete_word(limit == 0 ? group[4] : group[$urandom_range(0, 3)]), STATUS_DELETED, response);
        wait_cycles(300);
        expect_stash_drains(0, 3000);
      end
      default: begin
        focus = group[$urandom_range(0, 4)];
        run_command(insert_word(focus, 15'h7FFF - handle_t'(round)), STATUS_REPLACED, response);
        wait_cycles(300);
      end
    endcase

    rest.delete();
    foreach (group[i]) if (model.is_present(group[i])) rest.push_back(group[i]);
    delete_keys(rest, STATUS_DELETED);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_stash_drains(0, 1000);
    request_stream = 0;
  endtask

  // Spill one of four resident keys while each of them is looked up in turn, so that the key
  // in the carry register is looked up in every cycle around the stash write and the marker.
  task automatic marker_round(int round);
    key_list_t group;
    key_list_t rest;
    int spill;
    bit [31:0] response;
    set_walk_limit(1 + round % 3);
    group = make_group(round % 4, 5);
    insert_keys(group[0:3], STATUS_INSERTED);

    // Look up the resident keys back to back, with some lookups of other shards mixed in
    lookup_pool = group[0:3];
    lookup_rotate = 1;
    lookup_turn = $urandom_range(0, 3);
    lookup_pool_pct = 100;
    lookup_other_pct = round % 5 == 0 ? 0 : $urandom_range(1, 30);
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles($urandom_range(2, 40));

    // Spill and keep looking up until well after the response
    spill = send(insert_word(group[4], random_handle()), STATUS_SPILLED);
    wait_response(spill, response);
    wait_cycles(40);
    stop_traffic();

    // Remove the group, stash entry included
    rest.delete();
    foreach (group[i]) if (model.is_present(group[i])) rest.push_back(group[i]);
    delete_keys(rest, STATUS_DELETED);
  endtask

  task automatic run_spill();
    int limits[4];
    limits = '{1, 2, 3, 5};
    focus_covered = 0;
    note("spill: delete or insert directly behind a spilling insert");
    for (int round = 0; round < 9; round++) begin
      note($sformatf("spill: round %0d, walk limit %0d, %s behind the spill", round, round % 3, round < 6 ? "delete" : "insert"));
      spill_round(round, round % 3, round < 6 ? 1 : 2);
    end
    note("spill: lookups of one key every cycle around the spill");
    for (int round = 9; round < 25; round++) begin
      note($sformatf("spill: round %0d, walk limit %0d", round, limits[round % 4]));
      spill_round(round, limits[round % 4], 0);
    end
    note("spill: lookups rotating over the four resident keys around the spill");
    for (int round = 25; round < 49; round++) begin
      note($sformatf("spill: round %0d, walk limit %0d", round, limits[round % 4]));
      spill_round(round, limits[round % 4], 3);
    end
    note("spill: every resident key looked up in turn around the spill, other shards mixed in");
    for (int round = 49; round < 169; round++) marker_round(round);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_counter(COUNTER_STASH, 0);
    figure("spill_rounds_focus_stashed", focus_covered);
    if (focus_covered == 0) note("spill: the key looked up every cycle was never the one left in the stash");
  endtask

  // Offer one insert and one delete every 32 cycles, every other pair in shard 1.
  task automatic command_window(int length, output real rate);
    key_t victim;
    int shard;
    int sequence_number;
    offered_inserts.delete();
    offered_commands.delete();
    for (int i = 0; i < length / UPDATE_INTERVAL; i++) begin
      shard = i % 2 == 0 ? 1 : -1;
      do victim = fresh_key(shard);
      while (shares_bucket(victim, protected_place));
      sequence_number = send(insert_word(victim, random_handle()));
      offered_commands.push_back(sequence_number);
      offered_inserts.push_back(sequence_number);
      wait_cycles(UPDATE_INTERVAL / 2);
      for (int attempt = 0; attempt < 16; attempt++) begin
        victim = model.any_present_key();
        if (!protected_keys.exists(victim) && (shard < 0 || model.shard_of(victim) == shard)) begin
          offered_commands.push_back(send(delete_word(victim)));
          break;
        end
      end
      wait_cycles(UPDATE_INTERVAL / 2);
    end
    window_closed = cycle;
    note($sformatf("%0d commands waiting or in flight at the end of the window", command_queue.size() + expected_responses.size()));
    drain_commands();
    rate = command_rate(window_closed + 512);
  endtask

  // Hold 5 stash entries for one shard, so that its next walk is refused while the stash has room.
  task automatic shard_stash_limit();
    key_list_t groups[$];
    key_list_t group;
    bit [31:0] response;
    bit [31:0] rejects;
    note("stash: at most 5 entries held for one shard");
    set_walk_limit(0);
    read_counter(COUNTER_REJECTS, rejects);
    for (int g = 0; g < 6; g++) begin
      group = make_group(2, 5);
      groups.push_back(group);
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], random_handle()), g < 5 ? STATUS_SPILLED : STATUS_REJECTED, response);
    end
    expect_counter(COUNTER_STASH, 5);
    expect_counter(COUNTER_REJECTS, rejects + 1);

    // Spill from another shard into the free entries
    for (int shard = 0; shard < 4; shard++) begin
      if (shard == 2) continue;
      group = make_group(shard, 5);
      groups.push_back(group);
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    end
    expect_counter(COUNTER_STASH, 8);

    // Free one entry of the full shard, so that its rejected insert spills
    run_command(delete_word(groups[0][4]), STATUS_DELETED, response);
    run_command(insert_word(groups[5][4], random_handle()), STATUS_SPILLED, response);
    expect_counter(COUNTER_STASH, 8);

    delete_groups(groups);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_stash_drains(0, 1000);
  endtask

  // Unblock a stash entry of shard 3 while commands of the other shards fill the window without a
  // gap. The entry must be re-inserted before the commands end, because only its own shard's
  // commands hold it back.
  task automatic reinsert_beside_commands();
    key_list_t group;
    key_list_t others;
    bit [31:0] response;
    bit [31:0] reinserts_before;
    bit [31:0] reinserts_after;
    note("stash: a re-insert is not held up by commands of other shards");
    set_walk_limit(0);
    group = make_group(3, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    read_counter(COUNTER_REINSERTS, reinserts_before);
    for (int i = 0; i < 24; i++) others.push_back(model.craft_in_shard(i % 3));
    foreach (others[i]) void'(send(insert_word(others[i], random_handle()), STATUS_INSERTED));
    void'(send(delete_word(group[0]), STATUS_DELETED));
    foreach (others[i]) void'(send(delete_word(others[i]), STATUS_DELETED));
    foreach (others[i]) void'(send(insert_word(others[i], random_handle()), STATUS_INSERTED));
    read_counter(COUNTER_REINSERTS, reinserts_after);
    if (reinserts_after == reinserts_before) error("the unblocked stash entry of shard 3 was not re-inserted while 48 commands of other shards ran");
    delete_keys(others, STATUS_DELETED);
    others = group[1:4];
    delete_keys(others, STATUS_DELETED);
    expect_counter(COUNTER_STASH, 0);
  endtask

  // Hold 5 stash entries for shard 0 and unblock one of them just before four shard 1 commands
  // fill the issue window behind a long shard 1 walk. The entry must be re-inserted meanwhile,
  // so that the shard 0 insert queued behind the window finds an entry to reserve.
  task automatic reinsert_beside_full_window();
    key_list_t groups[$];
    key_list_t group;
    key_list_t walking;
    key_list_t last;
    bit [31:0] response;
    note("stash: a re-insert is not held up by a full window of another shard's commands");
    set_walk_limit(0);
    for (int g = 0; g < 5; g++) begin
      group = make_group(0, 5);
      groups.push_back(group);
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    end
    walking = make_group(1, 5);
    insert_keys(walking[0:3], STATUS_INSERTED);
    last = make_group(0, 5);
    insert_keys(last[0:3], STATUS_INSERTED);
    groups.push_back(walking);
    groups.push_back(last);
    set_walk_limit(20);

    // Keep the shard 1 walker waiting for the macros
    lookup_pool = walking[0:3];
    lookup_rotate = 1;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles(40);

    void'(send(delete_word(groups[0][0]), STATUS_DELETED));
    void'(send(insert_word(walking[4], random_handle()), STATUS_SPILLED));
    for (int i = 0; i < 4; i++) void'(send(insert_word(walking[i], random_handle()), STATUS_REPLACED));
    void'(send(insert_word(last[4], random_handle()), STATUS_SPILLED));
    drain_commands();
    stop_traffic();
    drain_lookups();

    delete_groups(groups);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_stash_drains(0, 1000);
  endtask

  // Fill the stash at walk limit 0 in a table 42% full, then raise the limit. The write must unblock
  // every stash entry, so the stash drains and no later insert is rejected.
  task automatic stash_drain();
    bit [31:0] stash;
    int inserts[$];
    int rejected;
    note("stash_drain: filling the stash at walk limit 0 from reset");
    stop_traffic();
    drain_lookups();
    drain_commands();
    reset_tile(0, '0);
    set_walk_limit(0);
    stash = 0;
    while (stash < STASH_ENTRIES && model.occupancy() < 4096) begin
      insert_random(64);
      read_counter(COUNTER_STASH, stash);
    end
    note($sformatf("stash_drain: stash holds %0d entries with %0d keys stored", stash, model.occupancy()));

    // Raise the limit and leave the tile idle
    set_walk_limit(63);
    wait_cycles(3000);
    read_counter(COUNTER_STASH, stash);
    if (stash != 0) begin
      error($sformatf("stash_drain: stash holds %0d entries 3000 cycles after the walk limit went from 0 to 63 with %0d keys stored, expected 0",
                      stash, model.occupancy()));
    end

    for (int i = 0; i < 200; i++) inserts.push_back(send(insert_word(random_key(), random_handle())));
    drain_commands();
    rejected = 0;
    foreach (inserts[i]) if (responses[inserts[i]][31:28] == STATUS_REJECTED) rejected++;
    if (rejected > 0) error($sformatf("stash_drain: %0d of 200 inserts rejected after the walk limit was raised to 63", rejected));
    note($sformatf("stash_drain: stash %0d after 3000 idle cycles, %0d of 200 inserts rejected", stash, rejected));
  endtask

  task automatic run_stash();
    key_list_t groups[$];
    key_list_t group;
    key_list_t all_keys;
    bit [31:0] response;
    bit [31:0] spills_before;
    bit [31:0] spills_after;
    real rate;

    note("stash: filling the stash with walk limit 0");
    set_walk_limit(0);
    request_offer_pct = 100;
    lookup_pool_pct = 100;
    request_stream = 1;
    for (int g = 0; g < 9; g++) begin
      group = make_group(g % 4, 5);
      groups.push_back(group);
      foreach (group[i]) lookup_pool.push_back(group[i]);
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], random_handle()), g < 8 ? STATUS_SPILLED : STATUS_REJECTED, response);
    end
    expect_counter(COUNTER_STASH, 8);
    run_command(insert_word(random_key(), random_handle()), STATUS_INSERTED, response);
    run_command(delete_word(groups[0][4]), STATUS_DELETED, response);
    expect_counter(COUNTER_STASH, 7);
    run_command(insert_word(groups[8][4], random_handle()), STATUS_SPILLED, response);
    expect_counter(COUNTER_STASH, 8);
    wait_cycles(200);

    note("stash: emptying the table, the stash must drain as slots free up");
    foreach (groups[g]) begin
      all_keys.delete();
      foreach (groups[g][i]) if (model.is_present(groups[g][i])) all_keys.push_back(groups[g][i]);
      delete_keys(all_keys, STATUS_DELETED);
    end
    all_keys = model.present_keys;
    delete_keys(all_keys, STATUS_DELETED);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_counter(COUNTER_STASH, 0);
    shard_stash_limit();
    reinsert_beside_commands();
    reinsert_beside_full_window();

    note("stash: insert or delete of a key while it is re-inserted from the stash");
    for (int round = 0; round < 16; round++) begin
      group = make_group(round % 4, 5);
      lookup_pool = group;
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], 15'd1), STATUS_SPILLED, response);
      wait_cycles(60);
      run_command(delete_word(group[0]), STATUS_DELETED, response);
      wait_cycles(round % 8 * 2);
      if (round < 8) run_command(insert_word(group[4], 15'd2), STATUS_REPLACED, response);
      else run_command(delete_word(group[4]), STATUS_DELETED, response);
      lookup_pool.delete();
      lookup_pool.push_back(group[4]);
      wait_cycles(200);
      run_command(delete_word(group[1]), STATUS_DELETED, response);
      wait_cycles(200);
      all_keys.delete();
      foreach (group[i]) if (model.is_present(group[i])) all_keys.push_back(group[i]);
      delete_keys(all_keys, STATUS_DELETED);
      lookup_pool = group;
      wait_cycles(100);
      expect_counter(COUNTER_OCCUPANCY, 0);
      expect_counter(COUNTER_STASH, 0);
    end

    note("stash: a key that can never be placed, with walk limit 63 and commands flowing");
    set_walk_limit(63);
    fill_table(1000, -1);
    group = make_group(1, 5);
    protected_place = model.place_of(group[0]);
    foreach (group[i]) protected_keys[group[i]] = group[i];
    lookup_pool = group;
    lookup_pool_pct = 20;
    lookup_present_pct = 40;
    insert_keys(group[0:3], -1);
    note("stash: commands without the stuck entry");
    command_window(2048, rate);
    figure("flowing_command_rate_pct", rate);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    note("stash: no retry of the stuck entry until a delete completes in its shard");
    wait_cycles(1500);
    read_counter(COUNTER_SPILLS, spills_before);
    wait_cycles(2000);
    read_counter(COUNTER_SPILLS, spills_after);
    if (spills_after != spills_before) error($sformatf("spills went from %0d to %0d with no command, so the stuck entry was retried without a delete",
                                                       spills_before, spills_after));
    note("stash: commands with the stuck entry");
    command_window(4096, rate);
    figure("stuck_stash_command_rate_pct", rate);
    if (command_rate(window_closed + 2048) < 100.0) error("commands behind a stash entry that cannot be placed took over 2048 cycles");
    read_counter(COUNTER_STASH, response);
    if (response < 1) error($sformatf("stash holds %0d entries, expected at least the one key that cannot be placed", response));
    protected_keys.delete();
    stash_drain();
  endtask

  task automatic run_reset();
    key_list_t old_keys;
    key_list_t group;
    bit [31:0] response;
    bit [47:0] seeds;
    for (int round = 0; round < 6; round++) begin
      note($sformatf("reset: round %0d", round));
      if (round % 2 == 1) begin
        old_keys = model.present_keys;
        delete_keys(old_keys, STATUS_DELETED);
        seeds = {$urandom, $urandom};
        run_command(configure_word(ADDRESS_SEEDS, seeds), STATUS_CONFIGURED, response);
        set_walk_limit($urandom_range(0, 5));
      end
      fill_table(1000, -1);
      old_keys = model.present_keys;
      for (int i = 0; i < 200; i++) void'(send(insert_word(random_key(), random_handle())));
      lookup_pool = old_keys;
      lookup_pool_pct = 70;
      request_offer_pct = 80;
      request_stream = 1;
      result_ready_pct = $urandom_range(30, 100);
      response_ready_pct = $urandom_range(30, 100);
      update_shard = -1;
      update_interval = 8;
      updates_on = 1;
      wait_cycles($urandom_range(50, 700));

      reset_tile(1, old_keys[$urandom_range(0, old_keys.size() - 1)]);
      result_ready_pct = 100;
      response_ready_pct = 100;
      note($sformatf("reset: all %0d keys stored before the reset must miss", old_keys.size()));
      foreach (old_keys[i]) request_keys.push_back(old_keys[i]);
      drain_lookups();
      expect_counter(COUNTER_INSERTS, 1);
      expect_counter(COUNTER_OCCUPANCY, 1);
      for (int address = 0; address <= 12; address++) read_counter(8'(address), response);
    end

    note("reset: a second reset during the clear");
    pulse_reset();
    wait_cycles($urandom_range(20, 200));
    pulse_reset();
    wait_ready();

    note("reset: seeds and walk limit return to their reset values");
    request_stream = 1;
    group = make_group(2, 5);
    lookup_pool = group;
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    if (response[25:20] != 63) error($sformatf("walk of %0d moves after reset, expected the reset walk limit 63", response[25:20]));
    figure("reset_ready_cycles", reset_ready_worst);
  endtask

  // Assert rst_n at sixteen points of a cycle with a lookup and an insert held valid at the ports.
  // The monitor checks that neither transfers while rst_n is low, and the tile must then take both
  // and answer them as after any reset.
  task automatic run_reset_entry();
    real offset_ns;
    key_t key;
    int sequence_number;
    int live;
    bit [31:0] response;

    live = 0;
    result_ready_pct = 100;
    response_ready_pct = 100;
    for (int step = 0; step < RESET_OFFSETS; step++) begin
      offset_ns = period_ns * (step + 0.5) / RESET_OFFSETS;

      // Keep both links busy so that both readies are 1 when the reset comes
      lookup_present_pct = 0;
      request_offer_pct = 100;
      request_stream = 1;
      repeat (6) void'(send(insert_word(random_key(), random_handle())));
      wait_cycles(8);

      // Offer a fresh lookup and insert, assert rst_n and keep both valid through the reset
      @(posedge clk);
      #(offset_ns);
      key = random_key();
      request_stream = 0;
      request_keys.delete();
      request_taken = 0;
      present_request(key);
      command_queue.delete();
      command_taken = 0;
      sequence_number = send(insert_word(key, random_handle()), STATUS_INSERTED);
      command_data = command_queue[0].word;
      command_valid = 1;
      if (request_ready && command_ready) live++;
      else note($sformatf("reset_entry: request_ready %0d, command_ready %0d at the assertion", request_ready, command_ready));
      rst_n = 0;
      request_ready_seen = 0;
      command_ready_seen = 0;
      #(period_ns * 4);
      rst_n = 1;
      note($sformatf("reset_entry: rst_n asserted %0.3f ns after a clk edge for 4 cycles, lookup and insert of key %028h held", offset_ns, key));

      // Both held transfers must go in the first cycle with ready at 1, and the key must then hit
      wait_ready();
      if (first_request_edge != first_request_ready_edge) begin
        error($sformatf("reset_entry: request_ready rose at cycle %0d but the held request was taken at cycle %0d", first_request_ready_edge,
                        first_request_edge));
      end
      wait_response(sequence_number, response);
      request_keys.push_back(key);
      drain_lookups();
      drain_commands();
    end

    note($sformatf("reset_entry: %0d of %0d resets found both readies at 1", live, RESET_OFFSETS));
    if (live < RESET_OFFSETS) error($sformatf("reset_entry: only %0d of %0d resets came with both readies at 1", live, RESET_OFFSETS));
    expect_counter(COUNTER_LOOKUPS, lookups_total);
    expect_counter(COUNTER_OCCUPANCY, model.occupancy());
  endtask

  task automatic run_backpressure();
    longint start;
    int accepted;
    int offered;
    bit command_stalled;
    fill_table(600, -1);

    note("backpressure: random result_ready and response_ready");
    lookup_present_pct = 50;
    request_offer_pct = 100;
    request_stream = 1;
    result_ready_pct = 50;
    response_ready_pct = 40;
    update_shard = -1;
    update_interval = 4;
    updates_on = 1;
    wait_cycles(3000);
    updates_on = 0;

    note("backpressure: result_ready held at 0, requests must stop at 64 outstanding");
    result_ready_pct = 0;
    wait_cycles(300);
    if (outstanding.size() != OUTSTANDING_LIMIT) error($sformatf("%0d requests outstanding with result_ready held at 0, expected %0d",
                                                                  outstanding.size(), OUTSTANDING_LIMIT));
    result_ready_pct = 100;
    wait_cycles(100);
    result_ready_pct = 30;
    wait_cycles(300);
    result_ready_pct = 100;

    note("backpressure: response_ready held at 0, the command queue must take 128 commands");
    drain_commands();
    response_ready_pct = 0;
    start = commands_total;
    offered = 0;
    command_stalled = 0;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      if (command_queue.size() < 2) begin
        void'(send(i % 3 == 2 && model.occupancy() > 0 ? delete_word(model.any_present_key()) : insert_word(random_key(), random_handle())));
        offered++;
      end
      if (command_valid && !command_ready) command_stalled = 1;
    end
    accepted = int'(commands_total - start);
    note($sformatf("backpressure: %0d commands taken while responses were held", accepted));
    if (accepted < COMMAND_QUEUE_ENTRIES) error($sformatf("only %0d commands taken with response_ready at 0, the queue holds %0d", accepted,
                                                          COMMAND_QUEUE_ENTRIES));
    if (!command_stalled) error("command_ready never fell with response_ready held at 0 for 400 cycles");
    response_ready_pct = 100;
    drain_commands();

    note("backpressure: shard 0 queue full behind its walker, then lookups to shard 1 with result_ready at 0");
    for (int round = 0; round < 4; round++) begin
      update_shard = 0;
      update_interval = 8;
      updates_on = 1;
      lookup_present_pct = 0;
      lookup_fresh_shard = 0;
      result_ready_pct = 100;
      wait_cycles(400);
      lookup_fresh_shard = 1;
      result_ready_pct = 0;
      wait_cycles(100 + 50 * round);
      result_ready_pct = round % 2 == 0 ? 100 : 20;
      wait_cycles(300);
    end
    updates_on = 0;
    result_ready_pct = 100;
    figure("outstanding_peak", outstanding_peak);
  endtask

  task automatic run_config();
    bit [31:0] response;
    bit [31:0] value;
    key_t key;
    key_list_t group;
    key_list_t keys;
    bit [47:0] seeds;

    note("config: counters after reset");
    for (int address = 0; address <= 12; address++) expect_counter(8'(address), 0);
    expect_counter(8'd255, 0);

    note("config: bad opcodes change nothing");
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 4) continue;
      key = random_key();
      run_command({4'(opcode), 4'd0, 8'd1, 1'b0, random_handle(), key}, STATUS_BAD_OPCODE, response);
      request_keys.push_back(key);
    end
    drain_lookups();
    for (int address = 2; address <= 10; address++) expect_counter(8'(address), 0);
    counter_then_bad_opcode();

    note("config: seed write directly behind an insert into the empty table");
    for (int variant = 0; variant < 4; variant++) begin
      key = random_key();
      void'(send(insert_word(key, random_handle()), STATUS_INSERTED));
      if (variant == 1) void'(send(configure_word(ADDRESS_WALK_LIMIT, 48'd63), STATUS_CONFIGURED));
      if (variant == 2) void'(send(counter_word(COUNTER_OCCUPANCY)));
      if (variant == 3) void'(send(delete_word(key), STATUS_DELETED));
      run_command(configure_word(ADDRESS_SEEDS, {$urandom, $urandom}), variant == 3 ? STATUS_CONFIGURED : STATUS_REFUSED, response);
      repeat (4) request_keys.push_back(key);
      drain_lookups();
      if (variant != 3) run_command(delete_word(key), STATUS_DELETED, response);
    end

    note("config: seed write to the empty table, lookups around it");
    lookup_present_pct = 0;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles(20);
    seeds = {$urandom, $urandom};
    run_command(configure_word(ADDRESS_SEEDS, seeds), STATUS_CONFIGURED, response);
    wait_cycles(20);

    note("config: placement follows the new seeds");
    fill_table(200, -1);
    lookup_present_pct = 80;
    set_walk_limit(0);
    group = make_group(2, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    set_walk_limit(4);
    group = make_group(3, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);

    note("config: seed write refused with entries stored");
    run_command(configure_word(ADDRESS_SEEDS, {$urandom, $urandom}), STATUS_REFUSED, response);

    note("config: writes to unused addresses change nothing");
    run_command(configure_word(8'd2, {$urandom, $urandom}), STATUS_CONFIGURED, response);
    run_command(configure_word(8'd255, 48'h3F), STATUS_CONFIGURED, response);
    group = make_group(0, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    if (response[25:20] != 4) error($sformatf("walk of %0d moves, expected 4", response[25:20]));

    note("config: every counter against the model");
    drain_lookups();
    for (int address = 0; address <= 12; address++) read_counter(8'(address), value);
    expect_counter(COUNTER_OCCUPANCY, model.occupancy());
    expect_counter(COUNTER_STASH, 3);

    note("config: empty the table and return to the reset seeds");
    request_stream = 1;
    keys = model.present_keys;
    delete_keys(keys, STATUS_DELETED);
    run_command(configure_word(ADDRESS_SEEDS, 48'hFFFF_FFFF_FFFF), STATUS_CONFIGURED, response);
    issue_window_case();
    group = make_group(1, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    set_walk_limit(2);
    fill_table(1200, -1);
  endtask

  // Fill the issue window behind a long walk in shard 0, with three more shard 0 commands ahead of
  // the commands of idle shards. Lookups of shard 0 keep the walker waiting for the macros, so the
  // walk outlasts every command that may pass it.
  task automatic issue_window_case();
    key_list_t groups[$];
    key_list_t spilled;
    key_list_t resident;
    key_list_t waiting;
    key_t fresh;
    key_t late;
    handle_t handle;
    int walk;
    int passed;
    bit [31:0] response;
    note("config: commands issue past a busy shard, never past their own shard, a configuration write or a counter read");

    // Prepare a stash entry in shard 1 and full buckets in shards 0 and 2
    set_walk_limit(0);
    spilled = make_group(1, 5);
    insert_keys(spilled[0:3], STATUS_INSERTED);
    run_command(insert_word(spilled[4], random_handle()), STATUS_SPILLED, response);
    waiting = make_group(2, 5);
    insert_keys(waiting[0:3], STATUS_INSERTED);
    resident = make_group(0, 5);
    insert_keys(resident[0:3], STATUS_INSERTED);
    set_walk_limit(20);
    fresh = model.craft_in_shard(3);
    late = model.craft_in_shard(3);
    handle = random_handle();
    watched_hit.delete();
    watched_handle.delete();
    watched_handle[fresh] = 15'(0);
    watched_handle[spilled[4]] = handle;
    groups = '{spilled, waiting, resident};

    // Look up shard 0 in almost every cycle, and the keys that pass the walk now and then
    lookup_pool = resident[0:3];
    lookup_pool.push_back(resident[0]);
    lookup_pool.push_back(resident[1]);
    lookup_pool.push_back(resident[2]);
    lookup_pool.push_back(resident[3]);
    lookup_pool.push_back(fresh);
    lookup_pool.push_back(spilled[4]);
    lookup_rotate = 1;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles(40);

    // Queue the commands back to back
    walk = send(insert_word(resident[4], random_handle()), STATUS_SPILLED);
    void'(send(delete_word(resident[4]), STATUS_DELETED));
    void'(send(insert_word(resident[0], random_handle()), STATUS_REPLACED));
    void'(send(insert_word(resident[1], random_handle()), STATUS_REPLACED));
    void'(send(insert_word(fresh, 15'(0)), STATUS_INSERTED));
    void'(send(insert_word(spilled[4], handle), STATUS_REPLACED));
    void'(send(counter_word(COUNTER_INSERTS), -1, 1));
    void'(send(insert_word(late, random_handle()), STATUS_INSERTED));
    void'(send(counter_word(COUNTER_REPLACES), -1, 1));
    void'(send(configure_word(ADDRESS_WALK_LIMIT, 48'd2), STATUS_CONFIGURED));
    void'(send(insert_word(waiting[4], random_handle()), STATUS_SPILLED));
    void'(send(delete_word(spilled[4]), STATUS_DELETED));
    void'(send(counter_word(COUNTER_DELETES), -1, 1));
    drain_commands();
    request_stream = 0;
    drain_lookups();
    stop_traffic();

    // Check that the commands of idle shards ran during the walk
    passed = 0;
    foreach (watched_handle[key]) begin
      if (!watched_hit.exists(key)) begin
        error($sformatf("key %028h never hit with handle %0d after its command", key, watched_handle[key]));
      end else if (watched_hit[key] < response_cycles[walk]) begin
        passed++;
      end else begin
        error($sformatf("key %028h first hit with its new handle at cycle %0d, after the walk in shard 0 responded at cycle %0d, so its command did not pass the walk",
                        key, watched_hit[key], response_cycles[walk]));
      end
    end
    note($sformatf("config: %0d commands of idle shards took effect before the walk of %0d moves responded at cycle %0d", passed,
                   responses[walk][25:20], response_cycles[walk]));
    watched_handle.delete();

    // Clean up
    spilled = '{fresh, late};
    groups.push_back(spilled);
    delete_groups(groups);
    set_walk_limit(63);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_stash_drains(0, 1000);
  endtask

  // Offer a bad opcode at each offset behind a counter read, with 0 to 7 commands ahead, so that
  // its response is stored in the cycle in which the counter read issues. It must still read bad opcode.
  task automatic counter_then_bad_opcode();
    bit [31:0] response;
    int last;
    note("config: a bad opcode behind a counter read, at every offset");
    for (int offset = 0; offset < 10; offset++) begin
      for (int padding = 0; padding < 8; padding++) begin
        for (int i = 0; i < padding; i++) void'(send({4'd9, 4'd0, 8'd0, 1'b0, 15'd0, random_key()}, STATUS_BAD_OPCODE));
        void'(send(counter_word(COUNTER_INSERTS), -1, 1));
        wait_cycles(offset);
        last = send({4'd0, 4'd0, 8'd0, 1'b0, random_handle(), random_key()}, STATUS_BAD_OPCODE);
        wait_response(last, response);
      end
    end
  endtask

  // Random mixed traffic
  task automatic run_random();
    key_list_t pool;
    key_list_t group;
    bit [31:0] response;
    int pick;
    int segments;
    int command_pct;
    int reset_segment;
    segments = 24;
    reset_segment = $urandom_range(8, 16);
    for (int segment = 0; segment < segments; segment++) begin
      if (segment % 8 == 0) begin
        pool.delete();
        for (int g = 0; g < 10; g++) begin
          group = make_group($urandom_range(0, 3), $urandom_range(3, 7));
          foreach (group[i]) pool.push_back(group[i]);
        end
        for (int i = 0; i < 150; i++) pool.push_back(random_key());
        lookup_pool = pool;
      end
      if (segment == reset_segment) begin
        note("random: reset in mid-traffic");
        reset_tile(1, pool[0]);
      end
      lookup_pool_pct = $urandom_range(50, 95);
      lookup_present_pct = 100 - lookup_pool_pct;
      request_offer_pct = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(10, 100);
      request_stream = 1;
      result_ready_pct = $urandom_range(0, 2) == 0 ? 100 : $urandom_range(5, 100);
      response_ready_pct = $urandom_range(0, 2) == 0 ? 100 : $urandom_range(5, 100);
      command_pct = $urandom_range(2, 40);
      note($sformatf("random: segment %0d, lookups %0d%%, result_ready %0d%%, response_ready %0d%%, commands %0d%%", segment, request_offer_pct,
                     result_ready_pct, response_ready_pct, command_pct));
      for (int i = 0; i < 600; i++) begin
        @(negedge clk);
        if (command_queue.size() < 8 && $urandom_range(99) < command_pct) begin
          pick = $urandom_range(99);
          if (pick < 40) void'(send(insert_word(pool[$urandom_range(pool.size() - 1)], random_handle())));
          else if (pick < 70) void'(send(delete_word(pool[$urandom_range(pool.size() - 1)])));
          else if (pick < 78) void'(send(insert_word(random_key(), random_handle())));
          else if (pick < 86) void'(send(counter_word(8'($urandom_range(0, 12)))));
          else if (pick < 91) void'(send(configure_word(ADDRESS_WALK_LIMIT, 48'($urandom_range(0, 1) ? $urandom_range(0, 4) : $urandom_range(0, 63)))));
          else if (pick < 94) void'(send(configure_word(ADDRESS_SEEDS, {$urandom, $urandom})));
          else if (pick < 96) void'(send(configure_word(8'($urandom_range(2, 255)), {$urandom, $urandom})));
          else if (pick < 98) void'(send({4'($urandom_range(5, 15)), 4'd0, 8'd0, 1'b0, random_handle(), random_key()}));
          else if (model.occupancy() > 0) void'(send(delete_word(model.any_present_key())));
        end
      end
      if (segment % 8 == 7) begin
        note("random: emptying the table for a seed change");
        request_stream = 0;
        drain_commands();
        group = model.present_keys;
        delete_keys(group, STATUS_DELETED);
        run_command(configure_word(ADDRESS_SEEDS, {$urandom, $urandom}), STATUS_CONFIGURED, response);
      end
    end
  endtask

  // Keys that walk to the walk limit, one for each shard
  bit peak_feeding;
  key_t peak_keys[4];
  int peak_inserts[$];

  // Insert a shard's walking key, delete it once the walk has responded and repeat. Each insert waits
  // for the delete's response, which gives the stash time to place its entry in the freed slot, so
  // the insert finds all four slots occupied again.
  task automatic walk_loop(int shard);
    int sequence_number;
    bit [31:0] response;
    while (peak_feeding) begin
      sequence_number = send(insert_word(peak_keys[shard], random_handle()));
      peak_inserts.push_back(sequence_number);
      wait_response(sequence_number, response);
      sequence_number = send(delete_word(peak_keys[shard]));
      wait_response(sequence_number, response);
    end
  endtask

  // Activity for the peak power figure. Four keys share both buckets of an otherwise empty bucket
  // pair in each shard, so an insert of a fifth walks among them until the walk limit and spills.
  task automatic run_peak();
    key_list_t group;
    longint window_start;
    longint window_end;
    longint lookups_start;
    int window;
    int limit_walks[4];
    int walks_total;
    bit [31:0] response;
    bit [31:0] spills_before;
    bit [31:0] spills_after;
    real acceptance;
    if (!$value$plusargs("window=%d", window)) window = 4096;

    note("peak: filling the table to 3480 entries (85%)");
    fill_table(3480, -1);

    note("peak: walk limit 63, four colliding keys on an empty bucket pair of each shard");
    set_walk_limit(63);
    for (int s = 0; s < 4; s++) begin
      group = make_group(s, 5);
      insert_keys(group[0:3], STATUS_INSERTED);
      peak_keys[s] = group[4];
    end
    read_counter(COUNTER_SPILLS, spills_before);

    note("peak: lookups every cycle, the fifth key of every shard inserted and deleted in turn, 512 cycles of warm-up");
    lookup_present_pct = 50;
    request_offer_pct = 100;
    request_stream = 1;
    peak_inserts.delete();
    peak_feeding = 1;
    fork
      walk_loop(0);
      walk_loop(1);
      walk_loop(2);
      walk_loop(3);
    join_none
    wait_cycles(512);

    note($sformatf("peak: window of %0d cycles at %0d entries", window, model.occupancy()));
    window_start = cycle;
    lookups_start = lookups_total;
    figure("peak_start_ns", $realtime);
    wait_cycles(window);
    figure("peak_end_ns", $realtime);
    window_end = cycle;
    acceptance = 100.0 * (lookups_total - lookups_start) / (window_end - window_start);

    note("peak: draining");
    peak_feeding = 0;
    request_stream = 0;
    drain_commands();
    drain_lookups();
    read_counter(COUNTER_SPILLS, spills_after);

    // Count the insert walks that ended at the walk limit inside the window
    foreach (limit_walks[s]) limit_walks[s] = 0;
    foreach (peak_inserts[i]) begin
      if (!responses.exists(peak_inserts[i])) continue;
      if (response_cycles[peak_inserts[i]] <= window_start || response_cycles[peak_inserts[i]] > window_end) continue;
      response = responses[peak_inserts[i]];
      if (response[31:28] == STATUS_SPILLED && response[25:20] == 63) limit_walks[response[27:26]]++;
    end
    walks_total = 0;
    foreach (limit_walks[s]) begin
      walks_total += limit_walks[s];
      note($sformatf("peak: shard %0d, %0d insert walks reached the walk limit in the window, one every %0d cycles", s, limit_walks[s],
                     limit_walks[s] > 0 ? window / limit_walks[s] : window));
      if (limit_walks[s] == 0) error($sformatf("no insert walk of shard %0d reached the walk limit in the window", s));
    end
    note($sformatf("peak: %0d insert walks reached the walk limit of 63 in the window", walks_total));
    note($sformatf("peak: spills counter rose by %0d from the start of the traffic to the end of the drain, re-insert walks included", spills_after - spills_before));
    note($sformatf("peak: lookup acceptance %0.2f%% (%0d lookups in %0d cycles)", acceptance, lookups_total - lookups_start, window_end - window_start));
  endtask

  // Fill shard 0's request queue, first behind a held result link and then behind a walk in shard 0.
  // Lookups win the macros, so each urgent walker grant holds the queue back for four cycles.
  task automatic run_queue_fill();
    key_list_t group;
    key_list_t groups[$];
    bit [31:0] response;
    int walk;
    longint start;
    longint lookups_start;

    note("queue_fill: lookups of shard 0 in every cycle with result_ready held at 0");
    hold_cycles = 0;
    hold_sampling = 1;
    lookups_start = lookups_total;
    lookup_fresh_shard = 0;
    lookup_present_pct = 0;
    request_offer_pct = 100;
    result_ready_pct = 0;
    request_stream = 1;
    wait_cycles(200);
    note($sformatf("queue_fill: %0d requests outstanding, request link held off in %0d cycles below the limit", outstanding.size(), hold_cycles));
    result_ready_pct = 100;
    wait_cycles(200);

    note("queue_fill: lookups of shard 0 in every cycle during a walk in shard 0");
    set_walk_limit(63);
    group = make_group(0, 5);
    groups.push_back(group);
    insert_keys(group[0:3], STATUS_INSERTED);
    lookup_pool = group;
    lookup_pool_pct = 25;
    walk = send(insert_word(group[4], random_handle()), STATUS_SPILLED);
    start = cycle;

    // Keep lookups coming long enough to fill the queue one walker operation at a time, then let the walk finish
    while (!responses.exists(walk) && cycle - start < 3000) @(negedge clk);
    note($sformatf("queue_fill: lookups stopped %0d cycles into the walk, request link held off in %0d cycles below the limit", cycle - start,
                   hold_cycles));
    request_stream = 0;
    drain_lookups();
    wait_response(walk, response);
    hold_sampling = 0;
    note($sformatf("queue_fill: %0d lookups checked against the model and the request order", lookups_total - lookups_start));
    figure("queue_fill_held_cycles", hold_cycles);

    stop_traffic();
    delete_groups(groups);
    expect_counter(COUNTER_OCCUPANCY, model.occupancy());
  endtask

  bit test_clock_running;
  longint test_edge;

  task automatic run_test_clock();
    while (test_clock_running) #(TEST_CLOCK_PERIOD_NS / 2.0) test_clk = ~test_clk;
    test_clk = 0;
  endtask

  // Wait for a test clock edge and return a quarter period after it
  task automatic next_test_edge();
    @(posedge test_clk);
    #(TEST_CLOCK_PERIOD_NS / 4.0);
    test_edge++;
  endtask

  // Assert and release rst_n in test mode at each of the four test clock phases. The ports are
  // checked here while rst_n is low, and the group clocks by the test-mode reset probe.
  task automatic run_reset_phase();
    int held;
    int quiet;
    key_t key;
    bit [31:0] response;

    note("reset_phase: test mode with scan_enable at 0 and test_clk at 1.25 ns");
    @(negedge clk);
    rst_n = 0;
    test_mode = 1;
    scan_enable = 0;
    test_edge = 0;
    test_clock_running = 1;
    fork
      run_test_clock();
    join_none

    for (int phase = 0; phase < 4; phase++) begin
      // Assert rst_n after an edge of phase 0 and hold it for 8 + phase edges
      do next_test_edge();
      while (test_edge % 4 != 0);
      rst_n = 0;
      held = 8 + phase;
      quiet = 0;
      for (int i = 0; i < held; i++) begin
        next_test_edge();

        // Check every valid and ready from the second edge of the reset on
        if (i == 0) continue;
        if (request_ready || result_valid || command_ready || response_valid) begin
          error($sformatf("reset_phase: %0d test clock edges into reset: request_ready %0d, result_valid %0d, command_ready %0d, response_valid %0d, expected all 0",
                          i + 1, request_ready, result_valid, command_ready, response_valid));
        end else begin
          quiet++;
        end
      end

      // Release a quarter period after the edge, so that the next edge samples it
      rst_n = 1;
      note($sformatf("reset_phase: phase %0d, rst_n held for %0d test clock edges, links quiet at %0d of them, released after test clock edge %0d",
                     phase, held, quiet, test_edge));

      // Let the group clocks rotate for six frames before the next assertion
      repeat (24) next_test_edge();
    end

    note("reset_phase: back to functional mode");
    rst_n = 0;
    repeat (4) next_test_edge();
    test_mode = 0;
    test_clock_running = 0;
    wait_cycles(4);
    #(period_ns * 0.25);
    rst_n = 1;
    wait_ready();
    key = random_key();
    run_command(insert_word(key, random_handle()), STATUS_INSERTED, response);
    repeat (2) request_keys.push_back(key);
    drain_lookups();
  endtask

  // Wait for count rising edges of test_clk and return at the last one
  task automatic wait_test_edges(longint count);
    repeat (count) begin
      @(posedge test_clk);
      test_edge++;
    end
  endtask

  // Hold rst_n low for exactly four test clock edges, asserted offset_ns after the current edge and
  // released 500 ps after the fourth. Returns the index of the edge that launches the release.
  task automatic minimum_test_reset(real offset_ns, output longint launch);
    // Assert at 0 ps with a nonblocking write, so that the edge just passed still samples rst_n high
    if (offset_ns == 0.0) begin
      rst_n <= 1'b0;
    end else begin
      #(offset_ns);
      rst_n = 0;
    end

    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      wait_test_edges(1);
      #(TEST_CLOCK_PERIOD_NS / 4.0);
      if (edge_number >= 2 && (request_ready || result_valid || command_ready || response_valid)) begin
        error($sformatf("reset_phase_minimum: %0d test clock edges into reset: request_ready %0d, result_valid %0d, command_ready %0d, response_valid %0d, expected all 0",
                        edge_number, request_ready, result_valid, command_ready, response_valid));
      end
    end

    #(0.5 - TEST_CLOCK_PERIOD_NS / 4.0);
    rst_n = 1;
    launch = test_edge;
  endtask

  // Minimum test-mode resets on each phase, asserted 0 ps and 500 ps after an edge with scan_enable
  // at 0, then a legal shift after a release and a reset with the scan enable register just cleared.
  // The ports are checked here, the group clocks and the scan enable by the clock unit's probes.
  task automatic run_reset_phase_minimum();
    real offsets[2] = '{0.0, 0.5};
    longint launch;
    key_t key;
    bit [31:0] response;

    note("reset_phase_minimum: test mode with scan_enable at 0 and test_clk at 1.25 ns");
    @(negedge clk);
    rst_n = 0;
    test_mode = 1;
    scan_enable = 0;
    test_edge = 0;
    test_clock_running = 1;
    fork
      run_test_clock();
    join_none

    // Release the reset that entered test mode before any shift
    wait_test_edges(4);
    #0.5;
    rst_n = 1;
    launch = test_edge;

    // Assert after the edge that clocks group phase alone, six frames after the last release
    foreach (offsets[o]) begin
      for (int phase = 0; phase < 4; phase++) begin
        wait_test_edges(launch + 3 + phase + 24 - test_edge);
        minimum_test_reset(offsets[o], launch);
        note($sformatf("reset_phase_minimum: asserted %0.3f ns after the group %0d edge, 4 test clock edges low, released after edge %0d", offsets[o],
                       phase, launch));
      end
    end

    // Raise scan_enable after the second edge after the release and shift four frames
    wait_test_edges(launch + 2 - test_edge);
    #(TEST_CLOCK_PERIOD_NS / 4.0);
    scan_enable = 1;
    note($sformatf("reset_phase_minimum: scan_enable raised after edge %0d, release after edge %0d", test_edge, launch));

    // Drop it after the group 3 edge of the fourth frame, so that the next group 0 edge clears its register
    wait_test_edges(launch + 3 + 3 + 4 * 4 - test_edge);
    #0.5;
    scan_enable = 0;
    wait_test_edges(1);
    note($sformatf("reset_phase_minimum: scan_enable dropped, register cleared at edge %0d", test_edge));

    // Leave test mode through a minimum reset asserted 500 ps after that group 0 edge
    #0.5;
    rst_n = 0;
    wait_test_edges(4);
    test_mode = 0;
    test_clock_running = 0;
    wait_cycles(4);
    #(period_ns * 0.25);
    rst_n = 1;
    note("reset_phase_minimum: back to functional mode");
    wait_ready();
    key = random_key();
    run_command(insert_word(key, random_handle()), STATUS_INSERTED, response);
    repeat (2) request_keys.push_back(key);
    drain_lookups();
  endtask

  // Spill a key with walk limit 0, delete the four table entries back to back and write the seeds
  // behind them. Counter reads before and after the seed write show where the key was.
  task automatic run_seed_guard();
    key_list_t group;
    bit [31:0] response;
    int stash_read[2];
    int occupancy_read[2];
    bit alone[2];
    int reached[2];
    reached = '{0, 0};
    empty_table();
    set_walk_limit(0);
    for (int round = 0; round < 8; round++) begin
      group = make_group(round % 4, 5);
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);

      // Empty the table, with round % 4 cycles between the deletes
      for (int i = 0; i < 4; i++) begin
        void'(send(delete_word(group[i]), STATUS_DELETED));
        wait_cycles(round % 4);
      end
      stash_read[0] = send(counter_word(COUNTER_STASH), -1, 1);
      occupancy_read[0] = send(counter_word(COUNTER_OCCUPANCY), -1, 1);
      void'(send(configure_word(ADDRESS_SEEDS, {$urandom, $urandom}), STATUS_REFUSED));
      stash_read[1] = send(counter_word(COUNTER_STASH), -1, 1);
      occupancy_read[1] = send(counter_word(COUNTER_OCCUPANCY), -1, 1);
      wait_response(occupancy_read[1], response);

      // One entry counted, and that one in the stash, means the table is empty
      foreach (alone[k]) begin
        alone[k] = responses[stash_read[k]] == 1 && responses[occupancy_read[k]] == 1;
        if (alone[k]) reached[k]++;
      end
      note($sformatf("seed_guard: round %0d, the key is %s after the deletes and %s after the refused seed write", round,
                     alone[0] ? string'("alone in the stash") : string'("in the table"),
                     alone[1] ? string'("still alone in the stash") : string'("in the table")));

      // Remove the key, after which a seed write takes effect
      run_command(delete_word(group[4]), STATUS_DELETED, response);
      run_command(configure_word(ADDRESS_SEEDS, {$urandom, $urandom}), STATUS_CONFIGURED, response);
      repeat (2) request_keys.push_back(group[4]);
      drain_lookups();
    end
    note($sformatf("seed_guard: key alone in the stash after the deletes in %0d of 8 rounds, still there after the seed write in %0d", reached[0],
                   reached[1]));
    figure("seed_guard_stash_only_rounds", reached[0]);
    figure("seed_guard_stash_only_at_write_rounds", reached[1]);
    if (reached[0] == 0) error("seed_guard: the key never stayed alone in the stash while the table was empty, so the seed write was not tried in that state");
  endtask

  // Spill a key with walk limit 0 and free one of its slots, which starts its re-insert. Offer an
  // insert with a new handle or a delete of the key offset cycles after the freeing delete.
  task automatic stash_window_round(int round, bit remove, int offset, output bit reinserted, output int waited);
    key_list_t group;
    key_list_t rest;
    key_t key;
    handle_t handle;
    bit [31:0] response;
    bit [31:0] reinserts_before;
    bit [31:0] reinserts_after;
    int trigger;
    int command;
    int expected;
    group = make_group(round % 4, 5);
    key = group[4];
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(key, 15'd1), STATUS_SPILLED, response);
    read_counter(COUNTER_REINSERTS, reinserts_before);

    handle = 15'd2 + 15'(round);
    trigger = send(delete_word(group[0]), STATUS_DELETED);
    wait_cycles(offset);
    command = send(remove ? delete_word(key) : insert_word(key, handle), remove ? STATUS_DELETED : STATUS_REPLACED);
    wait_response(command, response);

    // Look the key up in every cycle while the re-insert may still run
    final_result[key] = -1;
    lookup_pool.delete();
    lookup_pool.push_back(key);
    lookup_pool_pct = 100;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles(64);
    drain_lookups();
    expected = remove ? 0 : int'({1'b1, handle});
    if (final_result[key] != expected) begin
      error($sformatf("stash_window: %s of the key offered %0d cycles after the freeing delete, the last lookup gives %s, expected %s",
                      remove ? "delete" : "insert", offset, final_result[key] < 0 ? "no result" : $sformatf("hit %0d handle %0d", final_result[key] >> 15,
                      final_result[key] & 16'h7FFF), remove ? "a miss" : $sformatf("handle %0d", handle)));
    end
    final_result.delete(key);
    stop_traffic();

    read_counter(COUNTER_REINSERTS, reinserts_after);
    reinserted = reinserts_after != reinserts_before;
    waited = int'(response_cycles[command] - accept_cycles[command]);
    note($sformatf("stash_window: %s offset %0d, accepted %0d cycles after the freeing delete's response, responded after %0d cycles, %s",
                   remove ? "delete" : "insert", offset, accept_cycles[command] - response_cycles[trigger], waited,
                   reinserted ? string'("re-inserted") : string'("not re-inserted")));

    rest = group[1:3];
    if (!remove) rest.push_back(key);
    delete_keys(rest, STATUS_DELETED);
  endtask

  // Free the last slot under a blocked shard 2 stash entry while two shard 1 commands hold the oldest
  // window entries. A replace of the stash entry then leaves from window entry 2, and a shard 1 insert
  // behind it keeps the window full. Shard 2 is idle for two cycles before the queued insert to the
  // freed slot can enter. The entry must be re-inserted in those two cycles, and the insert then spills.
  task automatic reinsert_in_window_gap();
    key_list_t group;
    key_list_t waiting;
    key_list_t rest;
    bit [31:0] response;
    bit [31:0] reinserts_before;
    bit [31:0] reinserts_after;
    int refill;
    note("stash_window: re-insert in the two idle cycles after a stash hit from window entry 2");
    set_walk_limit(0);
    group = make_group(2, 5);
    insert_keys(group[0:3], STATUS_INSERTED);
    run_command(insert_word(group[4], 15'd1), STATUS_SPILLED, response);
    wait_cycles(100);
    read_counter(COUNTER_REINSERTS, reinserts_before);

    // Slow the shard 1 walker with lookups, so that its commands wait in the window
    for (int i = 0; i < 4; i++) waiting.push_back(model.craft_in_shard(1));
    for (int i = 0; i < 4; i++) lookup_pool.push_back(model.craft_in_shard(1));
    lookup_pool_pct = 100;
    request_offer_pct = 100;
    request_stream = 1;
    wait_cycles(20);

    // Send the window sequence in one burst
    for (int i = 0; i < 3; i++) void'(send(insert_word(waiting[i], random_handle()), STATUS_INSERTED));
    void'(send(delete_word(group[0]), STATUS_DELETED));
    void'(send(insert_word(group[4], 15'd2), STATUS_REPLACED));
    void'(send(insert_word(waiting[3], random_handle()), STATUS_INSERTED));
    refill = send(insert_word(group[0], random_handle()), STATUS_SPILLED);
    wait_response(refill, response);
    stop_traffic();
    drain_lookups();

    // Check that the stash entry was placed ahead of the queued insert
    read_counter(COUNTER_REINSERTS, reinserts_after);
    if (reinserts_after != reinserts_before + 1) begin
      error($sformatf("stash_window: %0d re-inserts placed while the insert to the freed slot waited in the queue, expected 1 (insert status %0d)",
                      reinserts_after - reinserts_before, response[31:28]));
    end

    rest = waiting;
    foreach (group[i]) if (model.is_present(group[i])) rest.push_back(group[i]);
    delete_keys(rest, STATUS_DELETED);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_counter(COUNTER_STASH, 0);
  endtask

  task automatic run_stash_window();
    bit reinserted;
    int waited;
    int ahead;
    int behind;
    int shortest;
    int longest;
    empty_table();
    set_walk_limit(0);
    for (int variant = 0; variant < 2; variant++) begin
      note($sformatf("stash_window: %s of a key around its re-insert, offsets 0 to 39 cycles", variant == 0 ? "insert" : "delete"));
      ahead = 0;
      behind = 0;
      shortest = 1 << 30;
      longest = 0;
      for (int offset = 0; offset < 40; offset++) begin
        stash_window_round(offset, variant == 1, offset, reinserted, waited);
        if (reinserted) behind++;
        else ahead++;
        if (waited < shortest) shortest = waited;
        if (waited > longest) longest = waited;
      end
      note($sformatf("stash_window: %s, %0d offsets ahead of the re-insert, %0d behind it, command latency %0d to %0d cycles",
                     variant == 0 ? "insert" : "delete", ahead, behind, shortest, longest));

      // Check that the delete sweep started ahead of the re-insert and ended behind it
      if (variant == 1 && (ahead == 0 || behind == 0)) begin
        error($sformatf("stash_window: the delete sweep never started %s the re-insert, so it missed the window", ahead == 0 ? string'("ahead of") : string'("behind")));
      end
    end
    figure("stash_window_delete_offsets_ahead", ahead);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_counter(COUNTER_STASH, 0);
    reinsert_in_window_gap();
  endtask

  // Fill every stash entry with a key that cannot be placed, each failing its re-insert at walk
  // limit 0. No entry may be tried again before a delete in its shard, so the spill count must hold.
  task automatic run_stash_retry();
    key_list_t groups[$];
    key_list_t group;
    bit [31:0] response;
    bit [31:0] spills_settled;
    bit [31:0] spills_later;
    empty_table();
    set_walk_limit(0);

    note("stash_retry: one key that cannot be placed in each of the 8 stash entries");
    for (int g = 0; g < STASH_ENTRIES; g++) begin
      group = make_group(g % 4, 5);
      groups.push_back(group);
      insert_keys(group[0:3], STATUS_INSERTED);
      run_command(insert_word(group[4], random_handle()), STATUS_SPILLED, response);
    end
    expect_counter(COUNTER_STASH, STASH_ENTRIES);

    // Give each entry time for its one attempt, then watch the spill count
    wait_cycles(500);
    read_counter(COUNTER_SPILLS, spills_settled);
    wait_cycles(2000);
    read_counter(COUNTER_SPILLS, spills_later);
    note($sformatf("stash_retry: spills %0d after the attempts, %0d after 2000 idle cycles", spills_settled, spills_later));
    if (spills_later != spills_settled) begin
      error($sformatf("stash_retry: spills went from %0d to %0d with no command, so a stash entry was tried again without a delete in its shard",
                      spills_settled, spills_later));
    end

    note("stash_retry: emptying the table, the stash must drain");
    delete_groups(groups);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_stash_drains(0, 1000);
  endtask

  // Spill in shard 3 while lookups of its resident keys keep its lane full, one walker operation
  // at a time, so that the lane is short of queue credits around the marker. Every lookup must hit.
  task automatic marker_stall_round(int round, output int held);
    key_list_t group;
    key_list_t rest;
    int spill;
    bit [31:0] response;
    set_walk_limit(16 + round % 8);
    group = make_group(3, 5);
    insert_keys(group[0:3], STATUS_INSERTED);

    // Look up the resident keys in turn, every cycle, nothing of other shards
    lookup_pool = group[0:3];
    lookup_rotate = 1;
    lookup_turn = $urandom_range(0, 3);
    lookup_pool_pct = 100;
    lookup_other_pct = 0;
    request_offer_pct = 100;
    request_stream = 1;
    hold_cycles = 0;
    hold_sampling = 1;
    wait_cycles($urandom_range(2, 20));

    // Walk to the limit, then keep looking up past the response
    spill = send(insert_word(group[4], random_handle()), STATUS_SPILLED);
    wait_response(spill, response);
    wait_cycles(40);
    hold_sampling = 0;
    held = hold_cycles;
    stop_traffic();
    drain_lookups();

    rest.delete();
    foreach (group[i]) if (model.is_present(group[i])) rest.push_back(group[i]);
    delete_keys(rest, STATUS_DELETED);
  endtask

  task automatic run_marker_stall();
    int held;
    int held_rounds;
    held_rounds = 0;
    empty_table();
    note("marker_stall: spills in shard 3 with its lane full of lookups of the resident keys");
    for (int round = 0; round < 16; round++) begin
      marker_stall_round(round, held);
      if (held > 0) held_rounds++;
      note($sformatf("marker_stall: round %0d, walk limit %0d, request link held off in %0d cycles", round, 16 + round % 8, held));
    end
    figure("marker_stall_held_rounds", held_rounds);
    if (held_rounds == 0) error("marker_stall: the request link was never held off during a walk, so the lane of shard 3 never filled");
    set_walk_limit(63);
    expect_counter(COUNTER_OCCUPANCY, 0);
    expect_stash_drains(0, 1000);
  endtask

  // Drain, compare every counter with the model and give the verdict.
  task automatic finish_run();
    bit [31:0] reinserts;
    bit [31:0] stash;
    bit [31:0] spills;
    bit [31:0] value;
    stop_traffic();
    result_ready_pct = 100;
    response_ready_pct = 100;
    drain_lookups();
    drain_commands();
    wait_cycles(100);
    note("final counter check");
    read_counter(COUNTER_REINSERTS, reinserts);
    read_counter(COUNTER_STASH, stash);
    read_counter(COUNTER_SPILLS, spills);
    if (64'(stash) + reinserts > spills) error($sformatf("stash %0d plus re-inserts %0d exceed spills %0d", stash, reinserts, spills));
    for (int address = 0; address <= 11; address++) read_counter(8'(address), value);
    read_counter(8'd255, value);
    expect_counter(COUNTER_LOOKUPS, lookups_total);
    expect_counter(COUNTER_HITS, hits_total);
    expect_counter(COUNTER_OCCUPANCY, model.occupancy());
    figure("cycles", cycle);
    note($sformatf("%0d lookups, %0d hits, %0d commands, %0d responses, %0d entries stored, %0d in the stash, %0d spills, %0d re-inserts",
                   lookups_total, hits_total, commands_total, responses_total, model.occupancy(), stash, spills, reinserts));
    note($sformatf("responses: %0d inserted or spilled, %0d spilled, %0d replaced, %0d deleted, %0d not found, %0d rejected", model.inserts,
                   model.walk_spills, model.replaces, model.deletes, model.delete_misses, model.rejects));
    if (error_count > 0) $display("BENCH FAIL: %0d errors in run %s%s", error_count, test_name, next_name == "" ? "" : {" then ", next_name});
    else $display("BENCH PASS");
    $finish;
  endtask

  // Run one case and give its own verdict
  task automatic run_case(string name);
    int errors_before;
    errors_before = error_count;
    note($sformatf("case %s", name));
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "single_shard": run_single_shard();
      "spill": run_spill();
      "stash": run_stash();
      "reset": run_reset();
      "backpressure": run_backpressure();
      "config": run_config();
      "random": run_random();
      "peak": run_peak();
      "queue_fill": run_queue_fill();
      "reset_phase": run_reset_phase();
      "reset_phase_minimum": run_reset_phase_minimum();
      "reset_entry": run_reset_entry();
      "seed_guard": run_seed_guard();
      "stash_window": run_stash_window();
      "stash_retry": run_stash_retry();
      "marker_stall": run_marker_stall();
      default: error($sformatf("unknown case %s", name));
    endcase
    if (error_count > errors_before) $display("CASE %s FAIL: %0d errors", name, error_count - errors_before);
    else $display("CASE %s PASS", name);
  endtask

  // Stop the traffic of one case and let every lookup and command finish before the next
  task automatic settle();
    stop_traffic();
    result_ready_pct = 100;
    response_ready_pct = 100;
    protected_keys.delete();
    protected_place = '1;
    drain_lookups();
    drain_commands();
  endtask

  initial begin
    period_ns = 0.84;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Clear the bench state, which gate-level runs start at random.
    clk = 0;
    rst_n = 1;
    test_clk = 0;
    test_mode = 0;
    scan_enable = 0;
    scan_in = 0;
    request_valid = 0;
    request_data = 0;
    result_ready = 0;
    command_valid = 0;
    command_data = 0;
    response_ready = 0;
    error_count = 0;
    cycle = 0;
    request_ready_before = 0;
    command_ready_before = 0;
    request_valid_before = 0;
    command_valid_before = 0;
    result_ready_before = 0;
    response_ready_before = 0;
    reset_edges = 0;
    release_pending = 0;
    release_edge = 0;
    request_ready_seen = 0;
    command_ready_seen = 0;
    clear_overrun_reported = 0;
    reset_ready_worst = 0;
    first_request_edge = -1;
    first_request_ready_edge = -1;
    request_stream = 0;
    request_offer_pct = 0;
    lookup_pool_pct = 0;
    lookup_present_pct = 0;
    lookup_fresh_shard = -1;
    lookup_rotate = 0;
    lookup_turn = 0;
    lookup_other_pct = 0;
    next_request_id = 0;
    request_taken = 0;
    lookups_total = 0;
    hits_total = 0;
    foreach (lookup_ring[i]) lookup_ring[i] = 0;
    foreach (hit_ring[i]) hit_ring[i] = 0;
    latency_max = 0;
    latency_last = 0;
    outstanding_peak = 0;
    result_ready_pct = 100;
    result_held = 0;
    result_held_data = 0;
    result_progress_cycle = 0;
    next_sequence = 0;
    command_taken = 0;
    response_ready_pct = 100;
    response_held = 0;
    response_held_data = 0;
    response_progress_cycle = 0;
    commands_total = 0;
    responses_total = 0;
    updates_on = 0;
    update_shard = -1;
    update_interval = UPDATE_INTERVAL;
    updates_counted = 0;
    focus_covered = 0;
    protected_place = '1;
    window_closed = 0;
    peak_feeding = 0;
    hold_sampling = 0;
    hold_cycles = 0;
    test_clock_running = 0;
    test_edge = 0;
    model = new;

    case (test_name)
      "workload": watchdog_limit = 200000;
      "single_shard": watchdog_limit = 150000;
      "random": watchdog_limit = 150000;
      default: watchdog_limit = 200000;
    endcase
    note($sformatf("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
    started = 1;

    // Run the clock
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      periodic_updates();
    join_none

    // Assert the first reset before the first edge. A level held low from
    // time 0 gives the synchronizer's asynchronous clear no edge, so it would
    // only clear at the first clock edge, one edge after the assertion.
    #(period_ns * 0.25);
    rst_n = 0;
    repeat (4) @(negedge clk);
    #(period_ns * 0.25);
    rst_n = 1;
    wait_ready();

    run_case(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      settle();
      run_case(next_name);
    end
    finish_run();
  end

endmodule
