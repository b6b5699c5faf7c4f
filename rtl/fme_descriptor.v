// ============================================================================
// fme_descriptor.v
// Descriptor intake with next and current buffers
// ============================================================================

module fme_descriptor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         desc_valid,
    output reg          desc_ready,
    input  wire [63:0]  desc_data,

    input  wire         start,
    output wire         next_ready,
    output wire [5:0]   next_qp,

    output reg  [3:0]   avail,
    output reg  [23:0]  nb_b0,
    output reg  [23:0]  nb_b1,
    output reg  [23:0]  nb_c,
    output reg  [23:0]  nb_d,
    output wire [143:0] mv_int,
    output reg          clamped
);

    localparam X_LIMIT = 8'sd37;
    localparam Y_LIMIT = 8'sd17;

    reg  [1:0]   beat;
    reg          next_complete;
    reg  [5:0]   next_qp_raw;
    reg  [3:0]   next_avail;
    reg  [47:0]  next_above;
    reg  [63:0]  next_beat1;
    reg  [63:0]  next_beat2;
    reg  [63:0]  next_beat3;
    reg  [62:0]  mv_x;
    reg  [53:0]  mv_y;
    wire [3:0]   beat_clk;
    wire [143:0] next_mv;
    reg  [62:0]  clamp_x;
    reg  [53:0]  clamp_y;
    reg  [8:0]   clamp_hit;

    wire accept = desc_valid & desc_ready;
    wire last_beat = accept & (beat == 2'd3);
    wire complete_next = start ? 1'b0 : (last_beat | next_complete);

    // ------------------------------------------------------------------------
    // Intake control
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat          <= 2'd0;
            next_complete <= 1'b0;
            desc_ready    <= 1'b0;
        end else begin
            if (accept) begin
                beat <= beat + 2'd1;
            end
            next_complete <= complete_next;
            desc_ready    <= ~complete_next;
        end
    end

    assign next_ready = next_complete;

    // ------------------------------------------------------------------------
    // Next buffer, one gated group per beat
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_beat_gate
            fme_clock_gate u_gate (
                .clk         (clk),
                .enable      (accept & (beat == k)),
                .test_enable (scan_en),
                .gated_clk   (beat_clk[k])
            );
        end
    endgenerate

    always @(posedge beat_clk[0]) begin
        next_qp_raw <= desc_data[5:0];
        next_avail  <= desc_data[11:8];
        next_above  <= desc_data[63:16];
    end

    always @(posedge beat_clk[1]) begin
        next_beat1 <= desc_data;
    end

    always @(posedge beat_clk[2]) begin
        next_beat2 <= desc_data;
    end

    always @(posedge beat_clk[3]) begin
        next_beat3 <= desc_data;
    end

    assign next_qp = (next_qp_raw > 6'd51) ? 6'd51 : next_qp_raw;

    // Integer vectors by partition id
    assign next_mv = {next_beat3, next_beat2, next_beat1[63:48]};

    // ------------------------------------------------------------------------
    // Range clamp
    // ------------------------------------------------------------------------

    integer i;
    always @(*) begin
        for (i = 0; i < 9; i = i + 1) begin
            clamp_hit[i] = 1'b0;
            if ($signed(next_mv[16*i +: 8]) > X_LIMIT) begin
                clamp_x[7*i +: 7] = 7'sd37;
                clamp_hit[i] = 1'b1;
            end else if ($signed(next_mv[16*i +: 8]) < -X_LIMIT) begin
                clamp_x[7*i +: 7] = -7'sd37;
                clamp_hit[i] = 1'b1;
            end else begin
                clamp_x[7*i +: 7] = next_mv[16*i +: 7];
            end
            if ($signed(next_mv[16*i+8 +: 8]) > Y_LIMIT) begin
                clamp_y[6*i +: 6] = 6'sd17;
                clamp_hit[i] = 1'b1;
            end else if ($signed(next_mv[16*i+8 +: 8]) < -Y_LIMIT) begin
                clamp_y[6*i +: 6] = -6'sd17;
                clamp_hit[i] = 1'b1;
            end else begin
                clamp_y[6*i +: 6] = next_mv[16*i+8 +: 6];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Current buffer, loaded at macroblock start
    // ------------------------------------------------------------------------

    wire current_clk;

    fme_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always @(posedge current_clk) begin
        avail   <= next_avail;
        nb_b0   <= next_above[23:0];
        nb_b1   <= next_above[47:24];
        nb_c    <= next_beat1[23:0];
        nb_d    <= next_beat1[47:24];
        mv_x    <= clamp_x;
        mv_y    <= clamp_y;
        clamped <= |clamp_hit;
    end

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_mv
            assign mv_int[16*k +: 8]   = {mv_x[7*k+6], mv_x[7*k +: 7]};
            assign mv_int[16*k+8 +: 8] = {{2{mv_y[6*k+5]}}, mv_y[6*k +: 6]};
        end
    endgenerate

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
            assert (!(start && !next_ready)) else $error("fme_descriptor: start without a complete descriptor");
        end
    end
`endif

endmodule
