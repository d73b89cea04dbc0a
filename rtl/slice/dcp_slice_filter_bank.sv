// Slice filter bank logic
module dcp_slice_filter_bank (
  input  logic        clock,
  input  logic        zero_active,
  input  logic [6:0]  zero_address,
  input  logic [3:0]  threshold,
  input  logic        read_valid,
  input  logic [6:0]  read_row,
  input  logic [3:0]  read_counter,
  input  logic        newer_valid,
  input  logic        older_valid,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        below
);

  logic [6:0]  i2_row;
  logic [3:0]  i2_counter;
  logic [63:0] current_row;
  logic [63:0] updated_row;
  logic [3:0]  old_count;
  logic [3:0]  new_count;
  logic [6:0]  newer_row;
  logic [63:0] newer_data;
  logic [6:0]  older_row;
  logic [63:0] older_data;

  // Read the probed row
  assign read_enable = read_valid;
  assign read_address = read_row;

  always_ff @(posedge clock) begin
    i2_row <= read_row;
    i2_counter <= read_counter;
  end

  // Forward the writes in flight, the newer first, because the bank is written two edges after the read
  always_comb begin
    if (newer_valid && newer_row == i2_row) begin
      current_row = newer_data;
    end else if (older_valid && older_row == i2_row) begin
      current_row = older_data;
    end else begin
      current_row = read_data;
    end
  end

  // Increment the counter, saturating at 15
  always_comb begin
    old_count = current_row[i2_counter*4 +: 4];
    new_count = (old_count == 4'd15) ? old_count : old_count + 4'd1;
  end

  // Write the counter back through a select per nibble. Yosys reads a variable part-select on the left as a
  // shift by a negative offset, which Verilator takes as offset 0 in the netlist that Yosys writes.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      updated_row[index*4 +: 4] = (i2_counter == 4'(index)) ? new_count : current_row[index*4 +: 4];
    end
  end

  // Hold the writes in flight
  always_ff @(posedge clock) begin
    newer_row <= i2_row;
    newer_data <= updated_row;
    older_row <= newer_row;
    older_data <= newer_data;
  end

  // Compare with the threshold. A threshold of 0 acts as 1 with no mapping, because a count is at least 1 after
  // its own increment.
  always_ff @(posedge clock) begin
    below <= new_count < threshold;
  end

  // Write back, or zero during a clear
  assign write_enable = zero_active || newer_valid;
  assign write_address = zero_active ? zero_address : newer_row;
  assign write_data = zero_active ? 64'd0 : newer_data;

endmodule
