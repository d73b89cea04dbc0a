// Column statistics
module dcp_tile_stats
  import dcp_pkg::*;
(
  input  logic                                    clock,
  input  logic                                    reset,
  input  logic                                    restart,
  input  logic                                    enable,
  input  logic [ESTIMATE_BITS-1:0]                limit,
  input  logic [SLICES-1:0][3:0]                  stat_column,
  input  logic [SLICES-1:0][SUM_BITS-1:0]         stat_sum,
  input  logic [SLICES-1:0][ZEROS_BITS-1:0]       stat_zeros,
  input  logic                                    return_valid,
  input  logic [COLUMNS-1:0]                      return_mask,
  output logic [COLUMNS-1:0][ESTIMATE_BITS-1:0]   estimate,
  output logic [COLUMNS-1:0]                      auto_plain
);

  // 2904 * 2^16. Its top 8 bits (181) seed the remainder, because any
  // divisor that does not saturate the quotient is above them.
  localparam logic [27:0] DIVIDEND = 28'd190316544;
  localparam logic [31:0] DIVIDEND_LOW = {12'd0, DIVIDEND[19:0]};
  localparam logic [ESTIMATE_BITS-1:0] SATURATED = '1;
  localparam int RAW_LINEAR_LIMIT = 160;

  typedef enum logic [1:0] {
    CAPTURE,
    LOAD,
    DIVIDE,
    ADD
  } state_t;

  state_t                              state;
  logic [3:0]                          column;
  logic [SLICES-1:0]                   captured;
  logic [SLICES-1:0][SUM_BITS-1:0]     captured_sum;
  logic [SLICES-1:0][ZEROS_BITS-1:0]   captured_zeros;
  logic [2:0]                          slot;
  logic [4:0]                          step;
  logic [SUM_BITS-1:0]                 divisor;
  logic [SUM_BITS:0]                   remainder;
  logic [ESTIMATE_BITS-1:0]            quotient;
  logic [ESTIMATE_BITS+2:0]            total;
  logic [SUM_BITS+1:0]                 shifted;
  logic [SUM_BITS+1:0]                 difference;
  logic [ZEROS_BITS-1:0]               slot_zeros;
  logic [ESTIMATE_BITS-1:0]            slice_estimate;
  logic [ESTIMATE_BITS+2:0]            next_total;
  logic [ESTIMATE_BITS-1:0]            column_estimate;
  logic [8:0]                          linear;
  logic [COLUMNS-1:0]                  set_plain;

  // Divide one bit a cycle
  assign shifted = {remainder, DIVIDEND_LOW[step]};
  assign difference = shifted - {2'b00, divisor};

  // Linear counting for small counts, round(64 * ln(64 / Z))
  always_comb begin
    case (slot_zeros)
      7'd1: linear = 9'd266;
      7'd2: linear = 9'd222;
      7'd3: linear = 9'd196;
      7'd4: linear = 9'd177;
      7'd5: linear = 9'd163;
      7'd6: linear = 9'd151;
      7'd7: linear = 9'd142;
      7'd8: linear = 9'd133;
      7'd9: linear = 9'd126;
      7'd10: linear = 9'd119;
      7'd11: linear = 9'd113;
      7'd12: linear = 9'd107;
      7'd13: linear = 9'd102;
      7'd14: linear = 9'd97;
      7'd15: linear = 9'd93;
      7'd16: linear = 9'd89;
      7'd17: linear = 9'd85;
      7'd18: linear = 9'd81;
      7'd19: linear = 9'd78;
      7'd20: linear = 9'd74;
      7'd21: linear = 9'd71;
      7'd22: linear = 9'd68;
      7'd23: linear = 9'd65;
      7'd24: linear = 9'd63;
      7'd25: linear = 9'd60;
      7'd26: linear = 9'd58;
      7'd27: linear = 9'd55;
      7'd28: linear = 9'd53;
      7'd29: linear = 9'd51;
      7'd30: linear = 9'd48;
      7'd31: linear = 9'd46;
      7'd32: linear = 9'd44;
      7'd33: linear = 9'd42;
      7'd34: linear = 9'd40;
      7'd35: linear = 9'd39;
      7'd36: linear = 9'd37;
      7'd37: linear = 9'd35;
      7'd38: linear = 9'd33;
      7'd39: linear = 9'd32;
      7'd40: linear = 9'd30;
      7'd41: linear = 9'd28;
      7'd42: linear = 9'd27;
      7'd43: linear = 9'd25;
      7'd44: linear = 9'd24;
      7'd45: linear = 9'd23;
      7'd46: linear = 9'd21;
      7'd47: linear = 9'd20;
      7'd48: linear = 9'd18;
      7'd49: linear = 9'd17;
      7'd50: linear = 9'd16;
      7'd51: linear = 9'd15;
      7'd52: linear = 9'd13;
      7'd53: linear = 9'd12;
      7'd54: linear = 9'd11;
      7'd55: linear = 9'd10;
      7'd56: linear = 9'd9;
      7'd57: linear = 9'd7;
      7'd58: linear = 9'd6;
      7'd59: linear = 9'd5;
      7'd60: linear = 9'd4;
      7'd61: linear = 9'd3;
      7'd62: linear = 9'd2;
      7'd63: linear = 9'd1;
      7'd64: linear = 9'd0;
      default: linear = 9'd0;
    endcase
  end

  assign slot_zeros = captured_zeros[slot];
  assign slice_estimate = (quotient <= ESTIMATE_BITS'(RAW_LINEAR_LIMIT) && slot_zeros != '0) ? {11'd0, linear} : quotient;
  assign next_total = total + {3'b000, slice_estimate};
  assign column_estimate = (next_total > {3'b000, SATURATED}) ? SATURATED : next_total[ESTIMATE_BITS-1:0];

  always_comb begin
    set_plain = '0;
    if (state == ADD && slot == 3'(SLICES - 1) && column_estimate > limit) begin
      set_plain[column] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || restart) begin
      state <= CAPTURE;
      column <= '0;
      captured <= '0;
      slot <= '0;
      total <= '0;
      estimate <= '0;
      auto_plain <= '0;
    end else begin
      case (state)
        // Take each slice's sums as it shows this column
        CAPTURE: begin
          for (int slice = 0; slice < SLICES; slice++) begin
            if (enable && !captured[slice] && stat_column[slice] == column) begin
              captured[slice] <= 1'b1;
            end
          end
          if (captured == '1) begin
            state <= LOAD;
            slot <= '0;
            total <= '0;
          end
        end

        // Start a division, or saturate when the sum is below 182
        LOAD: begin
          divisor <= captured_sum[slot];
          remainder <= {{(SUM_BITS-7){1'b0}}, DIVIDEND[27:20]};
          step <= 5'd19;
          if (captured_sum[slot] <= (SUM_BITS)'(DIVIDEND[27:20])) begin
            quotient <= SATURATED;
            state <= ADD;
          end else begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (!difference[SUM_BITS+1]) begin
            remainder <= difference[SUM_BITS:0];
          end else begin
            remainder <= shifted[SUM_BITS:0];
          end
          quotient <= {quotient[ESTIMATE_BITS-2:0], !difference[SUM_BITS+1]};
          step <= step - 5'd1;
          if (step == 5'd0) begin
            state <= ADD;
          end
        end

        // Add the slice estimate and finish the column after the last slice
        ADD: begin
          total <= next_total;
          slot <= slot + 3'd1;
          state <= LOAD;
          if (slot == 3'(SLICES - 1)) begin
            estimate[column] <= column_estimate;
            column <= column + 4'd1;
            captured <= '0;
            state <= CAPTURE;
          end
        end

        default: state <= CAPTURE;
      endcase
      auto_plain <= (auto_plain | set_plain) & ~({COLUMNS{return_valid}} & return_mask);
    end
  end

  // Capture registers need no reset
  always_ff @(posedge clock) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (enable && state == CAPTURE && !captured[slice] && stat_column[slice] == column) begin
        captured_sum[slice] <= stat_sum[slice];
        captured_zeros[slice] <= stat_zeros[slice];
      end
    end
  end

endmodule
