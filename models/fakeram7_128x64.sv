// Single-port 128x64 SRAM model
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // Read data is random after a write or an idle cycle, so that no design relies on it
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {$urandom(), $urandom()};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom(), $urandom()};
    end
  end

endmodule
