// ============================================================================
// fme_config_ring.v
// Configuration ring register and the core's copy
// ============================================================================

module fme_config_ring (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_din,
    input  wire       ring_shift,
    input  wire       ring_update,
    output wire       ring_dout,

    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       take,
    input  wire [5:0] qp,
    output reg  [7:0] lambda,
    output reg  [3:0] mask
);

    localparam RING_BITS = 420;

    // Lambda by QP, 51 down to 0
    localparam [415:0] LAMBDA_RESET = {
        8'd83, 8'd74, 8'd66, 8'd59, 8'd53, 8'd47, 8'd42, 8'd37, 8'd33, 8'd30,
        8'd26, 8'd23, 8'd21, 8'd19, 8'd17, 8'd15, 8'd13, 8'd12, 8'd10, 8'd9,
        8'd8,  8'd7,  8'd7,  8'd6,  8'd5,  8'd5,  8'd4,  8'd4,  8'd3,  8'd3,
        8'd3,  8'd2,  8'd2,  8'd2,  8'd2,  8'd1,  8'd1,  8'd1,  8'd1,  8'd1,
        8'd1,  8'd1,  8'd1,  8'd1,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,  8'd0,
        8'd0,  8'd0
    };

    localparam [RING_BITS-1:0] RESET_PATTERN = {LAMBDA_RESET, 4'b1111};

    // ------------------------------------------------------------------------
    // Ring domain
    // ------------------------------------------------------------------------

    reg  [RING_BITS-1:0] ring;
    reg                  request;
    reg                  request_extend;
    wire                 ring_gated_clk;

    assign ring_dout = ring[0];

    // The ring data has no reset, so a ring reset during a copy cannot
    // disturb the bits being copied. Shifting stops while in reset.
    fme_clock_gate u_ring_gate (
        .clk         (ring_clk),
        .enable      (ring_shift & ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_gated_clk)
    );

    always @(posedge ring_gated_clk) begin
        ring <= {ring_din, ring[RING_BITS-1:1]};
    end

    // Request flag, high for two ring cycles
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request        <= 1'b0;
            request_extend <= 1'b0;
        end else begin
            request        <= ring_update | request_extend;
            request_extend <= ring_update;
        end
    end

`ifndef SYNTHESIS
    // The checks hold once a falling reset has cleared the registers. Before
    // that the state is undefined, as in a chip simulation that runs the clock
    // ahead of the first reset. A reset that is low from the start without an
    // edge does not arm them, since registers on gated clocks keep their
    // random state until the reset falls.
    reg checks_armed;
    initial checks_armed = 1'b0;
    always @(negedge ring_rst_n) begin
        checks_armed <= 1'b1;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (ring_rst_n && checks_armed) begin
            assert (!(request && ring_shift)) else $error("fme_config_ring: ring_shift high while the update request is held");
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    wire                 request_sync;
    reg                  request_seen;
    reg                  copy_pulse;
    reg  [RING_BITS-1:0] copy;
    wire                 copy_clk;

    // Synchronizer and edge detector reset high, so a request already high
    // when the core leaves reset is never taken.
    fme_sync #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b1;
            copy_pulse   <= 1'b0;
        end else begin
            request_seen <= request_sync;
            copy_pulse   <= request_sync & ~request_seen;
        end
    end

    // Copy held as the difference from its reset value, so every flop
    // resets to zero
    fme_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_pulse),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy <= {RING_BITS{1'b0}};
        end else begin
            copy <= ring ^ RESET_PATTERN;
        end
    end

    // ------------------------------------------------------------------------
    // Macroblock settings
    // ------------------------------------------------------------------------

    wire [RING_BITS-1:0] table_bits = copy ^ RESET_PATTERN;
    wire [3:0]           mask_raw   = table_bits[3:0];
    wire [415:0]         lambda_all = table_bits[RING_BITS-1:4];
    wire                 take_clk;

    fme_clock_gate u_take_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (take_clk)
    );

    // QP above 51 never arrives, and the padding keeps every index inside the table
    wire [5:0]   qp_index     = (qp > 6'd51) ? 6'd51 : qp;
    wire [511:0] lambda_table = {96'd0, lambda_all};

    // An empty mask runs 16x16 alone
    always @(posedge take_clk) begin
        lambda <= lambda_table[8*qp_index +: 8];
        mask   <= (mask_raw == 4'b0000) ? 4'b0001 : mask_raw;
    end

endmodule
