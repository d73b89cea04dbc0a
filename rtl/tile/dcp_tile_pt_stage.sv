// Pass-through stage
module dcp_tile_pt_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clock,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clock;

  // Load data on a valid beat only
  dcp_clock_gate u_data_gate (
    .clock      (clock),
    .enable     (in_valid),
    .scan_en    (scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge clock) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
  end

endmodule
