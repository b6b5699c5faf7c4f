// ============================================================================
// fme_aligner.v
// Bank rotation and pixel shift of a strip row
// ============================================================================

module fme_aligner #(
    parameter COLUMNS = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    transport_valid,
    input  wire [9:0]              transport_tag,
    input  wire [1:0]              transport_rotate,
    input  wire [2:0]              transport_shift,
    input  wire [191:0]            transport_data,
    output reg                     align_valid,
    output reg  [9:0]              align_tag,
    output reg  [(COLUMNS+6)*8-1:0] align_pixels
);

    localparam WIDTH = COLUMNS + 6;

    // ------------------------------------------------------------------------
    // Bank rotation
    // ------------------------------------------------------------------------

    // Slot 0 takes the bank of the strip's first group, slots 1 and 2 the
    // two groups to its right.
    wire [63:0]  bank_0;
    wire [63:0]  bank_1;
    wire [63:0]  bank_2;
    reg  [191:0] groups;

    assign bank_0 = transport_data[63:0];
    assign bank_1 = transport_data[127:64];
    assign bank_2 = transport_data[191:128];

    always @(*) begin
        case (transport_rotate)
            2'd0:    groups = {bank_2, bank_1, bank_0};
            2'd1:    groups = {bank_0, bank_2, bank_1};
            default: groups = {bank_1, bank_0, bank_2};
        endcase
    end

    // ------------------------------------------------------------------------
    // Pixel shift
    // ------------------------------------------------------------------------

    wire [WIDTH*8-1:0] shifted;

    assign shifted = groups[8*transport_shift +: WIDTH*8];

    // ------------------------------------------------------------------------
    // Stage 5 registers
    // ------------------------------------------------------------------------

    wire align_clk;

    fme_clock_gate u_gate_align (
        .clk         (clk),
        .enable      (transport_valid),
        .test_enable (scan_en),
        .gated_clk   (align_clk)
    );

    always @(posedge align_clk) begin
        align_pixels <= shifted;
        align_tag    <= transport_tag;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_valid <= 1'b0;
        end else begin
            align_valid <= transport_valid;
        end
    end

endmodule
