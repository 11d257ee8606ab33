// Scan shift test of the prd netlist: a random stream through every chain
`timescale 1ns / 1ps

module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 8192;
    localparam int SPARE = 16;
    localparam int MAX_CYCLES = 2 * MAX_LENGTH + 4 * SPARE;

    logic       tester_clk = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;
    wire [63:0] rpt_data;
    wire        rpt_valid;

    prd dut (
        .smp_data    (128'd0),
        .smp_valid   (1'b0),
        .smp_carrier (2'd0),
        .smp_cfg     (1'b0),
        .smp_frame   (1'b0),
        .smp_clk     (tester_clk),
        .smp_rst_n   (1'b1),
        .clk         (tester_clk),
        .rst_n       (1'b1),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (1'b1),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    always #20 tester_clk = ~tester_clk;

    int   length [CHAINS];
    bit   invert [CHAINS];
    logic sent [CHAINS][MAX_CYCLES];
    logic seen [CHAINS][MAX_CYCLES];

    // one 32-bit Galois LFSR per chain, seeded apart
    logic [31:0] lfsr [CHAINS];

    function automatic logic step_lfsr(int chain);
        logic out = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
        return out;
    endfunction

    // A chain matches at delay d when every bit of its pattern comes back d cycles later.
    function automatic bit comes_back(int chain, int delay);
        for (int t = 0; t < length[chain] + SPARE; t++) begin
            if (seen[chain][t + delay] !== (sent[chain][t] ^ invert[chain])) return 0;
        end
        return 1;
    endfunction

    function automatic int first_mismatch(int chain, int delay);
        for (int t = 0; t < length[chain] + SPARE; t++) begin
            if (seen[chain][t + delay] !== (sent[chain][t] ^ invert[chain])) return t;
        end
        return -1;
    endfunction

    initial begin
        automatic int seed = 1;
        automatic int cycles = 0;
        automatic int failures = 0;

        void'($value$plusargs("seed=%d", seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            length[chain] = -1;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL: no usable +length%0d", chain);
                $finish;
            end
            // an odd number of inverters on the scan path returns the pattern inverted
            invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
            lfsr[chain] = 32'h1234_5678 ^ (32'(seed) * 32'h9e37_79b9) ^ (32'(chain + 1) << 20);
            if (length[chain] * 2 + 2 * SPARE > cycles) cycles = length[chain] * 2 + 2 * SPARE;
        end

        // Each falling edge samples scan_out and then drives the next scan_in bit, so the bit
        // sent in cycle t reaches scan_out in cycle t + L through a chain of L flops.
        for (int t = 0; t < cycles; t++) begin
            @(negedge tester_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][t] = scan_out[chain];
                sent[chain][t] = step_lfsr(chain);
                scan_in[chain] = sent[chain][t];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int found = -1;
            for (int delay = 0; delay + length[chain] + SPARE <= cycles; delay++) begin
                if (comes_back(chain, delay)) begin
                    found = delay;
                    break;
                end
            end
            if (found == length[chain]) begin
                $display("SCAN chain %0d: %0d flops, pattern of %0d bits back after %0d cycles: pass",
                         chain, length[chain], length[chain] + SPARE, found);
            end else if (found >= 0) begin
                $display("SCAN chain %0d: %0d flops, pattern back after %0d cycles: FAIL (wrong length)",
                         chain, length[chain], found);
                failures++;
            end else begin
                $display("SCAN chain %0d: %0d flops, pattern never comes back, first bad bit %0d (scan_out %b): FAIL (broken)",
                         chain, length[chain], first_mismatch(chain, length[chain]),
                         seen[chain][length[chain] + first_mismatch(chain, length[chain])]);
                failures++;
            end
        end
        if (failures == 0) $display("SCAN PASS");
        else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end
endmodule
