ECO 3: the reset lambda of QP 7 is 1, as round(sqrt(0.85 x 2^(-5/3))) gives

diff --git a/rtl/fme_config_ring.v b/rtl/fme_config_ring.v
index f64912a..38147eb 100644
--- a/rtl/fme_config_ring.v
+++ b/rtl/fme_config_ring.v
@@ -28,7 +28,7 @@ module fme_config_ring (
         8'd26, 8'd23, 8'd21, 8'd19, 8'd17, 8'd15, 8'd13, 8'd12, 8'd10, 8'd9,
         8'd8,  8'd7,  8'd7,  8'd6,  8'd5,  8'd5,  8'd4,  8'd4,  8'd3,  8'd3,
         8'd3,  8'd2,  8'd2,  8'd2,  8'd2,  8'd1,  8'd1,  8'd1,  8'd1,  8'd1,
-        8'd1,  8'd1,  8'd1,  8'd1,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,
+        8'd1,  8'd1,  8'd1,  8'd1,  8'd1,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,
         8'd0,  8'd0
     };
 
