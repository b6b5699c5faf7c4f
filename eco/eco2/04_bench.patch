ECO 2: testbench runs for the restart bit, result holds and descriptors at a ring reset release

diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,8 +6,9 @@
 =========
 
 ``fme_tb.sv`` drives the ``fme`` block at its ports from the stimulus in
-``tests/cases/<run>/`` and compares every result and prediction beat, in
-order, with the expected beats of the reference model. It instantiates the
+``build/fme_eco2/src/tests/cases/<run>/``, the cases of the patched copy of
+ECO 2, and compares every result and prediction beat, in order, with the
+expected beats of the reference model. It instantiates the
 design once, as ``dut``, with every port connected and no parameter
 overridden. It reads no internal signal, so that the same runs serve the
 synthesized and final netlists, which are flat. A run ends with exactly one
@@ -51,8 +52,12 @@
 ================ ============ ==================================================
 Plusarg          Default      Meaning
 ================ ============ ==================================================
-``+test=NAME``   workload     run, read from ``tests/cases/NAME/``
+``+test=NAME``   workload     run, read from
+                              ``build/fme_eco2/src/tests/cases/NAME/``
 ``+replays=N``   1            sends the case N times in a row (section 5)
+``+restarts=L``  none         sets the restart bit (bit 6 of descriptor beat 0)
+                              of the macroblocks in the comma-separated list L,
+                              counted from 0 in the stream as sent (section 5)
 ``+seed=N``      1            seed of the stall patterns
 ``+stall=P``     30 in stalls stall percentage of every stream, 0 turns stalls off
                  0 otherwise
@@ -89,16 +94,34 @@
 Watchdog                   no transfer on any port for 20,000 clk cycles, or a
                            run longer than 200,000 plus 8,000 cycles for every
                            macroblock, fails the run
+Sequence rules             the sequence number of every expected result follows
+                           the rules below, else the case is refused
+Result hold                a held result stream lets the two results behind it
+                           finish (section 4)
+Descriptor at a ring       the first descriptor beat offered at the release of a
+reset                      ring reset is accepted on the first clk edge after
+                           ``ring_rst_n`` rises (section 4)
 ========================== =====================================================
 
 The sequence number in bits [47:40] of result beat 2 is checked by the
-scoreboard as part of the beat, so the model's number is the reference for
-every result. Result n after the release of a core reset, counted from 0,
-carries n mod 256. The number starts again at 0 after every core reset, one in
-the middle of a search included, since that macroblock's result never leaves.
-A ring reset leaves it counting. The note of each core reset gives the last number received
-before it, and the end of a run gives the last number and how often it wrapped
-from 255 to 0.
+scoreboard as part of the beat. The bench also numbers the results itself when
+it loads a case, by the rules of the interface, and refuses a case whose
+expected numbers differ. The first result after a core reset and the result of
+a descriptor with the restart bit (bit 6 of beat 0) carry 0, and every other
+result carries one more than the result before it, modulo 256. A core reset in
+the middle of a search restarts the count too, since that macroblock's result
+never leaves. A ring reset leaves the count alone, and bit 7 and bits 15:12 of
+beat 0 change nothing. The note of each core reset gives the last number
+received before it and each restart descriptor that was accepted before the
+reset and whose result had not left. The end of a run gives the last number,
+how often it wrapped from 255 to 0, and the number of results of restart
+descriptors.
+
+A restart that has no effect and a restart applied to the result after the
+one that asked for it each fail the bench, in every run that carries restart
+descriptors. The faults are ``tests/faults/restart_ignored.patch`` and
+``tests/faults/restart_next_result.patch``, which apply to the patched copy's
+RTL.
 
 No output is judged before the first reset has been asserted, so the bench
 also serves netlists that start from random states. In a two-state simulator a
@@ -161,9 +184,28 @@
 that sampled the update, while the core is copying. An unchanged configuration
 is shifted again without an update, and the core keeps its copy.
 
+With bit 12 of the meta word, the ring reset falls while the macroblock
+before runs. The bench waits until that macroblock has started, which shows
+at the port as ``desc_ready`` high after its last descriptor beat, shifts 12
+bits and asserts ``ring_rst_n``. It offers the first descriptor beat of the
+macroblock from the clk edge before the release, releases ``ring_rst_n`` 0.3 clk
+periods after that edge, and fails the run unless the beat is accepted on the
+next clk edge. The other three beats follow when the ring has been filled
+again, or after the update when the configuration changes.
+
+With bit 13, the result sink holds ``res_ready`` low from the edge that takes
+the last beat of the result before the macroblock. The two results behind the
+hold fill the result buffer, and no later macroblock may start. The hold ends
+when the predictions of both macroblocks are out and no prediction beat has
+followed for 1,200 clk cycles, and a note gives its length and the restart bits
+of the two held results. The run fails if both predictions are not out within
+15,000 clk cycles.
+
 The core is held in reset at the start until the configuration of the first
 macroblock, if any, has been shifted in. It is then released with the update
-placed as after a core reset.
+placed as after a core reset. In a core reset in the middle of a search, the
+next descriptor is sent before the reset too when its macroblock runs with the
+reset values, so that it is accepted and then discarded.
 
 5 Runs
 ------
@@ -174,35 +216,51 @@
 ================ ===============================================================
 Run              Adds
 ================ ===============================================================
-workload         macroblocks back to back without stalls, prints
+workload         macroblocks back to back without stalls, one restart, prints
                  ``FIGURE mb_cycles``, ``FIGURE load_start_ns`` and
                  ``FIGURE load_end_ns``
-stalls           random stalls on every stream, seeds 1 and 2
+stalls           random stalls on every stream, seeds 1 and 2, restarts in a
+                 row and alone, held in a full result buffer with
+                 ``res_ready`` low
 core_reset       core resets in the middle of a window and in the middle of a
                  search, ignored updates in reset, one of them just before
-                 the release, an honoured update at the 3-cycle limit
+                 the release, an honoured update at the 3-cycle limit,
+                 restarts on the first result after a reset and in traffic,
+                 restart descriptors accepted before a reset and sent again
+                 in the first cycle after it
 ring_reset       ring resets in the middle of a shift and during a copy, the
-                 first permitted edge; run a second time with ``test_mode``
-                 high, where the resets act from the pins
+                 first permitted edge, ring resets while a restart result is
+                 under way, descriptors accepted on the first clk edge after
+                 the release, restart and plain; run a second time with
+                 ``test_mode`` high, where the resets act from the pins
 config_update    a new configuration for every macroblock
 masks            every single mode, the empty mask and mixed masks
-edges            vectors at and beyond the range limits, picture edges
+edges            vectors at and beyond the range limits, picture edges, restart
+                 with every reserved bit, and bit 7 and bits 15:12 set
+                 without the restart
 idle             ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns`` around
                  10,000 idle clk cycles after the traffic has drained
 rate_1080p15     one macroblock offered every 1,120 clk cycles, prints
                  ``FIGURE rate_start_ns`` and ``FIGURE rate_end_ns``
-sequence_wrap    one macroblock sent 257 times, so that the sequence number
-                 wraps from 255 to 0 in the last result
+sequence_wrap    one macroblock sent 514 times with the restart bit set in
+                 macroblocks 255 and 512. Macroblock 255, whose number would be
+                 255, carries 0, the count wraps from 255 to 0 at macroblock
+                 511, and macroblock 512 restarts where the count has just
+                 wrapped
 ================ ===============================================================
 
 With ``+replays=N`` the bench sends the case N times in a row. Every pass
-expects the results of the first, with the sequence number raised by the
-case's macroblock count for each earlier pass, modulo 256. This holds only for
-a case whose passes do not depend on each other, so the generator checks it
-for every case that is replayed, and the bench refuses a case with a core
-reset. ``sequence_wrap`` runs the 16x16 mode alone, so that each macroblock
-takes about 340 clk cycles and the window stream sets the pace. The run takes
-about 89,700 clk cycles, 1.3 s of simulation on the RTL.
+expects the results of the first, with the sequence numbers given by the rules
+of section 3. This holds only for a case whose passes do not depend on each
+other, so the generator checks it for every case that is replayed, also with
+the restart bit set in a later pass, and the bench refuses a case with a core
+reset. ``+restarts`` sets the restart bit after the case has been replayed.
+``sequence_wrap`` runs the 16x16 mode alone, so that each macroblock takes
+about 340 clk cycles and the window stream sets the pace. The run takes about
+176,100 clk cycles, 2.5 s of simulation on the RTL. The count can reach 255
+only after 255 results without a restart, so a run that has both a restart
+at 255 and the plain wrap needs over 512 macroblocks, and the bench's limit of
+twelve runs leaves no room for two.
 
 ``mb_cycles`` is the number of clk cycles between the completions of the
 macroblocks from N/4 to the last, divided by the number of macroblocks in
@@ -212,22 +270,24 @@
 6 Running in Verilator
 ----------------------
 
-The bench is built and run from the repository root. The SRAM models of the
-PDK are read where they lie, with ``FUNCTIONAL`` defined, and the clock gate
-cell and the reset bypass multiplexer are replaced by behavioural models in
-``tb/models/``.
+The bench is built and run from the repository root, on the patched copy that
+``make eco2-src`` writes. The SRAM models of the PDK are read where they lie,
+with ``FUNCTIONAL`` defined, and the clock gate cell and the reset bypass
+multiplexer are replaced by behavioural models in ``tb/models/``.
 
 .. code-block:: sh
 
+   make eco2-src
+   src=build/fme_eco2/src
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module fme_tb \
-       -Mdir build/tb tb/fme_tb.sv tb/models/*.v rtl/*.v \
+       -Mdir build/tb_eco2 $src/tb/fme_tb.sv $src/tb/models/*.v $src/rtl/*.v \
        $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-   build/tb/Vfme_tb +test=workload +period_ns=7.27
-   build/tb/Vfme_tb +test=sequence_wrap +replays=257 +period_ns=7.27
+   build/tb_eco2/Vfme_tb +test=workload +period_ns=7.27
+   build/tb_eco2/Vfme_tb +test=sequence_wrap +replays=514 +restarts=255,512 +period_ns=7.27
 
 7 White-box checks
 ------------------
diff -ru a/tb/fme_tb.sv b/tb/fme_tb.sv
--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -17,7 +17,7 @@
     localparam int RES_BEATS   = 3;
     localparam int PRD_BEATS   = 64;
     localparam int RING_BITS   = 420;
-    localparam int MAX_MB      = 320;
+    localparam int MAX_MB      = 520;
     localparam int MAX_CFG     = 32;
     localparam int RESET_CFG   = 255;
     localparam int DECOY_CFG   = 256;
@@ -31,8 +31,11 @@
     localparam int  READY_LIMIT = 16;
     localparam int  MAX_REPORTS = 10;
     localparam int  MAX_ERRORS  = 40;
+    localparam int  HOLD_QUIET  = 1200;
+    localparam int  HOLD_LIMIT  = 15000;
+    localparam int  SHORT_SHIFT = 12;
 
-    localparam string CASES_DIR = "tests/cases/";
+    localparam string CASES_DIR = "build/fme_eco2/src/tests/cases/";
 
     // Core copy after a core reset, lambda for QP 0 to 51
     localparam logic [7:0] RESET_LAMBDA [0:51] = '{
@@ -156,9 +159,12 @@
     int     prd_got   = 0;
     int     sequence_last  = -1;
     int     sequence_wraps = 0;
+    int     restarts_seen  = 0;
+    int     restarts_cut   = 0;
     int     res_bad  [0:MAX_MB-1];
     int     prd_bad  [0:MAX_MB-1];
     longint res_done [0:MAX_MB-1];
+    bit     hold_done [0:MAX_MB-1];
     longint prd_done [0:MAX_MB-1];
     real    prd_done_ns [0:MAX_MB-1];
 
@@ -201,6 +207,7 @@
             res_bad[i]     = 0;
             prd_bad[i]     = 0;
             res_done[i]    = 0;
+            hold_done[i]   = 1'b0;
             prd_done[i]    = 0;
             prd_done_ns[i] = 0.0;
         end
@@ -322,6 +329,18 @@
         return meta_mem[2+mb][11];
     endfunction
 
+    function automatic bit ring_release_descriptor(input int mb);
+        return meta_mem[2+mb][12];
+    endfunction
+
+    function automatic bit result_hold(input int mb);
+        return meta_mem[2+mb][13];
+    endfunction
+
+    function automatic bit restart_of(input int mb);
+        return desc_mem[mb*DESC_BEATS][6];
+    endfunction
+
     function automatic bit any_core_reset(input int mb);
         return core_reset_before(mb) || search_reset_in(mb);
     endfunction
@@ -544,8 +563,9 @@
         return (desc_hold_at < mbs * DESC_BEATS) ? desc_hold_at : mbs * DESC_BEATS;
     endfunction
 
-    bit desc_in_reset      = 1'b0;
-    int desc_since_release = -1;
+    bit  desc_in_reset      = 1'b0;
+    int  desc_since_release = -1;
+    real desc_last_ns       = 0.0;
 
     always begin
         @(posedge clk or rst_n);
@@ -561,7 +581,11 @@
             if (desc_since_release == 0 && desc_sent < desc_limit() && desc_valid !== 1'b1)
                 report_error("descriptor beat not offered in the first cycle after reset");
             if (desc_valid && desc_ready === 1'b1) begin
+                if (desc_since_release >= 0 && restart_of(desc_sent / DESC_BEATS))
+                    $display("note: restart descriptor of macroblock %0d accepted %0d cycles after rst_n rose, on the first edge with desc_ready high",
+                             desc_sent / DESC_BEATS, desc_since_release + 1);
                 desc_sent++;
+                desc_last_ns       = $realtime;
                 last_progress      = cycle;
                 desc_since_release = -1;
             end else if (desc_since_release >= 0) begin
@@ -588,6 +612,10 @@
 
     bit          res_waiting = 1'b0;
     logic [63:0] res_held    = '0;
+    bit          res_hold    = 1'b0;
+    bit          res_stall;
+    int          hold_mb     = 0;
+    longint      hold_from   = 0;
 
     task automatic result_mismatch(input int beat, input logic [63:0] got);
         mismatches++;
@@ -614,6 +642,7 @@
                         if (res_data[47:40] == 8'd0 && sequence_last == 255)
                             sequence_wraps++;
                         sequence_last = int'(res_data[47:40]);
+                        restarts_seen += restart_of(res_got / RES_BEATS);
                     end
                     res_got++;
                     if (res_got % RES_BEATS == 0)
@@ -622,10 +651,44 @@
             end
             res_waiting = (res_valid === 1'b1 && !res_ready);
             res_held    = res_data;
+
+            // The hold starts on the edge that takes the last beat of the result before
+            if (!res_hold && res_got % RES_BEATS == 0 && res_got < mb_count * RES_BEATS &&
+                result_hold(res_got / RES_BEATS) && !hold_done[res_got / RES_BEATS]) begin
+                res_hold  = 1'b1;
+                hold_mb   = res_got / RES_BEATS;
+                hold_from = cycle;
+            end
         end else begin
             res_waiting = 1'b0;
         end
-        res_ready <= !draw_stall(3);
+        res_stall = draw_stall(3);
+        res_ready <= !res_stall && !res_hold;
+    end
+
+    // ------------------------------------------------------------------------
+    // Result stream holds
+    // ------------------------------------------------------------------------
+
+    // res_ready stays low until the predictions of the held macroblock and the next
+    // one are out and no prediction beat has followed for HOLD_QUIET cycles. Both
+    // results then wait in the result buffer, and no later macroblock can start.
+    longint prd_last_cycle = 0;
+
+    always @(negedge clk) begin
+        if (res_hold && !ending) begin
+            if (prd_got >= (hold_mb + 2) * PRD_BEATS && cycle - prd_last_cycle >= longint'(HOLD_QUIET)) begin
+                $display("note: result stream held %0d cycles before macroblock %0d, %0d prediction beats out, restart bits %b of the two held results",
+                         cycle - hold_from, hold_mb, prd_got, {restart_of(hold_mb), restart_of(hold_mb + 1)});
+                hold_done[hold_mb] = 1'b1;
+                res_hold = 1'b0;
+            end else if (cycle - hold_from > longint'(HOLD_LIMIT)) begin
+                report_error($sformatf("result stream held %0d cycles before macroblock %0d, and the predictions of macroblocks %0d and %0d did not both finish",
+                                       HOLD_LIMIT, hold_mb, hold_mb, hold_mb + 1));
+                hold_done[hold_mb] = 1'b1;
+                res_hold = 1'b0;
+            end
+        end
     end
 
     // ------------------------------------------------------------------------
@@ -650,7 +713,8 @@
             if (prd_waiting && (prd_valid !== 1'b1 || prd_data !== prd_held))
                 report_error($sformatf("prediction changed while stalled: valid %b data %h, held %h", prd_valid, prd_data, prd_held));
             if (prd_valid === 1'b1 && prd_ready) begin
-                last_progress = cycle;
+                last_progress  = cycle;
+                prd_last_cycle = cycle;
                 if (prd_got >= mb_count * PRD_BEATS) begin
                     report_error($sformatf("unexpected prediction beat %h after the last macroblock", prd_data));
                 end else begin
@@ -880,6 +944,11 @@
             @(negedge clk);
         allow_by_reset  = next_core_reset(mb);
         ring_ready_upto = mb + 1;
+
+        // In a search reset the next descriptor goes in too when it needs no update,
+        // since it runs with the reset values and is sent again after the reset
+        if (search_reset_in(mb) && mb + 1 < allow_by_reset && config_of(mb + 1) == RESET_CFG)
+            ring_ready_upto = mb + 2;
         if (search_reset_in(mb)) begin
             // The macroblock starts a few cycles after its last input beat, and
             // no result can leave before its whole search has been issued
@@ -897,6 +966,11 @@
             while (win_sent < mb * WIN_BEATS + WIN_BEATS / 2);
         end
         #(0.15 * period_ns);
+        for (int m = mb; m <= mb + 1 && m < mb_count; m++)
+            if (restart_of(m) && desc_sent > m * DESC_BEATS && res_got <= m * RES_BEATS) begin
+                restarts_cut++;
+                $display("note: restart descriptor of macroblock %0d accepted before the core reset, its result not out", m);
+            end
         restart_mb = mb;
         rst_n      = 1'b0;
         core_cfg   = RESET_CFG;
@@ -953,19 +1027,35 @@
     // Ring reset in the middle of a shift, then the first permitted edge. A changed
     // configuration is shifted again and updated, and a second ring reset falls
     // during the core's copy. Otherwise the ring is refilled and the core keeps its copy.
+    // With a descriptor at the release, the reset falls after a short shift while
+    // macroblock mb - 1 runs, and the first beat of mb is accepted on the first clk
+    // edge after ring_rst_n rises.
     task automatic ring_reset_at(input int mb, input bit update);
-        int target;
-        bit changed;
+        int  target;
+        int  shifted;
+        bit  changed;
+        bit  at_release;
+        real first_edge;
         logic [RING_BITS-1:0] partial;
-        target  = config_of(mb);
-        changed = (target != core_cfg);
-        partial = changed ? config_bits(target) : decoy_config(core_cfg);
-        ring_shift_bits(partial, RING_BITS / 2, 1'b1);
+        target     = config_of(mb);
+        changed    = (target != core_cfg);
+        at_release = ring_release_descriptor(mb);
+        partial    = changed ? config_bits(target) : decoy_config(core_cfg);
+        shifted    = at_release ? SHORT_SHIFT : RING_BITS / 2;
+
+        // Macroblock mb - 1 has started once its descriptor is in and desc_ready is high
+        if (at_release)
+            do
+                @(negedge clk);
+            while (desc_sent < mb * DESC_BEATS || desc_ready !== 1'b1);
+
+        ring_shift_bits(partial, shifted, 1'b1);
         ring_rst_n = 1'b0;
         ring_holds = UNKNOWN_CFG;
-        $display("note: ring reset in a shift before macroblock %0d at %0.3f ns, last sequence number %0d", mb, $realtime, sequence_last);
+        $display("note: ring reset in a shift before macroblock %0d at %0.3f ns, %0d results out, last sequence number %0d",
+                 mb, $realtime, res_got / RES_BEATS, sequence_last);
         for (int i = 0; i < 3; i++) begin
-            ring_din = partial[RING_BITS / 2 + i];
+            ring_din = partial[shifted + i];
             @(negedge ring_clk);
         end
         ring_shift  = 1'b0;
@@ -973,7 +1063,28 @@
         @(negedge ring_clk);
         ring_update = 1'b0;
         @(negedge ring_clk);
-        ring_rst_n = 1'b1;
+
+        // The first beat is offered from the clk edge before the release
+        if (at_release) begin
+            @(negedge clk);
+            ring_ready_upto = mb + 1;
+            desc_hold_at    = mb * DESC_BEATS + 1;
+            @(posedge clk);
+            #(0.3 * period_ns);
+            ring_rst_n = 1'b1;
+            @(posedge clk);
+            first_edge = $realtime;
+            @(negedge clk);
+            if (desc_sent != mb * DESC_BEATS + 1 || desc_last_ns != first_edge)
+                report_error($sformatf("first descriptor beat of macroblock %0d not accepted on the first clk edge after ring_rst_n rose, at %0.3f ns",
+                                       mb, first_edge));
+            else
+                $display("note: descriptor of macroblock %0d, restart %b, accepted on the first clk edge after ring_rst_n rose, at %0.3f ns",
+                         mb, restart_of(mb), first_edge);
+        end else begin
+            ring_rst_n = 1'b1;
+        end
+
         if (changed) begin
             ring_shift_bits(config_bits(target), RING_BITS, 1'b0);
             ring_holds = target;
@@ -986,6 +1097,8 @@
                 $display("note: configuration %0d updated for macroblock %0d, ring reset during the copy", target, mb);
             end
         end else begin
+            if (at_release)
+                desc_hold_at = MAX_MB * DESC_BEATS;
             ring_shift_bits(config_bits(core_cfg), RING_BITS, 1'b0);
             ring_holds = core_cfg;
             ring_ready_upto = mb + 1;
@@ -1053,17 +1166,68 @@
                 $display("ERROR: macroblock %0d names configuration %0d of %0d", mb, config_of(mb), cfg_count);
                 finish_run(1'b0);
             end
+        number_results(1'b0);
         $display("note: test %s, %0d macroblocks, %0d configurations, clk %0.3f ns, seed %0d, stall %0d%%",
                  test_name, mb_count, cfg_count, period_ns, seed, stall_pct);
     endtask
 
+    // Sequence numbers by the rules of the interface: 0 for the first result after a
+    // core reset and for a restart descriptor, otherwise one more than the result
+    // before, modulo 256. They are checked against the case, or written into it.
+    task automatic number_results(input bit write);
+        logic [7:0] number;
+        number = 8'd0;
+        for (int mb = 0; mb < mb_count; mb++) begin
+            if (any_core_reset(mb) || restart_of(mb))
+                number = 8'd0;
+            if (write) begin
+                res_mem[mb*RES_BEATS+2][47:40] = number;
+            end else if (res_mem[mb*RES_BEATS+2][47:40] !== number) begin
+                $display("ERROR: case %s expects sequence number %0d for macroblock %0d, the rules give %0d",
+                         test_name, res_mem[mb*RES_BEATS+2][47:40], mb, number);
+                finish_run(1'b0);
+            end
+            number = number + 8'd1;
+        end
+    endtask
+
+    // +restarts=N,M sets bit 6 of beat 0 in the descriptors of macroblocks N and M
+    // of the stream as sent
+    task automatic mark_restarts(input string list);
+        int  value;
+        bit  digits;
+        byte character;
+        value  = 0;
+        digits = 1'b0;
+        for (int i = 0; i <= list.len(); i++) begin
+            character = (i < list.len()) ? list[i] : 8'd0;
+            if (character >= 8'd48 && character <= 8'd57) begin
+                value  = 10 * value + int'(character) - 48;
+                digits = 1'b1;
+            end else begin
+                if (!digits || value >= mb_count) begin
+                    $display("ERROR: +restarts=%s names no macroblock of the %0d sent", list, mb_count);
+                    finish_run(1'b0);
+                    return;
+                end
+                desc_mem[value*DESC_BEATS][6] = 1'b1;
+                $display("note: restart set in the descriptor of macroblock %0d", value);
+                value  = 0;
+                digits = 1'b0;
+            end
+        end
+    endtask
+
     // The case is sent replays times in a row. Each pass gives the results of the
-    // first, with the sequence number carried on from the pass before, which the
-    // generator checks for every case that is replayed. A core reset would restart
-    // the numbers, so a replayed case must have none.
+    // first apart from the sequence number, which the rules give, and the generator
+    // checks that for every case that is replayed, with a restart in a later pass
+    // too. A replayed case has no core reset.
     task automatic replay_case();
-        int target;
-        if (replays == 1)
+        int    target;
+        string list;
+        bit    marked;
+        marked = $value$plusargs("restarts=%s", list);
+        if (replays == 1 && !marked)
             return;
         if (replays < 1 || mb_count * replays > MAX_MB) begin
             $display("ERROR: %0d replays of %0d macroblocks, the bench takes 1 to %0d macroblocks",
@@ -1092,10 +1256,12 @@
                     prd_mem[target*PRD_BEATS+beat] = prd_mem[mb*PRD_BEATS+beat];
                 for (int beat = 0; beat < RES_BEATS; beat++)
                     res_mem[target*RES_BEATS+beat] = res_mem[mb*RES_BEATS+beat];
-                res_mem[target*RES_BEATS+2][47:40] = res_mem[mb*RES_BEATS+2][47:40] + 8'(pass * mb_count);
             end
         $display("note: case sent %0d times, %0d macroblocks in all", replays, mb_count * replays);
         mb_count = mb_count * replays;
+        if (marked)
+            mark_restarts(list);
+        number_results(1'b1);
     endtask
 
     task automatic pace_rate();
@@ -1214,7 +1380,8 @@
         while (res_got < mb_count * RES_BEATS || prd_got < mb_count * PRD_BEATS)
             @(negedge clk);
         $display("note: all %0d macroblocks checked at clk cycle %0d", mb_count, cycle);
-        $display("note: last sequence number %0d, %0d wraps from 255 to 0", sequence_last, sequence_wraps);
+        $display("note: last sequence number %0d, %0d wraps from 255 to 0, %0d results of restart descriptors, %0d restart descriptors cut by a core reset",
+                 sequence_last, sequence_wraps, restarts_seen, restarts_cut);
         repeat (200) @(posedge clk);
         if (rate_run)
             wait (rate_done);
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,4 +9,4 @@
 +test=idle
 +test=rate_1080p15
 +test=ring_reset +test_mode
-+test=sequence_wrap +replays=257
++test=sequence_wrap +replays=514 +restarts=255,512
