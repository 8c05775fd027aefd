// Command queue

module command_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         shards_ready,

  input  logic         command_valid,
  output logic         command_ready,
  // Reserved bits 139:136 and 127 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0] command_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         head_valid,
  output logic         head_insert,
  output logic         head_delete,
  output logic         head_config,
  output logic         head_counter,
  output logic         head_bad,
  output logic [14:0]  head_handle,
  output logic [111:0] head_key,
  input  logic         head_pop
);

  import siamang_pkg::OP_INSERT;
  import siamang_pkg::OP_DELETE;
  import siamang_pkg::OP_CONFIG;
  import siamang_pkg::OP_COUNTER;

  localparam int DEPTH = 128;

  // Command kind in bits 126:125 of a stored word that is not an insert
  localparam logic [1:0] KIND_DELETE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_COUNTER = 2'd2;
  localparam logic [1:0] KIND_BAD = 2'd3;

  logic         command_ready_q;
  logic         accept;
  logic [3:0]   input_opcode;
  logic [7:0]   input_address;
  logic [14:0]  input_handle;
  logic [111:0] input_key;
  logic         input_valid;
  logic [127:0] input_word;
  logic         input_clk;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored_count;
  logic         read_issue;
  logic         output_valid;
  logic         output_take;
  logic [127:0] read_word;
  logic         head_clk;
  logic [7:0]   held_count;
  logic [7:0]   count_settled;
  logic         ready_after_accept;
  logic         ready_after_idle;

  assign accept = command_valid & command_ready;

  // Register the used fields as they arrive
  // The link leaves little of the cycle to command_data, so the opcode is
  // decoded after this register and not before it. The fields are not reset
  // because input_valid guards them. They load on every cycle with the
  // registered ready, valid or not: a gate enabled by command_valid took the
  // port's whole budget and the clock gate's setup (-75.2 ps at SS after the
  // tree, top-place-04), while the ready is a register beside the gate.
  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (command_ready),
    .test_enable(scan_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_opcode <= command_data[143:140];
    input_address <= command_data[135:128];
    input_handle <= command_data[126:112];
    input_key <= command_data[111:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Pack the command into 128 bits
  always_comb begin
    input_word = {1'b0, KIND_BAD, 5'd0, input_address, input_key};
    case (input_opcode)
      OP_INSERT: input_word = {1'b1, input_handle, input_key};
      OP_DELETE: input_word[126:125] = KIND_DELETE;
      OP_CONFIG: input_word[126:125] = KIND_CONFIG;
      OP_COUNTER: input_word[126:125] = KIND_COUNTER;
      default: input_word[126:125] = KIND_BAD;
    endcase
  end

  // Prefetch the next word while the macro output is free or taken
  assign output_take = output_valid & (~head_valid | head_pop);
  assign read_issue = (stored_count != 8'd0) & (~output_valid | output_take);

  sram_dual_port #(
    .WORDS(DEPTH)
  ) u_low_macro (
    .clk          (clk),
    .read_enable  (read_issue & ~scan_enable),
    .read_address (read_pointer),
    .read_data    (read_word[63:0]),
    .write_enable (input_valid & ~scan_enable),
    .write_address(write_pointer),
    .write_data   (input_word[63:0])
  );

  sram_dual_port #(
    .WORDS(DEPTH)
  ) u_high_macro (
    .clk          (clk),
    .read_enable  (read_issue & ~scan_enable),
    .read_address (read_pointer),
    .read_data    (read_word[127:64]),
    .write_enable (input_valid & ~scan_enable),
    .write_address(write_pointer),
    .write_data   (input_word[127:64])
  );

  // Pointers and fill level of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      output_valid <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      stored_count <= stored_count + {7'd0, input_valid} - {7'd0, read_issue};
      output_valid <= read_issue | (output_valid & ~output_take);
    end
  end

  // Decode into the head register, the kind is reset and the fields are not
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (output_take | ~rst_n),
    .test_enable(scan_enable),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_insert <= 1'b0;
      head_delete <= 1'b0;
      head_config <= 1'b0;
      head_counter <= 1'b0;
      head_bad <= 1'b0;
    end else begin
      head_insert <= read_word[127];
      head_delete <= ~read_word[127] & (read_word[126:125] == KIND_DELETE);
      head_config <= ~read_word[127] & (read_word[126:125] == KIND_CONFIG);
      head_counter <= ~read_word[127] & (read_word[126:125] == KIND_COUNTER);
      head_bad <= ~read_word[127] & (read_word[126:125] == KIND_BAD);
    end
  end

  always_ff @(posedge head_clk) begin
    head_handle <= read_word[126:112];
    head_key <= read_word[111:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= output_take | (head_valid & ~head_pop);
    end
  end

  // Count every command held, from acceptance to issue, so the queue holds exactly DEPTH.
  // The count takes the input register a cycle late, so the late command_valid only drives the ready select.
  assign count_settled = held_count + {7'd0, input_valid} - {7'd0, head_pop};
  assign ready_after_accept = shards_ready & (count_settled < 8'(DEPTH - 1));
  assign ready_after_idle = shards_ready & (count_settled < 8'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      command_ready_q <= 1'b0;
    end else begin
      held_count <= count_settled;
      command_ready_q <= accept ? ready_after_accept : ready_after_idle;
    end
  end

  // Refuse a command in the edge after the unit enters reset, before the
  // ready register has cleared
  assign command_ready = command_ready_q && rst_n;

endmodule
