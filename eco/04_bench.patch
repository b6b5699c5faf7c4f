ECO 1: bench on the patched copy's cases, with the sequence number wrap run

--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -17,7 +17,7 @@
     localparam int RES_BEATS   = 3;
     localparam int PRD_BEATS   = 64;
     localparam int RING_BITS   = 420;
-    localparam int MAX_MB      = 128;
+    localparam int MAX_MB      = 320;
     localparam int MAX_CFG     = 32;
     localparam int RESET_CFG   = 255;
     localparam int DECOY_CFG   = 256;
@@ -32,6 +32,8 @@
     localparam int  MAX_REPORTS = 10;
     localparam int  MAX_ERRORS  = 40;
 
+    localparam string CASES_DIR = "build/fme_eco1/src/tests/cases/";
+
     // Core copy after a core reset, lambda for QP 0 to 51
     localparam logic [7:0] RESET_LAMBDA [0:51] = '{
         8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd1,  8'd1,  8'd1,
@@ -119,6 +121,7 @@
     string test_name;
     int    mb_count;
     int    cfg_count;
+    int    replays;
     int    seed;
     int    stall_pct;
     real   period_ns;
@@ -151,6 +154,8 @@
     int     desc_sent = 0;
     int     res_got   = 0;
     int     prd_got   = 0;
+    int     sequence_last  = -1;
+    int     sequence_wraps = 0;
     int     res_bad  [0:MAX_MB-1];
     int     prd_bad  [0:MAX_MB-1];
     longint res_done [0:MAX_MB-1];
@@ -541,6 +546,11 @@
                 end else begin
                     if (res_data !== res_mem[res_got])
                         result_mismatch(res_got, res_data);
+                    if (res_got % RES_BEATS == 2) begin
+                        if (res_data[47:40] == 8'd0 && sequence_last == 255)
+                            sequence_wraps++;
+                        sequence_last = int'(res_data[47:40]);
+                    end
                     res_got++;
                     if (res_got % RES_BEATS == 0)
                         res_done[res_got / RES_BEATS - 1] = cycle;
@@ -810,10 +820,10 @@
         rst_n      = 1'b0;
         core_cfg   = RESET_CFG;
         if (search_reset_in(mb))
-            $display("note: core reset in the search of macroblock %0d, %0d cycles after its inputs, at %0.3f ns",
-                     mb, wait_cycles, $realtime);
+            $display("note: core reset in the search of macroblock %0d, %0d cycles after its inputs, at %0.3f ns, last sequence number %0d",
+                     mb, wait_cycles, $realtime, sequence_last);
         else
-            $display("note: core reset before macroblock %0d at %0.3f ns", mb, $realtime);
+            $display("note: core reset before macroblock %0d at %0.3f ns, last sequence number %0d", mb, $realtime, sequence_last);
         last_progress = cycle;
         ring_work_in_reset(mb);
         repeat (20) @(posedge clk);
@@ -872,7 +882,7 @@
         ring_shift_bits(partial, RING_BITS / 2, 1'b1);
         ring_rst_n = 1'b0;
         ring_holds = UNKNOWN_CFG;
-        $display("note: ring reset in a shift before macroblock %0d at %0.3f ns", mb, $realtime);
+        $display("note: ring reset in a shift before macroblock %0d at %0.3f ns, last sequence number %0d", mb, $realtime, sequence_last);
         for (int i = 0; i < 3; i++) begin
             ring_din = partial[RING_BITS / 2 + i];
             @(negedge ring_clk);
@@ -931,7 +941,7 @@
         int    fd;
         string names [7];
         names = '{"meta", "config", "win", "cur", "desc", "res", "prd"};
-        dir = {"tests/cases/", test_name, "/"};
+        dir = {CASES_DIR, test_name, "/"};
         foreach (names[i]) begin
             fd = $fopen({dir, names[i], ".hex"}, "r");
             if (fd == 0) begin
@@ -966,6 +976,47 @@
                  test_name, mb_count, cfg_count, period_ns, seed, stall_pct);
     endtask
 
+    // The case is sent replays times in a row. Each pass gives the results of the
+    // first, with the sequence number carried on from the pass before, which the
+    // generator checks for every case that is replayed. A core reset would restart
+    // the numbers, so a replayed case must have none.
+    task automatic replay_case();
+        int target;
+        if (replays == 1)
+            return;
+        if (replays < 1 || mb_count * replays > MAX_MB) begin
+            $display("ERROR: %0d replays of %0d macroblocks, the bench takes 1 to %0d macroblocks",
+                     replays, mb_count, MAX_MB);
+            finish_run(1'b0);
+            return;
+        end
+        for (int mb = 0; mb < mb_count; mb++)
+            if (any_core_reset(mb)) begin
+                $display("ERROR: case %s has a core reset before macroblock %0d and cannot be replayed", test_name, mb);
+                finish_run(1'b0);
+                return;
+            end
+
+        for (int pass = 1; pass < replays; pass++)
+            for (int mb = 0; mb < mb_count; mb++) begin
+                target = pass * mb_count + mb;
+                meta_mem[2+target] = meta_mem[2+mb];
+                for (int beat = 0; beat < WIN_BEATS; beat++)
+                    win_mem[target*WIN_BEATS+beat] = win_mem[mb*WIN_BEATS+beat];
+                for (int beat = 0; beat < CUR_BEATS; beat++)
+                    cur_mem[target*CUR_BEATS+beat] = cur_mem[mb*CUR_BEATS+beat];
+                for (int beat = 0; beat < DESC_BEATS; beat++)
+                    desc_mem[target*DESC_BEATS+beat] = desc_mem[mb*DESC_BEATS+beat];
+                for (int beat = 0; beat < PRD_BEATS; beat++)
+                    prd_mem[target*PRD_BEATS+beat] = prd_mem[mb*PRD_BEATS+beat];
+                for (int beat = 0; beat < RES_BEATS; beat++)
+                    res_mem[target*RES_BEATS+beat] = res_mem[mb*RES_BEATS+beat];
+                res_mem[target*RES_BEATS+2][47:40] = res_mem[mb*RES_BEATS+2][47:40] + 8'(pass * mb_count);
+            end
+        $display("note: case sent %0d times, %0d macroblocks in all", replays, mb_count * replays);
+        mb_count = mb_count * replays;
+    endtask
+
     task automatic pace_rate();
         for (int mb = 0; mb < mb_count; mb++) begin
             allow_by_rate = mb + 1;
@@ -1013,6 +1064,8 @@
             test_name = "workload";
         if (!$value$plusargs("seed=%d", seed))
             seed = 1;
+        if (!$value$plusargs("replays=%d", replays))
+            replays = 1;
         if (!$value$plusargs("stall=%d", stall_pct))
             stall_pct = (test_name == "stalls") ? 30 : 0;
 
@@ -1028,6 +1081,7 @@
         // The other initial blocks set their state before a failed load can end the run
         #0;
         load_case();
+        replay_case();
         cycle_cap = 200000 + longint'(mb_count) * 8000;
 
         // Both resets asserted before the first clock edges. A two-state simulator
@@ -1077,6 +1131,7 @@
         while (res_got < mb_count * RES_BEATS || prd_got < mb_count * PRD_BEATS)
             @(negedge clk);
         $display("note: all %0d macroblocks checked at clk cycle %0d", mb_count, cycle);
+        $display("note: last sequence number %0d, %0d wraps from 255 to 0", sequence_last, sequence_wraps);
         repeat (200) @(posedge clk);
         if (rate_run)
             wait (rate_done);
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=idle
 +test=rate_1080p15
 +test=ring_reset +test_mode
++test=sequence_wrap +replays=257
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,8 @@
 =========
 
 ``fme_tb.sv`` drives the ``fme`` block at its ports from the stimulus in
-``tests/cases/<run>/`` and compares every result and prediction beat, in
+``build/fme_eco1/src/tests/cases/<run>/``, the cases of the patched copy that
+``make eco-src`` builds, and compares every result and prediction beat, in
 order, with the expected beats of the reference model. It instantiates the
 design once, as ``dut``, with every port connected and no parameter
 overridden. It reads no internal signal, so that the same runs serve the
@@ -40,7 +41,9 @@
 ================ ============ ==================================================
 Plusarg          Default      Meaning
 ================ ============ ==================================================
-``+test=NAME``   workload     run, read from ``tests/cases/NAME/``
+``+test=NAME``   workload     run, read from
+                              ``build/fme_eco1/src/tests/cases/NAME/``
+``+replays=N``   1            sends the case N times in a row (section 5)
 ``+seed=N``      1            seed of the stall patterns
 ``+stall=P``     30 in stalls stall percentage of every stream, 0 turns stalls off
                  0 otherwise
@@ -79,6 +82,15 @@
                            macroblock, fails the run
 ========================== =====================================================
 
+The sequence number in bits [47:40] of result beat 2 is checked by the
+scoreboard as part of the beat, so the model's number is the reference for
+every result. Result n after the release of a core reset, counted from 0,
+carries n mod 256. The number starts again at 0 after every core reset, one in
+the middle of a search included, since that macroblock's result never leaves.
+A ring reset leaves it counting. The note of each core reset gives the last number received
+before it, and the end of a run gives the last number and how often it wrapped
+from 255 to 0.
+
 No output is judged before the first reset has been asserted, so the bench
 also serves netlists that start from random states. In a two-state simulator a
 reset synchronizer whose last stage starts at 0 gives no falling edge, and
@@ -162,8 +174,19 @@
                  10,000 idle clk cycles after the traffic has drained
 rate_1080p15     one macroblock offered every 1,120 clk cycles, prints
                  ``FIGURE rate_start_ns`` and ``FIGURE rate_end_ns``
+sequence_wrap    one macroblock sent 257 times, so that the sequence number
+                 wraps from 255 to 0 in the last result
 ================ ===============================================================
 
+With ``+replays=N`` the bench sends the case N times in a row. Every pass
+expects the results of the first, with the sequence number raised by the
+case's macroblock count for each earlier pass, modulo 256. This holds only for
+a case whose passes do not depend on each other, so the generator checks it
+for every case that is replayed, and the bench refuses a case with a core
+reset. ``sequence_wrap`` runs the 16x16 mode alone, so that each macroblock
+takes about 340 clk cycles and the window stream sets the pace. The run takes
+about 89,700 clk cycles, 1.3 s of simulation on the RTL.
+
 ``mb_cycles`` is the number of clk cycles between the completions of the
 macroblocks from N/4 to the last, divided by the number of macroblocks in
 between and rounded up, for whichever of the result and prediction streams is
@@ -172,29 +195,32 @@
 6 Running in Verilator
 ----------------------
 
-The bench is built and run from the repository root. The SRAM models of the
+The bench is built and run from the repository root, on the patched copy
+that ``make eco-src`` writes to ``build/fme_eco1/src``. The SRAM models of the
 PDK are read where they lie, with ``FUNCTIONAL`` defined, and the clock gate
 cell and the reset bypass multiplexer are replaced by behavioural models in
 ``tb/models/``.
 
 .. code-block:: sh
 
+   src=build/fme_eco1/src
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module fme_tb \
-       -Mdir build/tb tb/fme_tb.sv tb/models/*.v rtl/*.v \
+       -Mdir build/tb $src/tb/fme_tb.sv $src/tb/models/*.v $src/rtl/*.v \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    build/tb/Vfme_tb +test=workload +period_ns=7.27
+   build/tb/Vfme_tb +test=sequence_wrap +replays=257 +period_ns=7.27
 
 7 White-box checks
 ------------------
 
 ``tests/whitebox/fme_whitebox_tb.sv`` wraps the same bench and adds checks of
 internal signals that no port can show, listed in the table below. They run on
-the RTL only, since the netlists are flat, and ``make sim-whitebox`` runs them
-with the ``workload`` and ``core_reset`` runs.
+the RTL only, since the netlists are flat, and ``make eco-sim-whitebox`` runs
+them with the ``workload`` and ``core_reset`` runs.
 
 ================= =============================================================
 Check             Rule
@@ -217,8 +243,8 @@
 cycles with both resets high and every input idle, as in a chip simulation
 whose reset controller acts after the clocks start. Then the bench gives its
 first reset and runs ``core_reset``. No check of the RTL may fire, and the run
-must end in BENCH PASS. ``make sim-prereset`` runs it with seeds 1 to 32 and
-87. It failed 19 of the 32 seeds on the RTL of commit 96f8cfc, whose checks
+must end in BENCH PASS. ``make eco-sim-prereset`` runs it with seeds 1 to 32
+and 87. It failed 19 of the 32 seeds on the RTL of commit 96f8cfc, whose checks
 were not armed (the candidate check fired on seeds 5 and 26). With the checks
 armed at the first clock edge in reset, seed 87 failed on the result buffer's
 check, since registers on gated clocks were not yet cleared.
