// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int GROUP_COUNT = 4;
  localparam int CHAIN_COUNT = 32;
  localparam int TEST_PERIOD = 1250;
  localparam int RESET_CYCLES = 8;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_PULSES = 4096;
  localparam int DETAIL_LIMIT = 5;

  logic         clk = 1'b0;
  logic         test_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_enable = 1'b1;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;
  logic         request_ready;
  logic         result_valid;
  logic [31:0]  result_data;
  logic         command_ready;
  logic         response_valid;
  logic [31:0]  response_data;

  siamang_ct dut (
    .clk           (clk),
    .test_clk      (test_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .request_valid (1'b0),
    .request_ready (request_ready),
    .request_data  (128'd0),
    .result_valid  (result_valid),
    .result_ready  (1'b1),
    .result_data   (result_data),
    .command_valid (1'b0),
    .command_ready (command_ready),
    .command_data  (144'd0),
    .response_valid(response_valid),
    .response_ready(1'b1),
    .response_data (response_data)
  );

  `include "scan_probes.svh"

  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // Chain table
  int    chain_length     [CHAIN_COUNT];
  int    chain_inversions [CHAIN_COUNT];
  int    chain_start      [CHAIN_COUNT];
  int    order            [PROBE_COUNT];
  string flop_name        [PROBE_COUNT];
  int    flop_chain       [PROBE_COUNT];
  int    chains_loaded;
  logic [PROBE_COUNT-1:0] group_mask [GROUP_COUNT];

  // Results
  bit  history        [CHAIN_COUNT][MAX_PULSES];
  int  shift_count    [CHAIN_COUNT];
  int  clean_shifts   [CHAIN_COUNT];
  int  port_checked   [CHAIN_COUNT][2];
  int  port_errors    [CHAIN_COUNT];
  int  flop_checked   [CHAIN_COUNT];
  int  flop_errors    [CHAIN_COUNT];
  int  pulses         [GROUP_COUNT];
  int  captures       [GROUP_COUNT];
  int  capture_frame  [GROUP_COUNT];
  int  captured_flops [GROUP_COUNT];
  int  rises          [GROUP_COUNT];
  int  clock_errors;
  int  edges_checked;
  int  hold_errors;
  int  mode_errors;
  int  table_errors;
  bit  after_capture;

  logic [PROBE_COUNT-1:0] previous_state;
  logic [PROBE_COUNT-1:0] current_state;
  logic [63:0]            random_state;

  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_rise
    always @(posedge group_clock[group]) rises[group]++;
  end

  function automatic bit next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[32];
  endfunction

  // Read the chain table made from the hand-off
  task automatic load_chains(input string path);
    int    file;
    int    chain;
    int    group;
    int    length;
    int    inversions;
    int    chains;
    int    probes;
    int    probe;
    int    position;
    string line;
    string name;

    position = 0;
    for (int index = 0; index < PROBE_COUNT; index++) flop_chain[index] = -1;
    for (int g = 0; g < GROUP_COUNT; g++) group_mask[g] = '0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR chain table %s cannot be opened", path);
      table_errors++;
      return;
    end
    // Test every $fgets result, because Verilator drops a call whose result is unused
    if ($fgets(line, file) == 0) line = "";
    if ($sscanf(line, "chains %d probes %d", chains, probes) != 2 || chains != CHAIN_COUNT || probes != PROBE_COUNT) begin
      $display("ERROR chain table %s starts with '%s', expected %0d chains and %0d probes", path, line, CHAIN_COUNT,
               PROBE_COUNT);
      table_errors++;
      $fclose(file);
      return;
    end
    for (int entry = 0; entry < CHAIN_COUNT; entry++) begin
      if ($fgets(line, file) == 0) line = "";
      if ($sscanf(line, "chain %d group %d length %d inversions %d", chain, group, length, inversions) != 4
          || chain != entry || group != chain / 8 || length < 1 || position + length > PROBE_COUNT) begin
        $display("ERROR chain table line '%s' is not chain %0d", line, entry);
        table_errors++;
        break;
      end
      chain_length[chain] = length;
      chain_inversions[chain] = inversions;
      chain_start[chain] = position;
      for (int step = 0; step < length; step++) begin
        if ($fgets(line, file) == 0) line = "";
        if ($sscanf(line, "%d %s", probe, name) != 2 || probe < 0 || probe >= PROBE_COUNT || flop_chain[probe] != -1) begin
          $display("ERROR chain %0d flop %0d: table line '%s' is not a free probe", chain, step, line);
          table_errors++;
          break;
        end
        order[position] = probe;
        flop_name[probe] = name;
        flop_chain[probe] = chain;
        group_mask[group][probe] = 1'b1;
        position++;
      end
      if (table_errors != 0) break;
      chains_loaded++;
    end
    $fclose(file);
    if (table_errors == 0 && position != PROBE_COUNT) begin
      $display("ERROR the chains hold %0d flops, the netlists %0d", position, PROBE_COUNT);
      table_errors++;
    end
  endtask

  // Check one pulse of a group against a shift, or count what a capture changed
  task automatic check_pulse(input int group, input int frame, input bit capture);
    int changed;
    logic [PROBE_COUNT-1:0] others;

    changed = 0;
    pulses[group]++;

    // Check that no flop of another group moved
    others = (previous_state ^ current_state) & ~group_mask[group];
    if (others != '0) begin
      for (int index = 0; index < PROBE_COUNT; index++) begin
        if (others[index]) begin
          if (hold_errors < DETAIL_LIMIT) begin
            $display("ERROR frame %0d: flop %s of chain %0d changed on group %0d's pulse", frame, flop_name[index],
                     flop_chain[index], group);
          end
          hold_errors++;
        end
      end
    end

    // Compare every flop with its neighbour's value before the pulse, inverted
    for (int chain = group * 8; chain < group * 8 + 8; chain++) begin
      bit      input_bit;
      bit      expected;
      int      first;
      int      mismatches;

      first = chain_start[chain];
      input_bit = scan_in[chain];
      mismatches = 0;
      for (int step = 0; step < chain_length[chain]; step++) begin
        expected = !(step == 0 ? input_bit : previous_state[order[first + step - 1]]);
        if (current_state[order[first + step]] !== expected) begin
          mismatches++;
          if (!capture && flop_errors[chain] < DETAIL_LIMIT) begin
            $display("ERROR chain %0d frame %0d: flop %0d of %0d (%s) holds %b after the shift, expected %b", chain,
                     frame, step + 1, chain_length[chain], flop_name[order[first + step]], current_state[order[first + step]], expected);
          end
        end
      end

      if (capture) begin
        changed += mismatches;
        clean_shifts[chain] = 0;
        continue;
      end

      flop_checked[chain] += chain_length[chain];
      flop_errors[chain] += mismatches;
      history[chain][shift_count[chain]] = input_bit;
      shift_count[chain]++;
      clean_shifts[chain]++;

      // Compare the port with the bit fed in one chain length of shifts ago
      if (clean_shifts[chain] >= chain_length[chain]) begin
        expected = history[chain][shift_count[chain] - chain_length[chain]] ^ chain_inversions[chain][0];
        port_checked[chain][after_capture]++;
        if (scan_out[chain] !== expected) begin
          if (port_errors[chain] < DETAIL_LIMIT) begin
            $display("ERROR chain %0d frame %0d: scan_out is %b, the bit fed in %0d shifts ago gives %b", chain, frame,
                     scan_out[chain], chain_length[chain], expected);
          end
          port_errors[chain]++;
        end
      end
    end

    if (capture) begin
      captures[group]++;
      capture_frame[group] = frame;
      captured_flops[group] = changed;
      $display("frame %0d: group %0d captured, %0d flops did not follow the shift", frame, group, changed);
      if (changed == 0) begin
        $display("ERROR frame %0d: group %0d was due to capture, but every flop shifted", frame, group);
        mode_errors++;
      end
    end
  endtask

  initial begin
    string table_path;
    int    seed;
    int    longest;
    int    shift_frames;
    int    capture_at;
    int    total_frames;
    int    last_edge;
    int    failed_chains;
    bit    pass;

    if (!$value$plusargs("chains=%s", table_path)) table_path = "chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    $display("scan shift: %0d scan flops probed, chain table %s, seed %0d", PROBE_COUNT, table_path, seed);
    load_chains(table_path);
    $display("scan shift: %0d chains loaded", chains_loaded);

    // Size the run from the longest chain
    longest = 0;
    for (int chain = 0; chain < chains_loaded; chain++) longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    shift_frames = longest + EXTRA_SHIFTS;
    capture_at = shift_frames;
    total_frames = capture_at + 2 + shift_frames;
    last_edge = 2 + 4 * total_frames;
    for (int group = 0; group < GROUP_COUNT; group++) capture_frame[group] = -1;
    if (2 * shift_frames + 4 > MAX_PULSES) begin
      $display("ERROR the longest chain, %0d flops, needs more shifts than the %0d the history holds", longest, MAX_PULSES);
      table_errors++;
    end

    if (chains_loaded == CHAIN_COUNT && table_errors == 0) begin
      // Hold reset in test mode and release it on a falling edge of test_clk
      repeat (RESET_CYCLES) @(negedge test_clk);
      rst_n = 1'b1;
      $display("scan shift: rst_n released at %0t ps after %0d test clocks, longest chain %0d, %0d shifts per group before the capture frame %0d",
               $time, RESET_CYCLES, longest, shift_frames, capture_at);
      previous_state = probe;

      // Step through the rising edges after the release. Every group gate stays open until the synchronizer's
      // second stage rises, so all four groups take release edges 1 and 2, and frame 0 begins on edge 3.
      for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
        int   group;
        int   frame;
        bit   capture;
        logic [GROUP_COUNT-1:0] expected_clock;

        group = edge_number <= 3 ? 0 : (edge_number - 3) % 4;
        frame = edge_number < 3 ? -1 : (edge_number - 3) / 4;
        expected_clock = frame < 0 ? '1 : GROUP_COUNT'(1) << group;

        // Drop scan_enable for group 0's sample in the capture frame only. Groups 1 to 3 then capture in that
        // frame and group 0 in the next, because the register's output reaches group 0 a frame later.
        if (group == 0) scan_enable = !(frame == capture_at);
        capture = (group != 0 && frame == capture_at) || (group == 0 && frame == capture_at + 1);
        after_capture = frame > capture_at + 1 || (frame == capture_at + 1 && group != 0);

        // Drive new data into this group's chains
        for (int index = 0; index < 8; index++) scan_in[group * 8 + index] = next_random();
        for (int g = 0; g < GROUP_COUNT; g++) rises[g] = 0;

        // Sample the group clocks in the high phase and again in the low phase
        @(posedge test_clk);
        #(TEST_PERIOD / 4);
        if (group_clock !== expected_clock) begin
          if (clock_errors < DETAIL_LIMIT) begin
            $display("ERROR edge %0d (frame %0d): group clocks %b while test_clk is high, expected %b", edge_number, frame,
                     group_clock, expected_clock);
          end
          clock_errors++;
        end
        @(negedge test_clk);
        if (group_clock !== '0 || {rises[3] == 1, rises[2] == 1, rises[1] == 1, rises[0] == 1} !== expected_clock
            || rises[0] + rises[1] + rises[2] + rises[3] != $countones(expected_clock)) begin
          if (clock_errors < DETAIL_LIMIT) begin
            $display("ERROR edge %0d (frame %0d): group clocks rose %0d %0d %0d %0d times and are %b while test_clk is low, expected one rise of group %0d",
                     edge_number, frame, rises[0], rises[1], rises[2], rises[3], group_clock, group);
          end
          clock_errors++;
        end

        // Check the pulse against the flops
        edges_checked++;
        current_state = probe;
        if (frame >= 0) check_pulse(group, frame, capture);
        previous_state = current_state;

        if (edge_number % 1000 == 0) begin
          $display("scan shift: edge %0d of %0d, frame %0d, %0d wrong port bits, %0d wrong flop shifts, %0d clock errors so far",
                   edge_number, last_edge, frame, port_errors.sum(), flop_errors.sum(), clock_errors);
        end
      end
    end

    // Report every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit chain_pass;
      chain_pass = chain < chains_loaded && port_checked[chain][0] > 0 && port_checked[chain][1] > 0
                   && flop_checked[chain] > 0 && port_errors[chain] == 0 && flop_errors[chain] == 0;
      if (!chain_pass) failed_chains++;
      $display("chain %2d group %0d length %4d inversions %4d output %s port bits %4d before and %4d after capture, %0d wrong, flop shifts %7d, %0d wrong: %s",
               chain, chain / 8, chain_length[chain], chain_inversions[chain],
               chain_inversions[chain][0] ? "inverted" : "true", port_checked[chain][0], port_checked[chain][1],
               port_errors[chain], flop_checked[chain], flop_errors[chain], chain_pass ? "PASS" : "FAIL");
    end

    // Report the groups' pulses and capture frames
    for (int group = 0; group < GROUP_COUNT; group++) begin
      int expected_frame;
      expected_frame = group == 0 ? capture_at + 1 : capture_at;
      $display("group %0d: %0d pulses, captured %0d time(s) in frame %0d (expected frame %0d), %0d flops changed by capture",
               group, pulses[group], captures[group], capture_frame[group], expected_frame, captured_flops[group]);
      if (captures[group] != 1 || capture_frame[group] != expected_frame) mode_errors++;
    end
    $display("clocks: %0d test clock edges checked, all groups on release edges 1 and 2, then group (edge - 3) mod 4 alone, %0d errors",
             edges_checked, clock_errors);
    $display("flops of another group moved %0d times, mode errors %0d, table errors %0d", hold_errors, mode_errors,
             table_errors);

    pass = chains_loaded == CHAIN_COUNT && edges_checked > 0 && failed_chains == 0 && clock_errors == 0
           && hold_errors == 0 && mode_errors == 0 && table_errors == 0;
    $display("%0d of %0d chains passed", CHAIN_COUNT - failed_chains, CHAIN_COUNT);
    $display("%s", pass ? "SCAN_SHIFT PASS" : "SCAN_SHIFT FAIL");
    $finish;
  end

endmodule
