// Report arbiter. Each slice's reports pass through a two-entry stage of its own:
// the stage takes a word from its slice's FIFO whenever its registered ready is
// high, and its ready falls as soon as both entries could be full. A round-robin
// grant picks one stage with a word, starting the search after the slice granted
// last, pops it and adds the slice index as the carrier field. The search for the
// next cycle runs on the counts that the stages will hold then, and each stage
// registers the grant as a select line per entry, so the word at the port is a
// one-hot AND-OR of the entries and no count reaches it in the same cycle. Two
// registered entries sit at the port, so rpt_valid and rpt_data come from
// flip-flops and rpt_ready reaches only register enables.

module prd_report #(
    parameter NUM_SLICES = 3
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [NUM_SLICES-1:0]    slice_valid,
    input  wire [62*NUM_SLICES-1:0] slice_data,
    output wire [NUM_SLICES-1:0]    slice_ready,
    output reg                      rpt_valid,
    output reg  [63:0]              rpt_data,
    input  wire                     rpt_ready
);

    localparam [1:0] LAST_SLICE = NUM_SLICES[1:0] - 2'd1;

    wire [NUM_SLICES-1:0]    push = slice_valid & slice_ready;
    wire [NUM_SLICES-1:0]    pop;
    wire [NUM_SLICES-1:0]    stage_valid;
    wire [NUM_SLICES-1:0]    request_next;
    wire [62*NUM_SLICES-1:0] stage_words;
    reg  [3:0]               grant_next;
    reg  [NUM_SLICES-1:0]    grant;
    reg  [1:0]               grant_index;

    // per-slice stages
    genvar s;
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_stage
            reg  [1:0]  stage_count;
            reg         stage_read;
            reg         stage_write;
            reg         stage_ready;
            reg  [1:0]  stage_select;
            reg  [61:0] stage_entry0;
            reg  [61:0] stage_entry1;
            wire [1:0]  count_next = stage_count + {1'b0, push[s]} - {1'b0, pop[s]};
            wire        read_next = stage_read ^ pop[s];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_count <= 2'd0;
                    stage_read <= 1'b0;
                    stage_write <= 1'b0;
                    stage_ready <= 1'b0;
                    stage_select <= 2'b00;
                end else begin
                    stage_count <= count_next;
                    // room for a word in the next cycle, whatever the arbiter does then
                    stage_ready <= count_next != 2'd2;
                    if (push[s]) begin
                        stage_write <= ~stage_write;
                    end
                    stage_read <= read_next;
                    stage_select <= {grant_next[s] & read_next, grant_next[s] & ~read_next};
                end
            end

            always @(posedge clk) begin
                if (push[s] && !stage_write) begin
                    stage_entry0 <= slice_data[62*s +: 62];
                end
                if (push[s] && stage_write) begin
                    stage_entry1 <= slice_data[62*s +: 62];
                end
            end

            assign slice_ready[s] = stage_ready;
            assign stage_valid[s] = stage_count != 2'd0;
            // a word in the next cycle unless the stage is empty and gets none, or holds one
            // and gives it up
            assign request_next[s] = stage_count[1] | push[s] | (stage_count[0] & ~pop[s]);
            assign stage_words[62*s +: 62] = ({62{stage_select[0]}} & stage_entry0)
                                           | ({62{stage_select[1]}} & stage_entry1);

            // a stage never takes a word while full, and never gives one while empty
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(push[s] && stage_count == 2'd2));
                    assert (!(pop[s] && stage_count == 2'd0));
                    assert (stage_count != 2'd3);
                    assert (stage_select == {grant[s] & stage_read, grant[s] & ~stage_read});
                    assert (!grant[s] || grant_index == s);
                end
            end
        end
    endgenerate

    reg  [1:0]            next_slice;
    reg                   skid_valid;
    reg  [63:0]           skid_data;
    reg  [63:0]           grant_data;
    integer               slice;

    wire accept = ~skid_valid & (grant != {NUM_SLICES{1'b0}});

    assign pop = grant & {NUM_SLICES{accept}};

    // round-robin search for the next cycle, from the pointer that it will hold
    wire [3:0] request = {{(4 - NUM_SLICES){1'b0}}, request_next};
    wire [1:0] start_next = !accept ? next_slice
                          : grant_index == LAST_SLICE ? 2'd0 : grant_index + 2'd1;
    reg  [1:0] grant_index_next;
    reg  [1:0] search_index;
    integer    step;

    always @(*) begin
        grant_next = 4'd0;
        grant_index_next = 2'd0;
        search_index = start_next;
        for (step = 0; step < NUM_SLICES; step = step + 1) begin
            if (request[search_index] && grant_next == 4'd0) begin
                grant_next[search_index] = 1'b1;
                grant_index_next = search_index;
            end
            if (search_index == LAST_SLICE) begin
                search_index = 2'd0;
            end else begin
                search_index = search_index + 2'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= {NUM_SLICES{1'b0}};
            grant_index <= 2'd0;
            next_slice <= 2'd0;
        end else begin
            grant <= grant_next[NUM_SLICES-1:0];
            grant_index <= grant_index_next;
            next_slice <= start_next;
        end
    end

    always @(*) begin
        grant_data = {grant_index, 62'd0};
        for (slice = 0; slice < NUM_SLICES; slice = slice + 1) begin
            grant_data[61:0] = grant_data[61:0] | stage_words[62*slice +: 62];
        end
    end

    // The registered grant must be the search that the present counts and pointer give, so
    // that the word popped is the one that a search in the same cycle would pick.
    reg [3:0] grant_now;
    reg [1:0] search_now;

    always @(*) begin
        grant_now = 4'd0;
        search_now = next_slice;
        for (slice = 0; slice < NUM_SLICES; slice = slice + 1) begin
            if (stage_valid[search_now] && grant_now == 4'd0) begin
                grant_now[search_now] = 1'b1;
            end
            search_now = search_now == LAST_SLICE ? 2'd0 : search_now + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (grant == grant_now[NUM_SLICES-1:0]);
        end
    end

    // port and skid registers
    wire output_free = ~rpt_valid | rpt_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            rpt_valid <= skid_valid | accept;
            skid_valid <= 1'b0;
        end else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (output_free) begin
            if (skid_valid) begin
                rpt_data <= skid_data;
            end else if (accept) begin
                rpt_data <= grant_data;
            end
        end
    end

    always @(posedge clk) begin
        if (accept && !output_free) begin
            skid_data <= grant_data;
        end
    end

endmodule
