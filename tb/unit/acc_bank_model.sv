// Accumulator bank with the read timing of the sky130 macro
module acc_bank_model #(
    parameter int WORDS = 512,
    parameter int ADDR_BITS = 9
) (
    input  logic                 clk,
    input  logic                 p0_en,
    input  logic                 p0_we,
    input  logic [ADDR_BITS-1:0] p0_addr,
    input  logic [31:0]          p0_wdata,
    input  logic                 p1_en,
    input  logic [ADDR_BITS-1:0] p1_addr,
    output logic [31:0]          p1_rdata
);

    logic [31:0]          mem [WORDS];
    logic                 read_latched;
    logic [ADDR_BITS-1:0] read_address;
    int                   writes;
    int                   reads;

    initial begin
        read_latched = 1'b0;
        writes = 0;
        reads = 0;
    end

    always @(posedge clk) begin
        if (p0_en && p0_we) begin
            mem[p0_addr] <= p0_wdata;
            writes <= writes + 1;
        end
        if (p0_en && !p0_we) begin
            $error("%m: unexpected port 0 read");
        end
        if (p0_en && p0_we && p1_en && p0_addr == p1_addr) begin
            $error("%m: read and write of word %0d in one cycle", p0_addr);
        end
        if (p1_en) begin
            reads <= reads + 1;
        end
        read_latched <= p1_en;
        read_address <= p1_addr;
    end

    // Data appears after the falling edge and is held only until the next one.
    always @(negedge clk) begin
        if (read_latched) begin
            p1_rdata <= mem[read_address];
        end else begin
            p1_rdata <= $urandom();
        end
    end

endmodule
