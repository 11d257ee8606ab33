// Sample bus ingress. Every beat is captured on smp_clk and, unless it is for
// carrier 3, written to the asynchronous FIFO; a beat that finds the FIFO full
// is counted in its carrier's lost counter. On the core side each entry is
// either stored as the carrier's configuration or sent to the carrier's slice
// as four antenna words on consecutive cycles.

module prd_ingress #(
    parameter NUM_SLICES = 3
) (
    // sample domain
    input  wire                     smp_clk,
    input  wire                     smp_rst_n,
    input  wire [127:0]             smp_data,
    input  wire                     smp_valid,
    input  wire [1:0]               smp_carrier,
    input  wire                     smp_cfg,
    input  wire                     smp_frame,

    // core domain
    input  wire                     clk,
    input  wire                     rst_n,
    output wire                     smp_down,
    output reg  [NUM_SLICES-1:0]    beat_valid,
    output reg                      beat_first,
    output reg                      beat_frame,
    output reg  [31:0]              beat_word,
    output wire [NUM_SLICES-1:0]    cfg_toggle,
    output wire [NUM_SLICES-1:0]    cfg_enable,
    output wire [NUM_SLICES-1:0]    cfg_format,
    output wire [3*NUM_SLICES-1:0]  cfg_period,
    output wire [3*NUM_SLICES-1:0]  cfg_start,
    output wire [3*NUM_SLICES-1:0]  cfg_repetitions,
    output wire [2*NUM_SLICES-1:0]  cfg_subcarriers,
    output wire [6*NUM_SLICES-1:0]  cfg_offset,
    output wire [9*NUM_SLICES-1:0]  cfg_cell_id,
    output wire [10*NUM_SLICES-1:0] cfg_sfn,
    output wire [24*NUM_SLICES-1:0] cfg_threshold,
    output wire [4*NUM_SLICES-1:0]  lost_count
);

    genvar c;

    // bus capture
    reg         capture_valid;
    reg [127:0] capture_data;
    reg [1:0]   capture_carrier;
    reg         capture_cfg;
    reg         capture_frame;

    always @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= smp_valid;
        end
    end

    always @(posedge smp_clk) begin
        capture_data <= smp_data;
        capture_carrier <= smp_carrier;
        capture_cfg <= smp_cfg;
        capture_frame <= smp_frame;
    end

    // crossing
    wire         fifo_request = capture_valid & (capture_carrier != 2'd3);
    wire         fifo_overflow;
    wire         fifo_valid;
    wire [131:0] fifo_data;
    wire         fifo_pop;
    wire         smp_running;

    sync_2ff u_smp_down_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (smp_rst_n),
        .q     (smp_running)
    );

    assign smp_down = ~smp_running;

    prd_ingress_fifo #(
        .WIDTH (132)
    ) u_fifo (
        .wr_clk      (smp_clk),
        .wr_rst_n    (smp_rst_n),
        .wr_request  (fifo_request),
        .wr_data     ({capture_frame, capture_cfg, capture_carrier, capture_data}),
        .wr_overflow (fifo_overflow),
        .rd_clk      (clk),
        .rd_rst_n    (rst_n),
        .smp_down    (smp_down),
        .rd_valid    (fifo_valid),
        .rd_data     (fifo_data),
        .rd_pop      (fifo_pop)
    );

    // lost beats, Gray counted
    generate
        for (c = 0; c < NUM_SLICES; c = c + 1) begin : g_lost
            reg  [3:0] lost_gray;
            wire [3:0] lost_binary = {lost_gray[3], ^lost_gray[3:2], ^lost_gray[3:1], ^lost_gray[3:0]};
            wire [3:0] lost_binary_next = lost_binary + 4'd1;
            wire [3:0] lost_gray_sync;

            always @(posedge smp_clk or negedge smp_rst_n) begin
                if (!smp_rst_n) begin
                    lost_gray <= 4'd0;
                end else if (fifo_overflow && capture_carrier == c) begin
                    lost_gray <= lost_binary_next ^ {1'b0, lost_binary_next[3:1]};
                end
            end

            sync_2ff #(
                .WIDTH (4)
            ) u_lost_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (lost_gray),
                .q     (lost_gray_sync)
            );

            assign lost_count[4*c+3:4*c] = {lost_gray_sync[3], ^lost_gray_sync[3:2], ^lost_gray_sync[3:1], ^lost_gray_sync[3:0]};
        end
    endgenerate

    // entry register
    reg         entry_valid;
    reg         entry_frame;
    reg         entry_cfg;
    reg [1:0]   entry_carrier;
    reg [127:0] entry_data;
    reg [1:0]   word_index;

    // carriers without a slice read as disabled
    wire [3:0] carrier_enabled = {{(4 - NUM_SLICES){1'b0}}, cfg_enable};
    wire       entry_deliver = entry_valid & ~entry_cfg & carrier_enabled[entry_carrier];
    wire       entry_done = entry_valid & (~entry_deliver | (word_index == 2'd3));

    assign fifo_pop = fifo_valid & (~entry_valid | entry_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else if (fifo_pop) begin
            entry_valid <= 1'b1;
        end else if (entry_done) begin
            entry_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (fifo_pop) begin
            {entry_frame, entry_cfg, entry_carrier, entry_data} <= fifo_data;
        end
    end

    // word sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 2'd0;
        end else if (entry_deliver) begin
            word_index <= word_index + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_first <= 1'b0;
            beat_frame <= 1'b0;
        end else if (entry_deliver) begin
            beat_first <= (word_index == 2'd0);
            beat_frame <= entry_frame;
        end
    end

    always @(posedge clk) begin
        if (entry_deliver) begin
            beat_word <= entry_data[{word_index, 5'd0} +: 32];
        end
    end

    generate
        for (c = 0; c < NUM_SLICES; c = c + 1) begin : g_beat
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    beat_valid[c] <= 1'b0;
                end else begin
                    beat_valid[c] <= entry_deliver & (entry_carrier == c);
                end
            end
        end
    endgenerate

    // configuration store
    generate
        for (c = 0; c < NUM_SLICES; c = c + 1) begin : g_config
            reg [61:0] packet;
            reg        toggle;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    packet <= 62'd0;
                    toggle <= 1'b0;
                end else if (entry_valid && entry_cfg && entry_carrier == c) begin
                    packet <= entry_data[61:0];
                    toggle <= ~toggle;
                end
            end

            assign cfg_toggle[c] = toggle;
            assign cfg_enable[c] = packet[0];
            assign cfg_format[c] = packet[1];
            assign cfg_period[3*c+2:3*c] = packet[4:2];
            assign cfg_start[3*c+2:3*c] = packet[7:5];
            assign cfg_repetitions[3*c+2:3*c] = packet[10:8];
            assign cfg_subcarriers[2*c+1:2*c] = packet[12:11];
            assign cfg_offset[6*c+5:6*c] = packet[18:13];
            assign cfg_cell_id[9*c+8:9*c] = packet[27:19];
            assign cfg_sfn[10*c+9:10*c] = packet[37:28];
            assign cfg_threshold[24*c+23:24*c] = packet[61:38];
        end
    endgenerate

endmodule
