// Stash

module stash (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        entry_clk,
  input  logic [7:0]        entry_rst_n,
  input  logic              scan_enable,

  input  logic [111:0]      lookup_key,
  output logic              lookup_stash_hit,
  output logic [14:0]       lookup_stash_handle,

  input  logic [111:0]      command_key,
  output logic              command_match,
  input  logic              command_replace,
  input  logic              command_remove,
  input  logic [14:0]       command_handle,

  output logic              free_available,
  output logic [3:0]        shard_full,
  input  logic              reserve,
  input  logic [1:0]        reserve_shard,

  input  logic [3:0]        reinsert_allowed,
  output logic              candidate_valid,
  output logic [111:0]      candidate_key,
  output logic [14:0]       candidate_handle,
  output logic [1:0]        candidate_shard,
  input  logic              reinsert_start,

  input  logic [3:0]        report_valid,
  input  logic [3:0][2:0]   report_status,
  input  logic [3:0][111:0] report_key,
  input  logic [3:0][14:0]  report_handle,
  input  logic [3:0][5:0]   report_walk_length,
  input  logic [5:0]        walk_limit,

  output logic [3:0]        marker_request,
  output logic [3:0]        stash_occupancy
);

  import siamang_pkg::STASH_ENTRIES;
  import siamang_pkg::REPORT_SPILL;
  import siamang_pkg::REPORT_PLACED;
  import siamang_pkg::REPORT_REPLACED;
  import siamang_pkg::REPORT_DELETED;
  import siamang_pkg::WALK_LIMIT_RESET;

  localparam int ENTRIES = STASH_ENTRIES;
  localparam int SHARD_LIMIT = 5;

  // Entry state
  logic [ENTRIES-1:0]         reserved;
  logic [ENTRIES-1:0]         visible;
  logic [ENTRIES-1:0]         busy;
  logic [ENTRIES-1:0]         blocked;
  logic [ENTRIES-1:0][1:0]    entry_shard;
  logic [ENTRIES-1:0][111:0]  entry_key;
  logic [ENTRIES-1:0][14:0]   entry_handle;

  // older[i][j] is 1 when entry j became visible before entry i
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  logic [3:0]               spill;
  logic [3:0]               final_report;
  logic [3:0]               placed;
  logic [3:0]               deleted;
  logic [3:0]               failed;
  logic [3:0]               spill_q;
  logic [3:0]               final_q;
  logic [3:0]               placed_q;
  logic [3:0]               deleted_q;
  logic [3:0]               failed_q;
  logic [5:0]               walk_limit_q;
  logic                     limit_changed_q;
  logic [ENTRIES-1:0]       entry_spill;
  logic [ENTRIES-1:0]       free_select;
  logic [ENTRIES-1:0]       eligible;
  logic [ENTRIES-1:0]       candidate;
  logic [ENTRIES-1:0]       lookup_match;
  logic [ENTRIES-1:0]       match_select;
  logic [ENTRIES-1:0]       read_select;
  logic [111:0]             read_key;

  // Decode the reports of each shard
  for (genvar shard = 0; shard < 4; shard++) begin : g_report
    assign spill[shard] = report_valid[shard] & (report_status[shard] == REPORT_SPILL);
    assign final_report[shard] = report_valid[shard] & (report_status[shard] != REPORT_SPILL);
    assign placed[shard] = (report_status[shard] == REPORT_PLACED) | (report_status[shard] == REPORT_REPLACED);
    assign deleted[shard] = report_valid[shard] & (report_status[shard] == REPORT_DELETED);
    assign failed[shard] = (report_walk_length[shard] == walk_limit);
  end

  // Register the decoded reports
  // The flags cross from the strips in a cycle of their own before they fan out
  // to every entry. The command issue takes its reports a cycle late as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_q <= '0;
      final_q <= '0;
      deleted_q <= '0;
    end else begin
      spill_q <= spill;
      final_q <= final_report;
      deleted_q <= deleted;
    end
  end

  always_ff @(posedge clk) begin
    placed_q <= placed;
    failed_q <= failed;
  end

  // Flag a walk limit write that changed the limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_limit_q <= WALK_LIMIT_RESET;
      limit_changed_q <= 1'b0;
    end else begin
      walk_limit_q <= walk_limit;
      limit_changed_q <= (walk_limit != walk_limit_q);
    end
  end

  // Pick the lowest free entry for a reservation
  always_comb begin
    free_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!reserved[entry] && !visible[entry]) begin
        free_select = '0;
        free_select[entry] = 1'b1;
      end
    end
  end

  assign free_available = |free_select;

  // Count the entries held for each shard, so that one shard can't take the whole stash.
  // A full shard otherwise leaves no entry for the walks of the other three.
  for (genvar shard = 0; shard < 4; shard++) begin : g_share
    logic [3:0] held;

    always_comb begin
      held = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        held = held + {3'd0, (reserved[entry] | visible[entry]) & (entry_shard[entry] == 2'(shard))};
      end
    end

    assign shard_full[shard] = (held >= 4'(SHARD_LIMIT));
  end

  // Pick the oldest entry that may be re-inserted
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_candidate
    assign eligible[entry] = visible[entry] & ~busy[entry] & ~blocked[entry] & reinsert_allowed[entry_shard[entry]];
    assign candidate[entry] = eligible[entry] & ~|(eligible & older[entry]);
  end

  // Read port, selected by last cycle's candidate
  always_comb begin
    read_key = '0;
    candidate_handle = '0;
    candidate_shard = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_key = read_key | ({112{read_select[entry]}} & entry_key[entry]);
      candidate_handle = candidate_handle | ({15{read_select[entry]}} & entry_handle[entry]);
      candidate_shard = candidate_shard | ({2{read_select[entry]}} & entry_shard[entry]);
    end
  end

  assign candidate_key = read_key;

  // The registered candidate may be a cycle old, so check that it is still eligible
  assign candidate_valid = |(read_select & eligible);

  // Compare lookups with the visible entries
  always_comb begin
    lookup_stash_handle = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = visible[entry] & (entry_key[entry] == lookup_key);
      lookup_stash_handle = lookup_stash_handle | ({15{lookup_match[entry]}} & entry_handle[entry]);
    end
  end

  assign lookup_stash_hit = |lookup_match;

  // Compare the head command with every entry, registered for use in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      match_select <= '0;
    end else begin
      read_select <= candidate;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match_select[entry] <= visible[entry] & (entry_key[entry] == command_key);
      end
    end
  end

  assign command_match = |match_select;

  // Entries
  // Each entry has a clock and reset of its own, because the top spreads the
  // entries over the group clocks to balance the groups' scan chains.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic               key_clk;
    logic               handle_clk;
    logic               handle_write;
    logic               take_reservation;
    logic               entry_final;
    logic               reserved_q;
    logic               visible_q;
    logic               busy_q;
    logic               blocked_q;
    logic [1:0]         shard_q;
    logic [111:0]       key_q;
    logic [14:0]        handle_q;
    logic [ENTRIES-1:0] older_q;
    logic [111:0]       spill_key;

    assign reserved[entry] = reserved_q;
    assign visible[entry] = visible_q;
    assign busy[entry] = busy_q;
    assign blocked[entry] = blocked_q;
    assign entry_shard[entry] = shard_q;
    assign entry_key[entry] = key_q;
    assign entry_handle[entry] = handle_q;
    assign older[entry] = older_q;

    assign entry_spill[entry] = spill_q[shard_q] & (reserved_q | (visible_q & busy_q));
    assign entry_final = final_q[shard_q];
    assign take_reservation = reserve & free_select[entry];
    assign handle_write = entry_spill[entry] | (command_replace & match_select[entry]);

    // Payloads are not reset, because a free entry is never compared or read
    clock_gate u_key_gate (
      .clk        (entry_clk[entry]),
      .enable     (entry_spill[entry]),
      .test_enable(scan_enable),
      .gated_clk  (key_clk)
    );

    clock_gate u_handle_gate (
      .clk        (entry_clk[entry]),
      .enable     (handle_write),
      .test_enable(scan_enable),
      .gated_clk  (handle_clk)
    );

    // Select the spilling shard with an AND-OR, which maps smaller than an indexed mux.
    // The key and handle are read from the strip a cycle after the spill report, which is
    // safe because the strip holds them until the shard's next report, and that report
    // waits for the marker that this write releases.
    always_comb begin
      spill_key = '0;
      for (int shard = 0; shard < 4; shard++) begin
        spill_key = spill_key | ({112{shard_q == 2'(shard)}} & report_key[shard]);
      end
    end

    always_ff @(posedge key_clk) begin
      key_q <= spill_key;
    end

    always_ff @(posedge handle_clk) begin
      if (entry_spill[entry]) begin
        handle_q <= report_handle[shard_q];
      end else begin
        handle_q <= command_handle;
      end
    end

    // State
    always_ff @(posedge entry_clk[entry]) begin
      if (!entry_rst_n[entry]) begin
        reserved_q <= 1'b0;
        visible_q <= 1'b0;
        busy_q <= 1'b0;
        blocked_q <= 1'b0;
        shard_q <= '0;
      end else begin
        if (take_reservation) begin
          reserved_q <= 1'b1;
          shard_q <= reserve_shard;
        end

        if (entry_spill[entry]) begin
          reserved_q <= 1'b0;
          visible_q <= 1'b1;
        end

        // Release an unused reservation
        if (entry_final & reserved_q) begin
          reserved_q <= 1'b0;
        end

        // End a re-insert. An entry that reached the walk limit waits for a delete in its shard
        // or a new walk limit, while an entry returned by an abort may go again as soon as its
        // shard is free.
        if (entry_final & visible_q & busy_q) begin
          busy_q <= 1'b0;
          if (placed_q[shard_q]) begin
            visible_q <= 1'b0;
            blocked_q <= 1'b0;
          end else begin
            blocked_q <= failed_q[shard_q];
          end
        end

        // Retry blocked entries once the shard has room again or the walk limit has changed
        if (deleted_q[shard_q] | limit_changed_q) begin
          blocked_q <= 1'b0;
        end

        if (reinsert_start & read_select[entry]) begin
          busy_q <= 1'b1;
        end

        if (command_remove & match_select[entry]) begin
          visible_q <= 1'b0;
          blocked_q <= 1'b0;
        end
      end
    end

    // Age order, a spilled entry becomes the newest
    always_ff @(posedge entry_clk[entry]) begin
      if (!entry_rst_n[entry]) begin
        older_q <= '0;
      end else begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (other == entry) begin
            older_q[other] <= 1'b0;
          end else if (entry_spill[entry] & entry_spill[other]) begin
            older_q[other] <= (other < entry);
          end else if (entry_spill[entry]) begin
            older_q[other] <= 1'b1;
          end else if (entry_spill[other]) begin
            older_q[other] <= 1'b0;
          end
        end
      end
    end
  end

  // Mark the lookup path in the cycle in which the spilled entry is first compared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_request <= '0;
    end else begin
      marker_request <= spill_q;
    end
  end

  // Count the visible entries
  always_comb begin
    stash_occupancy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      stash_occupancy = stash_occupancy + 4'(visible[entry]);
    end
  end

endmodule
