// Release 1.3's corr.v (commit 4d41377), kept unchanged as the base of the layout's netlist:
// the layout synthesizes release 1.3's RTL and applies flow/eco/netlist_patch.py, whose result
// make equivalence proves equal to the current RTL, rtl/corr.v. Not part of the design's RTL.
// Correlation pass over the tone store
//
// After a group's tones are summed, every candidate's previous and current tone of each
// antenna are read in the same cycle (previous half on port 0, current half on port 1),
// four cycles a candidate. The conjugate products are summed over the antennas, scaled
// by 2^-(18 + log2 repetitions) with rounding, saturated to 16 bits and sent to the
// accumulator together with the candidate and its hop distance.
module corr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        half,
    input  wire [2:0]  repetitions,
    output wire        busy,
    output reg         done,
    output reg  [1:0]  hop_band,
    output reg  [3:0]  hop_residue,
    input  wire [5:0]  hop_prev_sc,
    input  wire [5:0]  hop_cur_sc,
    input  wire [4:0]  hop_distance,
    output reg         tone_p0_en,
    output reg  [8:0]  tone_p0_addr,
    input  wire [31:0] tone_p0_rdata,
    output reg         tone_p1_en,
    output reg  [8:0]  tone_p1_addr,
    input  wire [31:0] tone_p1_rdata,
    output reg         upd_valid,
    output reg  [5:0]  upd_candidate,
    output reg  [4:0]  upd_distance,
    output reg  [31:0] upd_value
);

    reg        active;
    reg        current_half;
    reg [2:0]  shift_select;
    reg        issuing;
    reg [1:0]  issue_antenna;
    reg [5:0]  issue_candidate;

    assign busy = active;

    // candidate and antenna sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            current_half <= 1'b0;
            shift_select <= 3'd0;
            issuing <= 1'b0;
            issue_antenna <= 2'd0;
            issue_candidate <= 6'd0;
            hop_band <= 2'd0;
            hop_residue <= 4'd0;
        end else begin
            if (start && !active) begin
                active <= 1'b1;
                current_half <= half;
                shift_select <= repetitions;
                issuing <= 1'b1;
                issue_antenna <= 2'd0;
                issue_candidate <= 6'd0;
                hop_band <= 2'd0;
                hop_residue <= 4'd0;
            end else begin
                if (done)
                    active <= 1'b0;
                if (issuing) begin
                    issue_antenna <= issue_antenna + 2'd1;
                    if (issue_antenna == 2'd3) begin
                        issue_candidate <= issue_candidate + 6'd1;
                        if (issue_candidate == 6'd47)
                            issuing <= 1'b0;
                        if (hop_residue == 4'd11) begin
                            hop_residue <= 4'd0;
                            hop_band <= hop_band + 2'd1;
                        end else begin
                            hop_residue <= hop_residue + 4'd1;
                        end
                    end
                end
            end
        end
    end

    // stage 1: hop scheduler lookup (registered inside the scheduler)
    reg        h_valid;
    reg [1:0]  h_antenna;
    reg [5:0]  h_candidate;

    // stage 2: tone store addresses
    reg        a_valid;
    reg [1:0]  a_antenna;
    reg [5:0]  a_candidate;
    reg [4:0]  a_distance;

    // stage 3: macro read, stage 4: data registers
    reg        m_valid;
    reg [1:0]  m_antenna;
    reg [5:0]  m_candidate;
    reg [4:0]  m_distance;
    reg        d_valid;
    reg [1:0]  d_antenna;
    reg [5:0]  d_candidate;
    reg [4:0]  d_distance;
    reg [31:0] previous;
    reg [31:0] current;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_valid <= 1'b0;
            h_antenna <= 2'd0;
            h_candidate <= 6'd0;
            a_valid <= 1'b0;
            a_antenna <= 2'd0;
            a_candidate <= 6'd0;
            a_distance <= 5'd0;
            tone_p0_en <= 1'b0;
            tone_p0_addr <= 9'd0;
            tone_p1_en <= 1'b0;
            tone_p1_addr <= 9'd0;
            m_valid <= 1'b0;
            m_antenna <= 2'd0;
            m_candidate <= 6'd0;
            m_distance <= 5'd0;
            d_valid <= 1'b0;
            d_antenna <= 2'd0;
            d_candidate <= 6'd0;
            d_distance <= 5'd0;
        end else begin
            h_valid <= issuing;
            h_antenna <= issue_antenna;
            h_candidate <= issue_candidate;

            a_valid <= h_valid;
            a_antenna <= h_antenna;
            a_candidate <= h_candidate;
            a_distance <= hop_distance;
            tone_p0_en <= h_valid;
            tone_p1_en <= h_valid;
            if (h_valid) begin
                tone_p0_addr <= {~current_half, hop_prev_sc, h_antenna};
                tone_p1_addr <= {current_half, hop_cur_sc, h_antenna};
            end else begin
                tone_p0_addr <= 9'd0;
                tone_p1_addr <= 9'd0;
            end

            m_valid <= a_valid;
            m_antenna <= a_antenna;
            m_candidate <= a_candidate;
            m_distance <= a_distance;

            d_valid <= m_valid;
            d_antenna <= m_antenna;
            d_candidate <= m_candidate;
            d_distance <= m_distance;
        end
    end

    always @(posedge clk) begin
        previous <= tone_p0_rdata;
        current <= tone_p1_rdata;
    end

    // stage 5: four 16 x 16 products of conj(previous) x current
    wire signed [15:0] previous_re = previous[15:0];
    wire signed [15:0] previous_im = previous[31:16];
    wire signed [15:0] current_re = current[15:0];
    wire signed [15:0] current_im = current[31:16];

    // stage 5a: each product as two partial products, over the low and high byte of current
    reg        q_valid;
    reg [1:0]  q_antenna;
    reg [5:0]  q_candidate;
    reg [4:0]  q_distance;
    reg signed [24:0] low_rr;
    reg signed [24:0] low_ii;
    reg signed [24:0] low_ri;
    reg signed [24:0] low_ir;
    reg signed [23:0] high_rr;
    reg signed [23:0] high_ii;
    reg signed [23:0] high_ri;
    reg signed [23:0] high_ir;

    // stage 5b: the partial products added
    reg        p_valid;
    reg [1:0]  p_antenna;
    reg [5:0]  p_candidate;
    reg [4:0]  p_distance;
    reg signed [31:0] product_rr;
    reg signed [31:0] product_ii;
    reg signed [31:0] product_ri;
    reg signed [31:0] product_ir;

    // stage 6: antenna term
    reg        s_valid;
    reg [1:0]  s_antenna;
    reg [5:0]  s_candidate;
    reg [4:0]  s_distance;
    reg signed [32:0] term_re;
    reg signed [32:0] term_im;

    // stage 7: sum over the antennas
    reg        t_valid;
    reg [5:0]  t_candidate;
    reg [4:0]  t_distance;
    reg signed [34:0] total_re;
    reg signed [34:0] total_im;

    // stage 8: rounding, stage 9: shift and saturation
    reg        r_valid;
    reg [5:0]  r_candidate;
    reg [4:0]  r_distance;
    reg signed [34:0] rounded_re;
    reg signed [34:0] rounded_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q_valid <= 1'b0;
            q_antenna <= 2'd0;
            q_candidate <= 6'd0;
            q_distance <= 5'd0;
            p_valid <= 1'b0;
            p_antenna <= 2'd0;
            p_candidate <= 6'd0;
            p_distance <= 5'd0;
            s_valid <= 1'b0;
            s_antenna <= 2'd0;
            s_candidate <= 6'd0;
            s_distance <= 5'd0;
            t_valid <= 1'b0;
            t_candidate <= 6'd0;
            t_distance <= 5'd0;
            r_valid <= 1'b0;
            r_candidate <= 6'd0;
            r_distance <= 5'd0;
            upd_valid <= 1'b0;
            upd_candidate <= 6'd0;
            upd_distance <= 5'd0;
            done <= 1'b0;
        end else begin
            q_valid <= d_valid;
            q_antenna <= d_antenna;
            q_candidate <= d_candidate;
            q_distance <= d_distance;

            p_valid <= q_valid;
            p_antenna <= q_antenna;
            p_candidate <= q_candidate;
            p_distance <= q_distance;

            s_valid <= p_valid;
            s_antenna <= p_antenna;
            s_candidate <= p_candidate;
            s_distance <= p_distance;

            t_valid <= s_valid & (s_antenna == 2'd3);
            t_candidate <= s_candidate;
            t_distance <= s_distance;

            r_valid <= t_valid;
            r_candidate <= t_candidate;
            r_distance <= t_distance;

            upd_valid <= r_valid;
            upd_candidate <= r_candidate;
            upd_distance <= r_distance;
            done <= r_valid & (r_candidate == 6'd47);
        end
    end

    // round-half-up constant 2^(17 + log2 repetitions)
    // It is registered, since the shift and the add did not fit one cycle at ss. shift_select
    // changes only at a pass start, and the first total reaches stage 8 seven cycles later.
    reg signed [34:0] round_bit;
    wire signed [34:0] shifted_re = rounded_re >>> (5'd18 + {2'b00, shift_select});
    wire signed [34:0] shifted_im = rounded_im >>> (5'd18 + {2'b00, shift_select});
    wire re_fits = (shifted_re[34:15] == {20{1'b0}}) | (shifted_re[34:15] == {20{1'b1}});
    wire im_fits = (shifted_im[34:15] == {20{1'b0}}) | (shifted_im[34:15] == {20{1'b1}});

    always @(posedge clk) begin
        low_rr <= previous_re * $signed({1'b0, current_re[7:0]});
        low_ii <= previous_im * $signed({1'b0, current_im[7:0]});
        low_ri <= previous_re * $signed({1'b0, current_im[7:0]});
        low_ir <= previous_im * $signed({1'b0, current_re[7:0]});
        high_rr <= previous_re * $signed(current_re[15:8]);
        high_ii <= previous_im * $signed(current_im[15:8]);
        high_ri <= previous_re * $signed(current_im[15:8]);
        high_ir <= previous_im * $signed(current_re[15:8]);

        product_rr <= {high_rr, 8'd0} + {{7{low_rr[24]}}, low_rr};
        product_ii <= {high_ii, 8'd0} + {{7{low_ii[24]}}, low_ii};
        product_ri <= {high_ri, 8'd0} + {{7{low_ri[24]}}, low_ri};
        product_ir <= {high_ir, 8'd0} + {{7{low_ir[24]}}, low_ir};

        term_re <= {product_rr[31], product_rr} + {product_ii[31], product_ii};
        term_im <= {product_ri[31], product_ri} - {product_ir[31], product_ir};

        if (s_antenna == 2'd0) begin
            total_re <= {{2{term_re[32]}}, term_re};
            total_im <= {{2{term_im[32]}}, term_im};
        end else begin
            total_re <= total_re + {{2{term_re[32]}}, term_re};
            total_im <= total_im + {{2{term_im[32]}}, term_im};
        end

        round_bit <= 35'sd131072 <<< shift_select;
        rounded_re <= total_re + round_bit;
        rounded_im <= total_im + round_bit;

        if (re_fits)
            upd_value[15:0] <= shifted_re[15:0];
        else
            upd_value[15:0] <= {shifted_re[34], {15{~shifted_re[34]}}};
        if (im_fits)
            upd_value[31:16] <= shifted_im[15:0];
        else
            upd_value[31:16] <= {shifted_im[34], {15{~shifted_im[34]}}};
    end

endmodule
