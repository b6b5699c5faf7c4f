// ============================================================================
// fme_tb.sv
// Self-checking top-level testbench of fme
// ============================================================================

`timescale 1ns/1ps

module fme_tb;

    // ------------------------------------------------------------------------
    // Sizes and limits
    // ------------------------------------------------------------------------

    localparam int WIN_BEATS   = 336;
    localparam int CUR_BEATS   = 64;
    localparam int DESC_BEATS  = 4;
    localparam int RES_BEATS   = 3;
    localparam int PRD_BEATS   = 64;
    localparam int RING_BITS   = 420;
    localparam int MAX_MB      = 320;
    localparam int MAX_CFG     = 32;
    localparam int RESET_CFG   = 255;
    localparam int DECOY_CFG   = 256;
    localparam int UNKNOWN_CFG = 257;

    localparam real RING_PERIOD = 50.0;
    localparam real RING_OFFSET = 11.3;
    localparam int  STALL_LIMIT = 20000;
    localparam int  IDLE_CYCLES = 10000;
    localparam int  RATE_CYCLES = 1120;
    localparam int  READY_LIMIT = 16;
    localparam int  MAX_REPORTS = 10;
    localparam int  MAX_ERRORS  = 40;

    localparam string CASES_DIR = "tests/cases/";

    // Core copy after a core reset, lambda for QP 0 to 51
    localparam logic [7:0] RESET_LAMBDA [0:51] = '{
        8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd1,  8'd1,  8'd1,
        8'd1,  8'd1,  8'd1,  8'd1,  8'd1,  8'd1,  8'd1,  8'd2,  8'd2,  8'd2,
        8'd2,  8'd3,  8'd3,  8'd3,  8'd4,  8'd4,  8'd5,  8'd5,  8'd6,  8'd7,
        8'd7,  8'd8,  8'd9,  8'd10, 8'd12, 8'd13, 8'd15, 8'd17, 8'd19, 8'd21,
        8'd23, 8'd26, 8'd30, 8'd33, 8'd37, 8'd42, 8'd47, 8'd53, 8'd59, 8'd66,
        8'd74, 8'd83
    };

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         win_valid = 1'b0;
    logic         win_ready;
    logic [127:0] win_data = '0;
    logic         cur_valid = 1'b0;
    logic         cur_ready;
    logic [31:0]  cur_data = '0;
    logic         desc_valid = 1'b0;
    logic         desc_ready;
    logic [63:0]  desc_data = '0;
    logic         res_valid;
    logic         res_ready = 1'b0;
    logic [63:0]  res_data;
    logic         prd_valid;
    logic         prd_ready = 1'b0;
    logic [31:0]  prd_data;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         ring_din;
    logic         ring_shift;
    logic         ring_update;
    logic         ring_dout;
    logic         scan_en;
    logic         test_mode;
    logic [10:0]  scan_in;
    logic [10:0]  scan_out;

    fme dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .win_valid   (win_valid),
        .win_ready   (win_ready),
        .win_data    (win_data),
        .cur_valid   (cur_valid),
        .cur_ready   (cur_ready),
        .cur_data    (cur_data),
        .desc_valid  (desc_valid),
        .desc_ready  (desc_ready),
        .desc_data   (desc_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .prd_valid   (prd_valid),
        .prd_ready   (prd_ready),
        .prd_data    (prd_data),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_din    (ring_din),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_dout   (ring_dout),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [31:0]          meta_mem [0:MAX_MB+1];
    logic [RING_BITS-1:0] cfg_mem  [0:MAX_CFG-1];
    logic [127:0]         win_mem  [0:MAX_MB*WIN_BEATS-1];
    logic [31:0]          cur_mem  [0:MAX_MB*CUR_BEATS-1];
    logic [63:0]          desc_mem [0:MAX_MB*DESC_BEATS-1];
    logic [63:0]          res_mem  [0:MAX_MB*RES_BEATS-1];
    logic [31:0]          prd_mem  [0:MAX_MB*PRD_BEATS-1];

    string test_name;
    int    mb_count;
    int    cfg_count;
    int    replays;
    int    seed;
    int    stall_pct;
    real   period_ns;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    longint cycle;
    longint cycle_cap;
    longint last_progress;
    bit     watchdog_paused;
    bit     armed;
    bit     test_mode_run;
    bit     ending;
    bit     rate_done;
    int     errors;
    int     mismatches;

    int     restart_mb;
    int     allow_by_reset;
    int     allow_by_rate;
    int     ring_ready_upto;
    int     desc_hold_at;
    int     core_cfg;
    int     ring_holds;

    int     win_sent  = 0;
    int     cur_sent  = 0;
    int     desc_sent = 0;
    int     res_got   = 0;
    int     prd_got   = 0;
    int     sequence_last  = -1;
    int     sequence_wraps = 0;
    int     res_bad  [0:MAX_MB-1];
    int     prd_bad  [0:MAX_MB-1];
    longint res_done [0:MAX_MB-1];
    longint prd_done [0:MAX_MB-1];
    real    prd_done_ns [0:MAX_MB-1];

    int     ring_since_release;
    int     ring_hold;
    logic [RING_BITS-1:0] shadow;
    logic [RING_BITS-1:0] shadow_known;

    logic [31:0] rng   [0:4];
    int          burst [0:4];

    initial begin
        rst_n           = 1'b1;
        ring_rst_n      = 1'b1;
        ring_din        = 1'b0;
        ring_shift      = 1'b0;
        ring_update     = 1'b0;
        scan_en         = 1'b0;
        test_mode       = 1'b0;
        scan_in         = '0;
        cycle           = 0;
        cycle_cap       = 0;
        last_progress   = 0;
        watchdog_paused = 1'b0;
        armed           = 1'b0;
        ending          = 1'b0;
        rate_done       = 1'b0;
        errors          = 0;
        mismatches      = 0;
        restart_mb      = 0;
        allow_by_reset  = 0;
        allow_by_rate   = MAX_MB;
        ring_ready_upto = 0;
        desc_hold_at    = MAX_MB * DESC_BEATS;
        core_cfg        = RESET_CFG;
        ring_holds      = UNKNOWN_CFG;
        mb_count        = 0;
        cfg_count       = 0;
        for (int i = 0; i < MAX_MB; i++) begin
            res_bad[i]     = 0;
            prd_bad[i]     = 0;
            res_done[i]    = 0;
            prd_done[i]    = 0;
            prd_done_ns[i] = 0.0;
        end
    end

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    task automatic finish_run(input bit pass);
        if (!ending) begin
            ending = 1'b1;
            for (int mb = 0; mb < mb_count; mb++)
                if (res_bad[mb] > 0 || prd_bad[mb] > 0)
                    $display("note: macroblock %0d has %0d result and %0d prediction beats wrong", mb, res_bad[mb], prd_bad[mb]);
            $display("note: %0d errors, %0d output mismatches, %0d clk cycles", errors, mismatches, cycle);
            if (pass && errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic report_error(input string message);
        errors++;
        if (errors <= MAX_ERRORS)
            $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
        if (errors >= MAX_ERRORS) begin
            $display("ERROR: too many errors, run stopped");
            finish_run(1'b0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stall patterns
    // ------------------------------------------------------------------------

    // Streams 0 to 4: window, current, descriptor, result, prediction.
    // Long bursts are mixed in so that buffers fill up and back-pressure reaches the core.
    function automatic logic [31:0] xorshift(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic bit draw_stall(input int stream);
        logic [31:0] r;
        if (stall_pct <= 0)
            return 1'b0;
        rng[stream] = xorshift(rng[stream]);
        r = rng[stream];
        if (burst[stream] > 0) begin
            burst[stream]--;
            return 1'b1;
        end
        if (int'(r[31:20]) < stall_pct / 2) begin
            burst[stream] = 32 + int'(r[7:0]);
            return 1'b1;
        end
        return int'(r[19:8]) % 100 < stall_pct;
    endfunction

    // ------------------------------------------------------------------------
    // Configurations
    // ------------------------------------------------------------------------

    function automatic logic [RING_BITS-1:0] reset_config();
        logic [RING_BITS-1:0] bits;
        bits = '0;
        bits[3:0] = 4'b1111;
        for (int qp = 0; qp < 52; qp++)
            bits[8*qp+4 +: 8] = RESET_LAMBDA[qp];
        return bits;
    endfunction

    function automatic logic [RING_BITS-1:0] config_bits(input int index);
        if (index == RESET_CFG)
            return reset_config();
        return cfg_mem[index];
    endfunction

    function automatic logic [3:0] applied_mask(input int index);
        logic [RING_BITS-1:0] bits;
        bits = config_bits(index);
        return (bits[3:0] == 4'b0000) ? 4'b0001 : bits[3:0];
    endfunction

    // A configuration that must never reach the core: its mask shows in every result
    function automatic logic [RING_BITS-1:0] decoy_config(input int avoid);
        logic [RING_BITS-1:0] bits;
        bits = '0;
        bits[3:0] = (applied_mask(avoid) == 4'b0001) ? 4'b0110 : 4'b0001;
        for (int qp = 0; qp < 52; qp++)
            bits[8*qp+4 +: 8] = 8'hC3;
        return bits;
    endfunction

    function automatic int config_of(input int mb);
        return int'(meta_mem[2+mb][7:0]);
    endfunction

    function automatic bit core_reset_before(input int mb);
        return meta_mem[2+mb][8];
    endfunction

    function automatic bit ring_reset_before(input int mb);
        return meta_mem[2+mb][9];
    endfunction

    function automatic bit update_in_reset(input int mb);
        return meta_mem[2+mb][10];
    endfunction

    function automatic bit search_reset_in(input int mb);
        return meta_mem[2+mb][11];
    endfunction

    function automatic bit any_core_reset(input int mb);
        return core_reset_before(mb) || search_reset_in(mb);
    endfunction

    function automatic int next_core_reset(input int mb);
        for (int m = mb + 1; m < mb_count; m++)
            if (any_core_reset(m))
                return m;
        return mb_count;
    endfunction

    // Search cycles of a macroblock under a mask, from its strips and rows
    function automatic int search_cycles(input logic [3:0] mask);
        int cycles;
        cycles = 0;
        if (mask[0])
            cycles += 88;
        if (mask[1])
            cycles += 112;
        if (mask[2])
            cycles += 88;
        if (mask[3])
            cycles += 112;
        return cycles;
    endfunction

    function automatic int allowed_mb();
        return (allow_by_reset < allow_by_rate) ? allow_by_reset : allow_by_rate;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // ring_clk rises at ring_origin plus a multiple of RING_PERIOD. A slip set on a
    // falling edge stretches that low phase and moves the origin with it.
    real ring_origin = RING_OFFSET;
    real ring_slip   = 0.0;
    bit  ring_locked = 1'b0;

    initial begin
        clk      = 1'b0;
        ring_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.27;
        fork
            forever #(period_ns / 2.0) clk = ~clk;
            begin
                #(RING_OFFSET);
                forever begin
                    ring_clk = 1'b1;
                    #(RING_PERIOD / 2.0);
                    ring_clk = 1'b0;
                    #(RING_PERIOD / 2.0);
                    if (ring_slip > 0.0) begin
                        #(ring_slip);
                        ring_slip = 0.0;
                    end
                end
            end
        join_none
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic real next_ring_edge(input real at);
        return ring_origin + RING_PERIOD * $ceil((at - ring_origin) / RING_PERIOD);
    endfunction

    // Fraction of a clk period from the last rising clk edge to the time at
    function automatic real clk_phase(input real at);
        real periods;
        periods = (at - period_ns / 2.0) / period_ns;
        return periods - $floor(periods);
    endfunction

    // Clocks whose ratio is not commensurate put a ring_clk edge in every eighth of
    // the clk period within 64 ring periods, so the release search always ends
    function automatic bit clocks_commensurate();
        bit [7:0] eighths;
        eighths = '0;
        for (int n = 0; n < 64; n++)
            eighths[int'($floor(8.0 * clk_phase(ring_origin + RING_PERIOD * n))) % 8] = 1'b1;
        return eighths != 8'hFF;
    endfunction

    // Phase of a run with commensurate clocks, drawn from its test, seed and test_mode
    function automatic real drawn_phase();
        logic [31:0] hash;
        hash = 32'h2545_F491 ^ 32'(seed);
        for (int i = 0; i < test_name.len(); i++)
            hash = xorshift(hash ^ 32'(test_name[i]));
        hash = xorshift(xorshift(hash ^ 32'(test_mode_run)));
        return real'(hash % 1000) / 1000.0;
    endfunction

    // Commensurate clocks hold one phase through a run, so each run draws its own and
    // slips ring_clk to it once. Other clocks keep their phase, which drifts.
    // Called on a falling ring_clk edge, ahead of the first ring reset release.
    task automatic set_ring_phase();
        real next_edge;
        real phase;
        real drift;
        real slip;
        next_edge = next_ring_edge($realtime);
        phase     = clk_phase(next_edge);
        drift     = RING_PERIOD / period_ns;
        drift     = drift - $floor(drift + 0.5);
        ring_locked = clocks_commensurate();
        if (ring_locked) begin
            slip = drawn_phase() - phase;
            slip = period_ns * (slip - $floor(slip));
            slip = $floor(slip * 1000.0 + 0.5) / 1000.0;
            ring_slip   = slip;
            ring_origin = ring_origin + slip;
            $display("note: clk and ring_clk commensurate, ring_clk rises %0.3f clk periods after clk in this run (slipped %0.3f ns at %0.3f ns), drift %0.4f clk periods a ring period",
                     clk_phase(next_edge + slip), slip, next_edge, drift);
        end else begin
            $display("note: ring_clk first rises %0.3f clk periods after clk at %0.3f ns, drift %0.4f clk periods a ring period",
                     phase, next_edge, drift);
        end
    endtask

    // ------------------------------------------------------------------------
    // Window source
    // ------------------------------------------------------------------------

    // Every source keeps offering the replayed macroblock's first beat while rst_n is
    // low, so that the beat stands at the port in the first cycle after the release
    bit win_in_reset      = 1'b0;
    int win_since_release = -1;

    always begin
        @(posedge clk or rst_n);
        if (rst_n !== 1'b1) begin
            win_in_reset = 1'b1;
            win_sent     = restart_mb * WIN_BEATS;
            win_valid   <= (win_sent < allowed_mb() * WIN_BEATS);
            win_data    <= win_mem[win_sent];
        end else if (win_in_reset) begin
            win_in_reset      = 1'b0;
            win_since_release = 0;
        end else begin
            if (win_since_release == 0 && win_sent < allowed_mb() * WIN_BEATS && win_valid !== 1'b1)
                report_error("window beat not offered in the first cycle after reset");
            if (win_valid && win_ready === 1'b1) begin
                win_sent++;
                last_progress     = cycle;
                win_since_release = -1;
            end else if (win_since_release >= 0) begin
                win_since_release++;
                if (win_since_release > READY_LIMIT) begin
                    report_error($sformatf("win_ready not high within %0d cycles after reset", READY_LIMIT));
                    win_since_release = -1;
                end
            end
            if (!win_valid || win_ready === 1'b1) begin
                if (win_sent < allowed_mb() * WIN_BEATS && !draw_stall(0)) begin
                    win_valid <= 1'b1;
                    win_data  <= win_mem[win_sent];
                end else begin
                    win_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Current macroblock source
    // ------------------------------------------------------------------------

    bit cur_in_reset      = 1'b0;
    int cur_since_release = -1;

    always begin
        @(posedge clk or rst_n);
        if (rst_n !== 1'b1) begin
            cur_in_reset = 1'b1;
            cur_sent     = restart_mb * CUR_BEATS;
            cur_valid   <= (cur_sent < allowed_mb() * CUR_BEATS);
            cur_data    <= cur_mem[cur_sent];
        end else if (cur_in_reset) begin
            cur_in_reset      = 1'b0;
            cur_since_release = 0;
        end else begin
            if (cur_since_release == 0 && cur_sent < allowed_mb() * CUR_BEATS && cur_valid !== 1'b1)
                report_error("current beat not offered in the first cycle after reset");
            if (cur_valid && cur_ready === 1'b1) begin
                cur_sent++;
                last_progress     = cycle;
                cur_since_release = -1;
            end else if (cur_since_release >= 0) begin
                cur_since_release++;
                if (cur_since_release > READY_LIMIT) begin
                    report_error($sformatf("cur_ready not high within %0d cycles after reset", READY_LIMIT));
                    cur_since_release = -1;
                end
            end
            if (!cur_valid || cur_ready === 1'b1) begin
                if (cur_sent < allowed_mb() * CUR_BEATS && !draw_stall(1)) begin
                    cur_valid <= 1'b1;
                    cur_data  <= cur_mem[cur_sent];
                end else begin
                    cur_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor source
    // ------------------------------------------------------------------------

    function automatic int desc_limit();
        int mbs;
        mbs = allowed_mb();
        if (ring_ready_upto < mbs)
            mbs = ring_ready_upto;
        return (desc_hold_at < mbs * DESC_BEATS) ? desc_hold_at : mbs * DESC_BEATS;
    endfunction

    bit desc_in_reset      = 1'b0;
    int desc_since_release = -1;

    always begin
        @(posedge clk or rst_n);
        if (rst_n !== 1'b1) begin
            desc_in_reset = 1'b1;
            desc_sent     = restart_mb * DESC_BEATS;
            desc_valid   <= (desc_sent < desc_limit());
            desc_data    <= desc_mem[desc_sent];
        end else if (desc_in_reset) begin
            desc_in_reset      = 1'b0;
            desc_since_release = 0;
        end else begin
            if (desc_since_release == 0 && desc_sent < desc_limit() && desc_valid !== 1'b1)
                report_error("descriptor beat not offered in the first cycle after reset");
            if (desc_valid && desc_ready === 1'b1) begin
                desc_sent++;
                last_progress      = cycle;
                desc_since_release = -1;
            end else if (desc_since_release >= 0) begin
                desc_since_release++;
                if (desc_since_release > READY_LIMIT) begin
                    report_error($sformatf("desc_ready not high within %0d cycles after reset", READY_LIMIT));
                    desc_since_release = -1;
                end
            end
            if (!desc_valid || desc_ready === 1'b1) begin
                if (desc_sent < desc_limit() && !draw_stall(2)) begin
                    desc_valid <= 1'b1;
                    desc_data  <= desc_mem[desc_sent];
                end else begin
                    desc_valid <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result sink and scoreboard
    // ------------------------------------------------------------------------

    bit          res_waiting = 1'b0;
    logic [63:0] res_held    = '0;

    task automatic result_mismatch(input int beat, input logic [63:0] got);
        mismatches++;
        errors++;
        res_bad[beat / RES_BEATS]++;
        if (mismatches <= MAX_REPORTS)
            $display("MISMATCH result macroblock %0d beat %0d: expected %h got %h (bits differing %h)",
                     beat / RES_BEATS, beat % RES_BEATS, res_mem[beat], got, res_mem[beat] ^ got);
    endtask

    always begin
        @(posedge clk);
        if (armed && rst_n === 1'b1) begin
            if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held))
                report_error($sformatf("result changed while stalled: valid %b data %h, held %h", res_valid, res_data, res_held));
            if (res_valid === 1'b1 && res_ready) begin
                last_progress = cycle;
                if (res_got >= mb_count * RES_BEATS) begin
                    report_error($sformatf("unexpected result beat %h after the last macroblock", res_data));
                end else begin
                    if (res_data !== res_mem[res_got])
                        result_mismatch(res_got, res_data);
                    if (res_got % RES_BEATS == 2) begin
                        if (res_data[47:40] == 8'd0 && sequence_last == 255)
                            sequence_wraps++;
                        sequence_last = int'(res_data[47:40]);
                    end
                    res_got++;
                    if (res_got % RES_BEATS == 0)
                        res_done[res_got / RES_BEATS - 1] = cycle;
                end
            end
            res_waiting = (res_valid === 1'b1 && !res_ready);
            res_held    = res_data;
        end else begin
            res_waiting = 1'b0;
        end
        res_ready <= !draw_stall(3);
    end

    // ------------------------------------------------------------------------
    // Prediction sink and scoreboard
    // ------------------------------------------------------------------------

    bit          prd_waiting = 1'b0;
    logic [31:0] prd_held    = '0;

    task automatic prediction_mismatch(input int beat, input logic [31:0] got);
        mismatches++;
        errors++;
        prd_bad[beat / PRD_BEATS]++;
        if (mismatches <= MAX_REPORTS)
            $display("MISMATCH prediction macroblock %0d beat %0d (block %0d row %0d): expected %h got %h",
                     beat / PRD_BEATS, beat % PRD_BEATS, (beat % PRD_BEATS) / 4, beat % 4, prd_mem[beat], got);
    endtask

    always begin
        @(posedge clk);
        if (armed && rst_n === 1'b1) begin
            if (prd_waiting && (prd_valid !== 1'b1 || prd_data !== prd_held))
                report_error($sformatf("prediction changed while stalled: valid %b data %h, held %h", prd_valid, prd_data, prd_held));
            if (prd_valid === 1'b1 && prd_ready) begin
                last_progress = cycle;
                if (prd_got >= mb_count * PRD_BEATS) begin
                    report_error($sformatf("unexpected prediction beat %h after the last macroblock", prd_data));
                end else begin
                    if (prd_data !== prd_mem[prd_got])
                        prediction_mismatch(prd_got, prd_data);
                    prd_got++;
                    if (prd_got % PRD_BEATS == 0) begin
                        prd_done[prd_got / PRD_BEATS - 1]    = cycle;
                        prd_done_ns[prd_got / PRD_BEATS - 1] = $realtime;
                    end
                end
            end
            prd_waiting = (prd_valid === 1'b1 && !prd_ready);
            prd_held    = prd_data;
        end else begin
            prd_waiting = 1'b0;
        end
        prd_ready <= !draw_stall(4);
    end

    // ------------------------------------------------------------------------
    // Port checks in reset
    // ------------------------------------------------------------------------

    // Pin level: no port may accept or offer a transfer while rst_n is low
    initial begin
        forever begin
            @(posedge clk);
            if (armed && !ending) begin
                if (rst_n === 1'b0) begin
                    if (win_ready !== 1'b0 || cur_ready !== 1'b0 || desc_ready !== 1'b0 ||
                        res_valid !== 1'b0 || prd_valid !== 1'b0)
                        report_error($sformatf("handshake output not low in reset: win_ready %b cur_ready %b desc_ready %b res_valid %b prd_valid %b",
                                               win_ready, cur_ready, desc_ready, res_valid, prd_valid));
                end else if ($isunknown({win_ready, cur_ready, desc_ready, res_valid, prd_valid})) begin
                    report_error($sformatf("handshake output unknown: win_ready %b cur_ready %b desc_ready %b res_valid %b prd_valid %b",
                                           win_ready, cur_ready, desc_ready, res_valid, prd_valid));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring monitor
    // ------------------------------------------------------------------------

    // The shadow follows R from the bench's own shifts, so ring_dout checks that the
    // ring ignores its inputs in reset and on the three edges after it, and that the
    // ring reset leaves the data alone.
    initial begin
        ring_since_release = 1000;
        ring_hold          = 0;
        shadow             = '0;
        shadow_known       = '0;
        forever begin
            @(posedge ring_clk);
            if (armed && shadow_known[0] && ring_dout !== shadow[0])
                report_error($sformatf("ring_dout %b, ring register bit 0 should be %b", ring_dout, shadow[0]));
            if (ring_rst_n !== 1'b1) begin
                ring_since_release = 0;
                ring_hold = 0;
            end else begin
                if (ring_since_release < 1000)
                    ring_since_release++;
                if (ring_since_release <= 3 && (ring_shift || ring_update))
                    report_error($sformatf("bench drove the ring on edge %0d after its reset", ring_since_release));
                if (ring_hold > 0) begin
                    if (ring_shift)
                        report_error("bench shifted the ring inside the update hold");
                    ring_hold--;
                end
                if (ring_since_release > 3) begin
                    if (ring_shift) begin
                        shadow       = {ring_din, shadow[RING_BITS-1:1]};
                        shadow_known = {1'b1, shadow_known[RING_BITS-1:1]};
                        last_progress = cycle;
                    end
                    if (ring_update)
                        ring_hold = 2;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring driver
    // ------------------------------------------------------------------------

    // Waits on a falling ring_clk edge until the next rising edge may shift or update
    task automatic ring_wait_permitted();
        @(negedge ring_clk);
        while (ring_rst_n !== 1'b1 || ring_since_release < 3 || ring_hold > 0)
            @(negedge ring_clk);
    endtask

    // Shifts count bits, R[0] first; returns on a falling edge with ring_shift still high
    // when keep is set, so that a ring reset can cut the shift
    task automatic ring_shift_bits(input logic [RING_BITS-1:0] bits, input int count, input bit keep);
        ring_wait_permitted();
        for (int i = 0; i < count; i++) begin
            ring_shift = 1'b1;
            ring_din   = bits[i];
            @(negedge ring_clk);
        end
        if (!keep)
            ring_shift = 1'b0;
    endtask

    // One update pulse; with cut set, ring_rst_n falls 1.4 clk periods after the
    // sampling edge, while the core is copying, and is released two cycles later
    task automatic ring_pulse_update(input bit cut);
        ring_wait_permitted();
        ring_shift  = 1'b0;
        ring_update = 1'b1;
        @(posedge ring_clk);
        if (cut) begin
            #(1.4 * period_ns);
            ring_rst_n = 1'b0;
        end
        @(negedge ring_clk);
        ring_update = 1'b0;
        if (cut) begin
            repeat (2) @(negedge ring_clk);
            ring_rst_n = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Releases rst_n between clk edges, planned four cycles ahead so that an update can
    // still be raised on the falling ring_clk edge before its sampling edge. With an
    // update, the release is placed so that a rising ring_clk edge falls 0.05 to 0.35
    // clk periods after target clk periods from the release, and the update is sampled
    // on that edge. A negative target samples it while rst_n is low.
    task automatic release_core(input real target, input bit update);
        real release_at;
        real edge_at;
        real gap;
        forever begin
            @(posedge clk);
            release_at = $realtime + 4.3 * period_ns;
            edge_at    = next_ring_edge(release_at + target * period_ns);
            gap        = edge_at - (release_at + target * period_ns);
            if (!update || (gap >= 0.05 * period_ns && gap <= 0.35 * period_ns))
                break;

            // Commensurate clocks give every clk edge the same gap, so the release moves
            // within its cycle instead, to 0.1 to 0.9 of it, and the update is sampled
            // 0.2 clk periods after the target or as near to that as the cycle allows
            if (ring_locked) begin
                edge_at = next_ring_edge($realtime + (4.15 + target) * period_ns);
                if (edge_at <= $realtime + (5.25 + target) * period_ns) begin
                    release_at = edge_at - (target + 0.2) * period_ns;
                    if (release_at < $realtime + 4.1 * period_ns)
                        release_at = $realtime + 4.1 * period_ns;
                    if (release_at > $realtime + 4.9 * period_ns)
                        release_at = $realtime + 4.9 * period_ns;
                    $display("note: rst_n released %0.2f clk periods after a rising clk edge to meet the fixed ring_clk phase",
                             (release_at - $realtime) / period_ns - 4.0);
                    break;
                end
            end
        end
        fork
            begin
                #(release_at - $realtime);
                rst_n = 1'b1;
            end
            if (update) begin
                if (edge_at - RING_PERIOD / 2.0 > $realtime)
                    #(edge_at - RING_PERIOD / 2.0 - $realtime);
                ring_update = 1'b1;
                @(posedge ring_clk);
                if ($realtime < edge_at - 0.01 || $realtime > edge_at + 0.01)
                    report_error($sformatf("update sampled at %0.3f ns, planned for %0.3f ns", $realtime, edge_at));
                $display("note: update sampled %0.2f clk cycles from the rise of rst_n", ($realtime - release_at) / period_ns);
                @(negedge ring_clk);
                ring_update = 1'b0;
            end
        join
    endtask

    // Ring work while the core is in reset before macroblock mb
    task automatic ring_work_in_reset(input int mb);
        int target;
        target = config_of(mb);
        if (update_in_reset(mb)) begin
            ring_shift_bits(decoy_config(target), RING_BITS, 1'b0);
            ring_holds = DECOY_CFG;
            ring_pulse_update(1'b0);
        end
        if (target != RESET_CFG && ring_holds != target) begin
            ring_shift_bits(config_bits(target), RING_BITS, 1'b0);
            ring_holds = target;
        end
        while (ring_hold > 0)
            @(negedge ring_clk);
    endtask

    // Releases the core before macroblock mb. A configuration for mb is updated on the
    // earliest edge that the core must honour (3 clk cycles after rst_n rises). With
    // reset values and an update in reset, a second decoy update is sampled just before
    // rst_n rises. Its request is still high when the core leaves reset, and the core
    // must ignore it.
    task automatic release_for(input int mb);
        int target;
        target = config_of(mb);
        if (target != RESET_CFG) begin
            release_core(3.0, 1'b1);
            core_cfg = target;
        end else if (update_in_reset(mb)) begin
            release_core(-0.4, 1'b1);
            core_cfg = RESET_CFG;
        end else begin
            release_core(0.0, 1'b0);
            core_cfg = RESET_CFG;
        end
    endtask

    // Core reset in the middle of the window stream of mb, or in the middle of its
    // search, after which mb is sent again
    task automatic core_reset_at(input int mb);
        int wait_cycles;
        while (res_got < mb * RES_BEATS || prd_got < mb * PRD_BEATS)
            @(negedge clk);
        allow_by_reset  = next_core_reset(mb);
        ring_ready_upto = mb + 1;
        if (search_reset_in(mb)) begin
            // The macroblock starts a few cycles after its last input beat, and
            // no result can leave before its whole search has been issued
            do
                @(negedge clk);
            while (win_sent < (mb + 1) * WIN_BEATS || cur_sent < (mb + 1) * CUR_BEATS ||
                   desc_sent < (mb + 1) * DESC_BEATS);
            wait_cycles = search_cycles(applied_mask(core_cfg)) / 2;
            repeat (wait_cycles) @(negedge clk);
            if (res_got > mb * RES_BEATS || prd_got > mb * PRD_BEATS)
                report_error($sformatf("macroblock %0d had output before the reset in its search", mb));
        end else begin
            do
                @(negedge clk);
            while (win_sent < mb * WIN_BEATS + WIN_BEATS / 2);
        end
        #(0.15 * period_ns);
        restart_mb = mb;
        rst_n      = 1'b0;
        core_cfg   = RESET_CFG;
        if (search_reset_in(mb))
            $display("note: core reset in the search of macroblock %0d, %0d cycles after its inputs, at %0.3f ns, last sequence number %0d",
                     mb, wait_cycles, $realtime, sequence_last);
        else
            $display("note: core reset before macroblock %0d at %0.3f ns, last sequence number %0d", mb, $realtime, sequence_last);
        last_progress = cycle;
        ring_work_in_reset(mb);
        repeat (20) @(posedge clk);
        release_for(mb);
        last_progress = cycle;
    endtask

    // ------------------------------------------------------------------------
    // Configuration changes in traffic
    // ------------------------------------------------------------------------

    // The update follows the acceptance of descriptor mb's first beat, so that
    // macroblock mb - 1 has started. The other beats wait until the core has copied
    // the ring, because mb can start at once when mb - 1 ended during the shift.
    task automatic hold_descriptor(input int mb);
        desc_hold_at    = mb * DESC_BEATS + 1;
        ring_ready_upto = mb + 1;
        while (desc_sent <= mb * DESC_BEATS)
            @(negedge clk);
    endtask

    task automatic release_descriptor();
        while (ring_hold > 0)
            @(negedge ring_clk);
        desc_hold_at = MAX_MB * DESC_BEATS;
    endtask

    task automatic config_at(input int mb);
        int target;
        target = config_of(mb);
        if (target != core_cfg) begin
            if (ring_holds != target) begin
                ring_shift_bits(config_bits(target), RING_BITS, 1'b0);
                ring_holds = target;
            end
            hold_descriptor(mb);
            ring_pulse_update(1'b0);
            release_descriptor();
            core_cfg = target;
            $display("note: configuration %0d updated for macroblock %0d", target, mb);
        end else begin
            ring_ready_upto = mb + 1;
        end
    endtask

    // Ring reset in the middle of a shift, then the first permitted edge. A changed
    // configuration is shifted again and updated, and a second ring reset falls
    // during the core's copy. Otherwise the ring is refilled and the core keeps its copy.
    task automatic ring_reset_at(input int mb, input bit update);
        int target;
        bit changed;
        logic [RING_BITS-1:0] partial;
        target  = config_of(mb);
        changed = (target != core_cfg);
        partial = changed ? config_bits(target) : decoy_config(core_cfg);
        ring_shift_bits(partial, RING_BITS / 2, 1'b1);
        ring_rst_n = 1'b0;
        ring_holds = UNKNOWN_CFG;
        $display("note: ring reset in a shift before macroblock %0d at %0.3f ns, last sequence number %0d", mb, $realtime, sequence_last);
        for (int i = 0; i < 3; i++) begin
            ring_din = partial[RING_BITS / 2 + i];
            @(negedge ring_clk);
        end
        ring_shift  = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        if (changed) begin
            ring_shift_bits(config_bits(target), RING_BITS, 1'b0);
            ring_holds = target;
            ring_ready_upto = mb + 1;
            if (update) begin
                hold_descriptor(mb);
                ring_pulse_update(1'b1);
                release_descriptor();
                core_cfg = target;
                $display("note: configuration %0d updated for macroblock %0d, ring reset during the copy", target, mb);
            end
        end else begin
            ring_shift_bits(config_bits(core_cfg), RING_BITS, 1'b0);
            ring_holds = core_cfg;
            ring_ready_upto = mb + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    initial begin
        forever begin
            @(posedge clk);
            if (watchdog_paused)
                last_progress = cycle;
            if (armed && cycle - last_progress > longint'(STALL_LIMIT)) begin
                report_error($sformatf("watchdog: no progress for %0d cycles (window %0d, current %0d, descriptor %0d, result %0d, prediction %0d beats)",
                                       STALL_LIMIT, win_sent, cur_sent, desc_sent, res_got, prd_got));
                finish_run(1'b0);
            end
            if (cycle_cap > 0 && cycle > cycle_cap) begin
                report_error($sformatf("watchdog: run longer than %0d cycles", cycle_cap));
                finish_run(1'b0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    task automatic load_case();
        string dir;
        int    fd;
        string names [7];
        names = '{"meta", "config", "win", "cur", "desc", "res", "prd"};
        dir = {CASES_DIR, test_name, "/"};
        foreach (names[i]) begin
            fd = $fopen({dir, names[i], ".hex"}, "r");
            if (fd == 0) begin
                $display("ERROR: missing case file %s%s.hex", dir, names[i]);
                finish_run(1'b0);
            end
            $fclose(fd);
        end
        for (int i = 0; i < MAX_MB + 2; i++)
            meta_mem[i] = '0;
        $readmemh({dir, "meta.hex"}, meta_mem);
        mb_count  = int'(meta_mem[0]);
        cfg_count = int'(meta_mem[1]);
        if (mb_count < 1 || mb_count > MAX_MB || cfg_count > MAX_CFG) begin
            $display("ERROR: case %s has %0d macroblocks and %0d configurations, the bench takes 1 to %0d and up to %0d",
                     test_name, mb_count, cfg_count, MAX_MB, MAX_CFG);
            finish_run(1'b0);
        end
        if (cfg_count > 0)
            $readmemh({dir, "config.hex"}, cfg_mem);
        $readmemh({dir, "win.hex"}, win_mem);
        $readmemh({dir, "cur.hex"}, cur_mem);
        $readmemh({dir, "desc.hex"}, desc_mem);
        $readmemh({dir, "res.hex"}, res_mem);
        $readmemh({dir, "prd.hex"}, prd_mem);
        for (int mb = 0; mb < mb_count; mb++)
            if (config_of(mb) != RESET_CFG && config_of(mb) >= cfg_count) begin
                $display("ERROR: macroblock %0d names configuration %0d of %0d", mb, config_of(mb), cfg_count);
                finish_run(1'b0);
            end
        $display("note: test %s, %0d macroblocks, %0d configurations, clk %0.3f ns, seed %0d, stall %0d%%",
                 test_name, mb_count, cfg_count, period_ns, seed, stall_pct);
    endtask

    // The case is sent replays times in a row. Each pass gives the results of the
    // first, with the sequence number carried on from the pass before, which the
    // generator checks for every case that is replayed. A core reset would restart
    // the numbers, so a replayed case must have none.
    task automatic replay_case();
        int target;
        if (replays == 1)
            return;
        if (replays < 1 || mb_count * replays > MAX_MB) begin
            $display("ERROR: %0d replays of %0d macroblocks, the bench takes 1 to %0d macroblocks",
                     replays, mb_count, MAX_MB);
            finish_run(1'b0);
            return;
        end
        for (int mb = 0; mb < mb_count; mb++)
            if (any_core_reset(mb)) begin
                $display("ERROR: case %s has a core reset before macroblock %0d and cannot be replayed", test_name, mb);
                finish_run(1'b0);
                return;
            end

        for (int pass = 1; pass < replays; pass++)
            for (int mb = 0; mb < mb_count; mb++) begin
                target = pass * mb_count + mb;
                meta_mem[2+target] = meta_mem[2+mb];
                for (int beat = 0; beat < WIN_BEATS; beat++)
                    win_mem[target*WIN_BEATS+beat] = win_mem[mb*WIN_BEATS+beat];
                for (int beat = 0; beat < CUR_BEATS; beat++)
                    cur_mem[target*CUR_BEATS+beat] = cur_mem[mb*CUR_BEATS+beat];
                for (int beat = 0; beat < DESC_BEATS; beat++)
                    desc_mem[target*DESC_BEATS+beat] = desc_mem[mb*DESC_BEATS+beat];
                for (int beat = 0; beat < PRD_BEATS; beat++)
                    prd_mem[target*PRD_BEATS+beat] = prd_mem[mb*PRD_BEATS+beat];
                for (int beat = 0; beat < RES_BEATS; beat++)
                    res_mem[target*RES_BEATS+beat] = res_mem[mb*RES_BEATS+beat];
                res_mem[target*RES_BEATS+2][47:40] = res_mem[mb*RES_BEATS+2][47:40] + 8'(pass * mb_count);
            end
        $display("note: case sent %0d times, %0d macroblocks in all", replays, mb_count * replays);
        mb_count = mb_count * replays;
    endtask

    task automatic pace_rate();
        for (int mb = 0; mb < mb_count; mb++) begin
            allow_by_rate = mb + 1;
            if (mb == 1)
                $display("FIGURE rate_start_ns %0d", longint'($realtime));
            repeat (RATE_CYCLES) @(posedge clk);
        end
        $display("FIGURE rate_end_ns %0d", longint'($realtime));
        rate_done = 1'b1;
    endtask

    task automatic report_throughput();
        int     first;
        longint span;
        longint res_span;
        longint between;
        int     per_mb;
        int     res_per_mb;
        if (mb_count < 3) begin
            report_error("the workload needs 3 or more macroblocks to measure mb_cycles");
            return;
        end
        first = mb_count / 4;
        if (first < 1)
            first = 1;
        span       = prd_done[mb_count-1] - prd_done[first];
        res_span   = res_done[mb_count-1] - res_done[first];
        between    = longint'(mb_count) - longint'(first) - 1;
        per_mb     = int'((span + between - 1) / between);
        res_per_mb = int'((res_span + between - 1) / between);
        if (res_per_mb > per_mb)
            per_mb = res_per_mb;
        $display("note: sustained over macroblocks %0d to %0d: %0d cycles of predictions, %0d of results",
                 first, mb_count - 1, span, res_span);
        $display("FIGURE load_start_ns %0d", longint'(prd_done_ns[first]));
        $display("FIGURE load_end_ns %0d", longint'(prd_done_ns[mb_count-1]));
        $display("FIGURE mb_cycles %0d", per_mb);
    endtask

    initial begin
        bit rate_run;

        // Arguments
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("replays=%d", replays))
            replays = 1;
        if (!$value$plusargs("stall=%d", stall_pct))
            stall_pct = (test_name == "stalls") ? 30 : 0;

        // Test mode bypasses both reset synchronizers; the run is otherwise functional
        if ($test$plusargs("test_mode"))
            test_mode = 1'b1;
        for (int i = 0; i < 5; i++) begin
            rng[i]   = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(i + 1) << 24);
            burst[i] = 0;
        end
        rate_run = (test_name == "rate_1080p15");

        // The other initial blocks set their state before a failed load can end the run
        #0;
        load_case();
        replay_case();
        cycle_cap = 200000 + longint'(mb_count) * 8000;

        // Both resets asserted before the first clock edges. A two-state simulator
        // that starts a synchronizer's last stage at 0 sees no falling edge on the
        // synchronized reset, and the clears of registers behind a closed clock gate
        // then never act. test_mode is held high around the first assertion, so
        // the fall of each pin passes the bypass to every clear.
        allow_by_reset  = next_core_reset(0);
        allow_by_rate   = rate_run ? 0 : MAX_MB;
        restart_mb      = 0;
        test_mode_run   = test_mode;
        test_mode       = 1'b1;
        #1;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #1;
        test_mode  = test_mode_run;
        @(posedge clk);
        armed = 1'b1;

        // Ring out of reset first, its configuration loaded while the core is held
        @(negedge ring_clk);
        set_ring_phase();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_ready_upto = 1;
        ring_work_in_reset(0);
        repeat (20) @(posedge clk);
        if (rate_run)
            allow_by_rate = 1;
        release_for(0);
        last_progress = cycle;
        if (rate_run)
            fork
                pace_rate();
            join_none

        // Macroblock by macroblock: core reset, ring reset or configuration change
        for (int mb = 1; mb < mb_count; mb++) begin
            if (ring_reset_before(mb))
                ring_reset_at(mb, !any_core_reset(mb));
            if (any_core_reset(mb))
                core_reset_at(mb);
            else if (!ring_reset_before(mb))
                config_at(mb);
        end

        // Drain
        while (res_got < mb_count * RES_BEATS || prd_got < mb_count * PRD_BEATS)
            @(negedge clk);
        $display("note: all %0d macroblocks checked at clk cycle %0d", mb_count, cycle);
        $display("note: last sequence number %0d, %0d wraps from 255 to 0", sequence_last, sequence_wraps);
        repeat (200) @(posedge clk);
        if (rate_run)
            wait (rate_done);

        if (test_name == "workload")
            report_throughput();

        if (test_name == "idle") begin
            watchdog_paused = 1'b1;
            $display("FIGURE idle_start_ns %0d", longint'($realtime));
            repeat (IDLE_CYCLES) @(posedge clk);
            $display("FIGURE idle_end_ns %0d", longint'($realtime));
            watchdog_paused = 1'b0;
        end

        finish_run(1'b1);
    end

endmodule
