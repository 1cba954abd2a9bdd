diff -u a/tests/unit/apb_reg_file_tb.sv b/tests/unit/apb_reg_file_tb.sv
--- a/tests/unit/apb_reg_file_tb.sv
+++ b/tests/unit/apb_reg_file_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] A_TRACKS = 12'h03C;
   localparam logic [11:0] A_TABLE  = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5254_0003;
 
   // clocks with random phases
   logic clk = 1'b0;
@@ -79,6 +79,17 @@
   logic         ev_drop = 1'b0;
   logic         ev_frame = 1'b0;
   logic         ev_track = 1'b0;
+  logic         ev_suppress = 1'b0;
+  logic         suppressed;
+  logic         clear_suppressed;
+
+  // directed drops, and with drop_at_clear a drop in the cycle in which a
+  // STATUS write clears the flags
+  logic         drop_pulse = 1'b0;
+  bit           drop_at_clear = 1'b0;
+  logic         drop_event;
+
+  assign drop_event = ev_drop | drop_pulse | drop_at_clear & clear_suppressed;
 
   reset_sync u_core_reset (
     .clk       (clk),
@@ -135,8 +146,10 @@
     .block_idle  (block_idle),
     .ing_running (ing_running),
     .fs_free     (fs_free),
+    .suppressed  (suppressed),
+    .clear_suppressed (clear_suppressed),
     .ev_hit      (ev_hit),
-    .ev_drop     (ev_drop),
+    .ev_drop     (drop_event),
     .ev_frame    (ev_frame),
     .ev_track    (ev_track)
   );
@@ -144,6 +157,7 @@
   int errors = 0;
   int accesses = 0;
   int min_hits_checks = 0;
+  int flag_checks = 0;
 
   // table port of the time walk: a few cycles of latency, then one atomic
   // write or read and a one-cycle acknowledge; the contents survive core reset
@@ -252,7 +266,7 @@
       count_tracks <= 0;
     end else begin
       count_hits   <= count_hits + 32'(ev_hit);
-      count_drops  <= count_drops + 32'(ev_drop);
+      count_drops  <= count_drops + 32'(drop_event);
       count_frames <= count_frames + 32'(ev_frame);
       count_tracks <= count_tracks + 32'(ev_track);
     end
@@ -268,6 +282,57 @@
       ev_frame <= events_on && ($urandom_range(0, 15) == 0);
       ev_track <= events_on && ($urandom_range(0, 31) == 0);
     end
+    ev_suppress <= events_on && ($urandom_range(0, 9) == 0);
+  end
+
+  // status flags: dropped from the drops and the STATUS writes that the core
+  // performs, and a stand-in for the egress flag behind suppressed
+  logic suppress_pulse = 1'b0;
+  logic model_dropped = 1'b0;
+  logic status_write_seen;
+  int   clear_pulses = 0;
+  int   clear_writes = 0;
+  int   set_and_clear = 0;
+
+  assign status_write_seen = core_rst_n === 1'b1 && u_reg_file.perform === 1'b1 && req_write
+                             && req_addr[11:2] == 10'h002;
+
+  always @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      suppressed <= 1'b0;
+    end else begin
+      suppressed <= ev_suppress | suppress_pulse | suppressed & ~clear_suppressed;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (core_rst_n !== 1'b1) begin
+      model_dropped <= 1'b0;
+    end else begin
+      model_dropped <= drop_event | model_dropped & ~(status_write_seen && req_wdata[2]);
+      if (clear_suppressed === 1'b1) begin
+        clear_pulses++;
+      end
+      if (drop_event && status_write_seen && req_wdata[2]) begin
+        set_and_clear++;
+      end
+    end
+  end
+
+  always @(negedge clk) begin
+    if (core_rst_n === 1'b1) begin
+      if (clear_suppressed !== (status_write_seen && req_wdata[3])) begin
+        $error("clear_suppressed %b for request %h", clear_suppressed, {req_write, req_addr, req_wdata});
+        errors++;
+      end
+      if (u_reg_file.dropped !== model_dropped) begin
+        $error("dropped %b, expected %b", u_reg_file.dropped, model_dropped);
+        errors++;
+      end
+    end else if (core_rst_n === 1'b0 && clear_suppressed !== 1'b0) begin
+      $error("clear_suppressed %b in core reset", clear_suppressed);
+      errors++;
+    end
   end
 
   // expected configuration and table
@@ -377,6 +442,36 @@
     if (kind != "") note_latency(kind, cycles);
   endtask
 
+  // STATUS read against fixed flags, {suppressed, dropped}
+  task automatic expect_flags(input logic [1:0] flags, input string where);
+    logic [31:0] rdata;
+    bit          error;
+    int          cycles;
+    bit          aborted;
+    flag_checks++;
+    accesses++;
+    apb_transfer(1'b0, A_STATUS, 32'd0, rdata, error, cycles, aborted);
+    if (aborted || error || rdata !== {25'd0, fs_free, flags, block_idle, ing_running}) begin
+      $error("%s: STATUS %h slverr %0d, expected flags %b", where, rdata, error, flags);
+      errors++;
+    end
+  endtask
+
+  // one cycle of a flag's event
+  task automatic pulse_drop();
+    @(posedge clk);
+    drop_pulse <= 1'b1;
+    @(posedge clk);
+    drop_pulse <= 1'b0;
+  endtask
+
+  task automatic pulse_suppress();
+    @(posedge clk);
+    suppress_pulse <= 1'b1;
+    @(posedge clk);
+    suppress_pulse <= 1'b0;
+  endtask
+
   // MINHITS read and the min_hits output against a fixed value
   task automatic expect_min_hits(input logic [8:0] value, input string where);
     min_hits_checks++;
@@ -399,7 +494,9 @@
     error = 1'b0;
     if (word == 1) begin
       model_enable = wdata[0];
-    end else if (word == 0 || word == 2 || word[9:2] == 3) begin
+    end else if (word == 2) begin
+      clear_writes += int'(wdata[3]);
+    end else if (word == 0 || word[9:2] == 3) begin
       error = 1'b0;
     end else if (word == 3 || word[9:2] == 1 || word == 8 || word == 9 || word[9:6] == 1) begin
       if (!configurable()) begin
@@ -427,7 +524,7 @@
     case (1'b1)
       word == 0:         return {1'b0, ID_VALUE};
       word == 1:         return {1'b0, 31'd0, model_enable};
-      word == 2:         return {1'b0, 25'd0, fs_free, 2'd0, block_idle, ing_running};
+      word == 2:         return {1'b0, 25'd0, fs_free, suppressed, model_dropped, block_idle, ing_running};
       word == 3:         return {1'b0, 16'd0, model_drift};
       word[9:2] == 1:    return {1'b0, model_origin[32*word[1:0] +: 32]};
       word == 8:         return {1'b0, 24'd0, model_orient};
@@ -453,6 +550,10 @@
       $error("%s: configuration outputs differ from the model", where);
       errors++;
     end
+    if (clear_pulses != clear_writes) begin
+      $error("%s: %0d clear_suppressed pulses for %0d STATUS writes with bit 3", where, clear_pulses, clear_writes);
+      errors++;
+    end
     for (int entry = 0; entry < 64; entry++) begin
       if (table_mem[entry] !== model_table[entry]) begin
         $error("%s: table entry %0d is %h, expected %h", where, entry, table_mem[entry], model_table[entry]);
@@ -810,6 +911,78 @@
       errors++;
     end
 
+    // sticky status flags
+    $display("%t %s", $realtime, "sticky status flags, set by their events and cleared by writing one");
+    read_and_model(A_STATUS, "register read");
+    write_and_model(A_STATUS, 32'h0000_000C, "register write");
+    expect_flags(2'b00, "both flags cleared");
+    pulse_drop();
+    expect_flags(2'b01, "after a drop");
+    pulse_suppress();
+    expect_flags(2'b11, "after a suppressed frame");
+    write_and_model(A_STATUS, 32'hFFFF_FFF3, "register write");
+    expect_flags(2'b11, "bits 2 and 3 written as 0");
+    write_and_model(A_STATUS, 32'h0000_0004, "register write");
+    expect_flags(2'b10, "dropped cleared alone");
+    pulse_drop();
+    write_and_model(A_STATUS, 32'h0000_0008, "register write");
+    expect_flags(2'b01, "suppressed cleared alone");
+    write_and_model(A_STATUS, 32'h0000_0004, "register write");
+    expect_flags(2'b00, "dropped cleared");
+    check_outputs("flags");
+
+    // a drop in the cycle of the clear leaves dropped set and is counted,
+    // from either state of the flag
+    for (int pass = 0; pass < 2; pass++) begin
+      drop_at_clear = 1'b1;
+      write_and_model(A_STATUS, 32'h0000_000C, "register write");
+      drop_at_clear = 1'b0;
+      expect_flags(2'b01, "drop in the cycle of the clear");
+      read_and_model(A_DROPS, "register read");
+    end
+    if (set_and_clear != 2) begin
+      $error("%0d drops met a clear, expected 2", set_and_clear);
+      errors++;
+    end
+
+    // clears while enabled, busy and counting; a read sees each flag that was
+    // set before it started and none that was not set by its end
+    write_and_model(A_CTRL, 32'h1, "register write");
+    block_idle  = 1'b0;
+    ing_running = 1'b1;
+    fs_free     = 3'd1;
+    events_on   = 1'b1;
+    for (int index = 0; index < 24; index++) begin
+      logic [1:0] earlier;
+      logic [1:0] later;
+      write_and_model(A_STATUS, $urandom & 32'hFFFF_FFF3 | 32'(index % 4) << 2, "register write");
+      wait_apb(index % 3);
+      earlier = {suppressed, model_dropped};
+      apb_transfer(1'b0, A_STATUS, 32'd0, rdata, error, cycles, aborted);
+      later = {suppressed, model_dropped};
+      accesses++;
+      if (error || {rdata[31:4], rdata[1:0]} !== {25'd0, fs_free, block_idle, ing_running}
+          || (earlier & ~rdata[3:2]) != 0 || (rdata[3:2] & ~later) != 0) begin
+        $error("STATUS %h slverr %0d while counting, flags %b before and %b after", rdata, error, earlier, later);
+        errors++;
+      end
+    end
+    events_on = 1'b0;
+    wait_apb(3);
+    check_outputs("flags cleared while counting");
+    read_all_registers("register read");
+    block_idle  = 1'b1;
+    ing_running = 1'b0;
+    fs_free     = 3'd4;
+    write_and_model(A_CTRL, 32'h0, "register write");
+    write_and_model(A_STATUS, 32'h0000_000C, "register write");
+    expect_flags(2'b00, "cleared after counting");
+
+    // both flags set, for the core reset below to clear
+    pulse_drop();
+    pulse_suppress();
+    expect_flags(2'b11, "before core reset");
+
     // accesses during core reset end at once with slverr and no effect
     $display("%t %s", $realtime, "accesses during core reset end at once with slverr and no effect");
     expect_min_hits(9'd511, "before core reset");
@@ -825,14 +998,22 @@
         errors++;
       end
     end
+    apb_transfer(1'b1, A_STATUS, 32'h0000_000C, rdata, error, cycles, aborted);
+    if (!error || rdata !== 0 || cycles != 2) begin
+      $error("STATUS write during core reset: slverr %0d rdata %h after %0d cycles", error, rdata, cycles);
+      errors++;
+    end
     check_outputs("during core reset");
     rst_n = 1'b1;
     settle();
     read_all_registers("register read");
     expect_min_hits(9'd0, "after core reset");
+    expect_flags(2'b00, "after core reset");
 
-    // an APB reset leaves MINHITS
+    // an APB reset leaves MINHITS and the flags
     write_and_model(A_MINHITS, 32'h0000_00A5, "register write");
+    pulse_drop();
+    pulse_suppress();
 
     // an access in the first APB cycle after each reset ends
     $display("%t %s", $realtime, "an access in the first APB cycle after each reset ends");
@@ -853,6 +1034,7 @@
       check_outputs("after apb_rst_n");
     end
     expect_min_hits(9'h0A5, "after apb_rst_n");
+    expect_flags(2'b11, "after apb_rst_n");
     for (int trial = 0; trial < 12; trial++) begin
       int total;
       int refused;
@@ -947,8 +1129,9 @@
       $display("first answered read after rst_n rose: %0d cycles, %0d refused before it",
                core_first_ok_cycles[index], core_first_refusals[index]);
     end
-    $display("%0d accesses checked, %0d of them MINHITS against fixed values, %0d errors", accesses, min_hits_checks,
-             errors);
+    $display("clears of suppressed: %0d, drops in the cycle of a clear of dropped: %0d", clear_pulses, set_and_clear);
+    $display("%0d accesses checked, %0d of them MINHITS and %0d STATUS flags against fixed values, %0d errors", accesses,
+             min_hits_checks, flag_checks, errors);
     if (errors == 0) begin
       $display("PASS apb_reg_file_tb");
     end else begin
diff -u a/tests/unit/egress_tb.sv b/tests/unit/egress_tb.sv
--- a/tests/unit/egress_tb.sv
+++ b/tests/unit/egress_tb.sv
@@ -22,6 +22,8 @@
   logic [126:0] source_word = '0;
   logic [8:0]   min_hits = '0;
   logic         eg_suppressed;
+  logic         clear_suppressed = 1'b0;
+  logic         status_suppressed;
   logic         trk_valid;
   logic         trk_ready = 1'b0;
   logic [127:0] trk_data;
@@ -46,6 +48,8 @@
     .eg_lambda (source_word[126:119]),
     .min_hits  (min_hits),
     .eg_suppressed (eg_suppressed),
+    .clear_suppressed  (clear_suppressed),
+    .status_suppressed (status_suppressed),
     .trk_valid (trk_valid),
     .trk_ready (trk_ready),
     .trk_data  (trk_data),
@@ -112,6 +116,10 @@
   int           dropped_while_waiting = 0;
   int           dropped_at_transfer = 0;
   int           short_held_off = 0;
+  logic         flag_expected = 1'b0;
+  int           flag_sets = 0;
+  int           flag_clears = 0;
+  int           set_and_clear = 0;
 
   function automatic bit was_dropped(logic [127:0] data);
     foreach (dropped[index]) begin
@@ -131,7 +139,23 @@
       pending.delete();
       dropped.delete();
       first_expected <= 1'b1;
+      flag_expected  <= 1'b0;
     end else begin
+      // sticky flag: set by a suppressed take, cleared by a clear without one
+      if (status_suppressed !== flag_expected) begin
+        fail($sformatf("status_suppressed %b, expected %b", status_suppressed, flag_expected));
+      end
+      flag_expected <= (eg_valid && eg_ready && !leaves_track(source_word)) || flag_expected && !clear_suppressed;
+      if (clear_suppressed && flag_expected) begin
+        flag_clears++;
+      end
+      if (clear_suppressed && eg_valid && eg_ready && !leaves_track(source_word)) begin
+        set_and_clear++;
+      end
+      if (eg_valid && eg_ready && !leaves_track(source_word) && !flag_expected) begin
+        flag_sets++;
+      end
+
       // the egress holds two kept tracks, at the port and in the skid entry,
       // and a short frame takes neither place
       occupancy = pending.size();
@@ -250,6 +274,9 @@
       if (trk_valid !== 1'b0) begin
         fail("trk_valid high in the reset window");
       end
+      if (status_suppressed !== 1'b0) begin
+        fail("status_suppressed high in the reset window");
+      end
     end
   end
 
@@ -319,6 +346,21 @@
     end
   end
 
+  // one-cycle clears at random, as STATUS writes give them, unless a directed
+  // case drives the clear itself
+  int  clear_percent = 0;
+  bit  clear_held = 1'b0;
+
+  initial begin
+    forever begin
+      @(posedge clk);
+      #0.8;
+      if (!clear_held) begin
+        clear_suppressed = ($urandom_range(99) < clear_percent);
+      end
+    end
+  end
+
   task automatic run(input int cycles, input int gaps, input int stalls, input bit long);
     gap_percent   = gaps;
     stall_percent = stalls;
@@ -524,6 +566,90 @@
                           first_word, threshold));
   endtask
 
+  // the sticky flag: set by a suppressed take, cleared by one cycle of the
+  // clear, kept when a clear meets a suppressed take, and held with the
+  // track word while trk_ready is low
+  task automatic flag_case(input int threshold);
+    logic [127:0] waiting;
+    set_min_hits(threshold);
+    clear_held = 1'b1;
+    sink_held  = 1'b1;
+    trk_ready  = 1'b1;
+    @(posedge clk);
+    #0.8;
+    clear_suppressed = 1'b1;
+    @(posedge clk);
+    #0.8;
+    clear_suppressed = 1'b0;
+    expect_that(!status_suppressed, "flag case: not cleared");
+
+    // kept frames leave it clear, a short frame sets it
+    scripted_hits.push_back(threshold);
+    scripted_hits.push_back(511);
+    wait_taken("flag case, kept frames");
+    expect_that(!status_suppressed, "flag case: set by a kept frame");
+    scripted_hits.push_back(threshold - 1);
+    wait_taken("flag case, short frame");
+    expect_that(status_suppressed, "flag case: not set in the cycle after the take");
+    repeat (20) @(posedge clk);
+    scripted_hits.push_back(threshold);
+    wait_taken("flag case, kept frame after the flag");
+    repeat (5) @(posedge clk);
+    #0.8;
+    expect_that(status_suppressed, "flag case: not kept");
+
+    // one cycle of the clear
+    clear_suppressed = 1'b1;
+    @(posedge clk);
+    #0.8;
+    clear_suppressed = 1'b0;
+    expect_that(!status_suppressed, "flag case: not cleared by one cycle");
+
+    // a clear in the cycle of a suppressed take, from either state; the
+    // source offers the word 0.2 ns later, in this cycle
+    for (int pass = 0; pass < 2; pass++) begin
+      scripted_hits.push_back(threshold - 1);
+      #0.5;
+      expect_that(eg_valid && eg_ready, $sformatf("flag case: the short frame was not offered, pass %0d", pass));
+      clear_suppressed = 1'b1;
+      @(posedge clk);
+      #0.8;
+      clear_suppressed = 1'b0;
+      expect_that(status_suppressed, $sformatf("flag case: a clear in the cycle of the take won, pass %0d", pass));
+    end
+
+    // short frames taken behind a waiting track set the flag and leave the port
+    clear_suppressed = 1'b1;
+    @(posedge clk);
+    #0.8;
+    clear_suppressed = 1'b0;
+    trk_ready = 1'b0;
+    scripted_hits.push_back(threshold);
+    wait_taken("flag case, track to wait");
+    waiting = trk_data;
+    expect_that(trk_valid && !status_suppressed, "flag case: no track waiting, or the flag set");
+    scripted_hits.push_back(threshold - 1);
+    scripted_hits.push_back(0);
+    wait_taken("flag case, short frames behind the waiting track");
+    repeat (3) @(posedge clk);
+    #0.8;
+    expect_that(status_suppressed && trk_valid && trk_data === waiting,
+                "flag case: short frames behind a waiting track did not set the flag, or moved the track");
+    trk_ready = 1'b1;
+    sink_held = 1'b0;
+    settle_egress("flag case");
+    expect_that(status_suppressed, "flag case: the transfer cleared the flag");
+
+    // a core reset clears it
+    rst_pin = 1'b0;
+    repeat (6) @(posedge clk);
+    #0.8;
+    expect_that(!status_suppressed, "flag case: not cleared by the core reset");
+    rst_pin = 1'b1;
+    repeat (3) @(posedge clk);
+    clear_held = 1'b0;
+  endtask
+
   int transfers_before;
   int thresholds [$] = '{0, 1, 2, 256, 257, 511};
 
@@ -586,6 +712,17 @@
     full_rate_case(1, "LSSS", 60);
     full_rate_case(300, "S", 40);
 
+    // the sticky flag, directed and then with clears at random
+    flag_case(257);
+    flag_case(1);
+    flag_case(511);
+    clear_percent = 5;
+    foreach (thresholds[index]) begin
+      set_min_hits(thresholds[index]);
+      run(1500, 30, 40, 0);
+    end
+    clear_percent = 0;
+
     // short frames around a waiting track and a full skid entry
     skid_case(257);
     skid_case(1);
@@ -603,6 +740,8 @@
              sent, suppressed, transfers, checks, first_checks, directed, errors);
     $display("short frames: %0d taken while a track waited, %0d taken in a transfer cycle, %0d cycles held off by a full skid entry",
              dropped_while_waiting, dropped_at_transfer, short_held_off);
+    $display("suppressed flag: %0d sets, %0d clears, %0d clears in the cycle of a suppressed take",
+             flag_sets, flag_clears, set_and_clear);
     if (errors == 0) begin
       $display("1 passed, 0 failed");
     end else begin
