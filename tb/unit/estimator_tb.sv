// Unit testbench of the estimator with acc_update, the report FIFO and a stand-in FFT
`timescale 1ns / 1ps

module estimator_tb;

    localparam int CANDIDATES = 48;
    localparam int BINS = 24;
    localparam int MAX_CASES = 16;
    localparam string VECTORS = "build/unit/est/";

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // pass parameters
    logic        start = 1'b0;
    logic [5:0]  num_candidates = '0;
    logic        format = 1'b0;
    logic [23:0] threshold = '0;
    logic [2:0]  skipped = '0;
    logic [2:0]  lost = '0;
    logic [7:0]  occasion_sfn = '0;
    logic        busy;

    // estimator to accumulator
    logic        rd_valid;
    logic [5:0]  rd_candidate;
    logic [4:0]  rd_bin;
    logic        rd_data_valid;
    logic [31:0] rd_data;
    logic [2:0]  mem_p0_en;
    logic [2:0]  mem_p0_we;
    logic [8:0]  mem_p0_addr;
    logic [31:0] mem_p0_wdata;
    logic [2:0]  mem_p1_en;
    logic [8:0]  mem_p1_addr;
    logic [95:0] mem_p1_rdata;
    logic        clear_busy;
    logic        upd_idle;

    // FFT interface
    logic        fft_advance;
    logic        fft_in_valid;
    logic        fft_in_first;
    logic [15:0] fft_in_re;
    logic [15:0] fft_in_im;
    logic [3:0]  fft_in_tag;
    logic        fft_out_valid = 1'b0;
    logic [5:0]  fft_out_index = '0;
    logic [23:0] fft_out_re = '0;
    logic [23:0] fft_out_im = '0;
    logic [3:0]  fft_out_tag = '0;

    // reports
    logic        rpt_write;
    logic [61:0] rpt_word;
    logic [2:0]  rpt_free;
    logic        out_valid;
    logic [61:0] out_data;
    logic        out_ready = 1'b0;
    logic        fifo_empty;

    acc_update u_acc (
        .clk(clk), .rst_n(rst_n), .clear_start(1'b0), .clear_busy(clear_busy),
        .upd_valid(1'b0), .upd_candidate(6'd0), .upd_distance(5'd0), .upd_value(32'd0), .upd_idle(upd_idle),
        .rd_valid(rd_valid), .rd_candidate(rd_candidate), .rd_bin(rd_bin),
        .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .mem_p0_en(mem_p0_en), .mem_p0_we(mem_p0_we), .mem_p0_addr(mem_p0_addr), .mem_p0_wdata(mem_p0_wdata),
        .mem_p1_en(mem_p1_en), .mem_p1_addr(mem_p1_addr), .mem_p1_rdata(mem_p1_rdata));

    acc_bank_model #(.WORDS(512), .ADDR_BITS(9)) u_bank0 (
        .clk(clk), .p0_en(mem_p0_en[0]), .p0_we(mem_p0_we[0]), .p0_addr(mem_p0_addr), .p0_wdata(mem_p0_wdata),
        .p1_en(mem_p1_en[0]), .p1_addr(mem_p1_addr), .p1_rdata(mem_p1_rdata[31:0]));
    acc_bank_model #(.WORDS(512), .ADDR_BITS(9)) u_bank1 (
        .clk(clk), .p0_en(mem_p0_en[1]), .p0_we(mem_p0_we[1]), .p0_addr(mem_p0_addr), .p0_wdata(mem_p0_wdata),
        .p1_en(mem_p1_en[1]), .p1_addr(mem_p1_addr), .p1_rdata(mem_p1_rdata[63:32]));
    acc_bank_model #(.WORDS(256), .ADDR_BITS(8)) u_bank2 (
        .clk(clk), .p0_en(mem_p0_en[2]), .p0_we(mem_p0_we[2]), .p0_addr(mem_p0_addr[7:0]), .p0_wdata(mem_p0_wdata),
        .p1_en(mem_p1_en[2]), .p1_addr(mem_p1_addr[7:0]), .p1_rdata(mem_p1_rdata[95:64]));

    estimator dut (
        .clk(clk), .rst_n(rst_n), .start(start), .num_candidates(num_candidates), .format(format),
        .threshold(threshold), .skipped(skipped), .lost(lost), .occasion_sfn(occasion_sfn), .busy(busy),
        .rd_valid(rd_valid), .rd_candidate(rd_candidate), .rd_bin(rd_bin),
        .rd_data_valid(rd_data_valid), .rd_data(rd_data),
        .fft_advance(fft_advance), .fft_in_valid(fft_in_valid), .fft_in_first(fft_in_first),
        .fft_in_re(fft_in_re), .fft_in_im(fft_in_im), .fft_in_tag(fft_in_tag),
        .fft_out_valid(fft_out_valid), .fft_out_index(fft_out_index), .fft_out_re(fft_out_re),
        .fft_out_im(fft_out_im), .fft_out_tag(fft_out_tag),
        .rpt_write(rpt_write), .rpt_word(rpt_word), .rpt_free(rpt_free));

    slice_report_fifo u_fifo (
        .clk(clk), .rst_n(rst_n), .write(rpt_write), .write_data(rpt_word), .free(rpt_free),
        .out_valid(out_valid), .out_data(out_data), .out_ready(out_ready), .empty(fifo_empty));

    // vectors
    logic [31:0] case_count [1];
    logic [63:0] params [MAX_CASES];
    logic [31:0] bin_words [MAX_CASES * CANDIDATES * BINS];
    logic [31:0] xin [MAX_CASES * CANDIDATES * 64];
    logic [47:0] fft [MAX_CASES * CANDIDATES * 64];
    logic [63:0] reports [MAX_CASES * CANDIDATES];

    int errors = 0;
    int cycle = 0;
    int current_case = 0;
    int latency = 72;
    int ready_mode = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // stand-in FFT: plays back the model's outputs a fixed number of advance steps after each block
    int step = 0;
    int block_step [CANDIDATES];
    int blocks = 0;
    int in_count = 0;
    int flush_steps = 0;
    int freeze_cycles = 0;

    always @(posedge clk) begin
        fft_out_valid <= 1'b0;
        if (rst_n && fft_advance && !busy) begin
            $error("FFT advanced outside a pass at cycle %0d", cycle);
            errors++;
        end
        if (rst_n && busy && !fft_advance && blocks > 0) begin
            freeze_cycles++;
        end
        if (rst_n && fft_advance) begin
            if (fft_in_valid) begin
                if (fft_in_first) begin
                    if (in_count != 0 && in_count != 64) begin
                        $error("block %0d starts after %0d samples of the previous one", blocks, in_count);
                        errors++;
                    end
                    if (blocks > 0 && step != block_step[blocks - 1] + 64 && step < block_step[blocks - 1] + latency + 64) begin
                        $error("block %0d starts at step %0d, neither back to back nor after a full flush (previous at %0d)",
                               blocks, step, block_step[blocks - 1]);
                        errors++;
                    end
                    if (blocks >= num_candidates) begin
                        $error("more blocks than candidates");
                        errors++;
                    end
                    if (fft_in_tag != 4'(blocks)) begin
                        $error("block %0d carries tag %0d", blocks, fft_in_tag);
                        errors++;
                    end
                    block_step[blocks] = step;
                    blocks++;
                    in_count = 0;
                end else if (in_count == 0 || in_count == 64) begin
                    $error("sample without in_first at the start of a block, cycle %0d", cycle);
                    errors++;
                end
                if (blocks > 0 && in_count < 64) begin
                    logic [31:0] want;
                    want = xin[(current_case * CANDIDATES + blocks - 1) * 64 + in_count];
                    if ({fft_in_im, fft_in_re} !== want) begin
                        $error("candidate %0d input %0d is %08x, expected %08x", blocks - 1, in_count, {fft_in_im, fft_in_re}, want);
                        errors++;
                    end
                end
                in_count++;
            end else begin
                if (in_count != 0 && in_count != 64) begin
                    $error("flush step inside a block at sample %0d", in_count);
                    errors++;
                end
                flush_steps++;
            end
            for (int b = 0; b < blocks; b++) begin
                int t;
                t = step - block_step[b] - latency;
                if (t >= 0 && t < 64) begin
                    logic [47:0] value;
                    value = fft[(current_case * CANDIDATES + b) * 64 + t];
                    fft_out_valid <= 1'b1;
                    fft_out_index <= 6'(t);
                    fft_out_re <= value[23:0];
                    fft_out_im <= value[47:24];
                    fft_out_tag <= 4'(b);
                end
            end
            step++;
        end
    end

    // report sink
    int received = 0;
    int written = 0;

    always @(posedge clk) begin
        if (rst_n && rpt_write) begin
            written++;
        end
        if (rst_n && out_valid && out_ready) begin
            logic [63:0] want;
            want = reports[current_case * CANDIDATES + received];
            if (received >= num_candidates) begin
                $error("extra report %016x", out_data);
                errors++;
            end else if ({2'b00, out_data} !== want) begin
                $error("case %0d report %0d is %016x, expected %016x", current_case, received, {2'b00, out_data}, want);
                errors++;
            end
            received++;
        end
    end

    // back-pressure patterns
    int hold = 0;

    always @(negedge clk) begin
        case (ready_mode)
            0: out_ready = 1'b1;
            1: out_ready = $urandom_range(99) < 30;
            2: begin
                if (hold == 0) begin
                    out_ready = !out_ready;
                    hold = out_ready ? $urandom_range(40) : $urandom_range(600);
                end else begin
                    hold--;
                end
            end
            default: out_ready = $urandom_range(99) < 85;
        endcase
    end

    task automatic load_bins(int index);
        for (int c = 0; c < CANDIDATES; c++) begin
            for (int b = 0; b < BINS; b++) begin
                logic [31:0] word;
                int address;
                word = bin_words[(index * CANDIDATES + c) * BINS + b];
                address = (c % 21) * 24 + b;
                if (c < 21) u_bank0.mem[address] = word;
                else if (c < 42) u_bank1.mem[address] = word;
                else u_bank2.mem[address] = word;
            end
        end
    endtask

    task automatic run_case(int index);
        logic [63:0] p;
        int started;
        p = params[index];
        current_case = index;
        load_bins(index);
        num_candidates = p[61:56];
        threshold = p[55:32];
        format = p[24];
        skipped = p[18:16];
        lost = p[10:8];
        occasion_sfn = p[7:0];
        ready_mode = index % 4;
        step = 0;
        blocks = 0;
        in_count = 0;
        flush_steps = 0;
        freeze_cycles = 0;
        received = 0;
        written = 0;
        @(negedge clk);
        start = 1'b1;
        started = cycle;
        @(negedge clk);
        start = 1'b0;
        if (!busy) begin
            $error("busy low after start");
            errors++;
        end
        while (busy) begin
            @(negedge clk);
        end
        if (written != num_candidates) begin
            $error("busy fell after %0d of %0d reports", written, num_candidates);
            errors++;
        end
        $display("case %0d: %0d candidates, pass %0d cycles, %0d flush steps, %0d frozen cycles, ready mode %0d",
                 index, num_candidates, cycle - started, flush_steps, freeze_cycles, ready_mode);
        while (received < num_candidates) begin
            @(negedge clk);
        end
        repeat (5) @(negedge clk);
        if (!fifo_empty || received != num_candidates) begin
            $error("case %0d: %0d reports received, FIFO empty %0b", index, received, fifo_empty);
            errors++;
        end
        num_candidates = 6'($urandom());
        threshold = 24'($urandom());
        format = 1'($urandom());
    endtask

    initial begin
        void'($urandom(3));
        if ($value$plusargs("latency=%d", latency)) begin
            $display("FFT latency %0d advance steps", latency);
        end
        $readmemh({VECTORS, "cases.hex"}, case_count);
        $readmemh({VECTORS, "params.hex"}, params);
        $readmemh({VECTORS, "bins.hex"}, bin_words);
        $readmemh({VECTORS, "xin.hex"}, xin);
        $readmemh({VECTORS, "fft.hex"}, fft);
        $readmemh({VECTORS, "reports.hex"}, reports);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        for (int i = 0; i < int'(case_count[0]); i++) begin
            run_case(i);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog in case %0d, busy %0b, %0d blocks, %0d written, %0d received, %0d steps",
                 current_case, busy, blocks, written, received, step);
        $finish;
    end

endmodule
