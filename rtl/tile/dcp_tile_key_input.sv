// Key input register
module dcp_tile_key_input
  import dcp_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                open,
  input  logic                                key_valid,
  output logic                                key_ready,
  input  logic [LANES*64-1:0]                 key_data,
  input  logic                                finish,
  output logic                                beat_valid,
  output logic                                skid_valid,
  output logic [LANES-1:0][TAG_BITS-1:0]      beat_tag,
  output logic [LANES-1:0]                    beat_lane_valid,
  output logic [LANES-1:0][2:0]               beat_slice
);

  logic [LANES-1:0][TAG_BITS-1:0] in_tag;
  logic [LANES-1:0][2:0]          in_slice;
  logic [LANES-1:0]               in_valid;
  logic [LANES-1:0]               skid_lane_valid;
  logic [LANES-1:0][TAG_BITS-1:0] skid_tag;
  logic [LANES-1:0][2:0]          skid_slice;
  logic                           accept;
  logic                           main_free;
  logic                           load_main;
  logic                           load_skid;
  logic                           skid_next;
  logic                           main_clock;
  logic                           skid_clock;

  // Only H1[63:61] is needed, and synthesis drops the other rows
  function automatic logic [2:0] slice_select(input logic [TAG_BITS-1:0] tag);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] h1;
    /* verilator lint_on UNUSEDSIGNAL */
    h1 = hash_h1(tag);
    return h1[63:61];
  endfunction

  // Hash each lane to its slice
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_tag[lane] = key_data[64*lane +: TAG_BITS];
      in_valid[lane] = key_data[64*lane+LANE_VALID_BIT];
      in_slice[lane] = slice_select(in_tag[lane]);
    end
  end

  // Steer the beat into the main or skid entry
  assign accept = key_valid & key_ready;
  assign main_free = !beat_valid | finish;
  assign load_main = main_free & (skid_valid | accept);
  assign load_skid = accept & !main_free;
  assign skid_next = skid_valid ? !main_free : load_skid;

  dcp_clock_gate u_main_gate (
    .clock      (clock),
    .enable     (load_main),
    .scan_en    (scan_en),
    .gated_clock(main_clock)
  );

  dcp_clock_gate u_skid_gate (
    .clock      (clock),
    .enable     (load_skid),
    .scan_en    (scan_en),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge main_clock) begin
    beat_tag <= skid_valid ? skid_tag : in_tag;
    beat_lane_valid <= skid_valid ? skid_lane_valid : in_valid;
    beat_slice <= skid_valid ? skid_slice : in_slice;
  end

  always_ff @(posedge skid_clock) begin
    skid_tag <= in_tag;
    skid_lane_valid <= in_valid;
    skid_slice <= in_slice;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      key_ready <= 1'b0;
    end else begin
      beat_valid <= !main_free | skid_valid | accept;
      skid_valid <= skid_next;
      key_ready <= open & !skid_next;
    end
  end

endmodule
