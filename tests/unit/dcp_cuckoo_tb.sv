// Cuckoo table unit testbench
module dcp_cuckoo_tb;
  import dcp_pkg::*;

  localparam int RANDOM_CYCLES = 12000;
  localparam int CROWDED_POOL = 40;
  localparam int CROWDED_CYCLES = 3000;
  localparam int KICK_COUNT_BITS = $clog2(MAX_KICKS + 1);
  localparam int SCAN_CYCLES = 8;

  logic                       clock = 1'b0;
  logic                       reset;
  logic                       scan_en;
  logic                       clear;
  logic                       lookup_valid;
  logic [TAG_BITS-1:0]        lookup_tag;
  logic [7:0]                 lookup_index0;
  logic [7:0]                 lookup_index1;
  logic                       lookup_hit;
  logic [LOCAL_CODE_BITS-1:0] lookup_code;
  logic                       insert_valid;
  logic [TAG_BITS-1:0]        insert_tag;
  logic [LOCAL_CODE_BITS-1:0] insert_code;
  logic [7:0]                 insert_index0;
  logic [7:0]                 insert_index1;
  logic [4:0]                 queue_free;
  logic                       table_full;

  dcp_cuckoo dut (.*);

  always #1 clock = ~clock;

  // Reference model
  logic [LOCAL_CODE_BITS-1:0] model [logic [TAG_BITS-1:0]];
  logic [TAG_BITS-1:0]        known [$];
  logic [TAG_BITS-1:0]        retired [$];
  logic [TAG_BITS-1:0]        crowded [$];

  // Pipeline records
  logic                stage2_valid;
  logic [TAG_BITS-1:0] stage2_tag;
  logic                stage2_fresh;
  logic                pending_valid;
  logic [TAG_BITS-1:0] pending_tag;

  // Counters
  int errors;
  int lookups;
  int misses;
  int inserts;
  int plain_misses;
  int hits_way0;
  int hits_way1;
  int hits_queue;
  int hits_stash;
  int hits_engine;
  int kicks;
  int stash_moves;
  int engine_stalls;
  int queue_peak;
  int full_events;
  int retired_checks;

  // Memory clock gates, indexed by way * 2 + bank
  logic [3:0] bank_gated_clock;
  logic [3:0] bank_gate_enable;
  logic [3:0] bank_gate_open;
  logic [3:0] bank_clocked;
  bit         gate_checks;
  int         gate_cycles;
  int         gated_edges [4];
  int         scan_edges;

  // Engine entries
  int entry_swaps;
  int stash_checks;
  int kick_checks;

  function automatic logic [TAG_BITS-1:0] random_tag();
    return {$urandom(), $urandom()};
  endfunction

  function automatic int table_population();
    int count;
    count = 0;
    for (int way = 0; way < 2; way++) begin
      for (int index = 0; index < 256; index++) begin
        count += int'(dut.slot_valid[way][index]);
      end
    end
    for (int entry = 0; entry < STASH_DEPTH; entry++) begin
      count += int'(dut.u_stash.entry_valid[entry]);
    end
    count += EVICT_QUEUE_DEPTH - int'(queue_free);
    count += int'(dut.u_engine.state != dut.u_engine.STATE_IDLE);
    return count;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= 10) begin
      $fatal(1, "stopping after 10 errors");
    end
  endtask

  task automatic flush_pipeline();
    stage2_valid = 1'b0;
    stage2_fresh = 1'b0;
    pending_valid = 1'b0;
  endtask

  // Check the lookup that is in I2 now
  task automatic check_result(output logic insert_next);
    logic expected;
    insert_next = 1'b0;
    if ($isunknown({lookup_hit, queue_free, table_full}) || (lookup_hit && $isunknown(lookup_code))) begin
      fail("unknown value on an output");
    end
    if (!stage2_valid) begin
      if (lookup_hit) begin
        fail("hit without a lookup");
      end
      return;
    end
    lookups++;
    expected = model.exists(stage2_tag);
    if (lookup_hit != expected) begin
      fail($sformatf("tag %h: hit %0b, expected %0b", stage2_tag, lookup_hit, expected));
    end else if (expected && lookup_code != model[stage2_tag]) begin
      fail($sformatf("tag %h: code %0d, expected %0d", stage2_tag, lookup_code, model[stage2_tag]));
    end
    if (lookup_hit) begin
      hits_way0 += int'(dut.way_match[0]);
      hits_way1 += int'(dut.way_match[1]);
      hits_queue += int'(dut.queue_hit);
      hits_stash += int'(dut.stash_hit);
      hits_engine += int'(dut.engine_hit);
    end else begin
      misses++;
    end
    insert_next = stage2_fresh && !lookup_hit;
  endtask

  // Count engine activity
  always @(posedge clock) begin
    if (!reset) begin
      kicks += int'(dut.u_engine.swap);
      stash_moves += int'(dut.u_engine.stash_push);
      engine_stalls += int'((dut.u_engine.state == dut.u_engine.STATE_PLACE || dut.u_engine.state == dut.u_engine.STATE_SWAP) && !dut.u_engine.bank_free && !table_full);
      if (EVICT_QUEUE_DEPTH - int'(queue_free) > queue_peak) begin
        queue_peak = EVICT_QUEUE_DEPTH - int'(queue_free);
      end
    end
  end

  // Check the memory clock gates
  // Each gate latches its enable while the clock is low, so the enable that
  // lets an edge through is the one just before that edge: $sampled gives it.
  assign bank_gated_clock = {dut.u_way1_bank1.gated_clock, dut.u_way1_bank0.gated_clock,
                             dut.u_way0_bank1.gated_clock, dut.u_way0_bank0.gated_clock};
  assign bank_gate_enable = {dut.u_way1_bank1.clock_enable, dut.u_way1_bank0.clock_enable,
                             dut.u_way0_bank1.clock_enable, dut.u_way0_bank0.clock_enable};

  for (genvar memory = 0; memory < 4; memory++) begin : gen_gate_check
    always @(posedge bank_gated_clock[memory]) begin
      bank_clocked[memory] = 1'b1;
      if (gate_checks) begin
        gated_edges[memory]++;
        if ($sampled(bank_gate_enable[memory]) !== 1'b1 && $sampled(scan_en) !== 1'b1) begin
          fail($sformatf("way %0d bank %0d: gated clock rose with its enable and scan_en low", memory / 2, memory % 2));
        end
      end
    end
  end

  always @(posedge clock) begin
    bank_gate_open = $sampled(bank_gate_enable) | {4{$sampled(scan_en)}};
  end

  // Check at the falling edge that every open gate let the rising edge through
  always @(negedge clock) begin
    if (gate_checks) begin
      gate_cycles++;
      for (int memory = 0; memory < 4; memory++) begin
        if (bank_gate_open[memory] === 1'b1 && !bank_clocked[memory]) begin
          fail($sformatf("way %0d bank %0d: no gated clock edge with its enable high", memory / 2, memory % 2));
        end
      end
    end
    bank_clocked = '0;
  end

  // Count the swaps of each engine entry
  // An entry goes to the stash after exactly MAX_KICKS swaps, and the engine's
  // kick count must follow the swaps one by one.
  always @(posedge clock) begin
    if ($sampled(reset) || $sampled(clear)) begin
      entry_swaps = 0;
    end else begin
      if ($sampled(dut.stash_push)) begin
        stash_checks++;
        if (entry_swaps != MAX_KICKS) begin
          fail($sformatf("entry %h moved to the stash after %0d swaps, expected %0d", $sampled(dut.u_engine.entry_tag), entry_swaps, MAX_KICKS));
        end
      end
      if ($sampled(dut.pop)) begin
        entry_swaps = 0;
      end else if ($sampled(dut.u_engine.swap)) begin
        entry_swaps++;
      end
    end
  end

  // Compare the kick count with the swaps
  always @(negedge clock) begin
    if (!reset && dut.u_engine.state != dut.u_engine.STATE_IDLE) begin
      kick_checks++;
      if (dut.u_engine.entry_kicks !== KICK_COUNT_BITS'(entry_swaps)) begin
        fail($sformatf("entry %h: kick count %0d after %0d swaps", dut.u_engine.entry_tag, dut.u_engine.entry_kicks, entry_swaps));
      end
    end
  end

  // Present a lookup in I1
  task automatic drive_lookup(input logic valid, input logic [TAG_BITS-1:0] tag, input logic fresh);
    logic [63:0] hash;
    hash = hash_h2(tag);
    lookup_valid = valid;
    lookup_tag = tag;
    lookup_index0 = hash[7:0];
    lookup_index1 = hash[15:8];
    stage2_valid = valid;
    stage2_tag = tag;
    stage2_fresh = valid && fresh;
  endtask

  // Run one cycle of traffic
  // A fresh key is issued only when the queue has room for it and for every insert already in flight.
  task automatic step(input int idle_percent, input int known_percent, input bit use_crowded);
    logic                       insert_next;
    int                         room;
    int                         choice;
    logic [TAG_BITS-1:0]        tag;
    logic [63:0]                hash;
    bit                         fresh;
    bit                         issue;

    @(negedge clock);

    // Check the population
    if (table_population() != model.num()) begin
      fail($sformatf("population %0d, model %0d", table_population(), model.num()));
    end

    check_result(insert_next);

    // Drive the insert in I3
    insert_valid = 1'b0;
    if (pending_valid && !table_full) begin
      insert_valid = 1'b1;
      insert_tag = pending_tag;
      insert_code = LOCAL_CODE_BITS'($urandom());
      hash = hash_h2(pending_tag);
      insert_index0 = hash[7:0];
      insert_index1 = hash[15:8];
      model[pending_tag] = insert_code;
      known.push_back(pending_tag);
      inserts++;
    end else if (pending_valid) begin
      plain_misses++;
    end
    pending_valid = insert_next;
    pending_tag = stage2_tag;

    // Choose the lookup in I1
    room = int'(queue_free) - int'(insert_valid) - int'(pending_valid);
    choice = $urandom_range(99);
    issue = choice >= idle_percent;
    fresh = choice >= idle_percent + known_percent || known.size() == 0;
    if (fresh && room < 1 && !table_full) begin
      fresh = 1'b0;
      issue = known.size() != 0;
    end
    if (fresh && use_crowded) begin
      if (crowded.size() == 0) begin
        issue = 1'b0;
      end else begin
        tag = crowded.pop_front();
      end
    end else if (fresh) begin
      tag = random_tag();
    end else if (known.size() != 0 && $urandom_range(1) == 0) begin
      tag = known[known.size() - 1 - $urandom_range(known.size() < 8 ? known.size() - 1 : 7)];
    end else if (known.size() != 0) begin
      tag = known[$urandom_range(known.size() - 1)];
    end else begin
      issue = 1'b0;
    end

    drive_lookup(issue, tag, fresh);
  endtask

  // Stop traffic and let the pipeline empty
  task automatic drain();
    repeat (3) begin
      step(100, 0, 1'b0);
    end
  endtask

  task automatic clear_table();
    drain();
    @(negedge clock);
    clear = 1'b1;
    @(negedge clock);
    clear = 1'b0;
    foreach (model[tag]) begin
      retired.push_back(tag);
    end
    model.delete();
    known.delete();
  endtask

  // Look up every key the model holds
  task automatic sweep();
    logic [TAG_BITS-1:0] every [$];
    foreach (model[tag]) begin
      every.push_back(tag);
    end
    foreach (every[index]) begin
      @(negedge clock);
      check_result_only();
      drive_lookup(1'b1, every[index], 1'b0);
    end
    @(negedge clock);
    check_result_only();
    drive_lookup(1'b0, '0, 1'b0);
  endtask

  task automatic check_result_only();
    logic insert_next;
    check_result(insert_next);
  endtask

  task automatic report_checks();
    $display("  checked %0d gated clock edges in %0d cycles, %0d stash moves", gated_edges.sum(), gate_cycles, stash_checks);
  endtask

  // Find keys that all land on a few slots
  task automatic build_crowded_pool();
    logic [TAG_BITS-1:0] tag;
    logic [63:0]         hash;
    crowded.delete();
    while (crowded.size() < CROWDED_POOL) begin
      tag = random_tag();
      hash = hash_h2(tag);
      if (hash[7:2] == 6'h15 && hash[15:10] == 6'h2a) begin
        crowded.push_back(tag);
      end
    end
  endtask

  initial begin
    reset = 1'b1;
    scan_en = 1'b0;
    clear = 1'b0;
    lookup_valid = 1'b0;
    insert_valid = 1'b0;
    lookup_tag = '0;
    lookup_index0 = '0;
    lookup_index1 = '0;
    insert_tag = '0;
    insert_code = '0;
    insert_index0 = '0;
    insert_index1 = '0;
    flush_pipeline();
    repeat (4) @(negedge clock);
    reset = 1'b0;
    gate_checks = 1'b1;

    // Fill the table with random keys
    $display("phase 1: random keys, queue depth %0d", EVICT_QUEUE_DEPTH);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      step(cycle % 1000 < 200 ? 60 : 10, 40, 1'b0);
      if (cycle % 2000 == 0) begin
        $display("  cycle %0d: %0d entries, %0d kicks, queue_free %0d, table_full %0b", cycle, model.num(), kicks, queue_free, table_full);
      end
    end
    if (table_full) begin
      full_events++;
    end
    $display("  table full at %0d entries, %0d of them in the ways, stash moves %0d", model.num(), int'($countones(dut.slot_valid)), stash_moves);
    drain();
    $display("phase 1: sweep of %0d keys", model.num());
    sweep();
    report_checks();

    // Clear, then look up old keys
    $display("phase 2: clear");
    clear_table();
    if (table_full || queue_free != 5'(EVICT_QUEUE_DEPTH)) begin
      fail("clear left the table full or the queue busy");
    end
    for (int index = 0; index < 300 && index < retired.size(); index++) begin
      @(negedge clock);
      check_result_only();
      drive_lookup(1'b1, retired[index], 1'b0);
      retired_checks++;
    end
    drain();

    // Fill the stash with crowded keys
    $display("phase 3: crowded keys on 8 slots");
    build_crowded_pool();
    for (int cycle = 0; cycle < CROWDED_CYCLES; cycle++) begin
      step(cycle % 500 < 100 ? 70 : 20, 50, 1'b1);
    end
    if (table_full) begin
      full_events++;
    end
    $display("  %0d entries, %0d in the stash, table_full %0b", model.num(), int'($countones(dut.u_stash.entry_valid)), table_full);
    if (!table_full) begin
      fail("crowded keys did not fill the table");
    end
    drain();
    sweep();
    report_checks();

    // Reset in mid-traffic
    $display("phase 4: reset in mid-traffic");
    clear_table();
    for (int cycle = 0; cycle < 300; cycle++) begin
      step(10, 40, 1'b0);
    end
    reset = 1'b1;
    lookup_valid = 1'b0;
    insert_valid = 1'b0;
    flush_pipeline();
    model.delete();
    known.delete();
    repeat (2) @(negedge clock);
    reset = 1'b0;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      step(30, 40, 1'b0);
    end
    drain();
    sweep();
    report_checks();

    // Hold the reset with scan_en high, which opens every gate
    $display("phase 5: scan_en high for %0d cycles in reset", SCAN_CYCLES);
    reset = 1'b1;
    scan_en = 1'b1;
    scan_edges = gated_edges.sum();
    repeat (SCAN_CYCLES) @(negedge clock);
    scan_edges = gated_edges.sum() - scan_edges;
    scan_en = 1'b0;
    @(negedge clock);
    $display("  %0d gated clock edges", scan_edges);
    if (scan_edges != 4 * SCAN_CYCLES) begin
      fail($sformatf("%0d gated clock edges with scan_en high, expected %0d", scan_edges, 4 * SCAN_CYCLES));
    end

    $display("lookups %0d, misses %0d, inserts %0d, plain after full %0d", lookups, misses, inserts, plain_misses);
    $display("hits: way 0 %0d, way 1 %0d, queue %0d, stash %0d, engine %0d", hits_way0, hits_way1, hits_queue, hits_stash, hits_engine);
    $display("kicks %0d, stash moves %0d, engine stalls on a lookup bank %0d, queue peak %0d, table full %0d times, retired keys checked %0d", kicks, stash_moves, engine_stalls, queue_peak, full_events, retired_checks);
    $display("clock gates: %0d cycles checked, gated edges way 0 bank 0 %0d, way 0 bank 1 %0d, way 1 bank 0 %0d, way 1 bank 1 %0d",
             gate_cycles, gated_edges[0], gated_edges[1], gated_edges[2], gated_edges[3]);
    $display("kick counts: %0d engine cycles checked, %0d stash moves after %0d swaps each", kick_checks, stash_checks, MAX_KICKS);
    if (gate_cycles == 0 || gated_edges[0] == 0 || gated_edges[1] == 0 || gated_edges[2] == 0 || gated_edges[3] == 0 || stash_checks != stash_moves || stash_checks == 0 || kick_checks == 0) begin
      fail("a clock gate or kick check saw nothing to check");
    end
    if (errors != 0 || hits_way1 == 0 || hits_queue == 0 || hits_stash == 0 || hits_engine == 0 || kicks == 0 || engine_stalls == 0 || full_events != 2) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
