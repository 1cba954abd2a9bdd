diff -u a/tests/unit/apb_reg_file_tb.sv b/tests/unit/apb_reg_file_tb.sv
--- a/tests/unit/apb_reg_file_tb.sv
+++ b/tests/unit/apb_reg_file_tb.sv
@@ -11,12 +11,15 @@
   localparam logic [11:0] A_DRIFT  = 12'h00C;
   localparam logic [11:0] A_ORIGIN = 12'h010;
   localparam logic [11:0] A_ORIENT = 12'h020;
+  localparam logic [11:0] A_MINHITS = 12'h024;
   localparam logic [11:0] A_HITS   = 12'h030;
   localparam logic [11:0] A_DROPS  = 12'h034;
   localparam logic [11:0] A_FRAMES = 12'h038;
   localparam logic [11:0] A_TRACKS = 12'h03C;
   localparam logic [11:0] A_TABLE  = 12'h100;
 
+  localparam logic [31:0] ID_VALUE = 32'h5254_0002;
+
   // clocks with random phases
   logic clk = 1'b0;
   logic apb_clk = 1'b0;
@@ -62,6 +65,7 @@
   logic [15:0]  cfg_drift;
   logic [127:0] cfg_origin;
   logic [7:0]   cfg_orient;
+  logic [8:0]   cfg_min_hits;
   logic         tbl_req;
   logic         tbl_write;
   logic [5:0]   tbl_addr;
@@ -121,6 +125,7 @@
     .cfg_drift   (cfg_drift),
     .cfg_origin  (cfg_origin),
     .cfg_orient  (cfg_orient),
+    .cfg_min_hits (cfg_min_hits),
     .tbl_req     (tbl_req),
     .tbl_write   (tbl_write),
     .tbl_addr    (tbl_addr),
@@ -137,6 +142,8 @@
   );
 
   int errors = 0;
+  int accesses = 0;
+  int min_hits_checks = 0;
 
   // table port of the time walk: a few cycles of latency, then one atomic
   // write or read and a one-cycle acknowledge; the contents survive core reset
@@ -268,6 +275,7 @@
   logic [15:0]  model_drift = '0;
   logic [127:0] model_origin = '0;
   logic [7:0]   model_orient = '0;
+  logic [8:0]   model_min_hits = '0;
   logic [31:0]  model_table [64];
 
   always @(negedge core_rst_n) begin
@@ -275,6 +283,7 @@
     model_drift  = '0;
     model_origin = '0;
     model_orient = '0;
+    model_min_hits = '0;
   end
 
   // latency per kind of access, in APB cycles from setup to the completing edge
@@ -345,6 +354,7 @@
     int          cycles;
     bit          aborted;
     apb_transfer(1'b1, addr, wdata, rdata, error, cycles, aborted);
+    accesses++;
     if (aborted || error !== expect_error || rdata !== 0) begin
       $error("write %h = %h: slverr %0d rdata %h, expected slverr %0d", addr, wdata, error, rdata, expect_error);
       errors++;
@@ -359,6 +369,7 @@
     int          cycles;
     bit          aborted;
     apb_transfer(1'b0, addr, 32'hDEAD_BEEF, rdata, error, cycles, aborted);
+    accesses++;
     if (aborted || error !== expect_error || rdata !== expect_data) begin
       $error("read %h: %h slverr %0d, expected %h slverr %0d", addr, rdata, error, expect_data, expect_error);
       errors++;
@@ -366,6 +377,16 @@
     if (kind != "") note_latency(kind, cycles);
   endtask
 
+  // MINHITS read and the min_hits output against a fixed value
+  task automatic expect_min_hits(input logic [8:0] value, input string where);
+    min_hits_checks++;
+    apb_read_expect(A_MINHITS, {23'd0, value}, 1'b0, "");
+    if (cfg_min_hits !== value) begin
+      $error("%s: cfg_min_hits is %h, expected %h", where, cfg_min_hits, value);
+      errors++;
+    end
+  endtask
+
   function automatic bit configurable();
     return !model_enable && block_idle;
   endfunction
@@ -380,13 +401,15 @@
       model_enable = wdata[0];
     end else if (word == 0 || word == 2 || word[9:2] == 3) begin
       error = 1'b0;
-    end else if (word == 3 || word[9:2] == 1 || word == 8 || word[9:6] == 1) begin
+    end else if (word == 3 || word[9:2] == 1 || word == 8 || word == 9 || word[9:6] == 1) begin
       if (!configurable()) begin
         error = 1'b1;
       end else if (word == 3) begin
         model_drift = wdata[15:0];
       end else if (word == 8) begin
         model_orient = wdata[7:0];
+      end else if (word == 9) begin
+        model_min_hits = wdata[8:0];
       end else if (word[9:2] == 1) begin
         model_origin[32*word[1:0] +: 32] = wdata;
       end else begin
@@ -402,12 +425,13 @@
     logic [9:0] word;
     word = addr[11:2];
     case (1'b1)
-      word == 0:         return {1'b0, 32'h5254_0001};
+      word == 0:         return {1'b0, ID_VALUE};
       word == 1:         return {1'b0, 31'd0, model_enable};
       word == 2:         return {1'b0, 25'd0, fs_free, 2'd0, block_idle, ing_running};
       word == 3:         return {1'b0, 16'd0, model_drift};
       word[9:2] == 1:    return {1'b0, model_origin[32*word[1:0] +: 32]};
       word == 8:         return {1'b0, 24'd0, model_orient};
+      word == 9:         return {1'b0, 23'd0, model_min_hits};
       word == 12:        return {1'b0, count_hits};
       word == 13:        return {1'b0, count_drops};
       word == 14:        return {1'b0, count_frames};
@@ -425,7 +449,7 @@
 
   task automatic check_outputs(input string where);
     if (cfg_enable !== model_enable || cfg_drift !== model_drift || cfg_origin !== model_origin
-        || cfg_orient !== model_orient) begin
+        || cfg_orient !== model_orient || cfg_min_hits !== model_min_hits) begin
       $error("%s: configuration outputs differ from the model", where);
       errors++;
     end
@@ -446,6 +470,7 @@
       read_and_model(A_ORIGIN + 12'(4 * chip), kind);
     end
     read_and_model(A_ORIENT, kind);
+    read_and_model(A_MINHITS, kind);
     read_and_model(A_HITS, kind);
     read_and_model(A_DROPS, kind);
     read_and_model(A_FRAMES, kind);
@@ -477,8 +502,11 @@
     wait_apb(4);
   endtask
 
+  logic [31:0] min_hits_values [$] = '{32'd0, 32'd1, 32'd2, 32'd256, 32'd257, 32'd511, 32'hFFFF_FE00 | 32'h0A5,
+                                       32'hFFFF_FFFF, 32'h8000_0200};
+
   // addresses with no register
-  logic [11:0] unmapped [$] = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h07C, 12'h0FC, 12'h200,
+  logic [11:0] unmapped [$] = '{12'h028, 12'h02C, 12'h040, 12'h07C, 12'h0FC, 12'h200,
                                 12'h2FC, 12'h400, 12'h800, 12'hFFC};
 
   // core reset in every cycle of a table or register write
@@ -640,6 +668,7 @@
     $display("%t %s", $realtime, "reset values, then every register written and read");
     read_all_registers("register read");
     check_outputs("after reset");
+    expect_min_hits(9'd0, "after reset");
     for (int pass = 0; pass < 4; pass++) begin
       wait_apb(6);
       write_and_model(A_DRIFT, $urandom, "register write, isolated");
@@ -649,6 +678,7 @@
         write_and_model(A_ORIGIN + 12'(4 * chip), $urandom, "register write");
       end
       write_and_model(A_ORIENT, $urandom, "register write");
+      write_and_model(A_MINHITS, $urandom, "register write");
       write_and_model(A_CTRL, $urandom & 32'hFFFF_FFFE, "register write");
       read_all_registers("register read");
       check_outputs("register pass");
@@ -657,6 +687,16 @@
     // byte offsets are ignored
     write_and_model(A_DRIFT | 12'h3, 32'h0000_1234, "register write");
     read_and_model(A_DRIFT | 12'h1, "register read");
+    write_and_model(A_MINHITS | 12'h2, 32'h0000_0103, "register write");
+    read_and_model(A_MINHITS | 12'h3, "register read");
+
+    // minimum frame size, with reserved bits set in the last three values
+    $display("%t %s", $realtime, "minimum frame size written and read back");
+    foreach (min_hits_values[index]) begin
+      write_and_model(A_MINHITS, min_hits_values[index], "register write");
+      expect_min_hits(min_hits_values[index][8:0], "read-back");
+    end
+    check_outputs("minimum frame size");
 
     // read-only registers ignore writes and answer OK
     write_and_model(A_ID, $urandom, "register write");
@@ -694,6 +734,7 @@
 
     // guarded registers refused while enabled, and while disabled but busy
     $display("%t %s", $realtime, "guarded registers refused while enabled, and while disabled but busy");
+    write_and_model(A_MINHITS, 32'd257, "register write");
     for (int pass = 0; pass < 2; pass++) begin
       if (pass == 0) begin
         write_and_model(A_CTRL, 32'h1, "register write");
@@ -703,6 +744,9 @@
       end
       write_and_model(A_DRIFT, $urandom, "refused");
       write_and_model(A_ORIENT, $urandom, "refused");
+      write_and_model(A_MINHITS, 32'd2, "refused");
+      write_and_model(A_MINHITS, $urandom, "refused");
+      expect_min_hits(9'd257, pass == 0 ? "refused while enabled" : "refused while busy");
       for (int chip = 0; chip < 4; chip++) begin
         write_and_model(A_ORIGIN + 12'(4 * chip), $urandom, "refused");
       end
@@ -716,6 +760,8 @@
     block_idle = 1'b1;
     write_and_model(A_CTRL, 32'h0, "register write");
     write_and_model(A_DRIFT, 32'h0000_0C00, "register write");
+    write_and_model(A_MINHITS, 32'd511, "register write");
+    expect_min_hits(9'd511, "refusal ended");
     check_outputs("refusal ended");
 
     // counters, read while counting and after
@@ -766,11 +812,12 @@
 
     // accesses during core reset end at once with slverr and no effect
     $display("%t %s", $realtime, "accesses during core reset end at once with slverr and no effect");
+    expect_min_hits(9'd511, "before core reset");
     rst_n = 1'b0;
     wait_apb(6);
-    for (int index = 0; index < 12; index++) begin
+    for (int index = 0; index < 14; index++) begin
       logic [11:0] addr;
-      addr = index < 4 ? A_TABLE + 12'(4 * index) : (index < 8 ? A_ORIGIN : A_ID);
+      addr = index < 4 ? A_TABLE + 12'(4 * index) : (index < 8 ? A_ORIGIN : (index < 12 ? A_ID : A_MINHITS));
       apb_transfer(index % 2 == 1, addr, $urandom, rdata, error, cycles, aborted);
       note_latency("during core reset", cycles);
       if (!error || rdata !== 0 || cycles != 2) begin
@@ -782,6 +829,10 @@
     rst_n = 1'b1;
     settle();
     read_all_registers("register read");
+    expect_min_hits(9'd0, "after core reset");
+
+    // an APB reset leaves MINHITS
+    write_and_model(A_MINHITS, 32'h0000_00A5, "register write");
 
     // an access in the first APB cycle after each reset ends
     $display("%t %s", $realtime, "an access in the first APB cycle after each reset ends");
@@ -801,6 +852,7 @@
       read_and_model(A_ORIENT, "");
       check_outputs("after apb_rst_n");
     end
+    expect_min_hits(9'h0A5, "after apb_rst_n");
     for (int trial = 0; trial < 12; trial++) begin
       int total;
       int refused;
@@ -823,7 +875,7 @@
           break;
         end
       end
-      if (rdata !== 32'h5254_0001) begin
+      if (rdata !== ID_VALUE) begin
         $error("first read after rst_n returned %h", rdata);
         errors++;
       end
@@ -895,6 +947,8 @@
       $display("first answered read after rst_n rose: %0d cycles, %0d refused before it",
                core_first_ok_cycles[index], core_first_refusals[index]);
     end
+    $display("%0d accesses checked, %0d of them MINHITS against fixed values, %0d errors", accesses, min_hits_checks,
+             errors);
     if (errors == 0) begin
       $display("PASS apb_reg_file_tb");
     end else begin
diff -u a/tests/unit/egress_tb.sv b/tests/unit/egress_tb.sv
--- a/tests/unit/egress_tb.sv
+++ b/tests/unit/egress_tb.sv
@@ -20,6 +20,8 @@
   logic         eg_valid = 1'b0;
   logic         eg_ready;
   logic [126:0] source_word = '0;
+  logic [8:0]   min_hits = '0;
+  logic         eg_suppressed;
   logic         trk_valid;
   logic         trk_ready = 1'b0;
   logic [127:0] trk_data;
@@ -42,6 +44,8 @@
     .eg_exp    (source_word[110:105]),
     .eg_trace  (source_word[118:111]),
     .eg_lambda (source_word[126:119]),
+    .min_hits  (min_hits),
+    .eg_suppressed (eg_suppressed),
     .trk_valid (trk_valid),
     .trk_ready (trk_ready),
     .trk_data  (trk_data),
@@ -52,6 +56,7 @@
   int errors = 0;
   int checks = 0;
   int cycle  = 0;
+  int directed = 0;
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -62,11 +67,23 @@
     $error("cycle %0d: %s", cycle, what);
   endtask
 
+  task automatic expect_that(input bit condition, input string what);
+    directed++;
+    if (!condition) begin
+      fail(what);
+    end
+  endtask
+
   // track word as the port shows it, with the first flag in bit 105
   function automatic logic [127:0] port_word(logic [126:0] word, logic first);
     return {word[126:105], first, word[104:0]};
   endfunction
 
+  // a frame leaves a track only if its hits field is min_hits or more
+  function automatic bit leaves_track(logic [126:0] word);
+    return word[104:96] >= min_hits;
+  endfunction
+
   // nothing is checked before the first reset
   bit reset_seen = 1'b0;
 
@@ -76,15 +93,34 @@
     end
   end
 
-  // scoreboard
+  // scoreboard, with the frames taken without a track since the last reset
   logic [126:0] pending [$];
+  logic [126:0] dropped [$];
   bit           first_expected = 1'b1;
   bit           source_took = 1'b0;
   bit           sink_took = 1'b0;
   bit           held_before = 1'b0;
   logic [127:0] data_before;
+  logic [127:0] first_word = '0;
+  int           occupancy;
+  int           found;
   int           sent = 0;
   int           transfers = 0;
+  int           suppressed = 0;
+  int           first_checks = 0;
+  int           stalled_offers = 0;
+  int           dropped_while_waiting = 0;
+  int           dropped_at_transfer = 0;
+  int           short_held_off = 0;
+
+  function automatic bit was_dropped(logic [127:0] data);
+    foreach (dropped[index]) begin
+      if ({data[127:106], data[104:0]} === dropped[index]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
 
   always @(posedge clk) begin
     source_took <= eg_valid & eg_ready;
@@ -93,11 +129,43 @@
     data_before <= trk_data;
     if (core_rst_n !== 1'b1 || !reset_seen) begin
       pending.delete();
+      dropped.delete();
       first_expected <= 1'b1;
     end else begin
+      // the egress holds two kept tracks, at the port and in the skid entry,
+      // and a short frame takes neither place
+      occupancy = pending.size();
+      if (trk_valid !== (occupancy != 0)) begin
+        fail($sformatf("trk_valid %b with %0d kept tracks inside", trk_valid, occupancy));
+      end
+      if (eg_ready !== (occupancy < 2)) begin
+        fail($sformatf("eg_ready %b with %0d kept tracks inside", eg_ready, occupancy));
+      end
+      if (eg_suppressed !== (eg_valid && eg_ready && !leaves_track(source_word))) begin
+        fail($sformatf("eg_suppressed %b, eg_valid %b, eg_ready %b, hits %0d, min_hits %0d", eg_suppressed, eg_valid,
+                       eg_ready, source_word[104:96], min_hits));
+      end
+      if (eg_valid && !eg_ready) begin
+        stalled_offers++;
+        if (!leaves_track(source_word)) begin
+          short_held_off++;
+        end
+      end
+
       if (eg_valid && eg_ready) begin
-        pending.push_back(source_word);
         sent <= sent + 1;
+        if (leaves_track(source_word)) begin
+          pending.push_back(source_word);
+        end else begin
+          dropped.push_back(source_word);
+          suppressed <= suppressed + 1;
+          if (trk_valid && !trk_ready) begin
+            dropped_while_waiting++;
+          end
+          if (trk_valid && trk_ready) begin
+            dropped_at_transfer++;
+          end
+        end
       end
       if (held_before && (!trk_valid || trk_data !== data_before)) begin
         fail("track word changed before it was taken");
@@ -111,13 +179,31 @@
       if (trk_valid && trk_ready) begin
         checks++;
         transfers <= transfers + 1;
-        if (pending.size() == 0) begin
+        if (first_expected) begin
+          first_checks++;
+          first_word <= trk_data;
+        end
+
+        // a kept frame further back means the ones in front of it left no track
+        found = -1;
+        for (int index = 0; index < occupancy; index++) begin
+          if (found < 0 && trk_data === port_word(pending[index], first_expected)) begin
+            found = index;
+          end
+        end
+        if (found < 0 && was_dropped(trk_data)) begin
+          fail($sformatf("a suppressed frame of %0d hits left as a track, min_hits %0d", trk_data[104:96], min_hits));
+        end else if (occupancy == 0) begin
           fail("track word out of nothing");
-        end else if (trk_data !== port_word(pending[0], first_expected)) begin
+        end else if (found < 0) begin
           fail($sformatf("track word %032x expected %032x", trk_data,
                          port_word(pending[0], first_expected)));
-        end
-        if (pending.size() != 0) begin
+          void'(pending.pop_front());
+        end else begin
+          for (int index = 0; index < found; index++) begin
+            fail($sformatf("a frame of %0d hits left no track, min_hits %0d", pending[0][104:96], min_hits));
+            void'(pending.pop_front());
+          end
           void'(pending.pop_front());
         end
         first_expected <= 1'b0;
@@ -167,11 +253,34 @@
     end
   end
 
-  // source and sink
+  // source and sink; a directed case queues the hits of its next words and
+  // holds trk_ready itself
   int  gap_percent   = 0;
   int  stall_percent = 0;
   bit  source_on = 1'b0;
   bit  long_stalls = 1'b0;
+  bit  boundary_hits = 1'b0;
+  bit  sink_held = 1'b0;
+  int  scripted_hits [$];
+
+  int  range_ends [$] = '{0, 1, 2, 255, 256, 257, 510, 511};
+
+  function automatic logic [8:0] clamped(int value);
+    return value < 0 ? 9'd0 : (value > 511 ? 9'd511 : 9'(value));
+  endfunction
+
+  // hits around min_hits and at the ends of the field, or anywhere
+  function automatic logic [8:0] next_hits();
+    int choice;
+    choice = $urandom_range(9);
+    if (choice < 4) begin
+      return clamped(int'(min_hits) + $urandom_range(4) - 2);
+    end else if (choice < 7) begin
+      return 9'(range_ends[$urandom_range(range_ends.size() - 1)]);
+    end else begin
+      return 9'($urandom);
+    end
+  endfunction
 
   initial begin
     forever begin
@@ -180,8 +289,16 @@
       if (!core_rst_n) begin
         eg_valid = 1'b0;
       end else if (!eg_valid || source_took) begin
-        eg_valid    = source_on && ($urandom_range(99) >= gap_percent);
         source_word = {$urandom, $urandom, $urandom, $urandom};
+        if (scripted_hits.size() != 0) begin
+          eg_valid = 1'b1;
+          source_word[104:96] = clamped(scripted_hits.pop_front());
+        end else begin
+          eg_valid = source_on && ($urandom_range(99) >= gap_percent);
+          if (boundary_hits) begin
+            source_word[104:96] = next_hits();
+          end
+        end
       end
     end
   end
@@ -191,7 +308,9 @@
     forever begin
       @(posedge clk);
       #($urandom_range(3000) * 1ps + 0.5ns);
-      if (long_stalls && $urandom_range(63) == 0) begin
+      if (sink_held) begin
+        continue;
+      end else if (long_stalls && $urandom_range(63) == 0) begin
         trk_ready = 1'b0;
         repeat ($urandom_range(40, 2)) @(posedge clk);
       end else begin
@@ -216,7 +335,197 @@
     end
   endtask
 
+  // nothing offered or held, just after an edge
+  task automatic settle_egress(input string where);
+    int waited;
+    waited = 0;
+    while ((scripted_hits.size() != 0 || eg_valid || tx_busy) && waited < 300) begin
+      @(posedge clk);
+      #1.5;
+      waited++;
+    end
+    expect_that(scripted_hits.size() == 0 && !eg_valid && !tx_busy, {where, ": the egress did not empty"});
+  endtask
+
+  // the queued words all taken, just after the edge of the last take
+  task automatic wait_taken(input string where);
+    int waited;
+    waited = 0;
+    do begin
+      @(posedge clk);
+      #1.5;
+      waited++;
+    end while ((scripted_hits.size() != 0 || eg_valid) && waited < 50);
+    expect_that(scripted_hits.size() == 0 && !eg_valid, {where, ": a queued word was not taken"});
+  endtask
+
+  // min_hits changes only while the egress is empty, as the register rules
+  // allow no write while a frame is in the block
+  task automatic set_min_hits(input int value);
+    settle_egress($sformatf("before min_hits %0d", value));
+    min_hits = 9'(value);
+  endtask
+
+  // every hits value around the threshold and at the ends of the field, in
+  // both orders, at full rate both ways
+  task automatic threshold_case(input int threshold);
+    int offered [$];
+    int expected_tracks;
+    int transfers_before;
+    int stalled_before;
+    set_min_hits(threshold);
+    for (int delta = -2; delta <= 2; delta++) begin
+      offered.push_back(clamped(threshold + delta));
+    end
+    foreach (range_ends[index]) begin
+      offered.push_back(range_ends[index]);
+    end
+    for (int index = offered.size() - 1; index >= 0; index--) begin
+      offered.push_back(offered[index]);
+    end
+    expected_tracks = 0;
+    foreach (offered[index]) begin
+      expected_tracks += int'(offered[index] >= threshold);
+    end
+    transfers_before = transfers;
+    stalled_before   = stalled_offers;
+    foreach (offered[index]) begin
+      scripted_hits.push_back(offered[index]);
+    end
+    settle_egress($sformatf("min_hits %0d", threshold));
+    expect_that(transfers - transfers_before == expected_tracks,
+                $sformatf("min_hits %0d: %0d tracks from %0d frames, expected %0d", threshold,
+                          transfers - transfers_before, offered.size(), expected_tracks));
+    expect_that(stalled_offers == stalled_before, $sformatf("min_hits %0d: a frame waited at full rate", threshold));
+  endtask
+
+  // short and long frames back to back, one a clock, to a sink that is always ready
+  task automatic full_rate_case(input int threshold, input string pattern, input int words);
+    int long_count;
+    int transfers_before;
+    int stalled_before;
+    int start;
+    set_min_hits(threshold);
+    long_count       = 0;
+    transfers_before = transfers;
+    stalled_before   = stalled_offers;
+    start            = cycle;
+    for (int index = 0; index < words; index++) begin
+      if (pattern[index % pattern.len()] == "L") begin
+        long_count++;
+        scripted_hits.push_back(index % 5 == 0 ? threshold : $urandom_range(511, threshold));
+      end else begin
+        scripted_hits.push_back(index % 5 == 0 ? threshold - 1 : $urandom_range(threshold - 1, 0));
+      end
+    end
+    settle_egress({"pattern ", pattern});
+    expect_that(transfers - transfers_before == long_count,
+                $sformatf("pattern %s: %0d tracks, expected %0d", pattern, transfers - transfers_before, long_count));
+    expect_that(stalled_offers == stalled_before, {"pattern ", pattern, ": a frame waited at full rate"});
+    expect_that(cycle - start <= words + 4,
+                $sformatf("pattern %s: %0d words took %0d cycles", pattern, words, cycle - start));
+  endtask
+
+  // short frames behind a kept track that waits at the port, and in front
+  // of a full skid entry, with trk_ready low
+  task automatic skid_case(input int threshold);
+    logic [127:0] waiting;
+    int           drops_before;
+    set_min_hits(threshold);
+    sink_held = 1'b1;
+    trk_ready = 1'b0;
+
+    // first kept track at the port, then a short frame behind it
+    scripted_hits.push_back(threshold);
+    wait_taken("skid case, first kept track");
+    expect_that(trk_valid && eg_ready, "skid case: the kept track is not alone at the port");
+    waiting = trk_data;
+    scripted_hits.push_back(threshold - 1);
+    wait_taken("skid case, short frame behind the port");
+    repeat (3) @(posedge clk);
+    #1.5;
+    expect_that(trk_valid && trk_data === waiting && eg_ready,
+                "skid case: a short frame taken behind a waiting track changed the port or filled the skid entry");
+
+    // second kept track into the skid entry, then a short frame that must wait
+    scripted_hits.push_back(clamped(threshold + 1));
+    wait_taken("skid case, second kept track");
+    expect_that(trk_valid && trk_data === waiting && !eg_ready, "skid case: the second kept track is not in the skid entry");
+    scripted_hits.push_back(0);
+    repeat (10) @(posedge clk);
+    #1.5;
+    expect_that(eg_valid && !eg_ready && trk_valid && trk_data === waiting,
+                "skid case: a short frame offered to a full skid entry changed the port");
+
+    // one transfer: the second kept track moves to the port and the short
+    // frame is taken a cycle later without taking the skid entry
+    trk_ready = 1'b1;
+    @(posedge clk);
+    #0.5;
+    trk_ready = 1'b0;
+    waiting = trk_data;
+    @(posedge clk);
+    #1.5;
+    expect_that(!eg_valid && trk_valid && trk_data === waiting && eg_ready,
+                "skid case: the short frame freed by the transfer was not dropped");
+    repeat (5) @(posedge clk);
+    #1.5;
+    expect_that(trk_valid && trk_data === waiting && eg_ready, "skid case: the waiting track changed");
+
+    // a short frame taken in the cycle of a transfer, then a kept one
+    drops_before = dropped_at_transfer;
+    scripted_hits.push_back(threshold - 1);
+    scripted_hits.push_back(511);
+    @(posedge clk);
+    #1.5;
+    trk_ready = 1'b1;
+    wait_taken("skid case, short frame at a transfer");
+    expect_that(dropped_at_transfer == drops_before + 1, "skid case: the short frame was not taken in the cycle of a transfer");
+    sink_held = 1'b0;
+    settle_egress("skid case");
+  endtask
+
+  // a core reset with tracks waiting, then short frames ahead of the first
+  // kept one; the first flag goes on the first track transferred
+  task automatic first_flag_case(input int threshold, input int shorts, input int stalls);
+    int first_before;
+    int transfers_before;
+    set_min_hits(0);
+    gap_percent   = 0;
+    stall_percent = 90;
+    source_on     = 1'b1;
+    repeat (40) @(posedge clk);
+    #2.3;
+    rst_pin = 1'b0;
+    source_on = 1'b0;
+    repeat (20) @(posedge clk);
+    #1.5;
+    min_hits      = 9'(threshold);
+    stall_percent = stalls;
+    for (int index = 0; index < shorts; index++) begin
+      scripted_hits.push_back(index % 2 == 0 ? threshold - 1 : $urandom_range(threshold - 1, 0));
+    end
+    scripted_hits.push_back(threshold);
+    scripted_hits.push_back(511);
+    scripted_hits.push_back(threshold - 1);
+    scripted_hits.push_back(threshold);
+    rst_pin = 1'b1;
+    repeat (3) @(posedge clk);
+    first_before     = first_checks;
+    transfers_before = transfers;
+    repeat (20 + shorts) @(posedge clk);
+    stall_percent = 0;
+    settle_egress("first flag case");
+    expect_that(first_checks - first_before == 1 && transfers - transfers_before == 3,
+                $sformatf("first flag case: %0d first flags over %0d tracks, expected 1 over 3",
+                          first_checks - first_before, transfers - transfers_before));
+    expect_that(first_word[105] && first_word[104:96] == 9'(threshold),
+                $sformatf("first flag case: first track %032x, expected the flag on the frame of %0d hits",
+                          first_word, threshold));
+  endtask
+
   int transfers_before;
+  int thresholds [$] = '{0, 1, 2, 256, 257, 511};
 
   initial begin
     repeat (10) @(posedge clk);
@@ -256,7 +565,44 @@
     repeat (3) @(posedge clk);
     run(1000, 30, 30, 0);
 
-    $display("%0d words sent, %0d transfers, %0d checks, %0d errors", sent, transfers, checks, errors);
+    // minimum frame size at each threshold, directed and then at random
+    foreach (thresholds[index]) begin
+      threshold_case(thresholds[index]);
+    end
+    boundary_hits = 1'b1;
+    foreach (thresholds[index]) begin
+      set_min_hits(thresholds[index]);
+      run(1500, 30, 40, 0);
+      run(800, 0, 0, 0);
+      run(1500, 0, 70, 1);
+    end
+    boundary_hits = 1'b0;
+
+    // short and long frames back to back at full rate
+    full_rate_case(100, "SL", 120);
+    full_rate_case(100, "SSLL", 120);
+    full_rate_case(257, "SSSSSLLLLL", 120);
+    full_rate_case(511, "SLLS", 120);
+    full_rate_case(1, "LSSS", 60);
+    full_rate_case(300, "S", 40);
+
+    // short frames around a waiting track and a full skid entry
+    skid_case(257);
+    skid_case(1);
+    skid_case(511);
+
+    // first flag after a core reset, with short frames first
+    first_flag_case(257, 5, 0);
+    first_flag_case(1, 3, 60);
+    first_flag_case(511, 8, 30);
+
+    set_min_hits(0);
+    run(1000, 20, 20, 0);
+
+    $display("%0d words sent, %0d suppressed, %0d transfers, %0d checks, %0d first flags, %0d directed checks, %0d errors",
+             sent, suppressed, transfers, checks, first_checks, directed, errors);
+    $display("short frames: %0d taken while a track waited, %0d taken in a transfer cycle, %0d cycles held off by a full skid entry",
+             dropped_while_waiting, dropped_at_transfer, short_held_off);
     if (errors == 0) begin
       $display("1 passed, 0 failed");
     end else begin
