// Radix-2 butterfly with its single-delay feedback line, for fft64
module fft64_butterfly #(
    parameter DEPTH = 32,
    parameter WIDTH = 16
) (
    input  wire               clk,
    input  wire               advance,
    input  wire               combine,
    input  wire               rotate,
    input  wire [WIDTH-1:0]   in_re,
    input  wire [WIDTH-1:0]   in_im,
    output wire [WIDTH:0]     out_re,
    output wire [WIDTH:0]     out_im
);

    reg  [2*WIDTH+1:0] line [0:DEPTH-1];
    wire [WIDTH:0]     head_re;
    wire [WIDTH:0]     head_im;
    wire [WIDTH:0]     operand_re;
    wire [WIDTH:0]     operand_im;
    wire [WIDTH:0]     sum_re;
    wire [WIDTH:0]     difference_re;
    wire [WIDTH:0]     plus_im;
    wire [WIDTH:0]     minus_im;
    wire [WIDTH:0]     feed_re;
    wire [WIDTH:0]     feed_im;
    integer            index;

    assign head_re = line[DEPTH-1][2*WIDTH+1:WIDTH+1];
    assign head_im = line[DEPTH-1][WIDTH:0];

    // Operands
    // In the upper half of a block (rotate) the input takes -j, so its real
    // part moves to the imaginary sum with the sign turned. In the first half
    // of each window the operand is held at zero and the sums pass the line.
    assign operand_re = combine ? (rotate ? {in_im[WIDTH-1], in_im} : {in_re[WIDTH-1], in_re}) : {(WIDTH+1){1'b0}};
    assign operand_im = combine ? (rotate ? {in_re[WIDTH-1], in_re} : {in_im[WIDTH-1], in_im}) : {(WIDTH+1){1'b0}};

    // Sum and difference
    assign sum_re = head_re + operand_re;
    assign difference_re = head_re - operand_re;
    assign plus_im = head_im + operand_im;
    assign minus_im = head_im - operand_im;

    // Sum out, difference into the line, or the input in the first half
    assign out_re = sum_re;
    assign out_im = rotate ? minus_im : plus_im;
    assign feed_re = combine ? difference_re : {in_re[WIDTH-1], in_re};
    assign feed_im = combine ? (rotate ? plus_im : minus_im) : {in_im[WIDTH-1], in_im};

    always @(posedge clk) begin
        if (advance) begin
            line[0] <= {feed_re, feed_im};
            for (index = 1; index < DEPTH; index = index + 1) begin
                line[index] <= line[index-1];
            end
        end
    end

endmodule
