diff --git a/design.json b/design.json
index 276c806..4626b95 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,7 @@
       "+test=resets",
       "+test=clear",
       "+test=ahb",
-      "+test=link_stalls",
+      "+test=link_counters",
       "+test=columns",
       "+test=full",
       "+test=lanes",
diff --git a/rtl/tile/dcp_tile.sv b/rtl/tile/dcp_tile.sv
index 2bc3e79..0baaf4d 100644
--- a/rtl/tile/dcp_tile.sv
+++ b/rtl/tile/dcp_tile.sv
@@ -69,7 +69,8 @@ module dcp_tile
   logic [LANES-1:0][3:0]                                      route_record;
   logic                                                       route_full;
   logic                                                       route_empty;
-  logic [3:0]                                                 key_count;
+  logic                                                       key_taken;
+  logic [3:0]                                                 key_words;
   logic [SLICES-1:0]                                          send;
   logic [SLICES-1:0][TAG_BITS-1:0]                            send_data;
   logic [SLICES-1:0]                                          credit_return;
@@ -217,7 +218,9 @@ module dcp_tile
     .skid_valid(skid_valid),
     .beat_tag  (beat_tag),
     .beat_lane_valid(beat_lane_valid),
-    .beat_slice(beat_slice)
+    .beat_slice(beat_slice),
+    .taken     (key_taken),
+    .taken_words(key_words)
   );
 
   dcp_tile_distributor u_distributor (
@@ -233,8 +236,7 @@ module dcp_tile
     .write_count (write_count),
     .write_data  (write_data),
     .route_write (route_write),
-    .route_record(route_record),
-    .key_count  (key_count)
+    .route_record(route_record)
   );
 
   dcp_tile_route_fifo u_route_fifo (
@@ -521,9 +523,9 @@ module dcp_tile
     .zeroing      (zeroing),
     .clear_busy   (clear_busy),
     .stats_enable (stats_enable),
-    .beat_taken   (route_write),
+    .beat_taken   (key_taken),
     .code_taken   (code_valid & code_ready),
-    .keys_add     (key_count),
+    .keys_add     (key_words),
     .found_add    (found_add),
     .assigned_add (assigned_add),
     .plain_add    (plain_add),
diff --git a/rtl/tile/dcp_tile_distributor.sv b/rtl/tile/dcp_tile_distributor.sv
index a768f70..f752d9c 100644
--- a/rtl/tile/dcp_tile_distributor.sv
+++ b/rtl/tile/dcp_tile_distributor.sv
@@ -14,8 +14,7 @@ module dcp_tile_distributor
   output logic [SLICES-1:0][1:0]                                write_count,
   output logic [SLICES-1:0][LANE_WRITES_PER_CYCLE-1:0][TAG_BITS-1:0] write_data,
   output logic                                                  route_write,
-  output logic [LANES-1:0][3:0]                                 route_record,
-  output logic [3:0]                                            key_count
+  output logic [LANES-1:0][3:0]                                 route_record
 );
 
   logic [LANES-1:0] sent;
@@ -73,12 +72,8 @@ module dcp_tile_distributor
   assign route_write = go & !recorded;
 
   always_comb begin
-    key_count = '0;
     for (int lane = 0; lane < LANES; lane++) begin
       route_record[lane] = {beat_lane_valid[lane], beat_slice[lane]};
-      if (beat_lane_valid[lane]) begin
-        key_count = key_count + 4'd1;
-      end
     end
   end
 
diff --git a/rtl/tile/dcp_tile_key_input.sv b/rtl/tile/dcp_tile_key_input.sv
index 8b20755..225f77a 100644
--- a/rtl/tile/dcp_tile_key_input.sv
+++ b/rtl/tile/dcp_tile_key_input.sv
@@ -14,7 +14,9 @@ module dcp_tile_key_input
   output logic                                skid_valid,
   output logic [LANES-1:0][TAG_BITS-1:0]      beat_tag,
   output logic [LANES-1:0]                    beat_lane_valid,
-  output logic [LANES-1:0][2:0]               beat_slice
+  output logic [LANES-1:0][2:0]               beat_slice,
+  output logic                                taken,
+  output logic [3:0]                          taken_words
 );
 
   logic [LANES-1:0][TAG_BITS-1:0] in_tag;
@@ -49,6 +51,16 @@ module dcp_tile_key_input
     end
   end
 
+  // Count the valid words of each beat taken on the link
+  assign taken = accept;
+
+  always_comb begin
+    taken_words = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      taken_words = taken_words + 4'(in_valid[lane]);
+    end
+  end
+
   // Steer the beat into the main or skid entry
   assign accept = key_valid & key_ready;
   assign main_free = !beat_valid | finish;
diff --git a/tb/bench_runs.txt b/tb/bench_runs.txt
index 7724fa8..da3e5a2 100644
--- a/tb/bench_runs.txt
+++ b/tb/bench_runs.txt
@@ -4,7 +4,7 @@
 +test=resets
 +test=clear
 +test=ahb
-+test=link_stalls
++test=link_counters
 +test=columns
 +test=full
 +test=lanes
diff --git a/tb/dcp_tile_tb.sv b/tb/dcp_tile_tb.sv
index a7ddc19..86818d7 100644
--- a/tb/dcp_tile_tb.sv
+++ b/tb/dcp_tile_tb.sv
@@ -157,6 +157,10 @@ module dcp_tile_tb;
   bit key_valid_at_clear_end = 1'b0;
   int stalls_changed_cycle = -1;
 
+  // valid words and beats taken on the key link since the last core reset or clear, counted on the ports
+  logic [31:0] key_words_seen = '0;
+  int key_beats_seen = 0;
+
   // pass-through history
   logic pt_valid_history [2];
   logic [511:0] pt_data_history [2];
@@ -252,6 +256,8 @@ module dcp_tile_tb;
       end
       key_taken = 1'b0;
       code_taken = armed && code_taken && reset_low_edges < 4;
+      key_words_seen = '0;
+      key_beats_seen = 0;
     end else if (reset_low_edges > 0) begin
       reset_low_edges = 0;
       reset_release_cycle = now;
@@ -283,6 +289,8 @@ module dcp_tile_tb;
         key_stalls_seen = 32'(key_stall_history[0]) + 32'(key_stall_history[1]);
         code_stalls_seen = 32'(code_stall_history[0]) + 32'(code_stall_history[1]);
         stalls_changed_cycle = now;
+        key_words_seen = '0;
+        key_beats_seen = 0;
       end
       ready_low_run = 0;
     end
@@ -301,6 +309,8 @@ module dcp_tile_tb;
 
     // key link
     if (key_taken) begin
+      for (int lane = 0; lane < LANES; lane++) if (key_data[64 * lane + 63] === 1'b1) key_words_seen++;
+      key_beats_seen++;
       if (armed) begin
         logic [1:0] beat_class;
         beat_class = offer_class.size() ? offer_class[0] : 2'b00;
@@ -1460,6 +1470,88 @@ module dcp_tile_tb;
     quiet_check("link stalls", 1'b0);
   endtask
 
+  // Offer beats back to back with code_ready held low until the tile holds key_ready low for 100 cycles,
+  // then stop offering and read KEYS 300 ns later and 0.5, 1 and 1.5 us after that. Each read must give
+  // the valid words of the beats taken on the link, counted at the ports.
+  task automatic keys_taken_phase(string label, int empty_percent);
+    int low_run = 0;
+    int offered = 0;
+    real first_read;
+    real delays [4];
+    delays = '{0.0, 500.0, 1000.0, 1500.0};
+    ready_mode = READY_LOW;
+    while (low_run < 100) begin
+      if (offer_data.size() < 4) begin
+        logic [511:0] data;
+        if (offered >= 4000) begin
+          board.fail($sformatf("%s: key_ready never stayed low with code_ready low, %0d beats offered", label, offered));
+          break;
+        end
+        for (int lane = 0; lane < LANES; lane++) begin
+          data[64 * lane +: 64] = traffic_random.chance(empty_percent) ? empty_word() : word_of(random_tag());
+        end
+        offer(data);
+        offered++;
+      end
+      @(posedge core_clk);
+      #(DRIVE_DELAY);
+      if (key_ready === 1'b1) low_run = 0;
+      else low_run++;
+    end
+    offer_data.delete();
+    offer_class.delete();
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    if (key_valid !== 1'b0) board.fail($sformatf("%s: key_valid still high after the offers stopped", label));
+    if (32'(board.model.keys_taken) !== key_words_seen) begin
+      board.fail($sformatf("%s: bench counts disagree, %0d valid words at the ports, %0d in the model", label, key_words_seen, board.model.keys_taken));
+    end
+    $display("bench: %s: %0d beats taken with %0d valid words (%0d if every lane counted), key_ready low from cycle %0d",
+             label, key_beats_seen, key_words_seen, 8 * key_beats_seen, core_cycle - low_run - 1);
+    if (empty_percent > 0 && key_words_seen == 32'(8 * key_beats_seen)) $display("bench: %s: every lane taken was valid, the lane check is weak here", label);
+    #(300.0);
+    first_read = $realtime;
+    foreach (delays[i]) begin
+      logic [31:0] value;
+      if ($realtime < first_read + delays[i]) #(first_read + delays[i] - $realtime);
+      reg_read(KEYS, value);
+      $display("bench: %s: KEYS read %0d at %0.1f ns reads %0d, %0d valid words taken", label, i + 1, $realtime, value, key_words_seen);
+      if (value !== key_words_seen) begin
+        board.fail($sformatf("%s: KEYS read %0d at %0.1f ns reads %0d, %0d valid words taken in %0d beats", label, i + 1, $realtime, value, key_words_seen, key_beats_seen));
+      end
+    end
+  endtask
+
+  task automatic test_keys_taken();
+    logic [31:0] value;
+
+    // every lane valid, after both resets at their minimum lengths
+    both_resets();
+    wait_key_ready();
+    keys_taken_phase("all lanes valid", 0);
+
+    // the held beats answered, and nothing more counted
+    ready_mode = READY_HIGH;
+    drain();
+    core_wait(QUIET_CYCLES);
+    reg_read(KEYS, value);
+    $display("bench: after the drain KEYS reads %0d, %0d valid words taken", value, key_words_seen);
+    if (value !== key_words_seen) board.fail($sformatf("after the drain: KEYS reads %0d, %0d valid words taken", value, key_words_seen));
+
+    // lanes valid at random, after a clear
+    reg_write(CONTROL, 1);
+    wait_clear_done("keys_taken clear");
+    keys_taken_phase("random lanes after a clear", 50);
+
+    // lanes valid at random, after a core reset with beats held in the tile
+    core_reset(16);
+    wait_key_ready();
+    keys_taken_phase("random lanes after a core reset", 40);
+
+    ready_mode = READY_HIGH;
+    quiet_check("keys_taken", 1'b0);
+  endtask
+
   function automatic void note_auto_plain(logic [15:0] mask);
     for (int c = 0; c < COLUMNS; c++) begin
       if (mask[c] && !board.column_switched(c) && board.possible_since[c] != NEVER) begin
@@ -1847,7 +1939,7 @@ module dcp_tile_tb;
     $display("bench: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
     power_up();
     offer_enable = 1'b1;
-    if (!(test_name inside {"workload", "latency", "stalls", "resets", "clear", "ahb", "link_stalls", "columns", "full", "lanes", "random"})) begin
+    if (!(test_name inside {"workload", "latency", "stalls", "resets", "clear", "ahb", "link_counters", "columns", "full", "lanes", "random"})) begin
       board.fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -1904,10 +1996,11 @@ module dcp_tile_tb;
     end
   end
 
-  initial begin : link_stalls_process
+  initial begin : link_counters_process
     wait (tests_go);
-    if (test_name == "link_stalls") begin
+    if (test_name == "link_counters") begin
       test_link_stalls();
+      test_keys_taken();
       finish_run();
     end
   end
