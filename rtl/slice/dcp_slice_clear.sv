// Slice clear sequence
module dcp_slice_clear (
  input  logic       clock,
  input  logic       reset,
  input  logic       clear,
  input  logic       busy,
  output logic       running,
  output logic       zero_active,
  output logic [6:0] zero_address,
  output logic       init
);

  logic draining;

  // Zero the last row together with the flop state
  assign init = zero_active && (zero_address == 7'd127);

  // Drain, zero the banks, then run
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      draining <= 1'b1;
      zero_active <= 1'b0;
      running <= 1'b0;
    end else if (draining && !busy) begin
      draining <= 1'b0;
      zero_active <= 1'b1;
    end else if (init) begin
      zero_active <= 1'b0;
      running <= 1'b1;
    end
  end

  // Step the row address
  always_ff @(posedge clock) begin
    if (!zero_active) begin
      zero_address <= '0;
    end else begin
      zero_address <= zero_address + 7'd1;
    end
  end

endmodule
