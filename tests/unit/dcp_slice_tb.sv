// Slice unit testbench
`timescale 1ns / 1ps

module dcp_slice_tb;
  import dcp_pkg::*;

  localparam int REQUEST_CREDITS = INPUT_QUEUE_DEPTH;
  localparam int RESPONSE_CREDITS = 16;

  logic                   clock = 1'b0;
  logic                   core_rst;
  logic                   req_valid;
  logic [KEY_BITS-1:0]    req_key;
  logic [COLUMN_BITS-1:0] req_column;
  logic                   req_credit;
  logic                   rsp_valid;
  logic [63:0]            rsp_word;
  logic [1:0]             rsp_credit;
  logic [3:0]             cfg_threshold;
  logic [COLUMNS-1:0]     cfg_plain;
  logic                   cfg_clear;
  logic [COLUMN_BITS-1:0] stat_column;
  logic [SUM_BITS-1:0]    stat_sum;
  logic [ZEROS_BITS-1:0]  stat_zeros;
  logic                   stat_table_full;
  logic                   stat_ready;
  logic [3:0]             scan_out;

  always #0.5 clock = !clock;

  dcp_slice u_dut (
    .core_clk       (clock),
    .core_rst       (core_rst),
    .req_valid      (req_valid),
    .req_key        (req_key),
    .req_column     (req_column),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_word       (rsp_word),
    .rsp_credit     (rsp_credit),
    .cfg_threshold  (cfg_threshold),
    .cfg_plain      (cfg_plain),
    .cfg_clear      (cfg_clear),
    .stat_column    (stat_column),
    .stat_sum       (stat_sum),
    .stat_zeros     (stat_zeros),
    .stat_table_full(stat_table_full),
    .stat_ready     (stat_ready),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Reference model state
  logic [3:0]  model_filter [4][2048];
  logic [7:0]  model_sketch [COLUMNS][64];
  logic [8:0]  model_dictionary [logic [TAG_BITS-1:0]];
  int          model_codes [COLUMNS];
  logic        model_full;

  // Test controls
  logic [TAG_BITS-1:0] send_queue [$];
  logic [TAG_BITS-1:0] expect_queue [$];
  int          request_credits;
  int          owed_credits;
  int          extra_request_credits = 0;
  int          extra_response_credits = 0;
  int          gap_percent = 0;
  int          stall_percent = 0;
  int          errors = 0;
  int          received = 0;
  longint      cycle = 0;
  longint      send_cycle [$];
  longint      worst_latency = 0;
  logic        stalled = 1'b0;
  logic [1:0]  received_kinds [$];

  function automatic void model_reset();
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 2048; index++) model_filter[bank][index] = '0;
    end
    for (int column = 0; column < COLUMNS; column++) begin
      for (int index = 0; index < 64; index++) model_sketch[column][index] = '0;
      model_codes[column] = 0;
    end
    model_dictionary.delete();
    model_full = 1'b0;
  endfunction

  // The moment the table fills is not modelled: the first miss that comes back plain with the table marked full
  // marks the model full, and every later miss must be plain.
  function automatic logic [63:0] model_key(input logic [TAG_BITS-1:0] tag, input logic [63:0] response);
    logic [63:0] h1;
    logic [63:0] mixed;
    logic [3:0]  count;
    logic [3:0]  least;
    logic [7:0]  rank;
    logic [3:0]  threshold;
    int          column;
    h1 = hash_h1(tag);
    mixed = sketch_mix(hash_h2(tag));
    column = int'(tag[TAG_BITS-1 -: COLUMN_BITS]);

    // filter count after the increment
    least = 4'd15;
    for (int bank = 0; bank < 4; bank++) begin
      count = model_filter[bank][h1[11*bank +: 11]];
      if (count != 4'd15) count = count + 4'd1;
      model_filter[bank][h1[11*bank +: 11]] = count;
      if (count < least) least = count;
    end

    // sketch register
    rank = 8'd43;
    for (int index = 0; index < 42; index++) begin
      if (mixed[22 + index]) rank = 8'(42 - index);
    end
    if (rank > model_sketch[column][mixed[21:16]]) model_sketch[column][mixed[21:16]] = rank;

    // decision
    threshold = (cfg_threshold == 4'd0) ? 4'd1 : cfg_threshold;
    if (cfg_plain[column] || least < threshold) return {KIND_PLAIN, 14'd0, tag[KEY_BITS-1:0]};
    if (model_dictionary.exists(tag)) return {KIND_FOUND, 5'd0, model_dictionary[tag], tag[KEY_BITS-1:0]};
    if (!model_full && stat_table_full && response[63:62] == KIND_PLAIN && model_codes[column] < 512) begin
      model_full = 1'b1;
    end
    if (model_full || model_codes[column] >= 512) return {KIND_PLAIN, 14'd0, tag[KEY_BITS-1:0]};
    model_dictionary[tag] = 9'(model_codes[column]);
    model_codes[column]++;
    return {KIND_ASSIGNED, 5'd0, 9'(model_codes[column] - 1), tag[KEY_BITS-1:0]};
  endfunction

  function automatic int rank_of_tag(input logic [TAG_BITS-1:0] tag);
    logic [63:0] mixed = sketch_mix(hash_h2(tag));
    int rank = 43;
    for (int index = 0; index < 42; index++) begin
      if (mixed[22 + index]) rank = 42 - index;
    end
    return rank;
  endfunction

  function automatic logic [SUM_BITS-1:0] model_sum(input int column);
    logic [SUM_BITS-1:0] sum = '0;
    for (int index = 0; index < 64; index++) begin
      if (model_sketch[column][index] <= 8'd16) sum += SUM_BITS'(1) << (16 - model_sketch[column][index]);
    end
    return sum;
  endfunction

  function automatic logic [ZEROS_BITS-1:0] model_zeros(input int column);
    logic [ZEROS_BITS-1:0] zeros = '0;
    for (int index = 0; index < 64; index++) begin
      if (model_sketch[column][index] == 8'd0) zeros++;
    end
    return zeros;
  endfunction

  // Request driver, as the top with its credits
  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (core_rst) begin
      req_valid <= 1'b0;
      request_credits <= REQUEST_CREDITS + extra_request_credits;
    end else begin
      automatic int credits = request_credits + int'(req_credit);
      if (credits > 0 && send_queue.size() > 0 && ($urandom % 100) >= gap_percent) begin
        automatic logic [TAG_BITS-1:0] tag = send_queue.pop_front();
        req_valid <= 1'b1;
        req_column <= tag[TAG_BITS-1 -: COLUMN_BITS];
        req_key <= tag[KEY_BITS-1:0];
        expect_queue.push_back(tag);
        send_cycle.push_back(cycle);
        credits--;
      end else begin
        req_valid <= 1'b0;
        req_key <= {$urandom, $urandom};
      end
      request_credits <= credits;
    end
  end

  // Response checker and credit return
  always @(posedge clock) begin
    if (core_rst) begin
      rsp_credit <= 2'd0;
      owed_credits <= extra_response_credits;
    end else begin
      automatic int owed = owed_credits + int'(rsp_valid);
      automatic int returned = 0;
      if (rsp_valid) begin
        automatic logic [63:0] expected;
        automatic longint latency = cycle - send_cycle.pop_front() - 1;
        if (latency > worst_latency) worst_latency = latency;
        if (expect_queue.size() == 0) begin
          $display("ERROR: cycle %0d: unexpected response %h", cycle, rsp_word);
          errors++;
        end else begin
          expected = model_key(expect_queue.pop_front(), rsp_word);
          if (rsp_word !== expected) begin
            $display("ERROR: cycle %0d: response %h, expected %h", cycle, rsp_word, expected);
            errors++;
          end
        end
        received_kinds.push_back(rsp_word[63:62]);
        received++;
      end
      if (owed > RESPONSE_CREDITS + extra_response_credits) begin
        $display("ERROR: cycle %0d: slice sent without a credit", cycle);
        errors++;
      end
      if (($urandom % 100) < 2) stalled <= ($urandom % 100) < stall_percent;
      if (!stalled) returned = int'($urandom % 4);
      if (returned > owed) returned = owed;
      rsp_credit <= 2'(returned);
      owed_credits <= owed - returned;
    end
  end

  task automatic wait_idle();
    while (send_queue.size() != 0 || expect_queue.size() != 0) @(posedge clock);
    repeat (8) @(posedge clock);
  endtask

  task automatic check_stats(input string phase);
    int checked = 0;
    repeat (4) @(posedge clock);
    while (checked < COLUMNS) begin
      @(posedge clock);
      if (stat_sum !== model_sum(int'(stat_column)) || stat_zeros !== model_zeros(int'(stat_column))) begin
        $display("ERROR: %s: column %0d sum %h zeros %0d, expected %h %0d", phase, stat_column, stat_sum,
                 stat_zeros, model_sum(int'(stat_column)), model_zeros(int'(stat_column)));
        errors++;
      end
      checked++;
    end
    $display("%s: statistics checked", phase);
  endtask

  task automatic send_random(input int count, input int pool, input logic [COLUMNS-1:0] columns);
    for (int index = 0; index < count; index++) begin
      automatic int column;
      do column = int'($urandom % COLUMNS); while (!columns[column]);
      send_queue.push_back({4'(column), 48'h5a00_0000_0000 + 48'($urandom % pool)});
    end
  endtask

  task automatic clear_slice();
    wait_idle();
    @(posedge clock);
    cfg_clear <= 1'b1;
    @(posedge clock);
    cfg_clear <= 1'b0;
    model_reset();
    while (stat_ready) @(posedge clock);
    while (!stat_ready) @(posedge clock);
  endtask

  initial begin
    logic [TAG_BITS-1:0] tag;
    longint ready_cycle;
    longint start_cycle;
    void'($value$plusargs("extra_request_credits=%d", extra_request_credits));
    void'($value$plusargs("extra_response_credits=%d", extra_response_credits));
    model_reset();
    core_rst = 1'b1;
    cfg_threshold = 4'd2;
    cfg_plain = '0;
    cfg_clear = 1'b0;
    rsp_credit = 2'd0;
    req_valid = 1'b0;

    // reset
    $display("reset");
    repeat (16) @(posedge clock);
    core_rst <= 1'b0;
    ready_cycle = cycle;
    repeat (4) @(posedge clock);
    if ($isunknown({req_credit, rsp_valid, stat_column, stat_sum, stat_zeros, stat_table_full, stat_ready})) begin
      $display("ERROR: a slice output is unknown after reset");
      errors++;
    end
    while (!stat_ready) @(posedge clock);
    $display("ready %0d cycles after reset", cycle - ready_cycle);
    check_stats("reset");

    // one key three times, then repeats back to back
    $display("repeats");
    tag = {4'd3, 48'h0123_4567_89ab};
    repeat (3) send_queue.push_back(tag);
    wait_idle();
    $display("latency %0d cycles from req_valid to rsp_valid", worst_latency);
    if (worst_latency != 5) begin
      $display("ERROR: latency without contention is not 5 cycles");
      errors++;
    end
    if (received_kinds[0] != KIND_PLAIN || received_kinds[1] != KIND_ASSIGNED || received_kinds[2] != KIND_FOUND) begin
      $display("ERROR: a new key gave kinds %b %b %b, expected plain, assigned, found", received_kinds[0],
               received_kinds[1], received_kinds[2]);
      errors++;
    end
    repeat (6) send_queue.push_back({4'd7, 48'hfeed_0000_0001});
    repeat (2) begin
      send_queue.push_back({4'd7, 48'hfeed_0000_0002});
      send_queue.push_back({4'd7, 48'hfeed_0000_0003});
    end
    wait_idle();

    // random stream at full rate
    $display("random stream");
    start_cycle = cycle;
    send_random(3000, 300, 16'hffff);
    wait_idle();
    $display("3000 keys in %0d cycles", cycle - start_cycle);

    // random stream with gaps and credit stalls
    $display("stalls");
    gap_percent = 20;
    stall_percent = 60;
    send_random(3000, 300, 16'hffff);
    wait_idle();
    check_stats("stalls");

    // plain columns
    $display("plain columns");
    cfg_plain = 16'h00f0;
    send_random(1000, 300, 16'hffff);
    wait_idle();
    cfg_plain = '0;

    // Swap two configurations in traffic, each of which makes a fresh key plain. An assigned key has mixed the
    // threshold of one with the plain columns of the other.
    $display("configuration pairs");
    clear_slice();
    @(negedge clock);
    cfg_threshold = 4'd1;
    cfg_plain = '1;
    send_random(3000, 1 << 20, 16'hffff);
    while (send_queue.size() != 0) begin
      repeat (5) @(negedge clock);
      cfg_threshold = (cfg_threshold == 4'd1) ? 4'd15 : 4'd1;
      cfg_plain = (cfg_threshold == 4'd1) ? '1 : '0;
    end
    wait_idle();
    @(negedge clock);
    cfg_threshold = 4'd2;
    cfg_plain = '0;

    // clear between streams
    $display("clear");
    clear_slice();
    check_stats("clear");
    send_queue.push_back(tag);
    send_random(2000, 300, 16'hffff);
    wait_idle();
    check_stats("after clear");

    // ranks above 16, whose terms are truncated to 0
    $display("high ranks");
    begin
      automatic int found_keys = 0;
      for (int value = 0; value < 2000000 && found_keys < 4; value++) begin
        if (rank_of_tag({4'd9, 48'h7700_0000_0000 + 48'(value)}) > 16) begin
          send_queue.push_back({4'd9, 48'h7700_0000_0000 + 48'(value)});
          found_keys++;
        end
      end
      $display("%0d keys of rank above 16", found_keys);
    end
    wait_idle();
    check_stats("high ranks");

    // threshold 0 acts as 1, and column 5 runs out of codes
    $display("threshold 0");
    clear_slice();
    gap_percent = 0;
    stall_percent = 10;
    cfg_threshold = 4'd0;
    for (int index = 0; index < 600; index++) send_queue.push_back({4'd5, 48'(index)});
    send_random(1000, 300, 16'hffdf);
    wait_idle();
    check_stats("threshold 0");

    if (!stat_table_full && model_full) begin
      $display("ERROR: stat_table_full fell before a clear");
      errors++;
    end

    $display("%0d responses, %0d codes held, table full %b, latency at most %0d cycles", received,
             model_dictionary.size(), model_full, worst_latency);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL: timeout");
    $fatal(1);
  end

endmodule
