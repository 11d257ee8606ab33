// Phase of a complex value by a vectoring CORDIC, one iteration a cycle.
// The angle accumulates in 1/65536 turn over 14 iterations after a half-turn
// pre-rotation for a negative real part, and is rounded to 1/4096 turn.
module cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [23:0] in_re,
    input  wire [23:0] in_im,
    output reg         done,
    output reg  [11:0] phase
);

    localparam [3:0] LAST_STEP = 4'd13;

    // The gain of 1.65 and the pre-rotation of -2^23 need 26 bits. The angle
    // wraps modulo one turn, which the rounded phase does as well.
    reg signed [25:0] x;
    reg signed [25:0] y;
    reg [15:0]        z;
    reg [3:0]         step;
    reg               active;

    // arctangent table, 1/65536 turn
    reg [13:0] arctangent;

    always @(*) begin
        case (step)
            4'd0:    arctangent = 14'd8192;
            4'd1:    arctangent = 14'd4836;
            4'd2:    arctangent = 14'd2555;
            4'd3:    arctangent = 14'd1297;
            4'd4:    arctangent = 14'd651;
            4'd5:    arctangent = 14'd326;
            4'd6:    arctangent = 14'd163;
            4'd7:    arctangent = 14'd81;
            4'd8:    arctangent = 14'd41;
            4'd9:    arctangent = 14'd20;
            4'd10:   arctangent = 14'd10;
            4'd11:   arctangent = 14'd5;
            4'd12:   arctangent = 14'd3;
            default: arctangent = 14'd1;
        endcase
    end

    // one iteration
    wire signed [25:0] x_shifted = x >>> step;
    wire signed [25:0] y_shifted = y >>> step;
    wire               rotate_down = ~y[25];
    wire signed [25:0] x_next = rotate_down ? x + y_shifted : x - y_shifted;
    wire signed [25:0] y_next = rotate_down ? y - x_shifted : y + x_shifted;
    wire [15:0]        z_next = rotate_down ? z + {2'b00, arctangent} : z - {2'b00, arctangent};
    wire [15:0]        z_rounded = z_next + 16'd8;

    // pre-rotation
    wire               negative_re = in_re[23];
    wire signed [25:0] x_start = negative_re ? -$signed({{2{in_re[23]}}, in_re}) : $signed({{2{in_re[23]}}, in_re});
    wire signed [25:0] y_start = negative_re ? -$signed({{2{in_im[23]}}, in_im}) : $signed({{2{in_im[23]}}, in_im});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                active <= 1'b1;
                step <= 4'd0;
            end else if (active) begin
                step <= step + 4'd1;
                if (step == LAST_STEP) begin
                    active <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            x <= x_start;
            y <= y_start;
            z <= negative_re ? 16'h8000 : 16'h0000;
        end else if (active) begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
        end
        if (active && step == LAST_STEP) begin
            phase <= z_rounded[15:4];
        end
    end

endmodule
