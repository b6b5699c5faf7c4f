// ============================================================================
// fme_window_reader.v
// Window bank reads, capture and copy select
// ============================================================================

module fme_window_reader #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         iss_valid,
    input  wire         iss_copy,
    input  wire [5:0]   iss_row,
    input  wire [6:0]   iss_col,
    input  wire [9:0]   iss_tag,
    output reg  [5:0]   rd_men,
    output wire [23:0]  rd_addr,
    input  wire [383:0] sram_dout,
    output reg          transport_valid,
    output wire [9:0]   transport_tag,
    output wire [1:0]   transport_rotate,
    output wire [2:0]   transport_shift,
    output wire [191:0] transport_data
);

    // ------------------------------------------------------------------------
    // Bank addresses
    // ------------------------------------------------------------------------

    wire [5:0] row;
    wire [6:0] column;
    wire [3:0] group;
    wire [2:0] shift;
    reg  [1:0] rotate;
    reg  [1:0] quotient;
    wire       third_needed;
    reg  [2:0] bank_needed;

    assign row          = iss_row & {6{iss_valid}};
    assign column       = iss_col & {7{iss_valid}};
    assign group        = column[6:3];
    assign shift        = column[2:0];
    assign third_needed = ({1'b0, shift} + COLUMNS + 5) >= 16;

    // Group g lies in bank g mod 3 at word 4 x row + g div 3
    always @(*) begin
        case (group)
            4'd0:    {quotient, rotate} = {2'd0, 2'd0};
            4'd1:    {quotient, rotate} = {2'd0, 2'd1};
            4'd2:    {quotient, rotate} = {2'd0, 2'd2};
            4'd3:    {quotient, rotate} = {2'd1, 2'd0};
            4'd4:    {quotient, rotate} = {2'd1, 2'd1};
            4'd5:    {quotient, rotate} = {2'd1, 2'd2};
            4'd6:    {quotient, rotate} = {2'd2, 2'd0};
            4'd7:    {quotient, rotate} = {2'd2, 2'd1};
            4'd8:    {quotient, rotate} = {2'd2, 2'd2};
            4'd9:    {quotient, rotate} = {2'd3, 2'd0};
            4'd10:   {quotient, rotate} = {2'd3, 2'd1};
            default: {quotient, rotate} = {2'd3, 2'd2};
        endcase
    end

    // The third group is read only when the strip row reaches into it
    always @(*) begin
        case (rotate)
            2'd0:    bank_needed = {third_needed, 2'b11};
            2'd1:    bank_needed = {2'b11, third_needed};
            default: bank_needed = {1'b1, third_needed, 1'b1};
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 1: address registers
    // ------------------------------------------------------------------------

    wire       address_clk;
    reg  [7:0] address_0;
    reg  [7:0] address_1;
    reg  [7:0] address_2;
    reg        copy_1;
    reg  [1:0] rotate_1;
    reg  [2:0] shift_1;
    reg  [9:0] tag_1;
    reg        valid_1;

    fme_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (iss_valid),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        address_0 <= {row, quotient} + {7'd0, (rotate > 2'd0)};
        address_1 <= {row, quotient} + {7'd0, (rotate > 2'd1)};
        address_2 <= {row, quotient};
        copy_1    <= iss_copy;
        rotate_1  <= rotate;
        shift_1   <= shift;
        tag_1     <= iss_tag;
    end

    assign rd_addr = {address_2, address_1, address_0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_men  <= 6'd0;
            valid_1 <= 1'b0;
        end else begin
            rd_men  <= {bank_needed & {3{iss_valid & iss_copy}}, bank_needed & {3{iss_valid & ~iss_copy}}};
            valid_1 <= iss_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: read access
    // ------------------------------------------------------------------------

    wire       access_clk;
    reg        copy_2;
    reg  [1:0] rotate_2;
    reg  [2:0] shift_2;
    reg  [9:0] tag_2;
    reg        valid_2;
    reg  [5:0] capture_enable;

    fme_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (valid_1),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        copy_2   <= copy_1;
        rotate_2 <= rotate_1;
        shift_2  <= shift_1;
        tag_2    <= tag_1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2        <= 1'b0;
            capture_enable <= 6'd0;
        end else begin
            valid_2        <= valid_1;
            capture_enable <= rd_men;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: capture registers
    // ------------------------------------------------------------------------

    wire         control_clk;
    wire [383:0] capture;
    reg          copy_3;
    reg  [1:0]   rotate_3;
    reg  [2:0]   shift_3;
    reg  [9:0]   tag_3;
    reg          valid_3;

    // Each macro output goes straight into its own capture register, with no
    // logic between, because the read access leaves little of the cycle. A
    // capture register takes data only after a read of its own macro.
    genvar macro;
    generate
        for (macro = 0; macro < 6; macro = macro + 1) begin : g_capture
            wire        capture_clk;
            reg  [63:0] data;

            fme_clock_gate u_gate (
                .clk         (clk),
                .enable      (capture_enable[macro]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk) begin
                data <= sram_dout[64*macro +: 64];
            end

            assign capture[64*macro +: 64] = data;
        end
    endgenerate

    fme_clock_gate u_gate_control (
        .clk         (clk),
        .enable      (valid_2),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk) begin
        copy_3   <= copy_2;
        rotate_3 <= rotate_2;
        shift_3  <= shift_2;
        tag_3    <= tag_2;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: copy select and transport
    // ------------------------------------------------------------------------

    wire         transport_clk;
    reg  [191:0] bank_data;
    reg  [1:0]   rotate_4;
    reg  [2:0]   shift_4;
    reg  [9:0]   tag_4;

    fme_clock_gate u_gate_transport (
        .clk         (clk),
        .enable      (valid_3),
        .test_enable (scan_en),
        .gated_clk   (transport_clk)
    );

    always @(posedge transport_clk) begin
        bank_data <= copy_3 ? capture[383:192] : capture[191:0];
        rotate_4  <= rotate_3;
        shift_4   <= shift_3;
        tag_4     <= tag_3;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
        end else begin
            transport_valid <= valid_3;
        end
    end

    assign transport_data   = bank_data;
    assign transport_rotate = rotate_4;
    assign transport_shift  = shift_4;
    assign transport_tag    = tag_4;

endmodule
