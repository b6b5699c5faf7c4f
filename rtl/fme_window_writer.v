// ============================================================================
// fme_window_writer.v
// Window stream into the load copy
// ============================================================================

module fme_window_writer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         win_valid,
    output reg          win_ready,
    input  wire [127:0] win_data,
    output wire [1:0]   win_full,
    input  wire [1:0]   win_release,
    output reg  [5:0]   wr_men,
    output wire [5:0]   wr_wen,
    output wire [23:0]  wr_addr,
    output wire [191:0] wr_din
);

    localparam [5:0] LAST_ROW    = 6'd55;
    localparam [2:0] LAST_COLUMN = 3'd5;

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    reg  [1:0]   slot_valid;
    reg          write_pointer;
    reg          read_pointer;
    reg  [127:0] slot_data_0;
    reg  [127:0] slot_data_1;
    wire         slot_clk_0;
    wire         slot_clk_1;

    wire         push;
    wire         pop;
    wire         head_valid;
    wire [127:0] head_data;
    reg  [1:0]   slot_valid_next;

    assign push       = win_valid & win_ready;
    assign head_valid = slot_valid[read_pointer];
    assign head_data  = read_pointer ? slot_data_1 : slot_data_0;

    always @(*) begin
        slot_valid_next = slot_valid;
        if (pop) begin
            slot_valid_next[read_pointer] = 1'b0;
        end
        if (push) begin
            slot_valid_next[write_pointer] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid    <= 2'b00;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            win_ready     <= 1'b0;
        end else begin
            slot_valid <= slot_valid_next;
            win_ready  <= ~(slot_valid_next[0] & slot_valid_next[1]);
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    // The port valid enables the slot gates directly, because a beat on the
    // stream is not known a cycle ahead.
    fme_clock_gate u_gate_slot_0 (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (slot_clk_0)
    );

    fme_clock_gate u_gate_slot_1 (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (slot_clk_1)
    );

    always @(posedge slot_clk_0) begin
        slot_data_0 <= win_data;
    end

    always @(posedge slot_clk_1) begin
        slot_data_1 <= win_data;
    end

    // ------------------------------------------------------------------------
    // Copy and beat position
    // ------------------------------------------------------------------------

    reg        load_copy;
    reg  [1:0] full;
    reg  [5:0] beat_row;
    reg  [2:0] beat_column;
    wire       last_beat;

    assign pop       = head_valid & ~full[load_copy];
    assign last_beat = (beat_row == LAST_ROW) & (beat_column == LAST_COLUMN);
    assign win_full  = full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_copy   <= 1'b0;
            full        <= 2'b00;
            beat_row    <= 6'd0;
            beat_column <= 3'd0;
        end else begin
            if (pop) begin
                if (beat_column == LAST_COLUMN) begin
                    beat_column <= 3'd0;
                    beat_row    <= last_beat ? 6'd0 : beat_row + 6'd1;
                end else begin
                    beat_column <= beat_column + 3'd1;
                end
                if (last_beat) begin
                    load_copy <= ~load_copy;
                end
            end
            full[0] <= (full[0] & ~win_release[0]) | (pop & last_beat & ~load_copy);
            full[1] <= (full[1] & ~win_release[1]) | (pop & last_beat & load_copy);
        end
    end

    // ------------------------------------------------------------------------
    // Bank mapping
    // ------------------------------------------------------------------------

    // Beat column j holds groups 2j and 2j+1. Group g lies in bank g mod 3 at
    // word 4 x row + g div 3. Word offsets are listed for banks 2, 1 and 0.
    reg [5:0] bank_offset;
    reg [2:0] bank_upper;
    reg [2:0] bank_write;

    always @(*) begin
        case (beat_column)
            3'd0:    {bank_offset, bank_upper, bank_write} = {2'd0, 2'd0, 2'd0, 3'b010, 3'b011};
            3'd1:    {bank_offset, bank_upper, bank_write} = {2'd0, 2'd0, 2'd1, 3'b001, 3'b101};
            3'd2:    {bank_offset, bank_upper, bank_write} = {2'd1, 2'd1, 2'd0, 3'b100, 3'b110};
            3'd3:    {bank_offset, bank_upper, bank_write} = {2'd0, 2'd2, 2'd2, 3'b010, 3'b011};
            3'd4:    {bank_offset, bank_upper, bank_write} = {2'd2, 2'd0, 2'd3, 3'b001, 3'b101};
            default: {bank_offset, bank_upper, bank_write} = {2'd3, 2'd3, 2'd0, 3'b100, 3'b110};
        endcase
    end

    // ------------------------------------------------------------------------
    // Write registers
    // ------------------------------------------------------------------------

    assign wr_wen = wr_men;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_men <= 6'd0;
        end else begin
            wr_men <= {bank_write & {3{pop & load_copy}}, bank_write & {3{pop & ~load_copy}}};
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            wire       bank_clk;
            reg  [7:0] address;
            reg [63:0] data;

            fme_clock_gate u_gate (
                .clk         (clk),
                .enable      (pop & bank_write[bank]),
                .test_enable (scan_en),
                .gated_clk   (bank_clk)
            );

            always @(posedge bank_clk) begin
                address <= {beat_row, bank_offset[2*bank +: 2]};
                data    <= bank_upper[bank] ? head_data[127:64] : head_data[63:0];
            end

            assign wr_addr[8*bank +: 8]  = address;
            assign wr_din[64*bank +: 64] = data;
        end
    endgenerate

endmodule
