// Top-level testbench with a probe on each slice's estimator

// Estimator probe
// A block completes only while one is in flight. A block end counted too early drives the count
// of blocks in the FFT negative, which the reports themselves can hide.

module estimator_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       block_done,
  input logic [2:0] blocks_pending
);

  initial begin
    prd_estimator_tb.estimator_probes++;
  end

  always @(posedge clk)
    if (rst_n && block_done && blocks_pending == 3'd0) begin
      $display("BENCH FAIL: %m: a block ended with none in flight");
      $error("block end without a block");
    end

endmodule

// Bench

module prd_estimator_tb;

  localparam int SLICES = 3;

  int estimator_probes = 0;

  prd_tb u_bench ();

  // A bind that no longer matches would leave the run checking nothing.
  initial begin
    #1;
    if (estimator_probes != SLICES) begin
      $display("BENCH FAIL: %0d estimator probes bound, %0d expected", estimator_probes, SLICES);
      $error("probes missing");
      $finish;
    end
    $display("prd_estimator_tb: %0d estimator probes bound", estimator_probes);
  end

endmodule

bind estimator estimator_probe u_estimator_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .block_done     (block_done),
  .blocks_pending (blocks_pending)
);
