// ============================================================================
// fme_predictor.v
// Median and directional motion vector prediction
// ============================================================================

module fme_predictor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // macroblock and descriptor neighbours
    input  wire         mb_start,
    input  wire [3:0]   avail,
    input  wire [23:0]  nb_b0,
    input  wire [23:0]  nb_b1,
    input  wire [23:0]  nb_c,
    input  wire [23:0]  nb_d,

    // partition now issuing
    input  wire [3:0]   pred_part,

    // refined vectors from compare
    input  wire         cmp_done,
    input  wire [3:0]   cmp_part,
    input  wire [19:0]  cmp_vec,

    // left neighbours from mode decision
    input  wire         left_write,
    input  wire [19:0]  left_a0,
    input  wire [19:0]  left_a1,

    // prediction
    output reg  [23:0]  pred_mv,
    output wire [3:0]   pred_frac,
    output reg          pred_valid
);

    localparam [3:0] PART_H0  = 4'd1;
    localparam [3:0] PART_H1  = 4'd2;
    localparam [3:0] PART_V0  = 4'd3;
    localparam [3:0] PART_V1  = 4'd4;
    localparam [3:0] PART_Q0  = 4'd5;
    localparam [3:0] PART_Q1  = 4'd6;
    localparam [3:0] PART_Q2  = 4'd7;
    localparam [3:0] PART_Q3  = 4'd8;

    localparam [1:0] DIRECT_NONE = 2'd0;
    localparam [1:0] DIRECT_A    = 2'd1;
    localparam [1:0] DIRECT_B    = 2'd2;
    localparam [1:0] DIRECT_C    = 2'd3;

    reg  [1:0]  tail;
    reg  [3:0]  seen_part;
    reg  [19:0] left_top;
    reg  [19:0] left_bottom;
    reg  [19:0] vec_h0;
    reg  [19:0] vec_v0;
    reg  [19:0] vec_q0;
    reg  [19:0] vec_q1;
    reg  [19:0] vec_q2;
    reg  [4:0]  written;
    reg  [23:0] pick_a;
    reg  [23:0] pick_b;
    reg  [23:0] pick_c;
    reg  [2:0]  pick_avail;
    reg  [1:0]  pick_direct;
    reg         pick_ready;
    wire        predictor_clk;

    // ---- Clock gate ---------------------------------------------------------

    // Any change of the inputs keeps the clock on for three more cycles, which
    // carries it through both stages even when the descriptor settles a cycle
    // after mb_start.
    wire input_change = mb_start | cmp_done | left_write | (pred_part != seen_part);
    wire gate_enable = input_change | (tail != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 2'd0;
        end else if (input_change) begin
            tail <= 2'd3;
        end else if (tail != 2'd0) begin
            tail <= tail - 2'd1;
        end
    end

    fme_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (predictor_clk)
    );

    // ---- Neighbour table ----------------------------------------------------

    always @(posedge predictor_clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_part   <= 4'd0;
            written     <= 5'd0;
            left_top    <= 20'd0;
            left_bottom <= 20'd0;
        end else begin
            seen_part <= pred_part;
            if (mb_start) begin
                written <= 5'd0;
            end else if (cmp_done) begin
                written[0] <= written[0] | (cmp_part == PART_H0);
                written[1] <= written[1] | (cmp_part == PART_V0);
                written[2] <= written[2] | (cmp_part == PART_Q0);
                written[3] <= written[3] | (cmp_part == PART_Q1);
                written[4] <= written[4] | (cmp_part == PART_Q2);
            end
            if (left_write) begin
                left_top    <= left_a0;
                left_bottom <= left_a1;
            end
        end
    end

    always @(posedge predictor_clk) begin
        if (cmp_done & (cmp_part == PART_H0)) begin
            vec_h0 <= cmp_vec;
        end
        if (cmp_done & (cmp_part == PART_V0)) begin
            vec_v0 <= cmp_vec;
        end
        if (cmp_done & (cmp_part == PART_Q0)) begin
            vec_q0 <= cmp_vec;
        end
        if (cmp_done & (cmp_part == PART_Q1)) begin
            vec_q1 <= cmp_vec;
        end
        if (cmp_done & (cmp_part == PART_Q2)) begin
            vec_q2 <= cmp_vec;
        end
    end

    // ---- Neighbour select ---------------------------------------------------

    function [23:0] widen;
        input [19:0] vector;
        begin
            widen = {{2{vector[19]}}, vector[19:10], {2{vector[9]}}, vector[9:0]};
        end
    endfunction

    reg [23:0] near_a;
    reg [23:0] near_b;
    reg [23:0] near_c;
    reg [23:0] near_d;
    reg [3:0]  near_avail;
    reg [1:0]  near_direct;
    reg        near_ready;

    always @(*) begin
        near_a      = widen(left_top);
        near_b      = nb_b0;
        near_c      = nb_c;
        near_d      = nb_d;
        near_avail  = avail;
        near_direct = DIRECT_NONE;
        near_ready  = 1'b1;
        case (pred_part)
            PART_H0: begin
                near_direct = DIRECT_B;
            end
            PART_H1: begin
                near_a      = widen(left_bottom);
                near_b      = widen(vec_h0);
                near_d      = widen(left_top);
                near_avail  = {avail[0], 1'b0, 1'b1, avail[0]};
                near_direct = DIRECT_A;
                near_ready  = written[0];
            end
            PART_V0: begin
                near_c      = nb_b1;
                near_avail  = {avail[3], avail[1], avail[1], avail[0]};
                near_direct = DIRECT_A;
            end
            PART_V1: begin
                near_a      = widen(vec_v0);
                near_b      = nb_b1;
                near_d      = nb_b0;
                near_avail  = {avail[1], avail[2], avail[1], 1'b1};
                near_direct = DIRECT_C;
                near_ready  = written[1];
            end
            PART_Q0: begin
                near_c      = nb_b1;
                near_avail  = {avail[3], avail[1], avail[1], avail[0]};
            end
            PART_Q1: begin
                near_a      = widen(vec_q0);
                near_b      = nb_b1;
                near_d      = nb_b0;
                near_avail  = {avail[1], avail[2], avail[1], 1'b1};
                near_ready  = written[2];
            end
            PART_Q2: begin
                near_a      = widen(left_bottom);
                near_b      = widen(vec_q0);
                near_c      = widen(vec_q1);
                near_d      = widen(left_top);
                near_avail  = {avail[0], 1'b1, 1'b1, avail[0]};
                near_ready  = written[2] & written[3];
            end
            PART_Q3: begin
                near_a      = widen(vec_q2);
                near_b      = widen(vec_q1);
                near_d      = widen(vec_q0);
                near_avail  = 4'b1011;
                near_ready  = written[2] & written[3] & written[4];
            end
            default: begin
                near_direct = DIRECT_NONE;
            end
        endcase
    end

    // An unavailable C takes D, and an unavailable neighbour counts as (0,0).
    wire [23:0] choose_c = near_avail[2] ? near_c : near_d;
    wire        avail_c = near_avail[2] | near_avail[3];

    always @(posedge predictor_clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_a      <= 24'd0;
            pick_b      <= 24'd0;
            pick_c      <= 24'd0;
            pick_avail  <= 3'd0;
            pick_direct <= DIRECT_NONE;
            pick_ready  <= 1'b0;
        end else begin
            pick_a      <= near_a & {24{near_avail[0]}};
            pick_b      <= near_b & {24{near_avail[1]}};
            pick_c      <= choose_c & {24{avail_c}};
            pick_avail  <= {avail_c, near_avail[1], near_avail[0]};
            pick_direct <= near_direct;
            pick_ready  <= near_ready;
        end
    end

    // ---- Median and directional choice --------------------------------------

    function [11:0] median;
        input [11:0] a;
        input [11:0] b;
        input [11:0] c;
        reg   [11:0] low;
        reg   [11:0] high;
        begin
            low  = ($signed(a) < $signed(b)) ? a : b;
            high = ($signed(a) < $signed(b)) ? b : a;
            if ($signed(c) < $signed(low)) begin
                median = low;
            end else if ($signed(high) < $signed(c)) begin
                median = high;
            end else begin
                median = c;
            end
        end
    endfunction

    wire [23:0] middle = {median(pick_a[23:12], pick_b[23:12], pick_c[23:12]), median(pick_a[11:0], pick_b[11:0], pick_c[11:0])};
    wire        direct_a = (pick_direct == DIRECT_A) & pick_avail[0];
    wire        direct_b = (pick_direct == DIRECT_B) & pick_avail[1];
    wire        direct_c = (pick_direct == DIRECT_C) & pick_avail[2];
    wire        single = (pick_avail == 3'b001) | (pick_avail == 3'b010) | (pick_avail == 3'b100);

    // With one neighbour available the others are zero, so their OR is it.
    reg [23:0] choice;

    always @(*) begin
        if (direct_a) begin
            choice = pick_a;
        end else if (direct_b) begin
            choice = pick_b;
        end else if (direct_c) begin
            choice = pick_c;
        end else if (single) begin
            choice = pick_a | pick_b | pick_c;
        end else begin
            choice = middle;
        end
    end

    always @(posedge predictor_clk or negedge rst_n) begin
        if (!rst_n) begin
            pred_mv    <= 24'd0;
            pred_valid <= 1'b0;
        end else begin
            pred_mv    <= choice;
            pred_valid <= pick_ready;
        end
    end

    assign pred_frac = {pred_mv[13:12], pred_mv[1:0]};

endmodule
