// Core resets in the middle of occasions, and what a slice does and reports after them
`timescale 1ns / 1ps

// Memory probe
//
// Bound to the kit's SRAM macros, which stay cells in every form of the RTL. After a core reset a
// slice is unconfigured and idle, and it touches none of its memories until its next occasion
// starts. The probe also counts the cycles of the correlation pass, the only work that reads both
// ports of a macro in the same cycle, so the bench can place a reset inside the pass.
module memory_quiet_probe (
  input wire clk,
  input wire csb0,
  input wire web0,
  input wire csb1
);

  initial
    prd_reset_tb.memory_probes++;

  always @(posedge clk) begin
    if (prd_reset_tb.memories_quiet && (csb0 !== 1'b1 || csb1 !== 1'b1)) begin
      $display("BENCH FAIL: %m: memory selected (csb0 %b, web0 %b, csb1 %b) after a core reset, before the next occasion start (at %0t)",
               csb0, web0, csb1, $time);
      $error("memory access between a core reset and the next occasion start");
      $finish;
    end
    if (csb0 === 1'b0 && web0 === 1'b1 && csb1 === 1'b0)
      prd_reset_tb.pass_reads++;
  end

endmodule

// Bench

module prd_reset_tb;

  localparam int SLICES = 3;
  localparam real CLK_PERIOD_NS = 10.0;
  localparam real SMP_PERIOD_NS = 32.552;
  localparam real BUS_DELAY_NS = 2.0;

  // format 0 occasion layout, in beats from the start beat
  localparam int START_BEATS = 1920;
  localparam int FRAME_BEATS = 2400;
  localparam int GROUP_BEATS = 336;
  localparam int PREFIX_BEATS = 16;
  localparam int BEAT_GAP = 4;
  localparam int SYMBOL_END_GAP = 79;

  // Reset point in the pass: candidate 20, antenna 0, then 0 to 3 cycles later. One pass reads
  // four antennas a candidate in four cycles, so four resets one cycle apart meet every phase of
  // its pipeline.
  localparam int PASS_READ_TRIGGER = 80;
  localparam int PASS_WAIT_CYCLES = 4000;

  // Phase of an all-zero peak. The CORDIC sees y >= 0 at every step and adds the whole angle
  // table (18,181, that is 1,136 after rounding), and format 0 adds 2,560.
  localparam logic [11:0] ZERO_PHASE = 12'd3696;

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

  // probe state
  int memory_probes = 0;
  bit memories_quiet = 1'b0;
  int pass_reads = 0;

  // run state
  int carrier;
  bit reset_seen = 1'b0;
  bit reports_allowed = 1'b0;
  logic ready_level = 1'b1;
  logic [63:0] received [$];

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0t)", reason, $time);
    $error("%s", reason);
    $finish;
  endtask

  // Clocks
  initial
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // an odd picosecond phase keeps the smp_clk edges off the clk edges
  initial begin
    #3.217;
    forever #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  // Report port
  //
  // Sampled and driven at the falling edge, so a transfer seen here is taken at the next rising
  // edge. Nothing is judged before the first reset that falls from high, and between a core reset
  // and the final occasion nothing may be offered.
  always @(negedge clk) begin
    rpt_ready <= ready_level;
    if (reset_seen) begin
      if (!rst_n) begin
        if (rpt_valid !== 1'b0)
          fail($sformatf("rpt_valid is %b during a core reset", rpt_valid));
      end else if (!reports_allowed) begin
        if (rpt_valid !== 1'b0)
          fail($sformatf("rpt_valid is %b after a core reset, with no occasion since: %h", rpt_valid, rpt_data));
      end else if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        received.push_back(rpt_data);
      end else if (rpt_valid !== 1'b0 && rpt_valid !== 1'b1) begin
        fail("rpt_valid is unknown");
      end
    end
  end

  // Sample bus
  task automatic bus_cycle(input logic valid, input logic cfg, input logic frame, input logic [127:0] data);
    @(posedge smp_clk);
    #(BUS_DELAY_NS);
    smp_valid = valid;
    smp_carrier = 2'(carrier);
    smp_cfg = cfg;
    smp_frame = frame;
    smp_data = data;
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      bus_cycle(1'b0, 1'b0, 1'b0, '0);
  endtask

  function automatic logic [127:0] sample_beat(input bit zero);
    logic [127:0] data = '0;
    if (!zero)
      for (int part = 0; part < 8; part++)
        data[16*part +: 16] = 16'($urandom_range(8191)) - 16'd4096;
    return data;
  endfunction

  // format 0, 40 ms period, 8 ms start, one repetition
  function automatic logic [127:0] packet(input logic [1:0] subcarriers, input logic [9:0] sfn);
    logic [127:0] data = '0;
    data[0] = 1'b1;
    data[12:11] = subcarriers;
    data[18:13] = 6'd5;
    data[27:19] = 9'd77;
    data[37:28] = sfn;
    data[61:38] = 24'd1;
    return data;
  endfunction

  // Core reset, held for 8 sample periods and followed by 10 idle ones
  task automatic core_reset();
    rst_n = 1'b0;
    idle_cycles(1);
    memories_quiet = 1'b1;
    idle_cycles(7);
    rst_n = 1'b1;
    idle_cycles(10);
  endtask

  // Occasion
  //
  // A packet, the frame beat of its SFN and beats every 5 sample periods, with 80 periods after
  // the last sample of each symbol. The start beat ends the quiet time of the memories.
  task automatic occasion(input logic [1:0] subcarriers, input logic [9:0] sfn, input int beats,
                          input bit zero);
    int position;

    bus_cycle(1'b1, 1'b1, 1'b0, packet(subcarriers, sfn));
    idle_cycles(20);
    for (int beat = 0; beat < START_BEATS + beats; beat++) begin
      position = beat - START_BEATS;
      if (position == 0) begin
        memories_quiet = 1'b0;
        pass_reads = 0;
      end
      bus_cycle(1'b1, 1'b0, (beat % FRAME_BEATS) == 0, sample_beat(zero));
      if (position >= 0 && (position % GROUP_BEATS) >= PREFIX_BEATS
          && ((position % GROUP_BEATS) - PREFIX_BEATS) % 64 == 63)
        idle_cycles(SYMBOL_END_GAP);
      else
        idle_cycles(BEAT_GAP);
    end
  endtask

  // Watchdog
  initial begin
    #8ms;
    fail("watchdog");
  end

  initial begin
    logic [1:0] final_subcarriers;
    logic [9:0] final_sfn;
    int expected;
    int waited;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("carrier=%d", carrier) || carrier < 0 || carrier >= SLICES)
      fail("give +carrier=N, N from 0 to 2");

    // A bind that matches no cell would leave the bench checking nothing.
    #1;
    if (memory_probes != 5 * SLICES)
      fail($sformatf("%0d memory probes bound, %0d expected", memory_probes, 5 * SLICES));
    $display("prd_reset_tb: carrier %0d, %0d memory probes bound", carrier, memory_probes);

    // Power-up reset, applied twice
    //
    // A reset that is low from time zero gives the reset synchronizer's output no falling edge
    // when it starts at 0, and a slice whose clock gate starts closed then keeps its start state
    // through it. The second reset falls from high and reaches every register.
    idle_cycles(8);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    idle_cycles(4);
    smp_rst_n = 1'b0;
    core_reset();
    smp_rst_n = 1'b1;
    idle_cycles(10);

    // Reports queued behind a low rpt_ready, then a core reset: they are lost.
    ready_level = 1'b0;
    reports_allowed = 1'b1;
    occasion(2'd3, 10'd100, 4 * GROUP_BEATS, 1'b0);
    repeat (3000)
      @(posedge clk);
    if (rpt_valid !== 1'b1)
      fail("no report waits at the port before the reset");
    @(posedge clk);
    #(BUS_DELAY_NS);
    reports_allowed = 1'b0;
    core_reset();
    ready_level = 1'b1;
    $display("prd_reset_tb: reset with reports queued");

    // Resets inside the correlation pass of group 1, at each phase of its pipeline
    for (int offset = 0; offset < 4; offset++) begin
      occasion(2'd0, 10'(200 + 4 * offset), 2 * GROUP_BEATS, 1'b0);
      waited = 0;
      while (pass_reads < PASS_READ_TRIGGER && waited < PASS_WAIT_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      if (pass_reads < PASS_READ_TRIGGER)
        fail($sformatf("no correlation pass within %0d cycles of group 1 (%0d reads of both ports)",
                       PASS_WAIT_CYCLES, pass_reads));
      repeat (offset)
        @(posedge clk);
      #(BUS_DELAY_NS);
      core_reset();
      $display("prd_reset_tb: reset %0d cycles after pass read %0d", offset, PASS_READ_TRIGGER);
    end

    // An occasion of zero samples after the resets: every bin is zero, so any report of the
    // earlier state shows as power, detection, a timing or a phase of its own.
    final_subcarriers = 2'd3;
    final_sfn = 10'd520;
    expected = 12 * (int'(final_subcarriers) + 1);
    received.delete();
    reports_allowed = 1'b1;
    occasion(final_subcarriers, final_sfn, 4 * GROUP_BEATS, 1'b1);
    waited = 0;
    while (received.size() < expected && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    repeat (2000)
      @(posedge clk);
    if (received.size() != expected)
      fail($sformatf("%0d reports after the resets, %0d expected", received.size(), expected));
    foreach (received[index]) begin
      logic [63:0] word;
      logic [63:0] want;
      word = received[index];
      want = '0;
      want[63:62] = 2'(carrier);
      want[61:56] = 6'(index);
      want[48:37] = ZERO_PHASE;
      want[7:0] = final_sfn[7:0];
      if (word !== want)
        fail($sformatf("report %0d after the resets is %h, expected %h (candidate %0d, detected %0d, timing %0d, phase %0d, skipped %0d, lost %0d, power %0d, sfn %0d)",
                       index, word, want, word[61:56], word[55], word[54:49], word[48:37],
                       word[36:34], word[33:31], word[30:8], word[7:0]));
    end
    $display("prd_reset_tb: %0d reports of the zero occasion, none of the earlier state", expected);

    $display("BENCH PASS");
    $finish;
  end

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 memory_quiet_probe u_memory_quiet_probe (
  .clk  (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .csb1 (csb1)
);

bind sky130_sram_1kbyte_1rw1r_32x256_8 memory_quiet_probe u_memory_quiet_probe (
  .clk  (clk0),
  .csb0 (csb0),
  .web0 (web0),
  .csb1 (csb1)
);
