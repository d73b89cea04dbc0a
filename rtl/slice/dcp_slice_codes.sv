// Slice code counters
module dcp_slice_codes
  import dcp_pkg::*;
(
  input  logic                   clock,
  input  logic                   scan_en,
  input  logic                   init,
  input  logic [COLUMN_BITS-1:0] column,
  input  logic                   assign_code,
  output logic [8:0]             next_code,
  output logic                   exhausted
);

  logic [9:0] counters [COLUMNS];

  // Read the column counter
  assign next_code = counters[column][8:0];
  assign exhausted = counters[column][9];

  // Count the codes given out, up to 512, each column with its own incrementer to keep the column select off the path
  for (genvar index = 0; index < COLUMNS; index++) begin : gen_counter
    logic       counter_clock;
    logic [9:0] count;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (init || (assign_code && column == 4'(index))),
      .scan_en    (scan_en),
      .gated_clock(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      count <= init ? 10'd0 : count + 10'd1;
    end

    assign counters[index] = count;
  end

endmodule
