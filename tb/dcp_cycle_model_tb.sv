// Distributor and merge cycle model
`timescale 1ns / 1ps

module dcp_cycle_model_tb;

  import dcp_reference_pkg::random_stream;

  localparam int LANES = 8;
  localparam int SLICES = 8;
  localparam int LANE_WRITES = 3;
  localparam int LANE_READS = 3;
  localparam int ROUTE_DEPTH = 32;
  localparam int INPUT_QUEUE = 6;
  localparam int OUTPUT_FIFO = 6;
  localparam int SKID_DEPTH = 2;

  // Hop delays in cycles, from a push to the first cycle the far side can use it
  localparam int REQUEST_HOP = 2;
  localparam int REQUEST_CREDIT_HOP = 3;
  localparam int RESULT_HOP = 2;
  localparam int RESULT_CREDIT_HOP = 3;
  localparam int SLICE_PIPE = 4;

  class tile_cycle_model;
    int request_depth;
    int result_depth;
    random_stream random;

    int skid_ready [$];
    int skid_remaining [$][SLICES];
    bit skid_started [$];
    int route_ready [$];
    int route_remaining [$][SLICES];
    int request_fifo [SLICES][$];
    int request_credits [SLICES];
    int request_credit_return [SLICES][$];
    int input_queue [SLICES][$];
    int pipeline [SLICES][$];
    int output_fifo [SLICES][$];
    int result_credits [SLICES];
    int result_credit_return [SLICES][$];
    int result_queue [SLICES][$];
    int output_skid [$];
    longint beats_in;
    longint beats_out;

    function new(int request_entries, int result_entries, logic [63:0] seed);
      request_depth = request_entries;
      result_depth = result_entries;
      random = new(seed);
      for (int s = 0; s < SLICES; s++) begin
        request_credits[s] = INPUT_QUEUE;
        result_credits[s] = result_depth;
      end
      beats_in = 0;
      beats_out = 0;
    endfunction

    function int ready_count(ref int times [$], input int now);
      int count = 0;
      foreach (times[i]) if (times[i] <= now) count++;
      return count;
    endfunction

    function void step(int now);
      // return credits that have arrived
      for (int s = 0; s < SLICES; s++) begin
        while (request_credit_return[s].size() && request_credit_return[s][0] <= now) begin
          void'(request_credit_return[s].pop_front());
          request_credits[s]++;
        end
        while (result_credit_return[s].size() && result_credit_return[s][0] <= now) begin
          void'(result_credit_return[s].pop_front());
          result_credits[s]++;
        end
      end

      // take a beat while the skid register has room
      if (skid_ready.size() < SKID_DEPTH) begin
        int counts [SLICES];
        for (int s = 0; s < SLICES; s++) counts[s] = 0;
        for (int lane = 0; lane < LANES; lane++) counts[random.below(SLICES)]++;
        skid_ready.push_back(now + 1);
        skid_remaining.push_back(counts);
        skid_started.push_back(1'b0);
        beats_in++;
      end

      // distribute the head beat, three keys per slice and cycle
      if (skid_ready.size() && skid_ready[0] <= now && (skid_started[0] || route_ready.size() < ROUTE_DEPTH)) begin
        bit done = 1'b1;
        if (!skid_started[0]) begin
          route_ready.push_back(now + 1);
          route_remaining.push_back(skid_remaining[0]);
          skid_started[0] = 1'b1;
        end
        for (int s = 0; s < SLICES; s++) begin
          int writes = skid_remaining[0][s];
          if (writes > LANE_WRITES) writes = LANE_WRITES;
          if (writes > request_depth - request_fifo[s].size()) writes = request_depth - request_fifo[s].size();
          for (int i = 0; i < writes; i++) request_fifo[s].push_back(now + 1);
          skid_remaining[0][s] -= writes;
          if (skid_remaining[0][s]) done = 1'b0;
        end
        if (done) begin
          void'(skid_ready.pop_front());
          skid_remaining.pop_front();
          void'(skid_started.pop_front());
        end
      end

      for (int s = 0; s < SLICES; s++) begin
        // send one request on a credit
        if (request_fifo[s].size() && request_fifo[s][0] <= now && request_credits[s] > 0) begin
          void'(request_fifo[s].pop_front());
          request_credits[s]--;
          input_queue[s].push_back(now + REQUEST_HOP);
        end

        // issue one key when the output FIFO has room for it and every older key
        if (input_queue[s].size() && input_queue[s][0] <= now && output_fifo[s].size() + pipeline[s].size() < OUTPUT_FIFO) begin
          void'(input_queue[s].pop_front());
          pipeline[s].push_back(now + SLICE_PIPE);
          request_credit_return[s].push_back(now + REQUEST_CREDIT_HOP);
        end
        while (pipeline[s].size() && pipeline[s][0] <= now) begin
          void'(pipeline[s].pop_front());
          output_fifo[s].push_back(now);
        end

        // send one result on a credit
        if (output_fifo[s].size() && output_fifo[s][0] <= now && result_credits[s] > 0) begin
          void'(output_fifo[s].pop_front());
          result_credits[s]--;
          result_queue[s].push_back(now + RESULT_HOP);
        end
      end

      // merge the head beat, three results per slice and cycle
      if (route_ready.size() && route_ready[0] <= now && output_skid.size() < SKID_DEPTH) begin
        bit done = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          int reads = route_remaining[0][s];
          int available = ready_count(result_queue[s], now);
          if (reads > LANE_READS) reads = LANE_READS;
          if (reads > available) reads = available;
          for (int i = 0; i < reads; i++) begin
            void'(result_queue[s].pop_front());
            result_credit_return[s].push_back(now + RESULT_CREDIT_HOP);
          end
          route_remaining[0][s] -= reads;
          if (route_remaining[0][s]) done = 1'b0;
        end
        if (done) begin
          void'(route_ready.pop_front());
          route_remaining.pop_front();
          output_skid.push_back(now + 1);
        end
      end

      // code_ready is held high
      if (output_skid.size() && output_skid[0] <= now) begin
        void'(output_skid.pop_front());
        beats_out++;
      end
    endfunction
  endclass

  function automatic real keys_per_cycle(int request_entries, int result_entries, int warm, int cycles, logic [63:0] seed);
    tile_cycle_model model = new(request_entries, result_entries, seed);
    longint start;
    for (int now = 0; now < warm; now++) model.step(now);
    start = model.beats_out;
    for (int now = warm; now < warm + cycles; now++) model.step(now);
    return 8.0 * real'(model.beats_out - start) / real'(cycles);
  endfunction

  initial begin
    int cycles = 200000;
    real planned;
    real reduced;
    void'($value$plusargs("cycles=%d", cycles));
    $display("cycle model: uniform slices, code_ready high, %0d cycles", cycles);
    planned = keys_per_cycle(8, 16, 2000, cycles, 64'd1);
    $display("cycle model: 8 request and 16 result entries give %0.2f keys per cycle", planned);
    reduced = keys_per_cycle(4, 8, 2000, cycles, 64'd1);
    $display("cycle model: 4 request and 8 result entries give %0.2f keys per cycle", reduced);
    $display("FIGURE model_keys_per_cycle %0.2f", planned);
    if (planned < 6.0) $display("BENCH FAIL cycle model gives %0.2f keys per cycle, below 6.0", planned);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
