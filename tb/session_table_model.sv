// Session table reference model

package session_table_model_pkg;

  typedef bit [111:0] key_t;
  typedef bit [14:0] handle_t;

  // Command opcodes
  localparam bit [3:0] OPCODE_INSERT = 4'd1;
  localparam bit [3:0] OPCODE_DELETE = 4'd2;
  localparam bit [3:0] OPCODE_CONFIGURE = 4'd3;
  localparam bit [3:0] OPCODE_COUNTER = 4'd4;

  // Response statuses
  localparam int STATUS_INSERTED = 0;
  localparam int STATUS_SPILLED = 1;
  localparam int STATUS_REPLACED = 2;
  localparam int STATUS_DELETED = 3;
  localparam int STATUS_NOT_FOUND = 4;
  localparam int STATUS_REJECTED = 5;
  localparam int STATUS_CONFIGURED = 6;
  localparam int STATUS_REFUSED = 7;
  localparam int STATUS_BAD_OPCODE = 8;

  // Configuration addresses
  localparam bit [7:0] ADDRESS_SEEDS = 8'd0;
  localparam bit [7:0] ADDRESS_WALK_LIMIT = 8'd1;

  // Counter addresses
  localparam bit [7:0] COUNTER_LOOKUPS = 8'd0;
  localparam bit [7:0] COUNTER_HITS = 8'd1;
  localparam bit [7:0] COUNTER_INSERTS = 8'd2;
  localparam bit [7:0] COUNTER_REPLACES = 8'd3;
  localparam bit [7:0] COUNTER_DELETES = 8'd4;
  localparam bit [7:0] COUNTER_DELETE_MISSES = 8'd5;
  localparam bit [7:0] COUNTER_REJECTS = 8'd6;
  localparam bit [7:0] COUNTER_SPILLS = 8'd7;
  localparam bit [7:0] COUNTER_REINSERTS = 8'd8;
  localparam bit [7:0] COUNTER_OCCUPANCY = 8'd9;
  localparam bit [7:0] COUNTER_STASH = 8'd10;

  // CRC polynomials and reset seeds
  localparam bit [15:0] POLY_SHARD = 16'h8005;
  localparam bit [15:0] POLY_INDEX0 = 16'h1021;
  localparam bit [15:0] POLY_INDEX1 = 16'h8BB7;
  localparam bit [15:0] RESET_SEED = 16'hFFFF;
  localparam bit [5:0] RESET_WALK_LIMIT = 6'd63;

  localparam int STASH_ENTRIES = 8;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  function automatic bit [15:0] crc16(key_t key, bit [15:0] poly, bit [15:0] seed);
    bit [15:0] value;
    bit feedback;
    value = seed;
    for (int i = 111; i >= 0; i--) begin
      feedback = value[15] ^ key[i];
      value = {value[14:0], 1'b0} ^ (feedback ? poly : 16'h0000);
    end
    return value;
  endfunction

  function automatic key_t random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [143:0] insert_word(key_t key, handle_t handle);
    return {OPCODE_INSERT, 4'd0, 8'd0, 1'b0, handle, key};
  endfunction

  function automatic bit [143:0] delete_word(key_t key);
    return {OPCODE_DELETE, 4'd0, 8'd0, 1'b0, 15'd0, key};
  endfunction

  function automatic bit [143:0] configure_word(bit [7:0] address, bit [47:0] data);
    return {OPCODE_CONFIGURE, 4'd0, address, 1'b0, 15'd0, 64'd0, data};
  endfunction

  function automatic bit [143:0] counter_word(bit [7:0] address);
    return {OPCODE_COUNTER, 4'd0, address, 128'd0};
  endfunction

  // One insert or delete on a key, from acceptance to response
  class key_command;
    longint accept_cycle;
    longint response_cycle;
    bit pending;
    bit target_present;
    handle_t target_handle;
    bit outcome_present;
    handle_t outcome_handle;
  endclass

  class key_state;
    bit present;
    handle_t handle;
    bit [17:0] place;
    key_command commands[$];
  endclass

  // One command on the link, from acceptance to response
  class command_entry;
    int sequence_number;
    bit [143:0] word;
    longint accept_cycle;
    int expected_status;
    bit exact;
    longint lookups_floor;
    longint hits_floor;
    key_command record;

    function bit [3:0] opcode();
      return word[143:140];
    endfunction

    function bit [7:0] address();
      return word[135:128];
    endfunction

    function handle_t handle();
      return word[126:112];
    endfunction

    function key_t key();
      return word[111:0];
    endfunction
  endclass

  class session_table_model;

    // Configuration
    bit [15:0] seed_shard;
    bit [15:0] seed_index0;
    bit [15:0] seed_index1;
    bit [5:0] walk_limit;

    // Contents, table and stash together
    key_state states[key_t];
    key_t present_keys[$];
    int present_position[key_t];
    int index0_count[bit [9:0]];
    int index1_count[bit [9:0]];
    int pair_count[bit [17:0]];

    // Counters that follow from responses
    longint inserts;
    longint replaces;
    longint deletes;
    longint delete_misses;
    longint rejects;
    longint walk_spills;
    longint reinserts_seen;
    longint spills_seen;

    // Crafting basis for the current seeds
    key_t basis[18];
    bit basis_ready;

    function new();
      reset();
    endfunction

    function void reset();
      seed_shard = RESET_SEED;
      seed_index0 = RESET_SEED;
      seed_index1 = RESET_SEED;
      walk_limit = RESET_WALK_LIMIT;
      states.delete();
      present_keys.delete();
      present_position.delete();
      index0_count.delete();
      index1_count.delete();
      pair_count.delete();
      inserts = 0;
      replaces = 0;
      deletes = 0;
      delete_misses = 0;
      rejects = 0;
      walk_spills = 0;
      reinserts_seen = 0;
      spills_seen = 0;
      basis_ready = 0;
    endfunction

    // Hashing

    // Place is {shard[1:0], index0[7:0], index1[7:0]}.
    function bit [17:0] place_of(key_t key);
      bit [15:0] shard_crc;
      bit [15:0] index0_crc;
      bit [15:0] index1_crc;
      shard_crc = crc16(key, POLY_SHARD, seed_shard);
      index0_crc = crc16(key, POLY_INDEX0, seed_index0);
      index1_crc = crc16(key, POLY_INDEX1, seed_index1);
      return {shard_crc[1:0], index0_crc[7:0], index1_crc[7:0]};
    endfunction

    function int shard_of(key_t key);
      bit [17:0] place;
      place = place_of(key);
      return int'(place[17:16]);
    endfunction

    // Solve for one key difference per place bit, so that any place can be reached from a random key.
    function void build_basis();
      bit [17:0] origin;
      bit [17:0] column[112];
      key_t combination[112];
      bit used[112];
      int pivot_of[18];
      key_t unit;
      origin = place_of('0);
      for (int i = 0; i < 112; i++) begin
        unit = '0;
        unit[i] = 1'b1;
        column[i] = place_of(unit) ^ origin;
        combination[i] = unit;
        used[i] = 0;
      end
      for (int b = 0; b < 18; b++) begin
        pivot_of[b] = -1;
        for (int i = 0; i < 112; i++) begin
          if (pivot_of[b] < 0 && !used[i] && column[i][b]) pivot_of[b] = i;
        end
        if (pivot_of[b] < 0) $fatal(1, "model: place bit %0d cannot be reached by any key", b);
        used[pivot_of[b]] = 1;
        for (int i = 0; i < 112; i++) begin
          if (i != pivot_of[b] && column[i][b]) begin
            column[i] ^= column[pivot_of[b]];
            combination[i] ^= combination[pivot_of[b]];
          end
        end
      end
      for (int b = 0; b < 18; b++) begin
        basis[b] = combination[pivot_of[b]];
        if ((place_of(basis[b]) ^ origin) != (18'd1 << b)) $fatal(1, "model: crafting basis %0d is wrong", b);
      end
      basis_ready = 1;
    endfunction

    // Return a random key whose place matches target in the bits of mask.
    function key_t craft(bit [17:0] target, bit [17:0] mask);
      key_t key;
      bit [17:0] difference;
      if (!basis_ready) build_basis();
      key = random_key();
      difference = (place_of(key) ^ target) & mask;
      for (int b = 0; b < 18; b++) begin
        if (difference[b]) key ^= basis[b];
      end
      if (((place_of(key) ^ target) & mask) != 0) $fatal(1, "model: crafted key misses its place");
      return key;
    endfunction

    function key_t craft_in_shard(int shard);
      return craft({shard[1:0], 16'h0000}, 18'h30000);
    endfunction

    // Contents

    function bit is_present(key_t key);
      return states.exists(key) && states[key].present;
    endfunction

    function handle_t handle_of(key_t key);
      return is_present(key) ? states[key].handle : 15'd0;
    endfunction

    function int occupancy();
      return present_keys.size();
    endfunction

    function key_t any_present_key();
      return present_keys[$urandom_range(present_keys.size() - 1)];
    endfunction

    function key_state state_of(key_t key);
      if (!states.exists(key)) states[key] = new;
      return states[key];
    endfunction

    function void add_key(key_t key, handle_t handle);
      key_state state;
      bit [17:0] place;
      state = state_of(key);
      place = place_of(key);
      state.present = 1;
      state.handle = handle;
      state.place = place;
      present_position[key] = present_keys.size();
      present_keys.push_back(key);
      index0_count[{place[17:16], place[15:8]}]++;
      index1_count[{place[17:16], place[7:0]}]++;
      pair_count[place]++;
    endfunction

    function void remove_key(key_t key);
      key_state state;
      bit [17:0] place;
      int position;
      key_t last;
      state = states[key];
      place = state.place;
      state.present = 0;
      state.handle = 0;
      position = present_position[key];
      last = present_keys[present_keys.size() - 1];
      present_keys[position] = last;
      present_position[last] = position;
      void'(present_keys.pop_back());
      present_position.delete(key);
      index0_count[{place[17:16], place[15:8]}]--;
      index1_count[{place[17:16], place[7:0]}]--;
      pair_count[place]--;
    endfunction

    // True when every one of the key's four slots can be occupied by other present keys.
    function bit slots_may_be_full(key_t key);
      bit [17:0] place;
      int in_bucket0;
      int in_bucket1;
      int in_both;
      place = place_of(key);
      in_bucket0 = index0_count.exists({place[17:16], place[15:8]}) ? index0_count[{place[17:16], place[15:8]}] : 0;
      in_bucket1 = index1_count.exists({place[17:16], place[7:0]}) ? index1_count[{place[17:16], place[7:0]}] : 0;
      in_both = pair_count.exists(place) ? pair_count[place] : 0;
      return in_bucket0 >= 2 && in_bucket1 >= 2 && in_bucket0 + in_bucket1 - in_both >= 4;
    endfunction

    // True when no stored key can use either bucket of place.
    function bit buckets_empty(bit [17:0] place);
      bit [9:0] bucket0;
      bit [9:0] bucket1;
      bucket0 = {place[17:16], place[15:8]};
      bucket1 = {place[17:16], place[7:0]};
      return (!index0_count.exists(bucket0) || index0_count[bucket0] == 0) && (!index1_count.exists(bucket1) || index1_count[bucket1] == 0);
    endfunction

    // Lower bound of stash entries: a bucket pair shared by more than four present keys.
    function int stash_floor();
      int floor;
      floor = 0;
      foreach (pair_count[place]) begin
        if (pair_count[place] > 4) floor += pair_count[place] - 4;
      end
      return floor;
    endfunction

    // Command history

    // Drop finished commands that no outstanding lookup can still see.
    function void prune(key_t key, longint oldest_lookup_cycle);
      key_state state;
      if (!states.exists(key)) return;
      state = states[key];
      while (state.commands.size() > 0 && !state.commands[0].pending && state.commands[0].response_cycle < oldest_lookup_cycle) begin
        void'(state.commands.pop_front());
      end
      if (!state.present && state.commands.size() == 0) states.delete(key);
    endfunction

    function key_command begin_command(key_t key, bit target_present, handle_t target_handle, longint cycle, longint oldest_lookup_cycle);
      key_command record;
      key_state state;
      prune(key, oldest_lookup_cycle);
      state = state_of(key);
      record = new;
      record.accept_cycle = cycle;
      record.response_cycle = NEVER;
      record.pending = 1;
      record.target_present = target_present;
      record.target_handle = target_handle;
      state.commands.push_back(record);
      return record;
    endfunction

    function void end_command(key_command record, key_t key, longint cycle);
      record.pending = 0;
      record.response_cycle = cycle;
      record.outcome_present = is_present(key);
      record.outcome_handle = handle_of(key);
    endfunction

    // A lookup may return the state at any instant between its request and its result.
    function bit lookup_allowed(key_t key, longint request_cycle, longint result_cycle, bit before_present, handle_t before_handle,
                                bit hit, handle_t handle);
      key_state state;
      bit present;
      handle_t expected;
      if (!hit && handle != 0) return 0;
      if (hit == before_present && (!hit || handle == before_handle)) return 1;
      if (!states.exists(key)) return 0;
      state = states[key];
      foreach (state.commands[i]) begin
        if (state.commands[i].accept_cycle <= result_cycle && state.commands[i].response_cycle >= request_cycle) begin
          present = state.commands[i].pending ? state.commands[i].target_present : state.commands[i].outcome_present;
          expected = state.commands[i].pending ? state.commands[i].target_handle : state.commands[i].outcome_handle;
          if (hit == present && (!hit || handle == expected)) return 1;
        end
      end
      return 0;
    endfunction

    function string describe_state(key_t key);
      key_state state;
      string text;
      text = is_present(key) ? $sformatf("present with handle %0d", handle_of(key)) : "absent";
      if (states.exists(key)) begin
        state = states[key];
        foreach (state.commands[i]) begin
          text = {text, $sformatf("; %s accepted at cycle %0d, %s", state.commands[i].target_present ? "insert" : "delete",
                                   state.commands[i].accept_cycle,
                                   state.commands[i].pending ? "pending" : $sformatf("responded at cycle %0d", state.commands[i].response_cycle))};
        end
      end
      return text;
    endfunction

    // Responses

    function string check_fields(bit [31:0] word, int shard, int walk, bit check_walk);
      if (word[19:0] != 0) return $sformatf("reserved bits 19:0 are %05h, expected 0", word[19:0]);
      if (word[27:26] != shard[1:0]) return $sformatf("shard field is %0d, expected %0d", word[27:26], shard);
      if (check_walk && word[25:20] != walk[5:0]) return $sformatf("walk length is %0d, expected %0d", word[25:20], walk);
      return "";
    endfunction

    function string check_insert(command_entry entry, bit [31:0] word, longint cycle);
      key_t key;
      int status;
      int walk;
      int shard;
      string problem;
      key = entry.key();
      status = word[31:28];
      walk = word[25:20];
      shard = shard_of(key);
      if (is_present(key)) begin
        problem = check_fields(word, shard, 0, 1);
        if (problem == "" && status != STATUS_REPLACED) problem = $sformatf("status %0d for an insert of a present key, expected 2 (replaced)", status);
        if (problem == "") begin
          states[key].handle = entry.handle();
          replaces++;
        end
      end else begin
        problem = check_fields(word, shard, 0, 0);
        if (problem == "") begin
          case (status)
            STATUS_INSERTED: begin
              if (walk > walk_limit) problem = $sformatf("walk length %0d is over the walk limit %0d", walk, walk_limit);
              else if (walk > 0 && !slots_may_be_full(key)) problem = $sformatf("walk of %0d moves although a slot of the key is free", walk);
            end
            STATUS_SPILLED: begin
              if (!slots_may_be_full(key)) problem = "spilled although a slot of the key is free";
              else if (walk != walk_limit) problem = $sformatf("spilled after %0d moves, expected the walk limit %0d", walk, walk_limit);
            end
            STATUS_REJECTED: begin
              if (!slots_may_be_full(key)) problem = "rejected although a slot of the key is free";
              else if (walk != 0) problem = $sformatf("rejected with walk length %0d, expected 0", walk);
              else if (walk_spills + 3 < STASH_ENTRIES) problem = $sformatf("rejected although only %0d entries were ever spilled", walk_spills);
            end
            default: problem = $sformatf("status %0d for an insert of an absent key, expected 0, 1 or 5", status);
          endcase
        end
        if (problem == "") begin
          if (status == STATUS_REJECTED) begin
            rejects++;
          end else begin
            add_key(key, entry.handle());
            inserts++;
            if (status == STATUS_SPILLED) walk_spills++;
          end
        end
      end
      if (problem == "" && entry.expected_status >= 0 && status != entry.expected_status) begin
        problem = $sformatf("status %0d, expected %0d", status, entry.expected_status);
      end
      if (entry.record != null) end_command(entry.record, key, cycle);
      return problem;
    endfunction

    function string check_delete(command_entry entry, bit [31:0] word, longint cycle);
      key_t key;
      int status;
      string problem;
      key = entry.key();
      status = word[31:28];
      problem = check_fields(word, shard_of(key), 0, 1);
      if (is_present(key)) begin
        if (problem == "" && status != STATUS_DELETED) problem = $sformatf("status %0d for a delete of a present key, expected 3 (deleted)", status);
        if (problem == "") begin
          remove_key(key);
          deletes++;
        end
      end else begin
        if (problem == "" && status != STATUS_NOT_FOUND) problem = $sformatf("status %0d for a delete of an absent key, expected 4 (not found)", status);
        if (problem == "") delete_misses++;
      end
      if (problem == "" && entry.expected_status >= 0 && status != entry.expected_status) begin
        problem = $sformatf("status %0d, expected %0d", status, entry.expected_status);
      end
      if (entry.record != null) end_command(entry.record, key, cycle);
      return problem;
    endfunction

    function string check_configure(command_entry entry, bit [31:0] word);
      int status;
      int expected;
      bit [47:0] data;
      string problem;
      status = word[31:28];
      data = entry.word[47:0];
      problem = check_fields(word, 0, 0, 1);
      if (entry.address() == ADDRESS_SEEDS) expected = occupancy() == 0 ? STATUS_CONFIGURED : STATUS_REFUSED;
      else expected = STATUS_CONFIGURED;
      if (problem == "" && status != expected) begin
        problem = $sformatf("status %0d for a configuration write to address %0d with %0d entries stored, expected %0d",
                            status, entry.address(), occupancy(), expected);
      end
      if (problem == "" && entry.expected_status >= 0 && status != entry.expected_status) begin
        problem = $sformatf("status %0d, expected %0d", status, entry.expected_status);
      end
      if (problem == "" && status == STATUS_CONFIGURED) begin
        if (entry.address() == ADDRESS_SEEDS) begin
          seed_shard = data[47:32];
          seed_index0 = data[31:16];
          seed_index1 = data[15:0];
          basis_ready = 0;
        end else if (entry.address() == ADDRESS_WALK_LIMIT) begin
          walk_limit = data[5:0];
        end
      end
      return problem;
    endfunction

    function string check_bad_opcode(command_entry entry, bit [31:0] word);
      string problem;
      problem = check_fields(word, 0, 0, 1);
      if (problem == "" && word[31:28] != STATUS_BAD_OPCODE) problem = $sformatf("status %0d for opcode %0d, expected 8 (bad opcode)", word[31:28], entry.opcode());
      return problem;
    endfunction

    // A counter read counts every earlier command and may count some later ones. Lookup counts are
    // bounded by the bench, which sees the transfers.
    function string check_counter(command_entry entry, bit [31:0] value, longint lookups_low, longint lookups_high, longint hits_low,
                                  longint hits_high, int later_inserts, int later_deletes);
      longint low;
      longint high;
      int later;
      later = later_inserts + later_deletes;
      case (entry.address())
        COUNTER_LOOKUPS: begin
          low = lookups_low;
          high = lookups_high;
        end
        COUNTER_HITS: begin
          low = hits_low;
          high = hits_high;
        end
        COUNTER_INSERTS: begin
          low = inserts;
          high = inserts + later_inserts;
        end
        COUNTER_REPLACES: begin
          low = replaces;
          high = replaces + later_inserts;
        end
        COUNTER_DELETES: begin
          low = deletes;
          high = deletes + later_deletes;
        end
        COUNTER_DELETE_MISSES: begin
          low = delete_misses;
          high = delete_misses + later_deletes;
        end
        COUNTER_REJECTS: begin
          low = rejects;
          high = rejects + later_inserts;
        end
        COUNTER_SPILLS: begin
          low = walk_spills > spills_seen ? walk_spills : spills_seen;
          high = 64'hFFFF_FFFF;
          spills_seen = value;
        end
        COUNTER_REINSERTS: begin
          low = reinserts_seen;
          high = 64'hFFFF_FFFF;
          reinserts_seen = value;
        end
        COUNTER_OCCUPANCY: begin
          low = occupancy() - later_deletes;
          high = occupancy() + later_inserts;
        end
        COUNTER_STASH: begin
          low = later > 0 ? 0 : stash_floor();
          high = occupancy() + later_inserts < STASH_ENTRIES ? occupancy() + later_inserts : STASH_ENTRIES;
        end
        default: begin
          low = 0;
          high = 0;
        end
      endcase
      if (low < 0) low = 0;
      if (longint'(value) < low || longint'(value) > high) begin
        if (low == high) return $sformatf("counter %0d reads %0d, expected %0d", entry.address(), value, low);
        return $sformatf("counter %0d reads %0d, expected %0d to %0d", entry.address(), value, low, high);
      end
      return "";
    endfunction

  endclass

endpackage
