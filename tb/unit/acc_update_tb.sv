// Unit testbench of acc_update against a reference of the bins
`timescale 1ns / 1ps

module acc_update_tb;

    localparam int CANDIDATES = 48;
    localparam int BINS = 24;
    localparam int READ_LATENCY = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear_start = 1'b0;
    logic        clear_busy;
    logic        upd_valid = 1'b0;
    logic [5:0]  upd_candidate = '0;
    logic [4:0]  upd_distance = '0;
    logic [31:0] upd_value = '0;
    logic        upd_idle;
    logic        rd_valid = 1'b0;
    logic [5:0]  rd_candidate = '0;
    logic [4:0]  rd_bin = '0;
    logic        rd_data_valid;
    logic [31:0] rd_data;
    logic [2:0]  mem_p0_en;
    logic [2:0]  mem_p0_we;
    logic [8:0]  mem_p0_addr;
    logic [31:0] mem_p0_wdata;
    logic [2:0]  mem_p1_en;
    logic [8:0]  mem_p1_addr;
    logic [95:0] mem_p1_rdata;

    always #5 clk = ~clk;

    acc_update dut (.*);

    acc_bank_model #(.WORDS(512), .ADDR_BITS(9)) u_bank0 (
        .clk(clk), .p0_en(mem_p0_en[0]), .p0_we(mem_p0_we[0]), .p0_addr(mem_p0_addr), .p0_wdata(mem_p0_wdata),
        .p1_en(mem_p1_en[0]), .p1_addr(mem_p1_addr), .p1_rdata(mem_p1_rdata[31:0]));
    acc_bank_model #(.WORDS(512), .ADDR_BITS(9)) u_bank1 (
        .clk(clk), .p0_en(mem_p0_en[1]), .p0_we(mem_p0_we[1]), .p0_addr(mem_p0_addr), .p0_wdata(mem_p0_wdata),
        .p1_en(mem_p1_en[1]), .p1_addr(mem_p1_addr), .p1_rdata(mem_p1_rdata[63:32]));
    acc_bank_model #(.WORDS(256), .ADDR_BITS(8)) u_bank2 (
        .clk(clk), .p0_en(mem_p0_en[2]), .p0_we(mem_p0_we[2]), .p0_addr(mem_p0_addr[7:0]), .p0_wdata(mem_p0_wdata),
        .p1_en(mem_p1_en[2]), .p1_addr(mem_p1_addr[7:0]), .p1_rdata(mem_p1_rdata[95:64]));

    // reference bins
    logic [31:0] expected [CANDIDATES][BINS];
    int          errors = 0;
    int          cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic logic [15:0] saturate16(int value);
        if (value > 32767) return 16'h7fff;
        if (value < -32768) return 16'h8000;
        return value[15:0];
    endfunction

    function automatic logic [31:0] add_saturate(logic [31:0] a, logic [31:0] b);
        int i_sum = int'($signed(a[15:0])) + int'($signed(b[15:0]));
        int q_sum = int'($signed(a[31:16])) + int'($signed(b[31:16]));
        return {saturate16(q_sum), saturate16(i_sum)};
    endfunction

    function automatic int bank_of(int c);
        return c < 21 ? 0 : (c < 42 ? 1 : 2);
    endfunction

    function automatic logic [31:0] stored(int c, int b);
        int address = (c - 21 * bank_of(c)) * 24 + b;
        case (bank_of(c))
            0: return u_bank0.mem[address];
            1: return u_bank1.mem[address];
            default: return u_bank2.mem[address];
        endcase
    endfunction

    function automatic logic [31:0] random_value();
        logic [15:0] parts [2];
        for (int i = 0; i < 2; i++) begin
            case ($urandom_range(3))
                0: parts[i] = $urandom_range(16'hffff);
                1: parts[i] = $urandom_range(1) ? 16'h7fff - $urandom_range(200) : 16'h8000 + $urandom_range(200);
                2: parts[i] = 16'($signed(int'($urandom_range(4000)) - 2000));
                default: parts[i] = $urandom_range(1) ? 16'h4000 : 16'hc000;
            endcase
        end
        return {parts[1], parts[0]};
    endfunction

    // upd_idle must drop for every update until its write has been latched
    logic [3:0] update_history = '0;

    always @(posedge clk) begin
        update_history <= {update_history[2:0], upd_valid};
        if (rst_n && upd_idle != (update_history == 4'b0000)) begin
            $error("upd_idle %0b with update history %b at cycle %0d", upd_idle, update_history, cycle);
            errors++;
        end
    end

    // read data timing
    logic [READ_LATENCY-1:0] read_history = '0;
    logic [31:0]             read_expected [READ_LATENCY];

    always @(posedge clk) begin
        read_history <= {read_history[READ_LATENCY-2:0], rd_valid};
        read_expected[0] <= rd_valid ? expected[rd_candidate][rd_bin] : 32'hx;
        for (int i = 1; i < READ_LATENCY; i++) read_expected[i] <= read_expected[i - 1];
        if (rst_n && rd_data_valid != read_history[READ_LATENCY-1]) begin
            $error("rd_data_valid %0b, expected %0b at cycle %0d", rd_data_valid, read_history[READ_LATENCY-1], cycle);
            errors++;
        end
        if (rd_data_valid && rd_data !== read_expected[READ_LATENCY-1]) begin
            $error("rd_data %08x, expected %08x at cycle %0d", rd_data, read_expected[READ_LATENCY-1], cycle);
            errors++;
        end
    end

    // every port 1 access and every port 0 access outside a clear must be on a single bank
    always @(posedge clk) begin
        if (rst_n && $countones(mem_p1_en) > 1) begin
            $error("several banks read at once");
            errors++;
        end
        if (rst_n && mem_p0_en != mem_p0_we) begin
            $error("port 0 enable without write");
            errors++;
        end
        if (rst_n && mem_p0_en[2] && mem_p0_addr >= 144) begin
            $error("bank 2 written at %0d", mem_p0_addr);
            errors++;
        end
    end

    task automatic run_clear();
        int busy_cycles = 0;
        for (int b = 0; b < 512; b++) begin
            u_bank0.mem[b] = $urandom();
            u_bank1.mem[b] = $urandom();
            if (b < 256) u_bank2.mem[b] = $urandom();
        end
        for (int b = 144; b < 256; b++) u_bank2.mem[b] = 32'hdead0000 | b;
        @(negedge clk);
        clear_start = 1'b1;
        @(negedge clk);
        clear_start = 1'b0;
        while (clear_busy) begin
            busy_cycles++;
            @(negedge clk);
        end
        if (busy_cycles != 504) begin
            $error("clear_busy high for %0d cycles", busy_cycles);
            errors++;
        end
        for (int b = 0; b < 504; b++) begin
            if (u_bank0.mem[b] !== 0 || u_bank1.mem[b] !== 0 || (b < 144 && u_bank2.mem[b] !== 0)) begin
                $error("word %0d not cleared", b);
                errors++;
            end
        end
        for (int b = 144; b < 256; b++) begin
            if (u_bank2.mem[b] !== (32'hdead0000 | b)) begin
                $error("bank 2 word %0d written by the clear", b);
                errors++;
            end
        end
        for (int c = 0; c < CANDIDATES; c++) for (int b = 0; b < BINS; b++) expected[c][b] = 0;
    endtask

    // one correlation pass: every candidate once, in order or shuffled, with gaps
    task automatic run_pass(int gap_percent, bit shuffle);
        int order [CANDIDATES];
        for (int c = 0; c < CANDIDATES; c++) order[c] = c;
        if (shuffle) order.shuffle();
        for (int n = 0; n < CANDIDATES; n++) begin
            int distance = int'($urandom_range(23)) - 12;
            logic [31:0] value = random_value();
            while ($urandom_range(99) < gap_percent) @(negedge clk);
            upd_valid = 1'b1;
            upd_candidate = 6'(order[n]);
            upd_distance = 5'(distance);
            upd_value = value;
            expected[order[n]][distance + 12] = add_saturate(expected[order[n]][distance + 12], value);
            @(negedge clk);
            upd_valid = 1'b0;
            upd_candidate = 6'($urandom());
            upd_distance = 5'($urandom());
            upd_value = $urandom();
        end
    endtask

    task automatic check_memory();
        for (int c = 0; c < CANDIDATES; c++) begin
            for (int b = 0; b < BINS; b++) begin
                if (stored(c, b) !== expected[c][b]) begin
                    $error("bin (%0d, %0d) holds %08x, expected %08x", c, b, stored(c, b), expected[c][b]);
                    errors++;
                end
            end
        end
    endtask

    task automatic read_all(int gap_percent);
        int order [CANDIDATES * BINS];
        for (int i = 0; i < CANDIDATES * BINS; i++) order[i] = i;
        order.shuffle();
        while (!upd_idle) @(negedge clk);
        for (int i = 0; i < CANDIDATES * BINS; i++) begin
            while ($urandom_range(99) < gap_percent) @(negedge clk);
            rd_valid = 1'b1;
            rd_candidate = 6'(order[i] / BINS);
            rd_bin = 5'(order[i] % BINS);
            @(negedge clk);
            rd_valid = 1'b0;
            rd_candidate = 6'($urandom());
            rd_bin = 5'($urandom());
        end
        repeat (READ_LATENCY + 2) @(negedge clk);
    endtask

    initial begin
        void'($urandom(7));
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        for (int round = 0; round < 3; round++) begin
            run_clear();
            for (int pass = 0; pass < 40; pass++) begin
                run_pass(pass % 4 == 0 ? 30 : 0, pass % 3 == 1);
            end
            while (!upd_idle) @(negedge clk);
            check_memory();
            read_all(round == 0 ? 0 : 25);
        end
        if (errors == 0) begin
            $display("reads %0d %0d %0d, writes %0d %0d %0d", u_bank0.reads, u_bank1.reads, u_bank2.reads,
                     u_bank0.writes, u_bank1.writes, u_bank2.writes);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
