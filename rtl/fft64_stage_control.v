// Block position and tag of the samples at the input of one fft64 stage
module fft64_stage_control #(
    parameter LATENCY = 1
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       advance,
    input  wire       start,
    input  wire [3:0] start_tag,
    output reg  [5:0] position,
    output reg  [3:0] tag,
    output wire       emit
);

    reg first;
    reg pending;

    // The stage hands sample 0 of its block to the next stage LATENCY steps
    // after taking it. Blocks are 64 steps apart at least, so one pending
    // block per stage is enough.
    assign emit = (pending || first) && (position == LATENCY - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 6'd0;
            first <= 1'b0;
            pending <= 1'b0;
        end else if (advance) begin
            first <= start;
            if (start) begin
                position <= 6'd0;
            end else begin
                position <= position + 6'd1;
            end
            if (emit) begin
                pending <= 1'b0;
            end else if (first) begin
                pending <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (advance && start) begin
            tag <= start_tag;
        end
    end

endmodule
