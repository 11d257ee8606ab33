// Symbol FFT and tone sums
//
// After a symbol is in the symbol buffer, its 256 samples are read antenna by antenna and
// fed to the FFT, which is then flushed until all 256 outputs have appeared. Every output
// bin that carries an NPRACH subcarrier is scaled to 16 bits and written to the current
// half of the tone store at symbol 0, or added to the stored sum at symbols 1 to 4.
module tone_sum (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [2:0]  symbol,
    input  wire        half,
    output wire        busy,
    output reg         done,
    output reg         sym_rd_en,
    output reg  [7:0]  sym_rd_addr,
    input  wire [31:0] sym_rd_data,
    output reg         fft_advance,
    output reg         fft_in_valid,
    output reg         fft_in_first,
    output wire [15:0] fft_in_re,
    output wire [15:0] fft_in_im,
    output reg  [3:0]  fft_in_tag,
    input  wire        fft_out_valid,
    input  wire [5:0]  fft_out_index,
    input  wire [23:0] fft_out_re,
    input  wire [23:0] fft_out_im,
    output reg         tone_p0_en,
    output reg         tone_p0_we,
    output reg  [8:0]  tone_p0_addr,
    output reg  [31:0] tone_p0_wdata,
    output reg         tone_p1_en,
    output reg  [8:0]  tone_p1_addr,
    input  wire [31:0] tone_p1_rdata
);

    reg        active;
    reg        first_symbol;
    reg        current_half;
    reg        reading;
    reg [7:0]  read_count;
    reg        read_valid;
    reg [7:0]  read_addr;
    reg        flushing;
    reg [7:0]  output_count;
    reg [31:0] sample;

    assign busy = active;
    assign fft_in_re = sample[15:0];
    assign fft_in_im = sample[31:16];

    // symbol buffer read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            first_symbol <= 1'b0;
            current_half <= 1'b0;
            reading <= 1'b0;
            read_count <= 8'd0;
            sym_rd_en <= 1'b0;
            sym_rd_addr <= 8'd0;
            read_valid <= 1'b0;
            read_addr <= 8'd0;
        end else begin
            if (start && !active) begin
                active <= 1'b1;
                first_symbol <= symbol == 3'd0;
                current_half <= half;
                reading <= 1'b1;
                read_count <= 8'd0;
            end else if (done) begin
                active <= 1'b0;
            end

            if (reading) begin
                read_count <= read_count + 8'd1;
                if (read_count == 8'd255)
                    reading <= 1'b0;
            end

            sym_rd_en <= reading;
            sym_rd_addr <= reading ? read_count : 8'd0;
            read_valid <= sym_rd_en;
            read_addr <= sym_rd_addr;
        end
    end

    // bin to subcarrier, antenna from the output count (blocks leave in order)
    wire [5:0] bin = {fft_out_index[0], fft_out_index[1], fft_out_index[2], fft_out_index[3], fft_out_index[4], fft_out_index[5]};
    wire       bin_used = (bin < 6'd24) | (bin > 6'd39);
    wire [5:0] subcarrier = bin + 6'd24;
    wire       output_taken = fft_out_valid & active;
    wire       output_last = output_taken & (output_count == 8'd255);

    // FFT feed and flush
    always @(posedge clk) begin
        sample <= sym_rd_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flushing <= 1'b0;
            fft_advance <= 1'b0;
            fft_in_valid <= 1'b0;
            fft_in_first <= 1'b0;
            fft_in_tag <= 4'd0;
        end else begin
            fft_in_valid <= read_valid;
            fft_in_first <= read_valid & (read_addr[5:0] == 6'd0);
            fft_in_tag <= {2'b00, read_addr[7:6]};
            if (read_valid && read_addr == 8'd255)
                flushing <= 1'b1;
            else if (output_last)
                flushing <= 1'b0;
            fft_advance <= read_valid | (flushing & ~output_last);
        end
    end

    // tone_scale: round, shift by 6, saturate to 16 bits
    wire [18:0] scaled_re = ({fft_out_re[23], fft_out_re[23:6]} + {18'd0, fft_out_re[5]});
    wire [18:0] scaled_im = ({fft_out_im[23], fft_out_im[23:6]} + {18'd0, fft_out_im[5]});
    wire [15:0] tone_re = (scaled_re[18:15] == 4'b0000 || scaled_re[18:15] == 4'b1111) ? scaled_re[15:0] : {scaled_re[18], {15{~scaled_re[18]}}};
    wire [15:0] tone_im = (scaled_im[18:15] == 4'b0000 || scaled_im[18:15] == 4'b1111) ? scaled_im[15:0] : {scaled_im[18], {15{~scaled_im[18]}}};

    // tone store pipeline
    reg        t1_valid;
    reg        t1_last;
    reg [8:0]  t1_addr;
    reg [31:0] t1_tone;
    reg        t2_valid;
    reg        t2_last;
    reg [8:0]  t2_addr;
    reg [31:0] t2_tone;
    reg        t3_valid;
    reg        t3_last;
    reg [8:0]  t3_addr;
    reg [31:0] t3_tone;
    reg [31:0] stored;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_count <= 8'd0;
            t1_valid <= 1'b0;
            t1_last <= 1'b0;
            t2_valid <= 1'b0;
            t2_last <= 1'b0;
            t3_valid <= 1'b0;
            t3_last <= 1'b0;
            tone_p1_en <= 1'b0;
            tone_p1_addr <= 9'd0;
            tone_p0_en <= 1'b0;
            tone_p0_we <= 1'b0;
            tone_p0_addr <= 9'd0;
            done <= 1'b0;
        end else begin
            if (start && !active)
                output_count <= 8'd0;
            else if (output_taken)
                output_count <= output_count + 8'd1;

            t1_valid <= output_taken & bin_used;
            t1_last <= output_last;
            tone_p1_en <= output_taken & bin_used & ~first_symbol;
            if (output_taken && bin_used && !first_symbol)
                tone_p1_addr <= {current_half, subcarrier, output_count[7:6]};
            else
                tone_p1_addr <= 9'd0;

            t2_valid <= t1_valid;
            t2_last <= t1_last;
            t3_valid <= t2_valid;
            t3_last <= t2_last;

            tone_p0_en <= t3_valid;
            tone_p0_we <= t3_valid;
            tone_p0_addr <= t3_valid ? t3_addr : 9'd0;
            done <= t3_last;
        end
    end

    // add_saturate16 of the stored sum and the new tone
    wire [16:0] sum_re = {stored[15], stored[15:0]} + {t3_tone[15], t3_tone[15:0]};
    wire [16:0] sum_im = {stored[31], stored[31:16]} + {t3_tone[31], t3_tone[31:16]};
    wire [15:0] sat_re = (sum_re[16] == sum_re[15]) ? sum_re[15:0] : {sum_re[16], {15{~sum_re[16]}}};
    wire [15:0] sat_im = (sum_im[16] == sum_im[15]) ? sum_im[15:0] : {sum_im[16], {15{~sum_im[16]}}};

    always @(posedge clk) begin
        t1_addr <= {current_half, subcarrier, output_count[7:6]};
        t1_tone <= {tone_im, tone_re};
        t2_addr <= t1_addr;
        t2_tone <= t1_tone;
        stored <= tone_p1_rdata;
        t3_addr <= t2_addr;
        t3_tone <= t2_tone;
        if (first_symbol)
            tone_p0_wdata <= t3_tone;
        else
            tone_p0_wdata <= {sat_im, sat_re};
    end

endmodule
