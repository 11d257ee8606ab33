// Report arbiter. Each slice's reports pass through a two-entry stage of its own
// beside the arbiter: the stage takes a word from its slice's FIFO whenever its
// registered ready is high, and its ready falls as soon as both entries could be
// full. A round-robin grant picks one stage with a word, starting the search
// after the slice granted last, pops it and adds the slice index as the carrier
// field. Grant and pop act only on registers here, so no path runs from one
// slice's FIFO to another's in one cycle. Two registered entries sit at the
// port, so rpt_valid and rpt_data come from flip-flops and rpt_ready reaches
// only register enables.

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

    // per-slice stages
    wire [NUM_SLICES-1:0]    stage_valid;
    wire [62*NUM_SLICES-1:0] stage_data;
    wire [NUM_SLICES-1:0]    push = slice_valid & slice_ready;
    wire [NUM_SLICES-1:0]    pop;

    genvar s;
    generate
        for (s = 0; s < NUM_SLICES; s = s + 1) begin : g_stage
            reg  [1:0]  stage_count;
            reg         stage_read;
            reg         stage_write;
            reg         stage_ready;
            reg  [61:0] stage_entry0;
            reg  [61:0] stage_entry1;
            wire [1:0]  count_next = stage_count + {1'b0, push[s]} - {1'b0, pop[s]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_count <= 2'd0;
                    stage_read <= 1'b0;
                    stage_write <= 1'b0;
                    stage_ready <= 1'b0;
                end else begin
                    stage_count <= count_next;
                    // room for a word in the next cycle, whatever the arbiter does then
                    stage_ready <= count_next != 2'd2;
                    if (push[s]) begin
                        stage_write <= ~stage_write;
                    end
                    if (pop[s]) begin
                        stage_read <= ~stage_read;
                    end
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
            assign stage_data[62*s +: 62] = stage_read ? stage_entry1 : stage_entry0;

            // a stage never takes a word while full, and never gives one while empty
            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(push[s] && stage_count == 2'd2));
                    assert (!(pop[s] && stage_count == 2'd0));
                    assert (stage_count != 2'd3);
                end
            end
        end
    endgenerate

    wire [3:0]            request = {{(4 - NUM_SLICES){1'b0}}, stage_valid};
    reg  [1:0]            next_slice;
    reg  [3:0]            grant_all;
    wire [NUM_SLICES-1:0] grant = grant_all[NUM_SLICES-1:0];
    reg  [1:0]            grant_index;
    reg  [1:0]            search_index;
    reg  [63:0]           grant_data;
    reg                   skid_valid;
    reg  [63:0]           skid_data;
    integer               step;
    integer               slice;

    // round-robin search from next_slice
    always @(*) begin
        grant_all = 4'd0;
        grant_index = 2'd0;
        search_index = next_slice;
        for (step = 0; step < NUM_SLICES; step = step + 1) begin
            if (request[search_index] && grant_all == 4'd0) begin
                grant_all[search_index] = 1'b1;
                grant_index = search_index;
            end
            if (search_index == LAST_SLICE) begin
                search_index = 2'd0;
            end else begin
                search_index = search_index + 2'd1;
            end
        end
    end

    always @(*) begin
        grant_data = {grant_index, 62'd0};
        for (slice = 0; slice < NUM_SLICES; slice = slice + 1) begin
            if (grant[slice]) begin
                grant_data[61:0] = stage_data[62*slice +: 62];
            end
        end
    end

    wire accept = ~skid_valid & (grant != {NUM_SLICES{1'b0}});

    assign pop = grant & {NUM_SLICES{accept}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_slice <= 2'd0;
        end else if (accept) begin
            if (grant_index == LAST_SLICE) begin
                next_slice <= 2'd0;
            end else begin
                next_slice <= grant_index + 2'd1;
            end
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
