// Unit reset register

// Keep every copy as a register of its own. Synthesis would otherwise merge
// the equal registers of one group clock into one, which then drives units
// at both ends of the die from a single place.
(* keep_hierarchy *)
module reset_register (
  input  logic clk,
  input  logic sync_rst_n,
  output logic unit_rst_n
);

  always_ff @(posedge clk) begin
    unit_rst_n <= sync_rst_n;
  end

endmodule
