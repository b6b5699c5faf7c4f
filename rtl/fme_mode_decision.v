// ============================================================================
// fme_mode_decision.v
// Mode cost sums, mode winner and stored offsets
// ============================================================================

module fme_mode_decision (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // macroblock
    input  wire         mb_start,
    input  wire [3:0]   mask,
    input  wire         clamped,
    input  wire [143:0] mv_int,

    // partition winners
    input  wire         cmp_done,
    input  wire [3:0]   cmp_part,
    input  wire [15:0]  cmp_cost,
    input  wire [5:0]   cmp_off,

    // result
    output reg          md_done,
    output reg  [1:0]   md_mode,
    output wire [67:0]  md_cost,
    output wire [79:0]  md_quad_vec,
    output reg  [3:0]   md_mask,
    output reg          md_clamped,

    // motion compensation offsets
    input  wire [3:0]   sel_part,
    output wire [5:0]   mc_off,

    // left neighbours for the next macroblock
    output wire [19:0]  left_a0,
    output wire [19:0]  left_a1
);

    reg  [67:0] mode_sum;
    reg  [53:0] part_off;
    reg         decide;
    wire        decision_clk;

    // ---- Clock gate ---------------------------------------------------------

    wire gate_enable = mb_start | cmp_done | decide | md_done;

    fme_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    // ---- Mode cost sums -----------------------------------------------------

    // Search order ends with P16, then V1, Q3 and H1 as modes drop out.
    wire [1:0] part_mode = (cmp_part == 4'd0) ? 2'd0 :
                           (cmp_part <= 4'd2) ? 2'd1 :
                           (cmp_part <= 4'd4) ? 2'd2 : 2'd3;
    wire [3:0] last_part = mask[0] ? 4'd0 :
                           mask[2] ? 4'd4 :
                           mask[3] ? 4'd8 : 4'd2;

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_mode
            localparam [1:0] MODE = m;
            wire [16:0] sum = mode_sum[m*17 +: 17];
            always @(posedge decision_clk) begin
                if (mb_start) begin
                    mode_sum[m*17 +: 17] <= 17'd0;
                end else if (cmp_done & (part_mode == MODE)) begin
                    mode_sum[m*17 +: 17] <= sum + {1'b0, cmp_cost};
                end
            end
            assign md_cost[m*17 +: 17] = sum | {17{~mask[m]}};
        end
    endgenerate

    genvar p;

    generate
        for (p = 0; p < 9; p = p + 1) begin : g_part
            localparam [3:0] PART = p;
            always @(posedge decision_clk) begin
                if (cmp_done & (cmp_part == PART)) begin
                    part_off[p*6 +: 6] <= cmp_off;
                end
            end
        end
    endgenerate

    // ---- Decision -----------------------------------------------------------

    // Disabled modes carry 0x1FFFF, above any reachable sum, so the plain
    // minimum with the lowest mode on ties picks an enabled mode.
    wire [16:0] cost0 = md_cost[16:0];
    wire [16:0] cost1 = md_cost[33:17];
    wire [16:0] cost2 = md_cost[50:34];
    wire [16:0] cost3 = md_cost[67:51];
    wire        win0 = (cost0 <= cost1) & (cost0 <= cost2) & (cost0 <= cost3);
    wire        win1 = (cost1 < cost0) & (cost1 <= cost2) & (cost1 <= cost3);
    wire        win2 = (cost2 < cost0) & (cost2 < cost1) & (cost2 <= cost3);
    wire [1:0]  winner = win0 ? 2'd0 : (win1 ? 2'd1 : (win2 ? 2'd2 : 2'd3));

    always @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            md_mask    <= 4'b0001;
            decide     <= 1'b0;
            md_done    <= 1'b0;
            md_mode    <= 2'd0;
            md_clamped <= 1'b0;
        end else begin
            decide  <= cmp_done & (cmp_part == last_part);
            md_done <= decide;
            if (decide) begin
                md_mode    <= winner;
                md_mask    <= mask;
                md_clamped <= clamped;
            end
        end
    end

    // ---- Quadrant vectors ---------------------------------------------------

    // Both tables are padded to sixteen entries, so an unused partition id
    // reads zero.
    wire [95:0]  off_table = {42'd0, part_off};
    wire [255:0] mv_table = {112'd0, mv_int};

    genvar q;

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quadrant
            localparam [3:0] PART_H = (q < 2) ? 4'd1 : 4'd2;
            localparam [3:0] PART_V = (q % 2 == 0) ? 4'd3 : 4'd4;
            localparam [3:0] PART_Q = 5 + q;
            wire [3:0]  part = (md_mode == 2'd0) ? 4'd0 :
                               (md_mode == 2'd1) ? PART_H :
                               (md_mode == 2'd2) ? PART_V : PART_Q;
            wire [5:0]  offset = off_table[part*6 +: 6];
            wire [15:0] mv = mv_table[part*16 +: 16];
            wire [9:0]  vec_x = {mv[7:0], 2'b00} + {7'd0, offset[2:0]} - 10'd1;
            wire [9:0]  vec_y = {mv[15:8], 2'b00} + {7'd0, offset[5:3]} - 10'd1;
            assign md_quad_vec[q*20 +: 20] = {vec_y, vec_x};
        end
    endgenerate

    assign left_a0 = md_quad_vec[39:20];
    assign left_a1 = md_quad_vec[79:60];

    // ---- Motion compensation lookup -----------------------------------------

    assign mc_off = off_table[sel_part*6 +: 6];

endmodule
