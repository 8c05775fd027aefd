// Configuration registers and counters

module config_counters (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      address,
  input  logic            config_write,
  input  logic [47:0]     config_data,
  output logic            config_refused,
  output logic [31:0]     counter_value,
  output logic            counters_settled,

  input  logic            lookup_accepted,
  input  logic            result_hit_sent,
  input  logic [4:0]      completion_valid,
  input  logic [4:0][3:0] completion_status,
  input  logic [3:0]      spill_event,
  input  logic [3:0]      reinsert_event,
  input  logic [3:0]      stash_occupancy,

  output logic [15:0]     seed_shard,
  output logic [15:0]     seed_index0,
  output logic [15:0]     seed_index1,
  output logic [5:0]      walk_limit
);

  import siamang_pkg::STATUS_INSERTED;
  import siamang_pkg::STATUS_SPILLED;
  import siamang_pkg::STATUS_REPLACED;
  import siamang_pkg::STATUS_DELETED;
  import siamang_pkg::STATUS_NOT_FOUND;
  import siamang_pkg::STATUS_REJECTED;
  import siamang_pkg::CONFIG_SEEDS;
  import siamang_pkg::CONFIG_WALK_LIMIT;
  import siamang_pkg::SEED_RESET;
  import siamang_pkg::WALK_LIMIT_RESET;

  logic [31:0] lookup_count;
  logic [31:0] hit_count;
  logic [31:0] insert_count;
  logic [31:0] replace_count;
  logic [31:0] delete_count;
  logic [31:0] miss_count;
  logic [31:0] reject_count;
  logic [31:0] spill_count;
  logic [31:0] reinsert_count;
  logic [8:0]  carry_pending;

  // Table and stash hold at most 4,104 entries
  logic [12:0] occupancy;

  logic [2:0] inserts_now;
  logic [2:0] replaces_now;
  logic [2:0] deletes_now;
  logic [2:0] misses_now;
  logic [2:0] rejects_now;
  logic [2:0] spills_now;
  logic [2:0] reinserts_now;
  logic [2:0] inserts_pending;
  logic [2:0] replaces_pending;
  logic [2:0] deletes_pending;
  logic [2:0] misses_pending;
  logic [2:0] rejects_pending;
  logic [2:0] spills_pending;
  logic [2:0] reinserts_pending;

  // Count this cycle's completions by status
  always_comb begin
    inserts_now = '0;
    replaces_now = '0;
    deletes_now = '0;
    misses_now = '0;
    rejects_now = '0;
    for (int source = 0; source < 5; source++) begin
      if (completion_valid[source]) begin
        case (completion_status[source])
          STATUS_INSERTED: inserts_now = inserts_now + 3'd1;
          STATUS_SPILLED: inserts_now = inserts_now + 3'd1;
          STATUS_REPLACED: replaces_now = replaces_now + 3'd1;
          STATUS_DELETED: deletes_now = deletes_now + 3'd1;
          STATUS_NOT_FOUND: misses_now = misses_now + 3'd1;
          STATUS_REJECTED: rejects_now = rejects_now + 3'd1;
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    spills_now = '0;
    reinserts_now = '0;
    for (int shard = 0; shard < 4; shard++) begin
      spills_now = spills_now + 3'(spill_event[shard]);
      reinserts_now = reinserts_now + 3'(reinsert_event[shard]);
    end
  end

  // Add the counts one cycle later, to keep the count and the 32-bit add apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inserts_pending <= '0;
      replaces_pending <= '0;
      deletes_pending <= '0;
      misses_pending <= '0;
      rejects_pending <= '0;
      spills_pending <= '0;
      reinserts_pending <= '0;
    end else begin
      inserts_pending <= inserts_now;
      replaces_pending <= replaces_now;
      deletes_pending <= deletes_now;
      misses_pending <= misses_now;
      rejects_pending <= rejects_now;
      spills_pending <= spills_now;
      reinserts_pending <= reinserts_now;
    end
  end

  assign counters_settled = ~|{inserts_pending, replaces_pending, deletes_pending, misses_pending, rejects_pending, spills_pending, reinserts_pending, carry_pending};

  // Event counters
  event_counter #(
    .INCREMENT_WIDTH(1)
  ) u_lookup_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (lookup_accepted),
    .count        (lookup_count),
    .carry_pending(carry_pending[0])
  );

  event_counter #(
    .INCREMENT_WIDTH(1)
  ) u_hit_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (result_hit_sent),
    .count        (hit_count),
    .carry_pending(carry_pending[1])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_insert_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (inserts_pending),
    .count        (insert_count),
    .carry_pending(carry_pending[2])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_replace_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (replaces_pending),
    .count        (replace_count),
    .carry_pending(carry_pending[3])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_delete_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (deletes_pending),
    .count        (delete_count),
    .carry_pending(carry_pending[4])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_miss_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (misses_pending),
    .count        (miss_count),
    .carry_pending(carry_pending[5])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_reject_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (rejects_pending),
    .count        (reject_count),
    .carry_pending(carry_pending[6])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_spill_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (spills_pending),
    .count        (spill_count),
    .carry_pending(carry_pending[7])
  );

  event_counter #(
    .INCREMENT_WIDTH(3)
  ) u_reinsert_counter (
    .clk          (clk),
    .rst_n        (rst_n),
    .increment    (reinserts_pending),
    .count        (reinsert_count),
    .carry_pending(carry_pending[8])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 13'(inserts_pending) - 13'(deletes_pending);
    end
  end

  // Seeds may change only while the table and the stash are empty
  assign config_refused = (address == CONFIG_SEEDS) & (occupancy != 13'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_shard <= SEED_RESET;
      seed_index0 <= SEED_RESET;
      seed_index1 <= SEED_RESET;
      walk_limit <= WALK_LIMIT_RESET;
    end else if (config_write & ~config_refused) begin
      if (address == CONFIG_SEEDS) begin
        seed_shard <= config_data[47:32];
        seed_index0 <= config_data[31:16];
        seed_index1 <= config_data[15:0];
      end
      if (address == CONFIG_WALK_LIMIT) begin
        walk_limit <= config_data[5:0];
      end
    end
  end

  // Counter read
  always_comb begin
    case (address)
      8'd0: counter_value = lookup_count;
      8'd1: counter_value = hit_count;
      8'd2: counter_value = insert_count;
      8'd3: counter_value = replace_count;
      8'd4: counter_value = delete_count;
      8'd5: counter_value = miss_count;
      8'd6: counter_value = reject_count;
      8'd7: counter_value = spill_count;
      8'd8: counter_value = reinsert_count;
      8'd9: counter_value = 32'(occupancy);
      8'd10: counter_value = 32'(stash_occupancy);
      default: counter_value = '0;
    endcase
  end

endmodule
