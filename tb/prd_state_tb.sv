// Top-level testbench with probes on the slice clock gates and memories
`timescale 1ns / 1ps

// Clock gate probe
//
// A pulse of the gated clock must follow a low phase of clk in which the gate was enabled. The
// enable comes from registers, so it is steady through every low phase and is sampled there.
module clock_gate_probe (
  input wire clk,
  input wire enable,
  input wire gated_clk
);

  bit sampled = 1'b0;
  bit enabled = 1'b0;

  initial
    prd_state_tb.gate_probes++;

  always @(negedge clk) begin
    sampled = 1'b1;
    enabled = enable;
  end

  always @(posedge gated_clk)
    if (sampled && !enabled) begin
      $display("BENCH FAIL: %m: gated clock pulsed with its gate disabled (at %0t)", $time);
      $error("gated clock pulsed with its gate disabled");
      $finish;
    end

endmodule

// Memory probe
//
// Every word read after a core reset must have been written since it, because the slices clear
// their bins and write each group's tones before they read them. A read of an older word uses
// contents that the reset should have made meaningless.
module memory_probe #(
  parameter int ADDR_WIDTH = 9
) (
  input wire                  clk,
  input wire                  core_rst_n,
  input wire                  port0_select_n,
  input wire                  port0_write_n,
  input wire [ADDR_WIDTH-1:0] port0_address,
  input wire                  port1_select_n,
  input wire [ADDR_WIDTH-1:0] port1_address
);

  localparam int WORDS = 1 << ADDR_WIDTH;

  bit [WORDS-1:0] written = '0;

  initial
    prd_state_tb.memory_probes++;

  task automatic stale_read(input int port, input logic [ADDR_WIDTH-1:0] address);
    $display("BENCH FAIL: %m: port %0d reads word %0d, not written since the core reset (at %0t)",
             port, address, $time);
    $error("memory word read before it was written after the core reset");
    $finish;
  endtask

  always @(negedge core_rst_n)
    written = '0;

  // inputs are taken at the rising edge, before the registers that drive them change
  always @(posedge clk)
    if (core_rst_n) begin
      if (!port0_select_n && port0_write_n)
        if (!written[port0_address])
          stale_read(0, port0_address);
      if (!port1_select_n && !written[port1_address])
        stale_read(1, port1_address);
      if (!port0_select_n && !port0_write_n)
        written[port0_address] = 1'b1;
    end

endmodule

// Bench

module prd_state_tb;

  localparam int SLICES = 3;

  int gate_probes = 0;
  int memory_probes = 0;

  prd_tb u_bench ();

  // A bind that no longer matches a cell would leave the run checking nothing.
  initial begin
    #1;
    if (gate_probes != SLICES || memory_probes != 5 * SLICES) begin
      $display("BENCH FAIL: %0d clock gate and %0d memory probes bound, %0d and %0d expected",
               gate_probes, memory_probes, SLICES, 5 * SLICES);
      $error("probes missing");
      $finish;
    end
    $display("prd_state_tb: %0d clock gate and %0d memory probes bound", gate_probes, memory_probes);
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 clock_gate_probe u_gate_probe (
  .clk       (CLK),
  .enable    (GATE),
  .gated_clk (GCLK)
);

bind sky130_sram_2kbyte_1rw1r_32x512_8 memory_probe #(.ADDR_WIDTH(9)) u_memory_probe (
  .clk            (clk0),
  .core_rst_n     (prd_state_tb.u_bench.rst_n),
  .port0_select_n (csb0),
  .port0_write_n  (web0),
  .port0_address  (addr0),
  .port1_select_n (csb1),
  .port1_address  (addr1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 memory_probe #(.ADDR_WIDTH(8)) u_memory_probe (
  .clk            (clk0),
  .core_rst_n     (prd_state_tb.u_bench.rst_n),
  .port0_select_n (csb0),
  .port0_write_n  (web0),
  .port0_address  (addr0),
  .port1_select_n (csb1),
  .port1_address  (addr1)
);
