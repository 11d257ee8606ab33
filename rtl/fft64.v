// 64-point radix-2^2 single-delay-feedback FFT, decimation in frequency.
// One complex sample enters and one leaves at every advance step. Three
// stage pairs of butterflies (delay lines 32/16, 8/4, 2/1) with a twiddle
// multiplier after the first two give the bins unscaled, in bit-reversed
// order. Each stage follows the block position of its own input, so a new
// block may start while the previous one is still in the pipeline.
//
// Latency: output t = 0 of a block is produced by the 75th advance step
// after the one that took its sample 0 (input register 1, stage pair one
// 33 + 17, twiddle 3, stage pair two 9 + 5, twiddle 3, stage pair three
// 3 + 1, the last stage writing the output register).
module fft64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        advance,
    input  wire        in_valid,
    input  wire        in_first,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    input  wire [3:0]  in_tag,
    output reg         out_valid,
    output reg  [5:0]  out_index,
    output reg  [23:0] out_re,
    output reg  [23:0] out_im,
    output reg  [3:0]  out_tag
);

    // Input register
    reg        input_valid;
    reg [15:0] input_re;
    reg [15:0] input_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else if (advance) begin
            input_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            input_re <= in_re;
            input_im <= in_im;
        end
    end

    // Flush steps feed zeros
    wire [15:0] stage1_in_re;
    wire [15:0] stage1_in_im;

    assign stage1_in_re = input_valid ? input_re : 16'd0;
    assign stage1_in_im = input_valid ? input_im : 16'd0;

    // Stage 1 (BF2I, delay 32)
    wire [5:0]  stage1_position;
    wire [3:0]  stage1_tag;
    wire        stage1_emit;
    wire [16:0] stage1_out_re;
    wire [16:0] stage1_out_im;
    reg  [16:0] stage2_in_re;
    reg  [16:0] stage2_in_im;

    fft64_stage_control #(.LATENCY(33)) u_stage1_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(in_valid && in_first),
        .start_tag(in_tag),
        .position(stage1_position),
        .tag(stage1_tag),
        .emit(stage1_emit)
    );

    fft64_butterfly #(.DEPTH(32), .WIDTH(16)) u_stage1 (
        .clk(clk),
        .advance(advance),
        .combine(stage1_position[5]),
        .rotate(1'b0),
        .in_re(stage1_in_re),
        .in_im(stage1_in_im),
        .out_re(stage1_out_re),
        .out_im(stage1_out_im)
    );

    always @(posedge clk) begin
        if (advance) begin
            stage2_in_re <= stage1_out_re;
            stage2_in_im <= stage1_out_im;
        end
    end

    // Stage 2 (BF2II, delay 16)
    wire [5:0]  stage2_position;
    wire [3:0]  stage2_tag;
    wire        stage2_emit;
    wire [17:0] stage2_out_re;
    wire [17:0] stage2_out_im;
    reg  [17:0] twiddle1_in_re;
    reg  [17:0] twiddle1_in_im;

    fft64_stage_control #(.LATENCY(17)) u_stage2_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(stage1_emit),
        .start_tag(stage1_tag),
        .position(stage2_position),
        .tag(stage2_tag),
        .emit(stage2_emit)
    );

    fft64_butterfly #(.DEPTH(16), .WIDTH(17)) u_stage2 (
        .clk(clk),
        .advance(advance),
        .combine(stage2_position[4]),
        .rotate(stage2_position[5]),
        .in_re(stage2_in_re),
        .in_im(stage2_in_im),
        .out_re(stage2_out_re),
        .out_im(stage2_out_im)
    );

    always @(posedge clk) begin
        if (advance) begin
            twiddle1_in_re <= stage2_out_re;
            twiddle1_in_im <= stage2_out_im;
        end
    end

    // Twiddle 1, W64^(n q)
    wire [5:0]  twiddle1_position;
    wire [3:0]  twiddle1_tag;
    wire        twiddle1_emit;
    wire [18:0] stage3_in_re;
    wire [18:0] stage3_in_im;

    fft64_stage_control #(.LATENCY(3)) u_twiddle1_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(stage2_emit),
        .start_tag(stage2_tag),
        .position(twiddle1_position),
        .tag(twiddle1_tag),
        .emit(twiddle1_emit)
    );

    fft64_twiddle #(.WIDTH(18), .LENGTH_LOG2(6)) u_twiddle1 (
        .clk(clk),
        .advance(advance),
        .position(twiddle1_position),
        .in_re(twiddle1_in_re),
        .in_im(twiddle1_in_im),
        .out_re(stage3_in_re),
        .out_im(stage3_in_im)
    );

    // Stage 3 (BF2I, delay 8)
    wire [5:0]  stage3_position;
    wire [3:0]  stage3_tag;
    wire        stage3_emit;
    wire [19:0] stage3_out_re;
    wire [19:0] stage3_out_im;
    reg  [19:0] stage4_in_re;
    reg  [19:0] stage4_in_im;

    fft64_stage_control #(.LATENCY(9)) u_stage3_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(twiddle1_emit),
        .start_tag(twiddle1_tag),
        .position(stage3_position),
        .tag(stage3_tag),
        .emit(stage3_emit)
    );

    fft64_butterfly #(.DEPTH(8), .WIDTH(19)) u_stage3 (
        .clk(clk),
        .advance(advance),
        .combine(stage3_position[3]),
        .rotate(1'b0),
        .in_re(stage3_in_re),
        .in_im(stage3_in_im),
        .out_re(stage3_out_re),
        .out_im(stage3_out_im)
    );

    always @(posedge clk) begin
        if (advance) begin
            stage4_in_re <= stage3_out_re;
            stage4_in_im <= stage3_out_im;
        end
    end

    // Stage 4 (BF2II, delay 4)
    wire [5:0]  stage4_position;
    wire [3:0]  stage4_tag;
    wire        stage4_emit;
    wire [20:0] stage4_out_re;
    wire [20:0] stage4_out_im;
    reg  [20:0] twiddle2_in_re;
    reg  [20:0] twiddle2_in_im;

    fft64_stage_control #(.LATENCY(5)) u_stage4_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(stage3_emit),
        .start_tag(stage3_tag),
        .position(stage4_position),
        .tag(stage4_tag),
        .emit(stage4_emit)
    );

    fft64_butterfly #(.DEPTH(4), .WIDTH(20)) u_stage4 (
        .clk(clk),
        .advance(advance),
        .combine(stage4_position[2]),
        .rotate(stage4_position[3]),
        .in_re(stage4_in_re),
        .in_im(stage4_in_im),
        .out_re(stage4_out_re),
        .out_im(stage4_out_im)
    );

    always @(posedge clk) begin
        if (advance) begin
            twiddle2_in_re <= stage4_out_re;
            twiddle2_in_im <= stage4_out_im;
        end
    end

    // Twiddle 2, W64^(4 n q)
    wire [5:0]  twiddle2_position;
    wire [3:0]  twiddle2_tag;
    wire        twiddle2_emit;
    wire [21:0] stage5_in_re;
    wire [21:0] stage5_in_im;

    fft64_stage_control #(.LATENCY(3)) u_twiddle2_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(stage4_emit),
        .start_tag(stage4_tag),
        .position(twiddle2_position),
        .tag(twiddle2_tag),
        .emit(twiddle2_emit)
    );

    fft64_twiddle #(.WIDTH(21), .LENGTH_LOG2(4)) u_twiddle2 (
        .clk(clk),
        .advance(advance),
        .position(twiddle2_position),
        .in_re(twiddle2_in_re),
        .in_im(twiddle2_in_im),
        .out_re(stage5_in_re),
        .out_im(stage5_in_im)
    );

    // Stage 5 (BF2I, delay 2)
    wire [5:0]  stage5_position;
    wire [3:0]  stage5_tag;
    wire        stage5_emit;
    wire [22:0] stage5_out_re;
    wire [22:0] stage5_out_im;
    reg  [22:0] stage6_in_re;
    reg  [22:0] stage6_in_im;

    fft64_stage_control #(.LATENCY(3)) u_stage5_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(twiddle2_emit),
        .start_tag(twiddle2_tag),
        .position(stage5_position),
        .tag(stage5_tag),
        .emit(stage5_emit)
    );

    fft64_butterfly #(.DEPTH(2), .WIDTH(22)) u_stage5 (
        .clk(clk),
        .advance(advance),
        .combine(stage5_position[1]),
        .rotate(1'b0),
        .in_re(stage5_in_re),
        .in_im(stage5_in_im),
        .out_re(stage5_out_re),
        .out_im(stage5_out_im)
    );

    always @(posedge clk) begin
        if (advance) begin
            stage6_in_re <= stage5_out_re;
            stage6_in_im <= stage5_out_im;
        end
    end

    // Stage 6 (BF2II, delay 1)
    wire [5:0]  stage6_position;
    wire [3:0]  stage6_tag;
    wire        stage6_emit;
    wire [23:0] stage6_out_re;
    wire [23:0] stage6_out_im;

    fft64_stage_control #(.LATENCY(2)) u_stage6_control (
        .clk(clk),
        .rst_n(rst_n),
        .advance(advance),
        .start(stage5_emit),
        .start_tag(stage5_tag),
        .position(stage6_position),
        .tag(stage6_tag),
        .emit(stage6_emit)
    );

    fft64_butterfly #(.DEPTH(1), .WIDTH(23)) u_stage6 (
        .clk(clk),
        .advance(advance),
        .combine(stage6_position[0]),
        .rotate(stage6_position[1]),
        .in_re(stage6_in_re),
        .in_im(stage6_in_im),
        .out_re(stage6_out_re),
        .out_im(stage6_out_im)
    );

    // Output register
    // out_valid is the one register that moves without advance, because it
    // must fall in the clock after the step that raised it.
    reg output_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            output_running <= 1'b0;
        end else begin
            out_valid <= advance && (stage6_emit || output_running);
            if (advance) begin
                if (stage6_emit) begin
                    output_running <= 1'b1;
                end else if (stage6_position == 6'd0) begin
                    output_running <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            out_index <= stage6_position - 6'd1;
            out_re <= stage6_out_re;
            out_im <= stage6_out_im;
        end
    end

    // The next block's tag reaches stage 6 while the last output of this
    // block is still to come, so the tag is taken at the first output only.
    always @(posedge clk) begin
        if (advance && stage6_emit) begin
            out_tag <= stage6_tag;
        end
    end

endmodule
