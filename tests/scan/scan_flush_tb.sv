// ============================================================================
// scan_flush_tb.sv
// Flush of every scan chain of an fme netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS    = 11;
    localparam int MAX_BITS  = 8192;
    localparam real PERIOD   = 50.0;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic              clk         = 1'b0;
    logic              ring_clk    = 1'b0;
    logic              scan_en     = 1'b0;
    logic              test_mode   = 1'b0;
    logic [CHAINS-1:0] scan_in     = '0;
    logic [CHAINS-1:0] scan_out;
    logic              win_ready;
    logic              cur_ready;
    logic              desc_ready;
    logic              res_valid;
    logic [63:0]       res_data;
    logic              prd_valid;
    logic [31:0]       prd_data;
    logic              ring_dout;

    // Resets stay released: in test mode they come straight from the pins.
    fme dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .win_valid   (1'b0),
        .win_ready   (win_ready),
        .win_data    (128'd0),
        .cur_valid   (1'b0),
        .cur_ready   (cur_ready),
        .cur_data    (32'd0),
        .desc_valid  (1'b0),
        .desc_ready  (desc_ready),
        .desc_data   (64'd0),
        .res_valid   (res_valid),
        .res_ready   (1'b0),
        .res_data    (res_data),
        .prd_valid   (prd_valid),
        .prd_ready   (1'b0),
        .prd_data    (prd_data),
        .ring_clk    (ring_clk),
        .ring_rst_n  (1'b1),
        .ring_din    (1'b0),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .ring_dout   (ring_dout),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain lengths and patterns
    // ------------------------------------------------------------------------

    int unsigned length  [CHAINS];
    int unsigned bits    [CHAINS];
    bit          pattern [CHAINS][MAX_BITS];
    int unsigned margin;
    int unsigned seed;
    int unsigned edges;

    function automatic bit expected_bit(int chain, int unsigned position);
        // Ones follow the pattern, so every chain ends the flush holding ones
        return position < bits[chain] ? pattern[chain][position] : 1'b1;
    endfunction

    // One 50 ns cycle: inputs change while both clocks are low, scan_out is
    // sampled 5 ns before the rising edge
    task automatic shift_cycle(input logic [CHAINS-1:0] data);
        scan_in = data;
        #(PERIOD / 2.0 - 5.0);
    endtask

    task automatic clock_edge();
        #5.0;
        clk      = 1'b1;
        ring_clk = 1'b1;
        #(PERIOD / 2.0);
        clk      = 1'b0;
        ring_clk = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    initial begin : flush
        string       text;
        int unsigned state;
        int unsigned errors;
        int unsigned chain_errors [CHAINS];
        int          first_chain;
        int unsigned first_bit;
        int unsigned bit_index;
        int          count;
        int          first;
        logic [CHAINS-1:0] data;

        if (!$value$plusargs("margin=%d", margin))
            margin = 64;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // Lengths as +lengths=L0,L1,...,L10
        if (!$value$plusargs("lengths=%s", text))
            text = "";
        length = '{default: 0};
        count = 0;
        first = 0;
        for (int position = 0; position <= text.len(); position++) begin
            if (position == text.len() || text[position] == ",") begin
                if (count < CHAINS)
                    length[count] = text.substr(first, position - 1).atoi();
                count++;
                first = position + 1;
            end
        end
        if (count != CHAINS) begin
            $display("SCAN FAIL: %0d chain lengths given, %0d expected", count, CHAINS);
            $finish;
        end

        edges = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] == 0) begin
                $display("SCAN FAIL: no length for chain %0d", chain);
                $finish;
            end
            bits[chain] = length[chain] + margin;
            if (2 * length[chain] + margin + 1 > MAX_BITS) begin
                $display("SCAN FAIL: chain %0d of %0d flops exceeds the bench", chain, length[chain]);
                $finish;
            end
            if (2 * length[chain] + margin + 1 > edges)
                edges = 2 * length[chain] + margin + 1;

            // Xorshift per chain
            state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
            for (int position = 0; position < MAX_BITS; position++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][position] = state[7];
            end
        end

        // Shift mode
        scan_en   = 1'b1;
        test_mode = 1'b1;
        #(PERIOD);

        errors      = 0;
        first_chain = -1;
        first_bit   = 0;
        chain_errors = '{default: 0};

        // Before edge e, the last flop of a chain of length L holds the bit
        // shifted in at edge e - L
        for (int unsigned edge_index = 0; edge_index < edges; edge_index++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                data[chain] = expected_bit(chain, edge_index);
            shift_cycle(data);

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_index >= length[chain]) begin
                    bit_index = edge_index - length[chain];
                    if (scan_out[chain] !== expected_bit(chain, bit_index)) begin
                        if (first_chain < 0) begin
                            first_chain = chain;
                            first_bit   = bit_index;
                            $display("MISMATCH chain %0d bit %0d (edge %0d): expected %0b got %0b",
                                     chain, bit_index, edge_index, expected_bit(chain, bit_index),
                                     scan_out[chain]);
                        end
                        errors++;
                        chain_errors[chain]++;
                    end
                end
            end
            clock_edge();
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
                     edges - length[chain], chain_errors[chain]);

        // Scan outputs with test_mode low
        // Every last flop holds a one here, so each output must fall with test_mode.
        shift_cycle('1);
        if (scan_out !== '1) begin
            $display("MISMATCH scan_out %b before test_mode falls, expected all ones", scan_out);
            errors++;
        end
        test_mode = 1'b0;
        #1.0;
        if (scan_out !== '0) begin
            $display("MISMATCH scan_out %b with test_mode low and clocks stopped", scan_out);
            errors++;
        end
        #(PERIOD / 2.0 - 6.0);
        clock_edge();
        for (int cycle = 0; cycle < 64; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                data[chain] = pattern[chain][cycle];
            shift_cycle(data);
            if (scan_out !== '0) begin
                $display("MISMATCH scan_out %b with test_mode low, cycle %0d", scan_out, cycle);
                errors++;
            end
            clock_edge();
        end

        if (errors == 0) begin
            $display("SCAN PASS: %0d chains, %0d shift edges, margin %0d", CHAINS, edges, margin);
        end else begin
            if (first_chain >= 0)
                $display("first failing chain %0d bit %0d", first_chain, first_bit);
            $display("SCAN FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
