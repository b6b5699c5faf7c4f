// ============================================================================
// fme_skid_out.v
// Output register pair behind a registered ready
// ============================================================================

module fme_skid_out #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg              skid_valid;
    reg  [WIDTH-1:0] skid_data;
    wire             main_clk;
    wire             skid_clk;

    // The port's ready reaches only the load enables of these two registers.
    // The upstream ready is a register, so a beat in flight lands in the skid.
    wire push            = in_valid & in_ready;
    wire pop             = out_valid & out_ready;
    wire main_load       = pop | ~out_valid;
    wire main_fill       = main_load & (skid_valid | push);
    wire skid_fill       = push & ~main_load;
    wire skid_valid_next = skid_valid ? ~main_load : skid_fill;

    // Valid bits and upstream ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
            in_ready   <= 1'b0;
        end else begin
            if (main_load) begin
                out_valid <= skid_valid | push;
            end
            skid_valid <= skid_valid_next;
            in_ready   <= ~skid_valid_next;
        end
    end

    // Data registers
    fme_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_fill),
        .test_enable (scan_en),
        .gated_clk   (main_clk)
    );

    fme_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_fill),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge main_clk) begin
        out_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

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
        if (rst_n && checks_armed) begin
            assert (!(push && skid_valid)) else $error("fme_skid_out: write into a full stage");
        end
    end
`endif

endmodule
