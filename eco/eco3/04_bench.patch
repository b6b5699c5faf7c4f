ECO 3: the bench's description of the core_reset run

diff --git a/tb/README.rst b/tb/README.rst
index e4ca8ef..f21311a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -227,7 +227,8 @@ core_reset       core resets in the middle of a window and in the middle of a
                  the release, an honoured update at the 3-cycle limit,
                  restarts on the first result after a reset and in traffic,
                  restart descriptors accepted before a reset and sent again
-                 in the first cycle after it
+                 in the first cycle after it, then every QP from 0 to 51, 52
+                 and 63 on the reset lambda table
 ring_reset       ring resets in the middle of a shift and during a copy, the
                  first permitted edge, ring resets while a restart result is
                  under way, descriptors accepted on the first clk edge after
