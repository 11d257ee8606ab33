// Release 1.3's slice_timing.v (commit 4d41377), kept unchanged as the base of the layout's netlist:
// the layout synthesizes release 1.3's RTL and applies flow/eco/netlist_patch.py, whose result
// make equivalence proves equal to the current RTL, rtl/slice_timing.v. Not part of the design's RTL.
// Sample and frame timing of one carrier slice
//
// Counts radio frames and the sample position within the NPRACH period, and finds
// occasion starts in a five-stage pipeline that runs after word 0 of every beat.
// During an occasion it walks the cyclic prefix, symbol and gap phases beat by beat,
// writes the symbol samples into the symbol buffer (address antenna x 64 + sample) and
// raises an event after the last sample of every symbol.
module slice_timing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp_down,
    input  wire        beat_valid,
    input  wire        beat_first,
    input  wire        beat_frame,
    input  wire [31:0] beat_word,
    input  wire        cfg_toggle,
    input  wire        cfg_enable,
    input  wire [2:0]  cfg_period,
    input  wire [2:0]  cfg_start,
    input  wire [9:0]  cfg_sfn,
    input  wire [3:0]  lost_count,
    input  wire        idle,
    input  wire        occ_format,
    input  wire [2:0]  occ_repetitions,
    output reg         sym_wr_en,
    output reg  [7:0]  sym_wr_addr,
    output reg  [31:0] sym_wr_data,
    output reg         collecting,
    output reg         occasion_start,
    output reg         occasion_end,
    output reg         symbol_done,
    output reg  [2:0]  done_symbol,
    output reg  [8:0]  done_group,
    output reg  [2:0]  occasion_skipped,
    output reg  [2:0]  occasion_lost,
    output reg  [7:0]  occasion_sfn
);

    localparam [1:0] PHASE_CP = 2'd0;
    localparam [1:0] PHASE_SYMBOL = 2'd1;
    localparam [1:0] PHASE_GAP = 2'd2;

    wire beat_start = beat_valid & beat_first;

    // frame number
    reg        toggle_copy;
    reg        sfn_pending;
    reg        frame_valid;
    reg [9:0]  sfn;

    wire       packet_seen = cfg_toggle ^ toggle_copy;
    wire       load_sfn = sfn_pending | packet_seen;
    wire       frame_beat = beat_start & beat_frame;
    reg        frame_valid_next;

    always @(*) begin
        frame_valid_next = frame_valid;
        if (smp_down)
            frame_valid_next = 1'b0;
        else if (frame_beat)
            frame_valid_next = frame_valid | load_sfn;
        else if (packet_seen)
            frame_valid_next = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_copy <= 1'b0;
            sfn_pending <= 1'b0;
            frame_valid <= 1'b0;
            sfn <= 10'd0;
        end else begin
            toggle_copy <= cfg_toggle;
            frame_valid <= frame_valid_next;
            if (smp_down) begin
                sfn_pending <= 1'b0;
            end else if (frame_beat) begin
                sfn_pending <= 1'b0;
                if (load_sfn)
                    sfn <= cfg_sfn;
                else
                    sfn <= sfn + 10'd1;
            end else if (packet_seen) begin
                sfn_pending <= 1'b1;
            end
        end
    end

    // start search, stage 1: schedule of this beat
    reg        s1_valid;
    reg        s1_frame;
    reg        s1_frame_valid;
    reg        s1_enable;
    reg        s1_idle;
    reg [2:0]  s1_period;
    reg [2:0]  s1_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_frame <= 1'b0;
            s1_frame_valid <= 1'b0;
            s1_enable <= 1'b0;
            s1_idle <= 1'b0;
            s1_period <= 3'd0;
            s1_start <= 3'd0;
        end else begin
            s1_valid <= beat_start & ~smp_down;
            if (beat_start) begin
                s1_frame <= beat_frame;
                s1_frame_valid <= frame_valid_next;
                s1_enable <= cfg_enable;
                s1_idle <= idle;
                s1_period <= cfg_period;
                s1_start <= cfg_start;
            end
        end
    end

    // stage 2: SFN modulo the period, sample counts of period and start
    reg        s2_valid;
    reg        s2_frame;
    reg        s2_frame_valid;
    reg        s2_enable;
    reg        s2_idle;
    reg [7:0]  s2_sfn_mod;
    reg [7:0]  s2_sfn;
    reg [19:0] s2_period_samples;
    reg [17:0] s2_start_samples;
    reg [7:0]  sfn_mod;
    reg [19:0] period_samples;
    reg [17:0] start_samples;
    wire [6:0] sfn_high_mod3 = sfn[9:3] % 7'd3;

    always @(*) begin
        case (s1_period)
            3'd0: sfn_mod = {6'd0, sfn[1:0]};
            3'd1: sfn_mod = {5'd0, sfn[2:0]};
            3'd2: sfn_mod = {4'd0, sfn[3:0]};
            3'd3: sfn_mod = {3'd0, sfn_high_mod3[1:0], sfn[2:0]};
            3'd4: sfn_mod = {3'd0, sfn[4:0]};
            3'd5: sfn_mod = {2'd0, sfn[5:0]};
            3'd6: sfn_mod = {1'd0, sfn[6:0]};
            default: sfn_mod = sfn[7:0];
        endcase
        case (s1_period)
            3'd0: period_samples = 20'd9600;
            3'd1: period_samples = 20'd19200;
            3'd2: period_samples = 20'd38400;
            3'd3: period_samples = 20'd57600;
            3'd4: period_samples = 20'd76800;
            3'd5: period_samples = 20'd153600;
            3'd6: period_samples = 20'd307200;
            default: period_samples = 20'd614400;
        endcase
        case (s1_start)
            3'd0: start_samples = 18'd1920;
            3'd1: start_samples = 18'd3840;
            3'd2: start_samples = 18'd7680;
            3'd3: start_samples = 18'd15360;
            3'd4: start_samples = 18'd30720;
            3'd5: start_samples = 18'd61440;
            3'd6: start_samples = 18'd122880;
            default: start_samples = 18'd245760;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_frame <= 1'b0;
            s2_frame_valid <= 1'b0;
            s2_enable <= 1'b0;
            s2_idle <= 1'b0;
            s2_sfn_mod <= 8'd0;
            s2_sfn <= 8'd0;
            s2_period_samples <= 20'd0;
            s2_start_samples <= 18'd0;
        end else begin
            s2_valid <= s1_valid & ~smp_down;
            if (s1_valid) begin
                s2_frame <= s1_frame;
                s2_frame_valid <= s1_frame_valid;
                s2_enable <= s1_enable;
                s2_idle <= s1_idle;
                s2_sfn_mod <= sfn_mod;
                s2_sfn <= sfn[7:0];
                s2_period_samples <= period_samples;
                s2_start_samples <= start_samples;
            end
        end
    end

    // stage 3: frame base sample (SFN mod period) x 2400
    reg        s3_valid;
    reg        s3_frame;
    reg        s3_ready;
    reg        s3_idle;
    reg [7:0]  s3_sfn;
    reg [19:0] s3_frame_base;
    reg [17:0] s3_start_samples;
    wire [19:0] sfn_mod_wide = {12'd0, s2_sfn_mod};
    wire [19:0] frame_base = (sfn_mod_wide << 11) + (sfn_mod_wide << 8) + (sfn_mod_wide << 6) + (sfn_mod_wide << 5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_frame <= 1'b0;
            s3_ready <= 1'b0;
            s3_idle <= 1'b0;
            s3_sfn <= 8'd0;
            s3_frame_base <= 20'd0;
            s3_start_samples <= 18'd0;
        end else begin
            s3_valid <= s2_valid & ~smp_down;
            if (s2_valid) begin
                s3_frame <= s2_frame;
                s3_ready <= s2_frame_valid & s2_enable & ({2'b00, s2_start_samples} < s2_period_samples);
                s3_idle <= s2_idle;
                s3_sfn <= s2_sfn;
                s3_frame_base <= frame_base;
                s3_start_samples <= s2_start_samples;
            end
        end
    end

    // stage 4: sample position in the period
    reg        s4_valid;
    reg        s4_ready;
    reg        s4_idle;
    reg [7:0]  s4_sfn;
    reg [17:0] s4_start_samples;
    reg [19:0] period_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_ready <= 1'b0;
            s4_idle <= 1'b0;
            s4_sfn <= 8'd0;
            s4_start_samples <= 18'd0;
            period_sample <= 20'd0;
        end else begin
            s4_valid <= s3_valid & ~smp_down;
            if (s3_valid) begin
                s4_ready <= s3_ready;
                s4_idle <= s3_idle;
                s4_sfn <= s3_sfn;
                s4_start_samples <= s3_start_samples;
                if (s3_frame)
                    period_sample <= s3_frame_base;
                else if (period_sample != 20'hfffff)
                    period_sample <= period_sample + 20'd1;
            end
        end
    end

    // stage 5: start decision
    wire start_hit = s4_valid & s4_ready & cfg_enable & ~smp_down & (period_sample == {2'b00, s4_start_samples});
    wire start_now = start_hit & s4_idle & ~collecting;
    wire skip_now = start_hit & ~start_now;

    // occasion walk
    reg [1:0]  phase;
    reg [13:0] count;
    reg [2:0]  symbol;
    reg [8:0]  group;
    reg [3:0]  lost_snapshot;
    reg [2:0]  skip_count;

    wire       abandon = collecting & (~cfg_enable | smp_down);
    wire       walk = beat_start & collecting & ~abandon;
    wire       in_symbol = phase == PHASE_SYMBOL;
    wire       symbol_last_sample = in_symbol & (count[5:0] == 6'd63);
    wire [8:0] last_group = (9'd4 << occ_repetitions) - 9'd1;
    wire       group_last = group == last_group;
    wire       gap_due = occ_repetitions[2] & occ_repetitions[1] & (group[7:0] == 8'hff);
    wire [13:0] cp_last = occ_format ? 14'd63 : 14'd15;
    wire [3:0] lost_difference = lost_count - lost_snapshot;

    // word handling of the current beat
    reg [1:0]  word_index;
    reg        beat_write;
    reg [5:0]  beat_sample;
    reg        beat_symbol_end;
    reg        beat_occasion_end;
    reg [2:0]  beat_symbol;
    reg [8:0]  beat_group;

    wire [1:0] antenna = beat_first ? 2'd0 : word_index;
    wire       word_write = beat_first ? (collecting & in_symbol) : beat_write;
    wire [5:0] word_sample = beat_first ? count[5:0] : beat_sample;
    wire       beat_done = beat_valid & ~beat_first & (word_index == 2'd3) & collecting & ~abandon;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= 2'd0;
            beat_write <= 1'b0;
            beat_sample <= 6'd0;
            beat_symbol_end <= 1'b0;
            beat_occasion_end <= 1'b0;
            beat_symbol <= 3'd0;
            beat_group <= 9'd0;
        end else begin
            if (beat_valid)
                word_index <= antenna + 2'd1;
            if (beat_start) begin
                beat_write <= collecting & in_symbol;
                beat_sample <= count[5:0];
                beat_symbol_end <= collecting & symbol_last_sample;
                beat_occasion_end <= collecting & symbol_last_sample & (symbol == 3'd4) & group_last;
                beat_symbol <= symbol;
                beat_group <= group;
            end
        end
    end

    // symbol buffer writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sym_wr_en <= 1'b0;
        else
            sym_wr_en <= beat_valid & word_write & collecting & ~abandon;
    end

    always @(posedge clk) begin
        sym_wr_addr <= {antenna, word_sample};
        sym_wr_data <= beat_word;
    end

    // occasion state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collecting <= 1'b0;
            phase <= PHASE_CP;
            count <= 14'd0;
            symbol <= 3'd0;
            group <= 9'd0;
            lost_snapshot <= 4'd0;
            skip_count <= 3'd0;
            occasion_start <= 1'b0;
            occasion_end <= 1'b0;
            symbol_done <= 1'b0;
            done_symbol <= 3'd0;
            done_group <= 9'd0;
            occasion_skipped <= 3'd0;
            occasion_lost <= 3'd0;
            occasion_sfn <= 8'd0;
        end else begin
            occasion_start <= start_now;
            symbol_done <= beat_done & beat_symbol_end;
            occasion_end <= beat_done & beat_occasion_end;

            if (skip_now && skip_count != 3'd7)
                skip_count <= skip_count + 3'd1;

            if (start_now) begin
                collecting <= 1'b1;
                phase <= PHASE_CP;
                count <= 14'd1;
                symbol <= 3'd0;
                group <= 9'd0;
                lost_snapshot <= lost_count;
                skip_count <= 3'd0;
                occasion_skipped <= skip_count;
                occasion_sfn <= s4_sfn;
            end else if (abandon) begin
                collecting <= 1'b0;
            end else if (beat_done && beat_occasion_end) begin
                collecting <= 1'b0;
            end

            if (beat_done && beat_symbol_end) begin
                done_symbol <= beat_symbol;
                done_group <= beat_group;
            end

            if (walk && symbol_last_sample && symbol == 3'd4 && group_last) begin
                if (lost_difference[3])
                    occasion_lost <= 3'd7;
                else
                    occasion_lost <= lost_difference[2:0];
            end

            if (walk) begin
                case (phase)
                    PHASE_CP: begin
                        if (count == cp_last) begin
                            phase <= PHASE_SYMBOL;
                            count <= 14'd0;
                        end else begin
                            count <= count + 14'd1;
                        end
                    end
                    PHASE_SYMBOL: begin
                        if (count[5:0] == 6'd63) begin
                            count <= 14'd0;
                            if (symbol == 3'd4) begin
                                symbol <= 3'd0;
                                if (!group_last) begin
                                    group <= group + 9'd1;
                                    if (gap_due)
                                        phase <= PHASE_GAP;
                                    else
                                        phase <= PHASE_CP;
                                end
                            end else begin
                                symbol <= symbol + 3'd1;
                            end
                        end else begin
                            count <= count + 14'd1;
                        end
                    end
                    default: begin
                        if (count == 14'd9599) begin
                            phase <= PHASE_CP;
                            count <= 14'd0;
                        end else begin
                            count <= count + 14'd1;
                        end
                    end
                endcase
            end
        end
    end

endmodule
