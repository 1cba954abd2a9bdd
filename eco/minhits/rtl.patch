diff -u a/rtl/redondela_tv.sv b/rtl/redondela_tv.sv
--- a/rtl/redondela_tv.sv
+++ b/rtl/redondela_tv.sv
@@ -62,6 +62,7 @@
   logic [15:0]  cfg_drift;
   logic [127:0] cfg_origin;
   logic [7:0]   cfg_orient;
+  logic [8:0]   cfg_min_hits;
   logic         block_idle;
 
   // table port
@@ -164,6 +165,7 @@
   logic [15:0]  eg_uy;
   logic [15:0]  eg_uz;
   logic [8:0]   eg_hits;
+  logic         eg_suppressed;
   logic [5:0]   eg_exp;
   logic [7:0]   eg_trace;
   logic [7:0]   eg_lambda;
@@ -396,6 +398,8 @@
     .eg_exp    (eg_exp),
     .eg_trace  (eg_trace),
     .eg_lambda (eg_lambda),
+    .min_hits  (cfg_min_hits),
+    .eg_suppressed (eg_suppressed),
     .trk_valid (trk_valid),
     .trk_ready (trk_ready),
     .trk_data  (trk_data),
@@ -454,6 +458,7 @@
     .cfg_drift   (cfg_drift),
     .cfg_origin  (cfg_origin),
     .cfg_orient  (cfg_orient),
+    .cfg_min_hits (cfg_min_hits),
     .tbl_req     (tbl_req),
     .tbl_write   (tbl_write),
     .tbl_addr    (tbl_addr),
@@ -474,18 +479,50 @@
   localparam int LATENCY_BOUND = (LANES == 2) ? 160 : 128;
   localparam int BOUND_SLOTS = 4;
 
+  // A frame pushes an entry at its last accumulation. A kept frame's entry
+  // leaves, judged, when its track is transferred; a suppressed frame's entry
+  // leaves, unjudged, when the egress takes its result. The kept tracks taken
+  // before it and not yet transferred, which bound_waiting counts, still hold
+  // the entries in front of it.
   logic [2:0] bound_count;
   logic [8:0] bound_age [BOUND_SLOTS];
   logic       bound_excused [BOUND_SLOTS];
   logic       bound_pop;
+  logic       bound_drop;
+  logic [2:0] bound_drop_slot;
+  logic [2:0] bound_kept_count;
+  logic [1:0] bound_waiting;
   logic [2:0] bound_push_slot;
+  logic [8:0] bound_age_next [BOUND_SLOTS];
+  logic       bound_excused_next [BOUND_SLOTS];
 
-  assign bound_pop = trk_valid & trk_ready & (bound_count != '0);
-  assign bound_push_slot = bound_count - 3'(bound_pop);
+  assign bound_pop       = trk_valid & trk_ready & (bound_count != '0);
+  assign bound_drop_slot = 3'(bound_waiting);
+  assign bound_drop      = eg_suppressed & (bound_drop_slot < bound_count);
+
+  // the entries that stay, in order, each a cycle older
+  always_comb begin
+    bound_kept_count = '0;
+    for (int slot = 0; slot < BOUND_SLOTS; slot++) begin
+      bound_age_next[slot]     = '0;
+      bound_excused_next[slot] = 1'b0;
+    end
+    for (int slot = 0; slot < BOUND_SLOTS; slot++) begin
+      if (3'(slot) < bound_count && !(bound_pop && slot == 0)
+          && !(bound_drop && 3'(slot) == bound_drop_slot)) begin
+        bound_age_next[bound_kept_count[1:0]]     = bound_age[slot] + 9'(bound_age[slot] != '1);
+        bound_excused_next[bound_kept_count[1:0]] = bound_excused[slot] | ~trk_ready;
+        bound_kept_count = bound_kept_count + 3'd1;
+      end
+    end
+  end
+
+  assign bound_push_slot = bound_kept_count;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       bound_count <= '0;
+      bound_waiting <= '0;
       for (int slot = 0; slot < BOUND_SLOTS; slot++) begin
         bound_age[slot]     <= '0;
         bound_excused[slot] <= 1'b0;
@@ -495,23 +532,22 @@
         assert (!checks_on || bound_excused[0] || bound_age[0] <= 9'(LATENCY_BOUND))
           else $error("track left %0d cycles after its last accumulation", bound_age[0]);
       end
+      if (eg_suppressed) begin
+        assert (!checks_on || bound_drop) else $error("a suppressed frame had no entry in the checker");
+      end
       if (mo_last_acc) begin
         assert (!checks_on || bound_push_slot < 3'(BOUND_SLOTS)) else $error("more frames in flight than the checker holds");
       end
       for (int slot = 0; slot < BOUND_SLOTS; slot++) begin
-        if (bound_pop && slot + 1 < BOUND_SLOTS) begin
-          bound_age[slot]     <= bound_age[slot+1] + 9'(bound_age[slot+1] != '1);
-          bound_excused[slot] <= bound_excused[slot+1] | ~trk_ready;
-        end else begin
-          bound_age[slot]     <= bound_age[slot] + 9'(bound_age[slot] != '1);
-          bound_excused[slot] <= bound_excused[slot] | ~trk_ready;
-        end
+        bound_age[slot]     <= bound_age_next[slot];
+        bound_excused[slot] <= bound_excused_next[slot];
       end
       if (mo_last_acc && bound_push_slot < 3'(BOUND_SLOTS)) begin
-        bound_age[bound_push_slot]     <= '0;
-        bound_excused[bound_push_slot] <= ~trk_ready;
+        bound_age[bound_push_slot[1:0]]     <= '0;
+        bound_excused[bound_push_slot[1:0]] <= ~trk_ready;
       end
-      bound_count <= bound_count + 3'(mo_last_acc && bound_push_slot < 3'(BOUND_SLOTS)) - 3'(bound_pop);
+      bound_count <= bound_push_slot + 3'(mo_last_acc && bound_push_slot < 3'(BOUND_SLOTS));
+      bound_waiting <= bound_waiting + {1'b0, eg_valid & eg_ready & ~eg_suppressed} - {1'b0, trk_valid & trk_ready};
     end
   end
 
diff -u a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -17,6 +17,7 @@
   output logic [15:0]  cfg_drift,
   output logic [127:0] cfg_origin,
   output logic [7:0]   cfg_orient,
+  output logic [8:0]   cfg_min_hits,
 
   output logic         tbl_req,
   output logic         tbl_write,
@@ -35,7 +36,7 @@
   input  logic         ev_track
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5254_0002;
 
   // request synchronizer
   logic req_sync;
@@ -82,6 +83,7 @@
   logic       is_orient;
   logic       is_counter;
   logic       is_table;
+  logic       is_min_hits;
   logic       mapped;
   logic       guarded;
 
@@ -94,8 +96,10 @@
   assign is_orient  = word == 10'h008;
   assign is_counter = word[9:2] == 8'h03;
   assign is_table   = word[9:6] == 4'h1;
-  assign mapped     = is_id | is_ctrl | is_status | is_drift | is_origin | is_orient | is_counter | is_table;
-  assign guarded    = (is_drift | is_origin | is_orient) & req_write | is_table;
+  assign is_min_hits = word == 10'h009;
+  assign mapped     = is_id | is_ctrl | is_status | is_drift | is_origin | is_orient | is_counter | is_table
+                      | is_min_hits;
+  assign guarded    = (is_drift | is_origin | is_orient | is_min_hits) & req_write | is_table;
 
   // access rules
   // while CTRL.enable is low the ingress opens no frame, so block_idle, once
@@ -183,6 +187,15 @@
     end
   end
 
+  // minimum frame size, written under the same rule as DRIFT
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_min_hits <= 9'd0;
+    end else if (config_write & is_min_hits) begin
+      cfg_min_hits <= req_wdata[8:0];
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -206,6 +219,9 @@
     if (is_orient) begin
       read_value = {24'd0, cfg_orient};
     end
+    if (is_min_hits) begin
+      read_value = {23'd0, cfg_min_hits};
+    end
     if (is_counter & (word[1:0] == 2'd0)) begin
       read_value = hits;
     end
diff -u a/rtl/track_egress.sv b/rtl/track_egress.sv
--- a/rtl/track_egress.sv
+++ b/rtl/track_egress.sv
@@ -15,6 +15,8 @@
   input  logic [5:0]   eg_exp,
   input  logic [7:0]   eg_trace,
   input  logic [7:0]   eg_lambda,
+  input  logic [8:0]   min_hits,
+  output logic         eg_suppressed,
 
   output logic         trk_valid,
   input  logic         trk_ready,
@@ -25,6 +27,7 @@
 );
 
   logic         gclk;
+  logic         kept;
   logic         take;
   logic         load_out;
   logic         held_valid;
@@ -33,10 +36,15 @@
   logic [126:0] held_word;
   logic [126:0] out_word;
 
+  // a result leaves as a track only if its frame has min_hits hits or more;
+  // the others are taken as usual (eg_ready does not look at them) and never
+  // reach the output register or the skid entry
+  assign kept = eg_valid & (eg_hits >= min_hits);
+
   // unit clock gate
   clock_gate u_clock_gate (
     .clk         (clk),
-    .enable      (eg_valid | tx_busy | ~rst_n),
+    .enable      (kept | tx_busy | ~rst_n),
     .test_enable (scan_en),
     .gclk        (gclk)
   );
@@ -45,7 +53,10 @@
   assign word = {eg_lambda, eg_trace, eg_exp, eg_hits, eg_uz, eg_uy, eg_ux, eg_cz, eg_cy, eg_cx};
 
   assign eg_ready = ~held_valid;
-  assign take     = eg_valid & eg_ready;
+  assign take     = kept & eg_ready;
+
+  // a suppressed result taken, for the top level's latency checker
+  assign eg_suppressed = eg_valid & eg_ready & ~kept;
 
   // trk_ready arrives late, so it only selects between a flop's hold and load values
   assign load_out = (held_valid | take) & (~trk_valid | trk_ready);
