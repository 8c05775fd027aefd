// Inverter model, ASAP7 INVx2 LVT

module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
