// Ingress flush and restart after each reset alone, in mid-traffic

`timescale 1ns/1ps

module ingress_tb;

    localparam integer MAX_BEATS = 32768;
    localparam integer PROBES = 16;
    localparam integer EVENTS = 40;

    // clocks
    reg smp_clk = 1'b0;
    reg clk = 1'b0;
    integer phase_ps;
    integer clk_ps;
    integer drive_ps;
    integer seed;

    always #16.276 smp_clk = ~smp_clk;

    initial begin
        if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
            phase_ps = 0;
        end
        if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
            clk_ps = 10000;
        end
        if (!$value$plusargs("drive_ps=%d", drive_ps)) begin
            drive_ps = 1000;
        end
        #(phase_ps / 1000.0);
        forever #(clk_ps / 2000.0) clk = ~clk;
    end

    // device
    reg          smp_rst_n = 1'b0;
    reg          rst_n = 1'b0;
    reg  [127:0] smp_data = 128'd0;
    reg          smp_valid = 1'b0;
    reg  [1:0]   smp_carrier = 2'd0;
    reg          smp_cfg = 1'b0;
    reg          smp_frame = 1'b0;

    wire         core_rst_n;
    wire         sample_rst_n;
    wire         smp_down;
    wire [2:0]   beat_valid;
    wire         beat_first;
    wire         beat_frame;
    wire [31:0]  beat_word;
    wire [2:0]   cfg_toggle;
    wire [2:0]   cfg_enable;
    wire [2:0]   cfg_format;
    wire [8:0]   cfg_period;
    wire [8:0]   cfg_start;
    wire [8:0]   cfg_repetitions;
    wire [5:0]   cfg_subcarriers;
    wire [17:0]  cfg_offset;
    wire [26:0]  cfg_cell_id;
    wire [29:0]  cfg_sfn;
    wire [71:0]  cfg_threshold;
    wire [11:0]  lost_count;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (core_rst_n)
    );

    reset_sync u_sample_reset (
        .clk        (smp_clk),
        .rst_n      (smp_rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (sample_rst_n)
    );

    prd_ingress #(
        .NUM_SLICES (3)
    ) dut (
        .smp_clk         (smp_clk),
        .smp_rst_n       (sample_rst_n),
        .smp_data        (smp_data),
        .smp_valid       (smp_valid),
        .smp_carrier     (smp_carrier),
        .smp_cfg         (smp_cfg),
        .smp_frame       (smp_frame),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .smp_down        (smp_down),
        .beat_valid      (beat_valid),
        .beat_first      (beat_first),
        .beat_frame      (beat_frame),
        .beat_word       (beat_word),
        .cfg_toggle      (cfg_toggle),
        .cfg_enable      (cfg_enable),
        .cfg_format      (cfg_format),
        .cfg_period      (cfg_period),
        .cfg_start       (cfg_start),
        .cfg_repetitions (cfg_repetitions),
        .cfg_subcarriers (cfg_subcarriers),
        .cfg_offset      (cfg_offset),
        .cfg_cell_id     (cfg_cell_id),
        .cfg_sfn         (cfg_sfn),
        .cfg_threshold   (cfg_threshold),
        .lost_count      (lost_count)
    );

    // scoreboard
    reg [127:0] sent_data [0:MAX_BEATS-1];
    reg [1:0]   sent_carrier [0:MAX_BEATS-1];
    reg         sent_cfg [0:MAX_BEATS-1];
    reg         sent_frame [0:MAX_BEATS-1];
    reg         sent_expected [0:MAX_BEATS-1];
    reg         sent_forbidden [0:MAX_BEATS-1];
    reg         delivered [0:MAX_BEATS-1];
    integer     next_seq = 1;
    integer     last_delivered = 0;
    integer     delivered_count = 0;
    integer     errors = 0;

    // first accepted edge after each release, by kind (0 sample, 1 core, 2 both)
    integer     probe_seq [0:PROBES];
    integer     first_min [0:2];
    integer     first_max [0:2];
    integer     first_events [0:2];

    function automatic [127:0] beat_pattern(input integer seq, input [1:0] carrier, input frame);
        integer antenna;
        begin
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                beat_pattern[32*antenna +: 32] = {seq[23:0], antenna[1:0], carrier, frame, 3'b101};
            end
        end
    endfunction

    // Drive one bus cycle drive_ps after an smp_clk edge, so that the next
    // edge captures it; the resets change with the bus.
    reg next_smp_rst_n = 1'b0;
    reg next_rst_n = 1'b0;

    task automatic drive(input valid, input [1:0] carrier, input cfg, input frame, input [127:0] data,
                         input expected, input forbidden, output integer seq);
        begin
            seq = 0;
            #(drive_ps / 1000.0);
            if (valid) begin
                seq = next_seq;
                next_seq = next_seq + 1;
                sent_data[seq] = data;
                sent_carrier[seq] = carrier;
                sent_cfg[seq] = cfg;
                sent_frame[seq] = frame;
                sent_expected[seq] = expected;
                sent_forbidden[seq] = forbidden;
                delivered[seq] = 1'b0;
            end
            smp_rst_n = next_smp_rst_n;
            rst_n = next_rst_n;
            smp_valid = valid;
            smp_carrier = valid ? carrier : 2'd0;
            smp_cfg = valid ? cfg : 1'b0;
            smp_frame = valid ? frame : 1'b0;
            smp_data = valid ? data : 128'd0;
            @(posedge smp_clk);
        end
    endtask

    function automatic [127:0] packet(input integer seq, input enable);
        reg [127:0] value;
        begin
            value = {$urandom, $urandom, $urandom, $urandom};
            value[0] = enable;
            value[61:38] = seq[23:0];
            packet = value;
        end
    endfunction

    task automatic send_packet(input [1:0] carrier, input expected, input forbidden, output integer seq);
        begin
            drive(1'b1, carrier, 1'b1, 1'b0, packet(next_seq, 1'b1), expected, forbidden, seq);
        end
    endtask

    task automatic send_beat(input [1:0] carrier, input expected, input forbidden);
        integer seq;
        reg     frame;
        begin
            frame = ($urandom % 8) == 0;
            drive(1'b1, carrier, 1'b0, frame, beat_pattern(next_seq, carrier, frame), expected, forbidden, seq);
        end
    endtask

    task automatic idle_cycle;
        integer seq;
        begin
            drive(1'b0, 2'd0, 1'b0, 1'b0, 128'd0, 1'b0, 1'b0, seq);
        end
    endtask

    // Legal traffic: a beat every second cycle, carriers in turn, a packet or
    // a carrier 3 beat now and then.
    task automatic traffic(input integer cycles, input integer quiet_tail, input forbidden);
        integer cycle;
        integer seq;
        integer choice;
        reg     expected;
        begin
            for (cycle = 0; cycle < cycles; cycle = cycle + 2) begin
                expected = !forbidden && (cycle < cycles - quiet_tail);
                choice = $urandom % 16;
                if (choice == 0) begin
                    send_beat(2'd3, 1'b0, forbidden);
                end else if (choice == 1) begin
                    send_packet($urandom % 3, expected, forbidden, seq);
                end else begin
                    send_beat((cycle / 2) % 3, expected, forbidden);
                end
                idle_cycle;
            end
        end
    endtask

    // Packets on every cycle from the first edge after release. The packet
    // captured at edge k is probe k.
    task automatic probe_burst;
        integer k;
        integer seq;
        begin
            for (k = 1; k <= PROBES; k = k + 1) begin
                send_packet(2'd0, 1'b0, 1'b0, seq);
                probe_seq[k] = seq;
            end
            send_packet(2'd1, 1'b1, 1'b0, seq);
            send_packet(2'd2, 1'b1, 1'b0, seq);
        end
    endtask

    task automatic check_probes(input integer kind);
        integer k;
        integer first;
        begin
            // let the last probes drain
            repeat (12) idle_cycle;
            first = 0;
            for (k = 1; k <= PROBES; k = k + 1) begin
                if (first == 0 && delivered[probe_seq[k]]) begin
                    first = k;
                end
                if (first != 0 && !delivered[probe_seq[k]]) begin
                    $error("probe %0d lost after probe %0d was accepted", k, first);
                    errors = errors + 1;
                end
            end
            if (first == 0) begin
                $error("no probe accepted within %0d edges", PROBES);
                errors = errors + 1;
            end else begin
                first_events[kind] = first_events[kind] + 1;
                if (first < first_min[kind]) begin
                    first_min[kind] = first;
                end
                if (first > first_max[kind]) begin
                    first_max[kind] = first;
                end
            end
        end
    endtask

    // monitor: words on the beat bus
    integer     slice;
    integer     word_position [0:2];
    integer     word_seq [0:2];
    reg [2:0]   toggle_seen;
    reg [61:0]  stored;
    integer     stored_seq;

    task automatic accept_seq(input integer seq, input [1:0] carrier, input cfg);
        begin
            if (seq <= 0 || seq >= next_seq) begin
                $error("delivered an unknown beat %0d", seq);
                errors = errors + 1;
            end else begin
                if (seq <= last_delivered) begin
                    $error("beat %0d delivered after beat %0d (repeat or reorder)", seq, last_delivered);
                    errors = errors + 1;
                end
                if (delivered[seq]) begin
                    $error("beat %0d delivered twice", seq);
                    errors = errors + 1;
                end
                if (sent_forbidden[seq]) begin
                    $error("beat %0d was driven during a reset but delivered", seq);
                    errors = errors + 1;
                end
                if (sent_carrier[seq] != carrier || sent_cfg[seq] != cfg) begin
                    $error("beat %0d delivered as carrier %0d cfg %0d", seq, carrier, cfg);
                    errors = errors + 1;
                end
                delivered[seq] = 1'b1;
                last_delivered = seq;
                delivered_count = delivered_count + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (core_rst_n) begin
            for (slice = 0; slice < 3; slice = slice + 1) begin
                if (beat_valid[slice]) begin
                    if (beat_first) begin
                        if (word_position[slice] != 0) begin
                            $error("slice %0d: beat cut after %0d words", slice, word_position[slice]);
                            errors = errors + 1;
                        end
                        word_seq[slice] = beat_word[31:8];
                        accept_seq(word_seq[slice], slice[1:0], 1'b0);
                        word_position[slice] = 0;
                    end
                    if (word_seq[slice] > 0 && word_seq[slice] < next_seq) begin
                        if (beat_word !== sent_data[word_seq[slice]][32*word_position[slice] +: 32]
                            || beat_frame !== sent_frame[word_seq[slice]]) begin
                            $error("slice %0d: beat %0d word %0d corrupted", slice, word_seq[slice], word_position[slice]);
                            errors = errors + 1;
                        end
                    end
                    word_position[slice] = (word_position[slice] + 1) % 4;
                end else if (word_position[slice] != 0) begin
                    $error("slice %0d: gap inside a beat", slice);
                    errors = errors + 1;
                    word_position[slice] = 0;
                end
                if (cfg_toggle[slice] != toggle_seen[slice]) begin
                    stored = {cfg_threshold[24*slice +: 24], cfg_sfn[10*slice +: 10], cfg_cell_id[9*slice +: 9],
                              cfg_offset[6*slice +: 6], cfg_subcarriers[2*slice +: 2], cfg_repetitions[3*slice +: 3],
                              cfg_start[3*slice +: 3], cfg_period[3*slice +: 3], cfg_format[slice], cfg_enable[slice]};
                    stored_seq = stored[61:38];
                    accept_seq(stored_seq, slice[1:0], 1'b1);
                    if (stored_seq > 0 && stored_seq < next_seq && stored !== sent_data[stored_seq][61:0]) begin
                        $error("packet %0d stored corrupted", stored_seq);
                        errors = errors + 1;
                    end
                end
                if (lost_count[4*slice +: 4] != 4'd0) begin
                    $error("slice %0d: lost count %0d", slice, lost_count[4*slice +: 4]);
                    errors = errors + 1;
                end
            end
            toggle_seen = cfg_toggle;
        end else begin
            toggle_seen = 3'b000;
            for (slice = 0; slice < 3; slice = slice + 1) begin
                word_position[slice] = 0;
            end
        end
    end

    // sequence
    integer event_index;
    integer kind;
    integer hold;
    integer seq_index;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (kind = 0; kind < 3; kind = kind + 1) begin
            first_min[kind] = 1000;
            first_max[kind] = 0;
            first_events[kind] = 0;
        end
        for (slice = 0; slice < 3; slice = slice + 1) begin
            word_position[slice] = 0;
        end
        toggle_seen = 3'b000;

        // power-up: both resets, then both released together
        repeat (10) @(posedge smp_clk);
        next_smp_rst_n = 1'b1;
        next_rst_n = 1'b1;
        probe_burst;
        check_probes(2);

        for (event_index = 0; event_index < EVENTS; event_index = event_index + 1) begin
            traffic(60 + ($urandom % 64), 16, 1'b0);
            kind = $urandom % 2;
            hold = 4 + ($urandom % 8);
            if (kind == 0) begin
                next_smp_rst_n = 1'b0;
            end else begin
                next_rst_n = 1'b0;
            end
            traffic(2 * hold, 0, 1'b1);
            if (kind == 0) begin
                next_smp_rst_n = 1'b1;
            end else begin
                next_rst_n = 1'b1;
            end
            probe_burst;
            check_probes(kind);
        end
        traffic(200, 0, 1'b0);
        repeat (40) idle_cycle;

        for (seq_index = 1; seq_index < next_seq; seq_index = seq_index + 1) begin
            if (sent_expected[seq_index] && !delivered[seq_index]) begin
                $error("beat %0d (carrier %0d) was never delivered", seq_index, sent_carrier[seq_index]);
                errors = errors + 1;
            end
        end

        $display("clk %0d ps, phase %0d ps, drive %0d ps: %0d beats driven, %0d delivered", clk_ps, phase_ps, drive_ps, next_seq - 1, delivered_count);
        $display("FIRST_ACCEPT sample_reset min %0d max %0d events %0d", first_min[0], first_max[0], first_events[0]);
        $display("FIRST_ACCEPT core_reset min %0d max %0d events %0d", first_min[1], first_max[1], first_events[1]);
        $display("FIRST_ACCEPT both_resets min %0d max %0d events %0d", first_min[2], first_max[2], first_events[2]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #5000000;
        $error("watchdog");
        $finish;
    end

endmodule
