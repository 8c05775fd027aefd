// Macro access arbiter

module memory_arbiter
  import siamang_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   clear_busy,
  input  logic [INDEX_WIDTH-1:0] clear_row,
  output logic                   clear_grant,

  input  logic                   lookup_request,
  input  logic                   lookup_read,
  input  logic [INDEX_WIDTH-1:0] lookup_index0,
  input  logic [INDEX_WIDTH-1:0] lookup_index1,
  output logic                   lookup_grant,

  input  logic                   walker_request,
  input  logic [3:0]             walker_enable,
  input  logic [3:0]             walker_write,
  input  logic [INDEX_WIDTH-1:0] walker_index0,
  input  logic [INDEX_WIDTH-1:0] walker_index1,
  input  logic [ENTRY_WIDTH-1:0] walker_write_data,
  output logic                   walker_grant,

  output logic [3:0]             macro_enable,
  output logic [3:0]             macro_write,
  output logic [INDEX_WIDTH-1:0] macro_address [4],
  output logic [ENTRY_WIDTH-1:0] macro_write_data
);

  localparam int WAIT_LIMIT = 32;
  localparam int WAIT_WIDTH = $clog2(WAIT_LIMIT + 1);
  localparam int HOLD_CYCLES = 3;
  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic [WAIT_WIDTH-1:0] walker_wait;
  logic                  walker_urgent;
  logic [HOLD_WIDTH-1:0] lookup_hold;
  logic                  lookup_held;
  logic                  memory_free;

  // Grant one operation per cycle
  assign walker_urgent = (walker_wait == WAIT_WIDTH'(WAIT_LIMIT));
  assign lookup_held = (lookup_hold != '0);
  assign memory_free = !scan_enable && !clear_busy;
  assign clear_grant = clear_busy && !scan_enable;
  assign lookup_grant = memory_free && lookup_request && !lookup_held && !(walker_request && walker_urgent);
  assign walker_grant = memory_free && walker_request && !lookup_grant;

  // Count cycles the walker waits
  always_ff @(posedge clk) begin
    if (!rst_n || !walker_request || walker_grant) begin
      walker_wait <= '0;
    end else if (!walker_urgent) begin
      walker_wait <= walker_wait + 1'b1;
    end
  end

  // Hold lookups off for three cycles after an urgent walker grant
  // The walker's next operation follows its CHECK cycle, so it is served
  // without a second wait, and the held head lets the request queue fill to
  // its last entry. A lookup waits at most four cycles, and a flood of lookups
  // keeps 32 of every 36 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hold <= '0;
    end else if (walker_grant && walker_urgent) begin
      lookup_hold <= HOLD_WIDTH'(HOLD_CYCLES);
    end else if (lookup_held) begin
      lookup_hold <= lookup_hold - 1'b1;
    end
  end

  // Drive the four macros
  for (genvar slot = 0; slot < 4; slot++) begin : g_macro
    localparam int TABLE = slot / 2;

    logic [INDEX_WIDTH-1:0] lookup_index;
    logic [INDEX_WIDTH-1:0] walker_index;

    assign lookup_index = (TABLE == 0) ? lookup_index0 : lookup_index1;
    assign walker_index = (TABLE == 0) ? walker_index0 : walker_index1;
    assign macro_enable[slot] = clear_grant || (lookup_grant && lookup_read) || (walker_grant && walker_enable[slot]);
    assign macro_write[slot] = clear_grant || (walker_grant && walker_write[slot]);

    always_comb begin
      if (clear_busy) begin
        macro_address[slot] = clear_row;
      end else if (walker_grant) begin
        macro_address[slot] = walker_index;
      end else begin
        macro_address[slot] = lookup_index;
      end
    end
  end

  assign macro_write_data = walker_grant ? walker_write_data : '0;

endmodule
