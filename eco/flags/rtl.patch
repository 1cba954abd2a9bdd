diff -u a/rtl/redondela_tv.sv b/rtl/redondela_tv.sv
--- a/rtl/redondela_tv.sv
+++ b/rtl/redondela_tv.sv
@@ -173,6 +173,10 @@
   logic         trk_sent;
   logic         tx_busy;
 
+  // status flags
+  logic         status_suppressed;
+  logic         clear_suppressed;
+
   // register crossing
   logic         req;
   logic         req_write;
@@ -400,6 +404,8 @@
     .eg_lambda (eg_lambda),
     .min_hits  (cfg_min_hits),
     .eg_suppressed (eg_suppressed),
+    .clear_suppressed  (clear_suppressed),
+    .status_suppressed (status_suppressed),
     .trk_valid (trk_valid),
     .trk_ready (trk_ready),
     .trk_data  (trk_data),
@@ -468,6 +474,8 @@
     .block_idle  (block_idle),
     .ing_running (ing_running),
     .fs_free     (fs_free),
+    .suppressed  (status_suppressed),
+    .clear_suppressed (clear_suppressed),
     .ev_hit      (ing_valid),
     .ev_drop     (ing_valid & ~ing_keep),
     .ev_frame    (ing_valid & ing_last),
diff -u a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,6 +29,8 @@
   input  logic         block_idle,
   input  logic         ing_running,
   input  logic [2:0]   fs_free,
+  input  logic         suppressed,
+  output logic         clear_suppressed,
 
   input  logic         ev_hit,
   input  logic         ev_drop,
@@ -36,7 +38,7 @@
   input  logic         ev_track
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5254_0003;
 
   // request synchronizer
   logic req_sync;
@@ -152,6 +154,25 @@
     end
   end
 
+  // status flags, write one to clear
+  // dropped needs no gate of its own, since the unit gate opens on every drop
+  // and every request; a set wins over a clear in the same cycle
+  logic status_write;
+  logic clear_dropped;
+  logic dropped;
+
+  assign status_write     = perform & req_write & is_status;
+  assign clear_dropped    = status_write & req_wdata[2];
+  assign clear_suppressed = status_write & req_wdata[3];
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 1'b0;
+    end else begin
+      dropped <= ev_drop | dropped & ~clear_dropped;
+    end
+  end
+
   // configuration
   always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
@@ -208,7 +229,7 @@
       read_value = {31'd0, cfg_enable};
     end
     if (is_status) begin
-      read_value = {25'd0, fs_free, 2'd0, block_idle, ing_running};
+      read_value = {25'd0, fs_free, suppressed, dropped, block_idle, ing_running};
     end
     if (is_drift) begin
       read_value = {16'd0, cfg_drift};
diff -u a/rtl/track_egress.sv b/rtl/track_egress.sv
--- a/rtl/track_egress.sv
+++ b/rtl/track_egress.sv
@@ -18,6 +18,9 @@
   input  logic [8:0]   min_hits,
   output logic         eg_suppressed,
 
+  input  logic         clear_suppressed,
+  output logic         status_suppressed,
+
   output logic         trk_valid,
   input  logic         trk_ready,
   output logic [127:0] trk_data,
@@ -28,6 +31,7 @@
 
   logic         gclk;
   logic         kept;
+  logic         suppressed;
   logic         take;
   logic         load_out;
   logic         held_valid;
@@ -55,9 +59,20 @@
   assign eg_ready = ~held_valid;
   assign take     = kept & eg_ready;
 
-  // a suppressed result taken, for the top level's latency checker
+  // a suppressed result taken, for the flag and the top level's latency checker
   assign eg_suppressed = eg_valid & eg_ready & ~kept;
 
+  // sticky flag for STATUS, a set wins over a clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      suppressed <= 1'b0;
+    end else begin
+      suppressed <= eg_suppressed | suppressed & ~clear_suppressed;
+    end
+  end
+
+  assign status_suppressed = suppressed;
+
   // trk_ready arrives late, so it only selects between a flop's hold and load values
   assign load_out = (held_valid | take) & (~trk_valid | trk_ready);
 
