// Cuckoo stash
module dcp_cuckoo_stash
  import dcp_pkg::*;
#(
  parameter int DEPTH = STASH_DEPTH
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       push,
  input  logic [TAG_BITS-1:0]        push_tag,
  input  logic [LOCAL_CODE_BITS-1:0] push_code,
  output logic                       full,
  input  logic [TAG_BITS-1:0]        search_tag,
  output logic                       search_hit,
  output logic [LOCAL_CODE_BITS-1:0] search_code
);

  logic [DEPTH-1:0]           entry_valid;
  logic [DEPTH-1:0]           entry_load;
  logic [DEPTH-1:0]           previous_valid;
  logic [TAG_BITS-1:0]        entry_tag [DEPTH];
  logic [LOCAL_CODE_BITS-1:0] entry_code [DEPTH];
  logic [DEPTH-1:0]           entry_match;

  // Pick the first free entry
  // Entries fill from 0 and leave only on a clear, so the valid bits form a thermometer code.
  assign previous_valid = {entry_valid[DEPTH-2:0], 1'b1};
  assign entry_load = {DEPTH{push}} & ~entry_valid & previous_valid;

  assign full = entry_valid[DEPTH-1];

  // Entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                       entry_clock;
    logic [TAG_BITS-1:0]        stored_tag;
    logic [LOCAL_CODE_BITS-1:0] stored_code;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (entry_load[entry]),
      .scan_en    (scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tag <= push_tag;
      stored_code <= push_code;
    end

    assign entry_tag[entry] = stored_tag;
    assign entry_code[entry] = stored_code;
  end

  // Occupancy
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid | entry_load;
    end
  end

  // Search every entry
  always_comb begin
    search_code = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_match[entry] = entry_valid[entry] && entry_tag[entry] == search_tag;
      search_code = search_code | ({LOCAL_CODE_BITS{entry_match[entry]}} & entry_code[entry]);
    end
  end

  assign search_hit = |entry_match;

  // Overfill check
  push_into_full: assert property (@(posedge clock) disable iff (reset || clear) !push || !full);

endmodule
