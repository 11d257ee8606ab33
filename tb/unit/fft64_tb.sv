// Unit testbench of fft64 against the vectors of fft64_vectors.py
module fft64_tb;

    localparam int LATENCY = 75;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        advance = 1'b0;
    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic [15:0] in_re = '0;
    logic [15:0] in_im = '0;
    logic [3:0]  in_tag = '0;
    logic        out_valid;
    logic [5:0]  out_index;
    logic [23:0] out_re;
    logic [23:0] out_im;
    logic [3:0]  out_tag;

    fft64 u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .in_valid(in_valid),
        .in_first(in_first),
        .in_re(in_re),
        .in_im(in_im),
        .in_tag(in_tag),
        .out_valid(out_valid),
        .out_index(out_index),
        .out_re(out_re),
        .out_im(out_im),
        .out_tag(out_tag)
    );

    always #5 clk = ~clk;

    // Schedule of input steps and expected outputs
    int step_valid[$];
    int step_first[$];
    int step_re[$];
    int step_im[$];
    int step_tag[$];
    int expect_re[$];
    int expect_im[$];
    int expect_tag[$];
    int block_count;

    task automatic load(input string path);
        int handle;
        int gap;
        int tag;
        int re;
        int im;
        int items;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        items = $fscanf(handle, "%d", block_count);
        for (int block = 0; block < block_count; block++) begin
            items = $fscanf(handle, "%d %d", gap, tag);
            for (int step = 0; step < gap; step++) begin
                step_valid.push_back(0);
                step_first.push_back(0);
                step_re.push_back(int'($urandom_range(65535)));
                step_im.push_back(int'($urandom_range(65535)));
                step_tag.push_back(int'($urandom_range(15)));
            end
            for (int sample = 0; sample < 64; sample++) begin
                items = $fscanf(handle, "%d %d", re, im);
                step_valid.push_back(1);
                step_first.push_back(sample == 0 ? 1 : 0);
                step_re.push_back(re);
                step_im.push_back(im);
                step_tag.push_back(tag);
            end
            for (int sample = 0; sample < 64; sample++) begin
                items = $fscanf(handle, "%d %d", re, im);
                expect_re.push_back(re);
                expect_im.push_back(im);
                expect_tag.push_back(tag);
            end
        end
        $fclose(handle);
    endtask

    // Drive and check
    int next_step = 0;
    int checked = 0;
    int errors = 0;
    int step_number = 0;
    int first_steps[$];
    int stall_left = 0;
    int stall_percent = 20;
    logic advanced = 1'b0;
    logic held = 1'b0;
    logic stepping;
    logic [23:0] held_re;
    logic [23:0] held_im;
    logic [5:0]  held_index;

    task automatic present();
        if (next_step < step_valid.size()) begin
            in_valid <= step_valid[next_step][0];
            in_first <= step_first[next_step][0];
            in_re <= step_re[next_step][15:0];
            in_im <= step_im[next_step][15:0];
            in_tag <= step_tag[next_step][3:0];
        end else begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_re <= 16'($urandom);
            in_im <= 16'($urandom);
            in_tag <= 4'($urandom);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            // output side
            if (out_valid) begin
                if (!advanced) begin
                    $error("out_valid without an advance step before it");
                    errors++;
                end
                if (checked >= expect_re.size()) begin
                    $error("output beyond the expected %0d", expect_re.size());
                    errors++;
                end else begin
                    if (out_index != 6'(checked % 64) || out_tag != expect_tag[checked][3:0]
                            || int'($signed(out_re)) != expect_re[checked]
                            || int'($signed(out_im)) != expect_im[checked]) begin
                        $error("block %0d t %0d: got index %0d tag %0d (%0d, %0d), expected tag %0d (%0d, %0d)",
                               checked / 64, checked % 64, out_index, out_tag,
                               $signed(out_re), $signed(out_im), expect_tag[checked],
                               expect_re[checked], expect_im[checked]);
                        errors++;
                    end
                    if (checked % 64 == 0 && step_number - 1 - first_steps[checked / 64] != LATENCY) begin
                        $error("block %0d: latency %0d", checked / 64,
                               step_number - 1 - first_steps[checked / 64]);
                        errors++;
                    end
                    checked++;
                end
            end
            if (held && !advanced && (out_re != held_re || out_im != held_im || out_index != held_index)) begin
                $error("outputs moved without advance");
                errors++;
            end
            held_re = out_re;
            held_im = out_im;
            held_index = out_index;

            // input side
            advanced = advance;
            if (advance) begin
                if (next_step < step_valid.size() && step_first[next_step] != 0) begin
                    first_steps.push_back(step_number);
                end
                step_number++;
                next_step++;
            end

            // random stalls, now and then long ones
            if (stall_percent == 0) begin
                stepping = 1'b1;
            end else if (stall_left > 0) begin
                stall_left--;
                stepping = 1'b0;
            end else if ($urandom_range(99) < 2) begin
                stall_left = int'($urandom_range(40));
                stepping = 1'b0;
            end else begin
                stepping = ($urandom_range(99) >= stall_percent);
            end
            advance <= stepping;
            if (stepping) begin
                present();
            end else begin
                // inputs are free to change while advance is low
                in_valid <= 1'($urandom);
                in_first <= 1'($urandom);
                in_re <= 16'($urandom);
                in_im <= 16'($urandom);
                in_tag <= 4'($urandom);
            end
            held = 1'b1;
        end
    end

    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/unit/fft64";
        end
        if (!$value$plusargs("stalls=%d", stall_percent)) begin
            stall_percent = 20;
        end
        load({folder, "/vectors.txt"});
        $display("fft64_tb: %0d blocks, %0d steps", block_count, step_valid.size());
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        while (checked < expect_re.size() && errors < 20 && step_number < step_valid.size() + 400) begin
            @(posedge clk);
        end
        repeat (100) @(posedge clk);
        if (checked != expect_re.size()) begin
            $error("checked %0d outputs of %0d", checked, expect_re.size());
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "fft64_tb: FAIL, %0d errors", errors);
        end
        $display("fft64_tb: PASS, %0d outputs in %0d blocks", checked, block_count);
        $finish;
    end

endmodule
