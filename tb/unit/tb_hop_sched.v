// hop_sched unit bench: prints every candidate's lookup for each group
module tb_hop_sched;
    reg clk = 0;
    reg rst_n = 0;
    reg start = 0;
    reg step = 0;
    reg [8:0] cell_id;
    reg [5:0] offset;
    reg [1:0] band = 0;
    reg [3:0] residue = 0;
    wire [5:0] prev_sc;
    wire [5:0] cur_sc;
    wire [4:0] distance;
    integer groups;
    integer cell_arg;
    integer offset_arg;
    integer g;
    integer c;

    always #5 clk = ~clk;

    hop_sched dut (
        .clk(clk), .rst_n(rst_n), .start(start), .cell_id(cell_id), .step(step),
        .offset(offset), .query_band(band), .query_residue(residue),
        .prev_sc(prev_sc), .cur_sc(cur_sc), .distance(distance));

    initial begin
        if (!$value$plusargs("cell=%d", cell_arg)) cell_arg = 0;
        if (!$value$plusargs("offset=%d", offset_arg)) offset_arg = 0;
        if (!$value$plusargs("groups=%d", groups)) groups = 8;
        cell_id = cell_arg[8:0];
        offset = offset_arg[5:0];
        repeat (3) @(posedge clk);
        rst_n = 1;
        @(posedge clk);
        start <= 1;
        @(posedge clk);
        start <= 0;
        // group 0 is collected while the sequence warms up
        repeat (1700) @(posedge clk);
        for (g = 1; g < groups; g = g + 1) begin
            step <= 1;
            @(posedge clk);
            step <= 0;
            repeat (2) @(posedge clk);
            for (c = 0; c < 48; c = c + 1) begin
                band <= c / 12;
                residue <= c % 12;
                @(posedge clk);
                @(posedge clk);
                #1;
                $display("%0d %0d %0d %0d %0d", g, c, prev_sc, cur_sc, $signed(distance));
            end
            repeat (20) @(posedge clk);
        end
        $finish;
    end
endmodule
