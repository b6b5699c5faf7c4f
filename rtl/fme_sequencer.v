// ============================================================================
// fme_sequencer.v
// Macroblock start, partition schedule and read issue
// ============================================================================

module fme_sequencer #(
    parameter COLUMNS = 4,
    parameter DEP_GAP = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Start conditions
    input  wire [1:0]   win_full,
    input  wire         cur_slot_ready,
    input  wire [1:0]   cur_slot,
    input  wire         desc_complete,
    input  wire         res_room,
    input  wire         prd_room,
    output wire         mb_take,
    output reg          mb_start,

    // Macroblock settings
    input  wire [3:0]   mask,
    input  wire [143:0] mv_int,

    // Mode decision
    input  wire         md_done,
    input  wire [1:0]   md_mode,

    // Issue bundle
    output reg          iss_valid,
    output reg          iss_copy,
    output reg  [5:0]   iss_row,
    output reg  [6:0]   iss_col,
    output reg  [7:0]   iss_cur_addr,
    output reg  [9:0]   iss_tag,

    // Buffer hand-back and predictor
    output reg  [1:0]   win_release,
    output wire         cur_take,
    output reg          cur_release,
    output reg  [3:0]   pred_part,

    // Observed by the loop assertions only
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         sel_valid,
    input  wire [9:0]   sel_tag,
    input  wire         cand_valid,
    input  wire [9:0]   cand_tag,
    input  wire         pred_valid
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam PHASE_IDLE   = 3'd0;
    localparam PHASE_FIRST  = 3'd1;
    localparam PHASE_SEARCH = 3'd2;
    localparam PHASE_WAIT   = 3'd3;
    localparam PHASE_MC     = 3'd4;

    localparam integer GAP_WAIT      = DEP_GAP - 2;
    localparam integer WIDE_STRIPS   = 16 / COLUMNS - 1;
    localparam integer NARROW_STRIPS = 8 / COLUMNS - 1;

    // ------------------------------------------------------------------------
    // Partition tables
    // ------------------------------------------------------------------------

    // Partition id at each place of the search order Q0 H0 Q1 V0 Q2 H1 Q3 V1 P16
    function [3:0] order_part;
        input [3:0] index;
        begin
            case (index)
                4'd0:    order_part = 4'd5;
                4'd1:    order_part = 4'd1;
                4'd2:    order_part = 4'd6;
                4'd3:    order_part = 4'd3;
                4'd4:    order_part = 4'd7;
                4'd5:    order_part = 4'd2;
                4'd6:    order_part = 4'd8;
                4'd7:    order_part = 4'd4;
                default: order_part = 4'd0;
            endcase
        end
    endfunction

    function [1:0] part_mode;
        input [3:0] part;
        begin
            if (part == 4'd0) begin
                part_mode = 2'd0;
            end else if (part <= 4'd2) begin
                part_mode = 2'd1;
            end else if (part <= 4'd4) begin
                part_mode = 2'd2;
            end else begin
                part_mode = 2'd3;
            end
        end
    endfunction

    function [3:0] part_x;
        input [3:0] part;
        begin
            part_x = (part == 4'd4 || part == 4'd6 || part == 4'd8) ? 4'd8 : 4'd0;
        end
    endfunction

    function [3:0] part_y;
        input [3:0] part;
        begin
            part_y = (part == 4'd2 || part == 4'd7 || part == 4'd8) ? 4'd8 : 4'd0;
        end
    endfunction

    function part_wide;
        input [3:0] part;
        begin
            part_wide = (part <= 4'd2);
        end
    endfunction

    function part_tall;
        input [3:0] part;
        begin
            part_tall = (part == 4'd0 || part == 4'd3 || part == 4'd4);
        end
    endfunction

    // True when the prediction of a partition uses the refined vector of another
    function depends_on;
        input [3:0] part;
        input [3:0] earlier;
        begin
            case (part)
                4'd2:    depends_on = (earlier == 4'd1);
                4'd4:    depends_on = (earlier == 4'd3);
                4'd6:    depends_on = (earlier == 4'd5);
                4'd7:    depends_on = (earlier == 4'd5 || earlier == 4'd6);
                4'd8:    depends_on = (earlier == 4'd5 || earlier == 4'd6 || earlier == 4'd7);
                default: depends_on = 1'b0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [2:0] phase;
    reg        next_copy;
    reg        mb_copy;
    reg  [1:0] mb_slot;
    reg  [3:0] order_index;
    reg        gap_pending;
    reg  [2:0] gap_count;
    reg  [1:0] mc_mode;
    reg  [1:0] mc_index;
    reg  [3:0] release_pipe;
    reg        release_copy;

    // Stage 1: partition, strip and row counters with the partition's bases
    reg        s1_valid;
    reg        s1_mc;
    reg  [3:0] s1_part;
    reg  [1:0] s1_strip;
    reg  [4:0] s1_row;
    reg  [5:0] s1_base_row;
    reg  [6:0] s1_base_col;
    reg  [7:0] s1_base_addr;

    wire [4:0] s1_last_row   = part_tall(s1_part) ? 5'd21 : 5'd13;
    wire [1:0] s1_last_strip = part_wide(s1_part) ? WIDE_STRIPS[1:0] : NARROW_STRIPS[1:0];
    wire       s1_end_strip  = (s1_row == s1_last_row);
    wire       s1_end_part   = s1_end_strip & (s1_strip == s1_last_strip);
    wire       part_done     = s1_valid & s1_end_part;

    // ------------------------------------------------------------------------
    // Next search partition
    // ------------------------------------------------------------------------

    reg  [8:0] order_enabled;
    reg  [8:0] order_after;
    reg  [3:0] search_index;
    reg        search_found;
    integer    j;

    always @(*) begin
        for (j = 0; j < 9; j = j + 1) begin
            order_enabled[j] = mask[part_mode(order_part(j[3:0]))];
            order_after[j]   = (phase == PHASE_FIRST) || (j[3:0] > order_index);
        end
        search_found = 1'b0;
        search_index = 4'd0;
        for (j = 8; j >= 0; j = j - 1) begin
            if (order_enabled[j] && order_after[j]) begin
                search_found = 1'b1;
                search_index = j[3:0];
            end
        end
    end

    wire [3:0] search_part = order_part(search_index);
    wire       search_gap  = depends_on(search_part, order_part(order_index));

    // Motion compensation partitions of the winning mode in raster order
    wire [3:0] mc_first      = (mc_mode == 2'd0) ? 4'd0 : (mc_mode == 2'd1) ? 4'd1 : (mc_mode == 2'd2) ? 4'd3 : 4'd5;
    wire [1:0] mc_last_index = (mc_mode == 2'd0) ? 2'd0 : (mc_mode == 2'd3) ? 2'd3 : 2'd1;
    wire       mc_more       = (mc_index != mc_last_index);
    wire [3:0] md_first      = (md_mode == 2'd0) ? 4'd0 : (md_mode == 2'd1) ? 4'd1 : (md_mode == 2'd2) ? 4'd3 : 4'd5;

    // ------------------------------------------------------------------------
    // Partition load
    // ------------------------------------------------------------------------

    wire search_end     = part_done & ~s1_mc;
    wire load_first     = (phase == PHASE_FIRST);
    wire load_next      = search_end & search_found & ~search_gap;
    wire load_after_gap = gap_pending & (gap_count == 3'd0);
    wire load_search    = load_first | load_next | load_after_gap;
    wire load_mc_first  = (phase == PHASE_WAIT) & md_done;
    wire load_mc_next   = part_done & s1_mc & mc_more;
    wire load_mc        = load_mc_first | load_mc_next;
    wire load           = load_search | load_mc;
    wire mb_ending      = part_done & s1_mc & ~mc_more;

    wire [3:0] load_part = load_mc_first ? md_first : load_mc_next ? (mc_first + {2'b00, mc_index} + 4'd1) : search_part;

    // Partition ids stop at 8; the padding keeps every index inside the vector
    wire [255:0] mv_table = {112'd0, mv_int};
    wire [6:0]   load_vx  = mv_table[16*load_part +: 7];
    wire [5:0]   load_vy  = mv_table[16*load_part+8 +: 6];
    wire [3:0] load_x  = part_x(load_part);
    wire [3:0] load_y  = part_y(load_part);

    // First read row and column of the partition, three above and left of it.
    // The address of read row r is base + 4r + strip, valid for r >= 6 only.
    wire [5:0] load_base_row  = 6'd17 + {2'b00, load_y} + load_vy;
    wire [6:0] load_base_col  = 7'd37 + {3'b000, load_x} + load_vx;
    wire [7:0] load_base_addr = {mb_slot, 6'd0} + {2'b00, load_y, 2'b00} - 8'd24 + {6'd0, load_x[3:2]};

    // ------------------------------------------------------------------------
    // Macroblock start
    // ------------------------------------------------------------------------

    wire start_ready = win_full[next_copy] & cur_slot_ready & desc_complete & res_room & prd_room;
    wire start       = start_ready & ((phase == PHASE_IDLE) | mb_ending);

    assign mb_take  = start;
    assign cur_take = mb_start;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase        <= PHASE_IDLE;
            next_copy    <= 1'b0;
            mb_copy      <= 1'b0;
            mb_slot      <= 2'd0;
            mb_start     <= 1'b0;
            order_index  <= 4'd0;
            gap_pending  <= 1'b0;
            gap_count    <= 3'd0;
            mc_mode      <= 2'd0;
            mc_index     <= 2'd0;
            s1_valid     <= 1'b0;
            pred_part    <= 4'd0;
            release_pipe <= 4'd0;
            release_copy <= 1'b0;
            win_release  <= 2'b00;
            cur_release  <= 1'b0;
        end else begin
            mb_start <= start;

            // Phase
            if (start) begin
                phase     <= PHASE_FIRST;
                next_copy <= ~next_copy;
                mb_copy   <= next_copy;
                mb_slot   <= cur_slot;
            end else if (load_first) begin
                phase <= PHASE_SEARCH;
            end else if (search_end & ~search_found) begin
                phase <= PHASE_WAIT;
            end else if (load_mc_first) begin
                phase <= PHASE_MC;
            end else if (mb_ending) begin
                phase <= PHASE_IDLE;
            end

            // Dependency gap
            if (search_end & search_found & search_gap) begin
                gap_pending <= 1'b1;
                gap_count   <= GAP_WAIT[2:0];
            end else if (load_after_gap) begin
                gap_pending <= 1'b0;
            end else if (gap_pending) begin
                gap_count <= gap_count - 3'd1;
            end

            // Partition pointers
            if (load_search) begin
                order_index <= search_index;
                pred_part   <= search_part;
            end
            if (load_mc_first) begin
                mc_mode  <= md_mode;
                mc_index <= 2'd0;
            end else if (load_mc_next) begin
                mc_index <= mc_index + 2'd1;
            end

            // Stage 1 valid
            if (load) begin
                s1_valid <= 1'b1;
            end else if (part_done) begin
                s1_valid <= 1'b0;
            end

            // Window copy and current slot hand-back
            release_pipe <= {release_pipe[2:0], mb_ending};
            if (mb_ending) begin
                release_copy <= mb_copy;
            end
            win_release[0] <= release_pipe[3] & ~release_copy;
            win_release[1] <= release_pipe[3] & release_copy;
            cur_release    <= release_pipe[3];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1 counters
    // ------------------------------------------------------------------------

    wire s1_clk;

    fme_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s1_valid | load),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        if (load) begin
            s1_mc        <= load_mc;
            s1_part      <= load_part;
            s1_strip     <= 2'd0;
            s1_row       <= 5'd0;
            s1_base_row  <= load_base_row;
            s1_base_col  <= load_base_col;
            s1_base_addr <= load_base_addr;
        end else if (s1_end_strip) begin
            s1_strip <= s1_strip + 2'd1;
            s1_row   <= 5'd0;
        end else begin
            s1_row <= s1_row + 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Issue register
    // ------------------------------------------------------------------------

    wire       s1_out = (s1_row >= 5'd6);
    wire [9:0] s1_tag;
    wire       issue_clk;

    assign s1_tag[9]   = s1_out;
    assign s1_tag[8]   = s1_mc;
    assign s1_tag[7:4] = s1_part;
    assign s1_tag[3]   = (s1_row == 5'd6) & (s1_strip == 2'd0);
    assign s1_tag[2]   = s1_end_part;
    assign s1_tag[1]   = s1_out & (s1_row[1:0] == 2'd2);
    assign s1_tag[0]   = s1_out & (s1_row[1:0] == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
        end else begin
            iss_valid <= s1_valid;
        end
    end

    fme_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk) begin
        iss_copy     <= mb_copy;
        iss_row      <= s1_base_row + {1'b0, s1_row};
        iss_col      <= s1_base_col + COLUMNS * s1_strip;
        iss_cur_addr <= s1_base_addr + {1'b0, s1_row, 2'b00} + (COLUMNS / 4) * s1_strip;
        iss_tag      <= s1_tag;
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

    // ------------------------------------------------------------------------
    // Partition loop assertions
    // ------------------------------------------------------------------------

    integer cycle;
    integer residue_time [0:8];
    reg     residue_seen [0:8];
    integer handoff_time;
    reg     handoff_armed;
    integer dep_time;
    reg     dep_known;
    integer k;

    function is_dependent;
        input [3:0] part;
        begin
            is_dependent = (part == 4'd2 || part == 4'd4 || part >= 4'd6);
        end
    endfunction

    // Last residue row of the dependency of pred_part processed last
    always @(*) begin
        dep_known = 1'b0;
        dep_time  = 0;
        for (k = 0; k < 9; k = k + 1) begin
            if (residue_seen[k] && depends_on(pred_part, k[3:0]) && (!dep_known || residue_time[k] > dep_time)) begin
                dep_known = 1'b1;
                dep_time  = residue_time[k];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle         <= 0;
            handoff_armed <= 1'b0;
            for (k = 0; k < 9; k = k + 1) begin
                residue_seen[k] <= 1'b0;
            end
        end else begin
            cycle <= cycle + 1;

            if (mb_start) begin
                handoff_armed <= 1'b0;
                for (k = 0; k < 9; k = k + 1) begin
                    residue_seen[k] <= 1'b0;
                end
            end

            // loop_handoff
            if (checks_armed && cand_valid && !cand_tag[8] && cand_tag[3] && handoff_armed && !mb_start) begin
                assert (cycle - handoff_time <= 14) else $error("loop_handoff: partition %0d starts %0d cycles after the last residue row", cand_tag[7:4], cycle - handoff_time);
            end
            if (cand_valid && !cand_tag[8] && cand_tag[2]) begin
                handoff_time                <= cycle;
                handoff_armed               <= 1'b1;
                residue_time[cand_tag[7:4]] <= cycle;
                residue_seen[cand_tag[7:4]] <= 1'b1;
            end

            // loop_pred
            if (checks_armed && sel_valid && !sel_tag[8] && sel_tag[3] && is_dependent(sel_tag[7:4])) begin
                assert (pred_valid) else $error("loop_pred: predicted vector of partition %0d not valid at candidate select", sel_tag[7:4]);
            end
            if (checks_armed && is_dependent(pred_part) && dep_known && cycle == dep_time + 13) begin
                assert (pred_valid) else $error("loop_pred: predicted vector of partition %0d not valid 13 cycles after its dependency", pred_part);
            end
        end
    end

    // Window and current reads stay inside their memories
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && checks_armed && iss_valid) begin
            assert (iss_row <= 6'd55) else $error("fme_sequencer: window row %0d out of range", iss_row);
            assert (iss_col <= 7'd86) else $error("fme_sequencer: window column %0d out of range", iss_col);
        end
    end
`endif

endmodule
