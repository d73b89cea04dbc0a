// Bundle sender
module dcp_tile_bundle_send #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [WIDTH-1:0] load_data,
  output logic [WIDTH-1:0] bus,
  output logic             request,
  input  logic             acknowledge,
  output logic             load,
  output logic             acknowledged
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    WAIT,
    UNWIND
  } state_t;

  state_t state;
  logic   acknowledge_sync;
  logic   bus_clock;

  dcp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clock   (clock),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Load the held bus only once the last handshake has unwound
  assign load = (state == IDLE) & start & !acknowledge_sync;
  assign acknowledged = (state == WAIT) & acknowledge_sync;

  dcp_clock_gate u_bus_gate (
    .clock      (clock),
    .enable     (load),
    .scan_en    (scan_en),
    .gated_clock(bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    bus <= load_data;
  end

  // Raise the request a cycle after the bus settles
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= UNWIND;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= ARM;
          end
        end
        ARM: begin
          state <= WAIT;
          request <= 1'b1;
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state <= UNWIND;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
