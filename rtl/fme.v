// ============================================================================
// fme.v
// Fractional motion estimation block, top level
// ============================================================================

module fme #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         win_valid,
    output wire         win_ready,
    input  wire [127:0] win_data,

    input  wire         cur_valid,
    output wire         cur_ready,
    input  wire [31:0]  cur_data,

    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [63:0]  desc_data,

    output wire         res_valid,
    input  wire         res_ready,
    output wire [63:0]  res_data,

    output wire         prd_valid,
    input  wire         prd_ready,
    output wire [31:0]  prd_data,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_din,
    input  wire         ring_shift,
    input  wire         ring_update,
    output wire         ring_dout,

    input  wire         scan_en,
    input  wire         test_mode,
    // Chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [10:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [10:0]  scan_out
);

    localparam PIXELS = COLUMNS * 8;

    assign scan_out = 11'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire ring_domain_rst_n;

    fme_reset_sync u_core_rst (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    fme_reset_sync u_ring_rst (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_domain_rst_n)
    );

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    // Window memories
    wire [1:0]    win_full;
    wire [1:0]    win_release;
    wire [5:0]    wr_men;
    wire [5:0]    wr_wen;
    wire [23:0]   wr_addr;
    wire [191:0]  wr_din;
    wire [5:0]    rd_men;
    wire [23:0]   rd_addr;
    wire [383:0]  sram_dout;
    wire [5:0]    win_men;
    wire [47:0]   win_addr;

    // Current memory
    wire          cur_slot_ready;
    wire [1:0]    cur_slot;
    wire          cur_take;
    wire          cur_release;
    wire [31:0]   cur_row_a;
    wire [31:0]   cur_row_b;
    wire          cur_a_men;
    wire          cur_a_wen;
    wire [7:0]    cur_a_addr;
    wire [31:0]   cur_a_din;
    wire          cur_b_men;
    wire          cur_b_ren;
    wire [7:0]    cur_b_addr;
    wire [31:0]   cur_b_dout;

    // Descriptor and configuration
    wire          desc_complete;
    wire [5:0]    next_qp;
    wire [3:0]    avail;
    wire [23:0]   nb_b0;
    wire [23:0]   nb_b1;
    wire [23:0]   nb_c;
    wire [23:0]   nb_d;
    wire [143:0]  mv_int;
    wire          clamped;
    wire [7:0]    lambda;
    wire [3:0]    mask;

    // Sequencer
    wire          mb_take;
    wire          mb_start;
    wire          iss_valid;
    wire          iss_copy;
    wire [5:0]    iss_row;
    wire [6:0]    iss_col;
    wire [7:0]    iss_cur_addr;
    wire [9:0]    iss_tag;
    wire [3:0]    pred_part;
    wire          res_room;
    wire          prd_room;

    // Front datapath
    wire          transport_valid;
    wire [9:0]    transport_tag;
    wire [1:0]    transport_rotate;
    wire [2:0]    transport_shift;
    wire [191:0]  transport_data;
    wire          align_valid;
    wire [9:0]    align_tag;
    wire [(COLUMNS+6)*8-1:0] align_pixels;
    wire          filter_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]    filter_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    wire          sample_valid;
    wire [9:0]    sample_tag;
    wire [(COLUMNS+1)*8-1:0] full_upper;
    wire [(COLUMNS+1)*8-1:0] full_lower;
    wire [(COLUMNS+1)*8-1:0] horizontal_upper;
    wire [(COLUMNS+1)*8-1:0] horizontal_lower;
    wire [(COLUMNS+1)*8-1:0] vertical_upper;
    wire [(COLUMNS+1)*8-1:0] vertical_lower;
    wire [(COLUMNS+1)*8-1:0] centre_upper;
    wire [(COLUMNS+1)*8-1:0] centre_lower;
    wire          kind_known;
    wire [3:0]    kind_part;
    wire [1:0]    kind_fraction;
    wire          sel_valid;
    wire [9:0]    sel_tag;
    wire          cand_valid;
    wire [9:0]    cand_tag;
    wire [10*PIXELS-1:0] cand_pix;

    // Back datapath
    wire [159:0]  satd;
    // The units finish together, so unit 0 alone tells the compare tree
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]    satd_done;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [139:0]  rate;
    wire [3:0]    rate_part;
    wire [3:0]    rate_frac;
    wire [15:0]   rate_mv;
    wire          cmp_done;
    wire [3:0]    cmp_part;
    wire [15:0]   cmp_cost;
    wire [5:0]    cmp_off;
    wire [19:0]   cmp_vec;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]    cmp_index;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [23:0]   pred_mv;
    wire [3:0]    pred_frac;
    wire          pred_valid;
    wire          md_done;
    wire [1:0]    md_mode;
    wire [67:0]   md_cost;
    wire [79:0]   md_quad_vec;
    wire [3:0]    md_mask;
    wire          md_clamped;
    wire [5:0]    mc_off;
    wire [19:0]   left_a0;
    wire [19:0]   left_a1;

    wire partition_start = sel_valid & sel_tag[3] & ~sel_tag[8];
    wire cur_rd_en       = iss_valid & iss_tag[9] & ~iss_tag[8];

    // ------------------------------------------------------------------------
    // Window memories
    // ------------------------------------------------------------------------

    fme_window_writer u_win_wr (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .win_valid   (win_valid),
        .win_ready   (win_ready),
        .win_data    (win_data),
        .win_full    (win_full),
        .win_release (win_release),
        .wr_men      (wr_men),
        .wr_wen      (wr_wen),
        .wr_addr     (wr_addr),
        .wr_din      (wr_din)
    );

    // Copies never meet, so a macro takes the writer's address when written
    // and the reader's otherwise
    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_win_port
            assign win_men[m]          = wr_men[m] | rd_men[m];
            assign win_addr[8*m +: 8]  = wr_men[m] ? wr_addr[8*(m%3) +: 8] : rd_addr[8*(m%3) +: 8];
        end
    endgenerate
    fme_sram_sp256x64 u_win_c0_b0 (
        .clk  (clk),
        .men  (win_men[0]),
        .wen  (wr_wen[0]),
        .ren  (rd_men[0]),
        .addr (win_addr[7:0]),
        .din  (wr_din[63:0]),
        .dout (sram_dout[63:0])
    );
    fme_sram_sp256x64 u_win_c0_b1 (
        .clk  (clk),
        .men  (win_men[1]),
        .wen  (wr_wen[1]),
        .ren  (rd_men[1]),
        .addr (win_addr[15:8]),
        .din  (wr_din[127:64]),
        .dout (sram_dout[127:64])
    );
    fme_sram_sp256x64 u_win_c0_b2 (
        .clk  (clk),
        .men  (win_men[2]),
        .wen  (wr_wen[2]),
        .ren  (rd_men[2]),
        .addr (win_addr[23:16]),
        .din  (wr_din[191:128]),
        .dout (sram_dout[191:128])
    );
    fme_sram_sp256x64 u_win_c1_b0 (
        .clk  (clk),
        .men  (win_men[3]),
        .wen  (wr_wen[3]),
        .ren  (rd_men[3]),
        .addr (win_addr[31:24]),
        .din  (wr_din[63:0]),
        .dout (sram_dout[255:192])
    );
    fme_sram_sp256x64 u_win_c1_b1 (
        .clk  (clk),
        .men  (win_men[4]),
        .wen  (wr_wen[4]),
        .ren  (rd_men[4]),
        .addr (win_addr[39:32]),
        .din  (wr_din[127:64]),
        .dout (sram_dout[319:256])
    );
    fme_sram_sp256x64 u_win_c1_b2 (
        .clk  (clk),
        .men  (win_men[5]),
        .wen  (wr_wen[5]),
        .ren  (rd_men[5]),
        .addr (win_addr[47:40]),
        .din  (wr_din[191:128]),
        .dout (sram_dout[383:320])
    );
    // ------------------------------------------------------------------------
    // Current memory
    // ------------------------------------------------------------------------

    fme_current_writer u_cur_wr (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cur_valid      (cur_valid),
        .cur_ready      (cur_ready),
        .cur_data       (cur_data),
        .cur_slot_ready (cur_slot_ready),
        .cur_slot       (cur_slot),
        .cur_take       (cur_take),
        .cur_release    (cur_release),
        .cur_rd_en      (cur_rd_en),
        .cur_rd_addr    (iss_cur_addr),
        .cur_row_a      (cur_row_a),
        .cur_row_b      (cur_row_b),
        .a_men          (cur_a_men),
        .a_wen          (cur_a_wen),
        .a_addr         (cur_a_addr),
        .a_din          (cur_a_din),
        .b_men          (cur_b_men),
        .b_ren          (cur_b_ren),
        .b_addr         (cur_b_addr),
        .b_dout         (cur_b_dout)
    );

    fme_sram_tp256x32 u_cur (
        .clk    (clk),
        .a_men  (cur_a_men),
        .a_wen  (cur_a_wen),
        .a_addr (cur_a_addr),
        .a_din  (cur_a_din),
        .b_men  (cur_b_men),
        .b_ren  (cur_b_ren),
        .b_addr (cur_b_addr),
        .b_dout (cur_b_dout)
    );

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    fme_descriptor u_desc (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .start         (mb_take),
        .next_ready    (desc_complete),
        .next_qp       (next_qp),
        .avail         (avail),
        .nb_b0         (nb_b0),
        .nb_b1         (nb_b1),
        .nb_c          (nb_c),
        .nb_d          (nb_d),
        .mv_int        (mv_int),
        .clamped       (clamped)
    );

    fme_config_ring u_ring (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_domain_rst_n),
        .ring_din    (ring_din),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .ring_dout   (ring_dout),
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .take        (mb_take),
        .qp          (next_qp),
        .lambda      (lambda),
        .mask        (mask)
    );

    fme_sequencer #(
        .COLUMNS (COLUMNS)
    ) u_seq (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .win_full       (win_full),
        .cur_slot_ready (cur_slot_ready),
        .cur_slot       (cur_slot),
        .desc_complete  (desc_complete),
        .res_room       (res_room),
        .prd_room       (prd_room),
        .mb_take        (mb_take),
        .mb_start       (mb_start),
        .mask           (mask),
        .mv_int         (mv_int),
        .md_done        (md_done),
        .md_mode        (md_mode),
        .iss_valid      (iss_valid),
        .iss_copy       (iss_copy),
        .iss_row        (iss_row),
        .iss_col        (iss_col),
        .iss_cur_addr   (iss_cur_addr),
        .iss_tag        (iss_tag),
        .win_release    (win_release),
        .cur_take       (cur_take),
        .cur_release    (cur_release),
        .pred_part      (pred_part),
        .sel_valid      (sel_valid),
        .sel_tag        (sel_tag),
        .cand_valid     (cand_valid),
        .cand_tag       (cand_tag),
        .pred_valid     (pred_valid)
    );

    // ------------------------------------------------------------------------
    // Front datapath
    // ------------------------------------------------------------------------

    fme_window_reader #(
        .COLUMNS (COLUMNS)
    ) u_win_rd (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .iss_valid        (iss_valid),
        .iss_copy         (iss_copy),
        .iss_row          (iss_row),
        .iss_col          (iss_col),
        .iss_tag          (iss_tag),
        .rd_men           (rd_men),
        .rd_addr          (rd_addr),
        .sram_dout        (sram_dout),
        .transport_valid  (transport_valid),
        .transport_tag    (transport_tag),
        .transport_rotate (transport_rotate),
        .transport_shift  (transport_shift),
        .transport_data   (transport_data)
    );

    fme_aligner #(
        .COLUMNS (COLUMNS)
    ) u_align (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .transport_valid  (transport_valid),
        .transport_tag    (transport_tag),
        .transport_rotate (transport_rotate),
        .transport_shift  (transport_shift),
        .transport_data   (transport_data),
        .align_valid      (align_valid),
        .align_tag        (align_tag),
        .align_pixels     (align_pixels)
    );

    // The transport register runs one cycle ahead of the aligner output and
    // gives the filters their early enables
    fme_interpolator #(
        .COLUMNS (COLUMNS)
    ) u_interp (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .early_valid      (transport_valid),
        .early_mc         (transport_tag[8]),
        .early_part       (transport_tag[7:4]),
        .align_valid      (align_valid),
        .align_tag        (align_tag),
        .align_pixels     (align_pixels),
        .kind_known       (kind_known),
        .kind_part        (kind_part),
        .kind_fraction    (kind_fraction),
        .filter_valid     (filter_valid),
        .filter_tag       (filter_tag),
        .sample_valid     (sample_valid),
        .sample_tag       (sample_tag),
        .full_upper       (full_upper),
        .full_lower       (full_lower),
        .horizontal_upper (horizontal_upper),
        .horizontal_lower (horizontal_lower),
        .vertical_upper   (vertical_upper),
        .vertical_lower   (vertical_lower),
        .centre_upper     (centre_upper),
        .centre_lower     (centre_lower)
    );

    fme_candidates #(
        .COLUMNS (COLUMNS)
    ) u_cand (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .filter_valid     (filter_valid),
        .filter_out       (filter_tag[9]),
        .filter_mc        (filter_tag[8]),
        .sample_valid     (sample_valid),
        .sample_tag       (sample_tag),
        .full_upper       (full_upper),
        .full_lower       (full_lower),
        .horizontal_upper (horizontal_upper),
        .horizontal_lower (horizontal_lower),
        .vertical_upper   (vertical_upper),
        .vertical_lower   (vertical_lower),
        .centre_upper     (centre_upper),
        .centre_lower     (centre_lower),
        .pred_frac        (pred_frac),
        .pred_valid       (pred_valid),
        .mc_off           (mc_off),
        .sel_valid        (sel_valid),
        .sel_tag          (sel_tag),
        .cand_valid       (cand_valid),
        .cand_tag         (cand_tag),
        .cand_pix         (cand_pix),
        .kind_known       (kind_known),
        .kind_part        (kind_part),
        .kind_fraction    (kind_fraction)
    );

    // ------------------------------------------------------------------------
    // Back datapath
    // ------------------------------------------------------------------------
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd0 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[0*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_a),
        .satd       (satd[15:0]),
        .satd_done  (satd_done[0])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd1 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[1*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_a),
        .satd       (satd[31:16]),
        .satd_done  (satd_done[1])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd2 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[2*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_a),
        .satd       (satd[47:32]),
        .satd_done  (satd_done[2])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd3 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[3*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_a),
        .satd       (satd[63:48]),
        .satd_done  (satd_done[3])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd4 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[4*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_a),
        .satd       (satd[79:64]),
        .satd_done  (satd_done[4])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd5 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[5*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_b),
        .satd       (satd[95:80]),
        .satd_done  (satd_done[5])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd6 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[6*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_b),
        .satd       (satd[111:96]),
        .satd_done  (satd_done[6])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd7 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[7*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_b),
        .satd       (satd[127:112]),
        .satd_done  (satd_done[7])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd8 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[8*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_b),
        .satd       (satd[143:128]),
        .satd_done  (satd_done[8])
    );
    fme_satd #(
        .COLUMNS (COLUMNS)
    ) u_satd9 (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .sel_valid  (sel_valid),
        .sel_tag    (sel_tag),
        .cand_valid (cand_valid),
        .cand_tag   (cand_tag),
        .cand_pix   (cand_pix[9*PIXELS +: PIXELS]),
        .cur_pix    (cur_row_b),
        .satd       (satd[159:144]),
        .satd_done  (satd_done[9])
    );
    fme_rate_cost u_rate (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .start     (partition_start),
        .part      (sel_tag[7:4]),
        .pred_mv   (pred_mv),
        .pred_frac (pred_frac),
        .mv_int    (mv_int),
        .lambda    (lambda),
        .rate      (rate),
        .rate_part (rate_part),
        .rate_frac (rate_frac),
        .rate_mv   (rate_mv)
    );

    fme_compare u_cmp (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .satd      (satd),
        .satd_done (satd_done[0]),
        .rate      (rate),
        .part      (rate_part),
        .frac      (rate_frac),
        .mv        (rate_mv),
        .cmp_done  (cmp_done),
        .cmp_part  (cmp_part),
        .cmp_index (cmp_index),
        .cmp_cost  (cmp_cost),
        .cmp_off   (cmp_off),
        .cmp_vec   (cmp_vec)
    );

    fme_predictor u_pred (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .mb_start   (mb_start),
        .avail      (avail),
        .nb_b0      (nb_b0),
        .nb_b1      (nb_b1),
        .nb_c       (nb_c),
        .nb_d       (nb_d),
        .pred_part  (pred_part),
        .cmp_done   (cmp_done),
        .cmp_part   (cmp_part),
        .cmp_vec    (cmp_vec),
        .left_write (md_done),
        .left_a0    (left_a0),
        .left_a1    (left_a1),
        .pred_mv    (pred_mv),
        .pred_frac  (pred_frac),
        .pred_valid (pred_valid)
    );

    fme_mode_decision u_mode (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .mb_start    (mb_start),
        .mask        (mask),
        .clamped     (clamped),
        .mv_int      (mv_int),
        .cmp_done    (cmp_done),
        .cmp_part    (cmp_part),
        .cmp_cost    (cmp_cost),
        .cmp_off     (cmp_off),
        .md_done     (md_done),
        .md_mode     (md_mode),
        .md_cost     (md_cost),
        .md_quad_vec (md_quad_vec),
        .md_mask     (md_mask),
        .md_clamped  (md_clamped),
        .sel_part    (sel_tag[7:4]),
        .mc_off      (mc_off),
        .left_a0     (left_a0),
        .left_a1     (left_a1)
    );

    // ------------------------------------------------------------------------
    // Output streams
    // ------------------------------------------------------------------------

    fme_result u_res (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .md_done     (md_done),
        .md_mode     (md_mode),
        .md_clamped  (md_clamped),
        .md_mask     (md_mask),
        .md_cost     (md_cost),
        .md_quad_vec (md_quad_vec),
        .res_room    (res_room),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data)
    );

    fme_prediction_out u_prd (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .mb_start    (mb_start),
        .cand_valid  (cand_valid),
        .cand_mc     (cand_tag[8]),
        .cand_pixels (cand_pix[31:0]),
        .prd_room    (prd_room),
        .prd_valid   (prd_valid),
        .prd_ready   (prd_ready),
        .prd_data    (prd_data)
    );

endmodule
