diff -u a/tb/redondela_tv_tb.sv b/tb/redondela_tv_tb.sv
--- a/tb/redondela_tv_tb.sv
+++ b/tb/redondela_tv_tb.sv
@@ -7,6 +7,7 @@
   localparam int TRACK_WORDS  = 256;
   localparam int CONFIG_WORDS = 280;
   localparam int SET_WORDS    = 70;
+  localparam int KEEP_WORDS   = 16;
 
   // register map
   localparam logic [11:0] ADDR_ID     = 12'h000;
@@ -15,12 +16,13 @@
   localparam logic [11:0] ADDR_DRIFT  = 12'h00c;
   localparam logic [11:0] ADDR_ORIGIN = 12'h010;
   localparam logic [11:0] ADDR_ORIENT = 12'h020;
+  localparam logic [11:0] ADDR_MINHITS = 12'h024;
   localparam logic [11:0] ADDR_HITS   = 12'h030;
   localparam logic [11:0] ADDR_DROPS  = 12'h034;
   localparam logic [11:0] ADDR_FRAMES = 12'h038;
   localparam logic [11:0] ADDR_TRACKS = 12'h03c;
   localparam logic [11:0] ADDR_TABLE  = 12'h100;
-  localparam logic [31:0] ID_VALUE    = 32'h5254_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h5254_0002;
   localparam logic [31:0] STATUS_IDLE = 32'h0000_0042;
   localparam logic [31:0] FIRST_ORIENT = 32'h0000_00e4;
 
@@ -40,6 +42,7 @@
   localparam int READY_HIGH   = 0;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW    = 2;
+  localparam int READY_COUNT  = 3;
   localparam int BYP_QUIET    = 0;
   localparam int BYP_RANDOM   = 1;
   localparam int BYP_STREAM   = 2;
@@ -133,6 +136,10 @@
   int           hit_total = 0;
   int           frame_total = 0;
   int           cfg_sets = 0;
+  string        case_dir = "tests/cases/";
+  logic [79:0]  keep_file [0:KEEP_WORDS];
+  int           keep_count = 0;
+  int           case_frames = 0;
 
   // register shadows
   logic [31:0]  table_shadow [0:63];
@@ -144,6 +151,8 @@
   int           cnt_drops = 0;
   int           cnt_frames = 0;
   int           cnt_tracks = 0;
+  logic [8:0]   min_hits_shadow = '0;
+  int           cnt_suppressed = 0;
 
   // hit feed
   int           hit_next = 0;
@@ -170,6 +179,7 @@
   bit           first_pending = 1'b1;
   int           ready_mode = READY_LOW;
   int           ready_run = 0;
+  int           ready_count = 0;
   bit           stalled_valid = 1'b0;
   logic [127:0] stalled_data = '0;
   bit           trk_seen_valid = 1'b0;
@@ -201,6 +211,7 @@
   bit           background_idle = 1'b1;
   bit           background_writes = 1'b0;
   bit           background_resets = 1'b0;
+  bit           background_min_hits = 1'b0;
   logic [31:0]  background_hits = '0;
 
   int           errors = 0;
@@ -335,10 +346,11 @@
     int words;
     for (int i = 0; i <= HIT_WORDS; i++) hit_file[i] = '0;
     for (int i = 0; i <= TRACK_WORDS; i++) trk_file[i] = '0;
-    $readmemh({"tests/cases/", name, ".hits"}, hit_file);
-    $readmemh({"tests/cases/", name, ".trk"}, trk_file);
+    $readmemh({case_dir, name, ".hits"}, hit_file);
+    $readmemh({case_dir, name, ".trk"}, trk_file);
     count = int'(hit_file[0]);
     words = int'(trk_file[0]);
+    case_frames = words;
     if (count == 0 || words == 0 || count * copies > HIT_WORDS || words * copies > TRACK_WORDS) begin
       fail($sformatf("case %s: %0d hits and %0d tracks do not fit", name, count, words));
       $finish;
@@ -364,7 +376,7 @@
 
   task automatic load_config(string name);
     for (int i = 0; i <= CONFIG_WORDS; i++) cfg_file[i] = '0;
-    $readmemh({"tests/cases/", name, ".cfg"}, cfg_file);
+    $readmemh({case_dir, name, ".cfg"}, cfg_file);
     cfg_sets = int'(cfg_file[0]) / SET_WORDS;
     if (cfg_sets == 0 || cfg_sets * SET_WORDS > CONFIG_WORDS) begin
       fail($sformatf("case %s: no configuration", name));
@@ -384,6 +396,18 @@
            && (core_rise_edge < 0 || edge_index <= core_rise_edge + 2);
   endfunction
 
+  // a frame below MINHITS leaves no track, so the check moves past it once its last hit is in
+  function automatic bit frame_kept(int frame);
+    return trk_mem[frame][104:96] >= min_hits_shadow;
+  endfunction
+
+  function automatic void skip_suppressed();
+    while (trk_next < frames_closed && trk_next < frame_total && !frame_kept(trk_next)) begin
+      trk_next++;
+      cnt_suppressed++;
+    end
+  endfunction
+
   // the block has dropped every frame: the cut frame is skipped unless its rest is to be sent as a new frame
   function automatic void reset_effect();
     int frame;
@@ -404,6 +428,8 @@
     cnt_drops = 0;
     cnt_frames = 0;
     cnt_tracks = 0;
+    cnt_suppressed = 0;
+    min_hits_shadow = '0;
   endfunction
 
   function automatic void take_hit(longint edge_index);
@@ -438,6 +464,7 @@
       frames_closed = frame_of[hit_next] + 1;
       frame_position = 0;
       cnt_frames++;
+      skip_suppressed();
     end
     hit_next++;
     hit_presenting = 1'b0;
@@ -481,6 +508,7 @@
     first_pending = 1'b0;
     trk_next++;
     cnt_tracks++;
+    skip_suppressed();
     last_track_edge = edge_index;
     last_track_ps = now_ps();
   endfunction
@@ -596,6 +624,10 @@
           ready_run = trk_ready ? rand_range(0, 30) : rand_range(0, 12);
         end
       end
+      READY_COUNT: begin
+        trk_ready = ready_count > 0;
+        if (ready_count > 0) ready_count--;
+      end
       default: trk_ready = 1'b0;
     endcase
     case (byp_mode)
@@ -1062,11 +1094,20 @@
           background_hits = rdata;
         end
       end
-      3: begin
+      3: if (background_min_hits) begin
+        apb_access(1'b0, ADDR_MINHITS, '0, 1'b0, rdata, err, done);
+        if (done && !err && !background_resets && rdata !== {23'd0, min_hits_shadow}) begin
+          fail($sformatf("MINHITS read 0x%08h while streaming", rdata));
+        end
+      end else begin
         apb_access(1'b0, ADDR_DRIFT, '0, 1'b0, rdata, err, done);
         if (done && !err && !background_resets && rdata !== drift_shadow) fail($sformatf("DRIFT read 0x%08h while streaming", rdata));
       end
-      4: if (background_writes) apb_write_expect(ADDR_DRIFT, drift_shadow ^ 32'h0000_5a5a, 1'b1);
+      4: if (background_writes && background_min_hits) begin
+        apb_write_expect(ADDR_MINHITS, {23'd0, ~min_hits_shadow}, 1'b1);
+      end else if (background_writes) begin
+        apb_write_expect(ADDR_DRIFT, drift_shadow ^ 32'h0000_5a5a, 1'b1);
+      end
       5: if (background_writes) apb_read_refused(ADDR_TABLE + 12'(4 * e));
       6: if (background_writes) apb_write_expect(ADDR_TABLE + 12'(4 * e), ~table_shadow[e], 1'b1);
       7: if (background_writes) apb_write_expect(ADDR_ORIGIN + 12'(4 * (e % 4)), origin_shadow[e % 4] + 32'h0010_0010, 1'b1);
@@ -1235,7 +1276,7 @@
     apb_write_expect(ADDR_STATUS, 32'hffff_ffff, 1'b0);
     apb_write_expect(ADDR_FRAMES, 32'h0000_1000, 1'b0);
     apb_read_expect(ADDR_ID | 12'h003, ID_VALUE);
-    apb_read_refused(12'h024);
+    apb_read_refused(12'h028);
     apb_read_refused(12'h040);
     apb_read_refused(12'h0fc);
     apb_read_refused(12'h200);
@@ -1638,6 +1679,448 @@
     check_counters();
   endtask
 
+  // minimum frame size
+
+  task automatic load_keep(string name);
+    for (int i = 0; i <= KEEP_WORDS; i++) keep_file[i] = '0;
+    $readmemh({case_dir, name, ".keep"}, keep_file);
+    keep_count = int'(keep_file[0]);
+    if (keep_count == 0 || keep_count > KEEP_WORDS) begin
+      fail($sformatf("case %s: no keep masks", name));
+      $finish;
+    end
+  endtask
+
+  task automatic load_min_hits_case(string name, int copies);
+    case_dir = "build/redondela_tv_minhits/src/tests/cases_minhits/";
+    load_case(name, copies);
+    load_config(name);
+    load_keep(name);
+  endtask
+
+  // the bench's own keep rule must give the model's masks for every threshold it streams under
+  function automatic void check_keep_mask();
+    logic [63:0] mask;
+    if (keep_count == 0) return;
+    for (int i = 0; i < case_frames; i++) mask[i] = frame_kept(i);
+    for (int i = case_frames; i < 64; i++) mask[i] = 1'b0;
+    for (int k = 1; k <= keep_count; k++) begin
+      if (keep_file[k][79:64] == 16'(min_hits_shadow)) begin
+        if (keep_file[k][63:0] !== mask) begin
+          fail($sformatf("MINHITS %0d: the bench keeps frames %016h, the model %016h", min_hits_shadow, mask, keep_file[k][63:0]));
+        end
+        return;
+      end
+    end
+    fail($sformatf("MINHITS %0d: no mask from the model", min_hits_shadow));
+  endfunction
+
+  function automatic int kept_in_case();
+    int count;
+    count = 0;
+    for (int i = 0; i < case_frames; i++) count += int'(frame_kept(i));
+    return count;
+  endfunction
+
+  task automatic set_min_hits(logic [31:0] value, bit expect_err);
+    logic [31:0] rdata;
+    bit err;
+    bit done;
+    apb_access(1'b1, ADDR_MINHITS, value, 1'b0, rdata, err, done);
+    if (done && err != expect_err) begin
+      fail($sformatf("apb write of 0x%08h to MINHITS: slverr %0b, expected %0b", value, err, expect_err));
+    end
+    if (done && !err) begin
+      min_hits_shadow = value[8:0];
+    end
+    apb_read_expect(ADDR_MINHITS, {23'd0, min_hits_shadow});
+  endtask
+
+  task automatic enable_stream();
+    check_keep_mask();
+    set_enable(1'b1);
+  endtask
+
+  // FRAMES less TRACKS, read while idle, is the number of frames suppressed
+  task automatic check_suppressed(int expected);
+    logic [31:0] frames;
+    logic [31:0] tracks;
+    bit err;
+    check_counters();
+    apb_read(ADDR_FRAMES, frames, err);
+    apb_read(ADDR_TRACKS, tracks, err);
+    if (frames - tracks !== 32'(expected) || cnt_suppressed != expected) begin
+      fail($sformatf("FRAMES %0d less TRACKS %0d, bench skipped %0d, expected %0d suppressed", frames, tracks,
+                     cnt_suppressed, expected));
+    end
+  endtask
+
+  task automatic stop_and_idle();
+    set_enable(1'b0);
+    wait_status_idle(STATUS_IDLE, 50);
+  endtask
+
+  task automatic wait_stalled(int cycles);
+    for (int i = 0; i < cycles && !stalled_valid; i++) clk_cycles(1);
+    if (!stalled_valid) begin
+      fail($sformatf("no track waiting at the port after %0d cycles", cycles));
+    end
+  endtask
+
+  task automatic ready_pulse(int cycles);
+    ready_count = cycles;
+    ready_mode = READY_COUNT;
+    while (ready_count > 0) clk_cycles(1);
+    clk_cycles(1);
+    ready_mode = READY_LOW;
+  endtask
+
+  task automatic test_minhits_registers();
+    logic [31:0] values [0:7];
+    logic [31:0] rdata;
+    bit err;
+    values = '{32'hffff_ffff, 32'hffff_fe00, 32'h1234_5678, 32'h0000_0100, 32'h0000_0101, 32'h0000_0001,
+               32'h0000_0002, 32'h0000_01fe};
+    load_min_hits_case("mixed", 1);
+    power_on(24, 6);
+    check_reset_values();
+    apb_read_expect(ADDR_MINHITS, '0);
+    apb_read_expect(ADDR_MINHITS | 12'h003, '0);
+    configure(0, 1'b1);
+
+    // read-back with the reserved bits at 0, and the byte-address bits ignored
+    foreach (values[i]) set_min_hits(values[i], 1'b0);
+    apb_write_expect(ADDR_MINHITS | 12'h002, 32'h0000_00aa, 1'b0);
+    min_hits_shadow = 9'h0aa;
+    apb_read_expect(ADDR_MINHITS | 12'h001, 32'h0000_00aa);
+    apb_read_expect(ADDR_ORIENT, orient_shadow);
+    apb_read_expect(ADDR_DRIFT, drift_shadow);
+    apb_read_refused(12'h028);
+    apb_write_expect(12'h028, 32'h0000_0003, 1'b1);
+    apb_read_expect(ADDR_MINHITS, 32'h0000_00aa);
+
+    // refused while enabled, idle and streaming, and while disabled with a track waiting
+    set_min_hits(32'd64, 1'b0);
+    enable_stream();
+    set_min_hits(32'h0000_01ff, 1'b1);
+    set_min_hits(32'd0, 1'b1);
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    hit_stop = frame_start[10];
+    wait_hits(frame_start[5] + 2, 4000);
+    set_min_hits(32'd3, 1'b1);
+    apb_write_expect(ADDR_DRIFT, drift_shadow ^ 32'h0000_0101, 1'b1);
+    finish_stream(10, 8000);
+    check_suppressed(10 - kept_before(10));
+
+    ready_mode = READY_LOW;
+    hit_stop = frame_start[14];
+    wait_hits(hit_stop, 4000);
+    wait_stalled(4000);
+    set_enable(1'b0);
+    set_min_hits(32'd5, 1'b1);
+    apb_read(ADDR_STATUS, rdata, err);
+    if (err || rdata[1:0] !== 2'b00) begin
+      fail($sformatf("STATUS 0x%08h with a track waiting, expected neither running nor idle", rdata));
+    end
+    ready_mode = READY_HIGH;
+    wait_tracks(14, 4000);
+    wait_status_idle(STATUS_IDLE, 50);
+    check_suppressed(14 - kept_before(14));
+    set_min_hits(32'd146, 1'b0);
+
+    // an apb reset keeps the value, a core reset clears it
+    apb_reset(5);
+    first_access_after_reset(1'b0);
+    apb_read_expect(ADDR_MINHITS, 32'd146);
+    core_reset(16);
+    first_access_after_reset(1'b1);
+    wait_core_out_of_reset();
+    apb_cycles(8);
+    registers_cleared();
+    apb_read_expect(ADDR_MINHITS, '0);
+    apb_read_expect(ADDR_ID, ID_VALUE);
+    check_counters();
+  endtask
+
+  function automatic int kept_before(int count);
+    int kept;
+    kept = 0;
+    for (int i = 0; i < count; i++) kept += int'(frame_kept(i));
+    return kept;
+  endfunction
+
+  // each threshold against frames just below, at and above it; 512 and 700 hits saturate at 511
+  task automatic test_minhits_thresholds();
+    int thresholds [0:5];
+    int suppressed;
+    thresholds = '{0, 1, 2, 256, 257, 511};
+    load_min_hits_case("thresholds", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    suppressed = 0;
+    foreach (thresholds[t]) begin
+      set_min_hits(32'(thresholds[t]), 1'b0);
+      restart_feed();
+      enable_stream();
+      hit_stop = hit_total;
+      finish_stream(frame_total, 20 * hit_total);
+      stop_and_idle();
+      suppressed += case_frames - kept_in_case();
+      note($sformatf("MINHITS %0d: %0d of %0d frames kept", thresholds[t], kept_in_case(), case_frames));
+      check_suppressed(suppressed);
+    end
+  endtask
+
+  // R13: short frames reach the egress while a kept track waits with trk_ready low, first with the skid
+  // entry empty and then with it full
+  task automatic test_minhits_hold();
+    load_min_hits_case("hold", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    set_min_hits(32'd20, 1'b0);
+    enable_stream();
+    gap_mode = GAP_NONE;
+    ready_mode = READY_LOW;
+
+    // 100 hits to the port, then 5 hits taken behind it
+    hit_stop = frame_start[1];
+    wait_hits(hit_stop, 2000);
+    wait_stalled(2000);
+    hit_stop = frame_start[2];
+    wait_hits(hit_stop, 2000);
+    clk_cycles(600);
+
+    // 90 hits into the skid entry, then 3 hits wait at the egress and 80 hits behind them
+    hit_stop = frame_start[3];
+    wait_hits(hit_stop, 2000);
+    clk_cycles(600);
+    hit_stop = frame_start[5];
+    wait_hits(hit_stop, 4000);
+    clk_cycles(800);
+    if (trk_next != 0) fail("bench: a track left while the port was held");
+
+    // one transfer at a time
+    ready_pulse(1);
+    clk_cycles(300);
+    ready_pulse(1);
+    clk_cycles(300);
+    wait_stalled(100);
+    if (trk_next != 4) fail($sformatf("after two transfers frame %0d is next, expected 4", trk_next));
+
+    // shorts 4 and 2 taken while 80 hits wait at the port, then single-cycle pulses for the rest
+    hit_stop = frame_start[7];
+    wait_hits(hit_stop, 4000);
+    clk_cycles(500);
+    hit_stop = hit_total;
+    for (int i = 0; i < 12 && trk_next < frame_total; i++) begin
+      clk_cycles(rand_range(1, 200));
+      ready_pulse(1);
+    end
+    ready_mode = READY_HIGH;
+    finish_stream(frame_total, 4000);
+    check_suppressed(case_frames - kept_in_case());
+  endtask
+
+  // short and long frames back to back at full rate, the first three suppressed; then random
+  // back-pressure and gaps under a higher threshold, and all kept at 0
+  task automatic test_minhits_stream();
+    int suppressed;
+    load_min_hits_case("mixed", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    set_min_hits(32'd64, 1'b0);
+    enable_stream();
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    stall_limit = 600;
+    hit_stop = hit_total;
+    finish_stream(frame_total, 20 * hit_total);
+    $display("FIGURE max_track_wait %0d", max_track_wait);
+    stop_and_idle();
+    suppressed = case_frames - kept_in_case();
+    check_suppressed(suppressed);
+
+    set_min_hits(32'd146, 1'b0);
+    restart_feed();
+    enable_stream();
+    ready_mode = READY_RANDOM;
+    gap_mode = GAP_RANDOM;
+    stall_limit = 4000;
+    hit_stop = hit_total;
+    finish_stream(frame_total, 20 * hit_total);
+    ready_mode = READY_HIGH;
+    stop_and_idle();
+    suppressed += case_frames - kept_in_case();
+    check_suppressed(suppressed);
+
+    set_min_hits(32'd0, 1'b0);
+    restart_feed();
+    enable_stream();
+    gap_mode = GAP_NONE;
+    hit_stop = hit_total;
+    finish_stream(frame_total, 20 * hit_total);
+    stop_and_idle();
+    check_suppressed(suppressed);
+  endtask
+
+  // random traffic with MINHITS reads and refused writes in the background, three thresholds
+  task automatic test_minhits_random();
+    int thresholds [0:2];
+    int suppressed;
+    thresholds = '{146, 64, 0};
+    load_min_hits_case("mixed", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    byp_mode = BYP_RANDOM;
+    junk_when_idle = 1'b1;
+    background_writes = 1'b1;
+    background_min_hits = 1'b1;
+    suppressed = 0;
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
+      stop_and_idle();
+      suppressed += case_frames - kept_in_case();
+      check_suppressed(suppressed);
+      verify_registers(1'b0);
+    end
+    note($sformatf("%0d bypass words checked", byp_words));
+  endtask
+
+  // moves the feed on to the next frame that the threshold suppresses, so that the first frame after a
+  // core reset leaves no track
+  function automatic void skip_to_suppressed();
+    int frame;
+    frame = (hit_next < hit_total) ? frame_of[hit_next] : frame_total;
+    while (frame < frame_total && frame_kept(frame)) frame++;
+    if (frame >= frame_total || hit_next != frame_start[frame_of[hit_next]]) return;
+    hit_next = frame_start[frame];
+    hit_presenting = 1'b0;
+    trk_next = frame;
+    frames_closed = frame;
+  endfunction
+
+  // core and apb resets in mid-traffic with a threshold set, an access in the first cycle after each
+  task automatic test_minhits_resets();
+    int kinds [0:6];
+    logic [31:0] rdata;
+    bit err;
+    bit done;
+    bit at_once;
+    kinds = '{0, 1, 2, 0, 3, 1, 0};
+    load_min_hits_case("mixed", 3);
+    power_on(16, 4);
+    configure(0, 1'b1);
+    set_min_hits(32'd64, 1'b0);
+    enable_stream();
+    ready_mode = READY_RANDOM;
+    gap_mode = GAP_RANDOM;
+    byp_mode = BYP_RANDOM;
+    junk_when_idle = 1'b1;
+    background_resets = 1'b1;
+    background_min_hits = 1'b1;
+    background_run = 1'b1;
+    hit_stop = hit_total;
+    foreach (kinds[i]) begin
+      wait_tracks(trk_next + 2, 20000);
+      clk_cycles(rand_range(20, 400));
+      case (kinds[i])
+        1: begin
+          note("apb reset with MINHITS set");
+          fork
+            apb_reset(rand_range(4, 8));
+            begin
+              apb_cycles(1);
+              background_pause();
+            end
+          join
+          at_once = now_ps() <= last_rise_ps + apb_ps;
+          apb_access(1'b0, ADDR_MINHITS, '0, at_once, rdata, err, done);
+          if (!done || err || rdata !== {23'd0, min_hits_shadow}) begin
+            fail($sformatf("MINHITS read in the first cycle after an apb reset: 0x%08h slverr %0b", rdata, err));
+          end
+        end
+        default: begin
+          if (kinds[i] == 2) begin
+            note("core reset with the track port held");
+            ready_mode = READY_LOW;
+            clk_cycles(1200);
+          end
+          note("core reset with MINHITS set");
+          fork
+            if (kinds[i] == 3) both_resets(16, 4); else core_reset(rand_range(16, 40));
+            begin
+              clk_cycles(2);
+              background_pause();
+            end
+          join
+
+          // the first access writes MINHITS, which holds the value only if the write was answered OK
+          at_once = now_ps() <= last_rise_ps + apb_ps;
+          apb_access(1'b1, ADDR_MINHITS, 32'd300, at_once, rdata, err, done);
+          if (!done) fail("first access after the reset did not complete");
+          wait_core_out_of_reset();
+          apb_cycles(8);
+          apb_read_expect(ADDR_MINHITS, (done && !err) ? 32'd300 : 32'd0);
+          registers_cleared();
+          apb_read_expect(ADDR_STATUS, STATUS_IDLE);
+          configure(0, 1'b0);
+          set_min_hits(32'd64, 1'b0);
+          skip_to_suppressed();
+          ready_mode = READY_RANDOM;
+          enable_stream();
+        end
+      endcase
+      background_hold = 1'b0;
+    end
+    wait_tracks(trk_next + 2, 20000);
+    hit_stop = (hit_next < hit_total) ? frame_start[frame_of[hit_next] + 1] : hit_total;
+    finish_stream(frame_of[hit_stop - 1] + 1, 20000);
+    background_pause();
+    background_run = 1'b0;
+    ready_mode = READY_HIGH;
+    byp_mode = BYP_QUIET;
+    stop_and_idle();
+    check_suppressed(cnt_suppressed);
+    check_counters();
+    note($sformatf("%0d tracks checked, %0d suppressed since the last core reset", cnt_tracks, cnt_suppressed));
+  endtask
+
+  // the workload's stream with every fourth frame below the threshold
+  task automatic test_minhits_throughput();
+    load_min_hits_case("throughput", 1);
+    power_on(24, 6);
+    configure(0, 1'b1);
+    set_min_hits(32'd170, 1'b0);
+    enable_stream();
+    ready_mode = READY_HIGH;
+    gap_mode = GAP_NONE;
+    measure_hits = 1'b1;
+    hit_stop = hit_total;
+    finish_stream(frame_total, 40 * hit_total);
+    $display("FIGURE hits_per_kcycle %0.1f", 1000.0 * measured_hits / real'(last_hit_edge - first_hit_edge + 1));
+    $display("FIGURE suppressed_pct %0.1f", 100.0 * (case_frames - kept_in_case()) / case_frames);
+    $display("FIGURE stream_cycles %0d", last_track_edge - first_hit_edge + 1);
+    if (last_hit_edge - first_hit_edge + 1 != measured_hits) begin
+      fail($sformatf("%0d hits took %0d cycles, not one hit per clock", measured_hits, last_hit_edge - first_hit_edge + 1));
+    end
+    check_suppressed(case_frames - kept_in_case());
+    apb_read_expect(ADDR_STATUS, 32'h0000_0043);
+  endtask
+
   // main
 
   initial begin : main
@@ -1678,6 +2161,13 @@
       "reset_phases": test_reset_phases();
       "table_reset": test_table_reset();
       "apb_reset_write": test_apb_reset_write();
+      "minhits_registers": test_minhits_registers();
+      "minhits_thresholds": test_minhits_thresholds();
+      "minhits_hold": test_minhits_hold();
+      "minhits_stream": test_minhits_stream();
+      "minhits_random": test_minhits_random();
+      "minhits_resets": test_minhits_resets();
+      "minhits_throughput": test_minhits_throughput();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
