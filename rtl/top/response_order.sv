// In-order response buffer

module response_order #(
  parameter int DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  output logic                           slot_free,
  output logic [$clog2(DEPTH)-1:0]       allocate_slot,
  input  logic                           allocate,
  input  logic                           allocate_filled,
  input  logic [31:0]                    allocate_data,

  input  logic [3:0]                     fill_valid,
  input  logic [3:0][$clog2(DEPTH)-1:0]  fill_slot,
  input  logic [3:0][3:0]                fill_status,
  input  logic [3:0][5:0]                fill_walk_length,

  output logic                           response_valid,
  input  logic                           response_ready,
  output logic [31:0]                    response_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] head_pointer;
  logic [POINTER_WIDTH-1:0] tail_pointer;
  logic [POINTER_WIDTH:0]   used_count;
  logic [DEPTH-1:0]         filled;
  logic [31:0]              entry_data [DEPTH];
  logic                     release_head;

  assign slot_free = (used_count != (POINTER_WIDTH + 1)'(DEPTH));
  assign allocate_slot = tail_pointer;
  assign release_head = filled[head_pointer] & (~response_valid | response_ready);

  // Entry payloads, written once per command
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        allocate_write;
    logic [3:0]  shard_write;
    logic        entry_clk;
    logic [31:0] write_data;
    logic [31:0] stored_data;
    logic        stored_filled;

    assign allocate_write = allocate & allocate_filled & (tail_pointer == POINTER_WIDTH'(entry));

    for (genvar shard = 0; shard < 4; shard++) begin : g_shard
      assign shard_write[shard] = fill_valid[shard] & (fill_slot[shard] == POINTER_WIDTH'(entry));
    end

    // Select the writer, at most one per entry and cycle
    always_comb begin
      write_data = allocate_data;
      for (int shard = 0; shard < 4; shard++) begin
        if (shard_write[shard]) begin
          write_data = {fill_status[shard], 2'(shard), fill_walk_length[shard], 20'd0};
        end
      end
    end

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (allocate_write | (|shard_write) | ~rst_n),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored_data <= '0;
      end else begin
        stored_data <= write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_filled <= 1'b0;
      end else if (allocate_write | (|shard_write)) begin
        stored_filled <= 1'b1;
      end else if (release_head & (head_pointer == POINTER_WIDTH'(entry))) begin
        stored_filled <= 1'b0;
      end
    end

    assign entry_data[entry] = stored_data;
    assign filled[entry] = stored_filled;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      used_count <= '0;
    end else begin
      if (allocate) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
      if (release_head) begin
        head_pointer <= head_pointer + 1'b1;
      end
      used_count <= used_count + (POINTER_WIDTH + 1)'(allocate) - (POINTER_WIDTH + 1)'(release_head);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else if (release_head) begin
      response_valid <= 1'b1;
      response_data <= entry_data[head_pointer];
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

endmodule
