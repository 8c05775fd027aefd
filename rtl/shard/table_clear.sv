// Table clear after reset

module table_clear
  import siamang_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear_grant,
  output logic                   clear_busy,
  output logic                   clear_done,
  output logic                   clear_finish,
  output logic [INDEX_WIDTH-1:0] clear_row
);

  localparam logic [INDEX_WIDTH-1:0] LAST_ROW = INDEX_WIDTH'(ROWS - 1);

  assign clear_finish = clear_grant && (clear_row == LAST_ROW);

  // Step one row per granted cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_done <= 1'b0;
      clear_row <= '0;
    end else if (clear_grant) begin
      clear_row <= clear_row + 1'b1;
      if (clear_finish) begin
        clear_busy <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

endmodule
