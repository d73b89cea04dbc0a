// Key distributor
module dcp_tile_distributor
  import dcp_pkg::*;
(
  input  logic                                                  clock,
  input  logic                                                  reset,
  input  logic                                                  beat_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0]                        beat_tag,
  input  logic [LANES-1:0]                                      beat_lane_valid,
  input  logic [LANES-1:0][2:0]                                 beat_slice,
  input  logic [SLICES-1:0][1:0]                                space,
  input  logic                                                  route_full,
  output logic                                                  finish,
  output logic [SLICES-1:0][1:0]                                write_count,
  output logic [SLICES-1:0][LANE_WRITES_PER_CYCLE-1:0][TAG_BITS-1:0] write_data,
  output logic                                                  route_write,
  output logic [LANES-1:0][3:0]                                 route_record,
  output logic [3:0]                                            key_count
);

  logic [LANES-1:0] sent;
  logic             recorded;
  logic             go;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] taken;

  assign pending = beat_lane_valid & ~sent;
  assign go = beat_valid & (recorded | !route_full);

  // Pick the first three pending lanes of each slice, in lane order. Each
  // lane's rank is counted on its own, to keep the ranks off a carry chain.
  always_comb begin
    taken = '0;
    finish = go;
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [LANES-1:0] match;
      logic [3:0]       total;
      for (int lane = 0; lane < LANES; lane++) begin
        match[lane] = pending[lane] & (beat_slice[lane] == 3'(slice));
      end
      total = 4'($countones(match));
      write_data[slice] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [LANES-1:0] earlier;
        logic [3:0]       rank;
        earlier = match & ((LANES'(1) << lane) - LANES'(1));
        rank = 4'($countones(earlier));
        if (match[lane]) begin
          for (int port = 0; port < LANE_WRITES_PER_CYCLE; port++) begin
            if (rank == 4'(port)) begin
              write_data[slice][port] = write_data[slice][port] | beat_tag[lane];
            end
          end
          if (go && rank < {2'b00, space[slice]}) begin
            taken[lane] = 1'b1;
          end
        end
      end
      if (!go) begin
        write_count[slice] = 2'd0;
      end else if (total < {2'b00, space[slice]}) begin
        write_count[slice] = total[1:0];
      end else begin
        write_count[slice] = space[slice];
      end
      if (total > {2'b00, space[slice]}) begin
        finish = 1'b0;
      end
    end
  end

  // Record the lane-to-slice map once per beat
  assign route_write = go & !recorded;

  always_comb begin
    key_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      route_record[lane] = {beat_lane_valid[lane], beat_slice[lane]};
      if (beat_lane_valid[lane]) begin
        key_count = key_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sent <= '0;
      recorded <= 1'b0;
    end else if (finish) begin
      sent <= '0;
      recorded <= 1'b0;
    end else begin
      sent <= sent | taken;
      recorded <= recorded | route_write;
    end
  end

endmodule
