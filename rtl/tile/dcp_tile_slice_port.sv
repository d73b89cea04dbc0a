// Slice port registers
module dcp_tile_slice_port
  import dcp_pkg::*;
(
  input  logic                      clock,
  input  logic                      scan_en,
  input  logic                      reset,

  // Centre side
  input  logic                      send,
  input  logic [TAG_BITS-1:0]       send_data,
  output logic                      credit_return,
  output logic                      result_valid,
  output logic [58:0]               result_word,
  input  logic [1:0]                result_credit,
  input  logic [3:0]                threshold,
  input  logic [COLUMNS-1:0]        plain,
  input  logic                      clear,
  output logic [3:0]                column,
  output logic [SUM_BITS-1:0]       sum,
  output logic [ZEROS_BITS-1:0]     zeros,
  output logic                      table_full,
  output logic                      ready,

  // Slice side
  output logic                      slice_rst,
  output logic                      req_valid,
  output logic [KEY_BITS-1:0]       req_key,
  output logic [COLUMN_BITS-1:0]    req_column,
  input  logic                      req_credit,
  input  logic                      rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               rsp_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                rsp_credit,
  output logic [3:0]                cfg_threshold,
  output logic [COLUMNS-1:0]        cfg_plain,
  output logic                      cfg_clear,
  input  logic [3:0]                stat_column,
  input  logic [SUM_BITS-1:0]       stat_sum,
  input  logic [ZEROS_BITS-1:0]     stat_zeros,
  input  logic                      stat_table_full,
  input  logic                      stat_ready
);

  logic request_clock;
  logic result_clock;

  dcp_clock_gate u_request_gate (
    .clock      (clock),
    .enable     (send),
    .scan_en    (scan_en),
    .gated_clock(request_clock)
  );

  dcp_clock_gate u_result_gate (
    .clock      (clock),
    .enable     (rsp_valid),
    .scan_en    (scan_en),
    .gated_clock(result_clock)
  );

  // Register requests and credits
  always_ff @(posedge request_clock) begin
    req_key <= send_data[KEY_BITS-1:0];
    req_column <= send_data[TAG_BITS-1:KEY_BITS];
  end

  // Store results without code[11:9] and bits 61:60, which the slice leaves 0
  always_ff @(posedge result_clock) begin
    result_word <= {rsp_word[63:62], rsp_word[56:0]};
  end

  always_ff @(posedge clock) begin
    slice_rst <= reset;
    if (reset) begin
      req_valid <= 1'b0;
      credit_return <= 1'b0;
      result_valid <= 1'b0;
      rsp_credit <= 2'd0;
      cfg_clear <= 1'b0;
    end else begin
      req_valid <= send;
      credit_return <= req_credit;
      result_valid <= rsp_valid;
      rsp_credit <= result_credit;
      cfg_clear <= clear;
    end
  end

  // Register configuration and statistics
  always_ff @(posedge clock) begin
    cfg_threshold <= threshold;
    cfg_plain <= plain;
    column <= stat_column;
    sum <= stat_sum;
    zeros <= stat_zeros;
    table_full <= stat_table_full;
    ready <= stat_ready;
  end

endmodule
