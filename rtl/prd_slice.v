// One carrier slice of the preamble detector
//
// Timing writes each symbol into the symbol buffer, the symbol FFT sums the group's tones,
// and at each group boundary the correlator adds every candidate's antenna product into its
// hop-distance bin. After the occasion's last group the estimator runs one FFT a candidate
// over the bins and queues the reports. The occasion parameters are captured at the start
// beat, and a start that finds the slice busy is only counted.
module prd_slice #(parameter [1:0] SLICE = 2'd0) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_down,
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_frame,
    input  wire [31:0] beat_word,
    input  wire        cfg_toggle,
    input  wire        cfg_enable,
    input  wire        cfg_format,
    input  wire [2:0]  cfg_period,
    input  wire [2:0]  cfg_start,
    input  wire [2:0]  cfg_repetitions,
    input  wire [1:0]  cfg_subcarriers,
    input  wire [5:0]  cfg_offset,
    input  wire [8:0]  cfg_cell_id,
    input  wire [9:0]  cfg_sfn,
    input  wire [23:0] cfg_threshold,
    input  wire [3:0]  lost_count,
    output wire        busy,
    output wire        rpt_valid,
    output wire [61:0] rpt_data,
    input  wire        rpt_ready
);

    reg busy_reg;

    assign busy = busy_reg;

    // occasion parameters
    reg        occ_format;
    reg [2:0]  occ_repetitions;
    reg [1:0]  occ_subcarriers;
    reg [5:0]  occ_offset;
    reg [8:0]  occ_cell_id;
    reg [23:0] occ_threshold;
    reg [5:0]  occ_candidates;

    // The parameters follow every beat's word 0 while the slice is idle, so that an idle
    // start holds the values of its own start beat even if a packet follows at once.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occ_format <= 1'b0;
            occ_repetitions <= 3'd0;
            occ_subcarriers <= 2'd0;
            occ_offset <= 6'd0;
            occ_cell_id <= 9'd0;
            occ_threshold <= 24'd0;
        end else if (beat_valid && beat_first && !busy_reg) begin
            occ_format <= cfg_format;
            occ_repetitions <= cfg_repetitions;
            occ_subcarriers <= cfg_subcarriers;
            occ_offset <= cfg_offset;
            occ_cell_id <= cfg_cell_id;
            occ_threshold <= cfg_threshold;
        end
    end

    always @(*) begin
        case (occ_subcarriers)
            2'd0: occ_candidates = 6'd12;
            2'd1: occ_candidates = 6'd24;
            2'd2: occ_candidates = 6'd36;
            default: occ_candidates = 6'd48;
        endcase
    end

    // timing
    wire        sym_wr_en;
    wire [7:0]  sym_wr_addr;
    wire [31:0] sym_wr_data;
    wire        collecting;
    wire        occasion_start;
    wire        occasion_end;
    wire        symbol_done;
    wire [2:0]  done_symbol;
    wire [8:0]  done_group;
    wire [2:0]  occasion_skipped;
    wire [2:0]  occasion_lost;
    wire [7:0]  occasion_sfn;

    slice_timing u_timing (
        .clk              (clk),
        .rst_n            (rst_n),
        .smp_down         (smp_down),
        .beat_valid       (beat_valid),
        .beat_first       (beat_first),
        .beat_frame       (beat_frame),
        .beat_word        (beat_word),
        .cfg_toggle       (cfg_toggle),
        .cfg_enable       (cfg_enable),
        .cfg_period       (cfg_period),
        .cfg_start        (cfg_start),
        .cfg_sfn          (cfg_sfn),
        .lost_count       (lost_count),
        .idle             (~busy_reg),
        .occ_format       (occ_format),
        .occ_repetitions  (occ_repetitions),
        .sym_wr_en        (sym_wr_en),
        .sym_wr_addr      (sym_wr_addr),
        .sym_wr_data      (sym_wr_data),
        .collecting       (collecting),
        .occasion_start   (occasion_start),
        .occasion_end     (occasion_end),
        .symbol_done      (symbol_done),
        .done_symbol      (done_symbol),
        .done_group       (done_group),
        .occasion_skipped (occasion_skipped),
        .occasion_lost    (occasion_lost),
        .occasion_sfn     (occasion_sfn)
    );

    // symbol buffer
    wire        sym_rd_en;
    wire [7:0]  sym_rd_addr;
    wire [31:0] sym_rd_data;
    wire [31:0] sym_p0_rdata;

    sram_256x32 u_sym_buf (
        .clk      (clk),
        .p0_en    (sym_wr_en),
        .p0_we    (sym_wr_en),
        .p0_addr  (sym_wr_addr),
        .p0_wdata (sym_wr_data),
        .p0_rdata (sym_p0_rdata),
        .p1_en    (sym_rd_en),
        .p1_addr  (sym_rd_addr),
        .p1_rdata (sym_rd_data)
    );

    // work sequence
    reg        group_symbol_last;
    reg [8:0]  group_number;
    reg        final_group;
    reg        corr_start;
    reg        group_done;
    reg        estimate_wait;
    reg        estimate_start;

    wire       tone_busy;
    wire       tone_done;
    wire       corr_busy;
    wire       corr_done;
    wire       clear_busy;
    wire       upd_idle;
    wire       est_busy;
    wire       fifo_empty;
    wire       pass_wanted = (group_number != 9'd0) & (group_number[7:0] != 8'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_symbol_last <= 1'b0;
            group_number <= 9'd0;
            final_group <= 1'b0;
            corr_start <= 1'b0;
            group_done <= 1'b0;
            estimate_wait <= 1'b0;
            estimate_start <= 1'b0;
        end else begin
            if (symbol_done) begin
                group_symbol_last <= done_symbol == 3'd4;
                group_number <= done_group;
            end

            if (occasion_start)
                final_group <= 1'b0;
            else if (occasion_end)
                final_group <= 1'b1;

            corr_start <= tone_done & group_symbol_last & pass_wanted;
            group_done <= (tone_done & group_symbol_last & ~pass_wanted) | corr_done;

            estimate_start <= 1'b0;
            if (group_done && final_group)
                estimate_wait <= 1'b1;
            else if (estimate_wait && upd_idle && !clear_busy) begin
                estimate_wait <= 1'b0;
                estimate_start <= 1'b1;
            end
        end
    end

    // slice busy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy_reg <= 1'b0;
        else
            busy_reg <= collecting | occasion_start | clear_busy | symbol_done | tone_busy | corr_start | corr_busy | group_done | ~upd_idle | estimate_wait | estimate_start | est_busy | ~fifo_empty;
    end

    // FFT, shared by the symbol path and the estimator
    wire        fft_advance;
    wire        fft_in_valid;
    wire        fft_in_first;
    wire [15:0] fft_in_re;
    wire [15:0] fft_in_im;
    wire [3:0]  fft_in_tag;
    wire        fft_out_valid;
    wire [5:0]  fft_out_index;
    wire [23:0] fft_out_re;
    wire [23:0] fft_out_im;
    wire [3:0]  fft_out_tag;

    wire        tone_fft_advance;
    wire        tone_fft_in_valid;
    wire        tone_fft_in_first;
    wire [15:0] tone_fft_in_re;
    wire [15:0] tone_fft_in_im;
    wire [3:0]  tone_fft_in_tag;
    wire        est_fft_advance;
    wire        est_fft_in_valid;
    wire        est_fft_in_first;
    wire [15:0] est_fft_in_re;
    wire [15:0] est_fft_in_im;
    wire [3:0]  est_fft_in_tag;

    assign fft_advance = est_busy ? est_fft_advance : tone_fft_advance;
    assign fft_in_valid = est_busy ? est_fft_in_valid : tone_fft_in_valid;
    assign fft_in_first = est_busy ? est_fft_in_first : tone_fft_in_first;
    assign fft_in_re = est_busy ? est_fft_in_re : tone_fft_in_re;
    assign fft_in_im = est_busy ? est_fft_in_im : tone_fft_in_im;
    assign fft_in_tag = est_busy ? est_fft_in_tag : tone_fft_in_tag;

    fft64 u_fft (
        .clk       (clk),
        .rst_n     (rst_n),
        .advance   (fft_advance),
        .in_valid  (fft_in_valid),
        .in_first  (fft_in_first),
        .in_re     (fft_in_re),
        .in_im     (fft_in_im),
        .in_tag    (fft_in_tag),
        .out_valid (fft_out_valid),
        .out_index (fft_out_index),
        .out_re    (fft_out_re),
        .out_im    (fft_out_im),
        .out_tag   (fft_out_tag)
    );

    // tone store, shared by the tone sums and the correlator
    wire        tone_p0_en;
    wire        tone_p0_we;
    wire [8:0]  tone_p0_addr;
    wire [31:0] tone_p0_wdata;
    wire [31:0] tone_p0_rdata;
    wire        tone_p1_en;
    wire [8:0]  tone_p1_addr;
    wire [31:0] tone_p1_rdata;

    wire        sum_p0_en;
    wire        sum_p0_we;
    wire [8:0]  sum_p0_addr;
    wire        sum_p1_en;
    wire [8:0]  sum_p1_addr;
    wire        corr_p0_en;
    wire [8:0]  corr_p0_addr;
    wire        corr_p1_en;
    wire [8:0]  corr_p1_addr;

    // Both units hold their enables and addresses at zero while idle and never run
    // together, so an OR selects the active one.
    assign tone_p0_en = sum_p0_en | corr_p0_en;
    assign tone_p0_we = sum_p0_we;
    assign tone_p0_addr = sum_p0_addr | corr_p0_addr;
    assign tone_p1_en = sum_p1_en | corr_p1_en;
    assign tone_p1_addr = sum_p1_addr | corr_p1_addr;

    sram_512x32 u_tone_mem (
        .clk      (clk),
        .p0_en    (tone_p0_en),
        .p0_we    (tone_p0_we),
        .p0_addr  (tone_p0_addr),
        .p0_wdata (tone_p0_wdata),
        .p0_rdata (tone_p0_rdata),
        .p1_en    (tone_p1_en),
        .p1_addr  (tone_p1_addr),
        .p1_rdata (tone_p1_rdata)
    );

    tone_sum u_tone (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (symbol_done),
        .symbol        (done_symbol),
        .half          (done_group[0]),
        .busy          (tone_busy),
        .done          (tone_done),
        .sym_rd_en     (sym_rd_en),
        .sym_rd_addr   (sym_rd_addr),
        .sym_rd_data   (sym_rd_data),
        .fft_advance   (tone_fft_advance),
        .fft_in_valid  (tone_fft_in_valid),
        .fft_in_first  (tone_fft_in_first),
        .fft_in_re     (tone_fft_in_re),
        .fft_in_im     (tone_fft_in_im),
        .fft_in_tag    (tone_fft_in_tag),
        .fft_out_valid (fft_out_valid),
        .fft_out_index (fft_out_index),
        .fft_out_re    (fft_out_re),
        .fft_out_im    (fft_out_im),
        .tone_p0_en    (sum_p0_en),
        .tone_p0_we    (sum_p0_we),
        .tone_p0_addr  (sum_p0_addr),
        .tone_p0_wdata (tone_p0_wdata),
        .tone_p1_en    (sum_p1_en),
        .tone_p1_addr  (sum_p1_addr),
        .tone_p1_rdata (tone_p1_rdata)
    );

    // hop scheduler and correlator
    wire [1:0]  hop_band;
    wire [3:0]  hop_residue;
    wire [5:0]  hop_prev_sc;
    wire [5:0]  hop_cur_sc;
    wire [4:0]  hop_distance;
    wire        upd_valid;
    wire [5:0]  upd_candidate;
    wire [4:0]  upd_distance;
    wire [31:0] upd_value;

    hop_sched u_hop (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (occasion_start),
        .cell_id       (occ_cell_id),
        .step          (group_done),
        .offset        (occ_offset),
        .query_band    (hop_band),
        .query_residue (hop_residue),
        .prev_sc       (hop_prev_sc),
        .cur_sc        (hop_cur_sc),
        .distance      (hop_distance)
    );

    corr u_corr (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (corr_start),
        .half          (group_number[0]),
        .repetitions   (occ_repetitions),
        .busy          (corr_busy),
        .done          (corr_done),
        .hop_band      (hop_band),
        .hop_residue   (hop_residue),
        .hop_prev_sc   (hop_prev_sc),
        .hop_cur_sc    (hop_cur_sc),
        .hop_distance  (hop_distance),
        .tone_p0_en    (corr_p0_en),
        .tone_p0_addr  (corr_p0_addr),
        .tone_p0_rdata (tone_p0_rdata),
        .tone_p1_en    (corr_p1_en),
        .tone_p1_addr  (corr_p1_addr),
        .tone_p1_rdata (tone_p1_rdata),
        .upd_valid     (upd_valid),
        .upd_candidate (upd_candidate),
        .upd_distance  (upd_distance),
        .upd_value     (upd_value)
    );

    // accumulator banks
    wire        est_rd_valid;
    wire [5:0]  est_rd_candidate;
    wire [4:0]  est_rd_bin;
    wire        acc_rd_data_valid;
    wire [31:0] acc_rd_data;
    wire [2:0]  acc_p0_en;
    wire [2:0]  acc_p0_we;
    wire [8:0]  acc_p0_addr;
    wire [31:0] acc_p0_wdata;
    wire [2:0]  acc_p1_en;
    wire [8:0]  acc_p1_addr;
    wire [95:0] acc_p1_rdata;
    wire [31:0] acc_p0_rdata0;
    wire [31:0] acc_p0_rdata1;
    wire [31:0] acc_p0_rdata2;

    acc_update u_acc (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear_start   (occasion_start),
        .clear_busy    (clear_busy),
        .upd_valid     (upd_valid),
        .upd_candidate (upd_candidate),
        .upd_distance  (upd_distance),
        .upd_value     (upd_value),
        .upd_idle      (upd_idle),
        .rd_valid      (est_rd_valid),
        .rd_candidate  (est_rd_candidate),
        .rd_bin        (est_rd_bin),
        .rd_data_valid (acc_rd_data_valid),
        .rd_data       (acc_rd_data),
        .mem_p0_en     (acc_p0_en),
        .mem_p0_we     (acc_p0_we),
        .mem_p0_addr   (acc_p0_addr),
        .mem_p0_wdata  (acc_p0_wdata),
        .mem_p1_en     (acc_p1_en),
        .mem_p1_addr   (acc_p1_addr),
        .mem_p1_rdata  (acc_p1_rdata)
    );

    sram_512x32 u_acc_mem0 (
        .clk      (clk),
        .p0_en    (acc_p0_en[0]),
        .p0_we    (acc_p0_we[0]),
        .p0_addr  (acc_p0_addr),
        .p0_wdata (acc_p0_wdata),
        .p0_rdata (acc_p0_rdata0),
        .p1_en    (acc_p1_en[0]),
        .p1_addr  (acc_p1_addr),
        .p1_rdata (acc_p1_rdata[31:0])
    );

    sram_512x32 u_acc_mem1 (
        .clk      (clk),
        .p0_en    (acc_p0_en[1]),
        .p0_we    (acc_p0_we[1]),
        .p0_addr  (acc_p0_addr),
        .p0_wdata (acc_p0_wdata),
        .p0_rdata (acc_p0_rdata1),
        .p1_en    (acc_p1_en[1]),
        .p1_addr  (acc_p1_addr),
        .p1_rdata (acc_p1_rdata[63:32])
    );

    sram_256x32 u_acc_mem2 (
        .clk      (clk),
        .p0_en    (acc_p0_en[2]),
        .p0_we    (acc_p0_we[2]),
        .p0_addr  (acc_p0_addr[7:0]),
        .p0_wdata (acc_p0_wdata),
        .p0_rdata (acc_p0_rdata2),
        .p1_en    (acc_p1_en[2]),
        .p1_addr  (acc_p1_addr[7:0]),
        .p1_rdata (acc_p1_rdata[95:64])
    );

    // estimator and reports
    wire        rpt_write;
    wire [61:0] rpt_word;
    wire [2:0]  rpt_free;

    estimator u_est (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (estimate_start),
        .num_candidates (occ_candidates),
        .format         (occ_format),
        .threshold      (occ_threshold),
        .skipped        (occasion_skipped),
        .lost           (occasion_lost),
        .occasion_sfn   (occasion_sfn),
        .busy           (est_busy),
        .rd_valid       (est_rd_valid),
        .rd_candidate   (est_rd_candidate),
        .rd_bin         (est_rd_bin),
        .rd_data_valid  (acc_rd_data_valid),
        .rd_data        (acc_rd_data),
        .fft_advance    (est_fft_advance),
        .fft_in_valid   (est_fft_in_valid),
        .fft_in_first   (est_fft_in_first),
        .fft_in_re      (est_fft_in_re),
        .fft_in_im      (est_fft_in_im),
        .fft_in_tag     (est_fft_in_tag),
        .fft_out_valid  (fft_out_valid),
        .fft_out_index  (fft_out_index),
        .fft_out_re     (fft_out_re),
        .fft_out_im     (fft_out_im),
        .fft_out_tag    (fft_out_tag),
        .rpt_write      (rpt_write),
        .rpt_word       (rpt_word),
        .rpt_free       (rpt_free)
    );

    slice_report_fifo u_rpt_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (rpt_write),
        .write_data (rpt_word),
        .free       (rpt_free),
        .out_valid  (rpt_valid),
        .out_data   (rpt_data),
        .out_ready  (rpt_ready),
        .empty      (fifo_empty)
    );

endmodule
