// Dictionary-encoding slice
module dcp_slice
  import dcp_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   req_valid,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [COLUMN_BITS-1:0] req_column,
  output logic                   req_credit,
  output logic                   rsp_valid,
  output logic [63:0]            rsp_word,
  input  logic [1:0]             rsp_credit,
  input  logic [3:0]             cfg_threshold,
  input  logic [COLUMNS-1:0]     cfg_plain,
  input  logic                   cfg_clear,
  output logic [COLUMN_BITS-1:0] stat_column,
  output logic [SUM_BITS-1:0]    stat_sum,
  output logic [ZEROS_BITS-1:0]  stat_zeros,
  output logic                   stat_table_full,
  output logic                   stat_ready,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after placement, which leaves scan_in unread in RTL
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out
);

  logic                   reset;
  logic                   arrive_valid;
  logic [TAG_BITS-1:0]    arrive_tag;
  logic [1:0]             credit_return;
  logic [3:0]             threshold;
  logic [COLUMNS-1:0]     plain_columns;
  logic                   clear;

  logic                   head_valid;
  logic [TAG_BITS-1:0]    head_tag;
  logic [1:0]             in_flight;
  logic [3:0]             free_over;
  logic                   queue_room;
  logic [2:0]             reserved;
  logic                   result_sent;
  logic                   fifo_room;
  logic                   issue;

  logic                   i1_valid;
  logic [TAG_BITS-1:0]    i1_tag;
  // Only the filter bits of H1 are read here, because the top routes on H1[63:61]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            i1_h1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]            i1_h2;

  logic                   i2_valid;
  logic [TAG_BITS-1:0]    i2_tag;
  logic [63:0]            i2_h2;
  logic                   lookup_hit;
  logic [8:0]             lookup_code;
  logic                   forward_hit;

  logic                   i3_valid;
  logic [TAG_BITS-1:0]    i3_tag;
  logic [15:0]            i3_index;
  logic                   i3_lookup_hit;
  logic [8:0]             i3_lookup_code;
  logic                   i3_forward_hit;
  logic [8:0]             i3_forward_code;
  logic                   i3_plain;
  logic                   found;
  logic [8:0]             found_code;
  logic [COLUMN_BITS-1:0] i3_column;
  logic [3:0]             bank_below;
  logic [8:0]             next_code;
  logic                   exhausted;
  logic                   assign_code;
  logic [1:0]             result_kind;
  logic [8:0]             result_code;

  logic [4:0]             queue_free;
  logic                   table_full;
  logic                   running;
  logic                   zero_active;
  logic [6:0]             zero_address;
  logic                   init;
  logic                   i4_valid;
  logic                   i5_valid;

  logic [3:0]             filter_read_enable;
  logic [6:0]             filter_read_address [4];
  logic [63:0]            filter_read_data [4];
  logic [3:0]             filter_write_enable;
  logic [6:0]             filter_write_address [4];
  logic [63:0]            filter_write_data [4];
  logic                   sketch_read_enable;
  logic [6:0]             sketch_read_address;
  logic [63:0]            sketch_read_data;
  logic                   sketch_write_enable;
  logic [6:0]             sketch_write_address;
  logic [63:0]            sketch_write_data;

  assign scan_out = '0;

  // Register the ports
  always_ff @(posedge core_clk) begin
    reset <= core_rst;
    arrive_tag <= {req_column, req_key};
    threshold <= cfg_threshold;
    plain_columns <= cfg_plain;
    clear <= cfg_clear;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
      credit_return <= '0;
      req_credit <= 1'b0;
      stat_table_full <= 1'b0;
    end else begin
      arrive_valid <= req_valid;
      credit_return <= rsp_credit;
      req_credit <= issue;
      stat_table_full <= table_full;
    end
  end

  // I0: input queue
  dcp_slice_input_queue u_input_queue (
    .clock       (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .arrive_valid(arrive_valid),
    .arrive_tag  (arrive_tag),
    .issue       (issue),
    .head_valid  (head_valid),
    .head_tag    (head_tag)
  );

  // Reserve an eviction queue entry for every key from I1 to I3
  assign in_flight = 2'(i1_valid) + 2'(i2_valid) + 2'(i3_valid);
  assign free_over[0] = queue_free > 5'd0;
  assign free_over[1] = queue_free > 5'd1;
  assign free_over[2] = queue_free > 5'd2;
  assign free_over[3] = queue_free > 5'd3;
  assign queue_room = table_full || free_over[in_flight];

  // Reserve an output FIFO entry for every key from I1 to I3, counted with the FIFO itself to keep the
  // issue check to one compare
  always_ff @(posedge core_clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(result_sent);
    end
  end

  assign fifo_room = reserved < 3'(OUTPUT_FIFO_DEPTH);
  assign issue = head_valid && running && queue_room && fifo_room;

  // I1: hashes and read addresses
  always_ff @(posedge core_clk) begin
    if (reset) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    i1_tag <= head_tag;
  end

  dcp_slice_hash u_hash (
    .tag(i1_tag),
    .h1 (i1_h1),
    .h2 (i1_h2)
  );

  // Shift the stage valid bits
  always_ff @(posedge core_clk) begin
    if (reset) begin
      i2_valid <= 1'b0;
      i3_valid <= 1'b0;
      i4_valid <= 1'b0;
      i5_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
      i3_valid <= i2_valid;
      i4_valid <= i3_valid;
      i5_valid <= i4_valid;
    end
  end

  // I2: lookup result and the key just assigned in I3
  always_ff @(posedge core_clk) begin
    i2_tag <= i1_tag;
    i2_h2 <= i1_h2;
  end

  assign forward_hit = assign_code && (i2_tag == i3_tag);

  // I3: decision
  always_ff @(posedge core_clk) begin
    i3_tag <= i2_tag;
    i3_index <= i2_h2[15:0];
    i3_lookup_hit <= lookup_hit;
    i3_lookup_code <= lookup_code;
    i3_forward_hit <= forward_hit;
    i3_forward_code <= next_code;
  end

  // Sample the plain bit of the key's column in I2, the stage where the filter takes the threshold. Taken in I3,
  // it lets a key mix an old threshold with new plain columns.
  always_ff @(posedge core_clk) begin
    i3_plain <= plain_columns[i2_tag[TAG_BITS-1 -: COLUMN_BITS]];
  end

  // Merge the two hits here, because the lookup result arrives late in I2
  assign found = i3_lookup_hit || i3_forward_hit;
  assign found_code = i3_forward_hit ? i3_forward_code : i3_lookup_code;

  assign i3_column = i3_tag[TAG_BITS-1 -: COLUMN_BITS];

  // Decide the kind in order of precedence
  always_comb begin
    assign_code = 1'b0;
    result_kind = KIND_PLAIN;
    result_code = '0;
    if (i3_plain || (bank_below != 4'd0)) begin
      result_kind = KIND_PLAIN;
    end else if (found) begin
      result_kind = KIND_FOUND;
      result_code = found_code;
    end else if (table_full || exhausted) begin
      result_kind = KIND_PLAIN;
    end else begin
      result_kind = KIND_ASSIGNED;
      result_code = next_code;
      assign_code = i3_valid;
    end
  end

  dcp_slice_codes u_codes (
    .clock      (core_clk),
    .scan_en    (scan_en),
    .init       (init),
    .column     (i3_column),
    .assign_code(assign_code),
    .next_code  (next_code),
    .exhausted  (exhausted)
  );

  // I4: output FIFO and response port
  dcp_slice_output_fifo u_output_fifo (
    .clock        (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .result_valid (i3_valid),
    .result_kind  (result_kind),
    .result_code  (result_code),
    .result_key   (i3_tag[KEY_BITS-1:0]),
    .credit_return(credit_return),
    .sending      (result_sent),
    .send_valid   (rsp_valid),
    .send_word    (rsp_word)
  );

  // Cuckoo table
  dcp_cuckoo u_cuckoo (
    .clock        (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .clear        (init),
    .lookup_valid (i1_valid),
    .lookup_tag   (i1_tag),
    .lookup_index0(i1_h2[7:0]),
    .lookup_index1(i1_h2[15:8]),
    .lookup_hit   (lookup_hit),
    .lookup_code  (lookup_code),
    .insert_valid (assign_code),
    .insert_tag   (i3_tag),
    .insert_code  (next_code),
    .insert_index0(i3_index[7:0]),
    .insert_index1(i3_index[15:8]),
    .queue_free   (queue_free),
    .table_full   (table_full)
  );

  // Filter banks
  for (genvar bank = 0; bank < 4; bank++) begin : gen_filter
    dcp_slice_filter_bank u_logic (
      .clock        (core_clk),
      .zero_active  (zero_active),
      .zero_address (zero_address),
      .threshold    (threshold),
      .read_valid   (i1_valid),
      .read_row     (i1_h1[11*bank+4 +: 7]),
      .read_counter (i1_h1[11*bank +: 4]),
      .newer_valid  (i3_valid),
      .older_valid  (i4_valid),
      .read_enable  (filter_read_enable[bank]),
      .read_address (filter_read_address[bank]),
      .read_data    (filter_read_data[bank]),
      .write_enable (filter_write_enable[bank]),
      .write_address(filter_write_address[bank]),
      .write_data   (filter_write_data[bank]),
      .below        (bank_below[bank])
    );
  end

  dcp_sram_rf u_filter_bank0 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (filter_read_enable[0]),
    .read_address (filter_read_address[0]),
    .read_data    (filter_read_data[0]),
    .write_enable (filter_write_enable[0]),
    .write_address(filter_write_address[0]),
    .write_data   (filter_write_data[0])
  );

  dcp_sram_rf u_filter_bank1 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (filter_read_enable[1]),
    .read_address (filter_read_address[1]),
    .read_data    (filter_read_data[1]),
    .write_enable (filter_write_enable[1]),
    .write_address(filter_write_address[1]),
    .write_data   (filter_write_data[1])
  );

  dcp_sram_rf u_filter_bank2 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (filter_read_enable[2]),
    .read_address (filter_read_address[2]),
    .read_data    (filter_read_data[2]),
    .write_enable (filter_write_enable[2]),
    .write_address(filter_write_address[2]),
    .write_data   (filter_write_data[2])
  );

  dcp_sram_rf u_filter_bank3 (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (filter_read_enable[3]),
    .read_address (filter_read_address[3]),
    .read_data    (filter_read_data[3]),
    .write_enable (filter_write_enable[3]),
    .write_address(filter_write_address[3]),
    .write_data   (filter_write_data[3])
  );

  // Sketch and statistics
  dcp_slice_sketch u_sketch (
    .clock        (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .init         (init),
    .zero_active  (zero_active),
    .zero_address (zero_address),
    .probe_valid  (i2_valid),
    .probe_column (i2_tag[TAG_BITS-1 -: COLUMN_BITS]),
    .probe_hash   (i2_h2),
    .update_valid (i3_valid),
    .update_column(i3_column),
    .newer_valid  (i4_valid),
    .older_valid  (i5_valid),
    .read_enable  (sketch_read_enable),
    .read_address (sketch_read_address),
    .read_data    (sketch_read_data),
    .write_enable (sketch_write_enable),
    .write_address(sketch_write_address),
    .write_data   (sketch_write_data),
    .stat_column  (stat_column),
    .stat_sum     (stat_sum),
    .stat_zeros   (stat_zeros)
  );

  dcp_sram_rf u_sketch_bank (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .read_enable  (sketch_read_enable),
    .read_address (sketch_read_address),
    .read_data    (sketch_read_data),
    .write_enable (sketch_write_enable),
    .write_address(sketch_write_address),
    .write_data   (sketch_write_data)
  );

  // Clear and reset sequence
  dcp_slice_clear u_clear (
    .clock       (core_clk),
    .reset       (reset),
    .clear       (clear),
    .busy        (i1_valid || i2_valid || i3_valid || i4_valid),
    .running     (stat_ready),
    .zero_active (zero_active),
    .zero_address(zero_address),
    .init        (init)
  );

  assign running = stat_ready;

`ifndef SYNTHESIS
  // Check only after a reset of 8 cycles or more
  // At power-up the reset can be unknown, or pulse for a cycle or two from
  // the random state of its synchronizer, and neither starts the checks.
  logic       checks_on;
  logic [3:0] reset_cycles;

  initial checks_on = 1'b0;
  initial reset_cycles = 4'd0;

  always @(posedge core_clk) begin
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

  // Never insert without an eviction queue entry or into a full table
  assert property (@(posedge core_clk) disable iff (reset || !checks_on) !(assign_code && (queue_free == 5'd0 || table_full)))
    else $error("insert without room in the cuckoo queue");
`endif

endmodule
