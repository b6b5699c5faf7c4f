// ============================================================================
// fme_prereset_tb.sv
// Clocks from a random start ahead of the first reset
// ============================================================================

`timescale 1ns/1ps

module fme_prereset_tb;

    fme_tb bench ();

    // ------------------------------------------------------------------------
    // Clocks ahead of the first reset
    // ------------------------------------------------------------------------

    // Both clocks keep the bench's period and phase, so that the bench's own
    // edges continue on the same grid once it takes the pins over
    int   prereset_cycles;
    real  period_ns;
    logic early_clk      = 1'b0;
    logic early_ring_clk = 1'b0;

    initial begin
        if (!$value$plusargs("prereset_cycles=%d", prereset_cycles))
            prereset_cycles = 100;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.27;
        fork
            forever #(period_ns / 2.0) early_clk = ~early_clk;
            begin
                #(bench.RING_OFFSET);
                forever begin
                    early_ring_clk = 1'b1;
                    #(bench.RING_PERIOD / 2.0);
                    early_ring_clk = 1'b0;
                    #(bench.RING_PERIOD / 2.0);
                end
            end
        join_none
    end

    // ------------------------------------------------------------------------
    // Pins ahead of the first reset
    // ------------------------------------------------------------------------

    // Result and prediction sinks ready at random
    logic [1:0] sink_ready = 2'b00;

    always @(posedge early_clk)
        sink_ready <= 2'($urandom);

    // Both resets stay high, as in a chip bench that runs its clocks before
    // its reset controller first acts, so that the block runs from its random
    // state. The bench is held with its clocks stopped, and it gives the first
    // reset once the pins are handed back to it.
    initial begin
        force bench.clk              = 1'b0;
        force bench.ring_clk         = 1'b0;
        force bench.dut.clk          = early_clk;
        force bench.dut.ring_clk     = early_ring_clk;
        force bench.dut.rst_n        = 1'b1;
        force bench.dut.ring_rst_n   = 1'b1;
        force bench.dut.test_mode    = 1'b0;
        force bench.dut.scan_en      = 1'b0;
        force bench.dut.win_valid    = 1'b0;
        force bench.dut.cur_valid    = 1'b0;
        force bench.dut.desc_valid   = 1'b0;
        force bench.dut.ring_shift   = 1'b0;
        force bench.dut.ring_update  = 1'b0;
        force bench.dut.res_ready    = sink_ready[0];
        force bench.dut.prd_ready    = sink_ready[1];

        repeat (prereset_cycles) @(posedge early_clk);
        $display("note: %0d clk cycles before the first reset", prereset_cycles);

        // Unknown outputs here mean a four-state start, which tests nothing
        if ($isunknown({bench.win_ready, bench.cur_ready, bench.desc_ready, bench.res_valid, bench.prd_valid, bench.ring_dout}))
            bench.report_error("outputs unknown before the first reset, the block did not start from a random state");

        // Hand over in a low phase of both clocks
        do
            @(negedge early_clk);
        while (early_ring_clk !== 1'b0);

        // First reset as the bench gives it, with test_mode high around the fall
        force bench.dut.test_mode = 1'b1;
        release bench.dut.clk;
        release bench.dut.ring_clk;
        #1;
        release bench.dut.rst_n;
        release bench.dut.ring_rst_n;
        release bench.dut.scan_en;
        release bench.dut.win_valid;
        release bench.dut.cur_valid;
        release bench.dut.desc_valid;
        release bench.dut.ring_shift;
        release bench.dut.ring_update;
        release bench.dut.res_ready;
        release bench.dut.prd_ready;
        #1;
        release bench.dut.test_mode;

        // A released clock keeps its forced low level until the bench's next
        // edge, so the bench starts on a rising clk edge of its own grid
        release bench.clk;
        release bench.ring_clk;
    end

endmodule
