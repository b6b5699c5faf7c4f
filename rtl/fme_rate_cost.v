// ============================================================================
// fme_rate_cost.v
// Lambda-weighted vector difference lengths of ten candidates
// ============================================================================

module fme_rate_cost (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // partition start
    input  wire         start,
    input  wire [3:0]   part,
    input  wire [23:0]  pred_mv,
    input  wire [3:0]   pred_frac,
    input  wire [143:0] mv_int,
    input  wire [7:0]   lambda,

    // rates and the partition they belong to
    output reg  [139:0] rate,
    output reg  [3:0]   rate_part,
    output reg  [3:0]   rate_frac,
    output reg  [15:0]  rate_mv
);

    reg  [11:0] pred_x;
    reg  [11:0] pred_y;
    reg  [7:0]  weight;
    reg         issue_active;
    reg  [3:0]  issue_index;
    reg         difference_valid;
    reg  [3:0]  difference_index;
    reg  [12:0] difference_x;
    reg  [12:0] difference_y;
    reg         length_valid;
    reg  [3:0]  length_index;
    reg  [5:0]  length_sum;
    wire        cost_clk;

    // ---- Clock gate ---------------------------------------------------------

    wire gate_enable = start | issue_active | difference_valid | length_valid;

    fme_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (cost_clk)
    );

    // ---- Start latch --------------------------------------------------------

    // Padded to sixteen entries, so an unused partition id reads zero.
    wire [255:0] mv_table = {112'd0, mv_int};
    wire [15:0]  mv_selected = mv_table[part*16 +: 16];

    always @(posedge cost_clk) begin
        if (start) begin
            rate_part <= part;
            rate_frac <= pred_frac;
            rate_mv   <= mv_selected;
            pred_x    <= pred_mv[11:0];
            pred_y    <= pred_mv[23:12];
            weight    <= lambda;
        end
    end

    always @(posedge cost_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_index  <= 4'd0;
        end else if (start) begin
            issue_active <= 1'b1;
            issue_index  <= 4'd0;
        end else if (issue_active) begin
            issue_active <= (issue_index != 4'd9);
            issue_index  <= issue_index + 4'd1;
        end
    end

    // ---- Candidate offset and vector difference -----------------------------

    // Offsets in quarter pel: k = 0 to 4 around the predicted fraction,
    // k = 5 to 9 the zero offset and its diagonal neighbours.
    wire [3:0] frac_x = {2'b00, rate_frac[1:0]};
    wire [3:0] frac_y = {2'b00, rate_frac[3:2]};
    reg  [3:0] offset_x;
    reg  [3:0] offset_y;

    always @(*) begin
        case (issue_index)
            4'd0:    offset_x = frac_x;
            4'd1:    offset_x = frac_x;
            4'd2:    offset_x = frac_x;
            4'd3:    offset_x = frac_x - 4'd1;
            4'd4:    offset_x = frac_x + 4'd1;
            4'd5:    offset_x = 4'd0;
            4'd7:    offset_x = 4'd1;
            4'd9:    offset_x = 4'd1;
            default: offset_x = 4'b1111;
        endcase
        case (issue_index)
            4'd0:    offset_y = frac_y;
            4'd1:    offset_y = frac_y - 4'd1;
            4'd2:    offset_y = frac_y + 4'd1;
            4'd3:    offset_y = frac_y;
            4'd4:    offset_y = frac_y;
            4'd5:    offset_y = 4'd0;
            4'd8:    offset_y = 4'd1;
            4'd9:    offset_y = 4'd1;
            default: offset_y = 4'b1111;
        endcase
    end

    wire [12:0] refined_x = {{3{rate_mv[7]}}, rate_mv[7:0], 2'b00} + {{9{offset_x[3]}}, offset_x};
    wire [12:0] refined_y = {{3{rate_mv[15]}}, rate_mv[15:8], 2'b00} + {{9{offset_y[3]}}, offset_y};

    always @(posedge cost_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= issue_active;
        end
    end

    always @(posedge cost_clk) begin
        if (issue_active) begin
            difference_index <= issue_index;
            difference_x     <= refined_x - {pred_x[11], pred_x};
            difference_y     <= refined_y - {pred_y[11], pred_y};
        end
    end

    // ---- Exp-Golomb lengths -------------------------------------------------

    // The se(v) length is 2 x bitlength(|v|) + 1.
    function [3:0] bit_length;
        input [12:0] value;
        integer b;
        begin
            bit_length = 4'd0;
            for (b = 0; b < 13; b = b + 1) begin
                if (value[b]) begin
                    bit_length = b[3:0] + 4'd1;
                end
            end
        end
    endfunction

    wire [12:0] magnitude_x = difference_x[12] ? (13'd0 - difference_x) : difference_x;
    wire [12:0] magnitude_y = difference_y[12] ? (13'd0 - difference_y) : difference_y;
    wire [4:0]  length_pair = {1'b0, bit_length(magnitude_x)} + {1'b0, bit_length(magnitude_y)};

    always @(posedge cost_clk or negedge rst_n) begin
        if (!rst_n) begin
            length_valid <= 1'b0;
        end else begin
            length_valid <= difference_valid;
        end
    end

    always @(posedge cost_clk) begin
        if (difference_valid) begin
            length_index <= difference_index;
            length_sum   <= {length_pair, 1'b0} + 6'd2;
        end
    end

    // ---- Lambda product -----------------------------------------------------

    wire [13:0] product = weight * length_sum;

    // Each half of the rate register has a gate of its own. Its enable is the
    // length stage's valid and index half, computed a cycle ahead on the
    // unit clock, so it equals that condition in every cycle.
    reg  [1:0]  rate_enable;
    wire [1:0]  rate_clk;

    always @(posedge cost_clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_enable <= 2'b00;
        end else begin
            rate_enable <= {difference_valid & (difference_index >= 4'd5),
                            difference_valid & (difference_index < 4'd5)};
        end
    end

    fme_clock_gate u_gate_rate_low (
        .clk         (clk),
        .enable      (rate_enable[0]),
        .test_enable (scan_en),
        .gated_clk   (rate_clk[0])
    );

    fme_clock_gate u_gate_rate_high (
        .clk         (clk),
        .enable      (rate_enable[1]),
        .test_enable (scan_en),
        .gated_clk   (rate_clk[1])
    );

    genvar c;

    generate
        for (c = 0; c < 10; c = c + 1) begin : g_rate
            always @(posedge rate_clk[c / 5]) begin
                if (length_valid & (length_index == c)) begin
                    rate[c*14 +: 14] <= product;
                end
            end
        end
    endgenerate

endmodule
