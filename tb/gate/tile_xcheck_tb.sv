// Tile four-state control check
`timescale 1ns / 1ps

module tile_xcheck_tb;

  localparam real CORE_PERIOD = 0.937;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int CORE_CYCLES = 1200;
  localparam int READY_LIMIT = 400;
  localparam int BEATS = 6;
  localparam int INJECT_CYCLE = 700;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic key_valid = 1'b0;
  logic key_ready;
  logic [511:0] key_data = '0;
  logic code_valid;
  logic code_ready = 1'b1;
  logic [511:0] code_data;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [39:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Control outputs, with the edge of their own clock from which the interface makes them known
  localparam int OUTPUTS = 5;
  localparam string NAME [OUTPUTS] = '{"key_ready", "code_valid", "pt_out_valid", "ahb_hreadyout", "ahb_hresp"};
  localparam int KNOWN_FROM [OUTPUTS] = '{3, 3, 2, 1, 1};
  localparam bit ON_FABRIC [OUTPUTS] = '{0, 0, 0, 1, 1};

  int core_edges = 0;
  int fabric_edges = 0;
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int code_beats = 0;
  int errors = 0;

  function automatic logic control(int index);
    case (index)
      0: return key_ready;
      1: return code_valid;
      2: return pt_out_valid;
      3: return ahb_hreadyout;
      default: return ahb_hresp;
    endcase
  endfunction

  task automatic sample(bit fabric, int edges);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (ON_FABRIC[index] != fabric || edges < KNOWN_FROM[index]) continue;
      checked[index]++;
      if ($isunknown(control(index))) begin
        if (unknown[index] == 0) first_unknown[index] = edges;
        unknown[index]++;
      end
    end
  endtask

  // Sample between edges, where every output has settled
  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;
  always @(negedge core_clk) begin
    sample(1'b0, core_edges);
    if (code_valid === 1'b1 && code_ready) begin
      code_beats++;
      if ($isunknown(code_data)) begin
        $display("xcheck: code beat %0d has unknown bits at core cycle %0d", code_beats, core_edges);
        errors++;
      end
    end
  end
  always @(negedge fabric_clk) sample(1'b1, fabric_edges);

  // Pass-through beats from the first cycle
  always @(negedge core_clk) begin
    pt_in_valid <= core_edges % 3 == 0;
    pt_in_data <= {16{32'(core_edges)}};
  end

  // Hold assertions off until the slices see their reset. The cuckoo table's
  // assertions are disabled by a reset that is unknown for the first three edges.
  localparam int ASSERT_FROM = 4;

  initial begin
    $assertoff(0, dut);
    wait (core_edges == ASSERT_FROM);
    $asserton(0, dut);
  end

  // Hold each reset low for its minimum time and release it after an edge of its own clock
  int core_reset_cycles = 16;
  int fabric_reset_cycles = 8;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    repeat (core_reset_cycles) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released after %0d core cycles", core_reset_cycles);
  end

  initial begin
    repeat (fabric_reset_cycles) @(posedge fabric_clk);
    #0.1 fabric_rst_n = 1'b1;
    $display("xcheck: fabric_rst_n released after %0d fabric cycles", fabric_reset_cycles);
  end

  // Drive a bus transfer at the falling edge and wait for its data phase to complete
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output logic response);
    int waits = 0;
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1 && waits < 50) begin
      @(negedge fabric_clk);
      waits++;
    end
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1 && waits < 50) begin
      @(negedge fabric_clk);
      waits++;
    end
    rdata = ahb_hrdata;
    response = ahb_hresp;
    if ($isunknown(response) || (!write && !response && $isunknown(rdata))) begin
      $display("xcheck: AHB transfer to %03h completes with unknown bits", address);
      errors++;
    end
    if (waits >= 50) begin
      $display("xcheck: AHB transfer to %03h did not complete", address);
      errors++;
    end
  endtask

  // Bus traffic: a write, two reads and a transfer that gets ERROR
  initial begin
    logic [31:0] rdata;
    logic response;
    wait (fabric_rst_n);
    repeat (4) @(posedge fabric_clk);
    ahb_transfer(1'b1, 12'h004, 32'd2, rdata, response);
    ahb_transfer(1'b0, 12'h014, '0, rdata, response);
    $display("xcheck: STATUS reads %h, response %b", rdata, response);
    ahb_transfer(1'b0, 12'h7f0, '0, rdata, response);
    $display("xcheck: unmapped read, response %b", response);
    ahb_transfer(1'b0, 12'h008, '0, rdata, response);
    $display("xcheck: LIMIT reads %0d, response %b", rdata, response);
  end

  // Offer a beat at the falling edge and hold it until the tile takes it
  task automatic key_beat(int number);
    bit taken = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      key_data[64 * lane +: 64] = {lane != number % 8, 11'b0, 4'(lane + number), 48'(number * 8 + lane + 1)};
    end
    key_valid = 1'b1;
    while (!taken) begin
      taken = key_ready === 1'b1;
      @(negedge core_clk);
    end
    key_valid = 1'b0;
  endtask

  // Key traffic once key_ready rises
  initial begin
    @(negedge core_clk);
    wait (core_rst_n);
    while (key_ready !== 1'b1 && core_edges < core_reset_cycles + READY_LIMIT + 4) @(negedge core_clk);
    if (key_ready !== 1'b1) begin
      $display("xcheck: key_ready not high %0d cycles after core_rst_n rose", READY_LIMIT);
      errors++;
    end else begin
      $display("xcheck: key_ready high at core cycle %0d", core_edges);
      for (int beat = 0; beat < BEATS; beat++) key_beat(beat);
      $display("xcheck: %0d key beats sent by core cycle %0d", BEATS, core_edges);
    end
  end

  // Make one control output unknown on request, to show that the check sees it
  string inject = "";

  initial begin
    if ($value$plusargs("inject=%s", inject)) begin
      wait (core_edges == INJECT_CYCLE);
      $display("xcheck: %s forced unknown at core cycle %0d", inject, core_edges);
      case (inject)
        "key_ready": force dut.u_key_input.key_ready = 1'bx;
        "code_valid": force dut.u_merge.code_valid = 1'bx;
        "pt_out_valid": force dut.u_pt_stage2.out_valid = 1'bx;
        "ahb_hreadyout": force dut.u_registers.phase_valid = 1'bx;
        "ahb_hresp": force dut.ahb_hresp = 1'bx;
        default: $fatal(1, "xcheck: no injection named %s", inject);
      endcase
      repeat (3) @(posedge fabric_clk);
      release dut.u_key_input.key_ready;
      release dut.u_merge.code_valid;
      release dut.u_pt_stage2.out_valid;
      release dut.u_registers.phase_valid;
      release dut.ahb_hresp;
    end
  end

  // Run, then report each output
  initial begin
    automatic int failed = 0;
    $display("xcheck: %0d core cycles from power-up", CORE_CYCLES);
    while (core_edges < CORE_CYCLES) begin
      @(posedge core_clk);
      if (core_edges % 200 == 0) $display("xcheck: core cycle %0d, %0d code beats", core_edges, code_beats);
    end
    @(negedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      automatic bit pass = unknown[index] == 0 && checked[index] > 0;
      $display("xcheck: %s, %0d cycles checked from edge %0d, %0d unknown%s: %s", NAME[index], checked[index],
               KNOWN_FROM[index], unknown[index],
               unknown[index] ? $sformatf(" (first at edge %0d)", first_unknown[index]) : "", pass ? "pass" : "FAIL");
      failed += !pass;
    end
    if (code_beats != BEATS) begin
      $display("xcheck: %0d code beats for %0d key beats", code_beats, BEATS);
      errors++;
    end
    $display("xcheck: traffic, %0d code beats, %0d errors: %s", code_beats, errors, errors ? "FAIL" : "pass");
    failed += errors != 0;
    $display("xcheck: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    if (failed) $error("xcheck: %0d checks failed", failed);
    $finish;
  end

endmodule
