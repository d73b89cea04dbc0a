// Tile activity with no keys offered
`timescale 1ns / 1ps

module tile_idle_tb;

  localparam real CORE_PERIOD = 0.937;
  localparam real FABRIC_PERIOD = 2.5;
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 400;
  localparam int REPORT_EVERY = 500;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic key_ready;
  logic code_valid;
  logic [511:0] code_data;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [39:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // Every input at rest: no key, code link open, bus idle, scan off
  // ahb_hready is held high as the bus's default slave gives it while this slave is not selected.
  dcp_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .key_valid    (1'b0),
    .key_ready    (key_ready),
    .key_data     ('0),
    .code_valid   (code_valid),
    .code_ready   (1'b1),
    .code_data    (code_data),
    .pt_in_valid  (1'b0),
    .pt_in_data   ('0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Run settings
  string vcd_file = "idle.vcd";
  int settle_cycles = 200;
  int window_cycles = 3000;
  int watchdog_cycles;

  int core_edges = 0;
  int fabric_edges = 0;
  int release_edge = -1;
  int ready_edge = -1;
  bit in_window = 1'b0;
  int failures = 0;

  // Window findings
  int ready_low_edges = 0;
  int code_valid_edges = 0;
  int pt_valid_edges = 0;
  int unknown_edges = 0;
  int bus_busy_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge fabric_clk) fabric_edges++;

  // Count, at each falling edge of the window, outputs that show work or an unknown
  always @(negedge core_clk) begin
    if (in_window) begin
      if (key_ready !== 1'b1) ready_low_edges++;
      if (code_valid !== 1'b0) code_valid_edges++;
      if (pt_out_valid !== 1'b0) pt_valid_edges++;
      if ($isunknown({key_ready, code_valid, pt_out_valid})) unknown_edges++;
    end
  end

  always @(negedge fabric_clk) begin
    if (in_window && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) bus_busy_edges++;
  end

  task automatic fail(string text);
    $display("idle: FAIL %s", text);
    failures++;
  endtask

  // Hold the core reset for its minimum and release it after a core edge
  task automatic core_reset();
    $display("idle: core_rst_n low for %0d core cycles", CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY) core_rst_n = 1'b1;
    release_edge = core_edges;
    $display("idle: core_rst_n high at core cycle %0d, %.1f ns", core_edges, $realtime);
  endtask

  // Hold the fabric reset for its minimum and release it just after a fabric edge, as AHB-Lite requires
  task automatic fabric_reset();
    $display("idle: fabric_rst_n low for %0d fabric cycles", FABRIC_RESET_CYCLES);
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #(DRIVE_DELAY) fabric_rst_n = 1'b1;
    $display("idle: fabric_rst_n high at fabric cycle %0d, %.1f ns", fabric_edges, $realtime);
  endtask

  // Settings and watchdog
  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    watchdog_cycles = CORE_RESET_CYCLES + READY_LIMIT + settle_cycles + window_cycles + 100;
    wait (core_edges == watchdog_cycles);
    $display("idle: FAIL watchdog at core cycle %0d", core_edges);
    $fatal(1, "idle: watchdog");
  end

  initial begin
    real window_start;
    $display("idle: core_clk %.3f ns, fabric_clk %.3f ns, settle %0d and window %0d core cycles", CORE_PERIOD,
             FABRIC_PERIOD, settle_cycles, window_cycles);

    // Apply both resets together from power-up
    fork
      core_reset();
      fabric_reset();
    join

    // Wait for the slices to zero their tables and the key link to open
    while (key_ready !== 1'b1 && core_edges - release_edge <= READY_LIMIT) @(negedge core_clk);
    if (key_ready !== 1'b1) begin
      fail($sformatf("key_ready still %b %0d cycles after core_rst_n rose", key_ready, READY_LIMIT));
      $fatal(1, "idle: the tile did not open the key link");
    end
    ready_edge = core_edges;
    $display("idle: key_ready high %0d cycles after core_rst_n rose, at core cycle %0d", ready_edge - release_edge,
             core_edges);

    // Let the configuration and status transfers come to rest
    repeat (settle_cycles) @(negedge core_clk);

    // Dump the idle window alone
    window_start = $realtime;
    $display("idle: window opens at core cycle %0d, %.3f ns, dump %s", core_edges, window_start, vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(0, tile_idle_tb.dut);
    in_window = 1'b1;
    for (int cycle = 1; cycle <= window_cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle % REPORT_EVERY == 0) $display("idle: window cycle %0d of %0d", cycle, window_cycles);
    end
    in_window = 1'b0;
    $dumpflush;
    $display("idle: window closes at core cycle %0d, %.3f ns, %.3f ns long", core_edges, $realtime,
             $realtime - window_start);

    // Judge the window
    if (ready_low_edges) fail($sformatf("key_ready low at %0d window edges", ready_low_edges));
    if (code_valid_edges) fail($sformatf("code_valid not low at %0d window edges", code_valid_edges));
    if (pt_valid_edges) fail($sformatf("pt_out_valid not low at %0d window edges", pt_valid_edges));
    if (unknown_edges) fail($sformatf("a control output unknown at %0d window edges", unknown_edges));
    if (bus_busy_edges) fail($sformatf("slave not idle at %0d fabric edges", bus_busy_edges));
    if (failures) $fatal(1, "idle: %0d findings", failures);
    $display("idle: PASS %0d idle core cycles dumped to %s", window_cycles, vcd_file);
    $finish;
  end

endmodule
