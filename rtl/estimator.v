// Estimator pass at the end of an occasion. For each candidate it reads the
// 24 distance bins, feeds them to the FFT as one 64-sample block (bin d at
// input d mod 64, zeros elsewhere), finds the output of largest power, takes
// its phase by CORDIC and writes one report word. Blocks follow each other
// directly while the report FIFO has room for every report in flight. When it
// has not, the FFT is flushed until every started block has come out, and
// the next block waits for room.
module estimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [5:0]  num_candidates,
    input  wire        format,
    input  wire [23:0] threshold,
    input  wire [2:0]  skipped,
    input  wire [2:0]  lost,
    input  wire [7:0]  occasion_sfn,
    output wire        busy,
    output wire        rd_valid,
    output wire [5:0]  rd_candidate,
    output wire [4:0]  rd_bin,
    input  wire        rd_data_valid,
    input  wire [31:0] rd_data,
    output wire        fft_advance,
    output wire        fft_in_valid,
    output wire        fft_in_first,
    output wire [15:0] fft_in_re,
    output wire [15:0] fft_in_im,
    output wire [3:0]  fft_in_tag,
    input  wire        fft_out_valid,
    input  wire [5:0]  fft_out_index,
    input  wire [23:0] fft_out_re,
    input  wire [23:0] fft_out_im,
    input  wire [3:0]  fft_out_tag,
    output wire        rpt_write,
    output wire [61:0] rpt_word,
    input  wire [2:0]  rpt_free
);

    localparam [5:0]  LAST_SLOT = 6'd63;
    localparam [11:0] FORMAT0_CORRECTION = 12'd2560;

    reg        running;
    reg [5:0]  next_candidate;
    reg [2:0]  reserved;
    reg [2:0]  blocks_pending;
    reg        flushing;
    reg        issue_advance;
    reg        issue_sample;
    reg        issue_read;
    reg [5:0]  issue_slot;
    reg [5:0]  issue_candidate;
    reg        report_valid;
    reg [61:0] report_word;

    // Block sequencing. A report slot is reserved when a block starts, so a
    // finished report always finds room in the FIFO. After a flush the next
    // block waits until the FFT is empty, because only back-to-back blocks or
    // a block after a complete flush are defined for the FFT.
    wire       block_continues = issue_sample & (issue_slot != LAST_SLOT);
    wire       more_candidates = next_candidate < num_candidates;
    wire       report_room = rpt_free > reserved;
    wire       fft_empty = blocks_pending == 3'd0;
    wire       block_start = running & ~block_continues & more_candidates & report_room & (~flushing | fft_empty);
    wire       flush_step = running & ~block_continues & ~block_start & ~fft_empty;
    wire       block_done = running & fft_out_valid & (fft_out_index == LAST_SLOT);
    wire       sample_next = block_continues | block_start;
    wire [5:0] slot_next = block_start ? 6'd0 : issue_slot + 6'd1;
    wire       read_next = sample_next & ((slot_next < 6'd12) | (slot_next >= 6'd52));
    wire       pass_done = running & ~more_candidates & ((reserved == 3'd0) | ((reserved == 3'd1) & report_valid));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            next_candidate <= 6'd0;
            reserved <= 3'd0;
            blocks_pending <= 3'd0;
            flushing <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            next_candidate <= 6'd0;
            reserved <= 3'd0;
            blocks_pending <= 3'd0;
            flushing <= 1'b0;
        end else begin
            if (pass_done) begin
                running <= 1'b0;
            end
            if (block_start) begin
                next_candidate <= next_candidate + 6'd1;
            end
            reserved <= reserved + {2'b00, block_start} - {2'b00, report_valid};
            blocks_pending <= blocks_pending + {2'b00, block_start} - {2'b00, block_done};
            if (block_start) begin
                flushing <= 1'b0;
            end else if (flush_step) begin
                flushing <= 1'b1;
            end
        end
    end

    // bin read and slot issue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_advance <= 1'b0;
            issue_sample <= 1'b0;
            issue_read <= 1'b0;
            issue_slot <= 6'd0;
            issue_candidate <= 6'd0;
        end else begin
            issue_advance <= sample_next | flush_step;
            issue_sample <= sample_next;
            issue_read <= read_next;
            if (sample_next) begin
                issue_slot <= slot_next;
            end
            if (block_start) begin
                issue_candidate <= next_candidate;
            end
        end
    end

    assign busy = running;
    assign rd_valid = issue_read;
    assign rd_candidate = issue_candidate;
    assign rd_bin = issue_slot[4:0] + 5'd12;

    // Slot delay matching the bin read. rd_data_valid comes three clocks after
    // rd_valid, so the slot that asked for it reaches stage 2 together with the data.
    reg [2:0] delay_advance;
    reg [2:0] delay_sample;
    reg [2:0] delay_first;
    reg [2:0] delay_read;
    reg [3:0] delay_tag0;
    reg [3:0] delay_tag1;
    reg [3:0] delay_tag2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_advance <= 3'b000;
            delay_sample <= 3'b000;
            delay_first <= 3'b000;
            delay_read <= 3'b000;
        end else begin
            delay_advance <= {delay_advance[1:0], issue_advance};
            delay_sample <= {delay_sample[1:0], issue_sample};
            delay_first <= {delay_first[1:0], issue_sample & (issue_slot == 6'd0)};
            delay_read <= {delay_read[1:0], issue_read};
        end
    end

    always @(posedge clk) begin
        delay_tag0 <= issue_candidate[3:0];
        delay_tag1 <= delay_tag0;
        delay_tag2 <= delay_tag1;
    end

    // FFT input registers
    reg        input_advance;
    reg        input_valid;
    reg        input_first;
    reg [3:0]  input_tag;
    reg [15:0] input_re;
    reg [15:0] input_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_advance <= 1'b0;
            input_valid <= 1'b0;
            input_first <= 1'b0;
        end else begin
            input_advance <= delay_advance[2];
            input_valid <= delay_sample[2];
            input_first <= delay_first[2];
        end
    end

    always @(posedge clk) begin
        input_tag <= delay_tag2;
        input_re <= delay_read[2] ? rd_data[15:0] : 16'd0;
        input_im <= delay_read[2] ? rd_data[31:16] : 16'd0;
    end

    assign fft_advance = input_advance;
    assign fft_in_valid = input_valid;
    assign fft_in_first = input_first;
    assign fft_in_tag = input_tag;
    assign fft_in_re = input_re;
    assign fft_in_im = input_im;

    // Squares, stage 1: partial products of the 12-bit halves, with
    // re = high x 4096 + low (high signed, low unsigned). Bit 1 of a square
    // is always 0 and bit 0 equals bit 0 of the root, and the square of the
    // high half stays below 2^23, so those bits are not stored.
    wire signed [11:0] re_high = fft_out_re[23:12];
    wire signed [11:0] im_high = fft_out_im[23:12];
    wire signed [12:0] re_low = {1'b0, fft_out_re[11:0]};
    wire signed [12:0] im_low = {1'b0, fft_out_im[11:0]};
    wire signed [23:0] re_high_high = re_high * re_high;
    wire signed [23:0] re_high_low = re_high * re_low;
    wire [23:0]        re_low_low = fft_out_re[11:0] * fft_out_re[11:0];
    wire signed [23:0] im_high_high = im_high * im_high;
    wire signed [23:0] im_high_low = im_high * im_low;
    wire [23:0]        im_low_low = fft_out_im[11:0] * fft_out_im[11:0];

    reg        product_valid;
    reg [5:0]  product_index;
    reg [23:0] product_re;
    reg [23:0] product_im;
    reg [20:0] product_re_hh;
    reg [23:0] product_re_hl;
    reg [21:0] product_re_ll;
    reg [20:0] product_im_hh;
    reg [23:0] product_im_hl;
    reg [21:0] product_im_ll;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= running & fft_out_valid;
        end
    end

    always @(posedge clk) begin
        product_index <= fft_out_index;
        product_re <= fft_out_re;
        product_im <= fft_out_im;
        product_re_hh <= re_high_high[22:2];
        product_re_hl <= re_high_low;
        product_re_ll <= re_low_low[23:2];
        product_im_hh <= im_high_high[22:2];
        product_im_hl <= im_high_low;
        product_im_ll <= im_low_low[23:2];
    end

    // Squares, stage 2. The outer products do not overlap and are joined
    // without an adder. A square is at most 2^46.
    wire [47:0] re_outer = {1'b0, product_re_hh, 1'b0, product_re[12], product_re_ll, 1'b0, product_re[0]};
    wire [47:0] im_outer = {1'b0, product_im_hh, 1'b0, product_im[12], product_im_ll, 1'b0, product_im[0]};
    wire [47:0] re_square_sum = re_outer + {{11{product_re_hl[23]}}, product_re_hl, 13'd0};
    wire [47:0] im_square_sum = im_outer + {{11{product_im_hl[23]}}, product_im_hl, 13'd0};

    reg        square_valid;
    reg [5:0]  square_index;
    reg [23:0] square_re;
    reg [23:0] square_im;
    reg [44:0] re_square;
    reg [44:0] im_square;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= product_valid;
        end
    end

    always @(posedge clk) begin
        square_index <= product_index;
        square_re <= product_re;
        square_im <= product_im;
        re_square <= re_square_sum[46:2];
        im_square <= im_square_sum[46:2];
    end

    // power
    reg        power_valid;
    reg [5:0]  power_index;
    reg [23:0] power_re;
    reg [23:0] power_im;
    reg [47:0] power;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
        end else begin
            power_valid <= square_valid;
        end
    end

    always @(posedge clk) begin
        power_index <= square_index;
        power_re <= square_re;
        power_im <= square_im;
        power <= {1'b0, re_square, 1'b0, square_re[0]} + {1'b0, im_square, 1'b0, square_im[0]};
    end

    // Peak search. Outputs arrive in stream order, so a tie is broken by the
    // bin number, not by arrival.
    reg [47:0] peak_power;
    reg [5:0]  peak_bin;
    reg [23:0] peak_re;
    reg [23:0] peak_im;

    wire [5:0]  power_bin = {power_index[0], power_index[1], power_index[2], power_index[3], power_index[4], power_index[5]};
    wire        take = (power_index == 6'd0) | (power > peak_power) | ((power == peak_power) & (power_bin < peak_bin));
    wire [47:0] best_power = take ? power : peak_power;
    wire [5:0]  best_bin = take ? power_bin : peak_bin;
    wire [23:0] best_re = take ? power_re : peak_re;
    wire [23:0] best_im = take ? power_im : peak_im;
    wire        block_end = power_valid & (power_index == LAST_SLOT);

    always @(posedge clk) begin
        if (power_valid & take) begin
            peak_power <= power;
            peak_bin <= power_bin;
            peak_re <= power_re;
            peak_im <= power_im;
        end
    end

    // block result
    reg        result_valid;
    reg [5:0]  result_candidate;
    reg [5:0]  done_candidates;
    reg [47:16] result_power;
    reg [5:0]  result_bin;
    reg [23:0] result_re;
    reg [23:0] result_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            done_candidates <= 6'd0;
        end else if (start) begin
            result_valid <= 1'b0;
            done_candidates <= 6'd0;
        end else begin
            result_valid <= block_end;
            if (block_end) begin
                done_candidates <= done_candidates + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (block_end) begin
            result_candidate <= done_candidates;
            result_power <= best_power[47:16];
            result_bin <= best_bin;
            result_re <= best_re;
            result_im <= best_im;
        end
    end

    // phase
    wire        phase_done;
    wire [11:0] peak_phase;

    cordic u_cordic (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (result_valid),
        .in_re  (result_re),
        .in_im  (result_im),
        .done   (phase_done),
        .phase  (peak_phase)
    );

    // report word
    wire        detected = result_power[47:16] >= {8'd0, threshold};
    wire [22:0] power_field = (result_power[47:39] != 9'd0) ? 23'h7fffff : result_power[38:16];
    wire [5:0]  timing = 6'd0 - result_bin;
    wire [11:0] report_phase = format ? peak_phase : peak_phase + FORMAT0_CORRECTION;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= phase_done;
        end
    end

    always @(posedge clk) begin
        if (phase_done) begin
            report_word <= {result_candidate, detected, timing, report_phase, skipped, lost, power_field, occasion_sfn};
        end
    end

    assign rpt_write = report_valid;
    assign rpt_word = report_word;

    // Usage checks. The block that starts at the FFT output belongs to the
    // candidate after the last one finished, counting a block end still in
    // the power pipeline.
    wire       end_in_pipeline = (product_valid & (product_index == LAST_SLOT)) | (square_valid & (square_index == LAST_SLOT)) | block_end;
    wire [5:0] arriving_candidate = done_candidates + {5'd0, end_in_pipeline};
    wire [3:0] arriving_tag = arriving_candidate[3:0];

    always @(posedge clk) begin
        if (rst_n) begin
            // bin data in step with the slot delay
            assert (rd_data_valid == delay_read[2]);

            // reserved room in the report FIFO
            assert (!(report_valid && rpt_free == 3'd0));

            // one pass at a time
            assert (!(start && running));

            // FFT blocks in candidate order
            assert (!(running && fft_out_valid && fft_out_index == 6'd0 && fft_out_tag != arriving_tag));
        end
    end

endmodule
