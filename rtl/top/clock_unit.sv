// Clocks, reset and scan enable

module clock_unit (
  input  logic       clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       scan_enable,
  output logic [3:0] group_clk,
  output logic       sync_rst_n,
  output logic       internal_scan_enable
);

  logic       root_clk;
  logic [1:0] phase;
  logic       scan_enable_q;

  // Select the root clock
  clock_mux u_clock_mux (
    .clk        (clk),
    .test_clk   (test_clk),
    .select_test(test_mode),
    .root_clk   (root_clk)
  );

  // Synchronize the reset release
  reset_sync u_reset_sync (
    .clk        (root_clk),
    .async_rst_n(rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // Count shift phases
  always_ff @(posedge root_clk) begin
    if (!sync_rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Gate one group clock per phase. Every group clock runs while the
  // synchronized reset is asserted, because in test mode the phase counter
  // is held at 0 then and groups 1 to 3 would otherwise miss their reset.
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic enable;

    assign enable = !test_mode || !sync_rst_n || (phase == 2'(group));

    group_clock_gate u_gate (
      .clk      (root_clk),
      .enable   (enable),
      .gated_clk(group_clk[group])
    );
  end

  // Register scan enable on group 0
  always_ff @(posedge group_clk[0]) begin
    scan_enable_q <= scan_enable;
  end

  assign internal_scan_enable = scan_enable_q && test_mode;

endmodule
