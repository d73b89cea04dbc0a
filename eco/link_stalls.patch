diff --git a/design.json b/design.json
index 7775111..276c806 100644
--- a/design.json
+++ b/design.json
@@ -28,6 +28,7 @@
     "rtl/tile/dcp_tile_merge.sv",
     "rtl/tile/dcp_tile_slice_port.sv",
     "rtl/tile/dcp_tile_stats.sv",
+    "rtl/tile/dcp_tile_stall_counter.sv",
     "rtl/tile/dcp_tile_control.sv",
     "rtl/tile/dcp_tile_bundle_send.sv",
     "rtl/tile/dcp_tile_bundle_receive.sv",
@@ -75,6 +76,7 @@
       "+test=resets",
       "+test=clear",
       "+test=ahb",
+      "+test=link_stalls",
       "+test=columns",
       "+test=full",
       "+test=lanes",
diff --git a/rtl/tile/dcp_tile.sv b/rtl/tile/dcp_tile.sv
index abfcd5c..2bc3e79 100644
--- a/rtl/tile/dcp_tile.sv
+++ b/rtl/tile/dcp_tile.sv
@@ -45,7 +45,9 @@ module dcp_tile
 
   localparam int CONFIG_BITS = 4 + ESTIMATE_BITS + COLUMNS;
   localparam int COMMAND_BITS = 1 + COLUMNS;
-  localparam int STATUS_BITS = 2 + SLICES + COLUMNS + 4 * 32 + COLUMNS * ESTIMATE_BITS;
+  localparam int STATUS_CORE_BITS = 2 + SLICES + COLUMNS + 4 * 32 + COLUMNS * ESTIMATE_BITS;
+  // The stall counts sit above the older fields, which keep their bit positions
+  localparam int STATUS_BITS = STATUS_CORE_BITS + 2 * 32;
 
   // Resets
   logic core_rst_n_sync;
@@ -137,6 +139,8 @@ module dcp_tile
   logic [31:0]                                                found;
   logic [31:0]                                                assigned;
   logic [31:0]                                                plain;
+  logic [31:0]                                                key_stalls;
+  logic [31:0]                                                code_stalls;
 
   // Crossings
   logic [CONFIG_BITS-1:0]                                     config_bus;
@@ -523,10 +527,14 @@ module dcp_tile
     .found_add    (found_add),
     .assigned_add (assigned_add),
     .plain_add    (plain_add),
+    .key_stall    (key_valid & !key_ready),
+    .code_stall   (code_valid & !code_ready),
     .keys         (keys),
     .found        (found),
     .assigned     (assigned),
-    .plain        (plain)
+    .plain        (plain),
+    .key_stalls   (key_stalls),
+    .code_stalls  (code_stalls)
   );
 
   dcp_tile_stats u_stats (
@@ -609,7 +617,8 @@ module dcp_tile
     .reset       (core_reset),
     .scan_en     (scan_en),
     .start       (1'b1),
-    .load_data   ({key_open, clear_busy, stat_table_full, auto_plain, keys, found, assigned, plain, estimate}),
+    .load_data   ({key_stalls, code_stalls, key_open, clear_busy, stat_table_full, auto_plain, keys, found, assigned,
+                  plain, estimate}),
     .bus         (status_bus),
     .request     (status_request),
     .acknowledge (status_acknowledge),
@@ -656,14 +665,16 @@ module dcp_tile
     .command_load        (command_load),
     .command_acknowledged(command_acknowledged),
     .status_valid        (status_valid),
-    .status_ready        (status_data[STATUS_BITS-1]),
-    .status_clear_busy   (status_data[STATUS_BITS-2]),
-    .status_table_full   (status_data[STATUS_BITS-3 -: SLICES]),
-    .status_auto_plain   (status_data[STATUS_BITS-3-SLICES -: COLUMNS]),
+    .status_ready        (status_data[STATUS_CORE_BITS-1]),
+    .status_clear_busy   (status_data[STATUS_CORE_BITS-2]),
+    .status_table_full   (status_data[STATUS_CORE_BITS-3 -: SLICES]),
+    .status_auto_plain   (status_data[STATUS_CORE_BITS-3-SLICES -: COLUMNS]),
     .status_keys         (status_data[4*32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
     .status_found        (status_data[3*32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
     .status_assigned     (status_data[2*32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
     .status_plain        (status_data[32+COLUMNS*ESTIMATE_BITS-1 -: 32]),
+    .status_key_stalls   (status_data[STATUS_BITS-1 -: 32]),
+    .status_code_stalls  (status_data[STATUS_BITS-33 -: 32]),
     .status_estimate     (status_data[COLUMNS*ESTIMATE_BITS-1:0])
   );
 
diff --git a/rtl/tile/dcp_tile_control.sv b/rtl/tile/dcp_tile_control.sv
index 3723d09..a0a6b27 100644
--- a/rtl/tile/dcp_tile_control.sv
+++ b/rtl/tile/dcp_tile_control.sv
@@ -22,10 +22,14 @@ module dcp_tile_control
   input  logic [3:0]         found_add,
   input  logic [3:0]         assigned_add,
   input  logic [3:0]         plain_add,
+  input  logic               key_stall,
+  input  logic               code_stall,
   output logic [31:0]        keys,
   output logic [31:0]        found,
   output logic [31:0]        assigned,
-  output logic [31:0]        plain
+  output logic [31:0]        plain,
+  output logic [31:0]        key_stalls,
+  output logic [31:0]        code_stalls
 );
 
   typedef enum logic [1:0] {
@@ -117,4 +121,21 @@ module dcp_tile_control
     end
   end
 
+  // Count the cycles in which each link waits
+  dcp_tile_stall_counter u_key_stalls (
+    .clock(clock),
+    .reset(reset),
+    .clear(zeroing),
+    .stall(key_stall),
+    .count(key_stalls)
+  );
+
+  dcp_tile_stall_counter u_code_stalls (
+    .clock(clock),
+    .reset(reset),
+    .clear(zeroing),
+    .stall(code_stall),
+    .count(code_stalls)
+  );
+
 endmodule
diff --git a/rtl/tile/dcp_tile_registers.sv b/rtl/tile/dcp_tile_registers.sv
index 5db1062..599c200 100644
--- a/rtl/tile/dcp_tile_registers.sv
+++ b/rtl/tile/dcp_tile_registers.sv
@@ -34,6 +34,8 @@ module dcp_tile_registers
   input  logic [31:0]                           status_found,
   input  logic [31:0]                           status_assigned,
   input  logic [31:0]                           status_plain,
+  input  logic [31:0]                           status_key_stalls,
+  input  logic [31:0]                           status_code_stalls,
   input  logic [COLUMNS-1:0][ESTIMATE_BITS-1:0] status_estimate
 );
 
@@ -47,7 +49,9 @@ module dcp_tile_registers
   localparam logic [4:0] FOUND = 5'h07;
   localparam logic [4:0] ASSIGNED = 5'h08;
   localparam logic [4:0] PLAIN = 5'h09;
-  localparam logic [4:0] LAST_SCALAR = PLAIN;
+  localparam logic [4:0] KEY_STALLS = 5'h0A;
+  localparam logic [4:0] CODE_STALLS = 5'h0B;
+  localparam logic [4:0] LAST_SCALAR = CODE_STALLS;
 
   logic        capture;
   logic        mapped;
@@ -157,6 +161,8 @@ module dcp_tile_registers
         FOUND: ahb_hrdata = status_valid ? status_found : '0;
         ASSIGNED: ahb_hrdata = status_valid ? status_assigned : '0;
         PLAIN: ahb_hrdata = status_valid ? status_plain : '0;
+        KEY_STALLS: ahb_hrdata = status_valid ? status_key_stalls : '0;
+        CODE_STALLS: ahb_hrdata = status_valid ? status_code_stalls : '0;
         default: ;
       endcase
     end
diff --git a/rtl/tile/dcp_tile_stall_counter.sv b/rtl/tile/dcp_tile_stall_counter.sv
new file mode 100644
index 0000000..6f5e774
--- /dev/null
+++ b/rtl/tile/dcp_tile_stall_counter.sv
@@ -0,0 +1,23 @@
+// Link stall counter
+module dcp_tile_stall_counter (
+  input  logic        clock,
+  input  logic        reset,
+  input  logic        clear,
+  input  logic        stall,
+  output logic [31:0] count
+);
+
+  logic stall_step;
+
+  // Count a cycle late, to keep the adder off the link's handshake paths
+  always_ff @(posedge clock) begin
+    if (reset || clear) begin
+      stall_step <= 1'b0;
+      count <= '0;
+    end else begin
+      stall_step <= stall;
+      count <= count + 32'(stall_step);
+    end
+  end
+
+endmodule
diff --git a/rtl/tile/tile_sources.f b/rtl/tile/tile_sources.f
index 5d639f6..83121d3 100644
--- a/rtl/tile/tile_sources.f
+++ b/rtl/tile/tile_sources.f
@@ -7,6 +7,7 @@ rtl/tile/dcp_tile_result_queue.sv
 rtl/tile/dcp_tile_merge.sv
 rtl/tile/dcp_tile_slice_port.sv
 rtl/tile/dcp_tile_stats.sv
+rtl/tile/dcp_tile_stall_counter.sv
 rtl/tile/dcp_tile_control.sv
 rtl/tile/dcp_tile_bundle_send.sv
 rtl/tile/dcp_tile_bundle_receive.sv
diff --git a/tb/bench_runs.txt b/tb/bench_runs.txt
index 33aab4b..7724fa8 100644
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -4,6 +4,7 @@
 +test=resets
 +test=clear
 +test=ahb
++test=link_stalls
 +test=columns
 +test=full
 +test=lanes
diff --git a/tb/dcp_tile_tb.sv b/tb/dcp_tile_tb.sv
index fa709a5..a7ddc19 100644
--- a/tb/dcp_tile_tb.sv
+++ b/tb/dcp_tile_tb.sv
@@ -21,6 +21,8 @@ module dcp_tile_tb;
   localparam logic [11:0] FOUND = 12'h01C;
   localparam logic [11:0] ASSIGNED = 12'h020;
   localparam logic [11:0] PLAIN = 12'h024;
+  localparam logic [11:0] KEY_STALLS = 12'h028;
+  localparam logic [11:0] CODE_STALLS = 12'h02C;
   localparam logic [11:0] ESTIMATE = 12'h040;
 
   localparam logic [1:0] IDLE = 2'b00;
@@ -146,6 +148,15 @@ module dcp_tile_tb;
   // fabric reset tracking
   int fabric_low_edges = 0;
 
+  // link stalls seen on the ports since the last core reset or clear, and the last change of either count
+  logic [31:0] key_stalls_seen = '0;
+  logic [31:0] code_stalls_seen = '0;
+  bit key_stall_history [2];
+  bit code_stall_history [2];
+  logic [31:0] key_stalls_at_clear_end = '0;
+  bit key_valid_at_clear_end = 1'b0;
+  int stalls_changed_cycle = -1;
+
   // pass-through history
   logic pt_valid_history [2];
   logic [511:0] pt_data_history [2];
@@ -167,6 +178,8 @@ module dcp_tile_tb;
     pt_valid_history[1] = 1'b0;
     pt_data_history[0] = '0;
     pt_data_history[1] = '0;
+    key_stall_history = '{1'b0, 1'b0};
+    code_stall_history = '{1'b0, 1'b0};
   end
 
   // clock generation
@@ -265,6 +278,11 @@ module dcp_tile_tb;
         board.clear_tables(now, "clear");
         clears_pending = 0;
         clears_done++;
+        key_stalls_at_clear_end = key_stalls_seen;
+        key_valid_at_clear_end = key_valid;
+        key_stalls_seen = 32'(key_stall_history[0]) + 32'(key_stall_history[1]);
+        code_stalls_seen = 32'(code_stall_history[0]) + 32'(code_stall_history[1]);
+        stalls_changed_cycle = now;
       end
       ready_low_run = 0;
     end
@@ -302,6 +320,28 @@ module dcp_tile_tb;
       key_valid <= 1'b0;
     end
 
+    // Count link stalls. The counters count from the cycle that starts at the second edge after core_rst_n
+    // rises, and keep the stalls of the two cycles before key_ready rises at the end of a clear.
+    begin
+      bit key_stall;
+      bit code_stall;
+      key_stall = key_valid === 1'b1 && key_ready === 1'b0;
+      code_stall = code_valid === 1'b1 && code_ready === 1'b0;
+      if (!core_rst_n || now - reset_release_cycle < 2) begin
+        key_stalls_seen = '0;
+        code_stalls_seen = '0;
+        stalls_changed_cycle = now;
+      end else begin
+        if (key_stall) key_stalls_seen++;
+        if (code_stall) code_stalls_seen++;
+        if (key_stall || code_stall) stalls_changed_cycle = now;
+      end
+      key_stall_history[1] = key_stall_history[0];
+      key_stall_history[0] = key_stall;
+      code_stall_history[1] = code_stall_history[0];
+      code_stall_history[0] = code_stall;
+    end
+
     // code_ready pattern
     case (ready_mode)
       READY_HIGH: code_ready <= 1'b1;
@@ -703,6 +743,24 @@ module dcp_tile_tb;
     $display("bench: %s checked at cycle %0d, %0d beats, %0d errors", label, core_cycle, board.beats_answered, board.errors);
   endtask
 
+  // no change of the stall counts for longer than a status copy's age
+  task automatic wait_stalls_settled();
+    while (core_cycle - stalls_changed_cycle <= QUIET_CYCLES) @(posedge core_clk);
+  endtask
+
+  // both stall counters against the stalls seen on the ports
+  task automatic stall_check(string label);
+    ahb_item items [$];
+    wait_stalls_settled();
+    items.push_back(ahb_make(1'b0, KEY_STALLS));
+    items.push_back(ahb_make(1'b0, CODE_STALLS));
+    ahb_run(items);
+    foreach (items[i]) expect_okay(items[i], "stall counter read");
+    $display("bench: %s, KEY_STALLS %0d CODE_STALLS %0d at cycle %0d, %0d and %0d stalls seen", label, items[0].rdata, items[1].rdata, core_cycle, key_stalls_seen, code_stalls_seen);
+    if (items[0].rdata !== key_stalls_seen) board.fail($sformatf("%s: KEY_STALLS %0d, %0d key stalls seen", label, items[0].rdata, key_stalls_seen));
+    if (items[1].rdata !== code_stalls_seen) board.fail($sformatf("%s: CODE_STALLS %0d, %0d code stalls seen", label, items[1].rdata, code_stalls_seen));
+  endtask
+
   // resets
   task automatic core_reset(int cycles);
     @(posedge core_clk);
@@ -1031,6 +1089,9 @@ module dcp_tile_tb;
       board.clear_tables(core_cycle, "clear");
       clears_pending = 0;
       clears_done++;
+      key_stalls_seen = '0;
+      code_stalls_seen = '0;
+      stalls_changed_cycle = core_cycle;
     end
   endtask
 
@@ -1044,9 +1105,9 @@ module dcp_tile_tb;
     logic [11:0] status_addresses [$];
 
     // reset values
-    reset_addresses = '{CONTROL, THRESHOLD, LIMIT, FORCE_PLAIN, AUTO_PLAIN, STATUS, KEYS, FOUND, ASSIGNED, PLAIN};
-    reset_values = '{32'h0, 32'h2, 32'd3072, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0};
-    status_addresses = '{STATUS, KEYS, FOUND, ASSIGNED, PLAIN};
+    reset_addresses = '{CONTROL, THRESHOLD, LIMIT, FORCE_PLAIN, AUTO_PLAIN, STATUS, KEYS, FOUND, ASSIGNED, PLAIN, KEY_STALLS, CODE_STALLS};
+    reset_values = '{32'h0, 32'h2, 32'd3072, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+    status_addresses = '{STATUS, KEYS, FOUND, ASSIGNED, PLAIN, KEY_STALLS, CODE_STALLS};
     core_wait(QUIET_CYCLES);
     foreach (reset_addresses[i]) reg_expect(reset_addresses[i], reset_values[i], "reset value");
     for (int c = 0; c < COLUMNS; c++) reg_expect(ESTIMATE + 12'(4 * c), 32'h0, "ESTIMATE reset value");
@@ -1070,9 +1131,13 @@ module dcp_tile_tb;
     reg_expect(CONTROL, 32'h0, "CONTROL written without CLEAR");
     reg_write(STATUS, 32'hFFFF_FFFF);
     reg_write(KEYS, 32'hFFFF_FFFF);
+    reg_write(KEY_STALLS, 32'hFFFF_FFFF);
+    reg_write(CODE_STALLS, 32'hFFFF_FFFF);
     reg_write(ESTIMATE + 12'h14, 32'hFFFF_FFFF);
     reg_expect(STATUS, 32'h1, "STATUS after a write");
     reg_expect(KEYS, 32'h0, "KEYS after a write");
+    reg_expect(KEY_STALLS, 32'h0, "KEY_STALLS after a write");
+    reg_expect(CODE_STALLS, 32'h0, "CODE_STALLS after a write");
     reg_expect(ESTIMATE + 12'h14, 32'h0, "ESTIMATE after a write");
     reg_write(THRESHOLD, 2);
     reg_write(LIMIT, 3072);
@@ -1087,7 +1152,7 @@ module dcp_tile_tb;
     // unmapped addresses
     begin
       logic [11:0] unmapped [$];
-      unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
+      unmapped = '{12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
       foreach (unmapped[i]) begin
         items.delete();
         items.push_back(ahb_make(1'b0, unmapped[i]));
@@ -1100,6 +1165,24 @@ module dcp_tile_tb;
       end
     end
 
+    // edges of the address map, back to back
+    wait_stalls_settled();
+    begin
+      logic [11:0] edges [$];
+      bit mapped [$];
+      edges = '{PLAIN, KEY_STALLS, CODE_STALLS, 12'h030, 12'h03C, ESTIMATE};
+      mapped = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
+      items.delete();
+      foreach (edges[i]) items.push_back(ahb_make(1'b0, edges[i]));
+      ahb_run(items);
+      foreach (items[i]) begin
+        if (mapped[i]) expect_okay(items[i], "read at the map's edge");
+        else expect_error(items[i], "read past the map's edge");
+      end
+      if (items[1].rdata !== key_stalls_seen) board.fail($sformatf("KEY_STALLS reads %0d, %0d key stalls seen", items[1].rdata, key_stalls_seen));
+      if (items[2].rdata !== code_stalls_seen) board.fail($sformatf("CODE_STALLS reads %0d, %0d code stalls seen", items[2].rdata, code_stalls_seen));
+    end
+
     // unmapped read, then a pipelined CLEAR that the master cancels
     ready_low_run = 0;
     longest_gap = 0;
@@ -1138,6 +1221,14 @@ module dcp_tile_tb;
       items[0].size = 3'(size);
       ahb_run(items);
       expect_error(items[0], $sformatf("read of size %0d", size));
+      items.delete();
+      items.push_back(ahb_make(1'b0, KEY_STALLS));
+      items.push_back(ahb_make(1'b1, KEY_STALLS, 32'hFFFF_FFFF));
+      items.push_back(ahb_make(1'b0, CODE_STALLS));
+      items.push_back(ahb_make(1'b1, CODE_STALLS, 32'hFFFF_FFFF));
+      foreach (items[j]) items[j].size = 3'(size);
+      ahb_run(items);
+      foreach (items[j]) expect_error(items[j], $sformatf("stall counter transfer of size %0d", size));
     end
     foreach (reset_addresses[i]) begin
       for (int offset = 1; offset < 4; offset++) begin
@@ -1152,6 +1243,18 @@ module dcp_tile_tb;
     items.push_back(ahb_make(1'b0, 12'h016));
     ahb_run(items);
     expect_error(items[0], "misaligned read");
+    for (int offset = 1; offset < 4; offset++) begin
+      items.delete();
+      items.push_back(ahb_make(1'b0, KEY_STALLS + 12'(offset)));
+      items.push_back(ahb_make(1'b1, KEY_STALLS + 12'(offset), 32'hFFFF_FFFF));
+      items.push_back(ahb_make(1'b0, CODE_STALLS + 12'(offset)));
+      ahb_run(items);
+      expect_error(items[0], "misaligned stall counter read");
+      expect_error(items[1], "misaligned stall counter write");
+      expect_error(items[2], "misaligned stall counter read");
+    end
+    wait_stalls_settled();
+    reg_expect(KEY_STALLS, key_stalls_seen, "KEY_STALLS after refused writes");
     reg_expect(THRESHOLD, 32'd4, "THRESHOLD after refused writes");
     reg_expect(LIMIT, 32'd3072, "LIMIT after refused writes");
     reg_expect(CONTROL, 32'h0, "CONTROL after refused writes");
@@ -1220,9 +1323,11 @@ module dcp_tile_tb;
     end
 
     // Read each status copy just after fabric reset, which may give 0 until the first copy has arrived
+    wait_stalls_settled();
     foreach (status_addresses[i]) begin
-      logic [31:0] expected [5];
-      expected = '{32'h1, 32'(board.model.keys_taken), 32'(board.model.words_found), 32'(board.model.words_assigned), 32'(board.model.words_plain)};
+      logic [31:0] expected [7];
+      expected = '{32'h1, 32'(board.model.keys_taken), 32'(board.model.words_found), 32'(board.model.words_assigned), 32'(board.model.words_plain),
+                   key_stalls_seen, code_stalls_seen};
       fabric_reset(8);
       items.delete();
       items.push_back(ahb_make(1'b0, status_addresses[i]));
@@ -1246,6 +1351,115 @@ module dcp_tile_tb;
     quiet_check("ahb");
   endtask
 
+  // KEY_STALLS and CODE_STALLS against the links, across writes, resets and clears
+  task automatic test_link_stalls();
+    logic [51:0] pool [$];
+    logic [31:0] before_clear;
+    make_pool(pool, 200, 0, 8);
+
+    // reset values, with no beat offered since power-up
+    stall_check("reset values");
+    if (key_stalls_seen !== 0 || code_stalls_seen !== 0) board.fail("stalls seen before any beat was offered");
+
+    // both links held, then code_ready at random
+    ready_mode = READY_LOW;
+    offer_pool_beats(pool, 60, 5, 5);
+    core_wait(300);
+    ready_mode = READY_RANDOM;
+    ready_percent = 35;
+    while (offer_data.size() > 0) @(posedge core_clk);
+    ready_mode = READY_HIGH;
+    drain();
+    stall_check("both links held");
+    if (key_stalls_seen < 100 || code_stalls_seen < 200) board.fail($sformatf("only %0d key and %0d code stalls made", key_stalls_seen, code_stalls_seen));
+
+    // writes ignored, values kept across a fabric reset
+    reg_write(KEY_STALLS, 32'h0);
+    reg_write(CODE_STALLS, 32'h0);
+    reg_write(KEY_STALLS, 32'hFFFF_FFFF);
+    reg_write(CODE_STALLS, 32'hFFFF_FFFF);
+    stall_check("after writes");
+    fabric_reset(8);
+    core_wait(QUIET_CYCLES);
+    stall_check("after fabric reset");
+
+    // Code stalls inside a clear, which waits for code_ready. Both beats are taken before the clear, so that
+    // key_valid is low from there to the read.
+    ready_mode = READY_LOW;
+    offer_pool_beats(pool, 2, 0, 0);
+    while (offer_data.size() > 0) @(posedge core_clk);
+    core_wait(20);
+    reg_write(CONTROL, 1);
+    core_wait(300);
+    reg_expect(CONTROL, 1, "CLEAR with code_ready low");
+    $display("bench: %0d code stalls before the clear ends", code_stalls_seen);
+    if (code_stalls_seen < 300) board.fail($sformatf("only %0d code stalls before the clear ends", code_stalls_seen));
+    ready_mode = READY_HIGH;
+    wait_clear_done("clear with code stalls");
+    stall_check("after a clear");
+    if (key_stalls_seen !== 0 || code_stalls_seen !== 0) board.fail("stalls seen after the clear");
+
+    // stalls again, then a core reset with a beat offered before the link opens
+    ready_mode = READY_LOW;
+    offer_pool_beats(pool, 30, 5, 5);
+    core_wait(200);
+    ready_mode = READY_HIGH;
+    drain();
+    stall_check("before core reset");
+    $display("bench: core reset at cycle %0d", core_cycle);
+    core_reset(16);
+    core_wait(20);
+    offer_pool_beats(pool, 3, 0, 0);
+    wait_key_ready();
+    drain();
+    stall_check("link opening after core reset");
+    if (key_stalls_seen < 60 || code_stalls_seen !== 0) board.fail($sformatf("%0d key and %0d code stalls while the link opens", key_stalls_seen, code_stalls_seen));
+
+    // key_valid held high across the rise of core_rst_n
+    fork
+      core_reset(16);
+      begin
+        core_wait(8);
+        offer_pool_beats(pool, 3, 0, 0);
+      end
+    join
+    if (key_valid !== 1'b1) board.fail("key_valid low at the rise of core_rst_n");
+    wait_key_ready();
+    drain();
+    stall_check("key_valid held across core reset");
+
+    // core reset alone
+    core_reset(16);
+    wait_key_ready();
+    stall_check("after core reset");
+    if (key_stalls_seen !== 0 || code_stalls_seen !== 0) board.fail("stalls seen after the core reset");
+
+    // key_valid held high through a clear
+    offer_pool_beats(pool, 400, 5, 5);
+    core_wait(40);
+    before_clear = key_stalls_seen;
+    reg_write(CONTROL, 1);
+    wait_clear_done("clear with key_valid held");
+    if (!key_valid_at_clear_end || key_stalls_at_clear_end - before_clear < CLEAR_GAP) begin
+      board.fail($sformatf("key_valid %b at the end of the clear, %0d key stalls in it", key_valid_at_clear_end, key_stalls_at_clear_end - before_clear));
+    end
+    drain();
+    stall_check("clear with key_valid held");
+
+    // code_ready in long stops
+    ready_mode = READY_STALLS;
+    stall_min = 5;
+    stall_max = 60;
+    run_min = 5;
+    run_max = 40;
+    offer_pool_beats(pool, 150, 5, 5);
+    while (offer_data.size() > 0) @(posedge core_clk);
+    ready_mode = READY_HIGH;
+    drain();
+    stall_check("code_ready stops");
+    quiet_check("link stalls", 1'b0);
+  endtask
+
   function automatic void note_auto_plain(logic [15:0] mask);
     for (int c = 0; c < COLUMNS; c++) begin
       if (mask[c] && !board.column_switched(c) && board.possible_since[c] != NEVER) begin
@@ -1633,7 +1847,7 @@ module dcp_tile_tb;
     $display("bench: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
     power_up();
     offer_enable = 1'b1;
-    if (!(test_name inside {"workload", "latency", "stalls", "resets", "clear", "ahb", "columns", "full", "lanes", "random"})) begin
+    if (!(test_name inside {"workload", "latency", "stalls", "resets", "clear", "ahb", "link_stalls", "columns", "full", "lanes", "random"})) begin
       board.fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1690,6 +1904,14 @@ module dcp_tile_tb;
     end
   end
 
+  initial begin : link_stalls_process
+    wait (tests_go);
+    if (test_name == "link_stalls") begin
+      test_link_stalls();
+      finish_run();
+    end
+  end
+
   initial begin : columns_process
     wait (tests_go);
     if (test_name == "columns") begin
