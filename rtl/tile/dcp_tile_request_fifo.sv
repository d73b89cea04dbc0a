// Request FIFO
module dcp_tile_request_fifo
  import dcp_pkg::*;
(
  input  logic                                          clock,
  input  logic                                          reset,
  input  logic                                          scan_en,
  input  logic [1:0]                                    write_count,
  input  logic [LANE_WRITES_PER_CYCLE-1:0][TAG_BITS-1:0] write_data,
  output logic [1:0]                                    space,
  input  logic                                          credit_return,
  input  logic                                          result_arrived,
  output logic                                          send,
  output logic [TAG_BITS-1:0]                           send_data,
  output logic                                          idle
);

  localparam int DEPTH = REQUEST_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][TAG_BITS-1:0] entry;
  logic [DEPTH-1:0]               entry_clock;
  logic [DEPTH-1:0]               head;
  logic [POINTER_BITS-1:0]        tail;
  logic [POINTER_BITS:0]          count;
  logic [2:0]                     credits;
  logic [5:0]                     outstanding;
  logic [POINTER_BITS:0]          free;

  assign free = (POINTER_BITS+1)'(DEPTH) - count;
  assign space = (free >= (POINTER_BITS+1)'(LANE_WRITES_PER_CYCLE)) ? 2'(LANE_WRITES_PER_CYCLE) : free[1:0];

  // Write up to three entries from the tail. Entry i sits in bank i mod 4, so
  // the writes of one cycle go to different banks and share one data mux each.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]          port;
    logic [TAG_BITS-1:0] bank_data;

    assign port = 2'(bank) - tail[1:0];

    always_comb begin
      case (port)
        2'd0: bank_data = write_data[0];
        2'd1: bank_data = write_data[1];
        default: bank_data = write_data[2];
      endcase
    end

    for (genvar row = 0; row < DEPTH / 4; row++) begin : g_row
      localparam int INDEX = 4 * row + bank;
      logic [POINTER_BITS-1:0] offset;
      logic                    write_enable;
      logic [TAG_BITS-1:0]     value;

      assign offset = POINTER_BITS'(INDEX) - tail;
      assign write_enable = {1'b0, offset} < {{(POINTER_BITS-1){1'b0}}, write_count};

      dcp_clock_gate u_gate (
        .clock      (clock),
        .enable     (write_enable),
        .scan_en    (scan_en),
        .gated_clock(entry_clock[INDEX])
      );

      always_ff @(posedge entry_clock[INDEX]) begin
        value <= bank_data;
      end

      assign entry[INDEX] = value;
    end
  end

  // Read the head
  always_comb begin
    send_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      send_data = send_data | ({TAG_BITS{head[index]}} & entry[index]);
    end
  end

  assign send = (count != '0) && (credits != 3'd0);
  assign idle = (count == '0) && (credits == 3'(INPUT_QUEUE_DEPTH)) && (outstanding == '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      head <= DEPTH'(1);
      tail <= '0;
      count <= '0;
      credits <= 3'(INPUT_QUEUE_DEPTH);
      outstanding <= '0;
    end else begin
      if (send) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      tail <= tail + POINTER_BITS'(write_count);
      count <= count + (POINTER_BITS+1)'(write_count) - (POINTER_BITS+1)'(send);
      credits <= credits + 3'(credit_return) - 3'(send);
      outstanding <= outstanding + 6'(send) - 6'(result_arrived);
    end
  end

`ifndef SYNTHESIS
  // Check occupancy and credits after the first reset
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clock) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (checks_on && !reset) begin
      assert (count + (POINTER_BITS+1)'(write_count) <= (POINTER_BITS+1)'(DEPTH) + (POINTER_BITS+1)'(send))
        else $error("request FIFO overflow");
      assert (credits <= 3'(INPUT_QUEUE_DEPTH))
        else $error("request credits above the input queue depth");
      assert (!(credit_return && credits == 3'(INPUT_QUEUE_DEPTH)))
        else $error("request credit returned with every credit held");
      assert (!(result_arrived && outstanding == '0))
        else $error("result without a request");
    end
  end
`endif

endmodule
