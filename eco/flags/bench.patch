diff -u a/tb/redondela_tv_tb.sv b/tb/redondela_tv_tb.sv
--- a/tb/redondela_tv_tb.sv
+++ b/tb/redondela_tv_tb.sv
@@ -22,8 +22,11 @@
   localparam logic [11:0] ADDR_FRAMES = 12'h038;
   localparam logic [11:0] ADDR_TRACKS = 12'h03c;
   localparam logic [11:0] ADDR_TABLE  = 12'h100;
-  localparam logic [31:0] ID_VALUE    = 32'h5254_0002;
+  localparam logic [31:0] ID_VALUE    = 32'h5254_0003;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0042;
+  localparam logic [31:0] STATUS_DROPPED    = 32'h0000_0004;
+  localparam logic [31:0] STATUS_SUPPRESSED = 32'h0000_0008;
+  localparam logic [31:0] STATUS_FLAGS      = 32'h0000_000c;
   localparam logic [31:0] FIRST_ORIENT = 32'h0000_00e4;
 
   // frame plans, shared with tests/gen_cases.py
@@ -48,6 +51,14 @@
   localparam int BYP_STREAM   = 2;
 
   localparam longint GUARD_PS = 150;
+  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
+
+  // flag events: 0 dropped, 1 suppressed
+  localparam int FLAG_DROPPED    = 0;
+  localparam int FLAG_SUPPRESSED = 1;
+  localparam int DROP_SETTLE     = 4;
+  localparam int TAKE_SETTLE     = 3;
+  localparam int HORIZON_APB     = 500;
 
   // design ports
   logic         clk = 1'b0;
@@ -212,11 +223,32 @@
   bit           background_writes = 1'b0;
   bit           background_resets = 1'b0;
   bit           background_min_hits = 1'b0;
+  bit           background_clears = 1'b0;
   logic [31:0]  background_hits = '0;
 
   int           errors = 0;
   longint       run_start_edge = 0;
 
+  // flag scoreboard: each event may show from one time on and has shown by another, NEVER while the
+  // egress may still hold a suppressed frame; a clear is known between its setup and its ready
+  typedef struct packed {
+    longint from;
+    longint by;
+    int     serial;
+  } flag_event_t;
+
+  flag_event_t  flag_events [0:1][$];
+  longint       clear_start [0:1];
+  longint       clear_end [0:1];
+  longint       maybe_clear_end [0:1];
+  bit           maybe_clear_open [0:1];
+  int           frame_serial = 0;
+  int           frame_serial_of [0:TRACK_WORDS-1];
+  longint       rst_fall_ps = 0;
+  bit [1:0]     status_known = '0;
+  bit [1:0]     status_value = '0;
+  int           flag_checks [0:1][0:1];
+
   // utilities
 
   function automatic longint now_ps();
@@ -396,6 +428,132 @@
            && (core_rise_edge < 0 || edge_index <= core_rise_edge + 2);
   endfunction
 
+  // flag scoreboard
+
+  function automatic longint edge_ps(longint edge_index);
+    return clk_start_ps + (edge_index - 1) * clk_ps;
+  endfunction
+
+  // an event that left the horizon stands for all before it, since no access outlasts the horizon
+  function automatic void flag_event(int flag, longint from, longint by, int serial);
+    flag_event_t entry;
+    entry.from = from;
+    entry.by = by;
+    entry.serial = serial;
+    flag_events[flag].push_back(entry);
+    while (flag_events[flag].size() > 1 && flag_events[flag][1].by < now_ps() - HORIZON_APB * apb_ps) begin
+      void'(flag_events[flag].pop_front());
+    end
+  endfunction
+
+  // the egress takes frames in order, so each suppressed frame ahead of a frame it has taken is taken too
+  function automatic void takes_before(int serial, longint by);
+    foreach (flag_events[FLAG_SUPPRESSED][i]) begin
+      if (flag_events[FLAG_SUPPRESSED][i].serial < serial && flag_events[FLAG_SUPPRESSED][i].by == NEVER) begin
+        flag_events[FLAG_SUPPRESSED][i].by = by;
+      end
+    end
+  endfunction
+
+  function automatic void flag_cleared(int flag, longint start, longint finish);
+    clear_start[flag] = start;
+    clear_end[flag] = finish;
+    while (flag_events[flag].size() > 0 && flag_events[flag][0].by < start) begin
+      void'(flag_events[flag].pop_front());
+    end
+  endfunction
+
+  function automatic void flags_reset();
+    for (int f = 0; f < 2; f++) begin
+      flag_events[f].delete();
+      clear_start[f] = now_ps();
+      clear_end[f] = now_ps();
+      maybe_clear_end[f] = 0;
+      maybe_clear_open[f] = 1'b0;
+    end
+  endfunction
+
+  function automatic longint last_clear(int flag);
+    if (maybe_clear_open[flag]) return NEVER;
+    return clear_end[flag] > maybe_clear_end[flag] ? clear_end[flag] : maybe_clear_end[flag];
+  endfunction
+
+  // a read over [start, finish] must show a flag if one of its events surely fell after the last clear and
+  // before the read, and must not if each surely fell before the clear began or after the read
+  function automatic void flags_expected(longint start, longint finish, output bit [1:0] known, output bit [1:0] value);
+    for (int f = 0; f < 2; f++) begin
+      bit set;
+      bit clear;
+      set = 1'b0;
+      clear = 1'b1;
+      foreach (flag_events[f][i]) begin
+        if (flag_events[f][i].from >= last_clear(f) && flag_events[f][i].by < start) set = 1'b1;
+        if (flag_events[f][i].by >= clear_start[f] && flag_events[f][i].from < finish) clear = 1'b0;
+      end
+      known[f] = set | clear;
+      value[f] = set;
+    end
+  endfunction
+
+  // what the flags show once the block is idle
+  function automatic logic [31:0] sticky_flags();
+    logic [31:0] flags;
+    flags = '0;
+    for (int f = 0; f < 2; f++) begin
+      bit set;
+      bit clear;
+      set = 1'b0;
+      clear = 1'b1;
+      foreach (flag_events[f][i]) begin
+        if (flag_events[f][i].from >= last_clear(f)) set = 1'b1;
+        if (flag_events[f][i].by >= clear_start[f]) clear = 1'b0;
+      end
+      if (!set && !clear) fail($sformatf("bench: flag %0d met a clear and cannot be predicted", f));
+      flags[2 + f] = set;
+    end
+    return flags;
+  endfunction
+
+  // a clear cut off by an apb reset may still be performed before the next access
+  function automatic void flag_access(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] rdata, bit err,
+                                      bit done, bit started, longint start, longint finish);
+    bit [1:0] known;
+    bit [1:0] value;
+    for (int f = 0; f < 2; f++) begin
+      if (done && maybe_clear_open[f]) begin
+        maybe_clear_open[f] = 1'b0;
+        maybe_clear_end[f] = finish;
+      end
+    end
+    if (!started || addr[11:2] != ADDR_STATUS[11:2]) return;
+    if (write) begin
+      for (int f = 0; f < 2; f++) begin
+        if (wdata[2 + f] && done && !err) flag_cleared(f, start, finish);
+        if (wdata[2 + f] && !done) maybe_clear_open[f] = 1'b1;
+      end
+      return;
+    end
+    if (!done || err || finish >= rst_fall_ps && start <= rst_fall_ps + 4 * (clk_ps + apb_ps)) return;
+    flags_expected(start, finish, known, value);
+    status_known = known;
+    status_value = value;
+    for (int f = 0; f < 2; f++) begin
+      if (known[f]) flag_checks[f][value[f]]++;
+      if (known[f] && rdata[2 + f] !== value[f]) begin
+        fail($sformatf("STATUS 0x%08h: %s %0b, expected %0b", rdata, f == FLAG_DROPPED ? "dropped" : "suppressed",
+                       rdata[2 + f], value[f]));
+      end
+    end
+    // an idle block has taken every frame closed before the read
+    if (rdata[1]) begin
+      foreach (flag_events[FLAG_SUPPRESSED][i]) begin
+        if (flag_events[FLAG_SUPPRESSED][i].by == NEVER && flag_events[FLAG_SUPPRESSED][i].from < start) begin
+          flag_events[FLAG_SUPPRESSED][i].by = finish;
+        end
+      end
+    end
+  endfunction
+
   // a frame below MINHITS leaves no track, so the check moves past it once its last hit is in
   function automatic bit frame_kept(int frame);
     return trk_mem[frame][104:96] >= min_hits_shadow;
@@ -430,6 +588,7 @@
     cnt_tracks = 0;
     cnt_suppressed = 0;
     min_hits_shadow = '0;
+    flags_reset();
   endfunction
 
   function automatic void take_hit(longint edge_index);
@@ -446,6 +605,7 @@
     cnt_hits++;
     if (frame_position >= POINTS_MAX) begin
       cnt_drops++;
+      flag_event(FLAG_DROPPED, edge_ps(edge_index + 1), edge_ps(edge_index + DROP_SETTLE), frame_serial);
     end
     frame_position++;
     if (measure_hits) begin
@@ -464,6 +624,11 @@
       frames_closed = frame_of[hit_next] + 1;
       frame_position = 0;
       cnt_frames++;
+      frame_serial_of[frame_of[hit_next]] = frame_serial;
+      if (!frame_kept(frame_of[hit_next])) begin
+        flag_event(FLAG_SUPPRESSED, edge_ps(edge_index + 1), NEVER, frame_serial);
+      end
+      frame_serial++;
       skip_suppressed();
     end
     hit_next++;
@@ -582,6 +747,7 @@
       end
       if (trk_valid && !in_reset) begin
         trk_seen_valid = 1'b1;
+        if (trk_next < frames_closed) takes_before(frame_serial_of[trk_next], edge_ps(edge_index + TAKE_SETTLE));
       end
       if (hit_valid && hit_ready) begin
         take_hit(edge_index);
@@ -665,6 +831,7 @@
     t_fall = safe_time(t_fall);
     wait_until_ps(t_fall);
     rst_n = 1'b0;
+    rst_fall_ps = t_fall;
     core_fall_edge = next_clk_edge(t_fall);
     core_rise_edge = -1;
     orient_after_reset = '0;
@@ -714,6 +881,7 @@
     t_fall = safe_time(now_ps() + rand_range(0, int'(clk_ps)));
     wait_until_ps(t_fall);
     rst_n = 1'b0;
+    rst_fall_ps = t_fall;
     apb_rst_n = 1'b0;
     apb_sel = 1'b0;
     apb_enable = 1'b0;
@@ -783,11 +951,13 @@
   initial begin : apb_master
     int resets;
     longint start;
+    bit started;
     forever begin
       wait (request_serial != response_serial);
       response_rdata = '0;
       response_err = 1'b0;
       response_done = 1'b0;
+      started = 1'b0;
       resets = apb_resets;
       if (!request_at_once) begin
         do begin
@@ -808,6 +978,7 @@
       apb_wdata = request_wdata;
       apb_setups++;
       apb_setup_ps = now_ps();
+      started = 1'b1;
       @(posedge apb_clk);
       #(apb_drive_ns);
       if (resets == apb_resets) begin
@@ -843,6 +1014,8 @@
           end
         end
       end
+      flag_access(request_write, request_addr, request_wdata, response_rdata, response_err, response_done, started,
+                  apb_setup_ps, now_ps());
       response_serial = request_serial;
     end
   end
@@ -977,14 +1150,19 @@
     ctrl_shadow = {31'd0, value};
   endtask
 
-  // polls STATUS until the block is idle
-  task automatic wait_status_idle(logic [31:0] expected, int tries);
+  // polls STATUS until the block is idle; the flags are compared on a second read, since the take of the last
+  // frame may show a cycle after idle
+  task automatic wait_status_idle(logic [31:0] expected, int tries, logic [31:0] mask = 32'hffff_ffff);
     logic [31:0] rdata;
     bit err;
     for (int i = 0; i < tries; i++) begin
       apb_read(ADDR_STATUS, rdata, err);
       if (!err && rdata[1]) begin
-        if (rdata !== expected) begin
+        if ((rdata & mask & ~STATUS_FLAGS) !== (expected & mask & ~STATUS_FLAGS)) begin
+          fail($sformatf("STATUS 0x%08h when idle, expected 0x%08h", rdata, expected));
+        end
+        apb_read(ADDR_STATUS, rdata, err);
+        if (err || (rdata & mask) !== (expected & mask)) begin
           fail($sformatf("STATUS 0x%08h when idle, expected 0x%08h", rdata, expected));
         end
         return;
@@ -1078,7 +1256,10 @@
         if (done && !err && rdata !== ID_VALUE) fail($sformatf("ID read 0x%08h", rdata));
         if (done && err && !background_resets) fail("ID read answered slverr");
       end
-      1: begin
+      1: if (background_clears && rand_range(0, 2) == 0) begin
+        apb_access(1'b1, ADDR_STATUS, rand32(), 1'b0, rdata, err, done);
+        if (done && err && !background_resets) fail("STATUS write answered slverr");
+      end else begin
         apb_access(1'b0, ADDR_STATUS, '0, 1'b0, rdata, err, done);
         if (done && !err && !background_resets && (rdata[0] !== 1'b1 || rdata[6:4] > 3'd4)) begin
           fail($sformatf("STATUS 0x%08h while streaming", rdata));
@@ -1221,7 +1402,7 @@
     ready_mode = READY_HIGH;
     verify_registers(1'b0);
     check_counters();
-    apb_read_expect(ADDR_STATUS, 32'h0000_0043);
+    apb_read_expect(ADDR_STATUS, 32'h0000_0047);
     note($sformatf("%0d bypass words checked", byp_words));
   endtask
 
@@ -1529,7 +1710,7 @@
     ready_mode = READY_HIGH;
     byp_mode = BYP_QUIET;
     check_counters();
-    apb_read_expect(ADDR_STATUS, 32'h0000_0043);
+    apb_read_expect(ADDR_STATUS, 32'h0000_0043 | sticky_flags());
     note($sformatf("%0d tracks checked, %0d bypass words checked", cnt_tracks, byp_words));
   endtask
 
@@ -1691,8 +1872,24 @@
     end
   endtask
 
+  // the MINHITS cases are generated into the build folder of the configuration under test
+  function automatic string minhits_case_dir();
+    string dirs [3];
+    int fd;
+    dirs = '{"build/redondela_tv_flags/src/tests/cases_minhits/", "build/redondela_tv_minhits/src/tests/cases_minhits/",
+             "tests/cases_minhits/"};
+    foreach (dirs[i]) begin
+      fd = $fopen({dirs[i], "mixed.hits"}, "r");
+      if (fd != 0) begin
+        $fclose(fd);
+        return dirs[i];
+      end
+    end
+    return dirs[0];
+  endfunction
+
   task automatic load_min_hits_case(string name, int copies);
-    case_dir = "build/redondela_tv_minhits/src/tests/cases_minhits/";
+    case_dir = minhits_case_dir();
     load_case(name, copies);
     load_config(name);
     load_keep(name);
@@ -1757,7 +1954,7 @@
 
   task automatic stop_and_idle();
     set_enable(1'b0);
-    wait_status_idle(STATUS_IDLE, 50);
+    wait_status_idle(STATUS_IDLE | sticky_flags(), 50);
   endtask
 
   task automatic wait_stalled(int cycles);
@@ -1825,7 +2022,7 @@
     end
     ready_mode = READY_HIGH;
     wait_tracks(14, 4000);
-    wait_status_idle(STATUS_IDLE, 50);
+    wait_status_idle(STATUS_IDLE | sticky_flags(), 50);
     check_suppressed(14 - kept_before(14));
     set_min_hits(32'd146, 1'b0);
 
@@ -2118,9 +2315,643 @@
       fail($sformatf("%0d hits took %0d cycles, not one hit per clock", measured_hits, last_hit_edge - first_hit_edge + 1));
     end
     check_suppressed(case_frames - kept_in_case());
+    apb_read_expect(ADDR_STATUS, 32'h0000_004b);
+  endtask
+
+  // sticky flags
+
+  int           take_latency = 0;
+
+  // rebuilds the loaded case from its frames, each picked by its number of hits
+  task automatic compose_case(int sizes [$]);
+    int starts [$];
+    int count;
+    int pick;
+    count = int'(hit_file[0]);
+    starts.push_back(0);
+    for (int i = 0; i < count; i++) begin
+      if (hit_file[1 + i][63]) starts.push_back(i + 1);
+    end
+    hit_total = 0;
+    foreach (sizes[p]) begin
+      pick = -1;
+      for (int f = 0; f + 1 < starts.size() && pick < 0; f++) begin
+        if (starts[f + 1] - starts[f] == sizes[p]) pick = f;
+      end
+      if (pick < 0 || hit_total + sizes[p] > HIT_WORDS || p >= TRACK_WORDS) begin
+        fail($sformatf("bench: no room for a frame of %0d hits", sizes[p]));
+        $finish;
+      end
+      for (int i = starts[pick]; i < starts[pick + 1]; i++) begin
+        frame_of[hit_total] = p;
+        hit_mem[hit_total] = hit_file[1 + i];
+        hit_total++;
+      end
+      frame_start[p + 1] = hit_total;
+      trk_mem[p] = trk_file[1 + pick];
+    end
+    frame_start[0] = 0;
+    frame_total = sizes.size();
+    case_frames = frame_total;
+    keep_count = 0;
+    restart_feed();
+  endtask
+
+  task automatic read_status(output logic [31:0] rdata);
+    bit err;
+    apb_read(ADDR_STATUS, rdata, err);
+    if (err) fail("STATUS read answered slverr");
+  endtask
+
+  // compares the bits of mask; the flags among them must be known to the scoreboard at this read
+  task automatic expect_status(logic [31:0] mask, logic [31:0] value);
+    logic [31:0] rdata;
+    read_status(rdata);
+    if ((rdata & mask) !== (value & mask)) begin
+      fail($sformatf("STATUS 0x%08h, expected 0x%08h in the bits 0x%08h", rdata, value & mask, mask));
+    end
+    if (mask[2] && !status_known[FLAG_DROPPED] || mask[3] && !status_known[FLAG_SUPPRESSED]) begin
+      fail($sformatf("bench: a flag's event could fall either side of this STATUS read (0x%08h, known %b)", rdata,
+                     status_known));
+    end
+  endtask
+
+  // a STATUS write changes no counter, no register and, with bits 2 and 3 at 0, no flag
+  task automatic write_status(logic [31:0] value, logic [31:0] expected);
+    apb_write_expect(ADDR_STATUS, value, 1'b0);
+    apb_read_expect(ADDR_STATUS, expected);
+    check_counters();
+    apb_read_expect(ADDR_CTRL, ctrl_shadow);
+    apb_read_expect(ADDR_MINHITS, {23'd0, min_hits_shadow});
+  endtask
+
+  // reads STATUS until the scoreboard knows both flags to be set
+  task automatic wait_both_flags(int tries);
+    logic [31:0] rdata;
+    for (int i = 0; i < tries; i++) begin
+      read_status(rdata);
+      if (status_known == 2'b11 && status_value == 2'b11) return;
+      clk_cycles(100);
+    end
+    fail("bench: the stream never set both flags");
+  endtask
+
+  // the first apb edge at or after t whose next edge, the one at which the bridge opens a request, falls in
+  // quarter 1, 2 or 3 of the clk period, a quarter clear of every clk edge
+  function automatic longint apb_edge_in_phase(longint t, int quarter);
+    longint edge_time;
+    longint phase;
+    edge_time = t <= apb_start_ps ? apb_start_ps : apb_start_ps + (t - apb_start_ps + apb_ps - 1) / apb_ps * apb_ps;
+    for (int i = 0; i < 64; i++) begin
+      phase = (edge_time + apb_ps - clk_start_ps) % clk_ps;
+      if (phase * 8 >= (2 * quarter - 1) * clk_ps && phase * 8 < (2 * quarter + 1) * clk_ps) return edge_time;
+      edge_time += apb_ps;
+    end
+    fail("bench: no apb edge in the phase window");
+    return edge_time;
+  endfunction
+
+  // one access opened at an apb edge of the given phase, with the flag's event offset clk edges after the first
+  // clk edge behind the opening: the last hit of a 257-hit frame whose other hits are in, or the take of a
+  // three-hit frame take_latency edges after its last hit; gives the flag as the read, or a read after the
+  // clear, saw it
+  task automatic race_trial(int flag, bit write, int quarter, int offset, int frame, output bit seen);
+    longint opening;
+    longint event_edge;
+    longint last_hit;
+    longint feed_edge;
+    logic [31:0] mask;
+    logic [31:0] rdata;
+    bit err;
+    bit done;
+    mask = flag == FLAG_DROPPED ? STATUS_DROPPED : STATUS_SUPPRESSED;
+    opening = apb_edge_in_phase(now_ps() + (flag == FLAG_DROPPED ? 12 : take_latency + 20) * clk_ps, quarter);
+    event_edge = next_clk_edge(opening + apb_ps) + offset;
+    last_hit = flag == FLAG_DROPPED ? event_edge : event_edge - take_latency;
+    feed_edge = flag == FLAG_DROPPED ? last_hit - 1 : last_hit - 3;
+    if (feed_edge <= clk_edges) fail("bench: the race trial starts too late");
+    fork
+      begin
+        while (clk_edges < feed_edge) @(posedge clk);
+        #(clk_drive_ns);
+        hit_stop = frame_start[frame + 1];
+      end
+      begin
+        wait_until_ps(opening + longint'(apb_drive_ns * 1000.0));
+        apb_access(write, ADDR_STATUS, write ? mask : '0, 1'b1, rdata, err, done);
+        if (!done || err) fail($sformatf("STATUS %s in the race trial: slverr %0b", write ? "write" : "read", err));
+      end
+    join
+    wait_hits(frame_start[frame + 1], 100);
+    if (frame_close_edge[frame] != last_hit) begin
+      fail($sformatf("bench: the last hit of frame %0d came at edge %0d, not %0d", frame, frame_close_edge[frame], last_hit));
+    end
+    while (clk_edges < event_edge + 8) @(posedge clk);
+    #(clk_drive_ns);
+    takes_before(frame_serial, edge_ps(event_edge + TAKE_SETTLE));
+    if (write) read_status(rdata);
+    seen = (rdata & mask) != 0;
+    apb_write_expect(ADDR_STATUS, mask, 1'b0);
+    expect_status(mask, '0);
+    apb_cycles(4);
+  endtask
+
+  // reads at offsets -3 to 8 find the first event that a read misses; a clear must then keep exactly the events
+  // that a read at the same offset misses, so that none is lost, since a read and a write opened at the same
+  // phase meet the core in the same cycle
+  task automatic race_sweep(int flag, int quarter, inout int frame);
+    bit seen [0:11];
+    bit kept;
+    int turn;
+    string name;
+    name = flag == FLAG_DROPPED ? "dropped" : "suppressed";
+    turn = 100;
+    for (int k = 0; k < 12; k++) begin
+      if (flag == FLAG_DROPPED) begin
+        hit_stop = frame_start[frame] + POINTS_MAX;
+        wait_hits(hit_stop, 2000);
+      end
+      race_trial(flag, 1'b0, quarter, k - 3, frame, seen[k]);
+      frame++;
+      if (k > 0 && seen[k] && !seen[k - 1]) begin
+        fail($sformatf("%s: a read sees the event at offset %0d but not at %0d", name, k - 3, k - 4));
+      end
+      if (!seen[k] && turn == 100) turn = k - 3;
+    end
+    if (turn == 100 || turn == -3) begin
+      fail($sformatf("bench: %s: the reads at offsets -3 to 8 never change", name));
+      return;
+    end
+    for (int k = turn - 2; k <= turn + 2; k++) begin
+      if (flag == FLAG_DROPPED) begin
+        hit_stop = frame_start[frame] + POINTS_MAX;
+        wait_hits(hit_stop, 2000);
+      end
+      race_trial(flag, 1'b1, quarter, k, frame, kept);
+      frame++;
+      if (kept != (k >= turn)) begin
+        fail($sformatf("%s, phase %0d: a clear with the event at offset %0d %s it, and a read there %s it", name, quarter,
+                       k, kept ? "keeps" : "loses", k >= turn ? "misses" : "sees"));
+      end
+    end
+    note($sformatf("%s, phase %0d: reads see events up to offset %0d, clears keep them from offset %0d", name, quarter,
+                   turn - 1, turn));
+  endtask
+
+  task automatic test_flags_race();
+    int sizes [$];
+    int frame;
+    load_min_hits_case("thresholds", 1);
+    sizes.push_back(3);
+    repeat (51) sizes.push_back(257);
+    repeat (51) sizes.push_back(3);
+    compose_case(sizes);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    enable_stream();
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+
+    // the take of a lone three-hit frame, from its kept twin
+    hit_stop = frame_start[1];
+    finish_stream(1, 2000);
+    take_latency = int'(last_track_edge - frame_close_edge[0]);
+    note($sformatf("a lone three-hit frame is taken %0d edges after its last hit", take_latency));
+
+    frame = 1;
+    for (int q = 1; q <= 3; q++) race_sweep(FLAG_DROPPED, q, frame);
+    finish_stream(frame, 4000);
+    stop_and_idle();
+    set_min_hits(32'd256, 1'b0);
+    enable_stream();
+    for (int q = 1; q <= 3; q++) race_sweep(FLAG_SUPPRESSED, q, frame);
+    stop_and_idle();
+    check_suppressed(51);
+    apb_read_expect(ADDR_STATUS, STATUS_IDLE);
+  endtask
+
+  // each flag set by its own event while frames stream, and read while set
+  task automatic test_flags_events();
+    int sizes [$];
+    sizes = {256, 3, 256, 256, 256, 256, 256, 700, 256, 256, 1, 256, 512, 256};
+    load_min_hits_case("thresholds", 1);
+    compose_case(sizes);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    set_min_hits(32'd256, 1'b0);
+    enable_stream();
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    background_run = 1'b1;
+    hit_stop = hit_total;
+
+    // the three-hit frame is taken before the track behind it leaves, and no hit is dropped yet
+    wait_tracks(3, 4000);
+    clk_cycles(TAKE_SETTLE);
+    background_pause();
+    repeat (2) expect_status(STATUS_FLAGS | 32'h3, STATUS_SUPPRESSED | 32'h1);
+    background_hold = 1'b0;
+    if (cnt_drops != 0) fail("bench: a hit was dropped before the reads");
+
+    // inside the 700-hit frame
+    wait_hits(frame_start[7] + 270, 4000);
+    clk_cycles(DROP_SETTLE);
+    background_pause();
+    repeat (2) expect_status(STATUS_FLAGS | 32'h3, STATUS_FLAGS | 32'h1);
+    background_hold = 1'b0;
+    if (hit_next >= frame_start[8]) fail("bench: the 700-hit frame ended before the reads");
+    finish_stream(frame_total, 8000);
+    background_pause();
+    background_run = 1'b0;
+    apb_read_expect(ADDR_STATUS, 32'h0000_004f);
+    stop_and_idle();
+    apb_read_expect(ADDR_STATUS, 32'h0000_004e);
+    check_suppressed(2);
+  endtask
+
+  // each flag cleared alone and both together, at idle, while streaming and while disabled but busy
+  task automatic test_flags_clear();
+    int sizes [$];
+    load_min_hits_case("thresholds", 1);
+    repeat (4) sizes = {sizes, 3, 700, 256};
+    sizes = {sizes, 700, 256, 256, 256, 3, 256, 256, 256, 256, 3, 700, 256};
+    compose_case(sizes);
+    power_on(24, 6);
+    check_reset_values();
+    configure(0, 1'b1);
+    set_min_hits(32'd256, 1'b0);
+    enable_stream();
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+
+    // at idle, with the block enabled
+    for (int r = 0; r < 4; r++) begin
+      hit_stop = frame_start[3 * r + 3];
+      finish_stream(3 * r + 3, 4000);
+      wait_status_idle(32'h0000_004f, 50);
+      case (r)
+        0: begin
+          write_status(32'h0000_0000, 32'h0000_004f);
+          write_status(32'hffff_fff3, 32'h0000_004f);
+          write_status(32'h0000_0073, 32'h0000_004f);
+          write_status(STATUS_DROPPED, 32'h0000_004b);
+          write_status(STATUS_DROPPED, 32'h0000_004b);
+          write_status(STATUS_SUPPRESSED, 32'h0000_0043);
+        end
+        1: begin
+          write_status(STATUS_SUPPRESSED, 32'h0000_0047);
+          write_status(32'h8000_0003, 32'h0000_0047);
+          write_status(STATUS_DROPPED, 32'h0000_0043);
+        end
+        2: write_status(STATUS_FLAGS, 32'h0000_0043);
+        default: begin
+          apb_write_expect(ADDR_STATUS | 12'h003, 32'hffff_ffff, 1'b0);
+          apb_read_expect(ADDR_STATUS | 12'h001, 32'h0000_0043);
+        end
+      endcase
+      verify_registers(1'b0);
+    end
+    apb_read_expect(ADDR_ID, ID_VALUE);
+
+    // while streaming: during the drops, after them, and after a take
+    hit_stop = hit_total;
+    wait_hits(frame_start[12] + 300, 4000);
+    apb_write_expect(ADDR_STATUS, STATUS_DROPPED, 1'b0);
+    wait_hits(frame_start[13], 4000);
+    clk_cycles(DROP_SETTLE);
+    expect_status(STATUS_FLAGS | 32'h3, STATUS_DROPPED | 32'h1);
+    apb_write_expect(ADDR_STATUS, 32'hffff_fff3, 1'b0);
+    expect_status(STATUS_FLAGS | 32'h3, STATUS_DROPPED | 32'h1);
+    apb_write_expect(ADDR_STATUS, STATUS_DROPPED, 1'b0);
+    expect_status(STATUS_FLAGS | 32'h3, 32'h1);
+    wait_tracks(18, 8000);
+    clk_cycles(TAKE_SETTLE);
+    expect_status(STATUS_SUPPRESSED | 32'h3, STATUS_SUPPRESSED | 32'h1);
+    apb_write_expect(ADDR_STATUS, STATUS_SUPPRESSED, 1'b0);
+    expect_status(STATUS_SUPPRESSED | 32'h3, 32'h1);
+
+    // disabled with the 700-hit frame's track waiting behind a suppressed frame: both set, cleared together
+    wait_tracks(21, 8000);
+    ready_mode = READY_LOW;
+    wait_hits(hit_total, 8000);
+    wait_stalled(4000);
+    if (trk_next != 22) fail($sformatf("bench: frame %0d waits at the port, not 22", trk_next));
+    set_enable(1'b0);
+    expect_status(STATUS_FLAGS | 32'h3, STATUS_FLAGS);
+    apb_write_expect(ADDR_STATUS, STATUS_FLAGS, 1'b0);
+    expect_status(STATUS_FLAGS | 32'h3, '0);
+    ready_mode = READY_HIGH;
+    wait_tracks(frame_total, 4000);
+    wait_status_idle(STATUS_IDLE, 50);
+    check_counters();
+    verify_registers(1'b1);
+    check_suppressed(6);
+  endtask
+
+  // a track waits with trk_ready low while frames behind it are suppressed
+  task automatic test_flags_hold();
+    logic [31:0] rdata;
+    load_min_hits_case("hold", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    set_min_hits(32'd20, 1'b0);
+    enable_stream();
+    gap_mode = GAP_NONE;
+    ready_mode = READY_LOW;
+
+    hit_stop = frame_start[1];
+    wait_hits(hit_stop, 2000);
+    wait_stalled(2000);
+    expect_status(STATUS_FLAGS | 32'h3, 32'h1);
+
+    // five hits taken behind the waiting track
+    hit_stop = frame_start[2];
+    wait_hits(hit_stop, 2000);
+    clk_cycles(600);
+    read_status(rdata);
+    if (rdata[3:0] !== 4'b1001) begin
+      fail($sformatf("STATUS 0x%08h with a suppressed frame taken behind a waiting track, expected suppressed and running", rdata));
+    end
+    takes_before(frame_serial, now_ps());
+    apb_write_expect(ADDR_STATUS, STATUS_SUPPRESSED, 1'b0);
+    expect_status(STATUS_FLAGS | 32'h3, 32'h1);
+
+    // more short frames behind, then a clear while disabled and busy
+    hit_stop = frame_start[5];
+    wait_hits(hit_stop, 4000);
+    clk_cycles(800);
+    set_enable(1'b0);
+    apb_write_expect(ADDR_STATUS, 32'hffff_ffff, 1'b0);
+    read_status(rdata);
+    if (rdata[1:0] !== 2'b00) fail($sformatf("STATUS 0x%08h with a track waiting, expected neither running nor idle", rdata));
+    if (trk_next != 0) fail("bench: a track left while the port was held");
+
+    ready_pulse(1);
+    clk_cycles(300);
+    set_enable(1'b1);
+    hit_stop = hit_total;
+    for (int i = 0; i < 12 && trk_next < frame_total; i++) begin
+      clk_cycles(rand_range(1, 200));
+      ready_pulse(1);
+    end
+    ready_mode = READY_HIGH;
+    finish_stream(frame_total, 4000);
+    stop_and_idle();
+    apb_read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_SUPPRESSED);
+    check_suppressed(case_frames - kept_in_case());
+  endtask
+
+  // MINHITS at 0 and 1 suppresses nothing, short frames included
+  task automatic test_flags_quiet();
+    int thresholds [0:1];
+    thresholds = '{0, 1};
+    load_min_hits_case("hold", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    byp_mode = BYP_RANDOM;
+    background_run = 1'b1;
+    foreach (thresholds[t]) begin
+      background_pause();
+      set_min_hits(32'(thresholds[t]), 1'b0);
+      restart_feed();
+      set_enable(1'b1);
+      background_hold = 1'b0;
+      ready_mode = READY_RANDOM;
+      gap_mode = GAP_RANDOM;
+      hit_stop = hit_total;
+      finish_stream(frame_total, 20 * hit_total);
+      ready_mode = READY_HIGH;
+      apb_read_expect(ADDR_STATUS, 32'h0000_0043);
+      background_pause();
+      stop_and_idle();
+      check_suppressed(0);
+    end
+
+    // the released short frames at 1, then frames beyond 256 hits at 0 and 1
+    background_run = 1'b0;
+    case_dir = "tests/cases/";
+    load_case("short", 1);
+    load_config("short");
+    configure(0, 1'b1);
+    set_min_hits(32'd1, 1'b0);
+    restart_feed();
+    set_enable(1'b1);
+    gap_mode = GAP_NONE;
+    hit_stop = hit_total;
+    finish_stream(frame_total, 400 * frame_total);
     apb_read_expect(ADDR_STATUS, 32'h0000_0043);
+    stop_and_idle();
+    load_min_hits_case("thresholds", 1);
+    configure(0, 1'b1);
+    foreach (thresholds[t]) begin
+      set_min_hits(32'(thresholds[t]), 1'b0);
+      restart_feed();
+      enable_stream();
+      hit_stop = hit_total;
+      finish_stream(frame_total, 20 * hit_total);
+      apb_read_expect(ADDR_STATUS, 32'h0000_0047);
+      stop_and_idle();
+    end
+    check_suppressed(0);
+  endtask
+
+  task automatic first_status_read_after_core_reset();
+    logic [31:0] rdata;
+    bit err;
+    bit done;
+    apb_access(1'b0, ADDR_STATUS, '0, now_ps() <= last_rise_ps + apb_ps, rdata, err, done);
+    if (!done || (err ? rdata !== '0 : rdata !== STATUS_IDLE)) begin
+      fail($sformatf("STATUS read in the first cycle after a core reset: 0x%08h slverr %0b", rdata, err));
+    end
   endtask
 
+  task automatic restart_after_core_reset();
+    registers_cleared();
+    wait_core_out_of_reset();
+    apb_cycles(8);
+    apb_read_expect(ADDR_STATUS, STATUS_IDLE);
+    apb_read_expect(ADDR_CTRL, '0);
+    apb_read_expect(ADDR_MINHITS, '0);
+    check_counters();
+    configure(0, 1'b0);
+    set_min_hits(32'd256, 1'b0);
+    ready_mode = READY_RANDOM;
+    enable_stream();
+    background_hold = 1'b0;
+  endtask
+
+  // both resets at their least lengths from a random start, mid-traffic, with an access in the first cycle after
+  // each and accesses inside a core reset
+  task automatic test_flags_resets();
+    int sizes [$];
+    logic [31:0] rdata;
+    bit err;
+    bit done;
+    load_min_hits_case("thresholds", 1);
+    repeat (20) sizes = {sizes, 3, 510, 256};
+    compose_case(sizes);
+    power_on(16, 4);
+    check_reset_values();
+    configure(0, 1'b1);
+    set_min_hits(32'd256, 1'b0);
+    enable_stream();
+    ready_mode = READY_RANDOM;
+    gap_mode = GAP_RANDOM;
+    byp_mode = BYP_RANDOM;
+    junk_when_idle = 1'b1;
+    background_resets = 1'b1;
+    background_run = 1'b1;
+    hit_stop = hit_total;
+
+    // the apb reset alone at its least length keeps both flags
+    wait_both_flags(60);
+    note("apb reset at its least length");
+    fork
+      apb_reset(4);
+      begin
+        apb_cycles(1);
+        background_pause();
+      end
+    join
+    apb_access(1'b0, ADDR_STATUS, '0, now_ps() <= last_rise_ps + apb_ps, rdata, err, done);
+    if (!done || err || rdata[3:2] !== 2'b11) begin
+      fail($sformatf("STATUS read in the first cycle after an apb reset: 0x%08h slverr %0b, expected both flags", rdata, err));
+    end
+    background_hold = 1'b0;
+
+    // a clear in the first cycle after an apb reset, with the feed held at a frame boundary
+    hit_stop = frame_start[frame_of[hit_next] + 1];
+    wait_hits(hit_stop, 4000);
+    wait_tracks(frames_closed, 8000);
+    wait_both_flags(60);
+    fork
+      apb_reset(rand_range(4, 8));
+      begin
+        apb_cycles(1);
+        background_pause();
+      end
+    join
+    apb_access(1'b1, ADDR_STATUS, STATUS_DROPPED, now_ps() <= last_rise_ps + apb_ps, rdata, err, done);
+    if (!done || err) fail($sformatf("STATUS clear in the first cycle after an apb reset: slverr %0b", err));
+    expect_status(STATUS_FLAGS, STATUS_SUPPRESSED);
+    background_hold = 1'b0;
+    hit_stop = hit_total;
+
+    // the core reset alone at its least length clears both
+    wait_both_flags(60);
+    note("core reset at its least length");
+    fork
+      core_reset(16);
+      begin
+        clk_cycles(2);
+        background_pause();
+      end
+    join
+    first_status_read_after_core_reset();
+    restart_after_core_reset();
+
+    // accesses inside a long core reset are refused; a clear in the first cycle after it
+    wait_both_flags(60);
+    note("core reset with STATUS accesses inside");
+    fork
+      core_reset(60);
+      begin
+        clk_cycles(2);
+        background_pause();
+        clk_cycles(28);
+        apb_read_refused(ADDR_STATUS);
+        apb_write_expect(ADDR_STATUS, STATUS_FLAGS, 1'b1);
+      end
+    join
+    apb_access(1'b1, ADDR_STATUS, 32'hffff_ffff, now_ps() <= last_rise_ps + apb_ps, rdata, err, done);
+    if (!done) fail("STATUS clear in the first cycle after a core reset did not complete");
+    restart_after_core_reset();
+
+    // both resets at their least lengths
+    wait_both_flags(60);
+    note("both resets at their least lengths");
+    fork
+      both_resets(16, 4);
+      begin
+        clk_cycles(2);
+        background_pause();
+      end
+    join
+    first_status_read_after_core_reset();
+    restart_after_core_reset();
+
+    wait_both_flags(60);
+    hit_stop = (hit_next < hit_total) ? frame_start[frame_of[hit_next] + 1] : hit_total;
+    finish_stream(frame_of[hit_stop - 1] + 1, 20000);
+    background_pause();
+    background_run = 1'b0;
+    ready_mode = READY_HIGH;
+    byp_mode = BYP_QUIET;
+    stop_and_idle();
+    apb_read_expect(ADDR_STATUS, STATUS_IDLE | STATUS_FLAGS);
+    check_suppressed(cnt_suppressed);
+  endtask
+
+  // random traffic with STATUS reads and clears in the background, three thresholds
+  task automatic test_flags_random();
+    int thresholds [0:2];
+    thresholds = '{146, 64, 0};
+    load_min_hits_case("mixed", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    byp_mode = BYP_RANDOM;
+    junk_when_idle = 1'b1;
+    background_writes = 1'b1;
+    background_min_hits = 1'b1;
+    background_clears = 1'b1;
+    foreach (thresholds[t]) begin
+      set_min_hits(32'(thresholds[t]), 1'b0);
+      restart_feed();
+      enable_stream();
+      ready_mode = READY_RANDOM;
+      gap_mode = GAP_RANDOM;
+      background_hold = 1'b0;
+      background_run = 1'b1;
+      hit_stop = hit_total;
+      finish_stream(frame_total, 20 * hit_total);
+      background_pause();
+      background_run = 1'b0;
+      ready_mode = READY_HIGH;
+      set_enable(1'b0);
+      wait_status_idle(STATUS_IDLE, 50, ~STATUS_FLAGS);
+      write_status(STATUS_FLAGS, STATUS_IDLE);
+      verify_registers(1'b0);
+    end
+    note($sformatf("%0d bypass words checked", byp_words));
+  endtask
+
+  // the flag tests run in processes of their own, since one process holding every test compiles slowly
+  bit           flags_start = 1'b0;
+  bit           flags_done = 1'b0;
+
+  initial begin : flags_tests_a
+    wait (flags_start);
+    case (test_name)
+      "flags_race": test_flags_race();
+      "flags_events": test_flags_events();
+      "flags_clear": test_flags_clear();
+      "flags_hold": test_flags_hold();
+      default: wait (flags_done);
+    endcase
+    flags_done = 1'b1;
+  end
+
+  initial begin : flags_tests_b
+    wait (flags_start);
+    case (test_name)
+      "flags_quiet": test_flags_quiet();
+      "flags_resets": test_flags_resets();
+      "flags_random": test_flags_random();
+      default: wait (flags_done);
+    endcase
+    flags_done = 1'b1;
+  end
+
   // main
 
   initial begin : main
@@ -2131,6 +2962,13 @@
     for (int i = 0; i < TRACK_WORDS; i++) frame_close_edge[i] = 0;
     for (int c = 0; c < 4; c++) origin_shadow[c] = '0;
     for (int e = 0; e < 64; e++) table_shadow[e] = '0;
+    for (int f = 0; f < 2; f++) begin
+      flag_checks[f] = '{0, 0};
+      clear_start[f] = 0;
+      clear_end[f] = 0;
+      maybe_clear_end[f] = 0;
+      maybe_clear_open[f] = 1'b0;
+    end
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2168,11 +3006,17 @@
       "minhits_random": test_minhits_random();
       "minhits_resets": test_minhits_resets();
       "minhits_throughput": test_minhits_throughput();
+      "flags_race", "flags_events", "flags_clear", "flags_hold", "flags_quiet", "flags_resets", "flags_random": begin
+        flags_start = 1'b1;
+        wait (flags_done);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     clk_cycles(4);
     $display("FIGURE cycles %0d", clk_edges - run_start_edge);
+    note($sformatf("STATUS reads with each flag known: dropped %0d clear, %0d set; suppressed %0d clear, %0d set",
+                   flag_checks[0][0], flag_checks[0][1], flag_checks[1][0], flag_checks[1][1]));
     note($sformatf("%0d hits, %0d tracks, %0d errors", hit_next, trk_next, errors));
     if (errors == 0) begin
       $display("BENCH PASS");
