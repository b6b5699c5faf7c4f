// ============================================================================
// fme_interpolator.v
// Six-tap half-sample filters with row delay lines
// ============================================================================

module fme_interpolator #(
    parameter COLUMNS = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      early_valid,
    input  wire                      early_mc,
    input  wire [3:0]                early_part,
    input  wire                      align_valid,
    input  wire [9:0]                align_tag,
    input  wire [(COLUMNS+6)*8-1:0]  align_pixels,
    input  wire                      kind_known,
    input  wire [3:0]                kind_part,
    input  wire [1:0]                kind_fraction,
    output reg                       filter_valid,
    output reg  [9:0]                filter_tag,
    output reg                       sample_valid,
    output reg  [9:0]                sample_tag,
    output wire [(COLUMNS+1)*8-1:0]  full_upper,
    output wire [(COLUMNS+1)*8-1:0]  full_lower,
    output wire [(COLUMNS+1)*8-1:0]  horizontal_upper,
    output wire [(COLUMNS+1)*8-1:0]  horizontal_lower,
    output wire [(COLUMNS+1)*8-1:0]  vertical_upper,
    output wire [(COLUMNS+1)*8-1:0]  vertical_lower,
    output wire [(COLUMNS+1)*8-1:0]  centre_upper,
    output wire [(COLUMNS+1)*8-1:0]  centre_lower
);

    localparam WIDTH = COLUMNS + 6;

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------

    // Taps 1, -5, 20, 20, -5, 1 on pixels, 15-bit two's complement result
    function [14:0] pixel_taps;
        input [7:0] p0;
        input [7:0] p1;
        input [7:0] p2;
        input [7:0] p3;
        input [7:0] p4;
        input [7:0] p5;
        reg   [8:0] outer;
        reg   [8:0] middle;
        reg   [8:0] inner;
        begin
            outer      = {1'b0, p0} + {1'b0, p5};
            middle     = {1'b0, p1} + {1'b0, p4};
            inner      = {1'b0, p2} + {1'b0, p3};
            pixel_taps = {6'd0, outer} + {2'd0, inner, 4'd0} + {4'd0, inner, 2'd0}
                       - {4'd0, middle, 2'd0} - {6'd0, middle};
        end
    endfunction

    // Taps 1, -5, 20, 20, -5 on unrounded half samples, 20-bit result
    function [19:0] partial_taps;
        input [14:0] q0;
        input [14:0] q1;
        input [14:0] q2;
        input [14:0] q3;
        input [14:0] q4;
        reg   [19:0] middle;
        reg   [15:0] inner;
        begin
            middle       = {{5{q1[14]}}, q1} + {{5{q4[14]}}, q4};
            inner        = {q2[14], q2} + {q3[14], q3};
            partial_taps = {{5{q0[14]}}, q0} + {inner, 4'd0} + {{2{inner[15]}}, inner, 2'd0}
                         - {middle[17:0], 2'd0} - middle;
        end
    endfunction

    // Clip1 of a 10-bit two's complement value
    function [7:0] clip;
        input [9:0] value;
        begin
            if (value[9]) begin
                clip = 8'd0;
            end else if (value[8]) begin
                clip = 8'd255;
            end else begin
                clip = value[7:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Gating enables
    // ------------------------------------------------------------------------

    // In motion compensation the columns stay off for the rows of a partition
    // whose winning offset needs none of their samples: the horizontal and
    // centre columns when the x fraction is 0, the pixel and vertical columns
    // when it is 2. The offset is known once the strip's first lead-in row
    // reaches candidate select, and the rows ahead of it run as usual.
    wire skip_early_half;
    wire skip_early_integer;
    wire skip_align_half;
    wire skip_align_integer;
    reg  horizontal_enable;
    reg  pixel_enable;
    reg  centre_enable;
    reg  vertical_enable;

    assign skip_early_half    = early_mc & kind_known & (early_part == kind_part) & (kind_fraction == 2'd0);
    assign skip_early_integer = early_mc & kind_known & (early_part == kind_part) & (kind_fraction == 2'd2);
    assign skip_align_half    = align_tag[8] & kind_known & (align_tag[7:4] == kind_part) & (kind_fraction == 2'd0);
    assign skip_align_integer = align_tag[8] & kind_known & (align_tag[7:4] == kind_part) & (kind_fraction == 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizontal_enable <= 1'b0;
            pixel_enable      <= 1'b0;
            centre_enable     <= 1'b0;
            vertical_enable   <= 1'b0;
            filter_valid      <= 1'b0;
            sample_valid      <= 1'b0;
        end else begin
            horizontal_enable <= early_valid & ~skip_early_half;
            pixel_enable      <= early_valid & ~skip_early_integer;
            centre_enable     <= align_valid & ~skip_align_half;
            vertical_enable   <= align_valid & ~skip_align_integer;
            filter_valid      <= align_valid;
            sample_valid      <= filter_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------------

    wire filter_clk;
    wire sample_clk;

    fme_clock_gate u_gate_filter_tag (
        .clk         (clk),
        .enable      (align_valid),
        .test_enable (scan_en),
        .gated_clk   (filter_clk)
    );

    fme_clock_gate u_gate_sample_tag (
        .clk         (clk),
        .enable      (filter_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge filter_clk) begin
        filter_tag <= align_tag;
    end

    always @(posedge sample_clk) begin
        sample_tag <= filter_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 6: pixels of the integer columns
    // ------------------------------------------------------------------------

    wire                     pixel_clk;
    reg  [(COLUMNS+1)*8-1:0] pixel_now;

    fme_clock_gate u_gate_pixel (
        .clk         (clk),
        .enable      (pixel_enable),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always @(posedge pixel_clk) begin
        pixel_now <= align_pixels[3*8 +: (COLUMNS+1)*8];
    end

    // ------------------------------------------------------------------------
    // Filter columns
    // ------------------------------------------------------------------------

    // Inputs are held at zero while the horizontal columns are off, so the
    // filters do not follow the aligner in motion compensation.
    wire [WIDTH*8-1:0] held_pixels;

    assign held_pixels = align_pixels & {(WIDTH*8){horizontal_enable}};

    genvar column;
    generate
        for (column = 0; column <= COLUMNS; column = column + 1) begin : g_column
            // Horizontal filter at column - 1/2 and its delay line
            wire        horizontal_clk;
            reg  [14:0] line_0;
            reg  [14:0] line_1;
            reg  [14:0] line_2;
            reg  [14:0] line_3;
            reg  [14:0] line_4;
            reg  [19:0] partial;

            fme_clock_gate u_gate_horizontal (
                .clk         (clk),
                .enable      (horizontal_enable),
                .test_enable (scan_en),
                .gated_clk   (horizontal_clk)
            );

            // The five older rows are summed a cycle early, so that only the
            // newest row is added in the centre filter.
            always @(posedge horizontal_clk) begin
                line_0  <= pixel_taps(held_pixels[8*column      +: 8],
                                      held_pixels[8*(column+1) +: 8],
                                      held_pixels[8*(column+2) +: 8],
                                      held_pixels[8*(column+3) +: 8],
                                      held_pixels[8*(column+4) +: 8],
                                      held_pixels[8*(column+5) +: 8]);
                line_1  <= line_0;
                line_2  <= line_1;
                line_3  <= line_2;
                line_4  <= line_3;
                partial <= partial_taps(line_4, line_3, line_2, line_1, line_0);
            end

            // Centre filter at column - 1/2
            wire        centre_clk;
            wire [19:0] centre_sum;
            wire [14:0] horizontal_sum;
            reg  [7:0]  centre_now;
            reg  [7:0]  centre_last;
            reg  [7:0]  horizontal_now;
            reg  [7:0]  horizontal_last;

            assign centre_sum     = partial + {{5{line_0[14]}}, line_0} + 20'd512;
            assign horizontal_sum = line_2 + 15'd16;

            fme_clock_gate u_gate_centre (
                .clk         (clk),
                .enable      (centre_enable),
                .test_enable (scan_en),
                .gated_clk   (centre_clk)
            );

            always @(posedge centre_clk) begin
                centre_now      <= clip(centre_sum[19:10]);
                centre_last     <= centre_now;
                horizontal_now  <= clip(horizontal_sum[14:5]);
                horizontal_last <= horizontal_now;
            end

            // Vertical filter at the integer column
            wire        vertical_clk;
            wire [14:0] vertical_sum;
            reg  [7:0]  above_1;
            reg  [7:0]  above_2;
            reg  [7:0]  above_3;
            reg  [7:0]  above_4;
            reg  [7:0]  above_5;
            reg  [7:0]  vertical_now;
            reg  [7:0]  vertical_last;

            assign vertical_sum = pixel_taps(above_5, above_4, above_3, above_2, above_1,
                                             pixel_now[8*column +: 8]) + 15'd16;

            fme_clock_gate u_gate_vertical (
                .clk         (clk),
                .enable      (vertical_enable),
                .test_enable (scan_en),
                .gated_clk   (vertical_clk)
            );

            always @(posedge vertical_clk) begin
                above_1       <= pixel_now[8*column +: 8];
                above_2       <= above_1;
                above_3       <= above_2;
                above_4       <= above_3;
                above_5       <= above_4;
                vertical_now  <= clip(vertical_sum[14:5]);
                vertical_last <= vertical_now;
            end

            // After the shift the delay line holds the two full rows of the
            // output row, so they need no registers of their own.
            assign full_upper[8*column +: 8]       = above_4;
            assign full_lower[8*column +: 8]       = above_3;
            assign horizontal_upper[8*column +: 8] = horizontal_last;
            assign horizontal_lower[8*column +: 8] = horizontal_now;
            assign vertical_upper[8*column +: 8]   = vertical_last;
            assign vertical_lower[8*column +: 8]   = vertical_now;
            assign centre_upper[8*column +: 8]     = centre_last;
            assign centre_lower[8*column +: 8]     = centre_now;
        end
    endgenerate

endmodule
