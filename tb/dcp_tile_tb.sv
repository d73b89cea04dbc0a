// Tile testbench
`timescale 1ns / 1ps

module dcp_tile_tb;

  import dcp_reference_pkg::*;

  localparam int CLEAR_GAP = 120;
  localparam int READY_AFTER_RESET = 400;
  localparam int HANG_CYCLES = 4000;
  localparam int QUIET_CYCLES = 230;
  localparam real DRIVE_DELAY = 0.1;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] LIMIT = 12'h008;
  localparam logic [11:0] FORCE_PLAIN = 12'h00C;
  localparam logic [11:0] AUTO_PLAIN = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] KEYS = 12'h018;
  localparam logic [11:0] FOUND = 12'h01C;
  localparam logic [11:0] ASSIGNED = 12'h020;
  localparam logic [11:0] PLAIN = 12'h024;
  localparam logic [11:0] ESTIMATE = 12'h040;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  // clocks and resets
  real core_period = 0.937;
  real fabric_period = 2.5;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // key, code and pass-through links
  logic key_valid = 1'b0;
  logic key_ready;
  logic [511:0] key_data = '0;
  logic code_valid;
  logic code_ready = 1'b0;
  logic [511:0] code_data;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = 3'b000;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // scan held off
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  dcp_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_data(code_data),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name = "workload";
  int seed = 1;
  int max_cycles = 60000;
  int config_cycles = 230;
  tile_scoreboard board;
  random_stream traffic_random;
  random_stream pt_random;
  random_stream ready_random;
  key_solver solver;

  int core_cycle = 0;
  int fabric_cycle = 0;
  bit armed = 1'b0;
  bit finished = 1'b0;

  // key offers
  logic [511:0] offer_data [$];
  logic [1:0] offer_class [$];
  bit offer_enable = 1'b0;

  // code_ready control
  typedef enum int {READY_HIGH, READY_STALLS, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_left = 0;
  int stall_min = 20;
  int stall_max = 300;
  int run_min = 5;
  int run_max = 120;
  int ready_percent = 70;

  // core reset tracking
  int reset_low_edges = 0;
  int reset_release_cycle = -1;
  bit ready_awaited = 1'b0;
  int ready_low_run = 0;
  int clears_pending = 0;
  int clears_done = 0;
  int last_clear_write = -1;
  int stuck_cycles = 0;
  int longest_gap = 0;

  // fabric reset tracking
  int fabric_low_edges = 0;

  // pass-through history
  logic pt_valid_history [2];
  logic [511:0] pt_data_history [2];
  logic [511:0] pt_expected = '0;
  bit pt_expected_known = 1'b0;
  int pt_edges = 0;
  int pt_beats = 0;

  // register values as written
  int reg_threshold = 2;
  logic [15:0] reg_force_plain = '0;
  int reg_limit = 3072;

  // estimates read by the last status check
  int last_estimate [COLUMNS];

  initial begin
    pt_valid_history[0] = 1'b0;
    pt_valid_history[1] = 1'b0;
    pt_data_history[0] = '0;
    pt_data_history[1] = '0;
  end

  // clock generation
  initial begin : core_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(0.2);
    forever begin
      core_clk = 1'b1;
      #(high_ps / 1000.0);
      core_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin : fabric_clock
    #(0.7);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  // core domain: links, resets, pass-through and watchdog
  always @(posedge core_clk) begin
    bit key_taken;
    bit code_taken;
    int now;
    key_taken = key_valid && key_ready;
    code_taken = code_valid && code_ready;
    now = core_cycle;
    core_cycle <= core_cycle + 1;

    // check pass-through
    pt_edges++;
    if (pt_edges >= 3) begin
      if (pt_valid_history[1]) begin
        pt_expected = pt_data_history[1];
        pt_expected_known = 1'b1;
        pt_beats++;
      end
      if (pt_out_valid !== pt_valid_history[1]) begin
        board.fail($sformatf("cycle %0d: pt_out_valid %b, pt_in_valid two cycles earlier was %b", now, pt_out_valid, pt_valid_history[1]));
      end else if (pt_expected_known && pt_out_data !== pt_expected) begin
        board.fail($sformatf("cycle %0d: pt_out_data differs from the beat two cycles earlier", now));
      end
    end
    pt_valid_history[1] = pt_valid_history[0];
    pt_data_history[1] = pt_data_history[0];
    pt_valid_history[0] = pt_in_valid;
    pt_data_history[0] = pt_in_data;

    // follow core reset
    if (!core_rst_n) begin
      reset_low_edges++;
      if (armed && reset_low_edges == 4) begin
        board.clear_tables(now, "reset");
        board.config_exact(reg_threshold, reg_force_plain, reg_limit, now);
        clears_pending = 0;
        offer_data.delete();
        offer_class.delete();
      end
      if (armed && reset_low_edges >= 4 && (key_ready !== 1'b0 || code_valid !== 1'b0)) begin
        board.fail($sformatf("cycle %0d: key_ready %b code_valid %b during core reset", now, key_ready, code_valid));
      end
      key_taken = 1'b0;
      code_taken = armed && code_taken && reset_low_edges < 4;
    end else if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      reset_release_cycle = now;
      ready_awaited = 1'b1;
    end

    // key_ready after reset
    if (ready_awaited && core_rst_n) begin
      if (key_ready === 1'b1) begin
        if (armed && now - reset_release_cycle < 100) board.fail($sformatf("cycle %0d: key_ready %0d cycles after core reset, before zeroing", now, now - reset_release_cycle));
        ready_awaited = 1'b0;
      end else if (now - reset_release_cycle > READY_AFTER_RESET) begin
        board.fail($sformatf("cycle %0d: key_ready still low %0d cycles after core reset", now, now - reset_release_cycle));
        ready_awaited = 1'b0;
      end
    end

    // find the end of a clear from the long key_ready gap
    if (core_rst_n && key_ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run > longest_gap) longest_gap = ready_low_run;
    end else begin
      if (ready_low_run >= CLEAR_GAP && clears_pending > 0 && armed) begin
        board.clear_tables(now, "clear");
        clears_pending = 0;
        clears_done++;
      end
      ready_low_run = 0;
    end

    // code link
    if (armed && code_taken) begin
      board.answer(code_data, now);
      stuck_cycles = 0;
    end else if (board.pending.size() > 0 && code_ready) begin
      stuck_cycles++;
      if (stuck_cycles == HANG_CYCLES) begin
        board.fail($sformatf("cycle %0d: no code beat for %0d cycles with %0d beats outstanding", now, HANG_CYCLES, board.pending.size()));
        finish_run();
      end
    end

    // key link
    if (key_taken) begin
      if (armed) begin
        logic [1:0] beat_class;
        beat_class = offer_class.size() ? offer_class[0] : 2'b00;
        board.take(key_data, now, beat_class[0], beat_class[1]);
      end
      if (offer_data.size()) begin
        void'(offer_data.pop_front());
        void'(offer_class.pop_front());
      end
    end
    if (key_valid && !key_taken && core_rst_n && offer_data.size()) begin
      key_valid <= 1'b1;
    end else if (offer_enable && offer_data.size()) begin
      key_valid <= 1'b1;
      key_data <= offer_data[0];
    end else begin
      key_valid <= 1'b0;
    end

    // code_ready pattern
    case (ready_mode)
      READY_HIGH: code_ready <= 1'b1;
      READY_LOW: code_ready <= 1'b0;
      READY_RANDOM: code_ready <= ready_random.chance(ready_percent);
      READY_STALLS: begin
        if (ready_left <= 0) begin
          if (code_ready) ready_left = stall_min + ready_random.below(stall_max - stall_min + 1);
          else ready_left = run_min + ready_random.below(run_max - run_min + 1);
          code_ready <= !code_ready;
        end else begin
          ready_left--;
        end
      end
    endcase

    // drive pass-through traffic
    begin
      logic [511:0] data;
      for (int i = 0; i < 8; i++) data[64 * i +: 64] = pt_random.next();
      pt_in_valid <= pt_random.chance(60);
      pt_in_data <= data;
    end

    if (now >= max_cycles) begin
      board.fail($sformatf("cycle %0d: watchdog, test %s did not finish", now, test_name));
      finish_run();
    end
  end

  // fabric domain: slave idle during reset
  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (!fabric_rst_n) begin
      fabric_low_edges++;
      if (armed && fabric_low_edges >= 3 && ahb_hreadyout !== 1'b1) begin
        board.fail($sformatf("fabric cycle %0d: ahb_hreadyout %b during fabric reset", fabric_cycle, ahb_hreadyout));
      end
    end else begin
      fabric_low_edges = 0;
    end
  end

  // AHB-Lite master
  class ahb_item;
    bit write;
    logic [11:0] address;
    logic [2:0] size = 3'b010;
    logic [1:0] trans = NONSEQ;
    logic [2:0] burst = 3'b000;
    bit select = 1'b1;
    logic [31:0] wdata;
    bit cancel_on_error = 1'b0;
    bit done = 1'b0;
    bit cancelled = 1'b0;
    bit error = 1'b0;
    bit error_first = 1'b0;
    logic [31:0] rdata;
    int waits = 0;
    int done_cycle = 0;
  endclass

  function automatic ahb_item ahb_make(bit write, logic [11:0] address, logic [31:0] wdata = '0);
    ahb_item item = new();
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    return item;
  endfunction

  // Tasks of the main process drive the design a little after the edge, because
  // the simulator lets a non-blocking assignment there race with the design's flops.
  task automatic ahb_present(ahb_item item);
    ahb_hsel = item.select;
    ahb_htrans = item.trans;
    ahb_haddr = item.address;
    ahb_hwrite = item.write;
    ahb_hsize = item.size;
    ahb_hburst = item.burst;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // A list of transfers for the master process
  class ahb_batch;
    ahb_item items [$];
    bit start_now;
    bit finished = 1'b0;
  endclass

  ahb_batch ahb_requests [$];
  event ahb_requested;
  event ahb_finished;

  // Hand the transfers to the master process and wait for them. One process drives the bus, so that
  // its loop is built once and not at every call.
  task automatic ahb_run(ahb_item items [$], bit start_now = 1'b0);
    ahb_batch batch = new();
    batch.items = items;
    batch.start_now = start_now;
    ahb_requests.push_back(batch);
    ->ahb_requested;
    while (!batch.finished) @(ahb_finished);
  endtask

  initial begin : ahb_master
    forever begin
      ahb_batch batch;
      while (ahb_requests.size() == 0) @(ahb_requested);
      batch = ahb_requests[0];
      ahb_drive(batch.items, batch.start_now);
      void'(ahb_requests.pop_front());
      batch.finished = 1'b1;
      ->ahb_finished;
    end
  end

  // run transfers back to back, each address phase in the previous data phase
  task automatic ahb_drive(ahb_item items [$], bit start_now);
    int next = 0;
    ahb_item address_item = null;
    ahb_item data_item = null;
    if (!start_now) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end
    ahb_present(items[0]);
    address_item = items[0];
    next = 1;
    while (address_item != null || data_item != null) begin
      bit ready;
      bit response;
      logic [31:0] read_data;
      @(posedge fabric_clk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      #(DRIVE_DELAY);
      if (data_item != null) begin
        if (ready !== 1'b1) begin
          data_item.waits++;
          if (response === 1'b1) begin
            data_item.error_first = 1'b1;
            if (address_item != null && address_item.cancel_on_error) begin
              address_item.cancelled = 1'b1;
              address_item = null;
              while (next < items.size()) begin
                items[next].cancelled = 1'b1;
                next++;
              end
              ahb_idle();
            end
          end
          if (data_item.waits > 64) begin
            board.fail($sformatf("AHB transfer to %h stalled for 64 cycles", data_item.address));
            data_item = null;
            address_item = null;
            ahb_idle();
          end
          continue;
        end
        data_item.done = 1'b1;
        data_item.error = (response === 1'b1);
        data_item.rdata = read_data;
        data_item.done_cycle = core_cycle;
        data_item = null;
      end
      if (address_item != null && ready === 1'b1) begin
        if (address_item.select && address_item.trans[1]) begin
          data_item = address_item;
          ahb_hwdata = address_item.wdata;
        end else begin
          address_item.done = 1'b1;
          address_item.done_cycle = core_cycle;
        end
        address_item = null;
      end
      if (address_item == null) begin
        if (next < items.size()) begin
          ahb_present(items[next]);
          address_item = items[next];
          next++;
        end else begin
          ahb_idle();
        end
      end
    end
    foreach (items[i]) begin
      if (items[i].done && !items[i].cancelled && items[i].select && items[i].trans[1] && items[i].write && !items[i].error) begin
        note_write(items[i].address, items[i].wdata, items[i].done_cycle);
      end
    end
  endtask

  // follow what a completed write does to the core
  function automatic void note_write(logic [11:0] address, logic [31:0] value, int cycle);
    case (address)
      CONTROL: if (value[0]) begin
        clears_pending++;
        last_clear_write = cycle;
      end
      THRESHOLD: begin
        reg_threshold = int'(value[3:0]);
        board.config_change(reg_threshold, reg_force_plain, reg_limit, cycle, cycle);
      end
      LIMIT: begin
        reg_limit = int'(value[19:0]);
        board.config_change(reg_threshold, reg_force_plain, reg_limit, cycle, cycle);
      end
      FORCE_PLAIN: begin
        reg_force_plain = value[15:0];
        board.config_change(reg_threshold, reg_force_plain, reg_limit, cycle, cycle);
      end
      AUTO_PLAIN: if (value[15:0] != 0) board.auto_plain_return(value[15:0], cycle);
      default: ;
    endcase
  endfunction

  task automatic ahb_single(ahb_item item, bit start_now = 1'b0);
    ahb_item items [$];
    items.push_back(item);
    ahb_run(items, start_now);
  endtask

  // OKAY with no wait states
  function automatic void expect_okay(ahb_item item, string what);
    if (!item.done || item.error || item.waits != 0) begin
      board.fail($sformatf("AHB %s %h: done %b error %b waits %0d, expected OKAY without wait states", what, item.address, item.done, item.error, item.waits));
    end
  endfunction

  // two-cycle ERROR
  function automatic void expect_error(ahb_item item, string what);
    if (!item.done || !item.error || !item.error_first || item.waits != 1) begin
      board.fail($sformatf("AHB %s %h: done %b error %b first cycle %b waits %0d, expected the two-cycle ERROR", what, item.address, item.done, item.error, item.error_first, item.waits));
    end
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    ahb_item item = ahb_make(1'b1, address, value);
    ahb_single(item);
    expect_okay(item, "write");

    // read back a configuration register at once
    if (address == THRESHOLD || address == LIMIT || address == FORCE_PLAIN) begin
      logic [31:0] mask = (address == THRESHOLD) ? 32'hF : (address == LIMIT) ? 32'hF_FFFF : 32'hFFFF;
      logic [31:0] seen;
      reg_read(address, seen);
      if (seen !== (value & mask)) board.fail($sformatf("register %h reads %h just after a write of %h", address, seen, value));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    ahb_item item = ahb_make(1'b0, address);
    ahb_single(item);
    expect_okay(item, "read");
    value = item.rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) board.fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // waiting
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic fabric_wait(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  task automatic wait_key_ready();
    int waited = 0;
    while (key_ready !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (key_ready !== 1'b1) board.fail($sformatf("cycle %0d: key_ready did not rise", core_cycle));
  endtask

  // every offered beat taken and answered
  task automatic drain();
    int waited = 0;
    while ((offer_data.size() || board.pending.size()) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (offer_data.size() || board.pending.size()) begin
      board.fail($sformatf("cycle %0d: %0d beats not taken and %0d unanswered after 20000 cycles", core_cycle, offer_data.size(), board.pending.size()));
    end
  endtask

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("bench: %0d key beats, %0d answered, %0d words checked, %0d pass-through beats, %0d clears, %0d switches, %0d full tables",
             board.beats_taken, board.beats_answered, board.words_checked, pt_beats, clears_done, board.switches_seen, board.fills_seen);
    if (board.errors) $display("BENCH FAIL %0d errors in test %s", board.errors, test_name);
    else $display("BENCH PASS");
    $finish;
  endfunction

  // offers
  function automatic void offer(logic [511:0] data, logic [1:0] beat_class = 2'b00);
    offer_data.push_back(data);
    offer_class.push_back(beat_class);
  endfunction

  function automatic logic [51:0] random_tag(int column = -1);
    logic [63:0] draw = traffic_random.next();
    logic [3:0] chosen = (column < 0) ? draw[59:56] : 4'(column);
    return {chosen, draw[47:0]};
  endfunction

  function automatic logic [51:0] tag_in_slice(int slice, int column);
    logic [51:0] tag;
    do tag = random_tag(column); while (slice_of(tag) != slice);
    return tag;
  endfunction

  function automatic logic [63:0] word_of(logic [51:0] tag);
    logic [63:0] draw = traffic_random.next();
    return {1'b1, draw[10:0], tag};
  endfunction

  function automatic logic [63:0] empty_word();
    logic [63:0] draw = traffic_random.next();
    return {1'b0, draw[62:0]};
  endfunction

  // beats drawn from a key pool, with some empty lanes and fresh keys
  function automatic void offer_pool_beats(ref logic [51:0] pool [$], input int beats, input int empty_percent, input int fresh_percent);
    for (int b = 0; b < beats; b++) begin
      logic [511:0] data;
      for (int lane = 0; lane < LANES; lane++) begin
        if (traffic_random.chance(empty_percent)) data[64 * lane +: 64] = empty_word();
        else if (traffic_random.chance(fresh_percent)) data[64 * lane +: 64] = word_of(random_tag());
        else data[64 * lane +: 64] = word_of(pool[traffic_random.below(pool.size())]);
      end
      offer(data);
    end
  endfunction

  function automatic void make_pool(ref logic [51:0] pool [$], input int size, input int first_column, input int columns);
    pool.delete();
    for (int i = 0; i < size; i++) pool.push_back(random_tag(first_column + traffic_random.below(columns)));
  endfunction

  // The estimates may trail the sketches by up to the switching time, so poll them until then.
  task automatic estimate_check(string label, int since);
    ahb_item items [$];
    bit match;
    do begin
      items.delete();
      for (int c = 0; c < COLUMNS; c++) items.push_back(ahb_make(1'b0, ESTIMATE + 12'(4 * c)));
      ahb_run(items);
      match = 1'b1;
      foreach (items[c]) if (items[c].rdata !== 32'(board.model.estimate[c])) match = 1'b0;
      if (!match && core_cycle - since <= board.switch_delay + config_cycles) core_wait(256);
      else break;
    end while (1);
    foreach (items[c]) begin
      expect_okay(items[c], "estimate read");
      board.check_estimate(c, items[c].rdata, core_cycle);
      last_estimate[c] = int'(items[c].rdata);
    end
    if (match && core_cycle - since > QUIET_CYCLES + 64) $display("bench: %s estimates settled %0d cycles after traffic", label, core_cycle - since);
  endtask

  // status copies against the model, after traffic has stopped
  task automatic quiet_check(string label, bit with_estimates = 1'b1);
    ahb_item items [$];
    logic [11:0] addresses [$];
    logic [31:0] expected_config [logic [11:0]];
    int drained_cycle;
    drain();
    drained_cycle = core_cycle;
    core_wait(QUIET_CYCLES);
    addresses = '{STATUS, KEYS, FOUND, ASSIGNED, PLAIN, AUTO_PLAIN, CONTROL, THRESHOLD, LIMIT, FORCE_PLAIN};
    foreach (addresses[i]) items.push_back(ahb_make(1'b0, addresses[i]));
    ahb_run(items);
    foreach (items[i]) expect_okay(items[i], "read");
    board.check_status(items[0].rdata, items[1].rdata, items[2].rdata, items[3].rdata, items[4].rdata, items[5].rdata, core_cycle);
    expected_config[CONTROL] = 32'h0;
    expected_config[THRESHOLD] = 32'(reg_threshold);
    expected_config[LIMIT] = 32'(reg_limit);
    expected_config[FORCE_PLAIN] = 32'(reg_force_plain);
    for (int i = 6; i < 10; i++) begin
      if (items[i].rdata !== expected_config[addresses[i]]) board.fail($sformatf("%s: register %h reads %h, expected %h", label, addresses[i], items[i].rdata, expected_config[addresses[i]]));
    end
    if (with_estimates) estimate_check(label, drained_cycle);
    $display("bench: %s checked at cycle %0d, %0d beats, %0d errors", label, core_cycle, board.beats_answered, board.errors);
  endtask

  // resets
  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    int settle;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    settle = core_cycle + $rtoi((cycles + 3) * fabric_period / core_period) + 2;
    reg_threshold = 2;
    reg_limit = 3072;
    reg_force_plain = '0;
    board.config_change(reg_threshold, reg_force_plain, reg_limit, core_cycle, settle);
    repeat (cycles) @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(16);
      fabric_reset(8);
    join
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fabric_wait(10);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    core_wait(2);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    armed = 1'b1;
    reset_release_cycle = core_cycle;
    ready_awaited = 1'b1;
    board.config_exact(2, '0, 3072, core_cycle);
    wait_key_ready();
    $display("bench: key_ready at cycle %0d", core_cycle);
  endtask

  // sustained uniform traffic
  task automatic test_workload();
    logic [51:0] pool [$];
    int beats = 8000;
    int warm = 400;
    int start_cycle;
    int start_beats;
    real rate;
    void'($value$plusargs("beats=%d", beats));
    make_pool(pool, 1600, 0, 12);
    offer_pool_beats(pool, beats, 0, 5);
    while (board.beats_answered < warm) @(posedge core_clk);
    start_cycle = core_cycle;
    start_beats = board.beats_answered;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    while (offer_data.size() > 0) @(posedge core_clk);
    rate = 8.0 * real'(board.beats_answered - start_beats) / real'(core_cycle - start_cycle);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE keys_per_cycle %0.2f", rate);
    if (rate < 6.0) board.fail($sformatf("%0.2f keys per cycle over cycles %0d to %0d, below 6.0", rate, start_cycle, core_cycle));
    quiet_check("workload");
  endtask

  // isolated beats without and with contention
  task automatic test_latency();
    logic [51:0] pools [SLICES][$];
    for (int s = 0; s < SLICES; s++) for (int i = 0; i < 6; i++) pools[s].push_back(tag_in_slice(s, i % 4));

    // one key per slice, every queue empty
    for (int n = 0; n < 40; n++) begin
      logic [511:0] data;
      int order [SLICES];
      for (int s = 0; s < SLICES; s++) order[s] = s;
      order.shuffle();
      for (int lane = 0; lane < LANES; lane++) begin
        int slice = (order[lane] + n) % SLICES;
        if (n % 5 == 4 && lane % 3 != 0) data[64 * lane +: 64] = empty_word();
        else data[64 * lane +: 64] = word_of(pools[slice][traffic_random.below(pools[slice].size())]);
      end
      offer(data, 2'b01);
      drain();
      core_wait(8);
    end
    $display("bench: %0d cycles at most without contention", board.latency_uncontended);

    // several keys of one beat in one slice
    for (int crowd = 2; crowd <= LANES; crowd++) begin
      logic [511:0] data;
      int slice = crowd % SLICES;
      for (int lane = 0; lane < LANES; lane++) begin
        int target = (lane < crowd) ? slice : (slice + lane) % SLICES;
        data[64 * lane +: 64] = word_of(pools[target][traffic_random.below(pools[target].size())]);
      end
      offer(data, 2'b10);
      drain();
      core_wait(8);
    end
    $display("FIGURE key_to_code_cycles %0d", board.latency_uncontended);
    $display("FIGURE contention_cycles %0d", board.latency_contended);
    if (board.latency_uncontended > 14) board.fail($sformatf("key to code latency %0d cycles without contention, above 14", board.latency_uncontended));
    quiet_check("latency");
  endtask

  // long code_ready stops under full traffic
  task automatic test_stalls();
    logic [51:0] pool [$];

    // Fill each slice's eviction queue with new keys at full rate, each given a code at first sight, so that
    // its issue stops. Each key is found at its second sight.
    reg_write(THRESHOLD, 1);
    core_wait(config_cycles);
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [51:0] burst [$];
      for (int i = 0; i < 64; i++) burst.push_back(tag_in_slice(slice, i % 16));
      offer_tags(burst, 0, 64);
      offer_tags(burst, 0, 64);
    end
    quiet_check("insert stalls", 1'b0);
    reg_write(THRESHOLD, 2);
    core_wait(config_cycles);

    make_pool(pool, 800, 0, 16);
    ready_mode = READY_STALLS;
    stall_min = 20;
    stall_max = 300;
    run_min = 5;
    run_max = 120;
    offer_pool_beats(pool, 700, 10, 10);
    while (offer_data.size() > 0) @(posedge core_clk);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    offer_pool_beats(pool, 200, 10, 10);
    while (offer_data.size() > 0) @(posedge core_clk);
    ready_mode = READY_HIGH;
    quiet_check("stalls");
  endtask

  // resets alone, together, at minimum length and across transfers
  task automatic test_resets();
    logic [51:0] pool [$];
    logic [51:0] held [$];
    ahb_item items [$];
    make_pool(pool, 96, 0, 4);

    // threshold 6 across a core reset in mid-traffic
    reg_write(THRESHOLD, 6);
    core_wait(config_cycles);
    offer_pool_beats(pool, 150, 10, 5);
    core_wait(90);
    $display("bench: core reset at cycle %0d", core_cycle);
    fork
      core_reset(16);
      begin
        core_wait(8);
        offer_pool_beats(pool, 200, 10, 5);
      end
    join
    items.delete();
    items.push_back(ahb_make(1'b1, LIMIT, 32'd3000));
    items.push_back(ahb_make(1'b0, LIMIT));
    ahb_run(items);
    expect_okay(items[0], "write after core reset");
    expect_okay(items[1], "read after core reset");
    if (items[1].rdata !== 32'd3000) board.fail($sformatf("LIMIT reads %0d after core reset, expected 3000", items[1].rdata));
    wait_key_ready();
    quiet_check("core reset");

    // fabric reset alone in mid-traffic, with an access in its first cycle
    offer_pool_beats(pool, 300, 10, 5);
    core_wait(100);
    $display("bench: fabric reset at cycle %0d", core_cycle);
    fabric_reset(8);
    items.delete();
    items.push_back(ahb_make(1'b1, THRESHOLD, 32'd3));
    items.push_back(ahb_make(1'b0, THRESHOLD));
    ahb_run(items, 1'b1);
    if (!items[0].done || items[0].error || items[0].waits == 0) board.fail($sformatf("write in the first cycle after fabric reset: done %b error %b waits %0d", items[0].done, items[0].error, items[0].waits));
    if (!items[1].done || items[1].error || items[1].rdata !== 32'd3) board.fail($sformatf("read after fabric reset: done %b error %b data %h, expected 3", items[1].done, items[1].error, items[1].rdata));
    quiet_check("fabric reset", 1'b0);

    // both resets at their minimum lengths
    offer_pool_beats(pool, 200, 10, 5);
    core_wait(80);
    $display("bench: both resets at cycle %0d", core_cycle);
    fork
      core_reset(16);
      fabric_reset(8);
      begin
        core_wait(8);
        offer_pool_beats(pool, 100, 10, 5);
      end
    join
    items.delete();
    items.push_back(ahb_make(1'b1, FORCE_PLAIN, 32'h0000_8000));
    items.push_back(ahb_make(1'b0, THRESHOLD));
    ahb_run(items, 1'b1);
    if (!items[0].done || items[0].error) board.fail("write in the first cycle after both resets failed");
    if (!items[1].done || items[1].error || items[1].rdata !== 32'd2) board.fail($sformatf("THRESHOLD reads %h after both resets, expected 2", items[1].rdata));
    wait_key_ready();
    quiet_check("both resets");

    // saturate some keys, so that a torn command or threshold shows
    for (int i = 0; i < 16; i++) held.push_back(random_tag(i % 4));
    offer_pool_beats(held, 40, 0, 0);
    drain();

    // fabric reset in each cycle after a configuration write
    for (int offset = 0; offset < 12; offset++) begin
      offer_pool_beats(held, 50, 5, 40);
      core_wait(20);
      reg_write(THRESHOLD, 13);
      fabric_wait(offset);
      fabric_reset(8);
      items.delete();
      items.push_back(ahb_make(1'b0, THRESHOLD));
      ahb_run(items, 1'b1);
      if (!items[0].done || items[0].error || items[0].rdata !== 32'd2) board.fail($sformatf("THRESHOLD reads %h after fabric reset at offset %0d, expected 2", items[0].rdata, offset));
      core_wait(30);
    end
    quiet_check("fabric reset sweep", 1'b0);

    // core reset in each cycle after a configuration write
    for (int offset = 0; offset < 6; offset++) begin
      offer_pool_beats(held, 30, 5, 30);
      core_wait(20);
      reg_write(THRESHOLD, (offset % 2) ? 5 : 3);
      core_wait(3 * offset);
      fork
        core_reset(16);
        begin
          core_wait(8);
          offer_pool_beats(pool, 30, 5, 10);
        end
      join
      wait_key_ready();
    end
    quiet_check("core reset sweep");
  endtask

  task automatic wait_clear_done(string what);
    int waited = 0;
    while (clears_pending > 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (clears_pending > 0) board.fail($sformatf("%s: no end of clear seen on key_ready", what));
  endtask

  // software clear in traffic, with a slice stalled, and twice in a row
  task automatic test_clear();
    logic [51:0] pool [$];
    logic [51:0] crowd [$];
    logic [31:0] value;
    make_pool(pool, 400, 0, 8);

    // clear in mid-traffic
    offer_pool_beats(pool, 400, 5, 5);
    core_wait(150);
    reg_write(CONTROL, 1);
    reg_expect(CONTROL, 1, "CLEAR just written");
    wait_clear_done("clear in traffic");
    quiet_check("clear in traffic");

    // clear while beats for one slice are split over cycles
    for (int i = 0; i < 24; i++) crowd.push_back(tag_in_slice(2, i % 3));
    offer_pool_beats(pool, 60, 0, 0);
    offer_pool_beats(crowd, 60, 0, 0);
    core_wait(70);
    reg_write(CONTROL, 1);
    wait_clear_done("clear split");
    offer_pool_beats(crowd, 30, 0, 0);
    quiet_check("clear split");

    // clear with code_ready held low
    offer_pool_beats(pool, 300, 5, 5);
    core_wait(60);
    ready_mode = READY_LOW;
    core_wait(150);
    reg_write(CONTROL, 1);
    core_wait(300);
    reg_expect(CONTROL, 1, "clear with code_ready low");
    reg_read(STATUS, value);
    if (value[1] !== 1'b1) board.fail($sformatf("STATUS %h, CLEAR_BUSY expected while code_ready is low", value));
    ready_mode = READY_HIGH;
    wait_clear_done("clear with code_ready low");
    offer_pool_beats(pool, 100, 5, 5);
    quiet_check("clear with code_ready low");

    // two clears in a row
    items_two_clears();
    wait_key_ready();
    offer_pool_beats(pool, 100, 5, 5);
    quiet_check("two clears");
  endtask

  task automatic items_two_clears();
    ahb_item items [$];
    int waited = 0;
    logic [31:0] value;
    items.push_back(ahb_make(1'b1, CONTROL, 32'h1));
    items.push_back(ahb_make(1'b1, CONTROL, 32'h1));
    ahb_run(items);
    expect_okay(items[0], "first clear");
    expect_okay(items[1], "second clear");
    do begin
      core_wait(50);
      reg_read(CONTROL, value);
      waited += 50;
    end while (value[0] && waited < 3000);
    if (value[0]) board.fail("CONTROL.CLEAR still 1 after two clears");

    // No beat was offered, so a second clear without a gap of its own empties nothing new.
    core_wait(QUIET_CYCLES);
    wait_key_ready();
    if (clears_pending > 0) begin
      board.clear_tables(core_cycle, "clear");
      clears_pending = 0;
      clears_done++;
    end
  endtask

  // registers and the AHB-Lite protocol
  task automatic test_ahb();
    ahb_item items [$];
    logic [51:0] held [$];
    logic [31:0] value;
    logic [11:0] reset_addresses [$];
    logic [31:0] reset_values [$];
    logic [11:0] status_addresses [$];

    // reset values
    reset_addresses = '{CONTROL, THRESHOLD, LIMIT, FORCE_PLAIN, AUTO_PLAIN, STATUS, KEYS, FOUND, ASSIGNED, PLAIN};
    reset_values = '{32'h0, 32'h2, 32'd3072, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
    status_addresses = '{STATUS, KEYS, FOUND, ASSIGNED, PLAIN};
    core_wait(QUIET_CYCLES);
    foreach (reset_addresses[i]) reg_expect(reset_addresses[i], reset_values[i], "reset value");
    for (int c = 0; c < COLUMNS; c++) reg_expect(ESTIMATE + 12'(4 * c), 32'h0, "ESTIMATE reset value");

    // write and read back, reserved bits
    reg_write(THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(THRESHOLD, 32'hF, "THRESHOLD reserved bits");
    reg_write(THRESHOLD, 32'hA5A5_A5A3);
    reg_expect(THRESHOLD, 32'h3, "THRESHOLD");
    reg_write(LIMIT, 32'hFFFF_FFFF);
    reg_expect(LIMIT, 32'hF_FFFF, "LIMIT reserved bits");
    reg_write(LIMIT, 32'h0001_2345);
    reg_expect(LIMIT, 32'h1_2345, "LIMIT");
    reg_write(FORCE_PLAIN, 32'hFFFF_FFFF);
    reg_expect(FORCE_PLAIN, 32'hFFFF, "FORCE_PLAIN reserved bits");
    reg_write(FORCE_PLAIN, 32'h0000_5A5A);
    reg_expect(FORCE_PLAIN, 32'h5A5A, "FORCE_PLAIN");
    reg_write(AUTO_PLAIN, 32'hFFFF_FFFF);
    reg_expect(AUTO_PLAIN, 32'h0, "AUTO_PLAIN with no column switched");
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0, "CONTROL written without CLEAR");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(KEYS, 32'hFFFF_FFFF);
    reg_write(ESTIMATE + 12'h14, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h1, "STATUS after a write");
    reg_expect(KEYS, 32'h0, "KEYS after a write");
    reg_expect(ESTIMATE + 12'h14, 32'h0, "ESTIMATE after a write");
    reg_write(THRESHOLD, 2);
    reg_write(LIMIT, 3072);
    reg_write(FORCE_PLAIN, 0);
    core_wait(config_cycles);

    // keys in the dictionary, to show that no clear runs
    for (int i = 0; i < 24; i++) held.push_back(random_tag(i % 6));
    offer_pool_beats(held, 12, 0, 0);
    drain();

    // unmapped addresses
    begin
      logic [11:0] unmapped [$];
      unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
      foreach (unmapped[i]) begin
        items.delete();
        items.push_back(ahb_make(1'b0, unmapped[i]));
        ahb_run(items);
        expect_error(items[0], "unmapped read");
        items.delete();
        items.push_back(ahb_make(1'b1, unmapped[i], 32'hFFFF_FFFF));
        ahb_run(items);
        expect_error(items[0], "unmapped write");
      end
    end

    // unmapped read, then a pipelined CLEAR that the master cancels
    ready_low_run = 0;
    longest_gap = 0;
    items.delete();
    items.push_back(ahb_make(1'b0, 12'h030));
    items.push_back(ahb_make(1'b1, CONTROL, 32'h1));
    items[1].cancel_on_error = 1'b1;
    ahb_run(items);
    expect_error(items[0], "unmapped read before CLEAR");
    if (!items[1].cancelled) board.fail("pipelined CLEAR was not cancelled after ERROR");
    offer_pool_beats(held, 20, 0, 0);
    core_wait(300);
    reg_expect(CONTROL, 32'h0, "CONTROL after a cancelled CLEAR");
    drain();
    if (longest_gap >= CLEAR_GAP) board.fail($sformatf("key_ready low for %0d cycles after a cancelled CLEAR", longest_gap));

    // unmapped write, then a pipelined write that goes ahead
    items.delete();
    items.push_back(ahb_make(1'b1, 12'h034, 32'h1));
    items.push_back(ahb_make(1'b1, THRESHOLD, 32'd4));
    ahb_run(items);
    expect_error(items[0], "unmapped write before THRESHOLD");
    expect_okay(items[1], "THRESHOLD after ERROR");
    reg_expect(THRESHOLD, 32'd4, "THRESHOLD written after ERROR");

    // transfer sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      items.delete();
      items.push_back(ahb_make(1'b1, THRESHOLD, 32'd9));
      items[0].size = 3'(size);
      ahb_run(items);
      expect_error(items[0], $sformatf("write of size %0d", size));
      items.delete();
      items.push_back(ahb_make(1'b0, LIMIT));
      items[0].size = 3'(size);
      ahb_run(items);
      expect_error(items[0], $sformatf("read of size %0d", size));
    end
    foreach (reset_addresses[i]) begin
      for (int offset = 1; offset < 4; offset++) begin
        if (reset_addresses[i] > LIMIT) continue;
        items.delete();
        items.push_back(ahb_make(1'b1, reset_addresses[i] + 12'(offset), 32'd9));
        ahb_run(items);
        expect_error(items[0], "misaligned write");
      end
    end
    items.delete();
    items.push_back(ahb_make(1'b0, 12'h016));
    ahb_run(items);
    expect_error(items[0], "misaligned read");
    reg_expect(THRESHOLD, 32'd4, "THRESHOLD after refused writes");
    reg_expect(LIMIT, 32'd3072, "LIMIT after refused writes");
    reg_expect(CONTROL, 32'h0, "CONTROL after refused writes");

    // a transfer to another slave
    items.delete();
    items.push_back(ahb_make(1'b1, THRESHOLD, 32'd7));
    items[0].select = 1'b0;
    ahb_run(items);
    reg_expect(THRESHOLD, 32'd4, "THRESHOLD after an unselected write");

    // bursts, with a BUSY cycle
    items.delete();
    items.push_back(ahb_make(1'b1, THRESHOLD, 32'd2));
    items.push_back(ahb_make(1'b1, LIMIT, 32'd5000));
    items.push_back(ahb_make(1'b1, FORCE_PLAIN, 32'h0003));
    items.push_back(ahb_make(1'b1, AUTO_PLAIN, 32'h0));
    foreach (items[i]) begin
      items[i].burst = 3'b011;
      items[i].trans = i ? SEQ : NONSEQ;
    end
    ahb_run(items);
    foreach (items[i]) expect_okay(items[i], "burst write");
    items.delete();
    for (int i = 0; i < 10; i++) begin
      items.push_back(ahb_make(1'b0, 12'(4 * i)));
      items[items.size() - 1].burst = 3'b001;
      items[items.size() - 1].trans = i ? SEQ : NONSEQ;
      if (i == 3) begin
        items.push_back(ahb_make(1'b0, 12'(4 * i + 4)));
        items[items.size() - 1].trans = BUSY;
        items[items.size() - 1].burst = 3'b001;
      end
    end
    ahb_run(items);
    begin
      logic [31:0] expected [10];
      int index = 0;
      expected = '{32'h0, 32'd2, 32'd5000, 32'h3, 32'h0, 32'h1, 32'(board.model.keys_taken), 32'(board.model.words_found), 32'(board.model.words_assigned), 32'(board.model.words_plain)};
      foreach (items[i]) begin
        if (items[i].trans == BUSY) continue;
        expect_okay(items[i], "burst read");
        if (items[i].rdata !== expected[index]) board.fail($sformatf("burst read of %h gives %h, expected %h", items[i].address, items[i].rdata, expected[index]));
        index++;
      end
    end
    reg_write(LIMIT, 3072);
    reg_write(FORCE_PLAIN, 0);
    core_wait(config_cycles);

    // write in the first cycle after fabric reset
    fabric_reset(8);
    items.delete();
    items.push_back(ahb_make(1'b1, THRESHOLD, 32'd7));
    ahb_run(items, 1'b1);
    if (!items[0].done || items[0].error || items[0].waits == 0) board.fail($sformatf("write in the first cycle after fabric reset: done %b error %b waits %0d, expected OKAY after wait states", items[0].done, items[0].error, items[0].waits));
    reg_expect(THRESHOLD, 32'd7, "THRESHOLD written in the first cycle after fabric reset");

    // read in the first cycle after fabric reset
    fabric_reset(8);
    items.delete();
    items.push_back(ahb_make(1'b0, THRESHOLD));
    ahb_run(items, 1'b1);
    if (!items[0].done || items[0].error || items[0].waits == 0 || items[0].rdata !== 32'd2) begin
      board.fail($sformatf("read in the first cycle after fabric reset: error %b waits %0d data %h, expected 2 after wait states", items[0].error, items[0].waits, items[0].rdata));
    end

    // Read each status copy just after fabric reset, which may give 0 until the first copy has arrived
    foreach (status_addresses[i]) begin
      logic [31:0] expected [5];
      expected = '{32'h1, 32'(board.model.keys_taken), 32'(board.model.words_found), 32'(board.model.words_assigned), 32'(board.model.words_plain)};
      fabric_reset(8);
      items.delete();
      items.push_back(ahb_make(1'b0, status_addresses[i]));
      ahb_run(items, 1'b1);
      if (!items[0].done || items[0].error || (items[0].rdata !== 32'h0 && items[0].rdata !== expected[i])) begin
        board.fail($sformatf("read of %h after fabric reset: error %b data %h, expected 0 or %h", items[0].address, items[0].error, items[0].rdata, expected[i]));
      end
    end

    // pipelined unmapped read and write in the first cycle after fabric reset
    fabric_reset(8);
    items.delete();
    items.push_back(ahb_make(1'b0, 12'h038));
    items.push_back(ahb_make(1'b1, THRESHOLD, 32'd3));
    ahb_run(items, 1'b1);
    if (!items[0].done || !items[0].error) board.fail("unmapped read after fabric reset did not get ERROR");
    if (!items[1].done || items[1].error) board.fail("write after an ERROR after fabric reset failed");
    reg_expect(THRESHOLD, 32'd3, "THRESHOLD after ERROR after fabric reset");
    reg_write(THRESHOLD, 2);
    offer_pool_beats(held, 20, 10, 20);
    quiet_check("ahb");
  endtask

  function automatic void note_auto_plain(logic [15:0] mask);
    for (int c = 0; c < COLUMNS; c++) begin
      if (mask[c] && !board.column_switched(c) && board.possible_since[c] != NEVER) begin
        for (int s = 0; s < SLICES; s++) board.slice_switched[s][c] = 1'b1;
        if (board.seen_out[c] > core_cycle) board.seen_out[c] = core_cycle;
        board.switches_seen++;
      end
    end
  endfunction

  task automatic wait_auto_plain(int column);
    logic [31:0] value = '0;
    int start = core_cycle;
    while (!value[column] && core_cycle - start < 4096 + 2 * config_cycles) begin
      core_wait(64);
      reg_read(AUTO_PLAIN, value);
    end
    if (!value[column]) board.fail($sformatf("column %0d not switched %0d cycles after its estimate passed the limit", column, core_cycle - start));
    else $display("bench: AUTO_PLAIN bit %0d seen at cycle %0d", column, core_cycle);
    note_auto_plain(value[15:0]);
  endtask

  function automatic void offer_tags(ref logic [51:0] tags [$], input int first, input int count, input logic [1:0] beat_class = 2'b00);
    for (int i = first; i < first + count; i += LANES) begin
      logic [511:0] data;
      for (int lane = 0; lane < LANES; lane++) begin
        data[64 * lane +: 64] = (i + lane < first + count) ? word_of(tags[i + lane]) : empty_word();
      end
      offer(data, beat_class);
    end
  endfunction

  // column switching and the estimates
  task automatic test_columns();
    logic [51:0] wide [$];
    logic [51:0] steady [$];
    logic [51:0] range [$];
    int sizes [12];
    int columns [12];
    int large_sizes [2];
    int large_columns [2];

    // switch column 5 with keys in flight
    reg_write(LIMIT, 100);
    core_wait(config_cycles);
    for (int i = 0; i < 16; i++) steady.push_back(random_tag(6));
    offer_tags(steady, 0, 16);
    offer_tags(steady, 0, 16);
    for (int i = 0; i < 320; i++) wide.push_back(random_tag(5));
    for (int i = 0; i < 320; i += 32) begin
      offer_tags(wide, i, 32);
      offer_tags(wide, i, 32);
      offer_tags(steady, 0, 16);
    end
    $display("bench: column 5 estimate %0d against LIMIT 100", board.model.estimate[5]);
    wait_auto_plain(5);
    offer_tags(wide, 0, 320);
    offer_tags(steady, 0, 16);
    quiet_check("column switched", 1'b0);

    // return to dictionary through AUTO_PLAIN
    reg_write(LIMIT, 32'hF_FFFF);
    core_wait(config_cycles);
    reg_write(AUTO_PLAIN, 32'h0000_0020);
    core_wait(config_cycles + 8);
    reg_expect(AUTO_PLAIN, 32'h0, "AUTO_PLAIN after return");
    for (int i = 0; i < 32; i++) wide.push_back(random_tag(5));
    offer_tags(wide, 0, 352);
    offer_tags(wide, 288, 64);
    quiet_check("column returned", 1'b0);

    // force a column to plain and back
    reg_write(FORCE_PLAIN, 32'h0000_0040);
    core_wait(config_cycles);
    offer_tags(steady, 0, 16);
    offer_tags(wide, 0, 64);
    drain();
    reg_write(FORCE_PLAIN, 32'h0);
    core_wait(config_cycles);
    offer_tags(steady, 0, 16);
    quiet_check("column forced", 1'b0);

    // Estimate sequential and strided keys. The sizes from 500 to 1,200 leave 5 to 25 zero registers in a
    // slice, where the linear count is used.
    sizes = '{40, 400, 2500, 900, 1500, 500, 600, 700, 800, 1000, 1150, 1200};
    columns = '{8, 9, 10, 11, 12, 1, 2, 3, 4, 13, 7, 14};
    foreach (sizes[r]) begin
      range.delete();
      for (int k = 0; k < sizes[r]; k++) begin
        logic [47:0] key;
        case (r)
          3: key = 48'(k) << 16;
          4: key = 48'(k) * 48'd4097;
          default: key = 48'(k);
        endcase
        range.push_back({4'(columns[r]), key});
      end
      offer_tags(range, 0, sizes[r]);
    end
    quiet_check("estimates");
    foreach (sizes[r]) begin
      int value = last_estimate[columns[r]];
      $display("bench: column %0d holds %0d keys, estimate %0d", columns[r], sizes[r], value);
      if (value * 5 < sizes[r] * 4 || value * 5 > sizes[r] * 6) begin
        board.fail($sformatf("ESTIMATE[%0d] %0d for %0d distinct keys, outside 20%%", columns[r], value, sizes[r]));
      end
    end

    // Fill two large columns, which put every slice's estimate past the linear range and set the upper
    // estimate bits. The threshold keeps these keys out of the tables, so that they test the sketches alone.
    reg_write(THRESHOLD, 15);
    core_wait(config_cycles);
    large_sizes = '{3000, 12000};
    large_columns = '{0, 15};
    for (int r = 0; r < 2; r++) begin
      range.delete();
      for (int k = 0; k < large_sizes[r]; k++) begin
        logic [47:0] key = (r == 0) ? 48'(k) * 48'h9E37_79B9_7F4B : 48'h8000_0000_0000 + 48'(k);
        range.push_back({4'(large_columns[r]), key});
      end
      offer_tags(range, 0, large_sizes[r]);
    end
    quiet_check("large columns");
    for (int r = 0; r < 2; r++) begin
      int value = last_estimate[large_columns[r]];
      $display("bench: column %0d holds %0d keys, estimate %0d", large_columns[r], large_sizes[r], value);
      if (value * 5 < large_sizes[r] * 4 || value * 5 > large_sizes[r] * 6) begin
        board.fail($sformatf("ESTIMATE[%0d] %0d for %0d distinct keys, outside 20%%", large_columns[r], value, large_sizes[r]));
      end
    end
    reg_write(THRESHOLD, 2);
  endtask

  function automatic logic [51:0] solved_tag(int slice, int column, int way0, int way1);
    logic [51:0] tag;
    logic [63:0] h2;
    bit ok;
    solver.reset();
    solver.require_slice(slice, 4'(column));
    solver.require_ways(way0, way1, 4'(column));
    tag = {4'(column), solver.find_key(ok)};
    h2 = hash_h2(tag);
    if (!ok || slice_of(tag) != slice || h2[7:0] != 8'(way0) || h2[15:8] != 8'(way1)) begin
      board.fail($sformatf("key solver missed slice %0d ways %0d %0d", slice, way0, way1));
    end
    return tag;
  endfunction

  // A key of the same slice that shares the other key's counters in every bank but one, and takes the given
  // counter of its row in that bank. Its row there is left free and drawn again if it meets the other key's.
  function automatic logic [51:0] sharing_tag(logic [51:0] other, int bank, int counter);
    logic [63:0] other_h1 = hash_h1(other);
    logic [3:0] column = other[51:48];
    logic [51:0] tag;
    logic [63:0] h1;
    bit ok;
    for (int attempt = 0; attempt < 8; attempt++) begin
      solver.reset();
      solver.require_h1_field(61, 3, other_h1 >> 61, column);
      for (int b = 0; b < BANKS; b++) begin
        if (b != bank) solver.require_h1_field(11 * b, 11, other_h1 >> (11 * b), column);
      end
      solver.require_h1_field(11 * bank, 4, 64'(counter), column);
      tag = {column, solver.find_key(ok)};
      h1 = hash_h1(tag);
      if (ok && h1[11 * bank + 4 +: 7] != other_h1[11 * bank + 4 +: 7]) return tag;
    end
    board.fail($sformatf("key solver found no key beside %h in bank %0d counter %0d", other, bank, counter));
    return tag;
  endfunction

  // a table filled to full, and a column out of codes
  task automatic test_full();
    logic [51:0] crowded [$];
    logic [51:0] pairs [$];
    logic [51:0] fresh [$];
    logic [51:0] others [$];
    logic [51:0] held [$];

    // keys of one bucket pair in slice 3 until the stash overflows
    for (int i = 0; i < 24; i++) crowded.push_back(solved_tag(3, 1, 8'h5C, 8'h2A));
    for (int i = 0; i < 24; i += 8) begin
      offer_tags(crowded, i, 8);
      offer_tags(crowded, i, 8);
    end
    offer_tags(crowded, 0, 24);
    for (int i = 0; i < 16; i++) fresh.push_back(tag_in_slice(3, 2 + i % 4));
    for (int i = 0; i < 16; i++) others.push_back(tag_in_slice(i % 3, i % 4));
    offer_tags(fresh, 0, 16);
    offer_tags(others, 0, 16);
    offer_tags(fresh, 0, 16);
    offer_tags(others, 0, 16);
    offer_tags(crowded, 0, 24);
    quiet_check("table full", 1'b0);
    if (!board.model.table_full[3]) board.fail("slice 3 was never seen full");

    // 512 keys of column 9 in slice 5 that fill both ways without a collision
    for (int i = 0; i < 256; i++) begin
      int way1 = (i * 37 + 11) % 256;
      pairs.push_back(solved_tag(5, 9, i, way1));
      pairs.push_back(solved_tag(5, 9, i, way1));
    end
    offer_tags(pairs, 0, 512);
    offer_tags(pairs, 0, 512);
    drain();
    $display("bench: slice 5 column 9 used %0d codes", board.model.next_code[5][9]);
    if (board.model.next_code[5][9] != 512) board.fail($sformatf("slice 5 column 9 assigned %0d codes, expected 512", board.model.next_code[5][9]));
    fresh.delete();
    for (int i = 0; i < 8; i++) fresh.push_back(tag_in_slice(5, 9));
    offer_tags(fresh, 0, 8);
    offer_tags(fresh, 0, 8);
    offer_tags(pairs, 0, 64);
    offer_tags(pairs, 448, 64);
    quiet_check("codes exhausted", 1'b0);

    // clear empties both
    reg_write(CONTROL, 1);
    wait_clear_done("clear after full");
    offer_tags(crowded, 0, 8);
    offer_tags(crowded, 0, 8);
    offer_tags(pairs, 0, 16);
    offer_tags(pairs, 0, 16);
    quiet_check("full cleared");

    // Fill every slice's table through its stash, with codes above 31 so that every code bit is stored, then
    // look up each key that was given a code, wherever it is held.
    held.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      int column = 2 + slice;
      logic [51:0] ordinary [$];
      logic [51:0] pair_keys [$];
      for (int i = 0; i < 40; i++) ordinary.push_back(tag_in_slice(slice, column));
      offer_tags(ordinary, 0, 40);
      offer_tags(ordinary, 0, 40);
      for (int i = 0; i < 24; i++) pair_keys.push_back(solved_tag(slice, column, 8'(37 * slice + 3), 8'(101 * slice + 200)));
      for (int i = 0; i < 24; i += 8) begin
        offer_tags(pair_keys, i, 8);
        offer_tags(pair_keys, i, 8);
      end
      held = {held, pair_keys, ordinary};
    end
    offer_tags(held, 0, held.size());
    fresh.delete();
    for (int i = 0; i < 32; i++) fresh.push_back(tag_in_slice(i % SLICES, i % 16));
    offer_tags(fresh, 0, 32);
    offer_tags(fresh, 0, 32);
    quiet_check("every table full", 1'b0);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!board.model.table_full[slice]) board.fail($sformatf("slice %0d was never seen full", slice));
    end
  endtask

  function automatic void offer_same(logic [51:0] tag, logic [7:0] lanes);
    logic [511:0] data;
    for (int lane = 0; lane < LANES; lane++) data[64 * lane +: 64] = lanes[lane] ? word_of(tag) : empty_word();
    offer(data);
  endfunction

  // one key in many lanes, empty lanes
  task automatic test_lanes();
    logic [51:0] pool [$];
    int thresholds [4];
    thresholds = '{2, 1, 15, 0};
    foreach (thresholds[t]) begin
      if (thresholds[t] != 2) begin
        drain();
        reg_write(THRESHOLD, thresholds[t]);
        core_wait(config_cycles);
      end
      for (int n = 0; n < 4; n++) begin
        logic [51:0] tag = random_tag(n);
        offer_same(tag, 8'hFF);
        offer_same(tag, 8'hFF);
        offer_same(tag, 8'(traffic_random.next()));
      end
    end
    reg_write(THRESHOLD, 2);
    core_wait(config_cycles);

    // Offer keys that share the counters of a key seen three times in all banks but one. A count is the
    // smallest of the four counters, so each is plain at first sight. Every counter of every bank is taken.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [51:0] often = tag_in_slice(slice, 4 * (slice % 4) + bank);
        logic [51:0] sharing [$];
        offer_same(often, 8'h07);
        for (int counter = 0; counter < 16; counter++) sharing.push_back(sharing_tag(often, bank, counter));
        offer_tags(sharing, 0, 16);
        offer_tags(sharing, 0, 16);
      end
    end
    quiet_check("one bank below", 1'b0);

    // all-empty beats and mixed empty lanes
    for (int n = 0; n < 12; n++) begin
      logic [511:0] data;
      for (int lane = 0; lane < LANES; lane++) data[64 * lane +: 64] = empty_word();
      offer(data);
    end
    make_pool(pool, 40, 0, 16);
    offer_pool_beats(pool, 120, 50, 10);
    offer_pool_beats(pool, 60, 90, 0);
    quiet_check("lanes");
  endtask

  // mixed traffic with configuration changes
  task automatic test_random();
    logic [51:0] pool [$];
    int phases = 5;
    void'($value$plusargs("phases=%d", phases));
    for (int phase = 0; phase < phases; phase++) begin
      int beats = 150 + traffic_random.below(150);
      int choice = traffic_random.below(4);
      int limits [4];
      limits = '{3072, 80, 200, 1048575};
      reg_write(LIMIT, limits[traffic_random.below(4)]);
      make_pool(pool, 40 + traffic_random.below(900), traffic_random.below(8), 1 + traffic_random.below(8));
      case (choice)
        0: ready_mode = READY_HIGH;
        1: begin
          ready_mode = READY_STALLS;
          stall_min = 5;
          stall_max = 80;
          run_min = 5;
          run_max = 60;
        end
        default: begin
          ready_mode = READY_RANDOM;
          ready_percent = 50 + traffic_random.below(50);
        end
      endcase
      $display("bench: phase %0d, %0d beats, pool %0d, code_ready mode %0d, LIMIT %0d", phase, beats, pool.size(), ready_mode, reg_limit);
      offer_pool_beats(pool, beats, traffic_random.below(40), traffic_random.below(25));
      for (int event_index = 0; event_index < 4 && offer_data.size() > 20; event_index++) begin
        core_wait(20 + traffic_random.below(120));
        case (traffic_random.below(9))
          0, 1: reg_write(THRESHOLD, traffic_random.below(5));
          2: reg_write(FORCE_PLAIN, 32'(traffic_random.next()) & 32'(traffic_random.next()) & 32'hFFFF);
          3: reg_write(AUTO_PLAIN, 32'(traffic_random.next()) & 32'hFFFF);
          4: begin
            ready_mode_t saved = ready_mode;
            ready_mode = READY_HIGH;
            core_wait(20);
            reg_write(CONTROL, 1);
            wait_clear_done("clear in random traffic");
            core_wait(100);
            ready_mode = saved;
          end
          5: begin
            fork
              core_reset(16 + traffic_random.below(8));
              begin
                core_wait(8);
                offer_pool_beats(pool, 40, 10, 10);
              end
            join
            wait_key_ready();
          end
          6: fabric_reset(8 + traffic_random.below(4));
          default: reg_write(THRESHOLD, 2);
        endcase
      end
      while (offer_data.size() > 0) @(posedge core_clk);
      ready_mode = READY_HIGH;
      quiet_check($sformatf("random phase %0d", phase), phase == phases - 1);
    end
  endtask

  bit tests_go = 1'b0;

  initial begin : main
    logic [63:0] seed64;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.937;
    config_cycles = $rtoi(205.0 / core_period) + 8;
    seed64 = 64'(seed) * 64'h9e3779b97f4a7c15 + 64'(test_name.len());
    traffic_random = new(seed64 ^ 64'h1);
    pt_random = new(seed64 ^ 64'h2);
    ready_random = new(seed64 ^ 64'h3);
    solver = new(seed64 ^ 64'h4);
    board = new(config_cycles);
    void'($value$plusargs("fail_lines=%d", board.fail_lines));
    $display("bench: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    power_up();
    offer_enable = 1'b1;
    if (!(test_name inside {"workload", "latency", "stalls", "resets", "clear", "ahb", "columns", "full", "lanes", "random"})) begin
      board.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    tests_go = 1'b1;
  end

  // Start each test in a process of its own. The simulator builds a process into one function with every task
  // it calls written out, and one function for all the tests takes many minutes to compile.
  initial begin : workload_process
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : latency_process
    wait (tests_go);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin : stalls_process
    wait (tests_go);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin : resets_process
    wait (tests_go);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : clear_process
    wait (tests_go);
    if (test_name == "clear") begin
      test_clear();
      finish_run();
    end
  end

  initial begin : ahb_process
    wait (tests_go);
    if (test_name == "ahb") begin
      test_ahb();
      finish_run();
    end
  end

  initial begin : columns_process
    wait (tests_go);
    if (test_name == "columns") begin
      test_columns();
      finish_run();
    end
  end

  initial begin : full_process
    wait (tests_go);
    if (test_name == "full") begin
      test_full();
      finish_run();
    end
  end

  initial begin : lanes_process
    wait (tests_go);
    if (test_name == "lanes") begin
      test_lanes();
      finish_run();
    end
  end

  initial begin : random_process
    wait (tests_go);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
