// corr unit bench with the hop scheduler: one pass over a preloaded tone store
module tb_corr;
    reg clk = 0;
    reg rst_n = 0;
    reg hop_start = 0;
    reg step = 0;
    reg start = 0;
    reg [8:0] cell_id;
    reg [5:0] offset;
    reg [2:0] repetitions;
    reg half;
    integer arg;
    integer group;
    integer i;
    integer updates;

    wire busy;
    wire done;
    wire [1:0] hop_band;
    wire [3:0] hop_residue;
    wire [5:0] hop_prev_sc;
    wire [5:0] hop_cur_sc;
    wire [4:0] hop_distance;
    wire tone_p0_en;
    wire [8:0] tone_p0_addr;
    wire [31:0] tone_p0_rdata;
    wire tone_p1_en;
    wire [8:0] tone_p1_addr;
    wire [31:0] tone_p1_rdata;
    wire upd_valid;
    wire [5:0] upd_candidate;
    wire [4:0] upd_distance;
    wire [31:0] upd_value;

    always #5 clk = ~clk;

    sram_512x32 tone_mem (.clk(clk), .p0_en(tone_p0_en), .p0_we(1'b0), .p0_addr(tone_p0_addr),
        .p0_wdata(32'd0), .p0_rdata(tone_p0_rdata), .p1_en(tone_p1_en), .p1_addr(tone_p1_addr),
        .p1_rdata(tone_p1_rdata));
    hop_sched hop (.clk(clk), .rst_n(rst_n), .start(hop_start), .cell_id(cell_id), .step(step),
        .offset(offset), .query_band(hop_band), .query_residue(hop_residue),
        .prev_sc(hop_prev_sc), .cur_sc(hop_cur_sc), .distance(hop_distance));
    corr dut (.clk(clk), .rst_n(rst_n), .start(start), .half(half), .repetitions(repetitions),
        .busy(busy), .done(done), .hop_band(hop_band), .hop_residue(hop_residue),
        .hop_prev_sc(hop_prev_sc), .hop_cur_sc(hop_cur_sc), .hop_distance(hop_distance),
        .tone_p0_en(tone_p0_en), .tone_p0_addr(tone_p0_addr), .tone_p0_rdata(tone_p0_rdata),
        .tone_p1_en(tone_p1_en), .tone_p1_addr(tone_p1_addr), .tone_p1_rdata(tone_p1_rdata),
        .upd_valid(upd_valid), .upd_candidate(upd_candidate), .upd_distance(upd_distance),
        .upd_value(upd_value));

    always @(posedge clk) begin
        if (upd_valid) begin
            $display("upd %0d %0d %08x", upd_candidate, $signed(upd_distance), upd_value);
            updates = updates + 1;
        end
        if (tone_p0_en && tone_p1_en && tone_p0_addr[8] == tone_p1_addr[8])
            $display("ERROR both ports on one half");
    end

    initial begin
        $readmemh("tones.hex", tone_mem.mem);
        if (!$value$plusargs("cell=%d", arg)) arg = 0;
        cell_id = arg[8:0];
        if (!$value$plusargs("offset=%d", arg)) arg = 0;
        offset = arg[5:0];
        if (!$value$plusargs("reps=%d", arg)) arg = 0;
        repetitions = arg[2:0];
        if (!$value$plusargs("group=%d", group)) group = 1;
        half = group[0];
        updates = 0;
        repeat (3) @(posedge clk);
        rst_n <= 1;
        hop_start <= 1;
        @(posedge clk);
        hop_start <= 0;
        repeat (1700) @(posedge clk);
        for (i = 0; i < group; i = i + 1) begin
            step <= 1;
            @(posedge clk);
            step <= 0;
            repeat (20) @(posedge clk);
        end
        start <= 1;
        @(posedge clk);
        start <= 0;
        i = 1;
        while (!done) begin
            @(posedge clk);
            i = i + 1;
        end
        $display("pass cycles %0d", i);
        repeat (3) @(posedge clk);
        if (busy) $display("ERROR busy after done");
        $display("updates %0d", updates);
        $finish;
    end
endmodule
