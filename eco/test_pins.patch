--- a/rtl/gdec.sv
+++ b/rtl/gdec.sv
@@ -86,6 +86,7 @@
     .ring_clk        (ring_clk),
     .core_rst_n      (core_rst_n),
     .ring_rst_n      (ring_rst_n),
+    .scan_en         (scan_en),
     .test_mode       (test_mode),
     .s_axis_tvalid   (s_axis_tvalid),
     .slice_in_flight (slice_in_flight),
@@ -216,7 +217,7 @@
     .clk         (merge_clk),
     .rst_n       (merge_rst_n),
     .port_rst_n  (port_rst_n),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
     .lane_enable (lane_enable),
     .point_valid (point_valid),
     .point_ready (point_ready),
@@ -254,7 +255,7 @@
   ) u_core_regs (
     .clk            (block_clk),
     .rst_n          (block_rst_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .apply_valid    (apply_valid),
     .apply_register (apply_register),
     .apply_data     (apply_data),
@@ -419,7 +420,7 @@
     gdec_clock_gate u_gate_lane (
       .clk         (block_clk),
       .enable      (lane_enable[j]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (lane_clk)
     );
 
--- a/rtl/gdec_lane.sv
+++ b/rtl/gdec_lane.sv
@@ -88,7 +88,7 @@
   gdec_clock_gate u_gate_slice (
     .clk         (core_clk),
     .enable      (slice_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_slice)
   );
 
@@ -150,7 +150,7 @@
   gdec_clock_gate u_gate_point (
     .clk         (core_clk),
     .enable      (point_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_point)
   );
 
@@ -253,42 +253,42 @@
   gdec_clock_gate u_gate_arith (
     .clk         (core_clk),
     .enable      (main_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_arith)
   );
 
   gdec_clock_gate u_gate_ctxunit (
     .clk         (core_clk),
     .enable      (context_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_ctxunit)
   );
 
   gdec_clock_gate u_gate_occ (
     .clk         (core_clk),
     .enable      (main_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_occ)
   );
 
   gdec_clock_gate u_gate_queue (
     .clk         (core_clk),
     .enable      (main_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_queue)
   );
 
   gdec_clock_gate u_gate_direct (
     .clk         (core_clk),
     .enable      (direct_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_direct)
   );
 
   gdec_clock_gate u_gate_ctrl (
     .clk         (core_clk),
     .enable      (main_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (clk_ctrl)
   );
 
--- a/rtl/top/gdec_clock_reset.sv
+++ b/rtl/top/gdec_clock_reset.sv
@@ -9,6 +9,7 @@
   input  logic             ring_clk,
   input  logic             core_rst_n,
   input  logic             ring_rst_n,
+  input  logic             scan_en,
   input  logic             test_mode,
   input  logic             s_axis_tvalid,
 
@@ -274,35 +275,35 @@
   gdec_clock_gate u_gate_block (
     .clk         (core_clk),
     .enable      (block_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (block_clk)
   );
 
   gdec_clock_gate u_gate_dist (
     .clk         (block_clk),
     .enable      (dist_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (dist_clk)
   );
 
   gdec_clock_gate u_gate_merge (
     .clk         (block_clk),
     .enable      (merge_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (merge_clk)
   );
 
   gdec_clock_gate u_gate_snap (
     .clk         (block_clk),
     .enable      (snap_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (snap_clk)
   );
 
   gdec_clock_gate u_gate_ring (
     .clk         (ring_clk),
     .enable      (ring_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (ring_unit_clk)
   );
 
--- a/rtl/top/gdec_core_regs.sv
+++ b/rtl/top/gdec_core_regs.sv
@@ -9,7 +9,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   // Writes from the ring
   input  logic             apply_valid,
@@ -95,7 +95,7 @@
   gdec_clock_gate u_gate_config (
     .clk         (clk),
     .enable      (apply_valid | cal_window | !rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (config_clk)
   );
 
@@ -240,7 +240,7 @@
   ) u_slices_done (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en (scan_en),
     .step      (slice_sent),
     .value     (slices_done)
   );
@@ -251,7 +251,7 @@
   ) u_slices_dropped (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en (scan_en),
     .step      (drop_step),
     .value     (slices_dropped)
   );
@@ -262,7 +262,7 @@
   ) u_bins (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en (scan_en),
     .step      (bin_sum),
     .value     (bins_decoded)
   );
@@ -273,7 +273,7 @@
   ) u_busy_cycles (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en (scan_en),
     .step      (busy_sum),
     .value     (busy_cycles)
   );
@@ -284,7 +284,7 @@
   ) u_nodes (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en (scan_en),
     .step      (node_sum),
     .value     (nodes)
   );
--- a/rtl/top/gdec_counter.sv
+++ b/rtl/top/gdec_counter.sv
@@ -5,7 +5,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
-  input  logic                 test_mode,
+  input  logic                 scan_en,
   input  logic [STEP_BITS-1:0] step,
   output logic [WIDTH-1:0]     value
 );
@@ -36,7 +36,7 @@
     gdec_clock_gate u_gate (
       .clk         (clk),
       .enable      (adds | !rst_n),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (segment_clk)
     );
 
--- a/rtl/top/gdec_merger.sv
+++ b/rtl/top/gdec_merger.sv
@@ -13,7 +13,7 @@
   input  logic                clk,
   input  logic                rst_n,
   input  logic [LANES-1:0]    port_rst_n,
-  input  logic                test_mode,
+  input  logic                scan_en,
 
   // Lane clock gate enables
   input  logic [LANES-1:0]    lane_enable,
@@ -98,7 +98,7 @@
     gdec_clock_gate u_gate (
       .clk         (clk),
       .enable      (port_enable[j]),
-      .test_enable (test_mode),
+      .test_enable (scan_en),
       .gated_clk   (port_clk)
     );
 
@@ -475,7 +475,7 @@
   gdec_clock_gate u_gate_copy (
     .clk         (clk),
     .enable      ((mode == COPY) | !rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (copy_clk)
   );
 
@@ -550,7 +550,7 @@
   gdec_clock_gate u_gate_fifo (
     .clk         (clk),
     .enable      (read_valid | !rst_n),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gated_clk   (fifo_clk)
   );
 
