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

  logic [1:0]              last_grant;
  logic                    grant_valid;
  logic [1:0]              grant_lane;
  logic [TAG_WIDTH-1:0]    answer_tag;
  logic [SLOT_WIDTH-1:0]   answer_slot;
  logic [RESULT_WIDTH-1:0] answer_result;
  logic [SLOTS-1:0]        done;
  logic [SLOT_WIDTH-1:0]   due_slot;
  logic                    due_done;
  logic                    bypass;
  logic                    issue_buffer;
  logic                    reread;
  logic                    stage9_valid;
  logic                    stage9_from_buffer;
  logic [SLOT_WIDTH-1:0]   stage9_slot;
  logic [RESULT_WIDTH-1:0] stage9_bypass;
  logic [RESULT_WIDTH-1:0] stage9_result;
  logic                    stage9_open;
  logic                    result_open;
  logic                    read_enable;
  logic [SLOT_WIDTH-1:0]   read_address;
  logic                    bypass_clk;
  logic                    result_clk;

  // The upper half of each buffer word is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Grant one return buffer per cycle, round robin
  always_comb begin
    grant_valid = 1'b0;
    grant_lane = last_grant;
    for (int offset = SHARD_COUNT; offset >= 1; offset--) begin
      if (return_valid[2'(last_grant + offset)]) begin
        grant_valid = 1'b1;
        grant_lane = 2'(last_grant + offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant_valid) begin
      last_grant <= grant_lane;
    end
  end

  for (genvar lane = 0; lane < SHARD_COUNT; lane++) begin : g_pop
    assign return_pop[lane] = grant_valid && (grant_lane == 2'(lane));
  end

  // Merge the stash result, whose handle wins
  assign answer_tag = return_tag[grant_lane];
  assign answer_slot = answer_tag[TAG_WIDTH-1:TAG_WIDTH-SLOT_WIDTH];
  assign answer_result[RESULT_WIDTH-1:HANDLE_WIDTH+1] = answer_tag[ID_WIDTH+HANDLE_WIDTH:HANDLE_WIDTH+1];
  assign answer_result[HANDLE_WIDTH] = answer_tag[HANDLE_WIDTH] || return_hit[grant_lane];
  assign answer_result[HANDLE_WIDTH-1:0] = answer_tag[HANDLE_WIDTH] ? answer_tag[HANDLE_WIDTH-1:0] : return_handle[grant_lane];

  // Issue the next result due, from the buffer or straight from the answer
  assign result_open = !result_valid || result_ready;
  assign stage9_open = !stage9_valid || result_open;
  assign due_done = done[due_slot];
  assign issue_buffer = stage9_open && due_done;
  assign bypass = stage9_open && grant_valid && !due_done && (answer_slot == due_slot);

  // Read the held slot again while the result register is full, because the
  // macro output is not specified to hold between reads.
  assign reread = stage9_valid && stage9_from_buffer && !result_open;
  assign read_enable = issue_buffer || reread;
  assign read_address = reread ? stage9_slot : due_slot;

  // Write every answer, mark those that wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
      due_slot <= '0;
    end else begin
      if (grant_valid && !bypass) begin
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
    .write_enable (grant_valid && !scan_enable),
    .write_address(answer_slot),
    .write_data   (64'(answer_result))
  );

  // Hold the issued result in stage 9
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage9_valid <= 1'b0;
      stage9_from_buffer <= 1'b0;
      stage9_slot <= '0;
    end else if (stage9_open) begin
      stage9_valid <= issue_buffer || bypass;
      stage9_from_buffer <= issue_buffer;
      stage9_slot <= due_slot;
    end
  end

  clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (bypass),
    .test_enable(scan_enable),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    stage9_bypass <= answer_result;
  end

  assign stage9_result = stage9_from_buffer ? read_data[RESULT_WIDTH-1:0] : stage9_bypass;

  // Load the result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_open) begin
      result_valid <= stage9_valid;
    end
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_open && stage9_valid),
    .test_enable(scan_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= stage9_result;
  end

  // Report transfers to the outstanding count and the hit counter
  assign result_taken = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit_sent <= 1'b0;
    end else begin
      result_hit_sent <= result_taken && result_data[HANDLE_WIDTH];
    end
  end

endmodule
