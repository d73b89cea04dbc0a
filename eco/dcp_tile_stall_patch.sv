// Link stall counter patch
// Each input is a net of the routed Release 1.2 tile. Register outputs are
// taken at their inverting outputs (the names end in _n), since every flop
// of the layout has QN alone.
module dcp_tile_stall_patch (
  input  logic        core_clock,
  input  logic        bus_clock,
  input  logic        data_clock,

  // Core control
  input  logic        core_reset,
  input  logic [1:0]  state_n,
  input  logic [7:0]  seen_low_n,
  input  logic [7:0]  ready_n,

  // Links
  input  logic        key_valid,
  input  logic        key_ready_n,
  input  logic        code_valid_n,
  input  logic        code_ready,

  // Register slave
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  input  logic        ahb_htrans_1,
  input  logic [2:0]  ahb_hsize,
  input  logic [11:0] ahb_haddr,
  input  logic        fabric_rst_n,
  input  logic [4:0]  phase_index_n,
  input  logic        status_valid_n,
  input  logic        phase_error_next_old,
  input  logic [31:0] read_data_old,
  output logic        phase_error_next,
  output logic [31:0] read_data
);

  localparam logic [1:0] SETTLE = 2'd3;

  logic        zeroing;
  logic [31:0] key_stalls;
  logic [31:0] code_stalls;
  logic [63:0] bus;
  logic [63:0] data;
  logic [4:0]  phase_index;
  logic        capture;
  logic        stall_address;

  // Rebuild the end of a clear from the control's registers
  assign zeroing = (~state_n == SETTLE) && (seen_low_n == '0) && (ready_n == '0);

  // Count the stalls of each link
  dcp_tile_stall_counter u_key_stalls (
    .clock(core_clock),
    .reset(core_reset),
    .clear(zeroing),
    .stall(key_valid & key_ready_n),
    .count(key_stalls)
  );

  dcp_tile_stall_counter u_code_stalls (
    .clock(core_clock),
    .reset(core_reset),
    .clear(zeroing),
    .stall(!code_valid_n & !code_ready),
    .count(code_stalls)
  );

  // Extend the status bundle's bus and its copy
  always_ff @(posedge bus_clock) begin
    bus <= {key_stalls, code_stalls};
  end

  always_ff @(posedge data_clock) begin
    data <= bus;
  end

  // Map 0x028 and 0x02C, which gave an error before
  assign capture = ahb_hsel & ahb_hready & ahb_htrans_1 & fabric_rst_n;
  assign stall_address = (ahb_haddr[11:3] == 9'h005) && (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign phase_error_next = phase_error_next_old & !(capture & stall_address);

  // Add the two counters to the read data, which is 0 at their addresses
  assign phase_index = ~phase_index_n;
  always_comb begin
    read_data = read_data_old;
    if (!status_valid_n && phase_index == 5'h0A) begin
      read_data = read_data_old | data[63:32];
    end else if (!status_valid_n && phase_index == 5'h0B) begin
      read_data = read_data_old | data[31:0];
    end
  end

endmodule
