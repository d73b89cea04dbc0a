// Taken key word patch
// Each input is a net of the routed Release 1.3 tile. Register outputs are
// taken at their inverting outputs (the names end in _n), since every flop
// of the layout has QN alone.
module dcp_tile_keys_patch (
  input  logic       core_reset,
  input  logic [1:0] state_n,
  input  logic [7:0] seen_low_n,
  input  logic [7:0] ready_n,
  input  logic       key_valid,
  input  logic       key_ready_n,
  input  logic [7:0] lane_valid,
  output logic [3:0] keys_step_next
);

  localparam logic [1:0] SETTLE = 2'd3;

  logic       zeroing;
  logic       taken;
  logic [3:0] words;

  // Rebuild the end of a clear from the control's registers
  assign zeroing = (~state_n == SETTLE) && (seen_low_n == '0) && (ready_n == '0);

  // Count the valid words of the beat taken on the key link
  assign taken = key_valid & !key_ready_n;

  always_comb begin
    words = '0;
    for (int lane = 0; lane < 8; lane++) begin
      words = words + 4'(lane_valid[lane]);
    end
  end

  // Next word step of KEYS, cleared with the counters
  assign keys_step_next = (core_reset || zeroing || !taken) ? 4'd0 : words;

endmodule
