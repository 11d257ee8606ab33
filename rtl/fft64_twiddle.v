// Twiddle multiplier of one fft64 stage pair, three steps deep
module fft64_twiddle #(
    parameter WIDTH = 18,
    parameter LENGTH_LOG2 = 6
) (
    input  wire               clk,
    input  wire               advance,
    input  wire [5:0]         position,
    input  wire [WIDTH-1:0]   in_re,
    input  wire [WIDTH-1:0]   in_im,
    output reg  [WIDTH:0]     out_re,
    output reg  [WIDTH:0]     out_im
);

    localparam QUARTER_BITS = LENGTH_LOG2 - 2;

    // W64^m = exp(-j 2 pi m / 64) as {re, im}, Q1.14: each part is
    // cos(2 pi m / 64) x 16384 and -sin(2 pi m / 64) x 16384, rounded half
    // away from zero.
    function [31:0] twiddle;
        input [5:0] exponent;
        begin
            case (exponent)
            6'd0: twiddle = {16'sd16384, 16'sd0};
            6'd1: twiddle = {16'sd16305, -16'sd1606};
            6'd2: twiddle = {16'sd16069, -16'sd3196};
            6'd3: twiddle = {16'sd15679, -16'sd4756};
            6'd4: twiddle = {16'sd15137, -16'sd6270};
            6'd5: twiddle = {16'sd14449, -16'sd7723};
            6'd6: twiddle = {16'sd13623, -16'sd9102};
            6'd7: twiddle = {16'sd12665, -16'sd10394};
            6'd8: twiddle = {16'sd11585, -16'sd11585};
            6'd9: twiddle = {16'sd10394, -16'sd12665};
            6'd10: twiddle = {16'sd9102, -16'sd13623};
            6'd11: twiddle = {16'sd7723, -16'sd14449};
            6'd12: twiddle = {16'sd6270, -16'sd15137};
            6'd13: twiddle = {16'sd4756, -16'sd15679};
            6'd14: twiddle = {16'sd3196, -16'sd16069};
            6'd15: twiddle = {16'sd1606, -16'sd16305};
            6'd16: twiddle = {16'sd0, -16'sd16384};
            6'd17: twiddle = {-16'sd1606, -16'sd16305};
            6'd18: twiddle = {-16'sd3196, -16'sd16069};
            6'd19: twiddle = {-16'sd4756, -16'sd15679};
            6'd20: twiddle = {-16'sd6270, -16'sd15137};
            6'd21: twiddle = {-16'sd7723, -16'sd14449};
            6'd22: twiddle = {-16'sd9102, -16'sd13623};
            6'd23: twiddle = {-16'sd10394, -16'sd12665};
            6'd24: twiddle = {-16'sd11585, -16'sd11585};
            6'd25: twiddle = {-16'sd12665, -16'sd10394};
            6'd26: twiddle = {-16'sd13623, -16'sd9102};
            6'd27: twiddle = {-16'sd14449, -16'sd7723};
            6'd28: twiddle = {-16'sd15137, -16'sd6270};
            6'd29: twiddle = {-16'sd15679, -16'sd4756};
            6'd30: twiddle = {-16'sd16069, -16'sd3196};
            6'd31: twiddle = {-16'sd16305, -16'sd1606};
            6'd32: twiddle = {-16'sd16384, 16'sd0};
            6'd33: twiddle = {-16'sd16305, 16'sd1606};
            6'd34: twiddle = {-16'sd16069, 16'sd3196};
            6'd35: twiddle = {-16'sd15679, 16'sd4756};
            6'd36: twiddle = {-16'sd15137, 16'sd6270};
            6'd37: twiddle = {-16'sd14449, 16'sd7723};
            6'd38: twiddle = {-16'sd13623, 16'sd9102};
            6'd39: twiddle = {-16'sd12665, 16'sd10394};
            6'd40: twiddle = {-16'sd11585, 16'sd11585};
            6'd41: twiddle = {-16'sd10394, 16'sd12665};
            6'd42: twiddle = {-16'sd9102, 16'sd13623};
            6'd43: twiddle = {-16'sd7723, 16'sd14449};
            6'd44: twiddle = {-16'sd6270, 16'sd15137};
            6'd45: twiddle = {-16'sd4756, 16'sd15679};
            6'd46: twiddle = {-16'sd3196, 16'sd16069};
            6'd47: twiddle = {-16'sd1606, 16'sd16305};
            6'd48: twiddle = {16'sd0, 16'sd16384};
            6'd49: twiddle = {16'sd1606, 16'sd16305};
            6'd50: twiddle = {16'sd3196, 16'sd16069};
            6'd51: twiddle = {16'sd4756, 16'sd15679};
            6'd52: twiddle = {16'sd6270, 16'sd15137};
            6'd53: twiddle = {16'sd7723, 16'sd14449};
            6'd54: twiddle = {16'sd9102, 16'sd13623};
            6'd55: twiddle = {16'sd10394, 16'sd12665};
            6'd56: twiddle = {16'sd11585, 16'sd11585};
            6'd57: twiddle = {16'sd12665, 16'sd10394};
            6'd58: twiddle = {16'sd13623, 16'sd9102};
            6'd59: twiddle = {16'sd14449, 16'sd7723};
            6'd60: twiddle = {16'sd15137, 16'sd6270};
            6'd61: twiddle = {16'sd15679, 16'sd4756};
            6'd62: twiddle = {16'sd16069, 16'sd3196};
            6'd63: twiddle = {16'sd16305, 16'sd1606};
            endcase
        end
    endfunction

    // Exponent
    // A sample at place 2^(L-1) q0 + 2^(L-2) q1 + n of its block of 2^L
    // takes W64^(n (q0 + 2 q1) 64 / 2^L).
    wire [1:0]              quadrant;
    wire [QUARTER_BITS-1:0] offset;
    wire [5:0]              exponent;

    assign quadrant = {position[LENGTH_LOG2-2], position[LENGTH_LOG2-1]};
    assign offset = position[QUARTER_BITS-1:0];
    assign exponent = (offset * quadrant) << (6 - LENGTH_LOG2);

    // Operand registers
    // Three real products make the complex one: k1 = wr (xr + xi),
    // k2 = xr (wi - wr), k3 = xi (wr + wi), re = k1 - k3, im = k1 + k2.
    wire [31:0]             factor;
    wire signed [15:0]      rom_re;
    wire signed [15:0]      rom_im;
    reg  signed [WIDTH-1:0] sample_re;
    reg  signed [WIDTH-1:0] sample_im;
    reg  signed [WIDTH:0]   sample_sum;
    reg  signed [15:0]      factor_re;
    reg  signed [16:0]      factor_difference;
    reg  signed [16:0]      factor_sum;

    assign factor = twiddle(exponent);
    assign rom_re = factor[31:16];
    assign rom_im = factor[15:0];

    always @(posedge clk) begin
        if (advance) begin
            sample_re <= in_re;
            sample_im <= in_im;
            sample_sum <= {in_re[WIDTH-1], in_re} + {in_im[WIDTH-1], in_im};
            factor_re <= rom_re;
            factor_difference <= {rom_im[15], rom_im} - {rom_re[15], rom_re};
            factor_sum <= {rom_re[15], rom_re} + {rom_im[15], rom_im};
        end
    end

    // Product registers
    reg signed [WIDTH+16:0] product_common;
    reg signed [WIDTH+16:0] product_im;
    reg signed [WIDTH+16:0] product_re;

    always @(posedge clk) begin
        if (advance) begin
            product_common <= sample_sum * factor_re;
            product_im <= sample_re * factor_difference;
            product_re <= sample_im * factor_sum;
        end
    end

    // Sum, round and scale
    wire signed [WIDTH+17:0] total_re;
    wire signed [WIDTH+17:0] total_im;

    assign total_re = product_common - product_re + 8192;
    assign total_im = product_common + product_im + 8192;

    always @(posedge clk) begin
        if (advance) begin
            out_re <= total_re[WIDTH+14:14];
            out_im <= total_im[WIDTH+14:14];
        end
    end

endmodule
