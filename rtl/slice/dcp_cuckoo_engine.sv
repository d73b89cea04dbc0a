// Cuckoo eviction engine
module dcp_cuckoo_engine
  import dcp_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       clear,
  // queue head
  input  logic                       head_valid,
  input  logic [TAG_BITS-1:0]        head_tag,
  input  logic [LOCAL_CODE_BITS-1:0] head_code,
  input  logic [7:0]                 head_index,
  output logic                       pop,
  // table slot
  input  logic [1:0][1:0]            bank_busy,
  input  logic                       target_valid,
  input  logic [TAG_BITS+LOCAL_CODE_BITS-1:0] read_data,
  output logic                       entry_way,
  output logic [7:0]                 entry_index,
  output logic [TAG_BITS-1:0]        entry_tag,
  output logic [LOCAL_CODE_BITS-1:0] entry_code,
  output logic                       stepping,
  output logic                       access,
  output logic                       access_write,
  output logic                       fill,
  // stash
  input  logic                       stash_full,
  output logic                       stash_push,
  output logic                       table_full,
  // search
  input  logic [TAG_BITS-1:0]        search_tag,
  output logic                       search_hit,
  output logic [LOCAL_CODE_BITS-1:0] search_code
);

  localparam int KICK_BITS = $clog2(MAX_KICKS + 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PLACE,
    STATE_CAPTURE,
    STATE_SWAP
  } state_t;

  state_t                     state;
  logic [KICK_BITS-1:0]       entry_kicks;
  logic                       entry_clock;
  logic [TAG_BITS-1:0]        victim_tag;
  logic [LOCAL_CODE_BITS-1:0] victim_code;
  logic                       victim_clock;
  // Only the two way indices of the hash are used.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]                victim_hash;
  // verilator lint_on UNUSEDSIGNAL
  logic                       bank_free;
  logic                       kicks_spent;
  logic                       read;
  logic                       swap;
  logic                       done;
  logic                       load;

  assign bank_free = !bank_busy[entry_way][entry_index[7]];
  assign kicks_spent = entry_kicks == KICK_BITS'(MAX_KICKS);

  // Choose this cycle's step
  always_comb begin
    access = 1'b0;
    access_write = 1'b0;
    fill = 1'b0;
    read = 1'b0;
    swap = 1'b0;
    stash_push = 1'b0;
    done = 1'b0;
    case (state)
      STATE_PLACE: begin
        if (!table_full && kicks_spent) begin
          stash_push = !stash_full;
          done = !stash_full;
        end else if (!table_full && target_valid) begin
          access = bank_free;
          read = bank_free;
        end else if (!table_full) begin
          access = bank_free;
          access_write = 1'b1;
          fill = bank_free;
          done = bank_free;
        end
      end
      STATE_SWAP: begin
        access = bank_free;
        access_write = 1'b1;
        swap = bank_free;
      end
      default: begin
      end
    endcase
  end

  // Flag the states that may use a bank
  // A full table holds the engine in its place step until a clear, and that
  // step then uses no bank.
  assign stepping = (state == STATE_PLACE && !table_full) || state == STATE_SWAP;

  // Take the next queue head
  assign load = head_valid && (state == STATE_IDLE || done);
  assign pop = load;

  // Step state
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      state <= STATE_IDLE;
    end else if (load || swap) begin
      state <= STATE_PLACE;
    end else if (done) begin
      state <= STATE_IDLE;
    end else if (read) begin
      state <= STATE_CAPTURE;
    end else if (state == STATE_CAPTURE) begin
      state <= STATE_SWAP;
    end
  end

  // Mark the table full
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      table_full <= 1'b0;
    end else if (state == STATE_PLACE && kicks_spent && stash_full) begin
      table_full <= 1'b1;
    end
  end

  // Capture the slot occupant
  dcp_clock_gate u_victim_gate (
    .clock      (clock),
    .enable     (state == STATE_CAPTURE),
    .scan_en    (scan_en),
    .gated_clock(victim_clock)
  );

  always_ff @(posedge victim_clock) begin
    victim_tag <= read_data[TAG_BITS-1:0];
    victim_code <= read_data[TAG_BITS +: LOCAL_CODE_BITS];
  end

  // The table keeps neither index, so the occupant's other index is hashed again from its tag.
  assign victim_hash = hash_h2(victim_tag);

  // Load the engine entry
  dcp_clock_gate u_entry_gate (
    .clock      (clock),
    .enable     (load || swap),
    .scan_en    (scan_en),
    .gated_clock(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (load) begin
      entry_tag <= head_tag;
      entry_code <= head_code;
      entry_way <= 1'b0;
      entry_index <= head_index;
      entry_kicks <= '0;
    end else begin
      entry_tag <= victim_tag;
      entry_code <= victim_code;
      entry_way <= !entry_way;
      entry_index <= entry_way ? victim_hash[7:0] : victim_hash[15:8];
      entry_kicks <= entry_kicks + 1'b1;
    end
  end

  // Search the engine entry
  assign search_hit = state != STATE_IDLE && entry_tag == search_tag;
  assign search_code = {LOCAL_CODE_BITS{search_hit}} & entry_code;

endmodule
