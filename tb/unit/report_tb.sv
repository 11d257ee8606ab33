// Unit testbench of prd_report against a reference of the offered words
`timescale 1ns / 1ps

`define CHECK(condition, message) \
    begin \
        checks = checks + 1; \
        if (!(condition)) fail($sformatf message); \
    end

module report_tb;

    parameter int SLICES = 3;

    localparam int STAGE_DEPTH = 2;
    localparam int SKID_DEPTH = 2;
    localparam int QUEUE_DEPTH = 64;

    // Bounds of the report path. A word needs one edge into its stage and one through the grant
    // into the skid buffer before it can leave, and a stage holding a word is granted within
    // SLICES - 1 grants of the others, behind at most what the skid buffer already holds. A lone
    // word on an idle path gets the 6 cycles budgeted for the FIFO, stage, arbiter and skid
    // buffer together. The wait of an offered word with rpt_ready high and the start-up of a
    // flood have loose bounds of our own.
    localparam int FIRST_TRANSFER_EDGE = 2;
    localparam int FAIR_BOUND = SKID_DEPTH + SLICES - 1;
    localparam int IN_FLIGHT_SLICE = STAGE_DEPTH + SKID_DEPTH;
    localparam int IN_FLIGHT_TOTAL = STAGE_DEPTH * SLICES + SKID_DEPTH;
    localparam int SINGLE_LATENCY_BOUND = 6;
    localparam int READY_WAIT_BOUND = 2 * SLICES + 4;
    localparam int STARTUP_EDGES = 8;
    localparam int ROTATION_WARMUP = 4;

    // phases
    localparam int MIXED = 0;
    localparam int FLOOD_ALL = 1;
    localparam int FLOOD_SUBSET = 2;
    localparam int SINGLES = 3;
    localparam int RESET = 4;
    localparam int STALL = 5;
    localparam int DRAIN = 6;

    // offer modes
    localparam int IDLE = 0;
    localparam int SPARSE = 1;
    localparam int BURSTY = 2;
    localparam int CONTINUOUS = 3;

    // back-pressure modes
    localparam int READY_HIGH = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_STRETCHES = 2;
    localparam int READY_LOW = 3;

    // clock and device
    logic clk;
    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    logic                     rst_n = 1'b1;
    logic [SLICES-1:0]        slice_valid = '0;
    logic [62*SLICES-1:0]     slice_data = '0;
    logic                     rpt_ready = 1'b0;
    wire  [SLICES-1:0]        slice_ready;
    wire                      rpt_valid;
    wire  [63:0]              rpt_data;

    prd_report #(.NUM_SLICES(SLICES)) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .slice_valid (slice_valid),
        .slice_data  (slice_data),
        .slice_ready (slice_ready),
        .rpt_valid   (rpt_valid),
        .rpt_data    (rpt_data),
        .rpt_ready   (rpt_ready)
    );

    // run settings
    int unsigned seed;
    int          cycles;
    int          max_errors;

    // result counts
    int checks = 0;
    int errors = 0;

    task automatic fail(input string what);
        errors = errors + 1;
        $error("report_tb: %0t: %s", $realtime, what);
        if (errors >= max_errors) begin
            $fatal(1, "report_tb: FAIL, stopped after %0d errors (seed %0d)", errors, seed);
        end
    endtask

    // xorshift generator, so that a seed gives the same run in every simulator
    logic [63:0] rng;

    function automatic logic [31:0] draw();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 7);
        rng = rng ^ (rng << 17);
        return rng[63:32];
    endfunction

    function automatic int below(input int limit);
        return int'(draw() % limit);
    endfunction

    function automatic bit chance(input int percent);
        return below(100) < percent;
    endfunction

    function automatic logic [61:0] new_word();
        logic [61:0] value;
        value = 62'({draw(), draw()});
        case (below(16))
            0: value = '1;
            1: value = '0;
            default: ;
        endcase
        return value;
    endfunction

    // reference of the words accepted and not yet delivered, one queue per slice
    logic [61:0] expected_word [0:SLICES*QUEUE_DEPTH-1];
    longint      expected_edge [0:SLICES*QUEUE_DEPTH-1];
    int          queue_head [0:SLICES-1];
    int          queue_count [0:SLICES-1];

    function automatic int in_flight_total();
        int total = 0;
        for (int s = 0; s < SLICES; s++) total += queue_count[s];
        return total;
    endfunction

    // offer generators
    int          offer_mode [0:SLICES-1];
    logic        offer_valid [0:SLICES-1];
    logic [61:0] offer_word [0:SLICES-1];
    int          offer_gap [0:SLICES-1];
    int          burst_left [0:SLICES-1];
    bit          hold_offers;

    // back-pressure
    int ready_mode;
    int ready_percent;
    int stretch_left;
    bit ready_next;

    // samples just after and just before each edge
    logic [SLICES-1:0]    after_ready;
    logic                 after_valid;
    logic [63:0]          after_data;
    logic                 pre_rst_n = 1'b0;
    logic [SLICES-1:0]    pre_slice_valid = '0;
    logic [62*SLICES-1:0] pre_slice_data = '0;
    logic [SLICES-1:0]    pre_slice_ready = '0;
    logic                 pre_valid = 1'b0;
    logic [63:0]          pre_data = '0;
    logic                 pre_ready = 1'b0;

    // port state
    longint edge_count = 0;
    bit          hold_pending;
    logic [63:0] hold_data;
    int          skip_count [0:SLICES-1];
    int          ready_wait [0:SLICES-1];
    int          edges_since_release;

    // phase state
    int phase;
    int phase_left;
    int phase_edges;
    bit throughput_check;
    int throughput_gap_edge;
    bit rotation_check;
    bit rotation_armed;
    bit [SLICES-1:0] rotation_members;
    int rotation_skip;
    int rotation_previous;
    int single_state;
    int singles_left;
    int single_slice;
    longint single_offer_edge;
    int drain_edges;
    int opening = 0;
    int reset_hold;
    int reset_assert_at;
    bit reset_release;
    bit reset_asserted_now;
    bit finished;

    // figures
    longint delivered [0:SLICES-1];
    longint accepted [0:SLICES-1];
    longint flushed [0:SLICES-1];
    int resets = 0;
    int phases [0:DRAIN];
    int startup_worst = 0;
    int single_latency_min = 1000;
    int single_latency_max = 0;
    int fair_worst = 0;
    int low_stretch = 0;
    int low_stretch_worst = 0;
    int in_flight_worst = 0;
    int rotation_pairs = 0;
    int full_rate_edges = 0;
    int glitch_cycles = 0;

    // reference reset
    task automatic clear_reference();
        for (int s = 0; s < SLICES; s++) begin
            flushed[s] += longint'(queue_count[s]);
            queue_head[s] = 0;
            queue_count[s] = 0;
            offer_valid[s] = 1'b0;
            offer_gap[s] = 0;
            burst_left[s] = 0;
            offer_mode[s] = IDLE;
            skip_count[s] = 0;
            ready_wait[s] = 0;
        end
        hold_pending = 1'b0;
        throughput_check = 1'b0;
        rotation_check = 1'b0;
        rotation_armed = 1'b0;
    endtask

    function automatic int next_member(input int carrier);
        for (int step = 1; step <= SLICES; step++) begin
            if (rotation_members[(carrier + step) % SLICES]) return (carrier + step) % SLICES;
        end
        return -1;
    endfunction

    // bookkeeping of one edge from the samples taken just before it
    task automatic process_edge();
        int carrier;
        int held_before [0:SLICES-1];
        int slot;
        bit transfer;
        bit skid_possible;
        int skid_claims;

        edge_count++;
        phase_edges++;
        transfer = pre_rst_n && pre_valid && pre_ready;

        if (!pre_rst_n || edges_since_release < 2) begin
            `CHECK(pre_valid === 1'b0, ("rpt_valid is %b at edge %0d after the reset", pre_valid,
                edges_since_release))
        end
        if (pre_rst_n) edges_since_release++;
        if (!pre_rst_n) return;

        for (int s = 0; s < SLICES; s++) held_before[s] = queue_count[s];

        // held word
        if (hold_pending) begin
            `CHECK(pre_valid === 1'b1 && pre_data === hold_data,
                ("port changed while stalled: valid %b data %h, was %h", pre_valid, pre_data, hold_data))
        end
        hold_pending = pre_valid && !pre_ready;
        hold_data = pre_data;
        `CHECK(!pre_valid || in_flight_total() > 0, ("rpt_valid with no word accepted (data %h)", pre_data))

        // delivery
        if (transfer) begin
            carrier = int'(pre_data[63:62]);
            `CHECK(carrier < SLICES, ("carrier %0d delivered, only %0d slices", carrier, SLICES))
            if (carrier < SLICES) begin
                `CHECK(queue_count[carrier] > 0, ("carrier %0d word %h delivered but none was accepted",
                    carrier, pre_data[61:0]))
                if (queue_count[carrier] > 0) begin
                    slot = carrier * QUEUE_DEPTH + queue_head[carrier];
                    `CHECK(pre_data[61:0] === expected_word[slot], ("carrier %0d delivered %h, expected %h",
                        carrier, pre_data[61:0], expected_word[slot]))
                    `CHECK(edge_count - expected_edge[slot] >= FIRST_TRANSFER_EDGE,
                        ("carrier %0d word left %0d edges after it was accepted", carrier,
                        edge_count - expected_edge[slot]))
                    queue_head[carrier] = (queue_head[carrier] + 1) % QUEUE_DEPTH;
                    queue_count[carrier]--;
                    delivered[carrier]++;
                end

                // fairness
                for (int s = 0; s < SLICES; s++) begin
                    if (s == carrier || held_before[s] == 0) begin
                        skip_count[s] = 0;
                    end else begin
                        skip_count[s]++;
                        if (skip_count[s] > fair_worst) fair_worst = skip_count[s];
                        `CHECK(skip_count[s] <= FAIR_BOUND, ("slice %0d passed over %0d times in a row",
                            s, skip_count[s]))
                    end
                end

                // rotation
                if (rotation_armed) begin
                    if (rotation_skip > 0) begin
                        rotation_skip--;
                    end else if (rotation_previous >= 0) begin
                        `CHECK(carrier == next_member(rotation_previous), ("carrier %0d followed %0d, expected %0d",
                            carrier, rotation_previous, next_member(rotation_previous)))
                        rotation_pairs++;
                        rotation_previous = carrier;
                    end else begin
                        rotation_previous = carrier;
                    end
                end
            end
        end
        for (int s = 0; s < SLICES; s++) begin
            if (queue_count[s] == 0) skip_count[s] = 0;
        end

        // full rate
        if (throughput_check && phase_edges > STARTUP_EDGES) begin
            `CHECK(transfer, ("no transfer at edge %0d of a flood with rpt_ready high", phase_edges))
            full_rate_edges++;
        end
        if (throughput_check && !transfer) throughput_gap_edge = phase_edges;

        // acceptance
        for (int s = 0; s < SLICES; s++) begin
            if (pre_slice_valid[s] && pre_slice_ready[s]) begin
                if (queue_count[s] >= QUEUE_DEPTH) begin
                    $fatal(1, "report_tb: slice %0d reference overflow", s);
                end
                slot = s * QUEUE_DEPTH + (queue_head[s] + queue_count[s]) % QUEUE_DEPTH;
                expected_word[slot] = pre_slice_data[62*s +: 62];
                expected_edge[slot] = edge_count;
                queue_count[s]++;
                accepted[s]++;
                `CHECK(queue_count[s] <= IN_FLIGHT_SLICE, ("slice %0d has %0d words inside", s, queue_count[s]))
            end
        end
        `CHECK(in_flight_total() <= IN_FLIGHT_TOTAL, ("%0d words inside", in_flight_total()))
        if (in_flight_total() > in_flight_worst) in_flight_worst = in_flight_total();

        // The arbiter grants whenever a stage holds a word and the port has room, so an empty
        // port after an edge leaves only the words taken at that edge inside.
        if (!after_valid) begin
            for (int s = 0; s < SLICES; s++) begin
                `CHECK(queue_count[s] <= int'(pre_slice_valid[s] && pre_slice_ready[s]),
                    ("port empty while slice %0d has %0d words inside", s, queue_count[s]))
            end
        end

        // taking of an offered word
        for (int s = 0; s < SLICES; s++) begin
            if (pre_slice_valid[s] && !pre_slice_ready[s] && pre_ready) begin
                ready_wait[s]++;
                `CHECK(ready_wait[s] <= READY_WAIT_BOUND, ("slice %0d not taken for %0d edges with rpt_ready high",
                    s, ready_wait[s]))
            end else begin
                ready_wait[s] = 0;
            end
        end

        // low stretches
        if (pre_ready) begin
            low_stretch = 0;
        end else begin
            low_stretch++;
            if (low_stretch > low_stretch_worst) low_stretch_worst = low_stretch;
        end

        // Stage occupancy seen from the ports. A slice's words inside sit in its stage or in the
        // two-entry skid buffer, whose older word is the one at the port. The buffer takes a word
        // only while it has room, and rpt_ready reaches only register enables, so after an edge
        // with a transfer or an empty port its second entry is empty. Otherwise that entry may
        // hold one word of any one slice. A ready register must be set exactly when its stage
        // holds at most one word, and some placement of the hidden word must agree with all of
        // them.
        skid_possible = after_valid && pre_valid && !pre_ready;
        skid_claims = 0;
        for (int s = 0; s < SLICES; s++) begin
            int shown;
            int held;
            bit needs_skid;
            shown = (after_valid && int'(after_data[63:62]) == s) ? 1 : 0;
            held = queue_count[s] - shown;
            needs_skid = held > STAGE_DEPTH || (after_ready[s] && held == STAGE_DEPTH);
            `CHECK(after_ready[s] || held >= STAGE_DEPTH, ("slice_ready[%0d] clear with at most %0d word in the stage",
                s, held))
            `CHECK(!needs_skid || (skid_possible && held <= STAGE_DEPTH + 1 && !(after_ready[s] && held > STAGE_DEPTH)),
                ("slice_ready[%0d] is %b with %0d words in the stage and the hidden skid entry (%0s)", s,
                after_ready[s], held, skid_possible ? "which may hold one" : "which is empty"))
            if (needs_skid) skid_claims++;
        end
        `CHECK(skid_claims <= 1, ("%0d slices would need the one hidden skid entry", skid_claims))

        // arm the rotation once only members can hold words
        if (rotation_check && !rotation_armed && phase_edges >= ROTATION_WARMUP) begin
            rotation_armed = 1'b1;
            for (int s = 0; s < SLICES; s++) begin
                if (!rotation_members[s] && (queue_count[s] > 0 || offer_valid[s])) rotation_armed = 1'b0;
            end
            rotation_skip = SKID_DEPTH;
            rotation_previous = -1;
        end
    endtask

    // offers
    task automatic set_mode(input int s, input int mode);
        offer_mode[s] = mode;
        if (mode == CONTINUOUS) offer_gap[s] = 0;
    endtask

    function automatic int random_mode();
        int value = below(10);
        if (value == 0) return IDLE;
        if (value <= 3) return SPARSE;
        if (value <= 6) return BURSTY;
        return CONTINUOUS;
    endfunction

    task automatic plan_offer(input int s, input bit taken);
        if (taken) begin
            offer_valid[s] = 1'b0;
            case (offer_mode[s])
                CONTINUOUS: offer_gap[s] = 0;
                SPARSE: offer_gap[s] = 3 + below(38);
                BURSTY: begin
                    if (burst_left[s] > 0) begin
                        burst_left[s]--;
                        offer_gap[s] = 0;
                    end else begin
                        burst_left[s] = below(8);
                        offer_gap[s] = below(30);
                    end
                end
                default: offer_gap[s] = 0;
            endcase
        end
        if (!offer_valid[s] && !hold_offers && offer_mode[s] != IDLE) begin
            if (offer_gap[s] > 0) begin
                offer_gap[s]--;
            end else begin
                offer_valid[s] = 1'b1;
                offer_word[s] = new_word();
            end
        end
    endtask

    // back-pressure
    function automatic bit plan_ready();
        case (ready_mode)
            READY_HIGH: return 1'b1;
            READY_LOW: return 1'b0;
            READY_RANDOM: return chance(ready_percent);
            default: begin
                if (stretch_left > 0) begin
                    stretch_left--;
                    return 1'b0;
                end
                if (chance(2)) begin
                    stretch_left = 20 + below(280);
                    return 1'b0;
                end
                return chance(85);
            end
        endcase
    endfunction

    task automatic random_ready_mode();
        int value = below(4);
        ready_mode = value == 0 ? READY_HIGH : value == 1 ? READY_STRETCHES : READY_RANDOM;
        ready_percent = value == 2 ? 10 + below(40) : 50 + below(51);
        stretch_left = 0;
    endtask

    // phases
    task automatic start_phase(input int kind);
        int members;

        phase = kind;
        phases[kind]++;
        phase_edges = 0;
        hold_offers = 1'b0;
        throughput_check = 1'b0;
        throughput_gap_edge = 0;
        rotation_check = 1'b0;
        rotation_armed = 1'b0;
        stretch_left = 0;
        case (kind)
            MIXED, RESET, STALL: begin
                for (int s = 0; s < SLICES; s++) set_mode(s, random_mode());
                random_ready_mode();
                phase_left = kind == RESET ? 5 + below(80) : 50 + below(550);
                if (kind == STALL) begin
                    ready_mode = READY_LOW;
                    phase_left = 100 + below(300);
                end
            end
            FLOOD_ALL: begin
                for (int s = 0; s < SLICES; s++) set_mode(s, CONTINUOUS);
                ready_mode = READY_HIGH;
                phase_left = 40 + below(260);
                throughput_check = 1'b1;
                rotation_members = '1;
                rotation_check = SLICES > 1;
            end
            FLOOD_SUBSET: begin
                do begin
                    rotation_members = SLICES'(draw());
                    members = $countones(rotation_members);
                end while (members < 2 && SLICES >= 2);
                for (int s = 0; s < SLICES; s++) set_mode(s, rotation_members[s] ? CONTINUOUS : IDLE);
                random_ready_mode();
                phase_left = 60 + below(400);
                rotation_check = 1'b1;
            end
            SINGLES: begin
                for (int s = 0; s < SLICES; s++) set_mode(s, IDLE);
                ready_mode = READY_HIGH;
                hold_offers = 1'b1;
                singles_left = 1 + below(3);
                single_state = 0;
                drain_edges = 0;
            end
            default: begin
                for (int s = 0; s < SLICES; s++) set_mode(s, IDLE);
                ready_mode = READY_HIGH;
                hold_offers = 1'b1;
                drain_edges = 0;
                phase_left = 0;
            end
        endcase
    endtask

    // every kind of phase once at the start, so that a short run covers each check
    function automatic int random_phase();
        int value = below(20);
        if (opening < 6) begin
            opening++;
            case (opening)
                1: return FLOOD_ALL;
                2: return MIXED;
                3: return FLOOD_SUBSET;
                4: return SINGLES;
                5: return STALL;
                default: return RESET;
            endcase
        end
        if (value < 7) return MIXED;
        if (value < 10) return FLOOD_ALL;
        if (value < 13) return FLOOD_SUBSET;
        if (value < 15) return SINGLES;
        if (value < 18) return RESET;
        return STALL;
    endfunction

    function automatic bit drained();
        for (int s = 0; s < SLICES; s++) begin
            if (offer_valid[s] || queue_count[s] > 0) return 1'b0;
        end
        return 1'b1;
    endfunction

    // decisions for the next edge, made just after the current one
    task automatic plan_cycle(input bit [SLICES-1:0] taken);
        int latency;

        reset_assert_at = 0;
        reset_release = 1'b0;

        if (!rst_n) begin
            if (reset_hold > 0) begin
                reset_hold--;
                return;
            end
            reset_release = 1'b1;
            edges_since_release = 0;
            if (edge_count >= longint'(cycles)) begin
                start_phase(DRAIN);
            end else begin
                start_phase(random_phase());
            end
        end else if (phase == SINGLES) begin
            case (single_state)
                0: begin
                    drain_edges++;
                    `CHECK(drain_edges < 200, ("not drained after %0d edges: %0d words inside", drain_edges,
                        in_flight_total()))
                    if (drain_edges >= 200) finished = 1'b1;
                    if (drained() && drain_edges > 2) begin
                        single_slice = below(SLICES);
                        offer_valid[single_slice] = 1'b1;
                        offer_word[single_slice] = new_word();
                        single_offer_edge = edge_count + 1;
                        single_state = 1;
                    end
                end
                default: begin
                    if (queue_count[single_slice] == 0 && !offer_valid[single_slice] && !taken[single_slice]) begin
                        latency = int'(edge_count - single_offer_edge);
                        `CHECK(latency <= SINGLE_LATENCY_BOUND, ("single word took %0d edges", latency))
                        if (latency < single_latency_min) single_latency_min = latency;
                        if (latency > single_latency_max) single_latency_max = latency;
                        singles_left--;
                        single_state = 0;
                        drain_edges = 0;
                        if (singles_left == 0) start_phase(random_phase());
                    end else begin
                        `CHECK(edge_count - single_offer_edge < 50, ("single word on slice %0d not delivered",
                            single_slice))
                        if (edge_count - single_offer_edge >= 50) finished = 1'b1;
                    end
                end
            endcase
        end else if (phase == DRAIN) begin
            drain_edges++;
            `CHECK(drain_edges < 300, ("words not delivered after %0d edges of draining: %0d inside",
                drain_edges, in_flight_total()))
            if (drain_edges >= 300) finished = 1'b1;
            if (drained()) begin
                if (phase_left == 0) phase_left = 20;
                phase_left--;
                if (phase_left == 0) finished = 1'b1;
            end
        end else if (phase_left > 0) begin
            phase_left--;
        end else if (phase == FLOOD_ALL) begin
            if (throughput_gap_edge + 1 > startup_worst) startup_worst = throughput_gap_edge + 1;
            start_phase(edge_count >= longint'(cycles) ? DRAIN : random_phase());
        end else if (phase == RESET) begin
            reset_assert_at = 1 + below(2);
            reset_hold = below(6);
        end else begin
            start_phase(edge_count >= longint'(cycles) ? DRAIN : random_phase());
        end

        if (phase == SINGLES || phase == DRAIN) begin
            for (int s = 0; s < SLICES; s++) begin
                if (taken[s]) offer_valid[s] = 1'b0;
            end
        end else begin
            for (int s = 0; s < SLICES; s++) plan_offer(s, taken[s]);
        end
        ready_next = plan_ready();
    endtask

    // checks of what the device shows between edges
    task automatic compare_outputs(input string when);
        for (int s = 0; s < SLICES; s++) begin
            `CHECK(slice_ready[s] === after_ready[s], ("slice_ready[%0d] changed %s: %b after the edge, now %b",
                s, when, after_ready[s], slice_ready[s]))
        end
        `CHECK(rpt_valid === after_valid, ("rpt_valid changed %s", when))
        `CHECK(rpt_data === after_data, ("rpt_data changed %s", when))
    endtask

    task automatic assert_reset();
        rst_n = 1'b0;
        resets++;
        clear_reference();
        #0.5;
        `CHECK(rpt_valid === 1'b0, ("rpt_valid is %b right after rst_n fell", rpt_valid))
    endtask

    task automatic drive_inputs();
        logic [62*SLICES-1:0] data;
        if (!rst_n && !reset_release) begin
            for (int s = 0; s < SLICES; s++) data[62*s +: 62] = new_word();
            slice_valid = SLICES'(draw());
            slice_data = data;
            rpt_ready = chance(50);
        end else begin
            for (int s = 0; s < SLICES; s++) begin
                slice_valid[s] = offer_valid[s];
                slice_data[62*s +: 62] = offer_valid[s] ? offer_word[s] : new_word();
            end
            rpt_ready = ready_next;
            if (reset_release) rst_n = 1'b1;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
        if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
        rng = 64'h9e37_79b9_7f4a_7c15 ^ ({32'd0, seed} * 64'hd134_2543_de82_ef95);
        if (rng == 0) rng = 1;
        repeat (8) void'(draw());

        for (int s = 0; s < SLICES; s++) begin
            delivered[s] = 0;
            accepted[s] = 0;
            flushed[s] = 0;
            queue_count[s] = 0;
        end
        for (int k = 0; k <= DRAIN; k++) phases[k] = 0;
        clear_reference();
        finished = 1'b0;
        edges_since_release = 0;
        reset_hold = 3;
        phase = RESET;
        resets = 1;

        // A fall of rst_n rather than an initial low value, so that the registers see the reset
        // before the first edge at 5 ns.
        $timeformat(-9, 1, " ns", 0);
        #0.2;
        rst_n = 1'b0;
        #0.8;
        `CHECK(rpt_valid === 1'b0, ("rpt_valid is %b in reset", rpt_valid))
        #5;

        while (!finished) begin
            // just after the edge
            after_ready = slice_ready;
            after_valid = rpt_valid;
            after_data = rpt_data;
            process_edge();
            `CHECK(!$isunknown(rpt_valid), ("unknown rpt_valid"))
            `CHECK(!rpt_valid || !$isunknown(rpt_data), ("unknown rpt_data %h", rpt_data))
            if (rst_n) begin
                `CHECK(!$isunknown(slice_ready), ("unknown slice_ready %b", slice_ready))
            end
            if (!rst_n || edges_since_release < 2) begin
                `CHECK(rpt_valid === 1'b0, ("rpt_valid is %b after edge %0d after the reset", rpt_valid,
                    edges_since_release))
            end
            plan_cycle(pre_rst_n ? pre_slice_valid & pre_slice_ready : '0);
            reset_asserted_now = reset_assert_at != 0;

            // inputs moved in the middle of the cycle
            #1;
            if (chance(50)) begin
                glitch_cycles++;
                slice_valid = SLICES'(draw());
                for (int s = 0; s < SLICES; s++) slice_data[62*s +: 62] = new_word();
                rpt_ready = chance(50);
            end
            #1;
            compare_outputs("after inputs moved");
            #1;
            if (reset_assert_at == 1) assert_reset(); else #0.5;
            #0.5;
            drive_inputs();
            #1;
            if (!reset_asserted_now) compare_outputs("after the inputs were driven");
            #1.5;
            if (reset_assert_at == 2) assert_reset(); else #0.5;
            #1.5;

            // just before the edge
            if (!reset_asserted_now) compare_outputs("before the edge");
            if (!rst_n) begin
                `CHECK(rpt_valid === 1'b0, ("rpt_valid is %b in reset", rpt_valid))
            end

            // The reset clears the ready registers, and only a clock edge sets them again.
            if (!rst_n || edges_since_release == 0) begin
                `CHECK(slice_ready === '0, ("slice_ready is %b before the first edge after the reset", slice_ready))
            end
            pre_rst_n = rst_n;
            pre_slice_valid = slice_valid;
            pre_slice_data = slice_data;
            pre_slice_ready = slice_ready;
            pre_valid = rpt_valid;
            pre_data = rpt_data;
            pre_ready = rpt_ready;
            #1.5;

            if (edge_count > longint'(cycles) + 100000) begin
                $fatal(1, "report_tb: run did not finish (seed %0d)", seed);
            end
        end

        for (int s = 0; s < SLICES; s++) begin
            `CHECK(queue_count[s] == 0, ("slice %0d: %0d words never delivered", s, queue_count[s]))
            `CHECK(accepted[s] == delivered[s] + flushed[s], ("slice %0d: %0d accepted, %0d delivered, %0d lost in resets",
                s, accepted[s], delivered[s], flushed[s]))
            `CHECK(delivered[s] > 0, ("slice %0d delivered nothing", s))
        end
        `CHECK(rotation_pairs > 0 && full_rate_edges > 0 && resets > 1 && single_latency_max > 0,
            ("rotation pairs %0d, full-rate edges %0d, resets %0d, single words %0d: a check never ran",
            rotation_pairs, full_rate_edges, resets, phases[SINGLES]))

        $display("FIGURE edges %0d", edge_count);
        for (int s = 0; s < SLICES; s++) begin
            $display("FIGURE carrier %0d words %0d lost_in_reset %0d", s, delivered[s], flushed[s]);
        end
        $display("FIGURE phases mixed %0d flood %0d subset %0d singles %0d reset %0d stall %0d",
            phases[MIXED], phases[FLOOD_ALL], phases[FLOOD_SUBSET], phases[SINGLES], phases[RESET], phases[STALL]);
        $display("FIGURE resets %0d", resets);
        $display("FIGURE full_rate_edges %0d startup_worst %0d", full_rate_edges, startup_worst);
        $display("FIGURE rotation_pairs %0d", rotation_pairs);
        $display("FIGURE single_latency %0d..%0d", single_latency_min, single_latency_max);
        $display("FIGURE passed_over_worst %0d in_flight_worst %0d low_stretch_worst %0d", fair_worst,
            in_flight_worst, low_stretch_worst);
        $display("FIGURE glitch_cycles %0d", glitch_cycles);

        if (errors > 0) begin
            $fatal(1, "report_tb: FAIL, %0d errors in %0d checks (seed %0d)", errors, checks, seed);
        end
        $display("report_tb: PASS, seed %0d, %0d edges, %0d checks", seed, edge_count, checks);
        $finish;
    end

endmodule
