// Route FIFO
module dcp_tile_route_fifo
  import dcp_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              write_valid,
  input  logic [LANES-1:0][3:0]             write_record,
  output logic                              full,
  input  logic                              pop,
  output logic                              head_valid,
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][2:0]             lane_slice,
  output logic [LANES-1:0][2:0]             lane_rank,
  output logic [SLICES-1:0][3:0]            slice_total,
  output logic                              empty
);

  // The head register holds one record, so the store keeps one fewer.
  localparam int DEPTH = ROUTE_FIFO_DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][LANES-1:0][3:0] entry;
  logic [DEPTH-1:0]                 entry_clock;
  logic [DEPTH-1:0]                 tail;
  logic [DEPTH-1:0]                 head;
  logic [COUNT_BITS-1:0]            count;
  logic [LANES-1:0][3:0]            record;
  logic                             load;
  logic                             head_clock;
  logic [LANES-1:0][2:0]            next_rank;
  logic [SLICES-1:0][3:0]           next_total;

  // Store each record at the tail
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (write_valid & tail[index]),
      .scan_en    (scan_en),
      .gated_clock(entry_clock[index])
    );

    logic [LANES-1:0][3:0] value;

    always_ff @(posedge entry_clock[index]) begin
      value <= write_record;
    end

    assign entry[index] = value;
  end

  // Read the oldest record
  always_comb begin
    record = '0;
    for (int index = 0; index < DEPTH; index++) begin
      record = record | ({(LANES*4){head[index]}} & entry[index]);
    end
  end

  // Rank each lane among the lanes of its slice
  always_comb begin
    next_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (record[other][3] && record[other][2:0] == record[lane][2:0]) begin
          next_rank[lane] = next_rank[lane] + 3'd1;
        end
      end
      if (record[lane][3]) begin
        next_total[record[lane][2:0]] = next_total[record[lane][2:0]] + 4'd1;
      end
    end
  end

  assign load = (!head_valid | pop) & (count != '0);
  assign full = (count == COUNT_BITS'(DEPTH));
  assign empty = !head_valid & (count == '0);

  dcp_clock_gate u_head_gate (
    .clock      (clock),
    .enable     (load),
    .scan_en    (scan_en),
    .gated_clock(head_clock)
  );

  always_ff @(posedge head_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] <= record[lane][3];
      lane_slice[lane] <= record[lane][2:0];
    end
    lane_rank <= next_rank;
    slice_total <= next_total;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tail <= DEPTH'(1);
      head <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      if (load) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(write_valid) - COUNT_BITS'(load);
      head_valid <= load | (head_valid & !pop);
    end
  end

`ifndef SYNTHESIS
  // Check occupancy after the first reset
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clock) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (checks_on && !reset) begin
      assert (!(write_valid && full))
        else $error("route FIFO overflow");
      assert (!(pop && !head_valid))
        else $error("route FIFO pop without a record");
    end
  end
`endif

endmodule
