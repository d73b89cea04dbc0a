// Output merge
module dcp_tile_merge
  import dcp_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  head_valid,
  input  logic [LANES-1:0]                      lane_valid,
  input  logic [LANES-1:0][2:0]                 lane_slice,
  input  logic [LANES-1:0][2:0]                 lane_rank,
  input  logic [SLICES-1:0][3:0]                slice_total,
  output logic                                  head_pop,
  input  logic [SLICES-1:0][2:0][58:0]          queue_word,
  input  logic [SLICES-1:0][1:0]                queue_avail,
  output logic [SLICES-1:0][1:0]                queue_pop,
  output logic                                  code_valid,
  input  logic                                  code_ready,
  output logic [LANES*64-1:0]                   code_data,
  output logic [3:0]                            found_count,
  output logic [3:0]                            assigned_count,
  output logic [3:0]                            plain_count,
  output logic                                  idle
);

  // A stored word drops bits 61:60, which are always 0.
  localparam int WORD_BITS = 62;

  logic [SLICES-1:0][3:0]           taken;
  logic [LANES-1:0]                 done;
  logic [LANES-1:0][WORD_BITS-1:0]  assembly;
  logic [LANES-1:0]                 assembly_clock;
  logic                             assembly_complete;
  logic [LANES-1:0][WORD_BITS-1:0]  out_word;
  logic                             out_clock;
  logic                             enable;
  logic [LANES-1:0]                 take;
  logic [LANES-1:0][WORD_BITS-1:0]  new_word;
  logic [LANES-1:0][WORD_BITS-1:0]  merged;
  logic                             finish;
  logic                             out_free;
  logic                             out_load;
  logic                             park;

  assign enable = head_valid & !assembly_complete;

  // Pop up to three results of each slice
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [3:0] remaining;
      remaining = slice_total[slice] - taken[slice];
      if (!enable) begin
        queue_pop[slice] = 2'd0;
      end else if (remaining < {2'b00, queue_avail[slice]}) begin
        queue_pop[slice] = remaining[1:0];
      end else begin
        queue_pop[slice] = queue_avail[slice];
      end
    end
  end

  // Take each lane whose result is within the queue's first three
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]      offset;
      logic [58:0]     result;
      offset = lane_rank[lane] - taken[lane_slice[lane]][2:0];
      take[lane] = enable & lane_valid[lane] & !done[lane] & ({1'b0, offset} < {2'b00, queue_avail[lane_slice[lane]]});
      result = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int port = 0; port < 3; port++) begin
          if (lane_slice[lane] == 3'(slice) && offset == 3'(port)) begin
            result = result | queue_word[slice][port];
          end
        end
      end
      new_word[lane] = {result[58:57], 3'b000, result[56:48], result[47:0]};
      if (result[58]) begin
        new_word[lane][59:57] = lane_slice[lane];
      end
      if (!lane_valid[lane]) begin
        merged[lane] = '0;
      end else if (done[lane]) begin
        merged[lane] = assembly[lane];
      end else begin
        merged[lane] = new_word[lane];
      end
    end
  end

  assign finish = enable & ((done | take | ~lane_valid) == '1);
  assign head_pop = finish;

  // Fill the two-entry output register
  assign out_free = !code_valid | code_ready;
  assign out_load = (assembly_complete | finish) & out_free;
  assign park = finish & !out_free;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_assembly
    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (take[lane] | park),
      .scan_en    (scan_en),
      .gated_clock(assembly_clock[lane])
    );

    logic [WORD_BITS-1:0] value;

    always_ff @(posedge assembly_clock[lane]) begin
      value <= merged[lane];
    end

    assign assembly[lane] = value;
  end

  dcp_clock_gate u_out_gate (
    .clock      (clock),
    .enable     (out_load),
    .scan_en    (scan_en),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_word <= assembly_complete ? assembly : merged;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      taken <= '0;
      done <= '0;
      assembly_complete <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      if (finish) begin
        taken <= '0;
        done <= '0;
      end else begin
        for (int slice = 0; slice < SLICES; slice++) begin
          taken[slice] <= taken[slice] + 4'(queue_pop[slice]);
        end
        done <= done | take;
      end
      assembly_complete <= assembly_complete ? !out_free : park;
      code_valid <= out_load | (code_valid & !code_ready);
    end
  end

  // Drive the code link and count the kinds of the beat on offer
  always_comb begin
    found_count = '0;
    assigned_count = '0;
    plain_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      code_data[64*lane +: 64] = {out_word[lane][61:60], 2'b00, out_word[lane][59:0]};
      found_count = found_count + 4'(out_word[lane][61:60] == KIND_FOUND);
      assigned_count = assigned_count + 4'(out_word[lane][61:60] == KIND_ASSIGNED);
      plain_count = plain_count + 4'(out_word[lane][61:60] == KIND_PLAIN);
    end
  end

  assign idle = !code_valid & !assembly_complete & !head_valid;

`ifndef SYNTHESIS
  // Check that no beat is dropped after the first reset
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clock) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (checks_on && !reset) begin
      assert (!(out_load && code_valid && !code_ready))
        else $error("output beat overwritten");
      assert (!(park && assembly_complete))
        else $error("parked beat overwritten");
    end
  end
`endif

endmodule
