// slice_timing unit bench: plays timing_ops.hex, logs symbol buffer writes and events
module tb_slice_timing;
    reg clk = 0;
    reg rst_n = 0;
    reg smp_down = 0;
    reg beat_valid = 0;
    reg beat_first = 0;
    reg beat_frame = 0;
    reg [31:0] beat_word = 0;
    reg cfg_toggle = 0;
    reg cfg_enable = 0;
    reg cfg_format = 0;
    reg [2:0] cfg_period = 0;
    reg [2:0] cfg_start = 0;
    reg [2:0] cfg_repetitions = 0;
    reg [9:0] cfg_sfn = 0;
    reg force_busy = 0;
    reg [63:0] ops [0:400000];
    reg [63:0] op;
    integer index;
    integer beat;
    integer a;

    wire [3:0] lost_count = beat / 1000;
    wire sym_wr_en;
    wire [7:0] sym_wr_addr;
    wire [31:0] sym_wr_data;
    wire collecting;
    wire occasion_start;
    wire occasion_end;
    wire symbol_done;
    wire [2:0] done_symbol;
    wire [8:0] done_group;
    wire [2:0] occasion_skipped;
    wire [2:0] occasion_lost;
    wire [7:0] occasion_sfn;
    reg occ_format = 0;
    reg [2:0] occ_repetitions = 0;

    always #5 clk = ~clk;

    // parameter capture as in the slice top
    always @(posedge clk) begin
        if (beat_valid && beat_first && !(collecting || force_busy)) begin
            occ_format <= cfg_format;
            occ_repetitions <= cfg_repetitions;
        end
    end

    slice_timing dut (
        .clk(clk), .rst_n(rst_n), .smp_down(smp_down), .beat_valid(beat_valid), .beat_first(beat_first),
        .beat_frame(beat_frame), .beat_word(beat_word), .cfg_toggle(cfg_toggle), .cfg_enable(cfg_enable),
        .cfg_period(cfg_period), .cfg_start(cfg_start), .cfg_sfn(cfg_sfn), .lost_count(lost_count),
        .idle(~(collecting | force_busy)), .occ_format(occ_format), .occ_repetitions(occ_repetitions),
        .sym_wr_en(sym_wr_en), .sym_wr_addr(sym_wr_addr), .sym_wr_data(sym_wr_data),
        .collecting(collecting), .occasion_start(occasion_start), .occasion_end(occasion_end),
        .symbol_done(symbol_done), .done_symbol(done_symbol), .done_group(done_group),
        .occasion_skipped(occasion_skipped), .occasion_lost(occasion_lost), .occasion_sfn(occasion_sfn));

    always @(posedge clk) begin
        if (sym_wr_en)
            $display("W %0d %0d %0d", sym_wr_data[31:2], sym_wr_data[1:0], sym_wr_addr);
        if (symbol_done)
            $display("D %0d %0d %0d", done_symbol, done_group, beat);
        if (occasion_start)
            $display("S %0d %0d %0d", beat, occasion_skipped, occasion_sfn);
        if (occasion_end)
            $display("E %0d %0d", beat, occasion_lost);
    end

    initial begin
        $readmemh("timing_ops.hex", ops);
        beat = -1;
        repeat (3) @(posedge clk);
        rst_n <= 1;
        @(posedge clk);
        index = 0;
        op = ops[0];
        while (op[63:60] != 4'd0) begin
            case (op[63:60])
                4'd1: begin
                    beat = beat + 1;
                    for (a = 0; a < 4; a = a + 1) begin
                        beat_valid <= 1;
                        beat_first <= a == 0;
                        beat_frame <= op[0];
                        beat_word <= {beat[29:0], a[1:0]};
                        @(posedge clk);
                    end
                    beat_valid <= 0;
                    beat_first <= 0;
                    beat_frame <= 0;
                    repeat (4) @(posedge clk);
                end
                4'd2: begin
                    cfg_enable <= op[0];
                    cfg_format <= op[1];
                    cfg_period <= op[4:2];
                    cfg_start <= op[7:5];
                    cfg_repetitions <= op[10:8];
                    cfg_sfn <= op[20:11];
                    cfg_toggle <= ~cfg_toggle;
                    @(posedge clk);
                end
                4'd3: force_busy <= op[0];
                default: begin
                    smp_down <= 1;
                    repeat (4) @(posedge clk);
                    smp_down <= 0;
                    @(posedge clk);
                end
            endcase
            index = index + 1;
            op = ops[index];
        end
        repeat (10) @(posedge clk);
        $finish;
    end
endmodule
