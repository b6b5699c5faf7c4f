// ============================================================================
// fme_result.v
// Result buffer and result stream port
// ============================================================================

module fme_result (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         md_done,
    input  wire [1:0]   md_mode,
    input  wire         md_clamped,
    input  wire [3:0]   md_mask,
    input  wire [67:0]  md_cost,
    input  wire [79:0]  md_quad_vec,
    output reg          res_room,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [63:0]  res_data
);

    localparam ENTRY_BITS = 155;

    reg  [1:0]            count;
    reg                   write_select;
    reg                   read_select;
    reg  [1:0]            beat;
    reg  [7:0]            sequence_number;
    reg  [ENTRY_BITS-1:0] entry0;
    reg  [ENTRY_BITS-1:0] entry1;
    wire                  entry_clk0;
    wire                  entry_clk1;
    reg  [63:0]           beat_data;
    wire                  stage_ready;

    wire [ENTRY_BITS-1:0] entry_in = {md_quad_vec, md_cost, md_mask, md_clamped, md_mode};
    wire [ENTRY_BITS-1:0] head     = read_select ? entry1 : entry0;

    wire push      = md_done;
    wire beat_sent = (count != 2'd0) & stage_ready;
    wire pop       = beat_sent & (beat == 2'd2);

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    // Occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count        <= 2'd0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
            beat         <= 2'd0;
            res_room     <= 1'b0;
        end else begin
            count    <= count_next;
            res_room <= (count_next != 2'd2);
            if (push) begin
                write_select <= ~write_select;
            end
            if (pop) begin
                read_select <= ~read_select;
                beat        <= 2'd0;
            end else if (beat_sent) begin
                beat <= beat + 2'd1;
            end
        end
    end

    // Result sequence number
    // The number steps on the last beat of an entry, whose send depends on
    // the stream's ready in the same cycle. Its gate is enabled a cycle ahead
    // whenever an entry is held at its last beat, a superset of every step.
    reg  [1:0] beat_next;
    reg        sequence_enable;
    wire       sequence_clk;

    always @(*) begin
        beat_next = beat;
        if (pop) begin
            beat_next = 2'd0;
        end else if (beat_sent) begin
            beat_next = beat + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_enable <= 1'b0;
        end else begin
            sequence_enable <= (count_next != 2'd0) & (beat_next == 2'd2);
        end
    end

    fme_clock_gate u_gate_sequence (
        .clk         (clk),
        .enable      (sequence_enable),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_number <= 8'd0;
        end else if (pop) begin
            sequence_number <= sequence_number + 8'd1;
        end
    end

    // Entries
    fme_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (push & ~write_select),
        .test_enable (scan_en),
        .gated_clk   (entry_clk0)
    );

    fme_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (push & write_select),
        .test_enable (scan_en),
        .gated_clk   (entry_clk1)
    );

    always @(posedge entry_clk0) begin
        entry0 <= entry_in;
    end

    always @(posedge entry_clk1) begin
        entry1 <= entry_in;
    end

    // Beat packing
    always @(*) begin
        beat_data = 64'd0;
        case (beat)
            2'd0: begin
                beat_data[1:0]   = head[1:0];
                beat_data[2]     = head[2];
                beat_data[7:4]   = head[6:3];
                beat_data[24:8]  = head[23:7];
                beat_data[41:25] = head[40:24];
                beat_data[58:42] = head[57:41];
            end
            2'd1: begin
                beat_data[16:0]  = head[74:58];
                beat_data[39:20] = head[94:75];
                beat_data[59:40] = head[114:95];
            end
            default: begin
                beat_data[19:0]  = head[134:115];
                beat_data[39:20] = head[154:135];
                beat_data[47:40] = sequence_number;
            end
        endcase
    end

    // Port stage
    fme_skid_out #(
        .WIDTH (64)
    ) u_port (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (count != 2'd0),
        .in_ready  (stage_ready),
        .in_data   (beat_data),
        .out_valid (res_valid),
        .out_ready (res_ready),
        .out_data  (res_data)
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
            assert (!(push && count == 2'd2)) else $error("fme_result: result written into a full buffer");
        end
    end
`endif

endmodule
