// Netlist without the shard module

// Given as the shard netlist, it leaves every u_shard copy unresolved.
module shard_placeholder (clk);
  input clk;
endmodule
