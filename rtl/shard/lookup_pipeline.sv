// Lookup read, compare and answer stages

module lookup_pipeline
  import siamang_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,

  input  logic                    lookup_grant,
  input  logic                    head_probe,
  input  logic [KEY_WIDTH-1:0]    head_key,
  input  logic [TAG_WIDTH-1:0]    head_tag,

  input  logic                    carry_valid,
  input  logic [KEY_WIDTH-1:0]    carry_key,
  input  logic [HANDLE_WIDTH-1:0] carry_handle,
  input  logic                    walker_compare,
  input  logic [ENTRY_WIDTH-1:0]  read_data [4],
  output logic [3:0]              slot_hit,

  output logic                    answer_valid,
  output logic [TAG_WIDTH-1:0]    answer_tag,
  output logic                    answer_hit,
  output logic [HANDLE_WIDTH-1:0] answer_handle,
  output logic                    answer_credit
);

  localparam int READ_WIDTH = 1 + HANDLE_WIDTH + TAG_WIDTH + KEY_WIDTH;
  localparam int COMPARE_WIDTH = 1 + HANDLE_WIDTH + TAG_WIDTH + 4 * HANDLE_WIDTH;
  localparam int ANSWER_WIDTH = 1 + HANDLE_WIDTH + TAG_WIDTH;

  logic                      read_start;
  logic                      carry_hit;
  logic                      read_valid;
  logic                      read_carry_hit;
  logic [HANDLE_WIDTH-1:0]   read_carry_handle;
  logic [TAG_WIDTH-1:0]      read_tag;
  logic [KEY_WIDTH-1:0]      read_key;
  logic [KEY_WIDTH-1:0]      compare_key;
  logic [3:0]                slot_match;
  logic [HANDLE_WIDTH-1:0]   slot_handle [4];
  logic                      compare_valid;
  logic                      compare_carry_hit;
  logic [HANDLE_WIDTH-1:0]   compare_carry_handle;
  logic [TAG_WIDTH-1:0]      compare_tag;
  logic [HANDLE_WIDTH-1:0]   compare_handle [4];
  logic                      select_hit;
  logic [HANDLE_WIDTH-1:0]   select_handle;

  // Compare the carry register in the read cycle
  assign read_start = lookup_grant && head_probe;
  assign carry_hit = carry_valid && (carry_key == head_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      answer_credit <= 1'b0;
    end else begin
      read_valid <= read_start;
      answer_credit <= lookup_grant;
    end
  end

  gated_register #(
    .WIDTH(READ_WIDTH)
  ) u_read_stage (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     (read_start),
    .d          ({carry_hit, carry_handle, head_tag, head_key}),
    .q          ({read_carry_hit, read_carry_handle, read_tag, read_key})
  );

  // Compare the four slots
  // The walker shares these comparators and takes the hits unregistered in its CHECK cycle.
  // That cycle always follows a walker operation, never a lookup read.
  assign compare_key = walker_compare ? carry_key : read_key;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_hit[slot] = read_data[slot][ENTRY_WIDTH-1] && (read_data[slot][KEY_WIDTH-1:0] == compare_key);

    always_ff @(posedge clk) begin
      slot_match[slot] <= slot_hit[slot];
    end

    assign slot_handle[slot] = read_data[slot][KEY_WIDTH+:HANDLE_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  gated_register #(
    .WIDTH(COMPARE_WIDTH)
  ) u_compare_stage (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     (read_valid),
    .d          ({read_carry_hit, read_carry_handle, read_tag, slot_handle[3], slot_handle[2], slot_handle[1], slot_handle[0]}),
    .q          ({compare_carry_hit, compare_carry_handle, compare_tag, compare_handle[3], compare_handle[2], compare_handle[1], compare_handle[0]})
  );

  // Select the handle, carry register first
  always_comb begin
    select_hit = 1'b1;
    if (compare_carry_hit) begin
      select_handle = compare_carry_handle;
    end else if (slot_match[0]) begin
      select_handle = compare_handle[0];
    end else if (slot_match[1]) begin
      select_handle = compare_handle[1];
    end else if (slot_match[2]) begin
      select_handle = compare_handle[2];
    end else if (slot_match[3]) begin
      select_handle = compare_handle[3];
    end else begin
      select_hit = 1'b0;
      select_handle = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= compare_valid;
    end
  end

  gated_register #(
    .WIDTH(ANSWER_WIDTH)
  ) u_answer (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     (compare_valid),
    .d          ({select_hit, select_handle, compare_tag}),
    .q          ({answer_hit, answer_handle, answer_tag})
  );

endmodule
