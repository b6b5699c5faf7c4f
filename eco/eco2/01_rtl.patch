diff -ru a/rtl/fme.v b/rtl/fme.v
--- a/rtl/fme.v
+++ b/rtl/fme.v
@@ -113,6 +113,7 @@
     wire [23:0]   nb_d;
     wire [143:0]  mv_int;
     wire          clamped;
+    wire          restart;
     wire [7:0]    lambda;
     wire [3:0]    mask;
 
@@ -188,6 +189,7 @@
     wire [79:0]   md_quad_vec;
     wire [3:0]    md_mask;
     wire          md_clamped;
+    wire          md_restart;
     wire [5:0]    mc_off;
     wire [19:0]   left_a0;
     wire [19:0]   left_a1;
@@ -338,7 +340,8 @@
         .nb_c          (nb_c),
         .nb_d          (nb_d),
         .mv_int        (mv_int),
-        .clamped       (clamped)
+        .clamped       (clamped),
+        .restart       (restart)
     );
 
     fme_config_ring u_ring (
@@ -712,6 +715,7 @@
         .mb_start    (mb_start),
         .mask        (mask),
         .clamped     (clamped),
+        .restart     (restart),
         .mv_int      (mv_int),
         .cmp_done    (cmp_done),
         .cmp_part    (cmp_part),
@@ -723,6 +727,7 @@
         .md_quad_vec (md_quad_vec),
         .md_mask     (md_mask),
         .md_clamped  (md_clamped),
+        .md_restart  (md_restart),
         .sel_part    (sel_tag[7:4]),
         .mc_off      (mc_off),
         .left_a0     (left_a0),
@@ -740,6 +745,7 @@
         .md_done     (md_done),
         .md_mode     (md_mode),
         .md_clamped  (md_clamped),
+        .md_restart  (md_restart),
         .md_mask     (md_mask),
         .md_cost     (md_cost),
         .md_quad_vec (md_quad_vec),
diff -ru a/rtl/fme_descriptor.v b/rtl/fme_descriptor.v
--- a/rtl/fme_descriptor.v
+++ b/rtl/fme_descriptor.v
@@ -22,7 +22,8 @@
     output reg  [23:0]  nb_c,
     output reg  [23:0]  nb_d,
     output wire [143:0] mv_int,
-    output reg          clamped
+    output reg          clamped,
+    output reg          restart
 );
 
     localparam X_LIMIT = 8'sd37;
@@ -32,6 +33,7 @@
     reg          next_complete;
     reg  [5:0]   next_qp_raw;
     reg  [3:0]   next_avail;
+    reg          next_restart;
     reg  [47:0]  next_above;
     reg  [63:0]  next_beat1;
     reg  [63:0]  next_beat2;
@@ -85,9 +87,10 @@
     endgenerate
 
     always @(posedge beat_clk[0]) begin
-        next_qp_raw <= desc_data[5:0];
-        next_avail  <= desc_data[11:8];
-        next_above  <= desc_data[63:16];
+        next_qp_raw  <= desc_data[5:0];
+        next_avail   <= desc_data[11:8];
+        next_restart <= desc_data[6];
+        next_above   <= desc_data[63:16];
     end
 
     always @(posedge beat_clk[1]) begin
@@ -158,6 +161,7 @@
         mv_x    <= clamp_x;
         mv_y    <= clamp_y;
         clamped <= |clamp_hit;
+        restart <= next_restart;
     end
 
     generate
diff -ru a/rtl/fme_mode_decision.v b/rtl/fme_mode_decision.v
--- a/rtl/fme_mode_decision.v
+++ b/rtl/fme_mode_decision.v
@@ -12,6 +12,7 @@
     input  wire         mb_start,
     input  wire [3:0]   mask,
     input  wire         clamped,
+    input  wire         restart,
     input  wire [143:0] mv_int,
 
     // partition winners
@@ -27,6 +28,7 @@
     output wire [79:0]  md_quad_vec,
     output reg  [3:0]   md_mask,
     output reg          md_clamped,
+    output reg          md_restart,
 
     // motion compensation offsets
     input  wire [3:0]   sel_part,
@@ -113,6 +115,7 @@
             md_done    <= 1'b0;
             md_mode    <= 2'd0;
             md_clamped <= 1'b0;
+            md_restart <= 1'b0;
         end else begin
             decide  <= cmp_done & (cmp_part == last_part);
             md_done <= decide;
@@ -120,6 +123,7 @@
                 md_mode    <= winner;
                 md_mask    <= mask;
                 md_clamped <= clamped;
+                md_restart <= restart;
             end
         end
     end
diff -ru a/rtl/fme_result.v b/rtl/fme_result.v
--- a/rtl/fme_result.v
+++ b/rtl/fme_result.v
@@ -11,6 +11,7 @@
     input  wire         md_done,
     input  wire [1:0]   md_mode,
     input  wire         md_clamped,
+    input  wire         md_restart,
     input  wire [3:0]   md_mask,
     input  wire [67:0]  md_cost,
     input  wire [79:0]  md_quad_vec,
@@ -21,7 +22,7 @@
     output wire [63:0]  res_data
 );
 
-    localparam ENTRY_BITS = 155;
+    localparam ENTRY_BITS = 156;
 
     reg  [1:0]            count;
     reg                   write_select;
@@ -35,9 +36,12 @@
     reg  [63:0]           beat_data;
     wire                  stage_ready;
 
-    wire [ENTRY_BITS-1:0] entry_in = {md_quad_vec, md_cost, md_mask, md_clamped, md_mode};
+    wire [ENTRY_BITS-1:0] entry_in = {md_restart, md_quad_vec, md_cost, md_mask, md_clamped, md_mode};
     wire [ENTRY_BITS-1:0] head     = read_select ? entry1 : entry0;
 
+    // A result whose descriptor asked for a restart is sent as number 0
+    wire [7:0] sequence_sent = head[155] ? 8'd0 : sequence_number;
+
     wire push      = md_done;
     wire beat_sent = (count != 2'd0) & stage_ready;
     wire pop       = beat_sent & (beat == 2'd2);
@@ -103,7 +107,7 @@
         if (!rst_n) begin
             sequence_number <= 8'd0;
         end else if (pop) begin
-            sequence_number <= sequence_number + 8'd1;
+            sequence_number <= sequence_sent + 8'd1;
         end
     end
 
@@ -150,7 +154,7 @@
             default: begin
                 beat_data[19:0]  = head[134:115];
                 beat_data[39:20] = head[154:135];
-                beat_data[47:40] = sequence_number;
+                beat_data[47:40] = sequence_sent;
             end
         endcase
     end
