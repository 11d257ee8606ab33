// Slice clock gates with the slices unconfigured, in functional operation and in scan shift
`timescale 1ns / 1ps

// Gate probe
//
// Bound to the kit's gating cell, which stays a cell in every form of the RTL, so the pulse
// counts reach the bench without naming any instance inside the design.
module slice_gate_probe (
  input wire gated_clk
);

  int index;

  initial begin
    index = prd_clock_gate_tb.gate_probes;
    prd_clock_gate_tb.gate_probes++;
  end

  always @(posedge gated_clk)
    if (index < prd_clock_gate_tb.MAX_GATES)
      prd_clock_gate_tb.gate_pulses[index]++;

endmodule

// Bench

module prd_clock_gate_tb;

  localparam int SLICES = 3;
  localparam int MAX_GATES = 8;
  localparam real CLK_PERIOD_NS = 10.0;
  localparam real SMP_PERIOD_NS = 32.552;
  localparam real TESTER_PERIOD_NS = 40.0;
  localparam real BUS_DELAY_NS = 2.0;
  localparam int SHIFT_CYCLES = 200;

  // DUT ports
  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic [127:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic [1:0] smp_carrier = '0;
  logic smp_cfg = 1'b0;
  logic smp_frame = 1'b0;
  logic rpt_ready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [63:0] rpt_data;
  wire rpt_valid;
  wire [7:0] scan_out;

  prd dut (
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_carrier(smp_carrier),
    .smp_cfg(smp_cfg),
    .smp_frame(smp_frame),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .clk(clk),
    .rst_n(rst_n),
    .rpt_data(rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // probe results
  int gate_probes = 0;
  int gate_pulses [MAX_GATES];
  int clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0t)", reason, $time);
    $error("%s", reason);
    $finish;
  endtask

  task automatic clear_counts();
    for (int gate = 0; gate < MAX_GATES; gate++)
      gate_pulses[gate] = 0;
    clk_edges = 0;
  endtask

  function automatic string show_counts();
    string text = "";
    for (int gate = 0; gate < gate_probes; gate++)
      text = {text, $sformatf(" %0d", gate_pulses[gate])};
    return text;
  endfunction

  // Clocks
  //
  // In shift one tester clock drives both clock ports. The functional clocks stop low before it
  // starts, and start again only after it has stopped low.
  bit functional_clocks = 1'b1;
  bit tester_clock = 1'b0;

  initial
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (!tester_clock && (functional_clocks || clk))
        clk = ~clk;
    end

  // an odd picosecond phase keeps the smp_clk edges off the clk edges
  initial begin
    #3.217;
    forever begin
      #(SMP_PERIOD_NS / 2.0);
      if (!tester_clock && (functional_clocks || smp_clk))
        smp_clk = ~smp_clk;
    end
  end

  initial
    forever begin
      #(TESTER_PERIOD_NS / 2.0);
      if (tester_clock) begin
        clk = ~clk;
        smp_clk = clk;
      end
    end

  // Sample bus
  task automatic bus_cycle(input logic valid, input logic [1:0] carrier, input logic cfg,
                           input logic frame, input logic [127:0] data);
    @(posedge smp_clk);
    #(BUS_DELAY_NS);
    smp_valid = valid;
    smp_carrier = carrier;
    smp_cfg = cfg;
    smp_frame = frame;
    smp_data = data;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      bus_cycle(1'b0, 2'd0, 1'b0, 1'b0, '0);
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // enable, format 0, 40 ms period, 8 ms start, one repetition, 12 candidates, SFN 0
  function automatic logic [127:0] packet(input logic enable);
    logic [127:0] data = '0;
    data[0] = enable;
    data[27:19] = 9'd101;
    data[61:38] = 24'd1;
    return data;
  endfunction

  // Both resets at once, held for 8 sample periods
  task automatic reset_both();
    @(posedge smp_clk);
    #(BUS_DELAY_NS);
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    idle_cycles(8);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    idle_cycles(10);
  endtask

  // Unconfigured traffic
  //
  // Beats of every carrier, frame beats among them, a sample reset and rpt_ready changes. After a
  // core reset only a packet has an effect, so no slice may see a clock edge.
  task automatic unconfigured_traffic(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      bus_cycle(1'b1, 2'(beat % 4), 1'b0, (beat % 97) == 5, random_beat());
      idle_cycles(1);
      if (beat == beats / 2) begin
        smp_rst_n = 1'b0;
        idle_cycles(6);
        smp_rst_n = 1'b1;
        idle_cycles(10);
      end
      if (beat % 37 == 0)
        rpt_ready = ~rpt_ready;
    end
    rpt_ready = 1'b1;
    idle_cycles(20);
  endtask

  task automatic expect_all_stopped(input string window);
    for (int gate = 0; gate < gate_probes; gate++)
      if (gate_pulses[gate] != 0)
        fail($sformatf("%s: slice clock %0d pulsed %0d times in %0d clk cycles (pulses per gate:%s)",
                       window, gate, gate_pulses[gate], clk_edges, show_counts()));
    $display("prd_clock_gate_tb: %s: no slice clock pulse in %0d clk cycles", window, clk_edges);
  endtask

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
  end

  // no report may appear while every slice is unconfigured
  bit reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  always @(negedge clk)
    if (reset_seen && rst_n && rpt_valid === 1'b1 && !test_mode)
      fail("rpt_valid high with every slice unconfigured");

  initial begin
    int running;
    int running_gate;

    $timeformat(-9, 3, " ns", 0);

    // A bind that matches no cell would leave the bench checking nothing.
    #1;
    if (gate_probes != SLICES)
      fail($sformatf("%0d slice gate probes bound, %0d expected", gate_probes, SLICES));

    // Functional, unconfigured after reset. The power-up reset is applied twice, because one that
    // is low from time zero gives the reset synchronizer's output no falling edge when it starts
    // at 0, and a slice whose clock gate starts closed then keeps its start state through it.
    idle_cycles(8);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    idle_cycles(4);
    reset_both();
    clear_counts();
    unconfigured_traffic(300);
    expect_all_stopped("functional, unconfigured");

    // scan shift
    functional_clocks = 1'b0;
    #(2.0 * SMP_PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TESTER_PERIOD_NS);
    clear_counts();
    tester_clock = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 8'($urandom);
    end
    tester_clock = 1'b0;
    #(TESTER_PERIOD_NS);
    if (clk_edges != SHIFT_CYCLES)
      fail($sformatf("%0d tester clock edges counted, %0d driven", clk_edges, SHIFT_CYCLES));
    for (int gate = 0; gate < gate_probes; gate++)
      if (gate_pulses[gate] != SHIFT_CYCLES)
        fail($sformatf("scan shift: slice clock %0d pulsed %0d times in %0d tester cycles (pulses per gate:%s)",
                       gate, gate_pulses[gate], SHIFT_CYCLES, show_counts()));
    $display("prd_clock_gate_tb: scan shift: every slice clock pulsed at each of %0d tester edges", SHIFT_CYCLES);

    // functional again
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    functional_clocks = 1'b1;
    reset_both();
    clear_counts();
    unconfigured_traffic(100);
    expect_all_stopped("functional after shift, unconfigured");

    // One enabled carrier runs one slice clock, and a disable stops it again. This also shows
    // that the probes see functional pulses.
    bus_cycle(1'b1, 2'd1, 1'b1, 1'b0, packet(1'b1));
    idle_cycles(20);
    clear_counts();
    idle_cycles(100);
    running = 0;
    running_gate = -1;
    for (int gate = 0; gate < gate_probes; gate++)
      if (gate_pulses[gate] != 0) begin
        running++;
        running_gate = gate;
      end
    if (running != 1 || gate_pulses[running_gate] != clk_edges)
      fail($sformatf("one carrier enabled: pulses per gate%s in %0d clk cycles, one gate at every edge expected",
                     show_counts(), clk_edges));
    $display("prd_clock_gate_tb: one carrier enabled: slice clock %0d alone runs", running_gate);

    bus_cycle(1'b1, 2'd1, 1'b1, 1'b0, packet(1'b0));
    idle_cycles(20);
    clear_counts();
    unconfigured_traffic(100);
    expect_all_stopped("carrier disabled again");

    $display("BENCH PASS");
    $finish;
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 slice_gate_probe u_slice_gate_probe (
  .gated_clk (GCLK)
);
