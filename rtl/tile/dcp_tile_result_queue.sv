// Result queue
module dcp_tile_result_queue #(
  parameter int WIDTH = 59
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_word,
  input  logic [1:0]            pop,
  output logic [2:0][WIDTH-1:0] word,
  output logic [1:0]            avail,
  output logic                  empty
);

  localparam int DEPTH = dcp_pkg::RESULT_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  localparam int BANKS = 4;
  localparam int ROWS = DEPTH / BANKS;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_clock;
  logic [DEPTH-1:0]            tail;
  logic [3:0]                  head;
  logic [BANKS-1:0][WIDTH-1:0] bank_word;
  logic [COUNT_BITS-1:0]       count;

  // Write one entry at the tail
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] value;

    dcp_clock_gate u_gate (
      .clock      (clock),
      .enable     (write_valid & tail[index]),
      .scan_en    (scan_en),
      .gated_clock(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      value <= write_word;
    end

    assign entry[index] = value;
  end

  // Read the three entries from the head, one from each bank. Entry i sits in
  // bank i mod 4, so consecutive entries never share a bank.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] row;
      row = head[3:2] + ((2'(bank) < head[1:0]) ? 2'd1 : 2'd0);
      bank_word[bank] = '0;
      for (int index = 0; index < ROWS; index++) begin
        if (row == 2'(index)) begin
          bank_word[bank] = bank_word[bank] | entry[BANKS * index + bank];
        end
      end
    end
    for (int port = 0; port < 3; port++) begin
      word[port] = bank_word[head[1:0] + 2'(port)];
    end
  end

  assign avail = (count >= COUNT_BITS'(3)) ? 2'd3 : count[1:0];
  assign empty = (count == '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      tail <= DEPTH'(1);
      head <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      head <= head + 4'(pop);
      count <= count + COUNT_BITS'(write_valid) - COUNT_BITS'(pop);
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
      assert (!(write_valid && count == COUNT_BITS'(DEPTH)))
        else $error("result queue overflow");
      assert ({1'b0, pop} <= {1'b0, avail})
        else $error("result queue underflow");
    end
  end
`endif

endmodule
