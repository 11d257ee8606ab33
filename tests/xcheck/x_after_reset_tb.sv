// Known report outputs from an unknown start, during and after reset
`timescale 1ns / 1ps

module x_after_reset_tb;
    localparam real CLK_HALF = 5.0;
    localparam real SMP_CLK_HALF = 16.276;
    localparam int RESET_SMP_CYCLES = 8;
    localparam int RUN_CYCLES = 200;

    logic clk = 1'b0;
    logic smp_clk = 1'b0;
    logic rst_n = 1'b0;
    logic smp_rst_n = 1'b0;
    wire [63:0] rpt_data;
    wire        rpt_valid;
    wire  [7:0] scan_out;

    prd dut (
        .smp_data    (128'd0),
        .smp_valid   (1'b0),
        .smp_carrier (2'd0),
        .smp_cfg     (1'b0),
        .smp_frame   (1'b0),
        .smp_clk     (smp_clk),
        .smp_rst_n   (smp_rst_n),
        .clk         (clk),
        .rst_n       (rst_n),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (1'b1),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (8'd0),
        .scan_out    (scan_out)
    );

    always #(CLK_HALF) clk = ~clk;
    always #(SMP_CLK_HALF) smp_clk = ~smp_clk;

    int errors = 0;
    int reset_samples = 0;
    int run_samples = 0;
    bit in_reset = 1'b1;

    task automatic complain(string what);
        errors++;
        if (errors <= 10) $display("XCHECK %0t: %s", $realtime, what);
    endtask

    // Outputs are sampled on the falling edge of clk, half a cycle after they change. During
    // reset the check starts behind the first rising edge, which applies the reset.
    initial begin
        $timeformat(-9, 1, " ns", 0);
        @(posedge clk);
        forever begin
            @(negedge clk);
            if (in_reset) begin
                reset_samples++;
                if (rpt_valid !== 1'b0) complain($sformatf("rpt_valid is %b during reset", rpt_valid));
            end else begin
                run_samples++;
                if ($isunknown(rpt_valid)) begin
                    complain($sformatf("rpt_valid is %b after reset", rpt_valid));
                end else if (rpt_valid) begin
                    complain($sformatf("report %h with idle inputs", rpt_data));
                    if ($isunknown(rpt_data)) complain($sformatf("rpt_data is %h with rpt_valid", rpt_data));
                end
            end
        end
    end

    initial begin
        repeat (RESET_SMP_CYCLES) @(posedge smp_clk);
        @(negedge smp_clk);
        rst_n = 1'b1;
        smp_rst_n = 1'b1;
        in_reset = 1'b0;
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        #1;
        $display("XCHECK %0d clk cycles checked during reset, %0d after", reset_samples, run_samples);
        if (errors == 0 && reset_samples > 0 && run_samples >= RUN_CYCLES) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL: %0d errors", errors);
            $error("unknown or unexpected report outputs");
        end
        $finish;
    end
endmodule
