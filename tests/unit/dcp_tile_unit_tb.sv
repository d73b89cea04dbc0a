// Tile unit testbench
`timescale 1ps/1ps

module dcp_tile_unit_tb;
  import dcp_pkg::*;

  localparam int CORE_HALF = 469;
  localparam int FABRIC_HALF = 1250;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [511:0] key_data = '0;
  logic         code_valid;
  logic         code_ready = 1'b1;
  logic [511:0] code_data;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = HTRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [39:0]  scan_out;

  always #CORE_HALF core_clk = !core_clk;
  always #FABRIC_HALF fabric_clk = !fabric_clk;

  dcp_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .code_valid   (code_valid),
    .code_ready   (code_ready),
    .code_data    (code_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Reference model of the stand-in slices
  int unsigned model_filter[logic [TAG_BITS-1:0]];
  logic [8:0]  model_dictionary[logic [TAG_BITS-1:0]];
  int          model_next_code[SLICES][COLUMNS];
  logic [3:0]  model_threshold = 4'd2;
  logic [15:0] model_force = '0;
  logic [15:0] loose_columns = '0;
  longint      model_keys, model_found, model_assigned, model_plain;
  bit          inject_fault;

  function automatic logic [2:0] slice_of(input logic [TAG_BITS-1:0] tag);
    logic [63:0] h1;
    h1 = hash_h1(tag);
    return h1[63:61];
  endfunction

  task automatic model_reset();
    model_filter.delete();
    model_dictionary.delete();
    for (int s = 0; s < SLICES; s++) for (int c = 0; c < COLUMNS; c++) model_next_code[s][c] = 0;
    model_keys = 0;
    model_found = 0;
    model_assigned = 0;
    model_plain = 0;
    loose_columns = '0;
  endtask

  function automatic logic [63:0] model_word(input logic [63:0] word);
    logic [TAG_BITS-1:0] tag;
    logic [2:0] slice;
    logic [3:0] column;
    int unsigned count;
    int threshold;
    logic [1:0] kind;
    logic [8:0] code;
    if (!word[LANE_VALID_BIT]) return '0;
    tag = word[TAG_BITS-1:0];
    slice = slice_of(tag);
    column = tag[TAG_BITS-1:KEY_BITS];
    count = model_filter.exists(tag) ? model_filter[tag] : 0;
    if (count < 15) count++;
    model_filter[tag] = count;
    threshold = (model_threshold == 0) ? 1 : int'(model_threshold);
    code = '0;
    model_keys++;
    if (model_force[column]) kind = KIND_PLAIN;
    else if (count < threshold) kind = KIND_PLAIN;
    else if (model_dictionary.exists(tag)) begin kind = KIND_FOUND; code = model_dictionary[tag]; end
    else if (model_next_code[slice][column] >= 512) kind = KIND_PLAIN;
    else begin
      kind = KIND_ASSIGNED;
      code = 9'(model_next_code[slice][column]);
      model_dictionary[tag] = code;
      model_next_code[slice][column]++;
    end
    case (kind)
      KIND_FOUND: model_found++;
      KIND_ASSIGNED: model_assigned++;
      default: model_plain++;
    endcase
    if (kind == KIND_PLAIN) return {kind, 14'd0, tag[KEY_BITS-1:0]};
    return {kind, 2'b00, slice, code, tag[KEY_BITS-1:0]};
  endfunction

  // Expected beats, checked in order on the code link
  logic [511:0] expected_beat[$];
  logic [511:0] input_beat[$];
  longint       accept_cycle[$];
  int           beats_out = 0;
  longint       last_latency = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && key_valid && key_ready) begin
      logic [511:0] beat;
      for (int lane = 0; lane < LANES; lane++) beat[64*lane +: 64] = model_word(key_data[64*lane +: 64]);
      if (inject_fault && expected_beat.size() == 3) begin
        beat[100] = !beat[100];
        inject_fault = 0;
      end
      expected_beat.push_back(beat);
      input_beat.push_back(key_data);
      accept_cycle.push_back(cycle);
    end
    if (core_rst_n && code_valid && code_ready) begin
      if (expected_beat.size() == 0) begin
        fail("code beat with no input beat");
      end else begin
        logic [511:0] expected;
        logic [511:0] source;
        expected = expected_beat.pop_front();
        source = input_beat.pop_front();
        last_latency = cycle - accept_cycle.pop_front();
        for (int lane = 0; lane < LANES; lane++) begin
          logic [63:0] got;
          logic [63:0] want;
          got = code_data[64*lane +: 64];
          want = expected[64*lane +: 64];
          if (source[64*lane+LANE_VALID_BIT] && loose_columns[source[64*lane+48 +: 4]]) begin
            if (got[47:0] != want[47:0] || got[63:62] == KIND_EMPTY)
              fail($sformatf("beat %0d lane %0d: got %h, key %h", beats_out, lane, got, want[47:0]));
          end else if (got != want) begin
            fail($sformatf("beat %0d lane %0d: got %h, expected %h", beats_out, lane, got, want));
          end
        end
        beats_out++;
      end
    end
  end

  // Check the key and code links for unknowns and the reset response
  int core_reset_low = 0;
  always @(posedge core_clk) begin
    core_reset_low <= core_rst_n ? 0 : core_reset_low + 1;
    if (core_reset_low >= 3 && (key_ready || code_valid)) fail("key_ready or code_valid high 3 cycles into core reset");
    if (core_reset_low == 0 && cycle > 4 && ($isunknown(key_ready) || $isunknown(code_valid))) fail("unknown on key_ready or code_valid");
  end

  // Check the credit loops of every slice on the falling edge, when all registers are settled
  task automatic check_credits(input int slice, input int request_side, input int result_side);
    if (request_side != INPUT_QUEUE_DEPTH) fail($sformatf("slice %0d: request credits and requests in flight add to %0d", slice, request_side));
    if (result_side != RESULT_QUEUE_DEPTH) fail($sformatf("slice %0d: result credits, results in flight and queue add to %0d", slice, result_side));
  endtask

  always @(negedge core_clk) begin
    if (core_rst_n && core_reset_low == 0 && cycle > 10 && !dut.core_reset) begin
      check_credits(0,
        int'(dut.u_request_fifo0.credits) + int'(dut.u_port0.req_valid) + dut.u_slice0.input_queue.size()
          + int'(dut.u_slice0.port_valid) + int'(dut.u_slice0.req_credit) + int'(dut.u_port0.credit_return),
        dut.u_slice0.credits + int'(dut.u_slice0.rsp_valid) + int'(dut.u_port0.result_valid)
          + int'(dut.u_result_queue0.count) + int'(dut.u_port0.rsp_credit) + int'(dut.u_slice0.port_credit));
      check_credits(1,
        int'(dut.u_request_fifo1.credits) + int'(dut.u_port1.req_valid) + dut.u_slice1.input_queue.size()
          + int'(dut.u_slice1.port_valid) + int'(dut.u_slice1.req_credit) + int'(dut.u_port1.credit_return),
        dut.u_slice1.credits + int'(dut.u_slice1.rsp_valid) + int'(dut.u_port1.result_valid)
          + int'(dut.u_result_queue1.count) + int'(dut.u_port1.rsp_credit) + int'(dut.u_slice1.port_credit));
      check_credits(2,
        int'(dut.u_request_fifo2.credits) + int'(dut.u_port2.req_valid) + dut.u_slice2.input_queue.size()
          + int'(dut.u_slice2.port_valid) + int'(dut.u_slice2.req_credit) + int'(dut.u_port2.credit_return),
        dut.u_slice2.credits + int'(dut.u_slice2.rsp_valid) + int'(dut.u_port2.result_valid)
          + int'(dut.u_result_queue2.count) + int'(dut.u_port2.rsp_credit) + int'(dut.u_slice2.port_credit));
      check_credits(3,
        int'(dut.u_request_fifo3.credits) + int'(dut.u_port3.req_valid) + dut.u_slice3.input_queue.size()
          + int'(dut.u_slice3.port_valid) + int'(dut.u_slice3.req_credit) + int'(dut.u_port3.credit_return),
        dut.u_slice3.credits + int'(dut.u_slice3.rsp_valid) + int'(dut.u_port3.result_valid)
          + int'(dut.u_result_queue3.count) + int'(dut.u_port3.rsp_credit) + int'(dut.u_slice3.port_credit));
      check_credits(4,
        int'(dut.u_request_fifo4.credits) + int'(dut.u_port4.req_valid) + dut.u_slice4.input_queue.size()
          + int'(dut.u_slice4.port_valid) + int'(dut.u_slice4.req_credit) + int'(dut.u_port4.credit_return),
        dut.u_slice4.credits + int'(dut.u_slice4.rsp_valid) + int'(dut.u_port4.result_valid)
          + int'(dut.u_result_queue4.count) + int'(dut.u_port4.rsp_credit) + int'(dut.u_slice4.port_credit));
      check_credits(5,
        int'(dut.u_request_fifo5.credits) + int'(dut.u_port5.req_valid) + dut.u_slice5.input_queue.size()
          + int'(dut.u_slice5.port_valid) + int'(dut.u_slice5.req_credit) + int'(dut.u_port5.credit_return),
        dut.u_slice5.credits + int'(dut.u_slice5.rsp_valid) + int'(dut.u_port5.result_valid)
          + int'(dut.u_result_queue5.count) + int'(dut.u_port5.rsp_credit) + int'(dut.u_slice5.port_credit));
      check_credits(6,
        int'(dut.u_request_fifo6.credits) + int'(dut.u_port6.req_valid) + dut.u_slice6.input_queue.size()
          + int'(dut.u_slice6.port_valid) + int'(dut.u_slice6.req_credit) + int'(dut.u_port6.credit_return),
        dut.u_slice6.credits + int'(dut.u_slice6.rsp_valid) + int'(dut.u_port6.result_valid)
          + int'(dut.u_result_queue6.count) + int'(dut.u_port6.rsp_credit) + int'(dut.u_slice6.port_credit));
      check_credits(7,
        int'(dut.u_request_fifo7.credits) + int'(dut.u_port7.req_valid) + dut.u_slice7.input_queue.size()
          + int'(dut.u_slice7.port_valid) + int'(dut.u_slice7.req_credit) + int'(dut.u_port7.credit_return),
        dut.u_slice7.credits + int'(dut.u_slice7.rsp_valid) + int'(dut.u_port7.result_valid)
          + int'(dut.u_result_queue7.count) + int'(dut.u_port7.rsp_credit) + int'(dut.u_slice7.port_credit));
    end
  end

  // Check the AHB response for unknowns once the synchronised reset has settled
  int fabric_cycles = 0;
  always @(posedge fabric_clk) begin
    fabric_cycles <= fabric_rst_n ? fabric_cycles + 1 : 0;
    if (fabric_cycles > 2 && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) fail("unknown on ahb_hreadyout or ahb_hresp");
  end

  // Every configuration that the core takes must be one the registers held
  bit legal_config[logic [39:0]];
  always @(posedge fabric_clk) begin
    legal_config[{dut.fabric_threshold, dut.fabric_limit, dut.fabric_force_plain}] = 1;
  end

  always @(posedge core_clk) begin
    if (dut.u_config_receive.fresh && !legal_config.exists(dut.u_config_receive.data))
      fail($sformatf("core took configuration %h, which the registers never held", dut.u_config_receive.data));
  end

  // Pass-through traffic and its check
  logic         pt_valid_history[2];
  logic [511:0] pt_data_hold[$];
  logic [511:0] pt_last;
  bit           pt_seen = 0;
  always @(posedge core_clk) begin
    logic [511:0] next_data;
    if (cycle > 3 && pt_out_valid !== pt_valid_history[1]) fail("pt_out_valid is not pt_in_valid of two cycles earlier");
    if (cycle > 3 && pt_seen && pt_out_data !== pt_data_hold[0]) fail("pt_out_data differs");
    pt_valid_history[1] <= pt_valid_history[0];
    pt_valid_history[0] <= pt_in_valid;
    if (pt_in_valid) pt_last = pt_in_data;
    pt_data_hold.push_back(pt_last);
    if (pt_data_hold.size() > 2) begin
      void'(pt_data_hold.pop_front());
      pt_seen = 1;
    end
    for (int word = 0; word < 16; word++) next_data[32*word +: 32] = $urandom;
    pt_in_valid <= ($urandom_range(0, 3) != 0);
    pt_in_data <= next_data;
  end

  // Code link stalls
  int stall_percent = 0;
  always @(posedge core_clk) begin
    code_ready <= ($urandom_range(0, 99) >= stall_percent);
  end

  // Key link driver
  logic [511:0] send_queue[$];
  always @(posedge core_clk) begin
    if (key_valid && key_ready) key_valid <= 1'b0;
    if ((!key_valid || key_ready) && send_queue.size() > 0) begin
      key_valid <= 1'b1;
      key_data <= send_queue.pop_front();
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain(input string what);
    int guard = 0;
    while ((send_queue.size() > 0 || key_valid || expected_beat.size() > 0) && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 200000) fail({"traffic did not drain: ", what});
  endtask

  function automatic logic [63:0] lane_word(input logic [3:0] column, input logic [47:0] key);
    return {1'b1, 11'h5a5, column, key};
  endfunction

  function automatic logic [511:0] random_beat(input int keys_per_column, input int columns);
    logic [511:0] beat;
    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(0, 3) == 0) begin
        beat[64*lane +: 64] = {1'b0, 63'($urandom)};
      end else begin
        beat[64*lane +: 64] = lane_word(4'($urandom_range(0, columns - 1)), 48'($urandom_range(1, keys_per_column)));
      end
    end
    if ($urandom_range(0, 19) == 0) beat = '0;
    return beat;
  endfunction

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int waits);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = data;
    waits = 0;
    error = 0;
    forever begin
      @(posedge fabric_clk);
      if (ahb_hresp) error = 1;
      if (ahb_hreadyout) break;
      waits++;
    end
    read_data = ahb_hrdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    ahb_transfer(1, address, data, 3'b010, unused, error, waits);
    if (error || waits != 0) fail($sformatf("write %h: error %0d, %0d wait states", address, error, waits));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    ahb_transfer(0, address, '0, 3'b010, data, error, waits);
    if (error || waits != 0) fail($sformatf("read %h: error %0d, %0d wait states", address, error, waits));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] got;
    read_register(address, got);
    if (got !== want) fail($sformatf("%s reads %h, expected %h", name, got, want));
  endtask

  task automatic wait_status();
    repeat (120) @(posedge fabric_clk);
  endtask

  task automatic wait_ready(input string what);
    int guard = 0;
    while (!key_ready && guard < 5000) begin
      @(posedge core_clk);
      guard++;
    end
    if (!key_ready) fail({"key_ready did not rise: ", what});
  endtask

  task automatic check_counters(input string what);
    wait_status();
    expect_register(12'h018, 32'(model_keys), {what, " KEYS"});
    expect_register(12'h01c, 32'(model_found), {what, " FOUND"});
    expect_register(12'h020, 32'(model_assigned), {what, " ASSIGNED"});
    expect_register(12'h024, 32'(model_plain), {what, " PLAIN"});
  endtask

  task automatic wait_clear(input string what);
    logic [31:0] control;
    int guard = 0;
    do begin
      read_register(12'h000, control);
      guard++;
    end while (control[0] && guard < 2000);
    if (control[0]) fail({"CLEAR did not finish: ", what});
  endtask

  function automatic int linear_count(input int zeros);
    return int'($floor(64.0 * $ln(64.0 / real'(zeros)) + 0.5));
  endfunction

  logic [31:0] value;
  logic [47:0] same_slice_keys[$];
  int          latency_max;

  initial begin
    inject_fault = $test$plusargs("inject_fault");
    model_reset();

    // Reset both sides together
    $display("unit: reset");
    repeat (20) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    wait_ready("power-up");
    $display("unit: key_ready rose at cycle %0d", cycle);

    // Register defaults and access
    $display("unit: register access");
    expect_register(12'h000, 32'd0, "CONTROL");
    expect_register(12'h004, 32'd2, "THRESHOLD");
    expect_register(12'h008, 32'd3072, "LIMIT");
    expect_register(12'h00c, 32'd0, "FORCE_PLAIN");
    wait_status();
    expect_register(12'h010, 32'd0, "AUTO_PLAIN");
    expect_register(12'h014, 32'h0000_0001, "STATUS");
    for (int address = 12'h018; address <= 12'h024; address += 4) expect_register(12'(address), 32'd0, "counter");
    for (int column = 0; column < COLUMNS; column++) expect_register(12'(12'h040 + 4 * column), 32'd0, "ESTIMATE");
    write_register(12'h004, 32'hffff_fff3);
    write_register(12'h008, 32'hfff1_2345);
    write_register(12'h00c, 32'hffff_8001);
    write_register(12'h014, 32'hffff_ffff);
    write_register(12'h018, 32'hffff_ffff);
    write_register(12'h044, 32'hffff_ffff);
    expect_register(12'h004, 32'h3, "THRESHOLD");
    expect_register(12'h008, 32'h1_2345, "LIMIT");
    expect_register(12'h00c, 32'h8001, "FORCE_PLAIN");
    wait_status();
    expect_register(12'h018, 32'd0, "KEYS after a write");
    write_register(12'h004, 32'd2);
    write_register(12'h008, 32'd3072);
    write_register(12'h00c, 32'd0);
    wait_status();

    // Unmapped, misaligned and sub-word transfers get the two-cycle ERROR
    $display("unit: error responses");
    begin
      bit error;
      int waits;
      ahb_transfer(0, 12'h028, '0, 3'b010, value, error, waits);
      if (!error || waits != 1) fail($sformatf("unmapped read: error %0d, %0d wait states", error, waits));
      ahb_transfer(1, 12'h006, 32'd9, 3'b010, value, error, waits);
      if (!error || waits != 1) fail("misaligned write without ERROR");
      ahb_transfer(1, 12'h004, 32'd9, 3'b001, value, error, waits);
      if (!error || waits != 1) fail("halfword write without ERROR");
      ahb_transfer(0, 12'h080, '0, 3'b010, value, error, waits);
      if (!error || waits != 1) fail("read past ESTIMATE[15] without ERROR");
      expect_register(12'h004, 32'd2, "THRESHOLD after refused writes");
    end

    // An unmapped read followed by a pipelined write
    $display("unit: error response then a pipelined write");
    begin
      int cycles_in_error = 0;
      @(posedge fabric_clk);
      #1;
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h030;
      ahb_htrans = HTRANS_NONSEQ;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      @(posedge fabric_clk);
      #1;
      ahb_haddr = 12'h004;
      ahb_hwrite = 1'b1;
      do begin
        @(posedge fabric_clk);
        cycles_in_error++;
      end while (!ahb_hreadyout);
      if (!ahb_hresp || cycles_in_error != 2) fail($sformatf("ERROR took %0d cycles", cycles_in_error));
      #1;
      ahb_hsel = 1'b0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwdata = 32'd7;
      @(posedge fabric_clk);
      if (!ahb_hreadyout || ahb_hresp) fail("pipelined write after ERROR did not complete with OKAY");
      expect_register(12'h004, 32'd7, "THRESHOLD after the pipelined write");
      write_register(12'h004, 32'd2);
    end

    // Latency without contention
    $display("unit: latency");
    stall_percent = 0;
    wait_status();
    latency_max = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [511:0] beat;
      beat = '0;
      beat[64*(trial % 8) +: 64] = lane_word(4'd1, 48'(1000 + trial));
      send_queue.push_back(beat);
      drain("latency");
      wait_core(4);
      if (int'(last_latency) > latency_max) latency_max = int'(last_latency);
    end
    $display("FIGURE key_to_code_cycles %0d", latency_max);
    if (latency_max > 11) fail($sformatf("latency %0d cycles without contention", latency_max));

    // Eight keys to one slice in one beat, and the same key in several lanes
    $display("unit: one slice per beat");
    for (int key = 1; same_slice_keys.size() < 8; key++) begin
      if (slice_of({4'd2, 48'(key + 5000)}) == 3'd3) same_slice_keys.push_back(48'(key + 5000));
    end
    begin
      logic [511:0] beat;
      for (int lane = 0; lane < LANES; lane++) beat[64*lane +: 64] = lane_word(4'd2, same_slice_keys[lane]);
      send_queue.push_back(beat);
      drain("eight keys to one slice");
      $display("unit: eight keys of one beat to one slice took %0d cycles", last_latency);
    end
    for (int round = 0; round < 3; round++) begin
      logic [511:0] beat;
      for (int lane = 0; lane < LANES; lane++) beat[64*lane +: 64] = lane_word(4'd2, same_slice_keys[lane]);
      send_queue.push_back(beat);
    end
    for (int lane = 0; lane < LANES; lane++) key_data[64*lane +: 64] = '0;
    begin
      logic [511:0] beat;
      for (int lane = 0; lane < LANES; lane++) beat[64*lane +: 64] = lane_word(4'd3, 48'd77);
      send_queue.push_back(beat);
      send_queue.push_back('0);
      send_queue.push_back(beat);
    end
    drain("one slice");
    $display("unit: the last of these beats took %0d cycles", last_latency);

    // Random traffic with code_ready stalls
    $display("unit: random traffic with stalls");
    stall_percent = 40;
    for (int beat = 0; beat < 3000; beat++) send_queue.push_back(random_beat(200, 4));
    drain("random traffic");
    stall_percent = 90;
    for (int beat = 0; beat < 500; beat++) send_queue.push_back(random_beat(200, 4));
    drain("long stalls");
    stall_percent = 0;
    check_counters("after traffic");

    // Throughput on full beats of uniform keys
    $display("unit: throughput");
    begin
      longint start;
      real rate;
      for (int beat = 0; beat < 2000; beat++) begin
        logic [511:0] words;
        for (int lane = 0; lane < LANES; lane++) words[64*lane +: 64] = lane_word(4'($urandom_range(0, 3)), {16'h7000, 32'($urandom)});
        send_queue.push_back(words);
      end
      wait_core(1);
      start = cycle;
      drain("throughput");
      rate = 8.0 * 2000.0 / real'(cycle - start);
      $display("FIGURE keys_per_cycle %0.2f", rate);
      if (rate < 6.0) fail($sformatf("throughput %0.2f keys per cycle", rate));
    end
    check_counters("after the throughput run");

    // Estimates: linear counting and the divider on column 15
    $display("unit: column statistics");
    for (int s = 0; s < SLICES; s++) begin
      int divisor;
      divisor = 20000 + 7777 * s;
      case (s)
        0: dut.u_slice0.column15_sum = 23'(divisor);
        1: dut.u_slice1.column15_sum = 23'(divisor);
        2: dut.u_slice2.column15_sum = 23'(divisor);
        3: dut.u_slice3.column15_sum = 23'(divisor);
        4: dut.u_slice4.column15_sum = 23'(divisor);
        5: dut.u_slice5.column15_sum = 23'(divisor);
        6: dut.u_slice6.column15_sum = 23'(divisor);
        default: dut.u_slice7.column15_sum = 23'(divisor);
      endcase
    end
    wait_core(8000);
    wait_status();
    begin
      longint want;
      want = 0;
      for (int s = 0; s < SLICES; s++) want += 190316544 / (20000 + 7777 * s);
      expect_register(12'h07c, 32'(want), "ESTIMATE[15]");
      for (int column = 0; column < 4; column++) begin
        int distinct[SLICES];
        want = 0;
        distinct[0] = dut.u_slice0.distinct[column];
        distinct[1] = dut.u_slice1.distinct[column];
        distinct[2] = dut.u_slice2.distinct[column];
        distinct[3] = dut.u_slice3.distinct[column];
        distinct[4] = dut.u_slice4.distinct[column];
        distinct[5] = dut.u_slice5.distinct[column];
        distinct[6] = dut.u_slice6.distinct[column];
        distinct[7] = dut.u_slice7.distinct[column];
        for (int s = 0; s < SLICES; s++) want += linear_count(64 - ((distinct[s] > 63) ? 63 : distinct[s]));
        expect_register(12'(12'h040 + 4 * column), 32'(want), $sformatf("ESTIMATE[%0d]", column));
      end
    end
    expect_register(12'h010, 32'h0000_8000, "AUTO_PLAIN with column 15 above the limit");
    dut.u_slice0.column15_sum = '0;
    dut.u_slice1.column15_sum = '0;
    dut.u_slice2.column15_sum = '0;
    dut.u_slice3.column15_sum = '0;
    dut.u_slice4.column15_sum = '0;
    dut.u_slice5.column15_sum = '0;
    dut.u_slice6.column15_sum = '0;
    dut.u_slice7.column15_sum = '0;


    // Clear in mid-traffic
    $display("unit: clear in mid-traffic");
    stall_percent = 30;
    for (int beat = 0; beat < 400; beat++) send_queue.push_back(random_beat(100, 4));
    wait_core(150);
    write_register(12'h000, 32'd1);
    expect_register(12'h000, 32'd1, "CLEAR while busy");
    wait_clear("mid-traffic");
    drain("traffic after clear");
    stall_percent = 0;
    check_counters("after clear");

    // Automatic plain switch and return
    $display("unit: automatic plain");
    write_register(12'h008, 32'd200);
    loose_columns[5] = 1'b1;
    for (int beat = 0; beat < 40; beat++) begin
      logic [511:0] words;
      for (int lane = 0; lane < LANES; lane++) words[64*lane +: 64] = lane_word(4'd5, 48'(10000 + 8 * beat + lane));
      send_queue.push_back(words);
    end
    drain("column 5 traffic");
    wait_core(4500);
    wait_status();
    expect_register(12'h010, 32'h0000_0020, "AUTO_PLAIN after the limit");
    write_register(12'h008, 32'd100000);
    write_register(12'h010, 32'h0000_0020);
    wait_status();
    expect_register(12'h010, 32'h0000_0000, "AUTO_PLAIN after the return");

    write_register(12'h000, 32'd1);
    wait_clear("after the automatic plain test");
    check_counters("after the second clear");

    // Fabric reset at each point of a configuration transfer
    $display("unit: fabric reset across a configuration transfer");
    for (int offset = 0; offset < 12; offset++) begin
      write_register(12'h008, 32'(1000 + offset));
      repeat (offset) @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b0;
      repeat (8) @(posedge fabric_clk);
      #1;
      fabric_rst_n = 1'b1;
      repeat (100) @(posedge fabric_clk);
      if (dut.core_limit !== 20'd3072 || dut.core_threshold !== 4'd2)
        fail($sformatf("core configuration after a fabric reset at offset %0d: limit %0d", offset, dut.core_limit));
    end

    // Fabric reset, then a write in the first cycle after the release
    $display("unit: fabric reset");
    write_register(12'h008, 32'd999);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    do @(posedge fabric_clk); while (!ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'd3;
    begin
      int waits = 0;
      forever begin
        @(posedge fabric_clk);
        if (ahb_hreadyout) break;
        waits++;
      end
      if (waits == 0) fail("write after fabric reset had no wait states");
      if (ahb_hresp) fail("write after fabric reset got ERROR");
      $display("unit: write after fabric reset took %0d wait states", waits);
    end
    expect_register(12'h004, 32'd3, "THRESHOLD written after fabric reset");
    expect_register(12'h008, 32'd3072, "LIMIT back to its reset value");
    wait_status();
    model_threshold = 4'd3;
    for (int beat = 0; beat < 300; beat++) send_queue.push_back(random_beat(100, 4));
    drain("traffic after fabric reset");
    check_counters("after fabric reset");

    // Core reset in mid-traffic
    $display("unit: core reset");
    stall_percent = 20;
    for (int beat = 0; beat < 300; beat++) send_queue.push_back(random_beat(100, 4));
    wait_core(100);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    wait_core(16);
    send_queue.delete();
    key_valid = 1'b0;
    expected_beat.delete();
    input_beat.delete();
    accept_cycle.delete();
    model_reset();
    #1;
    core_rst_n = 1'b1;
    stall_percent = 0;
    wait_ready("core reset");
    for (int beat = 0; beat < 300; beat++) send_queue.push_back(random_beat(100, 4));
    drain("traffic after core reset");
    check_counters("after core reset");

    $display("unit: %0d beats out, %0d errors", beats_out, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // Reset the model when the tile zeroes its tables after a clear
  always @(posedge core_clk) begin
    if (dut.u_control.zeroing) model_reset();
  end

  initial begin
    #2s;
    $fatal(1, "FAIL: timeout");
  end

endmodule
