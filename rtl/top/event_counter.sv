// Split event counter

module event_counter #(
  parameter int INCREMENT_WIDTH = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [31:0]                count,
  output logic                       carry_pending
);

  logic [15:0] low_half;
  logic [15:0] high_half;
  logic [16:0] low_sum;

  assign low_sum = {1'b0, low_half} + 17'(increment);

  // Carry into the upper half one cycle later, so the count is not valid while carry_pending is 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_half <= '0;
      high_half <= '0;
      carry_pending <= 1'b0;
    end else begin
      low_half <= low_sum[15:0];
      high_half <= high_half + 16'(carry_pending);
      carry_pending <= low_sum[16];
    end
  end

  assign count = {high_half, low_half};

endmodule
