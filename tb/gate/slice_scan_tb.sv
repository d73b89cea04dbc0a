// Slice scan shift bench
`timescale 1ns / 1ps

module slice_scan_tb;

  logic clock = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5 clock = ~clock;

  // Functional inputs rest at their reset values
  dcp_slice dut (
    .core_clk       (clock),
    .core_rst       (1'b1),
    .req_valid      (1'b0),
    .req_key        ('0),
    .req_column     ('0),
    .req_credit     (),
    .rsp_valid      (),
    .rsp_word       (),
    .rsp_credit     ('0),
    .cfg_threshold  ('0),
    .cfg_plain      ('0),
    .cfg_clear      (1'b0),
    .stat_column    (),
    .stat_sum       (),
    .stat_zeros     (),
    .stat_table_full(),
    .stat_ready     (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.WIDTH(4)) u_check (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
