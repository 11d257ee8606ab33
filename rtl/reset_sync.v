// Reset synchronizer, asserted at once and released on the second clock edge

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg [1:0] stages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // the pin drives the resets directly during scan
    assign sync_rst_n = test_mode ? rst_n : stages[1];

endmodule
