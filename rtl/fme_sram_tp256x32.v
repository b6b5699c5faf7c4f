// ============================================================================
// fme_sram_tp256x32.v
// Two-port 256x32 SRAM wrapper, write A, read B
// ============================================================================

module fme_sram_tp256x32 (
    input  wire        clk,

    // write port
    input  wire        a_men,
    input  wire        a_wen,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_din,

    // read port
    input  wire        b_men,
    input  wire        b_ren,
    input  wire [7:0]  b_addr,
    output wire [31:0] b_dout
);

    localparam [31:0] ALL_ONES = 32'hFFFF_FFFF;
    localparam [31:0] ZERO     = 32'h0000_0000;

    // Port A never reads and port B never writes, so A_DOUT stays open and
    // B_DIN is tied low. The delay setting must be tied high.
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (1'b0),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (ALL_ONES),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (ZERO),
        .A_BIST_BM   (ZERO),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (ZERO),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (ALL_ONES),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (ZERO),
        .B_BIST_BM   (ZERO)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
