// Slice input queue
module dcp_slice_input_queue
  import dcp_pkg::*;
(
  input  logic                clock,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                arrive_valid,
  input  logic [TAG_BITS-1:0] arrive_tag,
  input  logic                issue,
  output logic                head_valid,
  output logic [TAG_BITS-1:0] head_tag
);

  localparam int DEPTH = INPUT_QUEUE_DEPTH;

  logic [DEPTH-1:0]    read_pointer;
  logic [DEPTH-1:0]    write_pointer;
  logic [2:0]          count;
  logic [2:0]          count_held;
  logic [2:0]          count_issued;
  logic                empty;
  logic                push;
  logic                pop;
  logic [TAG_BITS-1:0] entry_tags [DEPTH];
  logic [TAG_BITS-1:0] stored_head;

  // Bypass an empty queue
  assign empty = (count == 3'd0);
  assign head_valid = arrive_valid || !empty;

  // Select the head entry
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head |= entry_tags[entry] & {TAG_BITS{read_pointer[entry]}};
    end
  end

  assign head_tag = empty ? arrive_tag : stored_head;

  assign push = arrive_valid && !(empty && issue);
  assign pop = issue && !empty;

  // Form both counts ahead of the late issue
  assign count_held = count + 3'(arrive_valid);
  assign count_issued = empty ? 3'd0 : count_held - 3'd1;

  // Store the entries behind clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                entry_clock;
    logic [TAG_BITS-1:0] stored_tag;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (push && write_pointer[entry]),
      .scan_en    (scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tag <= arrive_tag;
    end

    assign entry_tags[entry] = stored_tag;
  end

  // Step the one-hot pointers and the count
  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= issue ? count_issued : count_held;
    end
  end

`ifndef SYNTHESIS
  // Check only after a reset of 8 cycles or more
  // At power-up the reset can be unknown, or pulse for a cycle or two from
  // the random state of its synchronizer, and neither starts the checks.
  logic       checks_on;
  logic [3:0] reset_cycles;

  initial checks_on = 1'b0;
  initial reset_cycles = 4'd0;

  always @(posedge clock) begin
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

  // Credits hold the queue to its depth
  assert property (@(posedge clock) disable iff (reset || !checks_on) !(push && !pop && count == 3'(DEPTH)))
    else $error("input queue overflow");
`endif

endmodule
