// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 0.84;
  localparam real TEST_CLK_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 4;
  localparam int FUNCTIONAL_CYCLES = 600;
  localparam int TEST_CYCLES = 200;
  localparam int READY_LIMIT = 270;
  localparam int LOOKUPS = 8;
  localparam int ERROR_LIMIT = 20;

  logic         clk;
  logic         test_clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_enable;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;
  logic         request_valid;
  logic         request_ready;
  logic [127:0] request_data;
  logic         result_valid;
  logic         result_ready;
  logic [31:0]  result_data;
  logic         command_valid;
  logic         command_ready;
  logic [143:0] command_data;
  logic         response_valid;
  logic         response_ready;
  logic [31:0]  response_data;

  siamang_ct dut (
    .clk            (clk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .request_valid  (request_valid),
    .request_ready  (request_ready),
    .request_data   (request_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_data   (command_data),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_data  (response_data)
  );

  bit test_case;
  string case_name;
  int error_count;
  int edges_in_reset;
  int edges_after_release;
  bit released;
  bit checking;
  int request_ready_edge;
  int command_ready_edge;
  int result_data_unknown;
  int response_data_unknown;
  int idle_result_cycles;
  int idle_response_cycles;

  // Traffic after the clear
  bit traffic_on;
  int requests_sent;
  int results_seen;
  int responses_seen;
  bit request_fire;
  bit command_fire;

  // Group clock tracking in test mode
  int last_group;
  bit rotating;
  int held_pulses;
  int group_pulses[4];
  int reset_pulses[4];
  int reset_unknown[4];

  // Unit resets seen low
  logic [11:0] unit_resets;
  logic [11:0] unit_resets_seen;
  logic [3:0] last_reset_outputs;

  function automatic void error(string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (error_count == ERROR_LIMIT) begin
      $display("CASE FAIL %s: stopped after %0d errors", case_name, error_count);
      $finish;
    end
  endfunction

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) error($sformatf("%s is %0b, %0d root clock edges after the release", name, value, edges_after_release));
  endfunction

  // Check every output that has no valid of its own
  function automatic void check_controls();
    expect_known("request_ready", request_ready);
    expect_known("result_valid", result_valid);
    expect_known("command_ready", command_ready);
    expect_known("response_valid", response_valid);
    expect_known("scan_out", scan_out);
    if (!test_mode && scan_out !== 32'h0) error($sformatf("scan_out is %h with test_mode 0", scan_out));
  endfunction

  // Check each data word against its valid
  function automatic void check_data();
    if (result_valid === 1'b1) begin
      expect_known("result_data with result_valid 1", result_data);
    end else begin
      idle_result_cycles++;
      if ($isunknown(result_data)) result_data_unknown++;
    end
    if (response_valid === 1'b1) begin
      expect_known("response_data with response_valid 1", response_data);
    end else begin
      idle_response_cycles++;
      if ($isunknown(response_data)) response_data_unknown++;
    end
  endfunction

  // Expect every valid and ready at 0 from the second root clock edge of the reset. In test mode,
  // where functional behaviour is not specified, the values are only reported.
  function automatic void check_in_reset();
    last_reset_outputs = {request_ready, result_valid, command_ready, response_valid};
    if (edges_in_reset < 2 || test_mode) return;
    if (request_ready !== 1'b0 || result_valid !== 1'b0 || command_ready !== 1'b0 || response_valid !== 1'b0) begin
      error($sformatf("%0d root clock edges into reset: request_ready %b, result_valid %b, command_ready %b, response_valid %b, expected all 0",
                      edges_in_reset, request_ready, result_valid, command_ready, response_valid));
    end
  endfunction

  // Offer lookups and one counter read once both readies are up, and check their answers
  function automatic void drive_traffic();
    if (request_fire) requests_sent++;
    if (command_fire) command_valid = 1'b0;
    if (requests_sent < LOOKUPS) begin
      request_valid = 1'b1;
      request_data = {16'(16'h0A00 + requests_sent), 16'(requests_sent), 96'h5EED_0000_0000_0000_0000_0000};
    end else begin
      request_valid = 1'b0;
    end
    request_fire = request_valid && request_ready === 1'b1;
    command_fire = command_valid && command_ready === 1'b1;
  endfunction

  function automatic void take_answers();
    if (result_valid === 1'b1) begin
      if (result_data !== {16'(16'h0A00 + results_seen), 1'b0, 15'd0}) begin
        error($sformatf("result %h, expected a miss for request id %h", result_data, 16'(16'h0A00 + results_seen)));
      end
      results_seen++;
    end
    if (response_valid === 1'b1) begin
      if ($isunknown(response_data) || response_data > LOOKUPS) error($sformatf("lookup counter reads %h, expected 0 to %0d", response_data, LOOKUPS));
      responses_seen++;
    end
  endfunction

  // Sample in the middle of each root clock cycle
  function automatic void sample_cycle();
    if (!released) begin
      check_in_reset();
      return;
    end
    if (!checking) return;
    check_controls();
    check_data();
    if (request_ready_edge < 0 && request_ready === 1'b1) request_ready_edge = edges_after_release;
    if (command_ready_edge < 0 && command_ready === 1'b1) command_ready_edge = edges_after_release;
    if (!test_mode && edges_after_release == READY_LIMIT && (request_ready_edge < 0 || command_ready_edge < 0)) begin
      error($sformatf("request_ready %b and command_ready %b, %0d cycles after the release", request_ready, command_ready, READY_LIMIT));
    end
    if (traffic_on) begin
      take_answers();
      drive_traffic();
    end else if (!test_mode && request_ready_edge >= 0 && command_ready_edge >= 0) begin
      traffic_on = 1;
      command_data = {4'd4, 4'd0, 8'd0, 128'd0};
      command_valid = 1'b1;
      drive_traffic();
    end
  endfunction

  // Count root clock edges in reset and after the release
  function automatic void count_edge();
    unit_resets = {dut.ingress_rst_n, dut.stash_rst_n, dut.reorder_rst_n, dut.command_rst_n, dut.lane_rst_n, dut.shard_rst_n};
    for (int i = 0; i < 12; i++) if (unit_resets[i] === 1'b0) unit_resets_seen[i] = 1'b1;
    if (!rst_n) begin
      edges_in_reset++;
    end else if (edges_in_reset > 0) begin
      released = 1;
      edges_after_release++;
    end
  endfunction

  // Keep the synchronized reset as the gates latch it in the low phase
  logic gate_reset_n;
  always @(negedge dut.u_clock_unit.root_clk) gate_reset_n = dut.u_clock_unit.sync_rst_n;

  // Expect exactly one group clock high in the high phase of test_clk, each in turn
  function automatic void check_groups_high();
    logic [3:0] groups;
    int group;
    groups = dut.u_clock_unit.group_clk;
    if ($isunknown(dut.u_clock_unit.phase)) error($sformatf("phase counter is %b", dut.u_clock_unit.phase));

    // Expect every group clock while the synchronizer still holds the reset
    if (gate_reset_n === 1'b0) begin
      if (groups !== 4'b1111) error($sformatf("group clocks are %b while the synchronized reset is asserted, expected 1111", groups));
      held_pulses++;
      if (held_pulses > 3) error($sformatf("the synchronized reset still held %0d test clocks after the release", held_pulses));
      return;
    end
    if ($isunknown(groups) || !$onehot(groups)) begin
      error($sformatf("group clocks are %b in the high phase of test_clk, expected exactly one high", groups));
      return;
    end
    group = 0;
    for (int g = 0; g < 4; g++) if (groups[g]) group = g;

    // Allow group 0 first, on the edge that releases the phase counter
    if (!rotating && group == 0) begin
      held_pulses++;
      if (held_pulses > 4) error($sformatf("only group clock 0 pulsed in the first %0d test clocks after the release", held_pulses));
    end else if (!rotating && group == 1) begin
      rotating = 1;
      $display("group clock 1 first pulsed %0d test clocks after the release, group clocks rotate from there", edges_after_release);
    end else if (group != (last_group + 1) % 4) begin
      error($sformatf("group clock %0d pulsed after group clock %0d", group, last_group));
    end
    last_group = group;
    group_pulses[group]++;
  endfunction

  function automatic void count_reset_pulses();
    for (int g = 0; g < 4; g++) begin
      if (dut.u_clock_unit.group_clk[g] === 1'b1) reset_pulses[g]++;
      if (dut.u_clock_unit.group_clk[g] === 1'bx) reset_unknown[g]++;
    end
  endfunction

  function automatic void check_groups_low();
    if (dut.u_clock_unit.group_clk !== 4'b0000) error($sformatf("group clocks are %b in the low phase of test_clk", dut.u_clock_unit.group_clk));
  endfunction

  task automatic report_case();
    string names[12];
    string missed;
    names = '{"shard 0", "shard 1", "shard 2", "shard 3", "lane 0", "lane 1", "lane 2", "lane 3", "command path", "reorder", "stash", "ingress"};
    missed = "";
    for (int i = 11; i >= 0; i--) if (unit_resets_seen[i] !== 1'b1) missed = {missed, " ", names[i]};
    if (test_mode) begin
      $display("group clock pulses while rst_n was low: %0d %0d %0d %0d known, %0d %0d %0d %0d unknown", reset_pulses[0], reset_pulses[1],
               reset_pulses[2], reset_pulses[3], reset_unknown[0], reset_unknown[1], reset_unknown[2], reset_unknown[3]);
    end else if (missed == "") begin
      $display("every unit reset went low");
    end else begin
      error($sformatf("unit resets that never went low:%s", missed));
    end
    if (test_mode) begin
      $display("last cycle in reset: request_ready %b, result_valid %b, command_ready %b, response_valid %b (not checked in test mode)",
               last_reset_outputs[3], last_reset_outputs[2], last_reset_outputs[1], last_reset_outputs[0]);
    end else begin
      note_ready("request_ready", request_ready_edge);
      note_ready("command_ready", command_ready_edge);
    end
    $display("result_data unknown in %0d of %0d cycles with result_valid 0, response_data in %0d of %0d with response_valid 0",
             result_data_unknown, idle_result_cycles, response_data_unknown, idle_response_cycles);
    if (error_count > 0) $display("CASE FAIL %s: %0d errors", case_name, error_count);
    else $display("CASE PASS %s", case_name);
  endtask

  function automatic void note_ready(string name, int edge_count);
    if (edge_count >= 0) $display("%s rose %0d root clock edges after the release", name, edge_count);
    else $display("%s did not rise", name);
  endfunction

  // Stop a case whose clock edges never reach the end of its window
  task automatic watchdog();
    #((RESET_CYCLES + FUNCTIONAL_CYCLES + TEST_CYCLES + 100) * TEST_CLK_PERIOD_NS);
    error($sformatf("watchdog: %0d root clock edges after the release", edges_after_release));
    $display("CASE FAIL %s: watchdog", case_name);
    $finish;
  endtask

  task automatic run_functional();
    $display("functional mode: clk %0.2f ns, rst_n low for %0d cycles, %0d cycles checked after the release", CLK_PERIOD_NS, RESET_CYCLES,
             FUNCTIONAL_CYCLES);
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
    join_none

    // Assert between edges and release after four whole cycles
    #0.1;
    rst_n = 1'b0;
    #(RESET_CYCLES * CLK_PERIOD_NS);
    rst_n = 1'b1;
    checking = 1;
    wait (edges_after_release == FUNCTIONAL_CYCLES);
    @(negedge clk);
    if (requests_sent != LOOKUPS || results_seen != LOOKUPS || responses_seen != 1) begin
      error($sformatf("%0d of %0d lookups sent, %0d results and %0d responses seen", requests_sent, LOOKUPS, results_seen, responses_seen));
    end
    $display("%0d lookups answered with a miss, lookup counter read answered", results_seen);
  endtask

  task automatic run_test_mode();
    $display("test mode: test_clk %0.2f ns, clk stopped, rst_n low for %0d test clocks, %0d test clocks checked after the release",
             TEST_CLK_PERIOD_NS, RESET_CYCLES, TEST_CYCLES);
    fork
      forever #(TEST_CLK_PERIOD_NS / 2.0) test_clk = ~test_clk;
    join_none

    // Drive rst_n 0.3 ns after a test clock edge, as a scan input would be
    @(posedge test_clk);
    #0.3;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge test_clk);
    #0.3;
    rst_n = 1'b1;
    checking = 1;
    wait (edges_after_release == TEST_CYCLES);
    @(negedge test_clk);
    $display("group clock pulses after the release: %0d %0d %0d %0d", group_pulses[0], group_pulses[1], group_pulses[2], group_pulses[3]);
    for (int g = 0; g < 4; g++) begin
      if (group_pulses[g] < TEST_CYCLES / 4 - 1) error($sformatf("group clock %0d pulsed %0d times in %0d test clocks", g, group_pulses[g], TEST_CYCLES));
    end
  endtask

  always @(posedge clk) if (!test_mode) count_edge();
  always @(negedge clk) if (!test_mode) sample_cycle();
  always @(posedge test_clk) if (test_mode) count_edge();
  always @(negedge test_clk) if (test_mode) sample_cycle();

  // Group clocks, sampled 0.2 ns into each half of test_clk
  always @(posedge test_clk) begin
    if (test_mode) begin
      #0.2;
      if (checking) check_groups_high();
      else if (!rst_n) count_reset_pulses();
    end
  end

  always @(negedge test_clk) begin
    if (test_mode && checking) begin
      #0.2;
      check_groups_low();
    end
  end

  initial begin
    test_case = $test$plusargs("mode=test");
    if (test_case) case_name = "test";
    else case_name = "functional";

    // Drive every input known, so that only the design's own state starts at X
    clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = test_case;
    scan_enable = test_case;
    scan_in = 32'hA5C3_0F96;
    request_valid = 1'b0;
    request_data = '0;
    result_ready = 1'b1;
    command_valid = 1'b0;
    command_data = '0;
    response_ready = 1'b1;

    error_count = 0;
    edges_in_reset = 0;
    edges_after_release = 0;
    released = 0;
    checking = 0;
    request_ready_edge = -1;
    command_ready_edge = -1;
    result_data_unknown = 0;
    response_data_unknown = 0;
    idle_result_cycles = 0;
    idle_response_cycles = 0;
    traffic_on = 0;
    requests_sent = 0;
    results_seen = 0;
    responses_seen = 0;
    request_fire = 0;
    command_fire = 0;
    last_group = -1;
    rotating = 0;
    held_pulses = 0;
    unit_resets_seen = '0;
    last_reset_outputs = 'x;
    foreach (group_pulses[g]) group_pulses[g] = 0;
    foreach (reset_pulses[g]) reset_pulses[g] = 0;
    foreach (reset_unknown[g]) reset_unknown[g] = 0;
    if (!test_case && !$test$plusargs("mode=functional")) error("give +mode=functional or +mode=test");

    fork
      watchdog();
    join_none
    if (test_case) run_test_mode();
    else run_functional();
    report_case();
    $finish;
  end

endmodule
