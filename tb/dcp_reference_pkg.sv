// Tile reference model
package dcp_reference_pkg;

  localparam int SLICES = 8;
  localparam int LANES = 8;
  localparam int COLUMNS = 16;
  localparam int BANKS = 4;
  localparam int TAG_BITS = 52;
  localparam int LOCAL_CODES = 512;
  localparam int SKETCH_REGISTERS = 64;
  localparam int ESTIMATE_MAX = 1048575;
  localparam int STASH_ENTRIES = 8;
  localparam int LONG_WALK_SLOTS = 16;
  localparam int NEVER = 32'h3fffffff;

  localparam logic [1:0] KIND_EMPTY = 2'b00;
  localparam logic [1:0] KIND_PLAIN = 2'b01;
  localparam logic [1:0] KIND_FOUND = 2'b10;
  localparam logic [1:0] KIND_ASSIGNED = 2'b11;

  typedef logic [TAG_BITS-1:0] tag_t;

  logic [63:0] h1_rows [TAG_BITS];
  logic [63:0] h2_rows [TAG_BITS];
  int linear_count [65];

  // splitmix64 generator
  function automatic logic [63:0] splitmix64(inout logic [63:0] state);
    logic [63:0] value;
    state = state + 64'h9e3779b97f4a7c15;
    value = state;
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  // build hash rows and the linear counting table
  function automatic void init_tables();
    logic [63:0] state;
    state = 64'h44435031;
    for (int i = 0; i < TAG_BITS; i++) h1_rows[i] = splitmix64(state);
    state = 64'h44435032;
    for (int i = 0; i < TAG_BITS; i++) h2_rows[i] = splitmix64(state);
    linear_count[0] = 0;
    for (int zeros = 1; zeros <= SKETCH_REGISTERS; zeros++) begin
      linear_count[zeros] = $rtoi(64.0 * $ln(64.0 / real'(zeros)) + 0.5);
    end
  endfunction

  function automatic logic [63:0] hash_h1(tag_t tag);
    logic [63:0] value = '0;
    for (int i = 0; i < TAG_BITS; i++) if (tag[i]) value = value ^ h1_rows[i];
    return value;
  endfunction

  function automatic logic [63:0] hash_h2(tag_t tag);
    logic [63:0] value = '0;
    for (int i = 0; i < TAG_BITS; i++) if (tag[i]) value = value ^ h2_rows[i];
    return value;
  endfunction

  function automatic logic [63:0] rotate_left(logic [63:0] value, int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] sketch_mix(logic [63:0] value);
    value = value ^ (~rotate_left(value, 1) & rotate_left(value, 2));
    value = value ^ rotate_left(value, 13) ^ rotate_left(value, 41);
    value = value ^ (~rotate_left(value, 5) & rotate_left(value, 11));
    value = value ^ rotate_left(value, 13) ^ rotate_left(value, 41);
    return value;
  endfunction

  function automatic int sketch_rank(logic [63:0] mixed);
    int zeros = 0;
    for (int i = 63; i >= 22; i--) begin
      if (mixed[i]) break;
      zeros++;
    end
    return zeros + 1;
  endfunction

  function automatic int sketch_term(int value);
    return (value <= 16) ? (1 << (16 - value)) : 0;
  endfunction

  function automatic int slice_of(tag_t tag);
    logic [63:0] h1 = hash_h1(tag);
    return int'(h1[63:61]);
  endfunction

  function automatic int slice_estimate(int sum, int zeros);
    longint raw;
    if (sum == 0) begin
      raw = ESTIMATE_MAX;
    end else begin
      raw = (longint'(2904) << 16) / longint'(sum);
      if (raw > ESTIMATE_MAX) raw = ESTIMATE_MAX;
    end
    if (raw <= 160 && zeros > 0) return linear_count[zeros];
    return int'(raw);
  endfunction

  function automatic logic [63:0] input_word(logic [3:0] column, logic [47:0] key, logic [10:0] flags = '0);
    return {1'b1, flags, column, key};
  endfunction

  // Private generator, so that stimulus does not follow the memory models' draws
  class random_stream;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545f4914f6cdd1d;
      if (state == 0) state = 1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    function int below(int limit);
      logic [63:0] value = next();
      return int'(value[62:31] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Key solver over the linear H3 rows
  class key_solver;
    logic [48:0] equations [$];
    random_stream random;

    function new(logic [63:0] seed);
      random = new(seed);
    endfunction

    function void reset();
      equations.delete();
    endfunction

    // add the equation hash bit == value for keys of this column
    function void require(bit second_hash, int hash_bit, bit value, logic [3:0] column);
      logic [48:0] row = '0;
      bit constant = 0;
      for (int i = 0; i < 48; i++) row[i] = second_hash ? h2_rows[i][hash_bit] : h1_rows[i][hash_bit];
      for (int i = 0; i < 4; i++) if (column[i]) constant = constant ^ (second_hash ? h2_rows[48 + i][hash_bit] : h1_rows[48 + i][hash_bit]);
      row[48] = value ^ constant;
      equations.push_back(row);
    endfunction

    function void require_slice(int slice, logic [3:0] column);
      for (int i = 0; i < 3; i++) require(0, 61 + i, slice[i], column);
    endfunction

    function void require_ways(int way0, int way1, logic [3:0] column);
      for (int i = 0; i < 8; i++) require(1, i, way0[i], column);
      for (int i = 0; i < 8; i++) require(1, 8 + i, way1[i], column);
    endfunction

    // fix a field of H1, such as a filter probe
    function void require_h1_field(int low, int width, logic [63:0] value, logic [3:0] column);
      for (int i = 0; i < width; i++) require(0, low + i, value[i], column);
    endfunction

    // Gaussian elimination with random free variables
    function logic [47:0] find_key(output bit ok);
      logic [48:0] rows [$];
      int pivot_column [$];
      logic [47:0] key;
      logic [63:0] draw;
      int rank = 0;
      rows = equations;
      for (int column = 0; column < 48 && rank < rows.size(); column++) begin
        int found = -1;
        for (int r = rank; r < rows.size(); r++) if (rows[r][column]) begin found = r; break; end
        if (found < 0) continue;
        begin
          logic [48:0] swap = rows[rank];
          rows[rank] = rows[found];
          rows[found] = swap;
        end
        for (int r = 0; r < rows.size(); r++) if (r != rank && rows[r][column]) rows[r] = rows[r] ^ rows[rank];
        pivot_column.push_back(column);
        rank++;
      end
      ok = 1;
      for (int r = rank; r < rows.size(); r++) if (rows[r][48]) ok = 0;
      draw = random.next();
      key = {draw[47:0]};
      for (int r = rank - 1; r >= 0; r--) begin
        bit value = rows[r][48];
        for (int column = 0; column < 48; column++) begin
          if (column != pivot_column[r] && rows[r][column]) value = value ^ key[column];
        end
        key[pivot_column[r]] = value;
      end
      return key;
    endfunction
  endclass

  // Filter, sketch and dictionary of every slice
  class tile_model;
    logic [3:0] filter_counter [SLICES][BANKS][2048];
    logic [7:0] sketch_register [SLICES][COLUMNS][SKETCH_REGISTERS];
    int sketch_sum [SLICES][COLUMNS];
    int sketch_zeros [SLICES][COLUMNS];
    int estimate [COLUMNS];
    int dictionary [tag_t];
    int next_code [SLICES][COLUMNS];
    int entries [SLICES];
    bit table_full [SLICES];
    int slot_parent [SLICES][512];
    int slot_edges [SLICES][512];
    int slot_vertices [SLICES][512];
    int excess [SLICES];
    int long_walks [SLICES];
    longint keys_taken;
    longint words_found;
    longint words_assigned;
    longint words_plain;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS; b++) for (int i = 0; i < 2048; i++) filter_counter[s][b][i] = 0;
        for (int c = 0; c < COLUMNS; c++) begin
          for (int r = 0; r < SKETCH_REGISTERS; r++) sketch_register[s][c][r] = 0;
          sketch_sum[s][c] = 64 << 16;
          sketch_zeros[s][c] = 64;
          next_code[s][c] = 0;
        end
        for (int v = 0; v < 512; v++) begin
          slot_parent[s][v] = v;
          slot_edges[s][v] = 0;
          slot_vertices[s][v] = 1;
        end
        entries[s] = 0;
        table_full[s] = 0;
        excess[s] = 0;
        long_walks[s] = 0;
      end
      for (int c = 0; c < COLUMNS; c++) estimate[c] = 0;
      dictionary.delete();
      keys_taken = 0;
      words_found = 0;
      words_assigned = 0;
      words_plain = 0;
    endfunction

    // count a key in its slice's filter and sketch
    function int observe(tag_t tag, output int slice, output bit sketch_changed);
      logic [63:0] h1 = hash_h1(tag);
      logic [63:0] mixed = sketch_mix(hash_h2(tag));
      int column = int'(tag[51:48]);
      int count = 15;
      int register_index = int'(mixed[21:16]);
      int rank = sketch_rank(mixed);
      int old_value;
      slice = int'(h1[63:61]);
      for (int b = 0; b < BANKS; b++) begin
        int index = int'((h1 >> (11 * b)) & 64'h7ff);
        if (filter_counter[slice][b][index] != 4'd15) filter_counter[slice][b][index] = filter_counter[slice][b][index] + 1;
        if (int'(filter_counter[slice][b][index]) < count) count = int'(filter_counter[slice][b][index]);
      end
      old_value = int'(sketch_register[slice][column][register_index]);
      sketch_changed = 0;
      if (rank > old_value) begin
        sketch_sum[slice][column] = sketch_sum[slice][column] - sketch_term(old_value) + sketch_term(rank);
        if (old_value == 0) sketch_zeros[slice][column]--;
        sketch_register[slice][column][register_index] = 8'(rank);
        sketch_changed = 1;
        estimate[column] = column_estimate(column);
      end
      keys_taken++;
      return count;
    endfunction

    function int column_estimate(int column);
      longint total = 0;
      for (int s = 0; s < SLICES; s++) total += slice_estimate(sketch_sum[s][column], sketch_zeros[s][column]);
      return (total > ESTIMATE_MAX) ? ESTIMATE_MAX : int'(total);
    endfunction

    function int find_slot(int slice, int slot);
      while (slot_parent[slice][slot] != slot) begin
        slot_parent[slice][slot] = slot_parent[slice][slot_parent[slice][slot]];
        slot = slot_parent[slice][slot];
      end
      return slot;
    endfunction

    function int slot_excess(int slice, int root);
      int value = slot_edges[slice][root] - slot_vertices[slice][root];
      return (value > 0) ? value : 0;
    endfunction

    // keep the cuckoo graph of held keys, so that a full table can be judged
    function void add_edge(int slice, tag_t tag);
      logic [63:0] h2 = hash_h2(tag);
      int root0 = find_slot(slice, int'(h2[7:0]));
      int root1 = find_slot(slice, 256 + int'(h2[15:8]));
      if (root0 == root1) begin
        excess[slice] -= slot_excess(slice, root0);
        slot_edges[slice][root0]++;
        excess[slice] += slot_excess(slice, root0);
      end else begin
        excess[slice] -= slot_excess(slice, root0) + slot_excess(slice, root1);
        if (slot_vertices[slice][root0] >= LONG_WALK_SLOTS) long_walks[slice]--;
        if (slot_vertices[slice][root1] >= LONG_WALK_SLOTS) long_walks[slice]--;
        slot_parent[slice][root1] = root0;
        slot_edges[slice][root0] += slot_edges[slice][root1] + 1;
        slot_vertices[slice][root0] += slot_vertices[slice][root1];
        excess[slice] += slot_excess(slice, root0);
        if (slot_vertices[slice][root0] >= LONG_WALK_SLOTS) long_walks[slice]++;
      end
    endfunction

    function void insert(tag_t tag, int slice);
      int column = int'(tag[51:48]);
      dictionary[tag] = next_code[slice][column];
      next_code[slice][column]++;
      entries[slice]++;
      add_edge(slice, tag);
    endfunction

    // A slice may mark its table full only once a walk can fail: enough keys
    // to fill the stash, or a component long enough for 32 kicks.
    function bit full_possible(int slice);
      return excess[slice] >= STASH_ENTRIES || long_walks[slice] > 0;
    endfunction
  endclass

  // Register values that the core may be using
  class config_bundle;
    int threshold;
    logic [15:0] force_plain;
    int limit;
    int from_cycle;
    int until_cycle;
  endclass

  class beat_record;
    logic [511:0] data;
    bit valid [LANES];
    logic [3:0] column [LANES];
    logic [47:0] key [LANES];
    int slice [LANES];
    int count [LANES];
    bit crossing [LANES];
    int take_cycle;
    int index;
    bit uncontended;
    bit contended;
  endclass

  // Scoreboard of beats, kinds, codes, switching and status
  class tile_scoreboard;
    tile_model model;
    beat_record pending [$];
    config_bundle bundles [$];
    int config_delay;
    int switch_delay;
    int possible_since [COLUMNS];
    int deadline [COLUMNS];
    int seen_out [COLUMNS];
    bit slice_switched [SLICES][COLUMNS];
    bit crossing_marked [COLUMNS];
    int return_from [COLUMNS];
    int return_until [COLUMNS];
    bit return_pending [COLUMNS];
    int errors;
    int beats_taken;
    int beats_answered;
    int words_checked;
    int latency_uncontended;
    int latency_contended;
    int switches_seen;
    int fills_seen;
    int fail_lines;
    bit verbose;

    function new(int config_cycles);
      config_bundle first = new();
      init_tables();
      model = new();
      config_delay = config_cycles;
      switch_delay = 4096;
      first.threshold = 2;
      first.force_plain = '0;
      first.limit = 3072;
      first.from_cycle = 0;
      first.until_cycle = NEVER;
      bundles.push_back(first);
      errors = 0;
      beats_taken = 0;
      beats_answered = 0;
      words_checked = 0;
      latency_uncontended = 0;
      latency_contended = 0;
      switches_seen = 0;
      fills_seen = 0;
      fail_lines = 25;
      verbose = 0;
      reset_columns();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= fail_lines) $display("BENCH FAIL %s", text);
    endfunction

    function void reset_columns();
      for (int c = 0; c < COLUMNS; c++) begin
        possible_since[c] = NEVER;
        deadline[c] = NEVER;
        seen_out[c] = NEVER;
        crossing_marked[c] = 0;
        return_pending[c] = 0;
        for (int s = 0; s < SLICES; s++) slice_switched[s][c] = 0;
      end
    endfunction

    // empty tables, after a clear or a core reset
    function void clear_tables(int cycle, string cause);
      if (pending.size() != 0 && cause == "clear") begin
        fail($sformatf("cycle %0d: key_ready rose after a clear with %0d beats unanswered", cycle, pending.size()));
      end
      pending.delete();
      model.clear();
      reset_columns();
    endfunction

    // configuration from registers, exactly, after a core reset
    function void config_exact(int threshold, logic [15:0] force_plain, int limit, int cycle);
      config_bundle fresh = new();
      bundles.delete();
      fresh.threshold = threshold;
      fresh.force_plain = force_plain;
      fresh.limit = limit;
      fresh.from_cycle = cycle;
      fresh.until_cycle = NEVER;
      bundles.push_back(fresh);
    endfunction

    // A register change reaches the core within the delay, and until then either value may apply.
    function void config_change(int threshold, logic [15:0] force_plain, int limit, int from_cycle, int settle_cycle);
      config_bundle fresh = new();
      int oldest = pending.size() ? pending[0].take_cycle : from_cycle;
      bundles[bundles.size() - 1].until_cycle = settle_cycle + config_delay;
      while (bundles.size() > 1 && bundles[0].until_cycle < oldest) void'(bundles.pop_front());
      fresh.threshold = threshold;
      fresh.force_plain = force_plain;
      fresh.limit = limit;
      fresh.from_cycle = from_cycle;
      fresh.until_cycle = NEVER;
      bundles.push_back(fresh);
      for (int c = 0; c < COLUMNS; c++) begin
        if (model.estimate[c] > limit) begin
          if (possible_since[c] > from_cycle) possible_since[c] = from_cycle;
          if (deadline[c] == NEVER) deadline[c] = settle_cycle + config_delay + switch_delay;
          crossing_marked[c] = 1;
        end else if (!column_switched(c)) begin
          deadline[c] = NEVER;
          crossing_marked[c] = 0;
        end
      end
    endfunction

    function bit column_switched(int column);
      for (int s = 0; s < SLICES; s++) if (slice_switched[s][column]) return 1;
      return 0;
    endfunction

    function void auto_plain_return(logic [15:0] mask, int cycle);
      for (int c = 0; c < COLUMNS; c++) begin
        if (!mask[c]) continue;
        return_from[c] = cycle;
        return_until[c] = cycle + config_delay;
        return_pending[c] = 1;
      end
    endfunction

    function void settle_return(int column, int cycle);
      if (!return_pending[column] || cycle <= return_until[column]) return;
      return_pending[column] = 0;
      seen_out[column] = NEVER;
      for (int s = 0; s < SLICES; s++) slice_switched[s][column] = 0;
      possible_since[column] = NEVER;
      deadline[column] = NEVER;
      crossing_marked[column] = 0;
      if (model.estimate[column] > limit_low(cycle)) possible_since[column] = return_from[column];
      if (model.estimate[column] > limit_high(cycle)) begin
        deadline[column] = return_until[column] + switch_delay;
        crossing_marked[column] = 1;
      end
    endfunction

    function int limit_low(int cycle);
      int value = ESTIMATE_MAX;
      foreach (bundles[i]) if (bundles[i].until_cycle >= cycle && bundles[i].limit < value) value = bundles[i].limit;
      return value;
    endfunction

    function int limit_high(int cycle);
      int value = 0;
      foreach (bundles[i]) if (bundles[i].until_cycle >= cycle && bundles[i].limit > value) value = bundles[i].limit;
      return value;
    endfunction

    // record a key beat at its transfer
    function void take(logic [511:0] data, int cycle, bit uncontended, bit contended);
      beat_record beat = new();
      beat.data = data;
      beat.take_cycle = cycle;
      beat.index = beats_taken;
      beat.uncontended = uncontended;
      beat.contended = contended;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] word = data[64 * lane +: 64];
        beat.valid[lane] = word[63];
        beat.column[lane] = word[51:48];
        beat.key[lane] = word[47:0];
        beat.crossing[lane] = 0;
        beat.slice[lane] = 0;
        beat.count[lane] = 0;
        if (word[63]) begin
          bit changed;
          int slice;
          int column = int'(word[51:48]);
          beat.count[lane] = model.observe({word[51:48], word[47:0]}, slice, changed);
          beat.slice[lane] = slice;
          if (changed) begin
            settle_return(column, cycle);
            if (model.estimate[column] > limit_low(cycle) && possible_since[column] == NEVER) possible_since[column] = cycle;
            if (model.estimate[column] > limit_high(cycle) && !crossing_marked[column]) begin
              crossing_marked[column] = 1;
              beat.crossing[lane] = 1;
            end
          end
        end
      end
      beats_taken++;
      pending.push_back(beat);
    endfunction

    // compare a code beat with the oldest key beat
    function void answer(logic [511:0] data, int cycle);
      beat_record beat;
      int latency;
      if (pending.size() == 0) begin
        fail($sformatf("cycle %0d: code beat with no key beat outstanding", cycle));
        return;
      end
      beat = pending.pop_front();
      latency = cycle - beat.take_cycle;
      if (beat.uncontended && latency > latency_uncontended) latency_uncontended = latency;
      if (beat.contended && latency > latency_contended) latency_contended = latency;
      for (int lane = 0; lane < LANES; lane++) check_word(beat, lane, data[64 * lane +: 64], cycle);
      beats_answered++;
    endfunction

    function void check_word(beat_record beat, int lane, logic [63:0] seen, int cycle);
      tag_t tag;
      int slice;
      int column;
      int count;
      int take_cycle = beat.take_cycle;
      logic [1:0] kind = seen[63:62];
      bit held;
      bit free;
      bit must_plain;
      bit may_switch;
      bit plain_by_rule;
      bit allow_found = 0;
      bit allow_assign = 0;
      string where;
      words_checked++;
      where = $sformatf("cycle %0d beat %0d lane %0d", cycle, beat.index, lane);
      if (!beat.valid[lane]) begin
        if (seen !== 64'h0) fail($sformatf("%s: empty lane answered %h, expected 0", where, seen));
        return;
      end
      slice = beat.slice[lane];
      column = int'(beat.column[lane]);
      count = beat.count[lane];
      tag = {beat.column[lane], beat.key[lane]};
      where = $sformatf("%s (column %0d slice %0d key %h count %0d)", where, column, slice, beat.key[lane], count);
      if (seen[61:60] !== 2'b00 || seen[47:0] !== beat.key[lane]) begin
        fail($sformatf("%s: word %h, key or zero field wrong", where, seen));
        return;
      end
      if ($isunknown(kind)) begin
        fail($sformatf("%s: unknown kind in %h", where, seen));
        return;
      end
      settle_return(column, take_cycle);
      if (beat.crossing[lane] && deadline[column] > cycle + switch_delay) deadline[column] = cycle + switch_delay;
      held = model.dictionary.exists(tag);
      free = return_pending[column] && cycle >= return_from[column] && take_cycle <= return_until[column];
      must_plain = !free && (slice_switched[slice][column] || take_cycle > seen_out[column] || take_cycle > deadline[column]);
      may_switch = free || must_plain || cycle > possible_since[column];
      plain_by_rule = must_plain;

      // outcomes under every register set in force
      foreach (bundles[i]) begin
        int threshold = (bundles[i].threshold == 0) ? 1 : bundles[i].threshold;
        if (bundles[i].from_cycle > cycle || bundles[i].until_cycle < take_cycle) continue;
        if (must_plain || bundles[i].force_plain[column] || count < threshold) plain_by_rule = 1;
        else if (held) allow_found = 1;
        else if (model.table_full[slice] || model.next_code[slice][column] >= LOCAL_CODES) plain_by_rule = 1;
        else allow_assign = 1;
      end

      case (kind)
        KIND_EMPTY: fail($sformatf("%s: valid key answered empty", where));
        KIND_FOUND: begin
          if (!allow_found) begin
            fail($sformatf("%s: found with code %h, expected %s", where, seen[59:48], held ? "plain" : "a miss"));
          end else if (seen[59:48] !== {3'(slice), 9'(model.dictionary[tag])}) begin
            fail($sformatf("%s: found code %h, expected %h", where, seen[59:48], {3'(slice), 9'(model.dictionary[tag])}));
          end
          model.words_found++;
        end
        KIND_ASSIGNED: begin
          if (!allow_assign) begin
            fail($sformatf("%s: assigned code %h, expected %s", where, seen[59:48], held ? "found" : "plain"));
          end else if (seen[59:48] !== {3'(slice), 9'(model.next_code[slice][column])}) begin
            fail($sformatf("%s: assigned code %h, expected %h", where, seen[59:48], {3'(slice), 9'(model.next_code[slice][column])}));
          end else begin
            model.insert(tag, slice);
          end
          model.words_assigned++;
        end
        KIND_PLAIN: begin
          if (seen[59:48] !== 12'h0) fail($sformatf("%s: plain word with code %h", where, seen[59:48]));
          if (!plain_by_rule) begin
            if (may_switch) begin
              if (!free) begin
                if (!column_switched(column)) begin
                  switches_seen++;
                  if (verbose) $display("model: column %0d switched to plain at %s", column, where);
                end
                slice_switched[slice][column] = 1;
                if (seen_out[column] > cycle) seen_out[column] = cycle;
              end
            end else if (allow_assign && model.full_possible(slice)) begin
              model.table_full[slice] = 1;
              fills_seen++;
              $display("model: slice %0d table taken as full after %0d entries at %s", slice, model.entries[slice], where);
            end else begin
              fail($sformatf("%s: plain, expected %s", where, allow_found ? "found" : "assigned"));
            end
          end
          model.words_plain++;
        end
      endcase
    endfunction

    // status copies, once traffic has stopped
    function void check_status(logic [31:0] status, logic [31:0] keys, logic [31:0] found, logic [31:0] assigned,
                               logic [31:0] plain, logic [31:0] auto_plain, int cycle);
      for (int s = 0; s < SLICES; s++) begin
        if (status[8 + s] && !model.table_full[s]) begin
          if (model.full_possible(s)) begin
            model.table_full[s] = 1;
            fills_seen++;
          end else begin
            fail($sformatf("cycle %0d: STATUS.TABLE_FULL set for slice %0d with %0d entries that fit", cycle, s, model.entries[s]));
          end
        end else if (!status[8 + s] && model.table_full[s]) begin
          fail($sformatf("cycle %0d: STATUS.TABLE_FULL clear for slice %0d after a full table was seen", cycle, s));
        end
      end
      if (status[1:0] !== 2'b01 || status[7:2] !== 0 || status[31:16] !== 0) fail($sformatf("cycle %0d: STATUS %h, expected READY only", cycle, status));
      if (keys !== 32'(model.keys_taken)) fail($sformatf("cycle %0d: KEYS %0d, expected %0d", cycle, keys, model.keys_taken));
      if (found !== 32'(model.words_found)) fail($sformatf("cycle %0d: FOUND %0d, expected %0d", cycle, found, model.words_found));
      if (assigned !== 32'(model.words_assigned)) fail($sformatf("cycle %0d: ASSIGNED %0d, expected %0d", cycle, assigned, model.words_assigned));
      if (plain !== 32'(model.words_plain)) fail($sformatf("cycle %0d: PLAIN %0d, expected %0d", cycle, plain, model.words_plain));
      if (auto_plain[31:16] !== 0) fail($sformatf("cycle %0d: AUTO_PLAIN reserved bits %h", cycle, auto_plain));
      for (int c = 0; c < COLUMNS; c++) begin
        settle_return(c, cycle);
        if (auto_plain[c] && !column_switched(c)) begin
          if (possible_since[c] != NEVER) begin
            for (int s = 0; s < SLICES; s++) slice_switched[s][c] = 1;
            seen_out[c] = cycle;
            switches_seen++;
          end else begin
            fail($sformatf("cycle %0d: AUTO_PLAIN bit %0d set, estimate %0d never passed the limit", cycle, c, model.estimate[c]));
          end
        end else if (!auto_plain[c] && column_switched(c)) begin
          fail($sformatf("cycle %0d: AUTO_PLAIN bit %0d clear after the column was switched", cycle, c));
        end else if (!auto_plain[c] && cycle > deadline[c]) begin
          fail($sformatf("cycle %0d: AUTO_PLAIN bit %0d clear, estimate %0d passed the limit before cycle %0d", cycle, c, model.estimate[c], deadline[c] - switch_delay));
        end
      end
    endfunction

    function void check_estimate(int column, logic [31:0] seen, int cycle);
      if (seen !== 32'(model.estimate[column])) begin
        fail($sformatf("cycle %0d: ESTIMATE[%0d] %0d, expected %0d", cycle, column, seen, model.estimate[column]));
      end
    endfunction
  endclass

endpackage
