// Eight-entry asynchronous FIFO from the sample clock to the core clock, with
// entries in sample-domain flip-flops and Gray pointers crossing through two
// flops. No reset clears a pointer directly. The core side raises rd_stop, the
// sample side clears its pointers while it sees rd_stop and answers with
// wr_halted, and the core side then clears its own pointer and resumes once the
// sample domain is out of reset.

module prd_ingress_fifo #(
    parameter WIDTH = 132
) (
    // sample side
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_request,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_overflow,

    // core side
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             smp_down,
    output wire             rd_valid,
    output wire [WIDTH-1:0] rd_data,
    input  wire             rd_pop
);

    reg  [WIDTH-1:0] storage [0:7];

    reg  [3:0] wr_bin;
    reg  [3:0] wr_gray;
    reg  [3:0] rd_gray_meta;
    reg  [3:0] rd_gray_sync;
    reg        wr_halted;
    wire       rd_stop_sync;

    reg        rd_stop;
    reg  [3:0] rd_bin;
    reg  [3:0] rd_gray;
    reg  [3:0] wr_gray_meta;
    reg  [3:0] wr_gray_sync;
    wire       wr_halted_sync;

    // write side
    wire [3:0] wr_bin_next = wr_bin + 4'd1;
    wire       wr_full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    wire       wr_accept = wr_request & ~rd_stop_sync & ~wr_full;

    assign wr_overflow = wr_request & ~rd_stop_sync & wr_full;

    // This synchronizer has no reset. A sample reset must not change what the
    // write side believes about rd_stop, or the write pointer could be cleared
    // before the core side has stopped reading. The sample clock runs during
    // reset, so it follows rd_stop within two edges.
    sync_2ff u_rd_stop_sync (
        .clk   (wr_clk),
        .rst_n (1'b1),
        .d     (rd_stop),
        .q     (rd_stop_sync)
    );

    // The write pointer and its view of the read pointer are cleared only by
    // the halt handshake, never by the sample reset, because the core clock
    // samples the write pointer at any time.
    always @(posedge wr_clk) begin
        if (rd_stop_sync) begin
            wr_bin <= 4'd0;
            wr_gray <= 4'd0;
        end else if (wr_accept) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ {1'b0, wr_bin_next[3:1]};
        end
    end

    always @(posedge wr_clk) begin
        if (rd_stop_sync) begin
            rd_gray_meta <= 4'd0;
            rd_gray_sync <= 4'd0;
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_sync <= rd_gray_meta;
        end
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_halted <= 1'b0;
        end else begin
            wr_halted <= rd_stop_sync;
        end
    end

    always @(posedge wr_clk) begin
        if (wr_accept) begin
            storage[wr_bin[2:0]] <= wr_data;
        end
    end

    // read side
    wire [3:0] rd_bin_next = rd_bin + 4'd1;
    wire       rd_accept = rd_pop & rd_valid;

    assign rd_valid = ~rd_stop & (rd_gray != wr_gray_sync);
    assign rd_data = storage[rd_bin[2:0]];

    sync_2ff u_wr_halted_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_halted),
        .q     (wr_halted_sync)
    );

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_stop <= 1'b1;
        end else if (smp_down) begin
            rd_stop <= 1'b1;
        end else if (wr_halted_sync) begin
            rd_stop <= 1'b0;
        end
    end

    // The read pointer has no reset and is cleared only once the write side
    // has halted, so that the write side never sees it jump while it still
    // tests for a full FIFO.
    always @(posedge rd_clk) begin
        if (rd_stop && wr_halted_sync) begin
            rd_bin <= 4'd0;
            rd_gray <= 4'd0;
        end else if (rd_accept) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ {1'b0, rd_bin_next[3:1]};
        end
    end

    // Cleared while stopped, so that a pointer seen halfway through its jump
    // to zero never reaches the empty test after rd_stop falls.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            wr_gray_meta <= 4'd0;
            wr_gray_sync <= 4'd0;
        end else if (rd_stop) begin
            wr_gray_meta <= 4'd0;
            wr_gray_sync <= 4'd0;
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_sync <= wr_gray_meta;
        end
    end

endmodule
