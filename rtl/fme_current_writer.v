// ============================================================================
// fme_current_writer.v
// Current macroblock slots and current row read path
// ============================================================================

module fme_current_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // current macroblock stream
    input  wire        cur_valid,
    output reg         cur_ready,
    input  wire [31:0] cur_data,

    // slot bookkeeping
    output wire        cur_slot_ready,
    output wire [1:0]  cur_slot,
    input  wire        cur_take,
    input  wire        cur_release,

    // row reads
    input  wire        cur_rd_en,
    input  wire [7:0]  cur_rd_addr,
    output reg  [31:0] cur_row_a,
    output reg  [31:0] cur_row_b,

    // SRAM ports
    output wire        a_men,
    output wire        a_wen,
    output reg  [7:0]  a_addr,
    output reg  [31:0] a_din,
    output wire        b_men,
    output wire        b_ren,
    output reg  [7:0]  b_addr,
    input  wire [31:0] b_dout
);

    localparam READ_DELAY = 4;

    reg                     stage_valid;
    reg  [31:0]             stage_data;
    reg                     skid_valid;
    reg  [31:0]             skid_data;
    reg                     write_enable;
    reg  [1:0]              fill_slot;
    reg  [5:0]              fill_beat;
    reg  [2:0]              used_count;
    reg  [2:0]              ready_count;
    reg  [1:0]              take_slot;
    reg  [READ_DELAY-1:0]   delay_valid;
    reg  [READ_DELAY*8-1:0] delay_addr;
    reg                     read_enable;
    reg                     dout_valid;
    reg                     capture_valid;
    reg  [31:0]             capture_data;
    reg                     registered_drain;
    reg                     skid_enable;
    wire                    writer_clk;
    wire                    skid_clk;
    wire                    write_data_clk;
    wire                    row_clk;

    // ---- Clock gate ---------------------------------------------------------

    // The stream cannot be predicted a cycle ahead, so an accepted beat
    // enables the gate directly from the port. A full writer waits with its
    // clock off until a slot is released.
    wire accept = cur_valid & cur_ready;
    wire space = (used_count != 3'd4);
    wire drain = stage_valid & space;
    wire ready_rise = ~cur_ready & ~skid_valid;
    wire writing = accept | drain | write_enable | ready_rise;
    wire reading = cur_rd_en | (|delay_valid) | read_enable | dout_valid | capture_valid;
    wire gate_enable = writing | cur_take | cur_release | reading;

    fme_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (writer_clk)
    );

    // ---- Input skid buffer --------------------------------------------------

    wire stage_load = drain | ~stage_valid;
    wire skid_next = ~stage_load & (skid_valid | accept);

    always @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            skid_valid  <= 1'b0;
            cur_ready   <= 1'b0;
        end else begin
            if (stage_load) begin
                stage_valid <= skid_valid | accept;
            end
            skid_valid <= skid_next;
            cur_ready  <= ~skid_next;
        end
    end

    // The skid register loads on an accepted beat, which is known only in its
    // own cycle. Its gate is enabled from a registered copy of the state part
    // of the load condition, so it is on in every cycle in which a beat could
    // load and the hold multiplexer still decides.
    fme_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (skid_enable),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge writer_clk) begin
        if (stage_load & skid_valid) begin
            stage_data <= skid_data;
        end else if (stage_load & accept) begin
            stage_data <= cur_data;
        end
    end

    always @(posedge skid_clk) begin
        if (~stage_load & accept) begin
            skid_data <= cur_data;
        end
    end

    // ---- Write port ---------------------------------------------------------

    assign a_men = write_enable;
    assign a_wen = write_enable;

    always @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            fill_slot    <= 2'd0;
            fill_beat    <= 6'd0;
        end else begin
            write_enable <= drain;
            if (drain) begin
                fill_beat <= fill_beat + 6'd1;
                if (fill_beat == 6'd63) begin
                    fill_slot <= fill_slot + 2'd1;
                end
            end
        end
    end

    fme_clock_gate u_gate_write_data (
        .clk         (clk),
        .enable      (registered_drain),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        a_addr <= {fill_slot, fill_beat};
        a_din  <= stage_data;
    end

    // ---- Slot bookkeeping ---------------------------------------------------

    // A slot counts as used from its last beat entering the write register
    // until release, and as ready from that beat's write until it is taken.
    wire       slot_filled = drain & (fill_beat == 6'd63);
    wire       slot_written = write_enable & (a_addr[5:0] == 6'd63);
    wire       stage_valid_next = stage_load ? (skid_valid | accept) : stage_valid;
    wire [2:0] used_count_next = (slot_filled & ~cur_release) ? used_count + 3'd1 :
                                 (~slot_filled & cur_release) ? used_count - 3'd1 : used_count;

    always @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            used_count  <= 3'd0;
            ready_count <= 3'd0;
            take_slot   <= 2'd0;
        end else begin
            used_count <= used_count_next;
            if (slot_written & ~cur_take) begin
                ready_count <= ready_count + 3'd1;
            end else if (~slot_written & cur_take) begin
                ready_count <= ready_count - 3'd1;
            end
            if (cur_take) begin
                take_slot <= take_slot + 2'd1;
            end
        end
    end

    // The write data gate needs its enable from a flop, so drain is also
    // computed a cycle ahead from the next stage and slot state. The copy runs
    // on the writer clock like the state that it follows, so it equals drain
    // in every cycle.
    always @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            registered_drain <= 1'b0;
        end else begin
            registered_drain <= stage_valid_next & (used_count_next != 3'd4);
        end
    end

    // Skid enable, made the same way: the skid register can load while the
    // stage holds and the writer is full but still ready.
    always @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_enable <= 1'b0;
        end else begin
            skid_enable <= stage_valid_next & (used_count_next == 3'd4) & ~skid_next;
        end
    end

    assign cur_slot_ready = (ready_count != 3'd0);
    assign cur_slot = take_slot;

    // ---- Read path ----------------------------------------------------------

    // The address is delayed rather than the data, so the macro reads in
    // cycle 5 and its output is captured beside the read port in cycle 7.
    // The capture register loads without an enable to keep every gate off
    // the access path, and the macro output holds between reads.
    assign b_men = read_enable;
    assign b_ren = read_enable;

    always @(posedge writer_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid   <= {READ_DELAY{1'b0}};
            read_enable   <= 1'b0;
            dout_valid    <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            delay_valid   <= {delay_valid[READ_DELAY-2:0], cur_rd_en};
            read_enable   <= delay_valid[READ_DELAY-1];
            dout_valid    <= read_enable;
            capture_valid <= dout_valid;
        end
    end

    always @(posedge writer_clk) begin
        if (cur_rd_en | (|delay_valid)) begin
            delay_addr <= {delay_addr[READ_DELAY*8-9:0], cur_rd_addr};
        end
        if (delay_valid[READ_DELAY-1]) begin
            b_addr <= delay_addr[READ_DELAY*8-1 -: 8];
        end
        capture_data <= b_dout;
    end

    fme_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        cur_row_a <= capture_data;
        cur_row_b <= capture_data;
    end

endmodule
