// Slice sketch and column sums
module dcp_slice_sketch
  import dcp_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   init,
  input  logic                   zero_active,
  input  logic [6:0]             zero_address,
  input  logic                   probe_valid,
  input  logic [COLUMN_BITS-1:0] probe_column,
  input  logic [63:0]            probe_hash,
  input  logic                   update_valid,
  input  logic [COLUMN_BITS-1:0] update_column,
  input  logic                   newer_valid,
  input  logic                   older_valid,
  output logic                   read_enable,
  output logic [6:0]             read_address,
  input  logic [63:0]            read_data,
  output logic                   write_enable,
  output logic [6:0]             write_address,
  output logic [63:0]            write_data,
  output logic [COLUMN_BITS-1:0] stat_column,
  output logic [SUM_BITS-1:0]    stat_sum,
  output logic [ZEROS_BITS-1:0]  stat_zeros
);

  localparam int TERM_BITS = SUM_FRACTION_BITS + 1;
  localparam logic [SUM_BITS-1:0] SUM_INIT = SUM_BITS'(64) << SUM_FRACTION_BITS;
  localparam logic [ZEROS_BITS-1:0] ZEROS_INIT = ZEROS_BITS'(64);

  // One plus the leading zeros of the 42 rank bits
  function automatic logic [5:0] rank_of(input logic [41:0] bits);
    logic [5:0] rank;
    rank = 6'd43;
    for (int index = 0; index < 42; index++) begin
      if (bits[index]) rank = 6'(42 - index);
    end
    return rank;
  endfunction

  // Form 2^-old - 2^-new with 16 fraction bits, each term truncated, without a subtractor. Because new is above
  // old, the difference is the run of ones from bit 16-new to bit 15-old, or the single bit of 2^-old where new
  // is above 16 and its own term is cut to 0.
  function automatic logic [TERM_BITS-1:0] term_drop_of(input logic [7:0] old_rank, input logic [5:0] new_rank);
    logic [TERM_BITS-1:0] drop;
    for (int index = 0; index < TERM_BITS; index++) begin
      if (new_rank > 6'd16) begin
        drop[index] = (32'(old_rank) + index == 16);
      end else begin
        drop[index] = (32'(new_rank) + index >= 16) && (32'(old_rank) + index <= 15);
      end
    end
    return drop;
  endfunction

  // Bits 15:0 of the mix feed no sketch field
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            mixed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]             k3_row;
  logic [2:0]             k3_byte;
  logic [5:0]             k3_rank;
  logic [63:0]            current_row;
  logic [63:0]            updated_row;
  logic [7:0]             old_value;
  logic                   grow;
  logic [6:0]             newer_row;
  logic [63:0]            newer_data;
  logic [6:0]             older_row;
  logic [63:0]            older_data;
  logic                   k4_grow;
  logic [COLUMNS-1:0]     k4_column;
  logic [SUM_BITS-1:0]    selected_sum;
  logic [ZEROS_BITS-1:0]  selected_zeros;
  logic [TERM_BITS-1:0]   k4_drop;
  logic                   k4_was_zero;
  logic                   load_init;
  logic [SUM_BITS-1:0]    updated_sum;
  logic [ZEROS_BITS-1:0]  updated_zeros;
  logic [SUM_BITS-1:0]    sums [COLUMNS];
  logic [ZEROS_BITS-1:0]  zeros [COLUMNS];
  logic [COLUMN_BITS-1:0] stat_index;

  // Mix and read the register row one stage after the filter, because the mix is too deep for the I1 cycle
  assign mixed = sketch_mix(probe_hash);
  assign read_enable = probe_valid;
  assign read_address = {probe_column, mixed[21:19]};

  always_ff @(posedge clock) begin
    k3_row <= {probe_column, mixed[21:19]};
    k3_byte <= mixed[18:16];
    k3_rank <= rank_of(mixed[63:22]);
  end

  // Forward the writes in flight, the newer first
  always_comb begin
    if (newer_valid && newer_row == k3_row) begin
      current_row = newer_data;
    end else if (older_valid && older_row == k3_row) begin
      current_row = older_data;
    end else begin
      current_row = read_data;
    end
  end

  // Keep the larger of the register and the rank
  always_comb begin
    old_value = current_row[k3_byte*8 +: 8];
    grow = {2'b00, k3_rank} > old_value;
  end

  // Write the register back through a select per byte, as in the filter banks
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      updated_row[index*8 +: 8] = (grow && k3_byte == 3'(index)) ? {2'b00, k3_rank} : current_row[index*8 +: 8];
    end
  end

  // Hold the writes in flight
  always_ff @(posedge clock) begin
    if (reset) begin
      k4_grow <= 1'b0;
    end else begin
      k4_grow <= update_valid && grow;
    end
  end

  always_ff @(posedge clock) begin
    newer_row <= k3_row;
    newer_data <= updated_row;
    older_row <= newer_row;
    older_data <= newer_data;
    k4_column <= COLUMNS'(1) << update_column;
    k4_drop <= term_drop_of(old_value, k3_rank);
    k4_was_zero <= (old_value == 8'd0);
  end

  // Write back, or zero during a clear
  assign write_enable = zero_active || newer_valid;
  assign write_address = zero_active ? zero_address : newer_row;
  assign write_data = zero_active ? 64'd0 : newer_data;

  // Select the column one-hot, because the sum update is the longest path of the sketch
  always_comb begin
    selected_sum = '0;
    selected_zeros = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      selected_sum |= sums[column] & {SUM_BITS{k4_column[column]}};
      selected_zeros |= zeros[column] & {ZEROS_BITS{k4_column[column]}};
    end
  end

  // Update the column sum and zero count when a register grows
  assign updated_sum = selected_sum - SUM_BITS'(k4_drop);
  assign updated_zeros = selected_zeros - ZEROS_BITS'(k4_was_zero);

  // Set the sums on reset too, so that the statistics port is never unknown
  assign load_init = init || reset;

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    logic                  column_clock;
    logic [SUM_BITS-1:0]   sum;
    logic [ZEROS_BITS-1:0] zero_count;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (load_init || (k4_grow && k4_column[column])),
      .scan_en    (scan_en),
      .gated_clock(column_clock)
    );

    always_ff @(posedge column_clock) begin
      sum <= load_init ? SUM_INIT : updated_sum;
      zero_count <= load_init ? ZEROS_INIT : updated_zeros;
    end

    assign sums[column] = sum;
    assign zeros[column] = zero_count;
  end

  // Step the statistics port through the columns
  always_ff @(posedge clock) begin
    if (reset) begin
      stat_index <= '0;
    end else begin
      stat_index <= stat_index + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    stat_column <= stat_index;
    stat_sum <= sums[stat_index];
    stat_zeros <= zeros[stat_index];
  end

endmodule
