// 256 x 32 two-port memory on the IHP SG13G2 macro

module sram_256x32 (
    input  wire        clk,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [7:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    // Port A reads and writes, port B only reads. Read data follows the
    // rising edge and holds until the next read, a superset of the sky130
    // timing, so the user still captures it at the next rising edge.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (p0_en),
        .A_WEN       (p0_we),
        .A_REN       (~p0_we),
        .A_ADDR      (p0_addr),
        .A_DIN       (p0_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (p0_rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (p1_en),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (p1_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (p1_rdata),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
