// Update walker

module walker
  import siamang_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,
  input  logic                    clear_finish,

  input  logic                    update_valid,
  output logic                    update_ready,
  input  logic [1:0]              update_opcode,
  input  logic [KEY_WIDTH-1:0]    update_key,
  input  logic [HANDLE_WIDTH-1:0] update_handle,
  input  logic                    update_abort,
  output logic                    update_walk_request,
  input  logic                    update_walk_grant,
  input  logic                    update_walk_refuse,

  output logic                    report_valid,
  output logic [2:0]              report_status,
  output logic [WALK_WIDTH-1:0]   report_walk_length,
  output logic [KEY_WIDTH-1:0]    report_key,
  output logic [HANDLE_WIDTH-1:0] report_handle,

  input  logic [SEED_WIDTH-1:0]   config_seed0,
  input  logic [SEED_WIDTH-1:0]   config_seed1,
  input  logic [WALK_WIDTH-1:0]   config_walk_limit,

  output logic                    walker_request,
  output logic [3:0]              walker_enable,
  output logic [3:0]              walker_write,
  output logic [INDEX_WIDTH-1:0]  walker_index0,
  output logic [INDEX_WIDTH-1:0]  walker_index1,
  output logic [ENTRY_WIDTH-1:0]  walker_write_data,
  input  logic                    walker_grant,

  output logic                    walker_compare,
  input  logic [3:0]              slot_hit,
  input  logic [ENTRY_WIDTH-1:0]  read_data [4],
  input  logic                    marker_release,

  output logic                    carry_valid,
  output logic [KEY_WIDTH-1:0]    carry_key,
  output logic [HANDLE_WIDTH-1:0] carry_handle
);

  localparam int ITEM_WIDTH = HANDLE_WIDTH + KEY_WIDTH;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [15:0] LFSR_RESET = 16'hACE1;

  typedef enum logic [3:0] {
    WAIT_CLEAR,
    IDLE,
    HASH,
    READ,
    CHECK,
    RESERVE,
    MOVE,
    WRITE,
    SPILL_WAIT
  } walker_state_t;

  walker_state_t            state;
  walker_state_t            state_next;
  logic                     accept;
  logic [1:0]               opcode;
  logic [WALK_WIDTH-1:0]    moves;
  logic                     first_step;
  logic                     alternate_table;
  logic [3:0]               read_mask;
  logic [3:0]               read_valid;
  logic [15:0]              lfsr;
  logic [1:0]               victim_pick_next;
  logic [1:0]               victim_pick;
  logic [3:0]               victim_select;
  logic                     hash_new_key;
  logic [ITEM_WIDTH-1:0]    victim_entry;
  logic [HANDLE_WIDTH-1:0]  victim_handle;
  logic [KEY_WIDTH-1:0]     victim_key;
  logic [KEY_WIDTH-1:0]     hash_key0;
  logic [KEY_WIDTH-1:0]     hash_key1;
  logic [INDEX_WIDTH-1:0]   hash_index0;
  logic [INDEX_WIDTH-1:0]   hash_index1;
  logic [3:0]               match;
  logic [3:0]               free;
  logic [1:0]               match_slot;
  logic [1:0]               free_slot;
  logic                     walk_step;
  logic                     limit_reached;
  logic                     spill_now;
  logic [1:0]               write_slot;
  logic [3:0]               write_one_hot;
  logic [2:0]               write_status;
  logic                     write_done;
  logic                     move_done;
  logic                     release_done;
  logic                     report_now;
  logic [2:0]               report_status_next;
  logic                     carry_load;
  logic [ITEM_WIDTH-1:0]    carry_next;

  assign accept = update_valid && update_ready;
  assign write_done = (state == WRITE) && walker_grant;
  assign move_done = (state == MOVE) && walker_grant;
  assign release_done = (state == SPILL_WAIT) && marker_release;
  assign first_step = (moves == '0);

  // Select the read bucket and the victim
  // Slot s is sub-table s[1], way s[0]. The first read takes both buckets, later reads the alternate one.
  always_comb begin
    if (first_step) begin
      read_mask = 4'b1111;
    end else if (alternate_table) begin
      read_mask = 4'b1100;
    end else begin
      read_mask = 4'b0011;
    end
  end

  // Register the victim select one cycle ahead of CHECK
  // The select fans out to the whole victim mux, so it must come straight from flops to stay
  // ahead of the macro outputs. The LFSR does not step before that CHECK.
  assign victim_pick_next = (state == READ) ? lfsr[1:0] : {!write_slot[1], lfsr[0]};

  always_ff @(posedge clk) begin
    if (state_next == CHECK) begin
      victim_pick <= victim_pick_next;
      victim_select <= 4'b0001 << victim_pick_next;
    end else begin
      victim_select <= 4'b0000;
    end
    hash_new_key <= (state_next == HASH);
    walker_compare <= (state_next == CHECK);
  end

  always_comb begin
    victim_entry = '0;
    for (int slot = 0; slot < 4; slot++) begin
      victim_entry = victim_entry | (read_data[slot][ITEM_WIDTH-1:0] & {ITEM_WIDTH{victim_select[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= LFSR_RESET;
    end else if (state == CHECK) begin
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? LFSR_TAPS : 16'h0000);
    end
  end

  // Hash the new key in HASH and the victim in CHECK
  // A victim in sub-table 0 only needs its index 1 and the reverse, so each CRC takes one
  // sub-table's two macros and the carry register through a single AND-OR level. The CRCs
  // are flat XOR trees, because the bit-serial form maps to a chain about a hundred gates deep.
  assign hash_key1 = (read_data[0][KEY_WIDTH-1:0] & {KEY_WIDTH{victim_select[0]}})
                   | (read_data[1][KEY_WIDTH-1:0] & {KEY_WIDTH{victim_select[1]}})
                   | (carry_key & {KEY_WIDTH{hash_new_key}});
  assign hash_key0 = (read_data[2][KEY_WIDTH-1:0] & {KEY_WIDTH{victim_select[2]}})
                   | (read_data[3][KEY_WIDTH-1:0] & {KEY_WIDTH{victim_select[3]}})
                   | (carry_key & {KEY_WIDTH{hash_new_key}});

  function automatic logic [KEY_WIDTH-1:0] find_key_mask(input logic [15:0] poly, input logic [3:0] crc_bit);
    logic [KEY_WIDTH-1:0] mask;
    logic [15:0]          value;
    mask = '0;
    for (int key_bit = 0; key_bit < KEY_WIDTH; key_bit++) begin
      value = crc16(16'h0000, poly, KEY_WIDTH'(1) << key_bit);
      mask[key_bit] = value[crc_bit];
    end
    return mask;
  endfunction

  function automatic logic [SEED_WIDTH-1:0] find_seed_mask(input logic [15:0] poly, input logic [3:0] crc_bit);
    logic [SEED_WIDTH-1:0] mask;
    logic [15:0]           value;
    mask = '0;
    for (int seed_bit = 0; seed_bit < SEED_WIDTH; seed_bit++) begin
      value = crc16(SEED_WIDTH'(1) << seed_bit, poly, '0);
      mask[seed_bit] = value[crc_bit];
    end
    return mask;
  endfunction

  for (genvar crc_bit = 0; crc_bit < INDEX_WIDTH; crc_bit++) begin : g_hash
    localparam logic [KEY_WIDTH-1:0] KEY_MASK0 = find_key_mask(INDEX0_POLY, 4'(crc_bit));
    localparam logic [KEY_WIDTH-1:0] KEY_MASK1 = find_key_mask(INDEX1_POLY, 4'(crc_bit));
    localparam logic [SEED_WIDTH-1:0] SEED_MASK0 = find_seed_mask(INDEX0_POLY, 4'(crc_bit));
    localparam logic [SEED_WIDTH-1:0] SEED_MASK1 = find_seed_mask(INDEX1_POLY, 4'(crc_bit));

    assign hash_index0[crc_bit] = ^(hash_key0 & KEY_MASK0) ^ ^(config_seed0 & SEED_MASK0);
    assign hash_index1[crc_bit] = ^(hash_key1 & KEY_MASK1) ^ ^(config_seed1 & SEED_MASK1);
  end

  // Find a match or a free way
  // A moved entry can't be present in its alternate bucket, so only the first read looks for the key.
  assign read_valid = {read_data[3][ENTRY_WIDTH-1], read_data[2][ENTRY_WIDTH-1], read_data[1][ENTRY_WIDTH-1], read_data[0][ENTRY_WIDTH-1]};
  assign match = slot_hit & {4{first_step}};
  assign free = read_mask & ~read_valid;
  assign walk_step = (opcode != UPDATE_DELETE) && (match == '0) && (free == '0);

  always_comb begin
    if (match[0]) begin
      match_slot = 2'd0;
    end else if (match[1]) begin
      match_slot = 2'd1;
    end else if (match[2]) begin
      match_slot = 2'd2;
    end else begin
      match_slot = 2'd3;
    end
  end

  always_comb begin
    if (free[0]) begin
      free_slot = 2'd0;
    end else if (free[1]) begin
      free_slot = 2'd1;
    end else if (free[2]) begin
      free_slot = 2'd2;
    end else begin
      free_slot = 2'd3;
    end
  end

  // Compare the move count with the walk limit ahead of CHECK
  // This keeps the configuration input off the CHECK decision. The limit can't change during an update.
  always_ff @(posedge clk) begin
    if (accept) begin
      limit_reached <= (config_walk_limit == '0);
    end else if (move_done) begin
      limit_reached <= ((moves + 1'b1) == config_walk_limit);
    end
  end

  assign spill_now = limit_reached || ((opcode == UPDATE_REINSERT) && update_abort);

  // Keep the indices of the next operation
  // After HASH both are the new key's buckets. A walk step replaces the index of the
  // victim's alternate sub-table and keeps the other, which addresses the MOVE's write.
  always_ff @(posedge clk) begin
    if (state == HASH) begin
      walker_index0 <= hash_index0;
      walker_index1 <= hash_index1;
    end else if ((state == CHECK) && walk_step) begin
      if (victim_pick[1]) begin
        walker_index0 <= hash_index0;
      end else begin
        walker_index1 <= hash_index1;
      end
    end
  end

  // Capture the victim
  gated_register #(
    .WIDTH(ITEM_WIDTH)
  ) u_victim (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     (state == CHECK),
    .d          (victim_entry),
    .q          ({victim_handle, victim_key})
  );

  // Request macro operations
  // A MOVE writes the victim's slot and reads the victim's alternate bucket, which is
  // always in the other sub-table, so the write and the reads use different macros.
  assign write_one_hot = 4'b0001 << write_slot;

  always_comb begin
    walker_request = 1'b0;
    walker_enable = '0;
    walker_write = '0;
    case (state)
      READ: begin
        walker_request = 1'b1;
        walker_enable = 4'b1111;
      end
      MOVE: begin
        walker_request = 1'b1;
        walker_enable = write_one_hot | (write_slot[1] ? 4'b0011 : 4'b1100);
        walker_write = write_one_hot;
      end
      WRITE: begin
        walker_request = 1'b1;
        walker_enable = write_one_hot;
        walker_write = write_one_hot;
      end
      default: begin
        walker_request = 1'b0;
      end
    endcase
  end

  assign walker_write_data = (opcode == UPDATE_DELETE) ? '0 : {1'b1, carry_handle, carry_key};

  // Step the walker
  always_comb begin
    state_next = state;
    report_now = 1'b0;
    report_status_next = REPORT_PLACED;
    case (state)
      WAIT_CLEAR: begin
        if (clear_finish) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (accept) begin
          state_next = HASH;
        end
      end
      HASH: begin
        state_next = READ;
      end
      READ: begin
        if (walker_grant) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (opcode == UPDATE_DELETE) begin
          if (match != '0) begin
            state_next = WRITE;
          end else begin
            state_next = IDLE;
            report_now = 1'b1;
            report_status_next = REPORT_NOT_FOUND;
          end
        end else if ((match != '0) || (free != '0)) begin
          state_next = WRITE;
        end else if ((opcode == UPDATE_INSERT) && first_step) begin
          state_next = RESERVE;
        end else if (spill_now) begin
          state_next = SPILL_WAIT;
          report_now = 1'b1;
          report_status_next = REPORT_SPILL;
        end else begin
          state_next = MOVE;
        end
      end
      RESERVE: begin
        if (update_walk_refuse) begin
          state_next = IDLE;
          report_now = 1'b1;
          report_status_next = REPORT_REJECTED;
        end else if (update_walk_grant && spill_now) begin
          state_next = SPILL_WAIT;
          report_now = 1'b1;
          report_status_next = REPORT_SPILL;
        end else if (update_walk_grant) begin
          state_next = MOVE;
        end
      end
      MOVE: begin
        if (walker_grant) begin
          state_next = CHECK;
        end
      end
      WRITE: begin
        if (walker_grant) begin
          state_next = IDLE;
          report_now = 1'b1;
          report_status_next = write_status;
        end
      end
      SPILL_WAIT: begin
        if (marker_release) begin
          state_next = IDLE;
          report_now = 1'b1;
          report_status_next = REPORT_SPILLED;
        end
      end
      default: begin
        state_next = WAIT_CLEAR;
      end
    endcase
  end

  // Ask the top for a stash entry once an insert needs a walk, from a flop of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_CLEAR;
      update_ready <= 1'b0;
      update_walk_request <= 1'b0;
    end else begin
      state <= state_next;
      update_ready <= (state_next == IDLE);
      update_walk_request <= (state_next == RESERVE);
    end
  end

  // Hold the update and plan the write
  always_ff @(posedge clk) begin
    if (accept) begin
      opcode <= update_opcode;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      if (match != '0) begin
        write_slot <= match_slot;
        write_status <= (opcode == UPDATE_DELETE) ? REPORT_DELETED : REPORT_REPLACED;
      end else if (free != '0) begin
        write_slot <= free_slot;
        write_status <= REPORT_PLACED;
      end else begin
        write_slot <= victim_pick;
        write_status <= REPORT_PLACED;
      end
    end
  end

  // Count moves
  always_ff @(posedge clk) begin
    if (accept) begin
      moves <= '0;
      alternate_table <= 1'b0;
    end else if (move_done) begin
      moves <= moves + 1'b1;
      alternate_table <= !write_slot[1];
    end
  end

  // Keep the entry in hand in the carry register
  // The valid bit is set by the move that evicts a victim and cleared by the write that places it or by the marker's read,
  // so lookups always find the entry. A new key is not shown before it is written, because a rejected insert must never hit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (move_done) begin
      carry_valid <= 1'b1;
    end else if (write_done || release_done) begin
      carry_valid <= 1'b0;
    end
  end

  assign carry_load = accept || move_done;
  assign carry_next = accept ? {update_handle, update_key} : {victim_handle, victim_key};

  gated_register #(
    .WIDTH(ITEM_WIDTH)
  ) u_carry (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     (carry_load),
    .d          (carry_next),
    .q          ({carry_handle, carry_key})
  );

  // Report each result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= report_now;
    end
  end

  always_ff @(posedge clk) begin
    if (report_now) begin
      report_status <= report_status_next;
      report_walk_length <= moves;
    end
  end

  // Load the spill entry from the carry in every CHECK and RESERVE cycle, the
  // states that can report a spill. Its clock gate stands ahead of its
  // registers, and an enable taken from the compare result missed setup by
  // 118.2 ps after routing (shard-route-03). The top reads the entry only
  // with a spill report, and the walker leaves those states for SPILL_WAIT
  // after one, so the entry holds until the marker releases it.
  gated_register #(
    .WIDTH(ITEM_WIDTH)
  ) u_report_entry (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     ((state == CHECK) || (state == RESERVE)),
    .d          ({carry_handle, carry_key}),
    .q          ({report_handle, report_key})
  );

endmodule
