// Command issue

module command_issue #(
  parameter int SLOTS = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,
  input  logic            shards_ready,
  input  logic [15:0]     seed_shard,

  input  logic            head_valid,
  input  logic            head_insert,
  input  logic            head_delete,
  input  logic            head_config,
  input  logic            head_counter,
  input  logic            head_bad,
  input  logic [14:0]     head_handle,
  input  logic [111:0]    head_key,
  output logic            head_pop,

  input  logic                          slot_free,
  input  logic                          counter_free,
  input  logic [$clog2(SLOTS)-1:0]      allocate_slot,
  output logic                          allocate,
  output logic                          allocate_filled,
  output logic [11:0]                   allocate_word,
  output logic                          issue_fill,
  output logic [$clog2(SLOTS)-1:0]      issue_slot,
  output logic [11:0]                   issue_word,
  output logic                          issue_counter,
  output logic [3:0]                    fill_valid,
  output logic [3:0][$clog2(SLOTS)-1:0] fill_slot,
  output logic [3:0][3:0]               fill_status,
  output logic [3:0][5:0]               fill_walk_length,

  output logic [111:0]    compare_key,
  input  logic            stash_match,
  output logic            stash_replace,
  output logic            stash_remove,
  output logic [14:0]     stash_handle,
  input  logic            free_available,
  input  logic [3:0]      shard_full,
  output logic            reserve,
  output logic [1:0]      reserve_shard,
  output logic [3:0]      reinsert_allowed,
  input  logic            candidate_valid,
  input  logic [111:0]    candidate_key,
  input  logic [14:0]     candidate_handle,
  input  logic [1:0]      candidate_shard,
  output logic            reinsert_start,

  output logic            config_write,
  output logic [7:0]      config_address,
  output logic [47:0]     config_data,
  input  logic            config_refused,
  input  logic            counters_settled,
  output logic [4:0]      completion_valid,
  output logic [4:0][3:0] completion_status,
  output logic [3:0]      spill_event,
  output logic [3:0]      reinsert_event,

  output logic [3:0]          update_valid,
  input  logic [3:0]          update_ready,
  output logic [3:0][1:0]     update_opcode,
  output logic [3:0][111:0]   update_key,
  output logic [3:0][14:0]    update_handle,
  output logic [3:0]          update_abort,
  input  logic [3:0]          update_walk_request,
  output logic [3:0]          update_walk_grant,
  output logic [3:0]          update_walk_refuse,
  input  logic [3:0]          report_valid,
  input  logic [3:0][2:0]     report_status,
  input  logic [3:0][5:0]     report_walk_length
);

  import siamang_pkg::crc16;
  import siamang_pkg::SHARD_POLY;
  import siamang_pkg::STATUS_REFUSED;
  import siamang_pkg::STATUS_CONFIGURED;
  import siamang_pkg::STATUS_BAD_OPCODE;
  import siamang_pkg::STATUS_REPLACED;
  import siamang_pkg::STATUS_DELETED;
  import siamang_pkg::STATUS_INSERTED;
  import siamang_pkg::STATUS_NOT_FOUND;
  import siamang_pkg::STATUS_REJECTED;
  import siamang_pkg::STATUS_SPILLED;
  import siamang_pkg::UPDATE_INSERT;
  import siamang_pkg::UPDATE_DELETE;
  import siamang_pkg::UPDATE_REINSERT;
  import siamang_pkg::REPORT_SPILL;
  import siamang_pkg::REPORT_PLACED;
  import siamang_pkg::REPORT_REPLACED;
  import siamang_pkg::REPORT_DELETED;
  import siamang_pkg::REPORT_NOT_FOUND;
  import siamang_pkg::REPORT_REJECTED;
  import siamang_pkg::REPORT_SPILLED;

  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int WINDOW = 4;
  localparam int ABORT_DELAY = 32;
  localparam int ABORT_WIDTH = $clog2(ABORT_DELAY + 1);

  // Issue window, oldest command in entry 0
  logic [WINDOW-1:0]                 entry_valid;
  logic [WINDOW-1:0]                 entry_update;
  logic [WINDOW-1:0]                 entry_insert;
  logic [WINDOW-1:0]                 entry_config;
  logic [WINDOW-1:0]                 entry_counter;
  logic [WINDOW-1:0]                 entry_checking;
  logic [WINDOW-1:0]                 entry_done;
  logic [WINDOW-1:0]                 entry_live;
  logic [WINDOW-1:0][1:0]            entry_shard;
  logic [WINDOW-1:0][SLOT_WIDTH-1:0] entry_slot;
  logic [WINDOW-1:0][14:0]           entry_handle;
  logic [WINDOW-1:0][111:0]          entry_key;

  // Window control
  logic [1:0]        head_shard;
  logic              config_waiting;
  logic              enter;
  logic              bad_pop;
  logic [WINDOW-1:0] same_shard_earlier;
  logic [WINDOW-1:0] barrier_earlier;
  logic [WINDOW-1:0] entry_ready;
  logic [WINDOW-1:0] start_select;
  logic [WINDOW-1:0] leave;
  logic [WINDOW-1:0] shift;
  logic [WINDOW-1:0] compact_valid;
  logic [WINDOW-1:0] insert_here;
  logic [WINDOW-1:0] checking_kept;
  logic [WINDOW-1:0] done_kept;

  // Command under stash check
  logic                  checking;
  logic                  match_valid;
  logic                  check_pop;
  logic                  stash_pop;
  logic                  send_pop;
  logic                  barrier_issue;
  logic                  check_insert;
  logic [1:0]            check_shard;
  logic [SLOT_WIDTH-1:0] check_slot;
  logic [14:0]           check_handle;
  logic [3:0]            stash_status;

  logic            all_idle;
  logic            shards_ready_q;
  logic [3:0]      shard_wanted;
  logic            update_free;
  logic            update_clk;
  logic [1:0]      update_opcode_q;
  logic [111:0]    update_key_q;
  logic [14:0]     update_handle_q;
  logic [3:0]      walk_request_q;
  logic [3:0]      walk_pending;
  logic [3:0]      walk_select;
  logic [3:0]      walk_answered;
  logic            walk_allowed;

  // Per-shard record of the update in progress
  logic [3:0]                  busy;
  logic [3:0]                  running_command;
  logic [3:0][SLOT_WIDTH-1:0]  command_slot;
  logic [3:0]                  final_report;
  logic [3:0]                  report_valid_q;
  logic [3:0][2:0]             report_status_q;
  logic [3:0][5:0]             report_walk_length_q;
  logic [3:0][ABORT_WIDTH-1:0] abort_wait;

  // The CRC is linear, so each shard bit is the parity of fixed key and seed taps.
  // Writing it as two parity trees keeps synthesis from building an XOR chain.
  function automatic logic [111:0] key_taps(input logic [3:0] position);
    logic [15:0] value;
    for (int index = 0; index < 112; index++) begin
      value = crc16(16'h0000, SHARD_POLY, 112'(1) << index);
      key_taps[index] = value[position];
    end
  endfunction

  function automatic logic [15:0] seed_taps(input logic [3:0] position);
    logic [15:0] value;
    for (int index = 0; index < 16; index++) begin
      value = crc16(16'(1) << index, SHARD_POLY, 112'd0);
      seed_taps[index] = value[position];
    end
  endfunction

  // Keep the tap tables flat, because Icarus takes no packed array parameter
  localparam logic [223:0] KEY_TAPS = {key_taps(4'd1), key_taps(4'd0)};
  localparam logic [31:0] SEED_TAPS = {seed_taps(4'd1), seed_taps(4'd0)};

  // Hash the head key on its way into the window
  for (genvar position = 0; position < 2; position++) begin : g_head_shard
    assign head_shard[position] = (^(head_key & KEY_TAPS[position*112 +: 112])) ^ (^(seed_shard & SEED_TAPS[position*16 +: 16]));
  end

  // Take the head into the window, or answer a bad opcode at once.
  // Nothing enters behind a configuration write, because a seed write changes the shard of later keys.
  assign config_waiting = |(entry_valid & entry_config);
  assign enter = head_valid & ~head_bad & slot_free & ~entry_valid[WINDOW-1] & ~config_waiting;
  assign bad_pop = head_valid & head_bad & slot_free;
  assign head_pop = enter | bad_pop;

  // Allocate the response slot in command order
  assign allocate = head_pop;
  assign allocate_filled = bad_pop;
  assign allocate_word = {STATUS_BAD_OPCODE, 8'd0};

  // Find the commands that may start
  always_comb begin
    same_shard_earlier = '0;
    barrier_earlier = '0;
    for (int entry = 1; entry < WINDOW; entry++) begin
      for (int earlier = 0; earlier < entry; earlier++) begin
        if (entry_live[earlier] && entry_update[earlier] && (entry_shard[earlier] == entry_shard[entry])) begin
          same_shard_earlier[entry] = 1'b1;
        end
        if (entry_live[earlier] && (entry_config[earlier] || entry_counter[earlier])) begin
          barrier_earlier[entry] = 1'b1;
        end
      end
    end
  end

  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_ready
    assign entry_ready[entry] = entry_live[entry] & entry_update[entry] & ~entry_checking[entry] & ~busy[entry_shard[entry]] &
                                ~same_shard_earlier[entry] & ~barrier_earlier[entry];
  end

  // Steps of the checked command. Its key goes to the stash compare in the cycle after the start, and the registered result is used in the next.
  // The compare key is selected by the registered checking flag, so the start decision stays off the 112-bit compare.
  assign checking = |entry_checking;
  assign stash_pop = checking & match_valid & stash_match;
  assign send_pop = checking & match_valid & ~stash_match & update_free;
  assign check_pop = stash_pop | send_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= checking & ~check_pop;
    end
  end

  // Start the oldest ready command once the compare register is free
  always_comb begin
    start_select = '0;
    for (int entry = WINDOW - 1; entry >= 0; entry--) begin
      if (entry_ready[entry]) begin
        start_select = '0;
        start_select[entry] = ~checking | check_pop;
      end
    end
  end

  always_comb begin
    compare_key = '0;
    check_insert = 1'b0;
    check_shard = '0;
    check_slot = '0;
    check_handle = '0;
    for (int entry = 0; entry < WINDOW; entry++) begin
      compare_key = compare_key | ({112{entry_checking[entry]}} & entry_key[entry]);
      check_insert = check_insert | (entry_checking[entry] & entry_insert[entry]);
      check_shard = check_shard | ({2{entry_checking[entry]}} & entry_shard[entry]);
      check_slot = check_slot | ({SLOT_WIDTH{entry_checking[entry]}} & entry_slot[entry]);
      check_handle = check_handle | ({15{entry_checking[entry]}} & entry_handle[entry]);
    end
  end

  // Idle also waits for the last completion to reach the counters
  assign all_idle = ~|busy & counters_settled;
  assign update_free = ~|update_valid;

  // A configuration write or counter read issues as the oldest command with every shard idle
  assign barrier_issue = entry_live[0] & ~checking & all_idle & ((entry_config[0]) | (entry_counter[0] & counter_free));
  assign config_write = barrier_issue & entry_config[0];
  assign config_address = entry_handle[0][7:0];
  assign config_data = entry_key[0][47:0];

  // Responses known at issue
  assign stash_status = check_insert ? STATUS_REPLACED : STATUS_DELETED;
  assign issue_fill = stash_pop | barrier_issue;
  assign issue_slot = stash_pop ? check_slot : entry_slot[0];
  assign issue_counter = barrier_issue & entry_counter[0];

  always_comb begin
    issue_word = '0;
    if (stash_pop) begin
      issue_word[11:8] = stash_status;
      issue_word[7:6] = check_shard;
    end else if (config_refused) begin
      issue_word[11:8] = STATUS_REFUSED;
    end else begin
      issue_word[11:8] = STATUS_CONFIGURED;
    end
  end

  assign stash_handle = check_handle;
  assign stash_replace = stash_pop & check_insert;
  assign stash_remove = stash_pop & ~check_insert;

  // Reserve a stash entry for an insert that needs a walk, one shard per cycle.
  // Each request is answered once, and the mark clears only when the request falls,
  // so the handshake stays safe with register stages between the shard and the top.
  assign walk_pending = walk_request_q & ~walk_answered;
  assign walk_allowed = free_available & ~|(walk_select & shard_full);

  always_comb begin
    walk_select = '0;
    reserve_shard = '0;
    for (int shard = 3; shard >= 0; shard--) begin
      if (walk_pending[shard]) begin
        walk_select = '0;
        walk_select[shard] = 1'b1;
        reserve_shard = 2'(shard);
      end
    end
  end

  assign reserve = |walk_select & walk_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_walk_grant <= '0;
      update_walk_refuse <= '0;
      walk_answered <= '0;
    end else begin
      update_walk_grant <= walk_select & {4{walk_allowed}};
      update_walk_refuse <= walk_select & {4{~walk_allowed}};
      walk_answered <= (walk_answered | walk_select) & walk_request_q;
    end
  end

  // Register the walk requests and the reports as they arrive from the strips.
  // Both cross to the west column in a cycle of their own, so the grant and the
  // completion logic run from local registers. The stash takes its reports a cycle
  // late as well, which keeps the two in step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_request_q <= '0;
      report_valid_q <= '0;
    end else begin
      walk_request_q <= update_walk_request;
      report_valid_q <= report_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_status_q <= report_status;
    report_walk_length_q <= report_walk_length;
  end

  // Mark the issued command done, and take it out of the window in the next cycle.
  // The compaction then depends on registers only, which keeps the issue decision off the payload mux select.
  assign leave = entry_done;
  assign entry_live = entry_valid & ~entry_done;

  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_compact
    assign shift[entry] = |leave[entry:0];
    assign checking_kept[entry] = (entry_checking[entry] & ~check_pop) | start_select[entry];
    if (entry == 0) begin : g_oldest
      assign done_kept[entry] = entry_done[entry] | (entry_checking[entry] & check_pop) | barrier_issue;
    end else begin : g_younger
      assign done_kept[entry] = entry_done[entry] | (entry_checking[entry] & check_pop);
    end
    if (entry == WINDOW - 1) begin : g_last
      assign compact_valid[entry] = entry_valid[entry] & ~shift[entry];
    end else begin : g_inner
      assign compact_valid[entry] = shift[entry] ? entry_valid[entry + 1] : entry_valid[entry];
    end
    if (entry == 0) begin : g_first
      assign insert_here[entry] = enter & ~compact_valid[entry];
    end else begin : g_later
      assign insert_here[entry] = enter & ~compact_valid[entry] & compact_valid[entry - 1];
    end
  end

  for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
    logic                  payload_clk;
    logic                  take_next;
    logic                  next_valid;
    logic                  next_update;
    logic                  next_insert;
    logic                  next_config;
    logic                  next_counter;
    logic                  next_checking;
    logic                  next_done;
    logic [1:0]            next_shard;
    logic [SLOT_WIDTH-1:0] next_slot;
    logic [14:0]           next_handle;
    logic [111:0]          next_key;
    logic                  valid_q;
    logic                  update_q;
    logic                  insert_q;
    logic                  config_q;
    logic                  counter_q;
    logic                  checking_q;
    logic                  done_q;
    logic [1:0]            shard_q;
    logic [SLOT_WIDTH-1:0] slot_q;
    logic [14:0]           handle_q;
    logic [111:0]          key_q;

    assign entry_valid[entry] = valid_q;
    assign entry_update[entry] = update_q;
    assign entry_insert[entry] = insert_q;
    assign entry_config[entry] = config_q;
    assign entry_counter[entry] = counter_q;
    assign entry_checking[entry] = checking_q;
    assign entry_done[entry] = done_q;
    assign entry_shard[entry] = shard_q;
    assign entry_slot[entry] = slot_q;
    assign entry_handle[entry] = handle_q;
    assign entry_key[entry] = key_q;

    // Select the entry above, or nothing for the top entry
    if (entry == WINDOW - 1) begin : g_top
      assign take_next = 1'b0;
      assign next_valid = 1'b0;
      assign next_update = 1'b0;
      assign next_insert = 1'b0;
      assign next_config = 1'b0;
      assign next_counter = 1'b0;
      assign next_checking = 1'b0;
      assign next_done = 1'b0;
      assign next_shard = '0;
      assign next_slot = '0;
      assign next_handle = '0;
      assign next_key = '0;
    end else begin : g_below
      assign take_next = shift[entry] & entry_valid[entry + 1];
      assign next_valid = entry_valid[entry + 1];
      assign next_update = entry_update[entry + 1];
      assign next_insert = entry_insert[entry + 1];
      assign next_config = entry_config[entry + 1];
      assign next_counter = entry_counter[entry + 1];
      assign next_checking = checking_kept[entry + 1];
      assign next_done = done_kept[entry + 1];
      assign next_shard = entry_shard[entry + 1];
      assign next_slot = entry_slot[entry + 1];
      assign next_handle = entry_handle[entry + 1];
      assign next_key = entry_key[entry + 1];
    end

    // Kind and state, the payload below is not reset because valid guards it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        update_q <= 1'b0;
        insert_q <= 1'b0;
        config_q <= 1'b0;
        counter_q <= 1'b0;
        checking_q <= 1'b0;
        done_q <= 1'b0;
      end else if (insert_here[entry]) begin
        valid_q <= 1'b1;
        update_q <= head_insert | head_delete;
        insert_q <= head_insert;
        config_q <= head_config;
        counter_q <= head_counter;
        checking_q <= 1'b0;
        done_q <= 1'b0;
      end else if (shift[entry]) begin
        valid_q <= next_valid;
        update_q <= next_update;
        insert_q <= next_insert;
        config_q <= next_config;
        counter_q <= next_counter;
        checking_q <= next_checking;
        done_q <= next_done;
      end else begin
        checking_q <= checking_kept[entry];
        done_q <= done_kept[entry];
      end
    end

    clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (insert_here[entry] | take_next),
      .test_enable(scan_enable),
      .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      if (insert_here[entry]) begin
        shard_q <= head_shard;
        slot_q <= allocate_slot;
        handle_q <= head_handle;
        key_q <= head_key;
      end else begin
        shard_q <= next_shard;
        slot_q <= next_slot;
        handle_q <= next_handle;
        key_q <= next_key;
      end
    end
  end

  // Shards that a window command waits for, all of them behind a configuration write or counter read
  for (genvar shard = 0; shard < 4; shard++) begin : g_wanted
    always_comb begin
      shard_wanted[shard] = entry_live[0] & (entry_config[0] | entry_counter[0]);
      for (int entry = 0; entry < WINDOW; entry++) begin
        if (entry_live[entry] && entry_update[entry] && (entry_shard[entry] == 2'(shard))) begin
          shard_wanted[shard] = 1'b1;
        end
      end
    end

    // Re-insert when a shard is idle and no command waits for it
    assign reinsert_allowed[shard] = shards_ready_q & ~busy[shard] & ~shard_wanted[shard];
  end

  // Register the ready flags of the four strips, which rise once after the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shards_ready_q <= 1'b0;
    end else begin
      shards_ready_q <= shards_ready;
    end
  end

  // A re-insert waits while a checked command holds a compare result, so the
  // update register selects its source from that register and not from the issue decision.
  assign reinsert_start = candidate_valid & update_free & ~match_valid;

  // Update register, shared by the four shards
  clock_gate u_update_gate (
    .clk        (clk),
    .enable     (send_pop | reinsert_start | ~rst_n),
    .test_enable(scan_enable),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      update_opcode_q <= '0;
      update_key_q <= '0;
      update_handle_q <= '0;
    end else if (match_valid) begin
      update_opcode_q <= check_insert ? UPDATE_INSERT : UPDATE_DELETE;
      update_key_q <= compare_key;
      update_handle_q <= check_handle;
    end else begin
      update_opcode_q <= UPDATE_REINSERT;
      update_key_q <= candidate_key;
      update_handle_q <= candidate_handle;
    end
  end

  for (genvar shard = 0; shard < 4; shard++) begin : g_shard
    assign update_opcode[shard] = update_opcode_q;
    assign update_key[shard] = update_key_q;
    assign update_handle[shard] = update_handle_q;

    assign final_report[shard] = report_valid_q[shard] & (report_status_q[shard] != REPORT_SPILL) & busy[shard];
    assign spill_event[shard] = report_valid_q[shard] & (report_status_q[shard] == REPORT_SPILL);
    assign reinsert_event[shard] = final_report[shard] & ~running_command[shard] & ((report_status_q[shard] == REPORT_PLACED) | (report_status_q[shard] == REPORT_REPLACED));

    // Final status of a command
    assign fill_valid[shard] = final_report[shard] & running_command[shard];
    assign fill_slot[shard] = command_slot[shard];

    always_comb begin
      fill_walk_length[shard] = '0;
      case (report_status_q[shard])
        REPORT_PLACED: begin
          fill_status[shard] = STATUS_INSERTED;
          fill_walk_length[shard] = report_walk_length_q[shard];
        end
        REPORT_REPLACED: fill_status[shard] = STATUS_REPLACED;
        REPORT_DELETED: fill_status[shard] = STATUS_DELETED;
        REPORT_NOT_FOUND: fill_status[shard] = STATUS_NOT_FOUND;
        REPORT_REJECTED: fill_status[shard] = STATUS_REJECTED;
        REPORT_SPILLED: begin
          fill_status[shard] = STATUS_SPILLED;
          fill_walk_length[shard] = report_walk_length_q[shard];
        end
        default: fill_status[shard] = STATUS_BAD_OPCODE;
      endcase
    end

    assign completion_valid[shard] = fill_valid[shard];
    assign completion_status[shard] = fill_status[shard];

    // Track the update from issue to its final report
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[shard] <= 1'b0;
        running_command[shard] <= 1'b0;
        command_slot[shard] <= '0;
        update_valid[shard] <= 1'b0;
        update_abort[shard] <= 1'b0;
      end else begin
        if (send_pop & (check_shard == 2'(shard))) begin
          busy[shard] <= 1'b1;
          running_command[shard] <= 1'b1;
          command_slot[shard] <= check_slot;
          update_valid[shard] <= 1'b1;
        end else if (reinsert_start & (candidate_shard == 2'(shard))) begin
          busy[shard] <= 1'b1;
          running_command[shard] <= 1'b0;
          update_valid[shard] <= 1'b1;
        end else begin
          if (final_report[shard]) begin
            busy[shard] <= 1'b0;
          end
          if (update_ready[shard]) begin
            update_valid[shard] <= 1'b0;
          end
        end
        update_abort[shard] <= shard_wanted[shard] & busy[shard] & ~running_command[shard] & (abort_wait[shard] == ABORT_WIDTH'(ABORT_DELAY));
      end
    end

    // Count the cycles a command waits behind a re-insert.
    // The re-insert ends only after ABORT_DELAY of them, because most walks finish sooner and
    // an early end costs the stash a drain attempt.
    always_ff @(posedge clk) begin
      if (!rst_n || !shard_wanted[shard] || !busy[shard] || running_command[shard]) begin
        abort_wait[shard] <= '0;
      end else if (abort_wait[shard] != ABORT_WIDTH'(ABORT_DELAY)) begin
        abort_wait[shard] <= abort_wait[shard] + 1'b1;
      end
    end
  end

  assign completion_valid[4] = stash_pop;
  assign completion_status[4] = stash_status;

endmodule
