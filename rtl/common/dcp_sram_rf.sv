// 1R1W 128x64 register file
module dcp_sram_rf (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // Clock each port only for its own accesses
  // The macro charges its clock pins on every edge, enabled or not, and a
  // read port that sees no edge holds its last data.
  dcp_clock_gate u_read_gate (
    .clock      (clock),
    .enable     (read_enable),
    .scan_en    (scan_en),
    .gated_clock(read_clock)
  );

  dcp_clock_gate u_write_gate (
    .clock      (clock),
    .enable     (write_enable),
    .scan_en    (scan_en),
    .gated_clock(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clock),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clock),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

endmodule
