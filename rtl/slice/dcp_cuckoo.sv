// Cuckoo table
module dcp_cuckoo
  import dcp_pkg::*;
(
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       clear,
  // lookup, addresses in I1 and result in I2
  input  logic                       lookup_valid,
  input  logic [TAG_BITS-1:0]        lookup_tag,
  input  logic [7:0]                 lookup_index0,
  input  logic [7:0]                 lookup_index1,
  output logic                       lookup_hit,
  output logic [LOCAL_CODE_BITS-1:0] lookup_code,
  // insert in I3
  input  logic                       insert_valid,
  input  logic [TAG_BITS-1:0]        insert_tag,
  input  logic [LOCAL_CODE_BITS-1:0] insert_code,
  input  logic [7:0]                 insert_index0,
  // New entries always start in way 0, and a moved entry hashes its way 1 index again.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                 insert_index1,
  // verilator lint_on UNUSEDSIGNAL
  // status
  output logic [4:0]                 queue_free,
  output logic                       table_full
);

  localparam int CODE_LSB = TAG_BITS;

  // Bank ports, indexed [way][bank]
  logic [1:0][1:0]       bank_claim;
  logic [1:0][1:0]       bank_select;
  logic [1:0][1:0]       bank_enable;
  logic [1:0][1:0]       bank_clock_enable;
  logic [1:0][1:0]       bank_write;
  logic [1:0][1:0][6:0]  bank_address;
  logic [1:0][1:0][63:0] bank_read_data;
  logic [63:0]           bank_write_data;
  logic [1:0][6:0]       lookup_row;

  // Slot valid bits, indexed [way][index]
  logic [1:0][255:0] slot_valid;

  // Lookup in I2
  logic                       search_valid;
  logic                       search_clock;
  logic [TAG_BITS-1:0]        search_tag;
  logic [1:0]                 search_bank;
  logic [1:0]                 search_slot_valid;
  logic [1:0][63:0]           way_word;
  logic [1:0]                 way_match;
  logic                       queue_hit;
  logic [LOCAL_CODE_BITS-1:0] queue_code;
  logic                       stash_hit;
  logic [LOCAL_CODE_BITS-1:0] stash_code;
  logic                       engine_hit;
  logic [LOCAL_CODE_BITS-1:0] engine_code;

  // Queue and engine
  logic                       head_valid;
  logic [TAG_BITS-1:0]        head_tag;
  logic [LOCAL_CODE_BITS-1:0] head_code;
  logic [7:0]                 head_index;
  logic                       pop;
  logic                       engine_entry_way;
  logic [7:0]                 engine_entry_index;
  logic [TAG_BITS-1:0]        engine_entry_tag;
  logic [LOCAL_CODE_BITS-1:0] engine_entry_code;
  logic                       engine_stepping;
  logic                       engine_access;
  logic                       engine_write;
  logic                       engine_fill;
  logic                       stash_full;
  logic                       stash_push;

  // Claim the lookup banks
  assign lookup_row[0] = lookup_index0[6:0];
  assign lookup_row[1] = lookup_index1[6:0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_claim[0][bank] = lookup_valid && lookup_index0[7] == 1'(bank);
      bank_claim[1][bank] = lookup_valid && lookup_index1[7] == 1'(bank);
    end
  end

  // Give the engine a bank that no lookup needs
  // The engine only asks for a bank that bank_claim leaves free, so a lookup never loses its read.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_select[way][bank] = engine_entry_way == 1'(way) && engine_entry_index[7] == 1'(bank);
        bank_enable[way][bank] = bank_claim[way][bank] || (engine_access && bank_select[way][bank]);
        bank_write[way][bank] = engine_access && engine_write && bank_select[way][bank];
        bank_address[way][bank] = bank_claim[way][bank] ? lookup_row[way] : engine_entry_index[6:0];
      end
    end
  end

  // Clock a bank for its lookup claim, or while the engine is in a step that may use it
  // The engine's access follows from the slot read one cycle before, so the
  // gate takes the engine's state instead and keeps off that loop.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_clock_enable[way][bank] = bank_claim[way][bank] || (engine_stepping && bank_select[way][bank]);
      end
    end
  end

  assign bank_write_data = {3'b000, engine_entry_code, engine_entry_tag};

  // Table banks
  dcp_sram_sp u_way0_bank0 (
    .clock       (clock),
    .scan_en     (scan_en),
    .clock_enable(bank_clock_enable[0][0]),
    .enable      (bank_enable[0][0]),
    .write       (bank_write[0][0]),
    .address     (bank_address[0][0]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[0][0])
  );

  dcp_sram_sp u_way0_bank1 (
    .clock       (clock),
    .scan_en     (scan_en),
    .clock_enable(bank_clock_enable[0][1]),
    .enable      (bank_enable[0][1]),
    .write       (bank_write[0][1]),
    .address     (bank_address[0][1]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[0][1])
  );

  dcp_sram_sp u_way1_bank0 (
    .clock       (clock),
    .scan_en     (scan_en),
    .clock_enable(bank_clock_enable[1][0]),
    .enable      (bank_enable[1][0]),
    .write       (bank_write[1][0]),
    .address     (bank_address[1][0]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[1][0])
  );

  dcp_sram_sp u_way1_bank1 (
    .clock       (clock),
    .scan_en     (scan_en),
    .clock_enable(bank_clock_enable[1][1]),
    .enable      (bank_enable[1][1]),
    .write       (bank_write[1][1]),
    .address     (bank_address[1][1]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[1][1])
  );

  // Set slot valid bits
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      slot_valid <= '0;
    end else if (engine_fill) begin
      slot_valid[engine_entry_way][engine_entry_index] <= 1'b1;
    end
  end

  // Register the lookup for I2
  // The slot valid bits are sampled with the read, because the bank the lookup claims takes no write at that edge.
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      search_valid <= 1'b0;
      search_slot_valid <= '0;
    end else begin
      search_valid <= lookup_valid;
      search_slot_valid[0] <= slot_valid[0][lookup_index0];
      search_slot_valid[1] <= slot_valid[1][lookup_index1];
    end
  end

  always_ff @(posedge clock) begin
    search_bank[0] <= lookup_index0[7];
    search_bank[1] <= lookup_index1[7];
  end

  dcp_clock_gate u_search_gate (
    .clock      (clock),
    .enable     (lookup_valid),
    .scan_en    (scan_en),
    .gated_clock(search_clock)
  );

  always_ff @(posedge search_clock) begin
    search_tag <= lookup_tag;
  end

  // Compare both ways
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_word[way] = search_bank[way] ? bank_read_data[way][1] : bank_read_data[way][0];
      way_match[way] = search_slot_valid[way] && way_word[way][TAG_BITS-1:0] == search_tag;
    end
  end

  // Select the code
  // A tag is held in one place only, so the match vector is one-hot and the codes can be ORed.
  assign lookup_hit = search_valid && (|way_match || queue_hit || stash_hit || engine_hit);
  assign lookup_code = ({LOCAL_CODE_BITS{way_match[0]}} & way_word[0][CODE_LSB +: LOCAL_CODE_BITS])
                     | ({LOCAL_CODE_BITS{way_match[1]}} & way_word[1][CODE_LSB +: LOCAL_CODE_BITS])
                     | queue_code
                     | stash_code
                     | engine_code;

  // Eviction queue
  dcp_cuckoo_queue u_queue (
    .clock      (clock),
    .reset      (reset),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (insert_valid),
    .push_tag   (insert_tag),
    .push_code  (insert_code),
    .push_index (insert_index0),
    .pop        (pop),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_code  (head_code),
    .head_index (head_index),
    .free       (queue_free),
    .search_tag (search_tag),
    .search_hit (queue_hit),
    .search_code(queue_code)
  );

  // Eviction engine
  dcp_cuckoo_engine u_engine (
    .clock       (clock),
    .reset       (reset),
    .scan_en     (scan_en),
    .clear       (clear),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_code   (head_code),
    .head_index  (head_index),
    .pop         (pop),
    .bank_busy   (bank_claim),
    .target_valid(slot_valid[engine_entry_way][engine_entry_index]),
    .read_data   (bank_read_data[engine_entry_way][engine_entry_index[7]][CODE_LSB+LOCAL_CODE_BITS-1:0]),
    .entry_way   (engine_entry_way),
    .entry_index (engine_entry_index),
    .entry_tag   (engine_entry_tag),
    .entry_code  (engine_entry_code),
    .stepping    (engine_stepping),
    .access      (engine_access),
    .access_write(engine_write),
    .fill        (engine_fill),
    .stash_full  (stash_full),
    .stash_push  (stash_push),
    .table_full  (table_full),
    .search_tag  (search_tag),
    .search_hit  (engine_hit),
    .search_code (engine_code)
  );

  // Stash
  dcp_cuckoo_stash u_stash (
    .clock      (clock),
    .reset      (reset),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (stash_push),
    .push_tag   (engine_entry_tag),
    .push_code  (engine_entry_code),
    .full       (stash_full),
    .search_tag (search_tag),
    .search_hit (stash_hit),
    .search_code(stash_code)
  );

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

  // Insert checks
  insert_into_full_queue: assert property (@(posedge clock) disable iff (reset || clear || !checks_on) !insert_valid || queue_free != 5'd0);
  insert_into_full_table: assert property (@(posedge clock) disable iff (reset || clear || !checks_on) !insert_valid || !table_full);
  // Check that each bank is clocked whenever it is accessed
  bank_clock_covers_access: assert property (@(posedge clock) disable iff (reset || !checks_on) (bank_enable & ~bank_clock_enable) == '0);
`endif

endmodule
