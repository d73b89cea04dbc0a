// Tile scan shift bench
`timescale 1ns / 1ps

module tile_scan_tb;

  logic clock = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  always #5 clock = ~clock;

  // Both clocks run at the shift rate and functional inputs rest at their reset values
  dcp_tile dut (
    .core_clk     (clock),
    .core_rst_n   (1'b0),
    .fabric_clk   (clock),
    .fabric_rst_n (1'b0),
    .key_valid    (1'b0),
    .key_ready    (),
    .key_data     ('0),
    .code_valid   (),
    .code_ready   (1'b0),
    .code_data    (),
    .pt_in_valid  (1'b0),
    .pt_in_data   ('0),
    .pt_out_valid (),
    .pt_out_data  (),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   ('0),
    .ahb_hprot    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(.WIDTH(40)) u_check (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
