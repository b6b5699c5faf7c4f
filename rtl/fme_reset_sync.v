// ============================================================================
// fme_reset_sync.v
// Reset synchronizer with test-mode bypass
// ============================================================================

module fme_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // Asserted at once, released after two clock edges
    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Pin control in test mode, through one mux cell so the clear cannot glitch
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
