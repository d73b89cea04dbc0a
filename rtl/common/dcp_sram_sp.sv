// Single-port 128x64 SRAM
module dcp_sram_sp (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clock;

  // Clock the macro only in cycles that may access it
  // clock_enable must be high whenever enable is. It may be wider, so that
  // it can come from registered state rather than from the access decision.
  dcp_clock_gate u_gate (
    .clock      (clock),
    .enable     (clock_enable),
    .scan_en    (scan_en),
    .gated_clock(gated_clock)
  );

  fakeram7_128x64 u_macro (
    .clk    (gated_clock),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
