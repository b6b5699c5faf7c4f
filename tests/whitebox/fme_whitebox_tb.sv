// ============================================================================
// fme_whitebox_tb.sv
// White-box checks around the top-level testbench
// ============================================================================

`timescale 1ns/1ps

module fme_whitebox_tb;

    fme_tb bench ();

    // ------------------------------------------------------------------------
    // SRAM enables in reset
    // ------------------------------------------------------------------------

    // rst_n is asserted asynchronously, so every chip and read enable of the
    // seven SRAMs must be low before the clk edge that follows its fall
    function automatic logic [8:0] sram_enables();
        return {bench.dut.win_men, bench.dut.cur_a_men, bench.dut.cur_b_men, bench.dut.cur_b_ren};
    endfunction

    always @(negedge bench.rst_n) begin
        #(0.1 * bench.period_ns);
        if (bench.armed && sram_enables() !== 9'd0)
            bench.report_error($sformatf("sram_reset: enables %b 0.1 clk periods after rst_n fell", sram_enables()));
    end

    always @(negedge bench.clk)
        if (bench.armed && bench.rst_n === 1'b0 && sram_enables() !== 9'd0)
            bench.report_error($sformatf("sram_reset: enables %b while rst_n is low", sram_enables()));

    // ------------------------------------------------------------------------
    // Filter column gating in motion compensation
    // ------------------------------------------------------------------------

    // Every output row of motion compensation is one prediction beat, so the
    // rows count through the beats of each macroblock. The winner's vector for
    // the beat comes from the expected result.
    int mc_mb   = 0;
    int mc_beat = 0;

    function automatic logic [1:0] x_fraction(input int mb, input int beat);
        logic [63:0] beat_0;
        logic [63:0] beat_1;
        logic [63:0] beat_2;
        logic [19:0] vector;
        int          quadrant;
        beat_0 = bench.res_mem[3*mb];
        beat_1 = bench.res_mem[3*mb+1];
        beat_2 = bench.res_mem[3*mb+2];
        case (beat_0[1:0])
            2'd0:    quadrant = 0;
            2'd1:    quadrant = (beat < 32) ? 0 : 2;
            2'd2:    quadrant = (beat < 32) ? 0 : 1;
            default: quadrant = beat / 16;
        endcase
        case (quadrant)
            0:       vector = beat_1[39:20];
            1:       vector = beat_1[59:40];
            2:       vector = beat_2[19:0];
            default: vector = beat_2[39:20];
        endcase
        return vector[1:0];
    endfunction

    always @(negedge bench.rst_n) begin
        mc_mb   = bench.restart_mb;
        mc_beat = 0;
    end

    // Horizontal and pixel columns take the row at the aligner, centre and
    // vertical columns the row at the filter register
    logic [1:0] align_fraction;
    logic       align_mc_out;
    logic [1:0] filter_fraction;
    logic       filter_mc_out;
    logic       filter_pending = 1'b0;

    always @(negedge bench.clk) begin
        if (bench.armed && bench.rst_n === 1'b1) begin
            filter_mc_out   = filter_pending && bench.dut.u_interp.filter_valid === 1'b1;
            filter_fraction = align_fraction;
            align_mc_out    = bench.dut.u_interp.align_valid === 1'b1 &&
                              bench.dut.u_interp.align_tag[9:8] === 2'b11;
            if (align_mc_out) begin
                align_fraction = x_fraction(mc_mb, mc_beat);
                if (align_fraction == 2'd0 && bench.dut.u_interp.horizontal_enable !== 1'b0)
                    bench.report_error($sformatf("filter_gating: horizontal columns on in beat %0d of macroblock %0d, x fraction 0", mc_beat, mc_mb));
                if (align_fraction == 2'd2 && bench.dut.u_interp.pixel_enable !== 1'b0)
                    bench.report_error($sformatf("filter_gating: pixel columns on in beat %0d of macroblock %0d, x fraction 2", mc_beat, mc_mb));
                mc_beat++;
                if (mc_beat == 64) begin
                    mc_beat = 0;
                    mc_mb++;
                end
            end
            if (filter_mc_out) begin
                if (filter_fraction == 2'd0 && bench.dut.u_interp.centre_enable !== 1'b0)
                    bench.report_error("filter_gating: centre columns on in a motion compensation row with x fraction 0");
                if (filter_fraction == 2'd2 && bench.dut.u_interp.vertical_enable !== 1'b0)
                    bench.report_error("filter_gating: vertical columns on in a motion compensation row with x fraction 2");
            end
            filter_pending = align_mc_out;
        end else begin
            filter_pending = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register group gates
    // ------------------------------------------------------------------------

    // A group behind a gate of its own must load on exactly the edges on
    // which its old hold multiplexer loaded it: where its load condition
    // held and the clock of its unit ran. A group whose load takes a port in
    // the same cycle has a gate enabled from a superset of that condition,
    // which must be on wherever the condition holds.
`define FME_GATE_CHECK(INSTANCE, GROUP, SELECT, UNIT_ENABLE, GATE_ENABLE) \
    fme_gate_load_check #(.NAME(GROUP)) INSTANCE ( \
        .clk(bench.clk), .select(SELECT), .unit_enable(UNIT_ENABLE), .enable(GATE_ENABLE));
`define FME_GATE_COVER_CHECK(INSTANCE, GROUP, SELECT, UNIT_ENABLE, GATE_ENABLE) \
    fme_gate_load_check #(.NAME(GROUP), .SUPERSET(1)) INSTANCE ( \
        .clk(bench.clk), .select(SELECT), .unit_enable(UNIT_ENABLE), .enable(GATE_ENABLE));

`define FME_SATD_GATE_CHECKS(unit) \
    `FME_GATE_CHECK(unit``_row_pairs_check, `"unit.row_pairs`", bench.dut.unit.cand_valid & ~bench.dut.unit.cand_tag[8], \
                    bench.dut.unit.u_gate.enable, bench.dut.unit.u_gate_row_pairs.enable) \
    `FME_GATE_CHECK(unit``_accumulator_check, `"unit.accumulator`", bench.dut.unit.row_valid, \
                    bench.dut.unit.u_gate.enable, bench.dut.unit.u_gate_accumulator.enable) \
    `FME_GATE_CHECK(unit``_block_sum_check, `"unit.block_sum`", bench.dut.unit.block_valid, \
                    bench.dut.unit.u_gate.enable, bench.dut.unit.u_gate_block_sum.enable) \
    `FME_GATE_CHECK(unit``_satd_check, `"unit.satd`", bench.dut.unit.sum_valid, \
                    bench.dut.unit.u_gate.enable, bench.dut.unit.u_gate_satd.enable)

    `FME_SATD_GATE_CHECKS(u_satd0)
    `FME_SATD_GATE_CHECKS(u_satd1)
    `FME_SATD_GATE_CHECKS(u_satd2)
    `FME_SATD_GATE_CHECKS(u_satd3)
    `FME_SATD_GATE_CHECKS(u_satd4)
    `FME_SATD_GATE_CHECKS(u_satd5)
    `FME_SATD_GATE_CHECKS(u_satd6)
    `FME_SATD_GATE_CHECKS(u_satd7)
    `FME_SATD_GATE_CHECKS(u_satd8)
    `FME_SATD_GATE_CHECKS(u_satd9)

    `FME_GATE_CHECK(write_data_check, "u_cur_wr.a_din", bench.dut.u_cur_wr.drain,
                    bench.dut.u_cur_wr.u_gate.enable, bench.dut.u_cur_wr.u_gate_write_data.enable)
    `FME_GATE_CHECK(current_row_check, "u_cur_wr.cur_row", bench.dut.u_cur_wr.capture_valid,
                    bench.dut.u_cur_wr.u_gate.enable, bench.dut.u_cur_wr.u_gate_row.enable)
    `FME_GATE_CHECK(cost_check, "u_cmp.cost", bench.dut.u_cmp.satd_done,
                    bench.dut.u_cmp.u_gate.enable, bench.dut.u_cmp.u_gate_cost.enable)
    `FME_GATE_CHECK(rate_low_check, "u_rate.rate[69:0]",
                    bench.dut.u_rate.length_valid & (bench.dut.u_rate.length_index < 4'd5),
                    bench.dut.u_rate.u_gate.enable, bench.dut.u_rate.u_gate_rate_low.enable)
    `FME_GATE_CHECK(rate_high_check, "u_rate.rate[139:70]",
                    bench.dut.u_rate.length_valid & (bench.dut.u_rate.length_index >= 4'd5),
                    bench.dut.u_rate.u_gate.enable, bench.dut.u_rate.u_gate_rate_high.enable)

    `FME_GATE_COVER_CHECK(skid_data_check, "u_cur_wr.skid_data",
                          ~bench.dut.u_cur_wr.stage_load & bench.dut.u_cur_wr.accept,
                          bench.dut.u_cur_wr.u_gate.enable, bench.dut.u_cur_wr.u_gate_skid.enable)
    `FME_GATE_COVER_CHECK(sequence_check, "u_res.sequence_number", bench.dut.u_res.pop,
                          1'b1, bench.dut.u_res.u_gate_sequence.enable)

`undef FME_SATD_GATE_CHECKS
`undef FME_GATE_CHECK
`undef FME_GATE_COVER_CHECK

endmodule

// ============================================================================
// Old load against gate enable
// ============================================================================

module fme_gate_load_check #(
    parameter string NAME     = "",
    parameter bit    SUPERSET = 0
) (
    input logic clk,
    input logic select,
    input logic unit_enable,
    input logic enable
);

    logic load;
    logic wrong;

    assign load  = select & unit_enable;
    assign wrong = SUPERSET ? (enable !== 1'b0 && enable !== 1'b1) || (load !== 1'b0 && enable !== 1'b1)
                            : load !== enable;

    // Enables are sampled on the falling edge, where each gate's latch passes
    // them to the next rising edge.
    always @(negedge clk)
        if (fme_whitebox_tb.bench.armed && fme_whitebox_tb.bench.rst_n === 1'b1 && wrong)
            fme_whitebox_tb.bench.report_error($sformatf("register_gating: %s gate enable %b where the old load was %b",
                                                         NAME, enable, load));

endmodule
