ECO 1: result sequence number in bits [47:40] of the result's beat 2

--- a/rtl/fme_result.v
+++ b/rtl/fme_result.v
@@ -27,6 +27,7 @@
     reg                   write_select;
     reg                   read_select;
     reg  [1:0]            beat;
+    reg  [7:0]            sequence_number;
     reg  [ENTRY_BITS-1:0] entry0;
     reg  [ENTRY_BITS-1:0] entry1;
     wire                  entry_clk0;
@@ -66,6 +67,15 @@
         end
     end
 
+    // Result sequence number
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sequence_number <= 8'd0;
+        end else if (pop) begin
+            sequence_number <= sequence_number + 8'd1;
+        end
+    end
+
     // Entries
     fme_clock_gate u_gate0 (
         .clk         (clk),
@@ -109,6 +119,7 @@
             default: begin
                 beat_data[19:0]  = head[134:115];
                 beat_data[39:20] = head[154:135];
+                beat_data[47:40] = sequence_number;
             end
         endcase
     end
