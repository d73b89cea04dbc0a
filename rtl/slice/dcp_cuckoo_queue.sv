// Cuckoo eviction queue
module dcp_cuckoo_queue
  import dcp_pkg::*;
#(
  parameter int DEPTH = EVICT_QUEUE_DEPTH
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       push,
  input  logic [TAG_BITS-1:0]        push_tag,
  input  logic [LOCAL_CODE_BITS-1:0] push_code,
  input  logic [7:0]                 push_index,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [TAG_BITS-1:0]        head_tag,
  output logic [LOCAL_CODE_BITS-1:0] head_code,
  output logic [7:0]                 head_index,
  output logic [4:0]                 free,
  input  logic [TAG_BITS-1:0]        search_tag,
  output logic                       search_hit,
  output logic [LOCAL_CODE_BITS-1:0] search_code
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]    head_pointer;
  logic [POINTER_BITS-1:0]    tail_pointer;
  logic [DEPTH-1:0]           entry_valid;
  logic [TAG_BITS-1:0]        entry_tag [DEPTH];
  logic [LOCAL_CODE_BITS-1:0] entry_code [DEPTH];
  logic [7:0]                 entry_index [DEPTH];
  logic [DEPTH-1:0]           entry_match;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // Entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                       entry_clock;
    logic [TAG_BITS-1:0]        stored_tag;
    logic [LOCAL_CODE_BITS-1:0] stored_code;
    logic [7:0]                 stored_index;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (push && tail_pointer == POINTER_BITS'(entry)),
      .scan_en    (scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tag <= push_tag;
      stored_code <= push_code;
      stored_index <= push_index;
    end

    assign entry_tag[entry] = stored_tag;
    assign entry_code[entry] = stored_code;
    assign entry_index[entry] = stored_index;
  end

  // Pointers and occupancy
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      entry_valid <= '0;
      free <= 5'(DEPTH);
    end else begin
      if (push) begin
        tail_pointer <= advance(tail_pointer);
        entry_valid[tail_pointer] <= 1'b1;
      end
      if (pop) begin
        head_pointer <= advance(head_pointer);
        entry_valid[head_pointer] <= 1'b0;
      end
      free <= free - 5'(push) + 5'(pop);
    end
  end

  // Head entry
  assign head_valid = entry_valid[head_pointer];
  assign head_tag = entry_tag[head_pointer];
  assign head_code = entry_code[head_pointer];
  assign head_index = entry_index[head_pointer];

  // Search every entry
  always_comb begin
    search_code = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_match[entry] = entry_valid[entry] && entry_tag[entry] == search_tag;
      search_code = search_code | ({LOCAL_CODE_BITS{entry_match[entry]}} & entry_code[entry]);
    end
  end

  assign search_hit = |entry_match;

`ifndef SYNTHESIS
  // Check only after a reset of 8 cycles or more
  // At power-up the reset can be unknown, or pulse for a cycle or two from
  // the random state of its synchronizer, and neither starts the checks.
  logic       checks_on;
  logic [3:0] reset_cycles;

  initial checks_on = 1'b0;
  initial reset_cycles = 4'd0;

  always @(posedge clock) begin
    if (reset) begin
      if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
      end
    end else begin
      reset_cycles <= 4'd0;
    end
    if (reset_cycles == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  // Occupancy checks
  push_into_full: assert property (@(posedge clock) disable iff (reset || clear || !checks_on) !push || free != 5'd0);
  pop_from_empty: assert property (@(posedge clock) disable iff (reset || clear || !checks_on) !pop || head_valid);
`endif

endmodule
