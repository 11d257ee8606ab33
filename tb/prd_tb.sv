// Top-level self-checking testbench of prd
`timescale 1ns / 1ps

module prd_tb;

  localparam int MAX_EVENTS = 1 << 19;
  localparam int MAX_REPORTS = 1 << 14;
  localparam int MAX_OCCASIONS = 1 << 12;

  localparam real SMP_PERIOD_NS = 32.552;
  localparam real BUS_DELAY_NS = 2.0;
  localparam int INITIAL_RESET_CYCLES = 8;

  // A report of an occasion is due within about 4,000 clk cycles of its last beat, so these
  // margins leave room for a slow design while still ending a hung run quickly.
  localparam int END_MARGIN_CYCLES = 20000;
  localparam int TAIL_CYCLES = 5000;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_ZEROS = 8'h02;
  localparam logic [7:0] OP_SMP_RESET = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_WAIT_REPORTS = 8'h06;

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

  // Case files
  logic [159:0] events [0:MAX_EVENTS-1];
  logic [63:0] reports [0:MAX_REPORTS-1];
  logic [63:0] occasions [0:MAX_OCCASIONS-1];
  logic [31:0] count_word [0:0];

  string test_name;
  string case_dir;
  real clk_period_ns;
  int phase_ps;

  int event_total;
  int report_total;
  int occasion_total;
  longint beat_total;
  real stream_ns;
  real watchdog_ns;
  int end_wait_cycles;

  // Expected reports and occasions, per carrier
  int report_list [4][MAX_REPORTS];
  int report_count [4];
  int report_next [4];
  int occasion_list [4][MAX_OCCASIONS];
  int occasion_count [4];
  int occasion_next [4];
  int occasion_received [4];
  int occasion_of_beat [longint];
  longint occasion_beat_cycle [MAX_OCCASIONS];
  longint occasion_beat_ready_low [MAX_OCCASIONS];

  // Run state
  logic smp_rst_level = 1'b0;
  logic core_rst_level = 1'b0;
  logic ready_level = 1'b1;
  longint clk_cycles = 0;
  longint ready_low_cycles = 0;
  longint beat_count = 0;
  int event_index = 0;
  int received_total = 0;
  bit bench_done = 1'b0;
  bit trace_reports = 1'b0;
  bit reset_applied = 1'b0;
  bit clk_hold = 1'b0;
  int test_mode_level = 0;

  // Figures
  longint worst_latency = -1;
  int worst_occasion = -1;
  longint worst_held_latency = -1;
  int measured_occasions = 0;
  int held_occasions = 0;
  int lost_beats = 0;

  // Failure

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (at %0t, clk cycle %0d, event %0d, beat %0d)", reason, $time,
             clk_cycles, event_index, beat_count);
    $error("%s", reason);
    $finish;
  endtask

  // Report fields

  task automatic show_field(input string name, input longint expected, input longint received);
    string label;
    label = name;
    while (label.len() < 10)
      label = {label, " "};
    if (expected == received)
      $display("    %s expected %8d  received %8d", label, expected, received);
    else
      $display("    %s expected %8d  received %8d   <-- differs", label, expected, received);
  endtask

  task automatic show_report_pair(input logic [63:0] expected, input logic [63:0] received);
    $display("    word       expected %016h  received %016h", expected, received);
    show_field("carrier", expected[63:62], received[63:62]);
    show_field("candidate", expected[61:56], received[61:56]);
    show_field("detected", expected[55], received[55]);
    show_field("timing", expected[54:49], received[54:49]);
    show_field("phase", expected[48:37], received[48:37]);
    show_field("skipped", expected[36:34], received[36:34]);
    show_field("lost", expected[33:31], received[33:31]);
    show_field("power", expected[30:8], received[30:8]);
    show_field("sfn", expected[7:0], received[7:0]);
  endtask

  task automatic show_report(input string title, input logic [63:0] word);
    $display("  %s: %016h carrier %0d candidate %0d detected %0d timing %0d phase %0d skipped %0d lost %0d power %0d sfn %0d",
             title, word, word[63:62], word[61:56], word[55], word[54:49], word[48:37], word[36:34],
             word[33:31], word[30:8], word[7:0]);
  endtask

  function automatic bit all_received();
    for (int c = 0; c < 4; c++)
      if (report_next[c] < report_count[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic show_missing();
    for (int c = 0; c < 4; c++)
      if (report_next[c] < report_count[c]) begin
        $display("  carrier %0d: %0d of %0d expected reports received, next expected:", c,
                 report_next[c], report_count[c]);
        show_report("expected", reports[report_list[c][report_next[c]]]);
      end
  endtask

  // Report check

  task automatic take_report(input logic [63:0] word, input longint cycle);
    int carrier;
    int index;
    int occasion;
    longint latency;

    carrier = word[63:62];
    received_total++;
    if (trace_reports)
      $display("REPORT clk cycle %0d carrier %0d word %016h", cycle, carrier, word);
    if (report_next[carrier] >= report_count[carrier]) begin
      $display("Extra report, carrier %0d has only %0d expected reports", carrier, report_count[carrier]);
      show_report("received", word);
      fail($sformatf("extra report of carrier %0d", carrier));
      return;
    end

    index = report_list[carrier][report_next[carrier]];
    if (word !== reports[index]) begin
      $display("Report mismatch: carrier %0d report %0d (word %0d of reports.hex), accepted in clk cycle %0d",
               carrier, report_next[carrier], index + 1, cycle);
      show_report_pair(reports[index], word);
      fail($sformatf("report %0d of carrier %0d differs from the expected word", report_next[carrier], carrier));
      return;
    end
    report_next[carrier]++;

    // occasion bookkeeping
    if (occasion_next[carrier] < occasion_count[carrier]) begin
      occasion = occasion_list[carrier][occasion_next[carrier]];
      if (occasion_received[carrier] == 0)
        lost_beats += int'(word[33:31]);
      occasion_received[carrier]++;
      if (occasion_received[carrier] == int'(occasions[occasion][7:0])) begin
        if (occasion_beat_cycle[occasion] < 0) begin
          fail($sformatf("last report of occasion %0d (carrier %0d) came before its last beat %0d was driven",
                         occasion, carrier, occasions[occasion][61:32]));
          return;
        end
        latency = cycle - occasion_beat_cycle[occasion];
        if (ready_low_cycles == occasion_beat_ready_low[occasion]) begin
          measured_occasions++;
          // every candidate is reported within 4,000 cycles of the occasion's last beat
          if (latency > 4000)
            fail($sformatf("occasion %0d (carrier %0d) took %0d cycles from its last beat to its last report, over 4000",
                           occasion, carrier, latency));
          if (latency > worst_latency) begin
            worst_latency = latency;
            worst_occasion = occasion;
          end
        end else begin
          held_occasions++;
          if (latency > worst_held_latency)
            worst_held_latency = latency;
        end
        occasion_next[carrier]++;
        occasion_received[carrier] = 0;
      end
    end
  endtask

  // Report port monitor
  //
  // Outputs are sampled and rpt_ready is driven at the falling edge of clk, away from the
  // capturing edge, so RTL and netlist simulation in any simulator agree on every transfer. A
  // transfer sampled there is taken at the next rising edge unless rst_n has fallen meanwhile.

  logic ready_next;
  logic sample_transfer = 1'b0;
  logic [63:0] sample_data = '0;
  logic stall_seen = 1'b0;
  logic [63:0] stall_data = '0;
  int core_resets = 0;
  int stall_core_resets = 0;
  int cycles_after_reset = 0;

  always @(negedge rst_n)
    core_resets <= core_resets + 1;

  // The core reset acts asynchronously, so rpt_valid falls even while clk is stopped.
  always @(negedge rst_n) begin
    #1.0;
    if (reset_applied && !rst_n) begin
      assert (rpt_valid === 1'b0)
      else fail($sformatf("rpt_valid is %b 1 ns after rst_n fell", rpt_valid));
    end
  end

  always @(posedge clk) begin
    clk_cycles = clk_cycles + 1;
    if (!rpt_ready)
      ready_low_cycles <= ready_low_cycles + 1;
    if (!rst_n)
      cycles_after_reset <= 0;
    else if (cycles_after_reset < 1000)
      cycles_after_reset <= cycles_after_reset + 1;
    if (sample_transfer && rst_n && !bench_done)
      take_report(sample_data, clk_cycles);
  end

  always @(negedge clk) begin
    ready_next = ready_level;
    rpt_ready <= ready_next;
    sample_transfer <= 1'b0;
    if (reset_applied) begin
      // rpt_valid low during reset and in the first cycle after the core reset synchronizer releases
      if (!rst_n || cycles_after_reset <= 2) begin
        assert (rpt_valid === 1'b0)
        else fail($sformatf("rpt_valid is %b during core reset or in the first cycle after it", rpt_valid));
      end else begin
        assert (!$isunknown(rpt_valid))
        else fail("rpt_valid is unknown after reset");
        if (rpt_valid === 1'b1) begin
          assert (!$isunknown(rpt_data))
          else fail($sformatf("rpt_data has unknown bits while rpt_valid is high: %h", rpt_data));
        end
      end

      // rpt_data held while stalled
      if (stall_seen && stall_core_resets == core_resets && rst_n) begin
        assert (rpt_valid === 1'b1)
        else fail("rpt_valid fell while rpt_ready was low");
        assert (rpt_data === stall_data)
        else fail($sformatf("rpt_data changed from %h to %h while rpt_ready was low", stall_data, rpt_data));
      end

      stall_seen <= rst_n && rpt_valid === 1'b1 && !ready_next;
      stall_data <= rpt_data;
      stall_core_resets <= core_resets;
      sample_transfer <= rst_n && cycles_after_reset > 2 && rpt_valid === 1'b1 && ready_next;
      sample_data <= rpt_data;
    end
  end

  // Sample bus
  //
  // The bus changes BUS_DELAY_NS after the rising edge that launches it, as from the front end's
  // registers. Changing it on the edge itself would race the capturing flops differently in
  // different simulators.
  task automatic bus_cycle(input logic valid, input logic [1:0] carrier, input logic cfg,
                           input logic frame, input logic [127:0] data);
    @(posedge smp_clk);
    if (valid) begin
      if (occasion_of_beat.exists(beat_count)) begin
        occasion_beat_cycle[occasion_of_beat[beat_count]] = clk_cycles;
        occasion_beat_ready_low[occasion_of_beat[beat_count]] = ready_low_cycles;
      end
      beat_count++;
    end
    #(BUS_DELAY_NS);
    smp_rst_n = smp_rst_level;
    rst_n = core_rst_level;
    if (rst_n)
      clk_hold = 1'b0;
    smp_valid = valid;
    smp_carrier = carrier;
    smp_cfg = cfg;
    smp_frame = frame;
    smp_data = data;
  endtask

  task automatic idle_cycles(input int count);
    if (count > 0) begin
      bus_cycle(1'b0, 2'd0, 1'b0, 1'b0, '0);
      repeat (count - 1)
        @(posedge smp_clk);
    end
  endtask

  // Case loading

  function automatic string case_file(input string name);
    return {case_dir, "/", test_name, "/", name};
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_count(input string name, output int count);
    count = 0;
    if (file_exists(case_file(name))) begin
      count_word[0] = 'x;
      $readmemh(case_file(name), count_word);
      if ($isunknown(count_word[0])) begin
        fail($sformatf("%s holds no count", case_file(name)));
        return;
      end
      count = count_word[0];
    end
  endtask

  task automatic load_case();
    logic [159:0] line;
    int gap;
    longint count;
    int carrier;
    int mask_beats;
    int reports_of_occasions [4];

    if (!file_exists(case_file("events.hex"))) begin
      fail($sformatf("no %s", case_file("events.hex")));
      return;
    end
    $readmemh(case_file("events.hex"), events);

    // event stream length and the simulated time it takes
    event_total = 0;
    beat_total = 0;
    stream_ns = 0.0;
    forever begin
      if (event_total >= MAX_EVENTS) begin
        fail($sformatf("events.hex has no END line in its first %0d lines", MAX_EVENTS));
        return;
      end
      line = events[event_total];
      if ($isunknown(line)) begin
        fail($sformatf("events.hex event %0d is missing or unreadable", event_total + 1));
        return;
      end
      gap = line[151:136];
      count = line[31:0];
      case (line[159:152])
        OP_END: break;
        OP_BEAT: begin
          stream_ns += (gap + 1) * SMP_PERIOD_NS;
          beat_total++;
        end
        OP_ZEROS: begin
          mask_beats = $countones(line[35:32]);
          stream_ns += real'(count) * mask_beats * (gap + 1) * SMP_PERIOD_NS;
          beat_total += longint'(count) * mask_beats;
        end
        OP_SMP_RESET, OP_CORE_RESET: begin
          count = line[15:0];
          if (count == 0) begin
            fail($sformatf("events.hex event %0d: reset of zero cycles", event_total + 1));
            return;
          end
          stream_ns += (gap + count) * SMP_PERIOD_NS;
        end
        OP_READY, OP_WAIT_REPORTS:
          stream_ns += gap * SMP_PERIOD_NS;
        default: begin
          fail($sformatf("events.hex event %0d: unknown opcode %02h", event_total + 1, line[159:152]));
          return;
        end
      endcase
      event_total++;
    end

    // test_mode is held for the whole run when the case asks for it
    read_count("test_mode.hex", test_mode_level);

    // expected reports
    read_count("reports.count", report_total);
    if (report_total > MAX_REPORTS) begin
      fail($sformatf("reports.count is %0d, the bench holds %0d", report_total, MAX_REPORTS));
      return;
    end
    if (report_total > 0)
      $readmemh(case_file("reports.hex"), reports);
    for (int c = 0; c < 4; c++) begin
      report_count[c] = 0;
      report_next[c] = 0;
      occasion_count[c] = 0;
      occasion_next[c] = 0;
      occasion_received[c] = 0;
      reports_of_occasions[c] = 0;
    end
    for (int i = 0; i < report_total; i++) begin
      if ($isunknown(reports[i])) begin
        fail($sformatf("reports.hex word %0d is missing or unreadable", i + 1));
        return;
      end
      carrier = reports[i][63:62];
      report_list[carrier][report_count[carrier]] = i;
      report_count[carrier]++;
    end

    // occasions for latency
    read_count("occasions.count", occasion_total);
    if (occasion_total > MAX_OCCASIONS) begin
      fail($sformatf("occasions.count is %0d, the bench holds %0d", occasion_total, MAX_OCCASIONS));
      return;
    end
    if (occasion_total > 0)
      $readmemh(case_file("occasions.hex"), occasions);
    for (int i = 0; i < occasion_total; i++) begin
      if ($isunknown(occasions[i])) begin
        fail($sformatf("occasions.hex word %0d is missing or unreadable", i + 1));
        return;
      end
      carrier = occasions[i][63:62];
      if (occasions[i][61:32] >= beat_total) begin
        fail($sformatf("occasions.hex word %0d names beat %0d, the stream has %0d", i + 1,
                       occasions[i][61:32], beat_total));
        return;
      end
      if (occasion_of_beat.exists(longint'(occasions[i][61:32]))) begin
        fail($sformatf("occasions.hex word %0d names the last beat of another occasion", i + 1));
        return;
      end
      occasion_of_beat[longint'(occasions[i][61:32])] = i;
      occasion_beat_cycle[i] = -1;
      occasion_list[carrier][occasion_count[carrier]] = i;
      occasion_count[carrier]++;
      reports_of_occasions[carrier] += int'(occasions[i][7:0]);
    end
    for (int c = 0; c < 4; c++)
      if (occasion_total > 0 && reports_of_occasions[c] != report_count[c]) begin
        fail($sformatf("case files disagree: occasions of carrier %0d hold %0d reports, reports.hex %0d",
                       c, reports_of_occasions[c], report_count[c]));
        return;
      end

    // limits
    count = 1;
    for (int i = 0; i < event_total; i++)
      if (events[i][159:152] == OP_WAIT_REPORTS)
        count++;
    end_wait_cycles = END_MARGIN_CYCLES + 100 * report_total;
    watchdog_ns = (INITIAL_RESET_CYCLES + 16) * SMP_PERIOD_NS + 1.05 * stream_ns
                + count * end_wait_cycles * clk_period_ns + TAIL_CYCLES * clk_period_ns;
  endtask

  // Event execution

  task automatic run_events();
    logic [159:0] line;
    logic [7:0] opcode;
    int gap;
    longint count;
    int wait_cycles;

    for (event_index = 0; event_index < event_total; event_index++) begin
      line = events[event_index];
      opcode = line[159:152];
      gap = line[151:136];
      count = line[31:0];
      case (opcode)
        OP_BEAT: begin
          idle_cycles(gap);
          bus_cycle(1'b1, line[129:128], line[130], line[131], line[127:0]);
        end
        OP_ZEROS:
          for (longint repeat_index = 0; repeat_index < count; repeat_index++)
            for (int carrier = 0; carrier < 4; carrier++)
              if (line[32 + carrier]) begin
                idle_cycles(gap);
                bus_cycle(1'b1, carrier[1:0], 1'b0, 1'b0, '0);
              end
        OP_SMP_RESET: begin
          idle_cycles(gap);
          smp_rst_level = 1'b0;
          idle_cycles(int'(line[15:0]));
          smp_rst_level = 1'b1;
        end
        OP_CORE_RESET: begin
          // Flag bit 0 stops clk from one smp_clk period before rst_n falls until it rises, so
          // the reset has to act with no clk edge at all.
          idle_cycles(gap);
          clk_hold = line[128];
          core_rst_level = 1'b0;
          idle_cycles(int'(line[15:0]));
          core_rst_level = 1'b1;
        end
        OP_READY: begin
          idle_cycles(gap);
          ready_level = line[0];
        end
        OP_WAIT_REPORTS: begin
          idle_cycles(gap);
          while (received_total < count)
            bus_cycle(1'b0, 2'd0, 1'b0, 1'b0, '0);
        end
        default: ;
      endcase
    end

    // END: every expected report, then a quiet tail in which no extra report may come
    line = events[event_total];
    gap = line[151:136];
    idle_cycles(gap);
    bus_cycle(1'b0, 2'd0, 1'b0, 1'b0, '0);

    // Waiting on the falling edge reads the report count after every transfer of the rising edge
    // has been taken, in any simulator.
    wait_cycles = 0;
    while (!all_received() && wait_cycles < end_wait_cycles) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!all_received()) begin
      $display("Missing reports after the last event:");
      show_missing();
      fail("missing reports");
    end
    repeat (TAIL_CYCLES)
      @(negedge clk);
  endtask

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 10.0;
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 3217;

    // An odd phase in picoseconds keeps every smp_clk edge off the clk edges, which fall on
    // even picoseconds at the usual periods, so no input change can race a capturing edge.
    if (phase_ps % 2 == 0)
      phase_ps++;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    trace_reports = $test$plusargs("trace");

    load_case();
    test_mode = test_mode_level[0];
    $display("prd_tb: case %s, %0d events, %0d beats, %0d reports, %0d occasions, clk %0.3f ns, smp_clk phase %0d ps, test_mode %b",
             test_name, event_total, beat_total, report_total, occasion_total, clk_period_ns, phase_ps, test_mode);
    $display("prd_tb: watchdog at %0.0f ns (stream %0.0f ns, end wait %0d)", watchdog_ns, stream_ns, end_wait_cycles);

    fork
      // a held clock stops low and restarts on its own grid
      forever begin
        #(clk_period_ns / 2.0);
        if (clk || !clk_hold)
          clk = ~clk;
      end
      begin
        #(phase_ps / 1000.0);
        forever #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
      end
      begin
        #(watchdog_ns);
        $display("Watchdog expired:");
        show_missing();
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
      end
    join_none

    // both resets from time zero, released together at the edge that drives the first event
    reset_applied = 1'b1;
    smp_rst_level = 1'b0;
    core_rst_level = 1'b0;
    idle_cycles(INITIAL_RESET_CYCLES);
    smp_rst_level = 1'b1;
    core_rst_level = 1'b1;

    run_events();
    bench_done = 1'b1;

    $display("prd_tb: %0d reports received, %0d occasions measured, %0d held by rpt_ready", received_total,
             measured_occasions, held_occasions);
    $display("FIGURE cycles %0d", clk_cycles);
    if (occasion_total > 0) begin
      if (measured_occasions > 0) begin
        $display("prd_tb: worst latency in occasion %0d (carrier %0d)", worst_occasion,
                 occasions[worst_occasion][63:62]);
        $display("FIGURE report_latency_cycles %0d", worst_latency);
      end else begin
        $display("prd_tb: rpt_ready was low during every occasion's reports");
        $display("FIGURE report_latency_cycles %0d", worst_held_latency);
      end
      $display("FIGURE lost_beats %0d", lost_beats);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
