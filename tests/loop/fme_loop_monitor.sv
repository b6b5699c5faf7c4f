// ============================================================================
// fme_loop_monitor.sv
// Partition-loop hand-off measured around the bench
// ============================================================================

module fme_loop_monitor;

    fme_tb u_bench ();

    wire       clk        = u_bench.dut.clk;
    wire       cand_valid = u_bench.dut.cand_valid;
    wire [9:0] cand_tag   = u_bench.dut.cand_tag;
    wire       mb_start   = u_bench.dut.mb_start;

    wire       search     = cand_valid & ~cand_tag[8];
    wire [3:0] part       = cand_tag[7:4];

    // Partitions whose predicted vector waits on another of the macroblock
    function automatic bit depends(input [3:0] later, input [3:0] earlier);
        case (later)
            4'd2:    depends = (earlier == 4'd1);
            4'd4:    depends = (earlier == 4'd3);
            4'd6:    depends = (earlier == 4'd5);
            4'd7:    depends = (earlier == 4'd5) || (earlier == 4'd6);
            4'd8:    depends = (earlier == 4'd5) || (earlier == 4'd6) || (earlier == 4'd7);
            default: depends = 1'b0;
        endcase
    endfunction

    longint    cycle;
    longint    last_time;
    bit        last_known;
    bit [3:0]  last_part;
    int        handoff_max;
    int        dependent_max;
    int        handoffs;
    int        dependents;

    initial begin
        cycle         = 0;
        last_known    = 0;
        handoff_max   = 0;
        dependent_max = 0;
        handoffs      = 0;
        dependents    = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (mb_start) begin
            last_known <= 0;
        end
        if (search && cand_tag[3] && last_known && !mb_start) begin
            handoffs = handoffs + 1;
            if (cycle - last_time > handoff_max) begin
                handoff_max = int'(cycle - last_time);
            end
            if (depends(part, last_part)) begin
                dependents = dependents + 1;
                if (cycle - last_time > dependent_max) begin
                    dependent_max = int'(cycle - last_time);
                end
            end
        end
        if (search && cand_tag[2]) begin
            last_time  <= cycle;
            last_part  <= part;
            last_known <= 1;
        end
    end

    final begin
        $display("LOOP handoffs %0d, of them %0d to a dependent partition", handoffs, dependents);
        $display("FIGURE loop_handoff_max %0d", handoff_max);
        $display("FIGURE loop_dependent_handoff_max %0d", dependent_max);
    end

endmodule
