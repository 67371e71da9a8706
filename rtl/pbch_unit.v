// PBCH DMRS detection, channel estimation, equalization and soft bits.
// A detect command tries the eight i_SSB hypotheses in turn on the DMRS of
// symbol 2 in the FFT buffer, adding the magnitudes of the two DMRS groups'
// sums so that a sample of timing error cannot cancel them. An equalize command walks the PBCH groups of
// one symbol, reading each group's DMRS first for its estimate and then its
// three data elements, which are equalized on one 16 x 17 multiplier over four
// cycles and packed four soft bits to a word into the soft-bit buffer.
// Firmware reads the buffer through the same port when the engine does not write.
module pbch_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        detect_start,
    input  wire        equalize_start,
    input  wire [1:0]  symbol,
    input  wire [9:0]  nid,
    input  wire [3:0]  soft_shift,
    output reg         command_done,
    output reg  [2:0]  issb,
    output reg         bin_req,
    output reg  [7:0]  bin_index,
    input  wire        bin_valid,
    input  wire [31:0] bin_data,
    input  wire        sb_rd_req,
    input  wire [7:0]  sb_rd_addr,
    output reg         sb_rd_ack,
    output reg  [31:0] sb_rd_data
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] LOAD    = 3'd1;
    localparam [2:0] SEEK    = 3'd2;
    localparam [2:0] REQUEST = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;
    localparam [2:0] METRIC  = 3'd5;
    localparam [2:0] COMPARE = 3'd6;
    localparam [2:0] FINISH  = 3'd7;

    reg  [2:0]  state;
    reg         detecting;
    reg  [1:0]  symbol_held;
    reg  [2:0]  hypothesis;
    reg  [10:0] scaled_id;
    reg  [10:0] best_scaled_id;
    reg  [2:0]  best_issb;
    reg  [23:0] best_metric;
    reg  [6:0]  seek_count;
    reg  [5:0]  group;
    reg  [1:0]  slot;
    reg  [1:0]  pace;
    reg  [3:0]  outstanding;
    reg  [1:0]  return_slot;

    wire [1:0] gold_bits;
    wire       pipeline_busy;

    // The bin return port is shared with the SSS search
    wire       returned = bin_valid && (state != IDLE);

    // c_init = 2^11 (i + 1)(N_ID div 4 + 1) + 2^6 (i + 1) + N_ID mod 4
    wire [2:0]  sequence_issb = detecting ? hypothesis : best_issb;
    wire [10:0] sequence_scaled_id = detecting ? scaled_id : best_scaled_id;
    wire [3:0]  sequence_issb_next = {1'b0, sequence_issb} + 4'd1;
    wire [21:0] c_init = {sequence_scaled_id, 1'b0, sequence_issb_next, 4'd0, nid[1:0]};
    wire [7:0]  id_step = nid[9:2] + 8'd1;

    // Symbol 2 carries the PBCH only on groups 0 to 11 and 48 to 59
    wire        edges_only = detecting || (symbol_held == 2'd2);
    wire [5:0]  group_last = edges_only ? 6'd23 : 6'd59;
    wire [5:0]  group_index = (edges_only && (group >= 6'd12)) ? group + 6'd36 : group;
    wire [1:0]  dmrs_offset = nid[1:0];
    wire [1:0]  data_offset = ((slot - 2'd1) >= dmrs_offset) ? slot : slot - 2'd1;
    wire [1:0]  carrier_offset = (slot == 2'd0) ? dmrs_offset : data_offset;

    // SSB subcarrier k sits in bin (k - 120) mod 256
    wire [7:0]  request_bin = {group_index, 2'b00} + {6'd0, carrier_offset} + 8'd136;

    // Unit clock
    // Firmware reads the soft bits while the unit is idle, so a read wakes it
    // until it is answered.
    wire unit_clk;
    wire read_busy;

    idle_clock_gate u_clock_gate (
        .clk         (clk),
        .wake        (rst || detect_start || equalize_start || (state != IDLE) || sb_rd_req || read_busy),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Command sequence
    always @(posedge unit_clk) begin
        if (rst) begin
            state <= IDLE;
            bin_req <= 1'b0;
            command_done <= 1'b0;
            detecting <= 1'b0;
            issb <= 3'd0;
        end else begin
            command_done <= 1'b0;
            bin_req <= 1'b0;
            case (state)
                IDLE: begin
                    if (detect_start || equalize_start) begin
                        state <= LOAD;
                        detecting <= detect_start;
                    end
                end
                LOAD: begin
                    state <= SEEK;
                end
                SEEK: begin
                    if (seek_count == 7'd0) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (pace == 2'd0) begin
                        bin_req <= 1'b1;
                        if ((detecting || (slot == 2'd3)) && (group == group_last)) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if ((outstanding == 4'd0) && !pipeline_busy) begin
                        if (detecting) begin
                            state <= METRIC;
                        end else begin
                            state <= FINISH;
                        end
                    end
                end
                METRIC: begin
                    state <= COMPARE;
                end
                COMPARE: begin
                    if (hypothesis == 3'd7) begin
                        state <= FINISH;
                    end else begin
                        state <= LOAD;
                    end
                end
                default: begin
                    state <= IDLE;
                    command_done <= 1'b1;
                    if (detecting) begin
                        issb <= best_issb;
                    end
                end
            endcase
        end
    end

    always @(posedge unit_clk) begin
        if (equalize_start) begin
            symbol_held <= symbol;
        end
    end

    // Hypotheses
    always @(posedge unit_clk) begin
        if (detect_start) begin
            hypothesis <= 3'd0;
            scaled_id <= {3'd0, id_step};
        end else if ((state == COMPARE) && (hypothesis != 3'd7)) begin
            hypothesis <= hypothesis + 3'd1;
            scaled_id <= scaled_id + {3'd0, id_step};
        end
    end

    // Gold sequence, moved on to the first DMRS of the symbol
    always @(posedge unit_clk) begin
        if (state == LOAD) begin
            if (detecting || (symbol_held == 2'd2)) begin
                seek_count <= 7'd60;
            end else if (symbol_held == 2'd3) begin
                seek_count <= 7'd84;
            end else begin
                seek_count <= 7'd0;
            end
        end else if ((state == SEEK) && (seek_count != 7'd0)) begin
            seek_count <= seek_count - 7'd1;
        end
    end

    reg x_dmrs;
    reg x_data;

    gold_sequence u_gold (
        .clk    (unit_clk),
        .load   (state == LOAD),
        .c_init ({9'd0, c_init}),
        .step   (((state == SEEK) && (seek_count != 7'd0)) || x_dmrs),
        .bits   (gold_bits)
    );

    // Bin requests: per group the DMRS first, then three data elements
    always @(posedge unit_clk) begin
        if (state != REQUEST) begin
            group <= 6'd0;
            slot <= 2'd0;
            pace <= 2'd0;
        end else if (pace != 2'd0) begin
            pace <= pace - 2'd1;
        end else begin
            bin_index <= request_bin;
            if (!detecting) begin
                pace <= 2'd3;
            end
            if (detecting || (slot == 2'd3)) begin
                slot <= 2'd0;
                group <= group + 6'd1;
            end else begin
                slot <= slot + 2'd1;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            outstanding <= 4'd0;
        end else if (bin_req && !returned) begin
            outstanding <= outstanding + 4'd1;
        end else if (!bin_req && returned) begin
            outstanding <= outstanding - 4'd1;
        end
    end

    // Returned bins
    reg [15:0] x_re;
    reg [15:0] x_im;

    always @(posedge unit_clk) begin
        if (rst || (state == LOAD)) begin
            return_slot <= 2'd0;
            x_dmrs <= 1'b0;
            x_data <= 1'b0;
        end else begin
            x_dmrs <= returned && (detecting || (return_slot == 2'd0));
            x_data <= returned && !detecting && (return_slot != 2'd0);
            if (returned && !detecting) begin
                return_slot <= return_slot + 2'd1;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (returned) begin
            x_re <= bin_data[31:16];
            x_im <= bin_data[15:0];
        end
    end

    // Channel estimate H = X conj(rt), rt = (1 - 2c(2m)) + j(1 - 2c(2m+1)).
    // With s = XI + XQ and d = XI - XQ, H is (s, -d), (d, s), (-d, -s) or
    // (-s, d) for the bit pairs 00, 01, 10 and 11 of c(2m), c(2m+1).
    wire [16:0] x_sum = {x_re[15], x_re} + {x_im[15], x_im};
    wire [16:0] x_difference = {x_re[15], x_re} - {x_im[15], x_im};
    wire [16:0] h_re_magnitude = (gold_bits[0] == gold_bits[1]) ? x_sum : x_difference;
    wire [16:0] h_im_magnitude = (gold_bits[0] == gold_bits[1]) ? x_difference : x_sum;
    wire [16:0] h_re_next = gold_bits[0] ? -h_re_magnitude : h_re_magnitude;
    wire [16:0] h_im_next = gold_bits[1] ? h_im_magnitude : -h_im_magnitude;

    reg  [16:0] h_re;
    reg  [16:0] h_im;
    reg         h_valid;
    reg  [21:0] sum_re;
    reg  [21:0] sum_im;
    reg  [4:0]  dmrs_count;

    always @(posedge unit_clk) begin
        if (x_dmrs) begin
            h_re <= h_re_next;
            h_im <= h_im_next;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            h_valid <= 1'b0;
        end else begin
            h_valid <= x_dmrs && detecting;
        end
    end

    // i_SSB detection: sums of H over the 12 DMRS of each edge of symbol 2
    wire upper_first = h_valid && (dmrs_count == 5'd12);

    always @(posedge unit_clk) begin
        if (state == LOAD) begin
            dmrs_count <= 5'd0;
        end else if (h_valid) begin
            dmrs_count <= dmrs_count + 5'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (state == LOAD) begin
            sum_re <= 22'd0;
            sum_im <= 22'd0;
        end else if (upper_first) begin
            sum_re <= {{5{h_re[16]}}, h_re};
            sum_im <= {{5{h_im[16]}}, h_im};
        end else if (h_valid) begin
            sum_re <= sum_re + {{5{h_re[16]}}, h_re};
            sum_im <= sum_im + {{5{h_im[16]}}, h_im};
        end
    end

    wire [21:0] magnitude_re = sum_re[21] ? -sum_re : sum_re;
    wire [21:0] magnitude_im = sum_im[21] ? -sum_im : sum_im;
    wire [22:0] magnitude = {1'b0, magnitude_re} + {1'b0, magnitude_im};
    reg  [22:0] lower_magnitude;
    reg  [23:0] hypothesis_metric;

    always @(posedge unit_clk) begin
        if (upper_first) begin
            lower_magnitude <= magnitude;
        end
    end

    always @(posedge unit_clk) begin
        if (state == METRIC) begin
            hypothesis_metric <= {1'b0, lower_magnitude} + {1'b0, magnitude};
        end
    end

    // The first hypothesis always enters, and later ones only if strictly larger.
    always @(posedge unit_clk) begin
        if ((state == COMPARE) && ((hypothesis == 3'd0) || (hypothesis_metric > best_metric))) begin
            best_metric <= hypothesis_metric;
            best_issb <= hypothesis;
            best_scaled_id <= scaled_id;
        end
    end

    // Equalization u = X conj(H) over four cycles:
    // XI HI + XQ HQ for the real part, then XQ HI - XI HQ for the imaginary part.
    reg  [5:0]  data_step;
    reg  [15:0] operand_x;
    reg  [16:0] operand_h;
    reg  [32:0] product;
    reg  [33:0] soft_sum;

    // Phase p selects its operands in step p - 1 (phase 0 with x_data),
    // multiplies in step p and accumulates in step p + 1.
    always @(posedge unit_clk) begin
        if (rst) begin
            data_step <= 6'd0;
        end else begin
            data_step <= {data_step[4:0], x_data};
        end
    end

    wire [2:0] select_phase = data_step[2:0];
    wire [3:0] product_phase = data_step[4:1];
    wire       soft_valid = data_step[3] || data_step[5];

    always @(posedge unit_clk) begin
        if (x_data) begin
            operand_x <= x_re;
            operand_h <= h_re;
        end else if (select_phase[0]) begin
            operand_x <= x_im;
            operand_h <= h_im;
        end else if (select_phase[1]) begin
            operand_x <= x_im;
            operand_h <= h_re;
        end else if (select_phase[2]) begin
            operand_x <= x_re;
            operand_h <= h_im;
        end
    end

    always @(posedge unit_clk) begin
        product <= $signed(operand_x) * $signed(operand_h);
    end

    wire [33:0] product_wide = {product[32], product};

    // The real part sits in soft_sum for one cycle before the first
    // imaginary product replaces it.
    always @(posedge unit_clk) begin
        if (product_phase[0] || product_phase[2]) begin
            soft_sum <= product_wide;
        end else if (product_phase[1]) begin
            soft_sum <= soft_sum + product_wide;
        end else if (product_phase[3]) begin
            soft_sum <= soft_sum - product_wide;
        end
    end

    // Soft bit = sat8(u >> SOFT_SHIFT)
    wire signed [33:0] shifted = $signed(soft_sum) >>> soft_shift;
    wire               in_range = (shifted[33:7] == {27{shifted[33]}});
    wire [7:0]         soft_bit = in_range ? shifted[7:0] : {shifted[33], {7{!shifted[33]}}};

    // Packing, soft bit 4w + b in byte b of word w
    reg  [1:0]  byte_count;
    reg  [23:0] packed_bytes;
    reg  [7:0]  word_address;
    wire        word_complete = soft_valid && (byte_count == 2'd3);

    always @(posedge unit_clk) begin
        if (equalize_start) begin
            byte_count <= 2'd0;
            if (symbol == 2'd1) begin
                word_address <= 8'd0;
            end else if (symbol == 2'd2) begin
                word_address <= 8'd90;
            end else begin
                word_address <= 8'd126;
            end
        end else if (soft_valid) begin
            byte_count <= byte_count + 2'd1;
            packed_bytes <= {soft_bit, packed_bytes[23:8]};
            if (word_complete) begin
                word_address <= word_address + 8'd1;
            end
        end
    end

    assign pipeline_busy = x_dmrs || x_data || h_valid || (data_step != 6'd0);

    // Soft-bit buffer port. An engine write takes the cycle and a waiting
    // firmware read goes in the next one.
    reg         sram_cs;
    reg         sram_we;
    reg  [7:0]  sram_addr;
    reg  [31:0] sram_wdata;
    reg         read_waiting;
    reg  [7:0]  read_addr;
    reg         read_capture;
    wire [31:0] sram_rdata;

    always @(posedge unit_clk) begin
        if (rst) begin
            read_waiting <= 1'b0;
        end else if (sb_rd_req) begin
            read_waiting <= 1'b1;
        end else if (!word_complete) begin
            read_waiting <= 1'b0;
        end
    end

    always @(posedge unit_clk) begin
        if (sb_rd_req) begin
            read_addr <= sb_rd_addr;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            sram_cs <= 1'b0;
            sram_we <= 1'b0;
        end else begin
            sram_cs <= word_complete || read_waiting;
            sram_we <= word_complete;
        end
    end

    always @(posedge unit_clk) begin
        if (word_complete) begin
            sram_addr <= word_address;
            sram_wdata <= {soft_bit, packed_bytes};
        end else if (read_waiting) begin
            sram_addr <= read_addr;
        end
    end

    sram_256x32 u_softbits (
        .clk     (clk),
        .scan_en (scan_en),
        .cs      (sram_cs),
        .we      (sram_we),
        .addr    (sram_addr),
        .wdata   (sram_wdata),
        .rdata   (sram_rdata)
    );

    // Read data leaves the macro after the falling edge, so it goes straight
    // into sb_rd_data every cycle with no enable in front. The word is valid
    // in the cycle of sb_rd_ack.
    always @(posedge unit_clk) begin
        if (rst) begin
            read_capture <= 1'b0;
            sb_rd_ack <= 1'b0;
        end else begin
            read_capture <= sram_cs && !sram_we;
            sb_rd_ack <= read_capture;
        end
    end

    // Like the FFT's captures, sb_rd_data keeps the free clock at the pins.
    always @(posedge clk) begin
        sb_rd_data <= sram_rdata;
    end

    assign read_busy = read_waiting || sram_cs || read_capture || sb_rd_ack;

endmodule
