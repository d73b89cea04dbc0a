// Behavioural slice stand-in for the tile unit testbench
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
  output logic [3:0]             stat_column,
  output logic [SUM_BITS-1:0]    stat_sum,
  output logic [ZEROS_BITS-1:0]  stat_zeros,
  output logic                   stat_table_full,
  output logic                   stat_ready,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);
  localparam int ZERO_CYCLES = 40;

  typedef struct packed { logic valid; logic [TAG_BITS-1:0] tag; } stage_t;

  logic [TAG_BITS-1:0] input_queue[$];
  logic [63:0]         output_queue[$];
  stage_t              stage1, stage2, stage3;
  logic                port_valid;
  logic [TAG_BITS-1:0] port_tag;
  logic [1:0]          port_credit;
  logic                port_clear;
  logic [3:0]          port_threshold;
  logic [COLUMNS-1:0]  port_plain;
  int                  credits;
  int                  zero_count;
  int                  fall_delay;
  int unsigned         filter[logic [TAG_BITS-1:0]];
  logic [8:0]          dictionary[logic [TAG_BITS-1:0]];
  int                  next_code[COLUMNS];
  int                  distinct[COLUMNS];
  logic [SUM_BITS-1:0] column15_sum;
  logic [3:0]          column_counter;
  int                  slice_number;
  bit                  reset_seen = 0;

  assign scan_out = scan_in ^ {4{scan_en}};
  assign stat_table_full = 1'b0;

  initial begin
    column_counter = 4'($urandom_range(0, 15));
    column15_sum = '0;
    slice_number = 0;
  end

  function automatic logic [63:0] decide(input logic [TAG_BITS-1:0] tag);
    logic [3:0] column;
    logic [1:0] kind;
    logic [8:0] code;
    int unsigned count;
    int threshold;
    column = tag[TAG_BITS-1:KEY_BITS];
    count = filter.exists(tag) ? filter[tag] : 0;
    if (count == 0) distinct[column]++;
    if (count < 15) count++;
    filter[tag] = count;
    threshold = (port_threshold == 0) ? 1 : int'(port_threshold);
    code = '0;
    if (port_plain[column]) kind = KIND_PLAIN;
    else if (count < threshold) kind = KIND_PLAIN;
    else if (dictionary.exists(tag)) begin kind = KIND_FOUND; code = dictionary[tag]; end
    else if (next_code[column] >= 512) kind = KIND_PLAIN;
    else begin
      kind = KIND_ASSIGNED;
      code = 9'(next_code[column]);
      dictionary[tag] = code;
      next_code[column]++;
    end
    return {kind, 2'b00, 3'b000, code, tag[KEY_BITS-1:0]};
  endfunction

  task automatic wipe();
    filter.delete();
    dictionary.delete();
    for (int c = 0; c < COLUMNS; c++) begin next_code[c] = 0; distinct[c] = 0; end
  endtask

  always @(posedge core_clk) begin
    column_counter <= column_counter + 4'd1;
    stat_column <= column_counter;
    if (column_counter == 4'd15 && column15_sum != '0) begin
      stat_sum <= column15_sum;
      stat_zeros <= '0;
    end else begin
      stat_sum <= SUM_BITS'(64 << 16);
      stat_zeros <= ZEROS_BITS'(64 - ((distinct[column_counter] > 63) ? 63 : distinct[column_counter]));
    end
    if (core_rst) begin
      reset_seen = 1;
      input_queue.delete();
      output_queue.delete();
      stage1 <= '0; stage2 <= '0; stage3 <= '0;
      port_valid <= 1'b0; port_credit <= '0; port_clear <= 1'b0;
      req_credit <= 1'b0; rsp_valid <= 1'b0;
      credits = 16;
      zero_count = ZERO_CYCLES;
      fall_delay = 0;
      stat_ready <= 1'b0;
      wipe();
    end else begin
      // Output register
      if (stage3.valid) output_queue.push_back(decide(stage3.tag));
      credits = credits + int'(port_credit);
      if (credits > 16) $error("slice %0d: more than 16 result credits", slice_number);
      if (output_queue.size() > 0 && credits > 0) begin
        rsp_valid <= 1'b1;
        rsp_word <= output_queue.pop_front();
        credits = credits - 1;
      end else begin
        rsp_valid <= 1'b0;
      end
      stage3 <= stage2;
      stage2 <= stage1;
      // Input queue and issue
      if (port_valid) begin
        if (input_queue.size() >= 6) $error("slice %0d: input queue overflow", slice_number);
        input_queue.push_back(port_tag);
      end
      if (input_queue.size() > 0 && output_queue.size() + stage1.valid + stage2.valid + 1 <= 6) begin
        stage1 <= '{valid: 1'b1, tag: input_queue.pop_front()};
        req_credit <= 1'b1;
      end else begin
        stage1 <= '0;
        req_credit <= 1'b0;
      end
      // Clear
      if (port_clear && reset_seen) begin
        if (input_queue.size() != 0 || output_queue.size() != 0 || stage1.valid || stage2.valid || stage3.valid)
          $error("slice %0d: clear with requests held", slice_number);
        if (credits != 16) $error("slice %0d: clear with %0d result credits", slice_number, credits);
        wipe();
        fall_delay = 3;
        zero_count = ZERO_CYCLES;
      end
      if (fall_delay > 0) begin
        fall_delay--;
        if (fall_delay == 0) stat_ready <= 1'b0;
      end else if (zero_count > 0) begin
        zero_count--;
        stat_ready <= 1'b0;
      end else begin
        stat_ready <= 1'b1;
      end
      port_valid <= req_valid;
      port_tag <= {req_column, req_key};
      port_credit <= rsp_credit;
      port_clear <= cfg_clear;
    end
    port_threshold <= cfg_threshold;
    port_plain <= cfg_plain;
  end
endmodule
