// In-order response buffer

module response_order #(
  parameter int DEPTH = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_enable,

  output logic                           slot_free,
  output logic                           counter_free,
  output logic [$clog2(DEPTH)-1:0]       allocate_slot,
  input  logic                           allocate,
  input  logic                           allocate_filled,
  input  logic [11:0]                    allocate_word,

  input  logic                           issue_fill,
  input  logic [$clog2(DEPTH)-1:0]       issue_slot,
  input  logic [11:0]                    issue_word,
  input  logic                           issue_counter,
  input  logic [31:0]                    counter_value,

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
  logic [DEPTH-1:0]         counter_entry;
  logic [11:0]              entry_word [DEPTH];
  logic                     release_head;
  logic                     counter_held;
  logic [31:0]              counter_data;

  assign slot_free = (used_count != (POINTER_WIDTH + 1)'(DEPTH));
  assign counter_free = ~counter_held;
  assign allocate_slot = tail_pointer;
  assign release_head = filled[head_pointer] & (~response_valid | response_ready);

  // Entries hold the upper 12 bits of a response, the rest is 0 unless it is a counter read
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        allocate_write;
    logic        issue_write;
    logic [3:0]  shard_write;
    logic        entry_clk;
    logic [11:0] write_word;
    logic [11:0] stored_word;
    logic        stored_filled;
    logic        stored_counter;

    assign allocate_write = allocate & allocate_filled & (tail_pointer == POINTER_WIDTH'(entry));
    assign issue_write = issue_fill & (issue_slot == POINTER_WIDTH'(entry));

    for (genvar shard = 0; shard < 4; shard++) begin : g_shard
      assign shard_write[shard] = fill_valid[shard] & (fill_slot[shard] == POINTER_WIDTH'(entry));
    end

    // Select the writer, at most one per entry and cycle
    always_comb begin
      write_word = issue_write ? issue_word : allocate_word;
      for (int shard = 0; shard < 4; shard++) begin
        if (shard_write[shard]) begin
          write_word = {fill_status[shard], 2'(shard), fill_walk_length[shard]};
        end
      end
    end

    // The word is not reset, because it is read only once the entry is filled
    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (allocate_write | issue_write | (|shard_write)),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= write_word;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored_filled <= 1'b0;
        stored_counter <= 1'b0;
      end else if (allocate_write | issue_write | (|shard_write)) begin
        stored_filled <= 1'b1;
        stored_counter <= issue_write & issue_counter;
      end else if (release_head & (head_pointer == POINTER_WIDTH'(entry))) begin
        stored_filled <= 1'b0;
      end
    end

    assign entry_word[entry] = stored_word;
    assign filled[entry] = stored_filled;
    assign counter_entry[entry] = stored_counter;
  end

  // One counter value waits at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_held <= 1'b0;
      counter_data <= '0;
    end else if (issue_fill & issue_counter) begin
      counter_held <= 1'b1;
      counter_data <= counter_value;
    end else if (release_head & counter_entry[head_pointer]) begin
      counter_held <= 1'b0;
    end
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
      response_data <= counter_entry[head_pointer] ? counter_data : {entry_word[head_pointer], 20'd0};
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

endmodule
