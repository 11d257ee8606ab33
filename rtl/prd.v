// NPRACH preamble detector, top level

module prd #(
    parameter NUM_SLICES = 3
) (
    // sample bus
    input  wire [127:0] smp_data,
    input  wire         smp_valid,
    input  wire [1:0]   smp_carrier,
    input  wire         smp_cfg,
    input  wire         smp_frame,
    input  wire         smp_clk,
    input  wire         smp_rst_n,

    // core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // reports
    output wire [63:0]  rpt_data,
    output wire         rpt_valid,
    input  wire         rpt_ready,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    genvar i;

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire sample_rst_n;

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    reset_sync u_sample_reset (
        .clk        (smp_clk),
        .rst_n      (smp_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (sample_rst_n)
    );

    // ingress
    wire                     smp_down;
    wire [NUM_SLICES-1:0]    beat_valid;
    wire                     beat_first;
    wire                     beat_frame;
    wire [31:0]              beat_word;
    wire [NUM_SLICES-1:0]    cfg_toggle;
    wire [NUM_SLICES-1:0]    cfg_enable;
    wire [NUM_SLICES-1:0]    cfg_format;
    wire [3*NUM_SLICES-1:0]  cfg_period;
    wire [3*NUM_SLICES-1:0]  cfg_start;
    wire [3*NUM_SLICES-1:0]  cfg_repetitions;
    wire [2*NUM_SLICES-1:0]  cfg_subcarriers;
    wire [6*NUM_SLICES-1:0]  cfg_offset;
    wire [9*NUM_SLICES-1:0]  cfg_cell_id;
    wire [10*NUM_SLICES-1:0] cfg_sfn;
    wire [24*NUM_SLICES-1:0] cfg_threshold;
    wire [4*NUM_SLICES-1:0]  lost_count;

    prd_ingress #(
        .NUM_SLICES (NUM_SLICES)
    ) u_ingress (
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

    // slices, each on its own gated clock
    wire [NUM_SLICES-1:0]    slice_busy;
    wire [NUM_SLICES-1:0]    slice_rpt_valid;
    wire [62*NUM_SLICES-1:0] slice_rpt_data;
    wire [NUM_SLICES-1:0]    slice_rpt_ready;

    generate
        for (i = 0; i < NUM_SLICES; i = i + 1) begin : g_slice
            wire slice_clk;

            // A packet's toggle reaches the slice even when the packet disables an
            // idle slice: the clock runs for the edge at which the slice samples
            // the new toggle, so that the next packet makes its SFN pending again.
            reg toggle_seen;

            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    toggle_seen <= 1'b0;
                else
                    toggle_seen <= cfg_toggle[i];
            end

            // The gate's latch is open while clk is low, so its enable is made of
            // register outputs and the static test_mode only.
            wire slice_clock_enable = cfg_enable[i] | slice_busy[i] | (cfg_toggle[i] ^ toggle_seen)
                                      | test_mode;

            clock_gate u_slice_cg (
                .clk         (clk),
                .enable      (slice_clock_enable),
                .test_enable (test_mode),
                .gated_clk   (slice_clk)
            );

            prd_slice #(
                .SLICE (i)
            ) u_slice (
                .clk             (slice_clk),
                .rst_n           (core_rst_n),
                .smp_down        (smp_down),
                .beat_valid      (beat_valid[i]),
                .beat_first      (beat_first),
                .beat_frame      (beat_frame),
                .beat_word       (beat_word),
                .cfg_toggle      (cfg_toggle[i]),
                .cfg_enable      (cfg_enable[i]),
                .cfg_format      (cfg_format[i]),
                .cfg_period      (cfg_period[3*i+2:3*i]),
                .cfg_start       (cfg_start[3*i+2:3*i]),
                .cfg_repetitions (cfg_repetitions[3*i+2:3*i]),
                .cfg_subcarriers (cfg_subcarriers[2*i+1:2*i]),
                .cfg_offset      (cfg_offset[6*i+5:6*i]),
                .cfg_cell_id     (cfg_cell_id[9*i+8:9*i]),
                .cfg_sfn         (cfg_sfn[10*i+9:10*i]),
                .cfg_threshold   (cfg_threshold[24*i+23:24*i]),
                .lost_count      (lost_count[4*i+3:4*i]),
                .busy            (slice_busy[i]),
                .rpt_valid       (slice_rpt_valid[i]),
                .rpt_data        (slice_rpt_data[62*i+61:62*i]),
                .rpt_ready       (slice_rpt_ready[i])
            );
        end
    endgenerate

    // reports
    prd_report #(
        .NUM_SLICES (NUM_SLICES)
    ) u_report (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .slice_valid (slice_rpt_valid),
        .slice_data  (slice_rpt_data),
        .slice_ready (slice_rpt_ready),
        .rpt_valid   (rpt_valid),
        .rpt_data    (rpt_data),
        .rpt_ready   (rpt_ready)
    );

endmodule
