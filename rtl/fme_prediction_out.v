// ============================================================================
// fme_prediction_out.v
// Prediction buffer and prediction stream port
// ============================================================================

module fme_prediction_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        mb_start,
    input  wire        cand_valid,
    input  wire        cand_mc,
    input  wire [31:0] cand_pixels,
    output reg         prd_room,

    output wire        prd_valid,
    input  wire        prd_ready,
    output wire [31:0] prd_data
);

    localparam DEPTH    = 64;
    localparam CAPACITY = DEPTH + 2;

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    reg         stage_valid;
    reg  [31:0] stage_data;
    wire        stage_clk;
    wire        beat_in = cand_valid & cand_mc;

    fme_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (beat_in),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data <= cand_pixels;
    end

    // ------------------------------------------------------------------------
    // Buffer, one gated entry per beat
    // ------------------------------------------------------------------------

    reg  [5:0]          write_pointer;
    reg  [5:0]          read_pointer;
    reg  [6:0]          count;
    reg  [6:0]          reserved;
    wire [DEPTH*32-1:0] storage;
    wire                port_ready;

    wire read  = (count != 7'd0) & port_ready;
    wire write = stage_valid;
    wire sent  = prd_valid & prd_ready;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            reg  [31:0] data;
            wire        entry_clk;

            fme_clock_gate u_gate (
                .clk         (clk),
                .enable      (write & (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= stage_data;
            end

            assign storage[32*i +: 32] = data;
        end
    endgenerate

    // Room is reserved for a whole macroblock at its start and handed back
    // beat by beat as the port sends, so motion compensation never stalls.
    wire [6:0] reserved_next = reserved + (mb_start ? 7'd64 : 7'd0) - {6'd0, sent};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= 1'b0;
            write_pointer <= 6'd0;
            read_pointer  <= 6'd0;
            count         <= 7'd0;
            reserved      <= 7'd0;
            prd_room      <= 1'b0;
        end else begin
            stage_valid <= beat_in;
            if (write) begin
                write_pointer <= write_pointer + 6'd1;
            end
            if (read) begin
                read_pointer <= read_pointer + 6'd1;
            end
            count    <= count + {6'd0, write} - {6'd0, read};
            reserved <= reserved_next;
            prd_room <= (reserved_next <= CAPACITY - 64);
        end
    end

    // ------------------------------------------------------------------------
    // Port stage
    // ------------------------------------------------------------------------

    fme_skid_out #(
        .WIDTH (32)
    ) u_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (count != 7'd0),
        .in_ready  (port_ready),
        .in_data   (storage[32*read_pointer +: 32]),
        .out_valid (prd_valid),
        .out_ready (prd_ready),
        .out_data  (prd_data)
    );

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
            assert (!(write && count == DEPTH)) else $error("fme_prediction_out: beat written into a full buffer");
            assert (reserved <= CAPACITY) else $error("fme_prediction_out: more beats reserved than the buffer holds");
        end
    end
`endif

endmodule
