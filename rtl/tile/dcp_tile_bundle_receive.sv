// Bundle receiver
module dcp_tile_bundle_receive #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] bus,
  input  logic             request,
  input  logic             finish,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data,
  output logic             fresh,
  output logic             valid
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   request_sync;
  logic   capture;
  logic   data_clock;

  dcp_sync #(.WIDTH(1)) u_request_sync (
    .clock   (clock),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Sample the held bus once per request
  assign capture = (state == IDLE) & request_sync;

  dcp_clock_gate u_data_gate (
    .clock      (clock),
    .enable     (capture),
    .scan_en    (scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= bus;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      fresh <= 1'b0;
      valid <= 1'b0;
    end else begin
      fresh <= capture;
      valid <= valid | capture;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (finish) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
