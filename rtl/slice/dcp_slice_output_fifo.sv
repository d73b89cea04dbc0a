// Slice output FIFO
module dcp_slice_output_fifo
  import dcp_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [1:0]  result_kind,
  input  logic [8:0]  result_code,
  input  logic [47:0] result_key,
  input  logic [1:0]  credit_return,
  output logic        sending,
  output logic        send_valid,
  output logic [63:0] send_word
);

  localparam int DEPTH = OUTPUT_FIFO_DEPTH;
  localparam int ENTRY_BITS = 2 + LOCAL_CODE_BITS + KEY_BITS;
  localparam int MAX_CREDITS = 16;

  logic [ENTRY_BITS-1:0] result_entry;
  logic [ENTRY_BITS-1:0] entry_values [DEPTH];
  logic [ENTRY_BITS-1:0] stored_head;
  logic [ENTRY_BITS-1:0] send_entry;
  logic [2:0]            count;
  logic [DEPTH-1:0]      read_pointer;
  logic [DEPTH-1:0]      write_pointer;
  logic [4:0]            credits;
  logic                  empty;
  logic                  push;
  logic                  pop;
  logic                  send_clock;

  assign result_entry = {result_kind, result_code, result_key};
  assign empty = (count == 3'd0);

  // Send the head, or bypass an empty FIFO, while a credit is held
  assign sending = (credits != 5'd0) && (result_valid || !empty);
  assign push = result_valid && !(empty && sending);
  assign pop = sending && !empty;

  // Select the head entry
  always_comb begin
    stored_head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored_head |= entry_values[entry] & {ENTRY_BITS{read_pointer[entry]}};
    end
  end

  assign send_entry = empty ? result_entry : stored_head;

  // Store the entries behind clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored_value;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (push && write_pointer[entry]),
      .scan_en    (scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_value <= result_entry;
    end

    assign entry_values[entry] = stored_value;
  end

  // Step the one-hot pointers, the count and the credits
  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      count <= '0;
      credits <= 5'(MAX_CREDITS);
      send_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(pop);
      credits <= credits + 5'(credit_return) - 5'(sending);
      send_valid <= sending;
    end
  end

  // Register the response port
  dcp_clock_gate u_send_gate (
    .clock      (clock),
    .enable     (sending),
    .scan_en    (scan_en),
    .gated_clock(send_clock)
  );

  always_ff @(posedge send_clock) begin
    send_word <= {send_entry[ENTRY_BITS-1 -: 2], 5'd0, send_entry[KEY_BITS +: LOCAL_CODE_BITS], send_entry[KEY_BITS-1:0]};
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

  // The issue rule keeps room for every result in flight
  assert property (@(posedge clock) disable iff (reset || !checks_on) !(push && !pop && count == 3'(DEPTH)))
    else $error("output FIFO overflow");

  // Credits stay between 0 and 16
  assert property (@(posedge clock) disable iff (reset || !checks_on)
                   6'(credits) + 6'(credit_return) <= 6'(MAX_CREDITS) + 6'(sending))
    else $error("response credits above 16");
`endif

endmodule
