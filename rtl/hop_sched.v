// NPRACH hop scheduler
//
// At every occasion start the Gold sequence of 3GPP TS 36.211 section 7.2 is restarted
// from the cell identity and run one bit a cycle past its 1600-bit offset. Each group of
// ten sequence bits then gives the next value of the cumulative hop f(t), which is ready
// long before the group that needs it. The twelve residues' tone indices nt(i) step at
// every group boundary, and a lookup gives one candidate's previous and current
// subcarrier and its hop distance a clock after the query.
module hop_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [8:0]  cell_id,
    input  wire        step,
    input  wire [5:0]  offset,
    input  wire [1:0]  query_band,
    input  wire [3:0]  query_residue,
    output reg  [5:0]  prev_sc,
    output reg  [5:0]  cur_sc,
    output reg  [4:0]  distance
);

    localparam [1:0] GOLD_IDLE = 2'd0;
    localparam [1:0] GOLD_OFFSET = 2'd1;
    localparam [1:0] GOLD_HOP = 2'd2;
    localparam [1:0] GOLD_SUM = 2'd3;

    // tone indices of the twelve residues, 4 bits each
    reg [1:0]  group_phase;
    reg [47:0] tone_current;
    reg [47:0] tone_previous;
    wire       hop_used = step & (group_phase == 2'd3);

    // Gold sequence and cumulative hop
    reg [1:0]  gold_state;
    reg [10:0] gold_count;
    reg [30:0] x1;
    reg [30:0] x2;
    reg [1:0]  hops_wanted;
    reg [3:0]  hop_bit;
    reg [3:0]  weight;
    reg [3:0]  residue_sum;
    reg [3:0]  hop_value;

    wire       gold_bit = x1[0] ^ x2[0];
    wire       gold_shift = (gold_state == GOLD_OFFSET) | (gold_state == GOLD_HOP);
    wire [4:0] weight_double = {weight, 1'b0};
    wire [4:0] residue_next = {1'b0, residue_sum} + {1'b0, weight};
    wire [4:0] hop_next = {1'b0, hop_value} + {1'b0, residue_sum} + 5'd1;
    wire [1:0] hops_after_use = hops_wanted + {1'b0, hop_used};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gold_state <= GOLD_IDLE;
            gold_count <= 11'd0;
            x1 <= 31'd0;
            x2 <= 31'd0;
            hops_wanted <= 2'd0;
            hop_bit <= 4'd0;
            weight <= 4'd1;
            residue_sum <= 4'd0;
            hop_value <= 4'd0;
        end else if (start) begin
            gold_state <= GOLD_OFFSET;
            gold_count <= 11'd0;
            x1 <= 31'd1;
            x2 <= {22'd0, cell_id};
            hops_wanted <= 2'd2;
            hop_bit <= 4'd0;
            weight <= 4'd1;
            residue_sum <= 4'd0;
            hop_value <= 4'd0;
        end else begin
            if (gold_shift) begin
                x1 <= {x1[3] ^ x1[0], x1[30:1]};
                x2 <= {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
            end

            case (gold_state)
                GOLD_OFFSET: begin
                    hops_wanted <= hops_after_use;
                    gold_count <= gold_count + 11'd1;
                    if (gold_count == 11'd1599)
                        gold_state <= GOLD_HOP;
                end
                GOLD_HOP: begin
                    // bit 10t is skipped, bits 10t+1 .. 10t+9 weigh 2^0 .. 2^8 taken mod 11
                    hops_wanted <= hops_after_use;
                    hop_bit <= hop_bit + 4'd1;
                    if (hop_bit != 4'd0) begin
                        if (gold_bit)
                            residue_sum <= (residue_next >= 5'd11) ? residue_next[3:0] - 4'd11 : residue_next[3:0];
                        weight <= (weight_double >= 5'd11) ? weight_double[3:0] - 4'd11 : weight_double[3:0];
                    end
                    if (hop_bit == 4'd9)
                        gold_state <= GOLD_SUM;
                end
                GOLD_SUM: begin
                    hops_wanted <= hops_after_use - 2'd1;
                    hop_bit <= 4'd0;
                    weight <= 4'd1;
                    residue_sum <= 4'd0;
                    hop_value <= (hop_next >= 5'd12) ? hop_next[3:0] - 4'd12 : hop_next[3:0];
                    if (hops_after_use == 2'd1)
                        gold_state <= GOLD_IDLE;
                    else
                        gold_state <= GOLD_HOP;
                end
                default: begin
                    hops_wanted <= hops_after_use;
                    if (hops_after_use != 2'd0)
                        gold_state <= GOLD_HOP;
                end
            endcase
        end
    end

    // group step
    integer r;
    reg [47:0] tone_next;
    reg [3:0]  tone;
    reg [4:0]  tone_total;

    // every fourth group restarts from nt(0) = r, moved by the cumulative hop
    always @(*) begin
        tone_next = tone_current;
        for (r = 0; r < 12; r = r + 1) begin
            tone = tone_current[4 * r +: 4];
            tone_total = r[4:0] + {1'b0, hop_value};
            case (group_phase)
                2'd0: tone_next[4 * r +: 4] = tone ^ 4'd1;
                2'd1: tone_next[4 * r +: 4] = (tone < 4'd6) ? tone + 4'd6 : tone - 4'd6;
                2'd2: tone_next[4 * r +: 4] = tone ^ 4'd1;
                default: begin
                    tone_next[4 * r +: 4] = (tone_total >= 5'd12) ? tone_total[3:0] - 4'd12 : tone_total[3:0];
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_phase <= 2'd0;
            tone_current <= 48'd0;
            tone_previous <= 48'd0;
        end else if (start) begin
            group_phase <= 2'd0;
            tone_current <= 48'hba9876543210;
            tone_previous <= 48'hba9876543210;
        end else if (step) begin
            group_phase <= group_phase + 2'd1;
            tone_current <= tone_next;
            tone_previous <= tone_current;
        end
    end

    // candidate lookup
    // Residues 12 to 15 never occur; the padding keeps every index inside the vector.
    wire [63:0] tone_previous_padded = {16'd0, tone_previous};
    wire [63:0] tone_current_padded = {16'd0, tone_current};
    wire [3:0] nt_previous = tone_previous_padded[4 * query_residue +: 4];
    wire [3:0] nt_current = tone_current_padded[4 * query_residue +: 4];
    wire [6:0] band_start = {1'b0, offset} + {1'b0, query_band, 4'd0} - {3'b000, query_band, 2'd0};
    wire [6:0] sc_previous = band_start + {3'b000, nt_previous};
    wire [6:0] sc_current = band_start + {3'b000, nt_current};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_sc <= 6'd0;
            cur_sc <= 6'd0;
            distance <= 5'd0;
        end else begin
            prev_sc <= (sc_previous >= 7'd96) ? sc_previous[5:0] - 6'd32 : (sc_previous >= 7'd48) ? sc_previous[5:0] - 6'd48 : sc_previous[5:0];
            cur_sc <= (sc_current >= 7'd96) ? sc_current[5:0] - 6'd32 : (sc_current >= 7'd48) ? sc_current[5:0] - 6'd48 : sc_current[5:0];
            distance <= {1'b0, nt_current} - {1'b0, nt_previous};
        end
    end

endmodule
