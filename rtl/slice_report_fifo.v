// Report FIFO of one slice, four words. Entry 0 is the head and drives the
// outputs straight from its register; a read shifts the entries down.
module slice_report_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        write,
    input  wire [61:0] write_data,
    output wire [2:0]  free,
    output wire        out_valid,
    output wire [61:0] out_data,
    input  wire        out_ready,
    output wire        empty
);

    reg [61:0] entry0;
    reg [61:0] entry1;
    reg [61:0] entry2;
    reg [61:0] entry3;
    reg [2:0]  count;
    reg        head_valid;

    wire       read = head_valid & out_ready;
    wire       accept = write & ((count != 3'd4) | read);
    wire [2:0] count_next = count + {2'b00, accept} - {2'b00, read};

    // Slot of the new word after an optional shift
    wire [2:0] write_slot = read ? count - 3'd1 : count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            head_valid <= 1'b0;
        end else begin
            count <= count_next;
            head_valid <= count_next != 3'd0;
        end
    end

    always @(posedge clk) begin
        if (accept && write_slot == 3'd0) begin
            entry0 <= write_data;
        end else if (read) begin
            entry0 <= entry1;
        end
        if (accept && write_slot == 3'd1) begin
            entry1 <= write_data;
        end else if (read) begin
            entry1 <= entry2;
        end
        if (accept && write_slot == 3'd2) begin
            entry2 <= write_data;
        end else if (read) begin
            entry2 <= entry3;
        end
        if (accept && write_slot == 3'd3) begin
            entry3 <= write_data;
        end
    end

    assign free = 3'd4 - count;
    assign out_valid = head_valid;
    assign out_data = entry0;
    assign empty = ~head_valid;

    // no write into a full FIFO
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(write && !accept));
        end
    end

endmodule
