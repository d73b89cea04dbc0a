// Slice sketch unit testbench
module dcp_slice_sketch_tb;
  import dcp_pkg::*;

  localparam int RANK_BITS_LOW = 22;
  localparam int SOLVE_TRIES = 400;
  localparam int RANDOM_PROBES = 6000;
  localparam string FILLS [3] = '{"single", "filled", "random"};

  typedef struct {
    int          rank;
    logic [63:0] mixed;
  } rank_check_t;

  typedef struct {
    logic [6:0]  row;
    logic [63:0] data;
  } write_check_t;

  logic                   clock = 1'b0;
  logic                   reset;
  logic                   scan_en;
  logic                   init;
  logic                   zero_active;
  logic [6:0]             zero_address;
  logic                   probe_valid;
  logic [COLUMN_BITS-1:0] probe_column;
  logic [63:0]            probe_hash;
  logic                   update_valid;
  logic [COLUMN_BITS-1:0] update_column;
  logic                   newer_valid;
  logic                   older_valid;
  logic                   read_enable;
  logic [6:0]             read_address;
  logic [63:0]            read_data;
  logic                   write_enable;
  logic [6:0]             write_address;
  logic [63:0]            write_data;
  logic [COLUMN_BITS-1:0] stat_column;
  logic [SUM_BITS-1:0]    stat_sum;
  logic [ZEROS_BITS-1:0]  stat_zeros;

  dcp_slice_sketch dut (.*);
  dcp_sram_rf u_bank (.*);

  always #1 clock = ~clock;

  // Follow each probe through the stages as the slice does
  always_ff @(posedge clock) begin
    if (reset) begin
      {older_valid, newer_valid, update_valid} <= '0;
    end else begin
      {older_valid, newer_valid, update_valid} <= {newer_valid, update_valid, probe_valid};
    end
    update_column <= probe_column;
  end

  // Reference model
  logic [7:0]   model [COLUMNS][64];
  rank_check_t  rank_checks [$];
  write_check_t write_checks [$];

  // Counters
  int errors;
  int probes;
  int ranks_checked;
  int writes_checked;
  int stats_checked;
  int solve_tries;
  int rank_seen [44];

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= 10) begin
      $fatal(1, "stopping after 10 errors");
    end
  endtask

  // Mix and rank as the interface description gives them
  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic logic [63:0] mix_nonlinear(input logic [63:0] value, input int inverted_amount, input int kept_amount);
    return value ^ (~rotl(value, inverted_amount) & rotl(value, kept_amount));
  endfunction

  function automatic logic [63:0] mix_linear(input logic [63:0] value);
    return value ^ rotl(value, 13) ^ rotl(value, 41);
  endfunction

  function automatic logic [63:0] reference_mix(input logic [63:0] h2);
    return mix_linear(mix_nonlinear(mix_linear(mix_nonlinear(h2, 1, 2)), 5, 11));
  endfunction

  // One plus the leading zeros of S[63:22], 43 when they are all zero
  function automatic int reference_rank(input logic [63:0] mixed);
    for (int position = 63; position >= RANK_BITS_LOW; position--) begin
      if (mixed[position]) return 64 - position;
    end
    return 43;
  endfunction

  // Undo the linear step
  // It is I + R^13 + R^41 for a rotation R, so its 64th power is I and its inverse is its 63rd power.
  function automatic logic [63:0] undo_linear(input logic [63:0] value);
    for (int step = 0; step < 63; step++) begin
      value = mix_linear(value);
    end
    return value;
  endfunction

  // Find some input whose nonlinear step gives the value, from a guess of its top bits
  // Bit i of the step needs bits i - inverted_amount and i - kept_amount of the input, both below i
  // or in the guess, so the guess of the top kept_amount bits fixes the rest from bit 0 up.
  // On 64 bits the step is not one to one, and some values have no input at all.
  function automatic bit undo_nonlinear(input logic [63:0] value, input int inverted_amount, input int kept_amount,
                                        output logic [63:0] found);
    logic [63:0] candidate;
    int          first;
    int          guess;
    first = $urandom_range((1 << kept_amount) - 1);
    for (int count = 0; count < (1 << kept_amount); count++) begin
      guess = (first + count) % (1 << kept_amount);
      candidate = '0;
      for (int index = 0; index < kept_amount; index++) begin
        candidate[64 - kept_amount + index] = guess[index];
      end
      for (int index = 0; index < 64 - kept_amount; index++) begin
        candidate[index] = value[index] ^ (!candidate[(index - inverted_amount + 64) % 64]
                                           && candidate[(index - kept_amount + 64) % 64]);
      end
      if (mix_nonlinear(candidate, inverted_amount, kept_amount) == value) begin
        found = candidate;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Find a probe hash whose mix is the target
  function automatic bit unmix(input logic [63:0] target, output logic [63:0] hash);
    logic [63:0] inner;
    logic [63:0] outer;
    if (!undo_nonlinear(undo_linear(target), 5, 11, inner)) return 1'b0;
    if (!undo_nonlinear(undo_linear(inner), 1, 2, outer)) return 1'b0;
    hash = outer;
    return reference_mix(hash) == target;
  endfunction

  // Build a mix whose highest set rank bit is at the position, none below 22
  // Below that bit, the rank bits are zero (single), one (filled) or random.
  function automatic logic [63:0] directed_mix(input int position, input string fill, input logic [5:0] register);
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    for (int index = RANK_BITS_LOW; index < 64; index++) begin
      if (index > position) begin
        value[index] = 1'b0;
      end else if (index == position) begin
        value[index] = 1'b1;
      end else if (fill == "single") begin
        value[index] = 1'b0;
      end else if (fill == "filled") begin
        value[index] = 1'b1;
      end
    end
    value[21:16] = register;
    return value;
  endfunction

  function automatic logic [SUM_BITS-1:0] model_sum(input int column);
    logic [SUM_BITS-1:0] sum;
    sum = '0;
    for (int index = 0; index < 64; index++) begin
      if (model[column][index] <= 8'd16) begin
        sum += SUM_BITS'(1) << (16 - model[column][index]);
      end
    end
    return sum;
  endfunction

  function automatic logic [ZEROS_BITS-1:0] model_zeros(input int column);
    logic [ZEROS_BITS-1:0] count;
    count = '0;
    for (int index = 0; index < 64; index++) begin
      count += ZEROS_BITS'(model[column][index] == 8'd0);
    end
    return count;
  endfunction

  // Check the rank in I2 and the row written back from I3
  task automatic check_stages();
    rank_check_t  rank_check;
    write_check_t write_check;
    if (update_valid) begin
      rank_check = rank_checks.pop_front();
      ranks_checked++;
      if (dut.k3_rank !== 6'(rank_check.rank)) begin
        fail($sformatf("mix %h: rank %0d, expected %0d", rank_check.mixed, dut.k3_rank, rank_check.rank));
      end
    end
    if (newer_valid) begin
      write_check = write_checks.pop_front();
      writes_checked++;
      if (write_enable !== 1'b1 || write_address !== write_check.row || write_data !== write_check.data) begin
        fail($sformatf("row %0d: wrote %h to row %0d (enable %b), expected %h",
                       write_check.row, write_data, write_address, write_enable, write_check.data));
      end
    end
  endtask

  // Present one probe, or none, for the next edge
  task automatic step(input logic valid, input logic [COLUMN_BITS-1:0] column, input logic [63:0] hash);
    logic [63:0]  mixed;
    logic [5:0]   register;
    int           rank;
    write_check_t write_check;
    @(negedge clock);
    check_stages();
    probe_valid = valid;
    probe_column = column;
    probe_hash = hash;
    if (!valid) return;

    // Update the model in probe order
    probes++;
    mixed = reference_mix(hash);
    rank = reference_rank(mixed);
    register = mixed[21:16];
    rank_seen[rank]++;
    rank_checks.push_back('{rank: rank, mixed: mixed});
    if (8'(rank) > model[column][register]) begin
      model[column][register] = 8'(rank);
    end
    write_check.row = {column, register[5:3]};
    for (int index = 0; index < 8; index++) begin
      write_check.data[index*8 +: 8] = model[column][{register[5:3], 3'(index)}];
    end
    write_checks.push_back(write_check);
  endtask

  // Let the pipeline empty, then read every column's statistics
  task automatic check_statistics();
    repeat (4) begin
      step(1'b0, '0, '0);
    end
    repeat (COLUMNS + 1) begin
      @(negedge clock);
      stats_checked++;
      if (stat_sum !== model_sum(stat_column) || stat_zeros !== model_zeros(stat_column)) begin
        fail($sformatf("column %0d: sum %h and %0d zero registers, expected %h and %0d",
                       stat_column, stat_sum, stat_zeros, model_sum(stat_column), model_zeros(stat_column)));
      end
    end
  endtask

  // Probe a mix with its highest set rank bit at the position, in a register not used before
  task automatic probe_directed(input int position, input string fill, input int number);
    logic [63:0] target;
    logic [63:0] hash;
    int          tries;
    tries = 0;
    do begin
      tries++;
      target = directed_mix(position, fill, 6'(number / COLUMNS));
    end while (!unmix(target, hash) && tries < SOLVE_TRIES);
    solve_tries += tries;
    if (reference_mix(hash) !== target) begin
      fail($sformatf("no probe hash found for bit %0d (%s) in %0d tries", position, fill, tries));
      return;
    end
    step(1'b1, COLUMN_BITS'(number % COLUMNS), hash);
  endtask

  initial begin
    int number;

    reset = 1'b1;
    scan_en = 1'b0;
    init = 1'b0;
    zero_active = 1'b0;
    zero_address = '0;
    probe_valid = 1'b0;
    probe_column = '0;
    probe_hash = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      for (int index = 0; index < 64; index++) begin
        model[column][index] = '0;
      end
    end
    repeat (4) @(negedge clock);
    reset = 1'b0;

    // Zero the bank as a clear does
    $display("phase 1: zero the registers");
    zero_active = 1'b1;
    for (int row = 0; row < 128; row++) begin
      zero_address = 7'(row);
      init = row == 127;
      @(negedge clock);
    end
    zero_active = 1'b0;
    init = 1'b0;
    check_statistics();

    // Check the package's mix against the reference
    for (int count = 0; count < 200; count++) begin
      logic [63:0] hash;
      hash = {$urandom(), $urandom()};
      if (sketch_mix(hash) != reference_mix(hash)) begin
        fail($sformatf("hash %h: package mix %h, reference %h", hash, sketch_mix(hash), reference_mix(hash)));
      end
    end

    // Put the deciding one at every rank bit, and at none
    $display("phase 2: one probe for each highest rank bit, S[63] to S[22], and all rank bits zero");
    number = 0;
    foreach (FILLS[fill]) begin
      for (int position = 63; position >= RANK_BITS_LOW; position--) begin
        probe_directed(position, FILLS[fill], number);
        number++;
      end
      $display("  %s bits below: %0d probes, %0d ranks checked, %0d tries to solve the mix so far",
               FILLS[fill], number, ranks_checked, solve_tries);
    end
    probe_directed(RANK_BITS_LOW - 1, "single", number);
    number++;
    check_statistics();
    for (int rank = 1; rank <= 43; rank++) begin
      if (rank_seen[rank] == 0) begin
        fail($sformatf("rank %0d never probed", rank));
      end
    end
    $display("  %0d directed probes, every rank from 1 to 43 checked", number);

    // Probe random hashes on few rows, back to back, through the forwarding
    $display("phase 3: %0d random probes on two columns", RANDOM_PROBES);
    for (int count = 0; count < RANDOM_PROBES; count++) begin
      step($urandom_range(99) < 80, $urandom_range(1) ? 4'd5 : 4'd10, {$urandom(), $urandom()});
      if (count % 2000 == 1999) begin
        $display("  probe %0d: %0d ranks and %0d writes checked", count + 1, ranks_checked, writes_checked);
      end
    end
    check_statistics();

    $display("probes %0d, ranks checked %0d, writes checked %0d, statistics checked %0d", probes, ranks_checked, writes_checked, stats_checked);
    if (ranks_checked != probes || writes_checked != probes || rank_checks.size() != 0 || write_checks.size() != 0) begin
      fail("a probe was not checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
