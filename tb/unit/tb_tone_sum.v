// tone_sum unit bench with the real FFT: five symbols from symbols.hex, then a dump of
// the tone store half under test
module tb_tone_sum;
    reg clk = 0;
    reg rst_n = 0;
    reg start = 0;
    reg [2:0] symbol = 0;
    reg half;
    reg wr_en = 0;
    reg [7:0] wr_addr = 0;
    reg [31:0] wr_data = 0;
    reg [31:0] stimulus [0:1279];
    integer s;
    integer i;
    integer half_arg;
    integer cycles;

    wire busy;
    wire done;
    wire sym_rd_en;
    wire [7:0] sym_rd_addr;
    wire [31:0] sym_rd_data;
    wire [31:0] sym_p0_rdata;
    wire fft_advance;
    wire fft_in_valid;
    wire fft_in_first;
    wire [15:0] fft_in_re;
    wire [15:0] fft_in_im;
    wire [3:0] fft_in_tag;
    wire fft_out_valid;
    wire [5:0] fft_out_index;
    wire [23:0] fft_out_re;
    wire [23:0] fft_out_im;
    wire [3:0] fft_out_tag;
    wire tone_p0_en;
    wire tone_p0_we;
    wire [8:0] tone_p0_addr;
    wire [31:0] tone_p0_wdata;
    wire [31:0] tone_p0_rdata;
    wire tone_p1_en;
    wire [8:0] tone_p1_addr;
    wire [31:0] tone_p1_rdata;

    always #5 clk = ~clk;

    sram_256x32 sym_buf (.clk(clk), .p0_en(wr_en), .p0_we(wr_en), .p0_addr(wr_addr), .p0_wdata(wr_data),
        .p0_rdata(sym_p0_rdata), .p1_en(sym_rd_en), .p1_addr(sym_rd_addr), .p1_rdata(sym_rd_data));
    sram_512x32 tone_mem (.clk(clk), .p0_en(tone_p0_en), .p0_we(tone_p0_we), .p0_addr(tone_p0_addr),
        .p0_wdata(tone_p0_wdata), .p0_rdata(tone_p0_rdata), .p1_en(tone_p1_en), .p1_addr(tone_p1_addr),
        .p1_rdata(tone_p1_rdata));
    fft64 fft (.clk(clk), .rst_n(rst_n), .advance(fft_advance), .in_valid(fft_in_valid), .in_first(fft_in_first),
        .in_re(fft_in_re), .in_im(fft_in_im), .in_tag(fft_in_tag), .out_valid(fft_out_valid),
        .out_index(fft_out_index), .out_re(fft_out_re), .out_im(fft_out_im), .out_tag(fft_out_tag));
    tone_sum dut (.clk(clk), .rst_n(rst_n), .start(start), .symbol(symbol), .half(half), .busy(busy), .done(done),
        .sym_rd_en(sym_rd_en), .sym_rd_addr(sym_rd_addr), .sym_rd_data(sym_rd_data),
        .fft_advance(fft_advance), .fft_in_valid(fft_in_valid), .fft_in_first(fft_in_first),
        .fft_in_re(fft_in_re), .fft_in_im(fft_in_im), .fft_in_tag(fft_in_tag),
        .fft_out_valid(fft_out_valid), .fft_out_index(fft_out_index), .fft_out_re(fft_out_re),
        .fft_out_im(fft_out_im),
        .tone_p0_en(tone_p0_en), .tone_p0_we(tone_p0_we), .tone_p0_addr(tone_p0_addr),
        .tone_p0_wdata(tone_p0_wdata), .tone_p1_en(tone_p1_en), .tone_p1_addr(tone_p1_addr),
        .tone_p1_rdata(tone_p1_rdata));

    // port 0 of the tone store only writes
    always @(posedge clk) begin
        if (tone_p0_en && !tone_p0_we) begin
            $display("ERROR port 0 read");
            $stop;
        end
    end

    initial begin
        $readmemh("symbols.hex", stimulus);
        if (!$value$plusargs("half=%d", half_arg)) half_arg = 1;
        half = half_arg[0];
        repeat (3) @(posedge clk);
        rst_n <= 1;
        for (s = 0; s < 5; s = s + 1) begin
            for (i = 0; i < 256; i = i + 1) begin
                wr_en <= 1;
                wr_addr <= i[7:0];
                wr_data <= stimulus[256 * s + i];
                @(posedge clk);
            end
            wr_en <= 0;
            symbol <= s[2:0];
            start <= 1;
            @(posedge clk);
            start <= 0;
            cycles = 1;
            while (!done) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
            $display("symbol %0d cycles %0d", s, cycles);
            @(posedge clk);
            if (busy) $display("ERROR busy after done");
        end
        repeat (5) @(posedge clk);
        for (i = 0; i < 192; i = i + 1)
            $display("tone %0d %08x", i, tone_mem.mem[{half, i[7:0]}]);
        $finish;
    end
endmodule
