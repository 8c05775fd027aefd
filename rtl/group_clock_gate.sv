// Shift group clock gate

module group_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // The test enable stays 0, because an ICG with SE at 1 passes every pulse
  ICGx4_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (1'b0),
    .GCLK(gated_clk)
  );

endmodule
