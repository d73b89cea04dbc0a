// Slice netlist four-state control check
`timescale 1ns / 1ps

module slice_xcheck_tb;

  localparam real PERIOD = 0.937;
  localparam int CYCLES = 800;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 400;
  localparam int REQUESTS = 6;
  localparam int INJECT_CYCLE = 500;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic req_valid = 1'b0;
  logic [47:0] req_key = '0;
  logic [3:0] req_column = '0;
  logic req_credit;
  logic rsp_valid;
  logic [63:0] rsp_word;
  logic [1:0] rsp_credit = '0;
  logic [3:0] stat_column;
  logic [22:0] stat_sum;
  logic [6:0] stat_zeros;
  logic stat_table_full;
  logic stat_ready;
  logic [3:0] scan_out;

  always #(PERIOD / 2) core_clk = ~core_clk;

  dcp_slice dut (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .req_valid      (req_valid),
    .req_key        (req_key),
    .req_column     (req_column),
    .req_credit     (req_credit),
    .rsp_valid      (rsp_valid),
    .rsp_word       (rsp_word),
    .rsp_credit     (rsp_credit),
    .cfg_threshold  (4'd2),
    .cfg_plain      (16'h0000),
    .cfg_clear      (1'b0),
    .stat_column    (stat_column),
    .stat_sum       (stat_sum),
    .stat_zeros     (stat_zeros),
    .stat_table_full(stat_table_full),
    .stat_ready     (stat_ready),
    .scan_en        (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out)
  );

  // Control outputs, checked from the third edge of the reset
  localparam int OUTPUTS = 4;
  localparam int KNOWN_FROM = 3;
  localparam string NAME [OUTPUTS] = '{"req_credit", "rsp_valid", "stat_ready", "stat_table_full"};

  int edges = 0;
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int credits = 6;
  int responses = 0;
  int errors = 0;

  function automatic logic control(int index);
    case (index)
      0: return req_credit;
      1: return rsp_valid;
      2: return stat_ready;
      default: return stat_table_full;
    endcase
  endfunction

  always @(posedge core_clk) edges++;

  // Sample between edges, and return a response credit for every result
  always @(negedge core_clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (edges < KNOWN_FROM) continue;
      checked[index]++;
      if ($isunknown(control(index))) begin
        if (unknown[index] == 0) first_unknown[index] = edges;
        unknown[index]++;
      end
    end
    rsp_credit <= {1'b0, rsp_valid === 1'b1};
    if (rsp_valid === 1'b1) begin
      responses++;
      if ($isunknown(rsp_word)) begin
        $display("xcheck: response %0d has unknown bits at cycle %0d", responses, edges);
        errors++;
      end
    end
    if (req_credit === 1'b1) credits++;
  end

  // Reset for the minimum time, then send requests on credits once zeroing is done
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1 core_rst = 1'b0;
    $display("xcheck: core_rst released after %0d cycles", RESET_CYCLES);
    while (stat_ready !== 1'b1 && edges < RESET_CYCLES + READY_LIMIT) @(negedge core_clk);
    if (stat_ready !== 1'b1) begin
      $display("xcheck: stat_ready not high %0d cycles after reset", READY_LIMIT);
      errors++;
    end else begin
      $display("xcheck: stat_ready high at cycle %0d", edges);
      for (int request = 0; request < REQUESTS; request++) begin
        @(negedge core_clk);
        while (credits == 0) @(negedge core_clk);
        req_valid = 1'b1;
        req_key = 48'(request % 3 + 1);
        req_column = 4'(request % 2);
        credits--;
        @(negedge core_clk);
        req_valid = 1'b0;
      end
      $display("xcheck: %0d requests sent by cycle %0d", REQUESTS, edges);
    end
  end

  // Make rsp_valid unknown on request, to show that the check sees it
  initial begin
    if ($test$plusargs("inject")) begin
      wait (edges == INJECT_CYCLE);
      $display("xcheck: rsp_valid forced unknown at cycle %0d", edges);
      force dut.rsp_valid = 1'bx;
      repeat (3) @(posedge core_clk);
      release dut.rsp_valid;
    end
  end

  // Run, then report each output
  initial begin
    automatic int failed = 0;
    $display("xcheck: slice netlist, %0d cycles from reset", CYCLES);
    while (edges < CYCLES) begin
      @(posedge core_clk);
      if (edges % 200 == 0) $display("xcheck: cycle %0d, %0d responses", edges, responses);
    end
    @(negedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic bit pass = unknown[index] == 0 && checked[index] > 0;
      $display("xcheck: %s, %0d cycles checked from edge %0d, %0d unknown%s: %s", NAME[index], checked[index],
               KNOWN_FROM, unknown[index],
               unknown[index] ? $sformatf(" (first at edge %0d)", first_unknown[index]) : "", pass ? "pass" : "FAIL");
      failed += !pass;
    end
    if (responses != REQUESTS) begin
      $display("xcheck: %0d responses for %0d requests", responses, REQUESTS);
      errors++;
    end
    $display("xcheck: traffic, %0d responses, %0d errors: %s", responses, errors, errors ? "FAIL" : "pass");
    failed += errors != 0;
    $display("xcheck: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    if (failed) $error("xcheck: %0d checks failed", failed);
    $finish;
  end

endmodule
