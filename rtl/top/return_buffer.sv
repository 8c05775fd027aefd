// Answer return buffer

module return_buffer #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_item,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_item
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;

  // Write answers into their entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_item;

    assign entry_write = push && (write_pointer == POINTER_WIDTH'(entry));

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_item <= push_item;
    end

    assign entries[entry] = entry_item;
  end

  // Move pointers and count
  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  assign head_item = entries[read_pointer];

endmodule
