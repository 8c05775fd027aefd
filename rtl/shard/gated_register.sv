// Clock-gated register

module gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
