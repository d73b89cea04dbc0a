// Core control
module dcp_tile_control
  import dcp_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic               config_valid,
  input  logic               command_fresh,
  input  logic               command_clear,
  output logic               command_done,
  input  logic               drain_idle,
  input  logic               key_ready,
  input  logic [SLICES-1:0]  stat_ready,
  output logic               key_open,
  output logic               slice_clear,
  output logic               zeroing,
  output logic               clear_busy,
  output logic               stats_enable,
  input  logic               beat_taken,
  input  logic               code_taken,
  input  logic [3:0]         keys_add,
  input  logic [3:0]         found_add,
  input  logic [3:0]         assigned_add,
  input  logic [3:0]         plain_add,
  output logic [31:0]        keys,
  output logic [31:0]        found,
  output logic [31:0]        assigned,
  output logic [31:0]        plain
);

  typedef enum logic [1:0] {
    RUN,
    DRAIN,
    PULSE,
    SETTLE
  } state_t;

  state_t            state;
  logic [SLICES-1:0] seen_low;
  logic              drain_idle_q;
  logic              slices_ready;
  logic [3:0]        keys_step;
  logic [3:0]        found_step;
  logic [3:0]        assigned_step;
  logic [3:0]        plain_step;

  // A slice is ready once its stat_ready has fallen and risen again, because
  // stat_ready takes a few cycles to fall after a reset or a clear.
  assign slices_ready = (seen_low == '1) && (stat_ready == '1);

  assign zeroing = (state == SETTLE) & slices_ready;
  assign command_done = (command_fresh & !command_clear) | zeroing;
  assign clear_busy = (state != RUN);
  assign stats_enable = config_valid & slices_ready & (state == RUN);

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= RUN;
      seen_low <= '0;
      key_open <= 1'b0;
      slice_clear <= 1'b0;
      drain_idle_q <= 1'b0;
    end else begin
      drain_idle_q <= drain_idle;
      slice_clear <= 1'b0;
      seen_low <= seen_low | ~stat_ready;
      key_open <= config_valid & slices_ready & (state == RUN) & !(command_fresh & command_clear);
      case (state)
        RUN: begin
          if (command_fresh && command_clear) begin
            state <= DRAIN;
          end
        end

        // Wait until every accepted beat has left on the code link
        DRAIN: begin
          if (drain_idle_q && drain_idle && !key_ready) begin
            state <= PULSE;
            slice_clear <= 1'b1;
          end
        end

        PULSE: begin
          state <= SETTLE;
          seen_low <= '0;
        end

        default: begin
          if (slices_ready) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

  // Count words a cycle late, to keep the adders off the beat and code_ready paths
  always_ff @(posedge clock) begin
    if (reset || zeroing) begin
      keys_step <= '0;
      found_step <= '0;
      assigned_step <= '0;
      plain_step <= '0;
      keys <= '0;
      found <= '0;
      assigned <= '0;
      plain <= '0;
    end else begin
      keys_step <= beat_taken ? keys_add : 4'd0;
      found_step <= code_taken ? found_add : 4'd0;
      assigned_step <= code_taken ? assigned_add : 4'd0;
      plain_step <= code_taken ? plain_add : 4'd0;
      keys <= keys + 32'(keys_step);
      found <= found + 32'(found_step);
      assigned <= assigned + 32'(assigned_step);
      plain <= plain + 32'(plain_step);
    end
  end

endmodule
