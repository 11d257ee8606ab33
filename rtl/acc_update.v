// Accumulator banks of one slice. A clear writes zero into every bin of the
// three banks in parallel on port 0. An update reads its bin on port 1, adds
// the product with 16-bit saturation and writes the sum back on port 0, one
// update a cycle, and the estimator reads bins on port 1 between passes.
// There is no bypass, so an update must not reach a bin whose write-back is
// still in the pipeline (the correlation pass touches each bin once).
module acc_update (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear_start,
    output wire        clear_busy,
    input  wire        upd_valid,
    input  wire [5:0]  upd_candidate,
    input  wire [4:0]  upd_distance,
    input  wire [31:0] upd_value,
    output wire        upd_idle,
    input  wire        rd_valid,
    input  wire [5:0]  rd_candidate,
    input  wire [4:0]  rd_bin,
    output reg         rd_data_valid,
    output reg  [31:0] rd_data,
    output wire [2:0]  mem_p0_en,
    output wire [2:0]  mem_p0_we,
    output wire [8:0]  mem_p0_addr,
    output wire [31:0] mem_p0_wdata,
    output wire [2:0]  mem_p1_en,
    output wire [8:0]  mem_p1_addr,
    input  wire [95:0] mem_p1_rdata
);

    localparam [8:0] LAST_WORD = 9'd503;
    localparam [8:0] LAST_BANK2_WORD = 9'd143;

    // bank and word of a request
    wire       request_valid = upd_valid | rd_valid;
    wire [5:0] request_candidate = upd_valid ? upd_candidate : rd_candidate;
    wire [4:0] request_bin = upd_valid ? upd_distance + 5'd12 : rd_bin;
    wire       request_bank0 = request_candidate < 6'd21;
    wire       request_bank1 = ~request_bank0 & (request_candidate < 6'd42);
    wire       request_bank2 = ~request_bank0 & ~request_bank1;
    wire [2:0] request_bank = {request_bank2, request_bank1, request_bank0};
    wire [5:0] bank_base = request_bank0 ? 6'd0 : (request_bank1 ? 6'd21 : 6'd42);
    wire [5:0] local_candidate = request_candidate - bank_base;
    wire [8:0] request_address = {local_candidate[4:0], 4'b0000} + {1'b0, local_candidate[4:0], 3'b000} + {4'b0000, request_bin};

    // port 1 address stage (edge 0)
    reg [2:0]  read_enable;
    reg [8:0]  read_address;
    reg [2:0]  stage1_bank;
    reg        update1_valid;
    reg        read1_valid;
    reg [31:0] update1_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 3'b000;
            update1_valid <= 1'b0;
            read1_valid <= 1'b0;
        end else begin
            read_enable <= request_valid ? request_bank : 3'b000;
            update1_valid <= upd_valid;
            read1_valid <= rd_valid;
        end
    end

    always @(posedge clk) begin
        if (request_valid) begin
            read_address <= request_address;
            stage1_bank <= request_bank;
        end
        update1_value <= upd_value;
    end

    assign mem_p1_en = read_enable;
    assign mem_p1_addr = read_address;

    // macro latches the read (edge 1)
    reg [2:0]  stage2_bank;
    reg        update2_valid;
    reg        read2_valid;
    reg [8:0]  update2_address;
    reg [31:0] update2_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update2_valid <= 1'b0;
            read2_valid <= 1'b0;
        end else begin
            update2_valid <= update1_valid;
            read2_valid <= read1_valid;
        end
    end

    always @(posedge clk) begin
        stage2_bank <= stage1_bank;
        update2_address <= read_address;
        update2_value <= update1_value;
    end

    // Read data capture (edge 2). Every bank's output is registered with no
    // logic in front, because sky130 read data settles only after the falling
    // edge. The bank select comes after these registers.
    reg [95:0] bank_data;
    reg [2:0]  data_bank;
    reg        update3_valid;
    reg [8:0]  update3_address;
    reg [31:0] update3_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update3_valid <= 1'b0;
            rd_data_valid <= 1'b0;
        end else begin
            update3_valid <= update2_valid;
            rd_data_valid <= read2_valid;
        end
    end

    always @(posedge clk) begin
        bank_data <= mem_p1_rdata;
        data_bank <= stage2_bank;
        update3_address <= update2_address;
        update3_value <= update2_value;
    end

    always @(*) begin
        rd_data = ({32{data_bank[0]}} & bank_data[31:0])
                | ({32{data_bank[1]}} & bank_data[63:32])
                | ({32{data_bank[2]}} & bank_data[95:64]);
    end

    // add and saturate (edge 3)
    wire [16:0] sum_i = {rd_data[15], rd_data[15:0]} + {update3_value[15], update3_value[15:0]};
    wire [16:0] sum_q = {rd_data[31], rd_data[31:16]} + {update3_value[31], update3_value[31:16]};
    wire [15:0] saturated_i = (sum_i[16] == sum_i[15]) ? sum_i[15:0] : {sum_i[16], {15{~sum_i[16]}}};
    wire [15:0] saturated_q = (sum_q[16] == sum_q[15]) ? sum_q[15:0] : {sum_q[16], {15{~sum_q[16]}}};

    // Port 0 registers. During a clear the address register is the clear
    // counter, and bank 2 is written only for its 144 words.
    reg        clear_active;
    reg [2:0]  write_enable;
    reg [8:0]  write_address;
    reg [31:0] write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            write_enable <= 3'b000;
        end else if (update3_valid) begin
            write_enable <= data_bank;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            write_enable <= 3'b111;
        end else if (clear_active) begin
            if (write_address == LAST_WORD) begin
                clear_active <= 1'b0;
                write_enable <= 3'b000;
            end else begin
                write_enable <= {write_address < LAST_BANK2_WORD, 2'b11};
            end
        end else begin
            write_enable <= 3'b000;
        end
    end

    always @(posedge clk) begin
        if (update3_valid) begin
            write_address <= update3_address;
            write_data <= {saturated_q, saturated_i};
        end else if (clear_start) begin
            write_address <= 9'd0;
            write_data <= 32'd0;
        end else if (clear_active) begin
            write_address <= write_address + 9'd1;
        end
    end

    assign clear_busy = clear_active;
    assign mem_p0_en = write_enable;
    assign mem_p0_we = write_enable;
    assign mem_p0_addr = write_address;
    assign mem_p0_wdata = write_data;

    // write-back latched by the macro (edge 4)
    reg update4_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update4_valid <= 1'b0;
        end else begin
            update4_valid <= update3_valid;
        end
    end

    assign upd_idle = ~(update1_valid | update2_valid | update3_valid | update4_valid);

    // Usage checks. A new update must not read a bin that is still on its
    // way to the write-back (stages 1 to 3).
    wire hazard1 = update1_valid && (stage1_bank == request_bank) && (read_address == request_address);
    wire hazard2 = update2_valid && (stage2_bank == request_bank) && (update2_address == request_address);
    wire hazard3 = update3_valid && (data_bank == request_bank) && (update3_address == request_address);

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(upd_valid && (hazard1 || hazard2 || hazard3)));

            // one access a cycle, none during a clear
            assert (!(upd_valid && rd_valid));
            assert (!((upd_valid || rd_valid) && (clear_start || clear_active)));

            // reads only with the update pipeline empty
            assert (!(rd_valid && !upd_idle));

            // bins in range
            assert (!(request_valid && (request_candidate > 6'd47 || request_bin > 5'd23)));
        end
    end

endmodule
