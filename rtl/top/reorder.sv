// Result reorder

module reorder
  import siamang_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_enable,

  // Return buffers
  input  logic [SHARD_COUNT-1:0]                    return_valid,
  input  logic [SHARD_COUNT-1:0][TAG_WIDTH-1:0]     return_tag,
  input  logic [SHARD_COUNT-1:0]                    return_hit,
  input  logic [SHARD_COUNT-1:0][HANDLE_WIDTH-1:0]  return_handle,
  output logic [SHARD_COUNT-1:0]                    return_pop,

  // Result link
  output logic                                      result_valid,
  input  logic                                      result_ready,
  output logic [31:0]                               result_data,
  output logic                                      result_taken,
  output logic                                      result_hit_sent
);

  localparam int SLOTS = 2 ** SLOT_WIDTH;
  localparam int RESULT_WIDTH = ID_WIDTH + 1 + HANDLE_WIDTH;

  logic [SHARD_COUNT-1:0]  last_grant;
  logic [SHARD_COUNT-1:0]  grant;
  logic                    grant_valid;
  logic [TAG_WIDTH-1:0]    grant_tag;
  logic                    grant_hit;
  logic [HANDLE_WIDTH-1:0] grant_handle;
  logic                    answer_valid;
  logic [TAG_WIDTH-1:0]    answer_tag;
  logic                    answer_hit;
  logic [HANDLE_WIDTH-1:0] answer_handle;
  logic [SLOT_WIDTH-1:0]   answer_slot;
  logic [RESULT_WIDTH-1:0] answer_result;
  logic [SLOTS-1:0]        done;
  logic [SLOT_WIDTH-1:0]   due_slot;
  logic                    due_done;
  logic                    bypass;
  logic                    issue_buffer;
  logic                    reread;
  logic                    read_valid;
  logic [SLOT_WIDTH-1:0]   read_slot;
  logic                    read_free;
  logic                    push;
  logic [RESULT_WIDTH-1:0] push_result;
  logic                    skid_valid;
  logic [RESULT_WIDTH-1:0] skid_result;
  logic                    take_ready;
  logic                    result_open;
  logic                    result_load;
  logic                    read_enable;
  logic [SLOT_WIDTH-1:0]   read_address;
  logic                    answer_clk;
  logic                    skid_clk;
  logic                    result_clk;

  // The upper half of each buffer word is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Grant one return buffer per cycle, round robin
  // The rotation is decoded from the one-hot last grant alone, so each buffer's
  // valid flag passes a single AND-OR on its way to the grant.
  for (genvar lane = 0; lane < SHARD_COUNT; lane++) begin : g_grant
    logic [SHARD_COUNT-1:0] ahead;

    // Find the lanes that come before this one after the last grant
    // The distances are cast to unsigned, because a size cast of an int stays
    // signed and would put the last granted lane ahead of the next.
    always_comb begin
      for (int other = 0; other < SHARD_COUNT; other++) begin
        ahead[other] = 1'b0;
        for (int last = 0; last < SHARD_COUNT; last++) begin
          if (last_grant[last] && (unsigned'(2'(other - last - 1)) < unsigned'(2'(lane - last - 1)))) begin
            ahead[other] = 1'b1;
          end
        end
      end
    end

    assign grant[lane] = return_valid[lane] && !(|(return_valid & ahead));
  end

  assign grant_valid = |return_valid;
  assign return_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SHARD_COUNT'(1);
    end else if (grant_valid) begin
      last_grant <= grant;
    end
  end

  // Select the granted answer
  always_comb begin
    grant_tag = '0;
    grant_hit = 1'b0;
    grant_handle = '0;
    for (int lane = 0; lane < SHARD_COUNT; lane++) begin
      grant_tag = grant_tag | ({TAG_WIDTH{return_pop[lane]}} & return_tag[lane]);
      grant_hit = grant_hit | (return_pop[lane] & return_hit[lane]);
      grant_handle = grant_handle | ({HANDLE_WIDTH{return_pop[lane]}} & return_handle[lane]);
    end
  end

  // Register the granted answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= grant_valid;
    end
  end

  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (grant_valid),
    .test_enable(scan_enable),
    .gated_clk  (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_tag <= grant_tag;
    answer_hit <= grant_hit;
    answer_handle <= grant_handle;
  end

  // Merge the stash result, whose handle wins
  // The merge follows the register, so that the grant path ends at the select.
  assign answer_slot = answer_tag[TAG_WIDTH-1:TAG_WIDTH-SLOT_WIDTH];
  assign answer_result[RESULT_WIDTH-1:HANDLE_WIDTH+1] = answer_tag[ID_WIDTH+HANDLE_WIDTH:HANDLE_WIDTH+1];
  assign answer_result[HANDLE_WIDTH] = answer_tag[HANDLE_WIDTH] || answer_hit;
  assign answer_result[HANDLE_WIDTH-1:0] = answer_tag[HANDLE_WIDTH] ? answer_tag[HANDLE_WIDTH-1:0] : answer_handle;

  // Issue the next result due, from the buffer or straight from the answer
  // register. A bypass waits while a buffer read is in flight, because that
  // read holds an earlier slot.
  assign take_ready = !skid_valid;
  assign read_free = !read_valid || take_ready;
  assign due_done = done[due_slot];
  assign issue_buffer = read_free && due_done;
  assign bypass = take_ready && !read_valid && !due_done && answer_valid && (answer_slot == due_slot);

  // Read the held slot again while the output is full, because the macro
  // output is not specified to hold between reads.
  assign reread = read_valid && !take_ready;
  assign read_enable = issue_buffer || reread;
  assign read_address = reread ? read_slot : due_slot;

  // Write every answer, mark those that wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      due_slot <= '0;
    end else begin
      if (answer_valid && !bypass) begin
        done[answer_slot] <= 1'b1;
      end
      if (issue_buffer) begin
        done[due_slot] <= 1'b0;
      end
      if (issue_buffer || bypass) begin
        due_slot <= due_slot + 1'b1;
      end
    end
  end

  sram_dual_port #(
    .WORDS(SLOTS)
  ) u_buffer (
    .clk          (clk),
    .read_enable  (read_enable && !scan_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .write_enable (answer_valid && !scan_enable),
    .write_address(answer_slot),
    .write_data   (64'(answer_result))
  );

  // Track the buffer read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_slot <= '0;
    end else if (read_free) begin
      read_valid <= issue_buffer;
      read_slot <= due_slot;
    end
  end

  // Pass the read data or the bypassed answer to the output
  assign push = (read_valid && take_ready) || bypass;
  assign push_result = read_valid ? read_data[RESULT_WIDTH-1:0] : answer_result;

  // Hold a result in the skid register while the output waits
  // result_ready reaches only the enables and valid flags of the output and
  // skid registers, so the issue logic above runs from registers alone.
  assign result_open = !result_valid || result_ready;
  assign result_load = result_open && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      skid_valid <= !result_open && (skid_valid || push);
      if (result_open) begin
        result_valid <= skid_valid || push;
      end
    end
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (push && !result_open),
    .test_enable(scan_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_result <= push_result;
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= skid_valid ? skid_result : push_result;
  end

  // Report transfers to the outstanding count and the hit counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken <= 1'b0;
      result_hit_sent <= 1'b0;
    end else begin
      result_taken <= result_valid && result_ready;
      result_hit_sent <= result_valid && result_ready && result_data[HANDLE_WIDTH];
    end
  end

endmodule
