// Tile parameters and formats
package dcp_pkg;

  import dcp_hash_pkg::*;

  // tile shape
  localparam int LANES = 8;
  localparam int SLICES = 8;
  localparam int COLUMNS = 16;

  // word fields
  localparam int KEY_BITS = 48;
  localparam int COLUMN_BITS = 4;
  localparam int TAG_BITS = KEY_BITS + COLUMN_BITS;
  localparam int LOCAL_CODE_BITS = 9;
  localparam int CODE_BITS = 12;
  localparam int LANE_VALID_BIT = 63;

  // result kinds
  localparam logic [1:0] KIND_EMPTY = 2'b00;
  localparam logic [1:0] KIND_PLAIN = 2'b01;
  localparam logic [1:0] KIND_FOUND = 2'b10;
  localparam logic [1:0] KIND_ASSIGNED = 2'b11;

  // slice sizing
  localparam int EVICT_QUEUE_DEPTH = 16;
  localparam int STASH_DEPTH = 8;
  localparam int MAX_KICKS = 32;
  localparam int INPUT_QUEUE_DEPTH = 6;
  localparam int OUTPUT_FIFO_DEPTH = 6;

  // top sizing
  localparam int REQUEST_FIFO_DEPTH = 8;
  localparam int RESULT_QUEUE_DEPTH = 16;
  localparam int ROUTE_FIFO_DEPTH = 32;
  localparam int LANE_WRITES_PER_CYCLE = 3;

  // statistics format: sum of 2^-M with 16 fraction bits
  localparam int SUM_FRACTION_BITS = 16;
  localparam int SUM_BITS = 7 + SUM_FRACTION_BITS;
  localparam int ZEROS_BITS = 7;
  localparam int ESTIMATE_BITS = 20;

  // H3 hash of {column, key}
  function automatic logic [63:0] hash_h3(input logic [TAG_BITS-1:0][63:0] rows, input logic [TAG_BITS-1:0] tag);
    logic [63:0] value;
    value = '0;
    for (int bit_index = 0; bit_index < TAG_BITS; bit_index++) begin
      if (tag[bit_index]) value = value ^ rows[bit_index];
    end
    return value;
  endfunction

  function automatic logic [63:0] hash_h1(input logic [TAG_BITS-1:0] tag);
    return hash_h3(H1_ROWS, tag);
  endfunction

  function automatic logic [63:0] hash_h2(input logic [TAG_BITS-1:0] tag);
    return hash_h3(H2_ROWS, tag);
  endfunction

  function automatic logic [63:0] rotate_left(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // Mix H2 before the sketch: H3 is linear, and sequential keys would spread
  // too evenly over the registers and ranks for the estimate to hold.
  function automatic logic [63:0] sketch_mix(input logic [63:0] h2);
    logic [63:0] value;
    value = h2;
    value = value ^ (~rotate_left(value, 1) & rotate_left(value, 2));
    value = value ^ rotate_left(value, 13) ^ rotate_left(value, 41);
    value = value ^ (~rotate_left(value, 5) & rotate_left(value, 11));
    value = value ^ rotate_left(value, 13) ^ rotate_left(value, 41);
    return value;
  endfunction

endpackage
