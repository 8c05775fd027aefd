// Root clock select

module clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic select_test,
  output logic root_clk
);

  logic select_functional;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1(clk),
    .A2(select_functional),
    .B1(test_clk),
    .B2(select_test),
    .Y (root_clk)
  );

endmodule
