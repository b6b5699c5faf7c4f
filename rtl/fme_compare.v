// ============================================================================
// fme_compare.v
// Candidate cost add and ten-way minimum
// ============================================================================

module fme_compare (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // partition SATD and rates
    input  wire [159:0] satd,
    input  wire         satd_done,
    input  wire [139:0] rate,

    // partition of the rates
    input  wire [3:0]   part,
    input  wire [3:0]   frac,
    input  wire [15:0]  mv,

    // winner
    output reg          cmp_done,
    output reg  [3:0]   cmp_part,
    output reg  [3:0]   cmp_index,
    output reg  [15:0]  cmp_cost,
    output reg  [5:0]   cmp_off,
    output wire [19:0]  cmp_vec
);

    reg          cost_valid;
    reg  [159:0] cost;
    reg  [3:0]   cost_part;
    reg  [3:0]   cost_frac;
    reg  [15:0]  cost_mv;
    reg          group_valid;
    reg  [31:0]  group_cost;
    reg  [7:0]   group_index;
    reg  [11:0]  group_off;
    reg  [3:0]   group_part;
    reg  [15:0]  group_mv;
    reg  [15:0]  cmp_mv;
    wire [159:0] cost_next;
    wire         compare_clk;
    wire         cost_clk;

    // ---- Clock gate ---------------------------------------------------------

    wire gate_enable = satd_done | cost_valid | group_valid | cmp_done;

    fme_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    // ---- Cost add -----------------------------------------------------------

    // Both operands are held at zero outside the hand-off cycle, so the adders
    // stay quiet while the partition streams.
    genvar c;

    generate
        for (c = 0; c < 10; c = c + 1) begin : g_add
            wire [15:0] satd_held = satd[c*16 +: 16] & {16{satd_done}};
            wire [13:0] rate_held = rate[c*14 +: 14] & {14{satd_done}};
            assign cost_next[c*16 +: 16] = satd_held + {2'b00, rate_held};
        end
    endgenerate

    always @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_valid <= 1'b0;
        end else begin
            cost_valid <= satd_done;
        end
    end

    fme_clock_gate u_gate_cost (
        .clk         (clk),
        .enable      (satd_done),
        .test_enable (scan_en),
        .gated_clk   (cost_clk)
    );

    always @(posedge cost_clk) begin
        cost      <= cost_next;
        cost_part <= part;
        cost_frac <= frac;
        cost_mv   <= mv;
    end

    // ---- Group minimum ------------------------------------------------------

    // Each group of five compares every pair at once. Entry i wins when it is
    // below every earlier entry and not above any later one.
    wire [2:0]  fx = {1'b0, cost_frac[1:0]};
    wire [2:0]  fy = {1'b0, cost_frac[3:2]};
    wire [59:0] candidate_off;
    wire [31:0] group_cost_next;
    wire [7:0]  group_index_next;
    wire [11:0] group_off_next;

    assign candidate_off[0*6 +: 6] = {fy + 3'd1, fx + 3'd1};
    assign candidate_off[1*6 +: 6] = {fy,        fx + 3'd1};
    assign candidate_off[2*6 +: 6] = {fy + 3'd2, fx + 3'd1};
    assign candidate_off[3*6 +: 6] = {fy + 3'd1, fx};
    assign candidate_off[4*6 +: 6] = {fy + 3'd1, fx + 3'd2};
    assign candidate_off[5*6 +: 6] = {3'd1, 3'd1};
    assign candidate_off[6*6 +: 6] = {3'd0, 3'd0};
    assign candidate_off[7*6 +: 6] = {3'd0, 3'd2};
    assign candidate_off[8*6 +: 6] = {3'd2, 3'd0};
    assign candidate_off[9*6 +: 6] = {3'd2, 3'd2};

    genvar g;
    genvar i;
    genvar j;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_group
            wire [4:0]  win;
            wire [79:0] cost_pick;
            wire [19:0] index_pick;
            wire [29:0] off_pick;

            for (i = 0; i < 5; i = i + 1) begin : g_entry
                localparam [3:0] NUMBER = g * 5 + i;
                wire [15:0] own = cost[(g*5+i)*16 +: 16];
                wire [4:0]  beats;

                for (j = 0; j < 5; j = j + 1) begin : g_other
                    if (j < i) begin : g_earlier
                        assign beats[j] = own < cost[(g*5+j)*16 +: 16];
                    end else if (j > i) begin : g_later
                        assign beats[j] = own <= cost[(g*5+j)*16 +: 16];
                    end else begin : g_self
                        assign beats[j] = 1'b1;
                    end
                end

                assign win[i] = &beats;
                assign cost_pick[i*16 +: 16] = own & {16{win[i]}};
                assign index_pick[i*4 +: 4] = NUMBER & {4{win[i]}};
                assign off_pick[i*6 +: 6] = candidate_off[(g*5+i)*6 +: 6] & {6{win[i]}};
            end

            assign group_cost_next[g*16 +: 16] = cost_pick[15:0] | cost_pick[31:16] | cost_pick[47:32] | cost_pick[63:48] | cost_pick[79:64];
            assign group_index_next[g*4 +: 4] = index_pick[3:0] | index_pick[7:4] | index_pick[11:8] | index_pick[15:12] | index_pick[19:16];
            assign group_off_next[g*6 +: 6] = off_pick[5:0] | off_pick[11:6] | off_pick[17:12] | off_pick[23:18] | off_pick[29:24];
        end
    endgenerate

    always @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= cost_valid;
        end
    end

    always @(posedge compare_clk) begin
        if (cost_valid) begin
            group_cost  <= group_cost_next;
            group_index <= group_index_next;
            group_off   <= group_off_next;
            group_part  <= cost_part;
            group_mv    <= cost_mv;
        end
    end

    // ---- Final minimum ------------------------------------------------------

    wire second = group_cost[31:16] < group_cost[15:0];

    always @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            cmp_done <= 1'b0;
        end else begin
            cmp_done <= group_valid;
        end
    end

    always @(posedge compare_clk) begin
        if (group_valid) begin
            cmp_part  <= group_part;
            cmp_mv    <= group_mv;
            cmp_index <= second ? group_index[7:4] : group_index[3:0];
            cmp_cost  <= second ? group_cost[31:16] : group_cost[15:0];
            cmp_off   <= second ? group_off[11:6] : group_off[5:0];
        end
    end

    // ---- Refined vector -----------------------------------------------------

    wire [9:0] vec_x = {cmp_mv[7:0], 2'b00} + {7'd0, cmp_off[2:0]} - 10'd1;
    wire [9:0] vec_y = {cmp_mv[15:8], 2'b00} + {7'd0, cmp_off[5:3]} - 10'd1;

    assign cmp_vec = {vec_y, vec_x};

endmodule
