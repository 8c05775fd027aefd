// Unit reset register

module reset_register (
  input  logic clk,
  input  logic sync_rst_n,
  output logic unit_rst_n
);

  always_ff @(posedge clk) begin
    unit_rst_n <= sync_rst_n;
  end

endmodule
