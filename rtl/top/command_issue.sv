// Command issue

module command_issue (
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

  input  logic            slot_free,
  input  logic            counter_free,
  input  logic [2:0]      allocate_slot,
  output logic            allocate,
  output logic            allocate_filled,
  output logic            allocate_counter,
  output logic [11:0]     allocate_word,
  output logic [3:0]      fill_valid,
  output logic [3:0][2:0] fill_slot,
  output logic [3:0][3:0] fill_status,
  output logic [3:0][5:0] fill_walk_length,

  input  logic            stash_match,
  output logic            stash_replace,
  output logic            stash_remove,
  input  logic            free_available,
  output logic            reserve,
  output logic [1:0]      reserve_shard,
  output logic [3:0]      reinsert_allowed,
  input  logic            candidate_valid,
  input  logic [111:0]    candidate_key,
  input  logic [14:0]     candidate_handle,
  input  logic [1:0]      candidate_shard,
  output logic            reinsert_start,

  output logic            config_write,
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
  output logic [3:0]          update_may_walk,
  output logic [3:0]          update_abort,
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

  logic            checking;
  logic [1:0]      head_shard;
  logic            shard_current;
  logic            head_update;
  logic [3:0]      head_wants;
  logic            all_idle;
  logic            start_check;
  logic            immediate_pop;
  logic            stash_pop;
  logic            send_pop;
  logic            update_free;
  logic            update_clk;
  logic [1:0]      update_opcode_q;
  logic [111:0]    update_key_q;
  logic [14:0]     update_handle_q;
  logic            update_may_walk_q;

  // Per-shard record of the update in progress
  logic [3:0]      busy;
  logic [3:0]      running_command;
  logic [3:0][2:0] command_slot;
  logic [3:0]      final_report;

  assign head_update = head_insert | head_delete;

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

  localparam logic [1:0][111:0] KEY_TAPS = {key_taps(4'd1), key_taps(4'd0)};
  localparam logic [1:0][15:0] SEED_TAPS = {seed_taps(4'd1), seed_taps(4'd0)};

  // Hash the head key one cycle after it arrives, with the seed then in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_shard <= '0;
      shard_current <= 1'b0;
    end else begin
      for (int position = 0; position < 2; position++) begin
        head_shard[position] <= (^(head_key & KEY_TAPS[position])) ^ (^(seed_shard & SEED_TAPS[position]));
      end
      shard_current <= head_valid & ~head_pop;
    end
  end

  // A configuration write or counter read waits for every shard
  for (genvar shard = 0; shard < 4; shard++) begin : g_wants
    assign head_wants[shard] = head_valid & ((head_update & shard_current & (head_shard == 2'(shard))) | head_config | head_counter);
  end

  // Idle also waits for the last completion to reach the counters
  assign all_idle = ~|busy & counters_settled;
  assign update_free = ~|update_valid;

  // Head command steps. The stash compare runs in the cycle that first sees the shard idle, and its registered result is used in the next.
  assign start_check = ~checking & head_valid & head_update & shard_current & ~busy[head_shard] & slot_free;
  assign immediate_pop = ~checking & head_valid & slot_free & (head_bad | (head_config & all_idle) | (head_counter & all_idle & counter_free));
  assign stash_pop = checking & stash_match;
  assign send_pop = checking & ~stash_match & update_free;
  assign head_pop = immediate_pop | stash_pop | send_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else if (start_check) begin
      checking <= 1'b1;
    end else if (stash_pop | send_pop) begin
      checking <= 1'b0;
    end
  end

  // Responses known at issue
  assign allocate = head_pop;
  assign allocate_filled = immediate_pop | stash_pop;
  assign allocate_counter = head_counter;

  always_comb begin
    allocate_word = '0;
    if (head_config) begin
      allocate_word[11:8] = config_refused ? STATUS_REFUSED : STATUS_CONFIGURED;
    end else if (head_bad) begin
      allocate_word[11:8] = STATUS_BAD_OPCODE;
    end else begin
      allocate_word[11:8] = head_insert ? STATUS_REPLACED : STATUS_DELETED;
      allocate_word[7:6] = head_shard;
    end
  end

  assign config_write = immediate_pop & head_config;
  assign stash_replace = stash_pop & head_insert;
  assign stash_remove = stash_pop & head_delete;
  assign reserve = send_pop & head_insert & free_available;
  assign reserve_shard = head_shard;

  // Re-insert when a shard is idle and no command waits for it
  for (genvar shard = 0; shard < 4; shard++) begin : g_allowed
    assign reinsert_allowed[shard] = shards_ready & ~busy[shard] & ~head_wants[shard];
  end

  assign reinsert_start = candidate_valid & update_free & ~send_pop;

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
      update_may_walk_q <= 1'b0;
    end else if (send_pop) begin
      update_opcode_q <= head_insert ? UPDATE_INSERT : UPDATE_DELETE;
      update_key_q <= head_key;
      update_handle_q <= head_handle;
      update_may_walk_q <= head_insert & free_available;
    end else begin
      update_opcode_q <= UPDATE_REINSERT;
      update_key_q <= candidate_key;
      update_handle_q <= candidate_handle;
      update_may_walk_q <= 1'b1;
    end
  end

  for (genvar shard = 0; shard < 4; shard++) begin : g_shard
    assign update_opcode[shard] = update_opcode_q;
    assign update_key[shard] = update_key_q;
    assign update_handle[shard] = update_handle_q;
    assign update_may_walk[shard] = update_may_walk_q;

    assign final_report[shard] = report_valid[shard] & (report_status[shard] != REPORT_SPILL) & busy[shard];
    assign spill_event[shard] = report_valid[shard] & (report_status[shard] == REPORT_SPILL);
    assign reinsert_event[shard] = final_report[shard] & ~running_command[shard] & ((report_status[shard] == REPORT_PLACED) | (report_status[shard] == REPORT_REPLACED));

    // Final status of a command
    assign fill_valid[shard] = final_report[shard] & running_command[shard];
    assign fill_slot[shard] = command_slot[shard];

    always_comb begin
      fill_walk_length[shard] = '0;
      case (report_status[shard])
        REPORT_PLACED: begin
          fill_status[shard] = STATUS_INSERTED;
          fill_walk_length[shard] = report_walk_length[shard];
        end
        REPORT_REPLACED: fill_status[shard] = STATUS_REPLACED;
        REPORT_DELETED: fill_status[shard] = STATUS_DELETED;
        REPORT_NOT_FOUND: fill_status[shard] = STATUS_NOT_FOUND;
        REPORT_REJECTED: fill_status[shard] = STATUS_REJECTED;
        REPORT_SPILLED: begin
          fill_status[shard] = STATUS_SPILLED;
          fill_walk_length[shard] = report_walk_length[shard];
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
        if (send_pop & (head_shard == 2'(shard))) begin
          busy[shard] <= 1'b1;
          running_command[shard] <= 1'b1;
          command_slot[shard] <= allocate_slot;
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
        update_abort[shard] <= head_wants[shard] & busy[shard] & ~running_command[shard];
      end
    end
  end

  assign completion_valid[4] = stash_pop;
  assign completion_status[4] = allocate_word[11:8];

endmodule
