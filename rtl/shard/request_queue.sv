// Lookup request queue

module request_queue #(
  parameter int WIDTH = 168,
  parameter int DEPTH = 8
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
  logic                     head_open;
  logic                     queue_empty;
  logic                     bypass;
  logic                     enqueue;
  logic                     dequeue;
  logic                     head_load;
  logic [WIDTH-1:0]         head_next;

  // Choose the head source
  assign head_open = !head_valid || pop;
  assign queue_empty = (count == '0);
  assign bypass = push && queue_empty && head_open;
  assign enqueue = push && !bypass;
  assign dequeue = head_open && !queue_empty;
  assign head_load = bypass || dequeue;
  assign head_next = queue_empty ? push_item : entries[read_pointer];

  // Store queued items
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;

    assign entry_write = enqueue && (write_pointer == POINTER_WIDTH'(entry));

    gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk        (clk),
      .scan_enable(scan_enable),
      .enable     (entry_write),
      .d          (push_item),
      .q          (entries[entry])
    );
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(enqueue) - COUNT_WIDTH'(dequeue);
    end
  end

  // Track the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  gated_register #(
    .WIDTH(WIDTH)
  ) u_head (
    .clk        (clk),
    .scan_enable(scan_enable),
    .enable     (head_load),
    .d          (head_next),
    .q          (head_item)
  );

endmodule
