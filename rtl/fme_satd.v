// ============================================================================
// fme_satd.v
// Saturated residue, 4x4 Hadamard and partition SATD
// ============================================================================

module fme_satd #(
    parameter COLUMNS = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // Only some tag bits are used here, the rest pass other units.
    /* verilator lint_off UNUSEDSIGNAL */

    // candidate select stage, one cycle ahead
    input  wire                 sel_valid,
    input  wire [9:0]           sel_tag,

    // candidate and current rows
    input  wire                 cand_valid,
    input  wire [9:0]           cand_tag,

    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [COLUMNS*8-1:0] cand_pix,
    input  wire [COLUMNS*8-1:0] cur_pix,

    // partition result
    output reg  [15:0]          satd,
    output reg                  satd_done
);

    localparam LANES    = COLUMNS / 4;
    localparam PIXELS   = COLUMNS * 8;
    localparam SUM_BITS = 10 + LANES;

    // Number of negative coefficients among the sixteen of a block
    function [4:0] sign_total;
        input [159:0] values;
        integer index;
        begin
            sign_total = 5'd0;
            for (index = 0; index < 16; index = index + 1) begin
                sign_total = sign_total + {4'd0, values[index*10+9]};
            end
        end
    endfunction

    reg                            search_row;
    reg                            gate_enable;
    reg                            row_valid;
    reg                            row_first;
    reg                            row_last;
    reg                            row_block_first;
    reg                            row_block_last;
    reg  [LANES*32-1:0]            row_pairs;
    reg  [1:0]                     block_row;
    reg                            block_valid;
    reg                            block_first;
    reg                            block_last;
    reg  [LANES*160-1:0]           accumulator;
    reg                            sum_valid;
    reg                            sum_first;
    reg                            sum_last;
    reg  [SUM_BITS-1:0]            block_sum;
    wire [LANES*32-1:0]            row_pairs_next;
    wire [LANES*160-1:0]           accumulator_next;
    wire [LANES*SUM_BITS-1:0]      lane_sum;
    wire                           unit_clk;
    wire                           row_pairs_clk;
    wire                           accumulator_clk;
    wire                           block_sum_clk;
    wire                           satd_clk;

    // ---- Clock gate and operand isolation -----------------------------------

    // The enable covers a search row at the inputs and the four cycles that
    // carry its block to the partition sum.
    wire row_ahead = sel_valid & sel_tag[9] & ~sel_tag[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_row  <= 1'b0;
            gate_enable <= 1'b0;
        end else begin
            search_row  <= row_ahead;
            gate_enable <= row_ahead | search_row | row_valid | block_valid | sum_valid;
        end
    end

    fme_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // The current row changes only on search rows, when every unit runs, so
    // only the candidate pixels are held.
    wire [PIXELS-1:0] cand_held = cand_pix & {PIXELS{search_row}};
    wire              row_in = cand_valid & ~cand_tag[8];

    // ---- Residue, saturation and first butterfly ----------------------------

    genvar lane;
    genvar pixel;
    genvar k;
    genvar j;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_row
            wire [23:0] residue;

            for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : g_pixel
                wire [7:0] cur  = cur_pix[(lane*4+pixel)*8 +: 8];
                wire [7:0] cand = cand_held[(lane*4+pixel)*8 +: 8];
                wire [8:0] difference = {1'b0, cur} - {1'b0, cand};
                wire       over = ~difference[8] & (|difference[7:5]);
                wire       under = difference[8] & ~((&difference[7:5]) & (|difference[4:0]));
                assign residue[pixel*6 +: 6] = over ? 6'b011111 : (under ? 6'b100001 : difference[5:0]);
            end

            wire [7:0] d0 = {{2{residue[5]}}, residue[5:0]};
            wire [7:0] d1 = {{2{residue[11]}}, residue[11:6]};
            wire [7:0] d2 = {{2{residue[17]}}, residue[17:12]};
            wire [7:0] d3 = {{2{residue[23]}}, residue[23:18]};

            // First butterfly level here, the second in the column stage
            assign row_pairs_next[lane*32 +  0 +: 8] = d0 + d1;
            assign row_pairs_next[lane*32 +  8 +: 8] = d2 + d3;
            assign row_pairs_next[lane*32 + 16 +: 8] = d0 - d1;
            assign row_pairs_next[lane*32 + 24 +: 8] = d2 - d3;
        end
    endgenerate

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= row_in;
        end
    end

    // row_in is set in exactly the cycles in which search_row is, because the
    // candidate tag loads with every candidate row. The row gate takes
    // search_row, which is a flop.
    fme_clock_gate u_gate_row_pairs (
        .clk         (clk),
        .enable      (search_row),
        .test_enable (scan_en),
        .gated_clk   (row_pairs_clk)
    );

    always @(posedge row_pairs_clk) begin
        row_pairs       <= row_pairs_next;
        row_first       <= cand_tag[3];
        row_last        <= cand_tag[2];
        row_block_first <= cand_tag[1];
        row_block_last  <= cand_tag[0];
    end

    // ---- Column accumulation ------------------------------------------------

    // Row i of a block adds H[k][i] times its coefficients into output row k.
    wire [1:0] index = row_block_first ? 2'd0 : block_row;
    wire [3:0] negate = {index[0], index[1] ^ index[0], index[1], 1'b0};

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_column
            wire [7:0]  sum01        = row_pairs[lane*32 +  0 +: 8];
            wire [7:0]  sum23        = row_pairs[lane*32 +  8 +: 8];
            wire [7:0]  difference01 = row_pairs[lane*32 + 16 +: 8];
            wire [7:0]  difference23 = row_pairs[lane*32 + 24 +: 8];
            wire [31:0] row_transform;

            // Second butterfly level of the row transform
            assign row_transform[ 0 +: 8] = sum01 + sum23;
            assign row_transform[ 8 +: 8] = sum01 - sum23;
            assign row_transform[16 +: 8] = difference01 - difference23;
            assign row_transform[24 +: 8] = difference01 + difference23;

            for (k = 0; k < 4; k = k + 1) begin : g_output_row
                for (j = 0; j < 4; j = j + 1) begin : g_coefficient
                    wire [7:0] coefficient = row_transform[j*8 +: 8];
                    wire [9:0] term = {{2{coefficient[7]}}, coefficient};
                    wire [9:0] base = row_block_first ? 10'd0 : accumulator[lane*160 + (k*4+j)*10 +: 10];
                    assign accumulator_next[lane*160 + (k*4+j)*10 +: 10] = negate[k] ? base - term : base + term;
                end
            end
        end
    endgenerate

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= row_valid & row_block_last;
        end
    end

    // The result registers load on their valid bits through gates of their
    // own. A valid bit is on the unit clock and would hold while it stops, so
    // the unit enable must cover every cycle after a valid bit is set.
    fme_clock_gate u_gate_accumulator (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    always @(posedge accumulator_clk) begin
        accumulator <= accumulator_next;
    end

    always @(posedge unit_clk) begin
        if (row_valid) begin
            block_row <= index + 2'd1;
        end
        if (row_valid & row_block_first) begin
            block_first <= row_first;
        end
        if (row_valid & row_block_last) begin
            block_last <= row_last;
        end
    end

    // ---- Absolute sum -------------------------------------------------------

    // |x| is taken as (x XOR sign) plus sign, with the sixteen sign bits added
    // into the same sum. A block sum is at most 1984, the 4 x 4 bound for
    // residues of +/-31, so eleven bits a lane cannot overflow.
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_sum
            wire [SUM_BITS*16-1:0] level0;
            wire [SUM_BITS*8-1:0]  level1;
            wire [SUM_BITS*4-1:0]  level2;
            wire [SUM_BITS*2-1:0]  level3;
            wire [4:0]             sign_count;

            for (k = 0; k < 16; k = k + 1) begin : g_term
                wire [9:0] value = accumulator[lane*160 + k*10 +: 10];
                wire [8:0] folded = value[8:0] ^ {9{value[9]}};
                assign level0[k*SUM_BITS +: SUM_BITS] = {{(SUM_BITS-9){1'b0}}, folded};
            end

            // Balanced adder tree, the sign corrections counted beside it
            for (k = 0; k < 8; k = k + 1) begin : g_level1
                assign level1[k*SUM_BITS +: SUM_BITS] = level0[(2*k)*SUM_BITS +: SUM_BITS] + level0[(2*k+1)*SUM_BITS +: SUM_BITS];
            end

            for (k = 0; k < 4; k = k + 1) begin : g_level2
                assign level2[k*SUM_BITS +: SUM_BITS] = level1[(2*k)*SUM_BITS +: SUM_BITS] + level1[(2*k+1)*SUM_BITS +: SUM_BITS];
            end

            for (k = 0; k < 2; k = k + 1) begin : g_level3
                assign level3[k*SUM_BITS +: SUM_BITS] = level2[(2*k)*SUM_BITS +: SUM_BITS] + level2[(2*k+1)*SUM_BITS +: SUM_BITS];
            end

            assign sign_count = sign_total(accumulator[lane*160 +: 160]);

            assign lane_sum[lane*SUM_BITS +: SUM_BITS] = level3[0 +: SUM_BITS] + level3[SUM_BITS +: SUM_BITS] + {{(SUM_BITS-5){1'b0}}, sign_count};
        end
    endgenerate

    reg [SUM_BITS-1:0] total_sum;
    integer n;

    always @(*) begin
        total_sum = {SUM_BITS{1'b0}};
        for (n = 0; n < LANES; n = n + 1) begin
            total_sum = total_sum + lane_sum[n*SUM_BITS +: SUM_BITS];
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= block_valid;
        end
    end

    fme_clock_gate u_gate_block_sum (
        .clk         (clk),
        .enable      (block_valid),
        .test_enable (scan_en),
        .gated_clk   (block_sum_clk)
    );

    always @(posedge block_sum_clk) begin
        block_sum <= total_sum;
        sum_first <= block_first;
        sum_last  <= block_last;
    end

    // ---- Partition sum ------------------------------------------------------

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            satd_done <= 1'b0;
        end else begin
            satd_done <= sum_valid & sum_last;
        end
    end

    fme_clock_gate u_gate_satd (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (satd_clk)
    );

    always @(posedge satd_clk) begin
        satd <= (sum_first ? 16'd0 : satd) + {{(16-SUM_BITS){1'b0}}, block_sum};
    end

endmodule
