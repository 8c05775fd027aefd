// Configuration registers and counters

module config_counters (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      address,
  input  logic            config_write,
  input  logic [47:0]     config_data,
  output logic            config_refused,
  output logic [31:0]     counter_value,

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

  // Table and stash hold at most 4,104 entries
  logic [12:0] occupancy;

  logic [2:0] inserts_now;
  logic [2:0] replaces_now;
  logic [2:0] deletes_now;
  logic [2:0] misses_now;
  logic [2:0] rejects_now;
  logic [2:0] spills_now;
  logic [2:0] reinserts_now;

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

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= '0;
      hit_count <= '0;
      insert_count <= '0;
      replace_count <= '0;
      delete_count <= '0;
      miss_count <= '0;
      reject_count <= '0;
      spill_count <= '0;
      reinsert_count <= '0;
      occupancy <= '0;
    end else begin
      lookup_count <= lookup_count + 32'(lookup_accepted);
      hit_count <= hit_count + 32'(result_hit_sent);
      insert_count <= insert_count + 32'(inserts_now);
      replace_count <= replace_count + 32'(replaces_now);
      delete_count <= delete_count + 32'(deletes_now);
      miss_count <= miss_count + 32'(misses_now);
      reject_count <= reject_count + 32'(rejects_now);
      spill_count <= spill_count + 32'(spills_now);
      reinsert_count <= reinsert_count + 32'(reinserts_now);
      occupancy <= occupancy + 13'(inserts_now) - 13'(deletes_now);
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
