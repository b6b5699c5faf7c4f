// ============================================================================
// fme_candidates.v
// Ten quarter-sample candidates by selection and averaging
// ============================================================================

module fme_candidates #(
    parameter COLUMNS = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,
    input  wire                       filter_valid,
    input  wire                       filter_out,
    input  wire                       filter_mc,
    input  wire                       sample_valid,
    input  wire [9:0]                 sample_tag,
    input  wire [(COLUMNS+1)*8-1:0]   full_upper,
    input  wire [(COLUMNS+1)*8-1:0]   full_lower,
    input  wire [(COLUMNS+1)*8-1:0]   horizontal_upper,
    input  wire [(COLUMNS+1)*8-1:0]   horizontal_lower,
    input  wire [(COLUMNS+1)*8-1:0]   vertical_upper,
    input  wire [(COLUMNS+1)*8-1:0]   vertical_lower,
    input  wire [(COLUMNS+1)*8-1:0]   centre_upper,
    input  wire [(COLUMNS+1)*8-1:0]   centre_lower,
    input  wire [3:0]                 pred_frac,
    input  wire                       pred_valid,
    input  wire [5:0]                 mc_off,
    output wire                       sel_valid,
    output wire [9:0]                 sel_tag,
    output reg                        cand_valid,
    output reg  [9:0]                 cand_tag,
    output wire [10*COLUMNS*8-1:0]    cand_pix,
    output reg                        kind_known,
    output reg  [3:0]                 kind_part,
    output wire [1:0]                 kind_fraction
);

    assign sel_valid = sample_valid;
    assign sel_tag   = sample_tag;

    // ------------------------------------------------------------------------
    // Sample pair of a quarter position
    // ------------------------------------------------------------------------

    // Offset codes run from 0 to 5 for o = -1 to 4. Samples are indexed
    // 4 x u + v on half-sample steps, u from column - 1/2 to column + 1 and
    // v from row - 1/2 to row + 1. The result is the one-hot select of the
    // first sample in bits 15:0 and of the second in bits 31:16.
    function [31:0] pair_select;
        input [2:0] x_code;
        input [2:0] y_code;
        reg   [1:0] x_low;
        reg   [1:0] y_low;
        reg   [1:0] first_x;
        reg   [1:0] first_y;
        reg   [1:0] second_x;
        reg   [1:0] second_y;
        begin
            x_low = x_code[2:1];
            y_low = y_code[2:1];
            if (x_code[0] & y_code[0]) begin
                first_x  = x_low + 2'd1;
                first_y  = y_low + 2'd1;
                second_x = x_low + 2'd1;
                second_y = y_low + 2'd1;
            end else if (y_code[0]) begin
                first_x  = x_low;
                first_y  = y_low + 2'd1;
                second_x = x_low + 2'd1;
                second_y = y_low + 2'd1;
            end else if (x_code[0]) begin
                first_x  = x_low + 2'd1;
                first_y  = y_low;
                second_x = x_low + 2'd1;
                second_y = y_low + 2'd1;
            end else begin
                // Diagonal quarter positions average the two half samples
                // that each lie on one full-sample line.
                first_x  = x_low[0] ? x_low + 2'd1 : x_low;
                first_y  = y_low[0] ? y_low : y_low + 2'd1;
                second_x = x_low[0] ? x_low : x_low + 2'd1;
                second_y = y_low[0] ? y_low + 2'd1 : y_low;
            end
            pair_select = {16'd1 << {second_x, second_y}, 16'd1 << {first_x, first_y}};
        end
    endfunction

    // Rounded mean (a + b + 1) >> 1 without the ninth sum bit
    function [7:0] average;
        input [7:0] first;
        input [7:0] second;
        begin
            average = {1'b0, first[7:1]} + {1'b0, second[7:1]} + {7'd0, first[0] | second[0]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Offsets
    // ------------------------------------------------------------------------

    reg  [3:0] fraction_held;
    reg  [5:0] motion_held;
    wire [3:0] fraction;
    wire [1:0] x_fraction;
    wire [1:0] y_fraction;
    wire [2:0] x_predicted;
    wire [2:0] y_predicted;
    wire [5:0] predicted_offset;

    // Offsets are coded as o + 1 for each axis, as on mc_off
    assign fraction         = (sample_tag[3] & ~sample_tag[8]) ? pred_frac : fraction_held;
    assign x_fraction       = fraction[1:0];
    assign y_fraction       = fraction[3:2];
    assign x_predicted      = {1'b0, x_fraction} + 3'd1;
    assign y_predicted      = {1'b0, y_fraction} + 3'd1;
    assign predicted_offset = sample_tag[8] ? motion_held : {y_predicted, x_predicted};
    assign kind_fraction    = motion_held[1:0] + 2'd3;

    // The winner's offset is taken on the lead-in rows of each motion
    // compensation strip rather than at its first output row, so that the
    // lookup behind mc_off stays off the candidate path. The stored offsets
    // do not change during motion compensation.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            motion_held <= 6'd0;
            kind_known  <= 1'b0;
            kind_part   <= 4'd0;
        end else if (sample_valid) begin
            if (sample_tag[8] & ~sample_tag[9]) begin
                motion_held <= mc_off;
                kind_known  <= 1'b1;
                kind_part   <= sample_tag[7:4];
            end else if (~sample_tag[8]) begin
                kind_known  <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gating enables
    // ------------------------------------------------------------------------

    // Candidate 0 runs on every output row. Candidates 1 to 9 run on search
    // output rows only, since motion compensation uses candidate 0 alone.
    reg predicted_enable;
    reg search_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            predicted_enable <= 1'b0;
            search_enable    <= 1'b0;
            cand_valid       <= 1'b0;
        end else begin
            predicted_enable <= filter_valid & filter_out;
            search_enable    <= filter_valid & filter_out & ~filter_mc;
            cand_valid       <= sample_valid & sample_tag[9];
        end
    end

    // ------------------------------------------------------------------------
    // Sample selects
    // ------------------------------------------------------------------------

    // Selects are held at zero while a group is off, which isolates its
    // multiplexers and adders from the sample registers.
    wire [31:0] select [0:4];

    assign select[0] = pair_select(predicted_offset[2:0], predicted_offset[5:3]) & {32{predicted_enable}};
    assign select[1] = pair_select(x_predicted, {1'b0, y_fraction})             & {32{search_enable}};
    assign select[2] = pair_select(x_predicted, {1'b0, y_fraction} + 3'd2)      & {32{search_enable}};
    assign select[3] = pair_select({1'b0, x_fraction}, y_predicted)             & {32{search_enable}};
    assign select[4] = pair_select({1'b0, x_fraction} + 3'd2, y_predicted)      & {32{search_enable}};

    // ------------------------------------------------------------------------
    // Candidate pixels
    // ------------------------------------------------------------------------

    wire                      predicted_clk;
    wire                      search_clk;
    wire [COLUMNS*8-1:0]      predicted_pixels;
    wire [9*COLUMNS*8-1:0]    search_pixels;
    reg  [COLUMNS*8-1:0]      predicted_register;
    reg  [9*COLUMNS*8-1:0]    search_register;
    reg  [3:0]                fraction_next;

    // Fixed diagonal candidates read the upper horizontal and both vertical
    // rows, held at zero outside search output rows.
    wire [(COLUMNS+1)*8-1:0]  held_horizontal;
    wire [COLUMNS*8-1:0]      held_vertical_upper;
    wire [COLUMNS*8-1:0]      held_vertical_lower;

    assign held_horizontal     = horizontal_upper & {((COLUMNS+1)*8){search_enable}};
    assign held_vertical_upper = vertical_upper[COLUMNS*8-1:0] & {(COLUMNS*8){search_enable}};
    assign held_vertical_lower = vertical_lower[COLUMNS*8-1:0] & {(COLUMNS*8){search_enable}};

    genvar pixel;
    genvar candidate;
    generate
        for (pixel = 0; pixel < COLUMNS; pixel = pixel + 1) begin : g_pixel
            wire [127:0] grid;
            wire [7:0]   left_half;
            wire [7:0]   right_half;
            wire [7:0]   left_vertical_upper;
            wire [7:0]   left_vertical_lower;

            // Index 4 x u + v as used by pair_select
            assign grid[8*0  +: 8] = centre_upper[8*pixel +: 8];
            assign grid[8*1  +: 8] = horizontal_upper[8*pixel +: 8];
            assign grid[8*2  +: 8] = centre_lower[8*pixel +: 8];
            assign grid[8*3  +: 8] = horizontal_lower[8*pixel +: 8];
            assign grid[8*4  +: 8] = vertical_upper[8*pixel +: 8];
            assign grid[8*5  +: 8] = full_upper[8*pixel +: 8];
            assign grid[8*6  +: 8] = vertical_lower[8*pixel +: 8];
            assign grid[8*7  +: 8] = full_lower[8*pixel +: 8];
            assign grid[8*8  +: 8] = centre_upper[8*(pixel+1) +: 8];
            assign grid[8*9  +: 8] = horizontal_upper[8*(pixel+1) +: 8];
            assign grid[8*10 +: 8] = centre_lower[8*(pixel+1) +: 8];
            assign grid[8*11 +: 8] = horizontal_lower[8*(pixel+1) +: 8];
            assign grid[8*12 +: 8] = vertical_upper[8*(pixel+1) +: 8];
            assign grid[8*13 +: 8] = full_upper[8*(pixel+1) +: 8];
            assign grid[8*14 +: 8] = vertical_lower[8*(pixel+1) +: 8];
            assign grid[8*15 +: 8] = full_lower[8*(pixel+1) +: 8];

            // Selected candidates 0 to 4
            for (candidate = 0; candidate < 5; candidate = candidate + 1) begin : g_selected
                reg [7:0] first_sample;
                reg [7:0] second_sample;
                integer index;

                always @(*) begin
                    first_sample  = 8'd0;
                    second_sample = 8'd0;
                    for (index = 0; index < 16; index = index + 1) begin
                        first_sample  = first_sample | (grid[8*index +: 8] & {8{select[candidate][index]}});
                        second_sample = second_sample | (grid[8*index +: 8] & {8{select[candidate][16+index]}});
                    end
                end

                if (candidate == 0) begin : g_predicted
                    assign predicted_pixels[8*pixel +: 8] = average(first_sample, second_sample);
                end else begin : g_search
                    assign search_pixels[8*((candidate-1)*COLUMNS+pixel) +: 8] = average(first_sample, second_sample);
                end
            end

            // Fixed candidates 5 to 9
            assign left_half           = held_horizontal[8*pixel +: 8];
            assign right_half          = held_horizontal[8*(pixel+1) +: 8];
            assign left_vertical_upper = held_vertical_upper[8*pixel +: 8];
            assign left_vertical_lower = held_vertical_lower[8*pixel +: 8];

            assign search_pixels[8*(4*COLUMNS+pixel) +: 8] = full_upper[8*pixel +: 8];
            assign search_pixels[8*(5*COLUMNS+pixel) +: 8] = average(left_half, left_vertical_upper);
            assign search_pixels[8*(6*COLUMNS+pixel) +: 8] = average(right_half, left_vertical_upper);
            assign search_pixels[8*(7*COLUMNS+pixel) +: 8] = average(left_half, left_vertical_lower);
            assign search_pixels[8*(8*COLUMNS+pixel) +: 8] = average(right_half, left_vertical_lower);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage 8 registers
    // ------------------------------------------------------------------------

    fme_clock_gate u_gate_predicted (
        .clk         (clk),
        .enable      (predicted_enable),
        .test_enable (scan_en),
        .gated_clk   (predicted_clk)
    );

    fme_clock_gate u_gate_search (
        .clk         (clk),
        .enable      (search_enable),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always @(*) begin
        fraction_next = fraction_held;
        if (sample_tag[3]) begin
            fraction_next = pred_frac;
        end
    end

    always @(posedge predicted_clk) begin
        predicted_register <= predicted_pixels;
        cand_tag           <= sample_tag;
    end

    always @(posedge search_clk) begin
        search_register <= search_pixels;
        fraction_held   <= fraction_next;
    end

    assign cand_pix = {search_register, predicted_register};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

`ifndef SYNTHESIS
    // The checks hold once a falling reset has cleared the registers. Before
    // that the state is undefined, as in a chip simulation that runs the clock
    // ahead of the first reset. A reset that is low from the start without an
    // edge does not arm them, since registers on gated clocks keep their
    // random state until the reset falls.
    reg checks_armed;
    initial checks_armed = 1'b0;
    always @(negedge rst_n) begin
        checks_armed <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (rst_n && checks_armed && sample_valid && sample_tag[3] && !sample_tag[8] && !pred_valid) begin
            $error("predicted vector not valid at the first output row of partition %0d", sample_tag[7:4]);
        end
    end
`endif

endmodule
