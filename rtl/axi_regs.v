// AXI4-Lite slave and register file on cfg_clk
//
// The slave raises its ready outputs one cycle after it sees a request, so
// every output is a register and no input reaches an output in the same
// cycle. Core status is read directly across the 2:1 synchronous boundary.
// Commands leave as one-cfg-cycle pulses that the core turns into single
// core-cycle pulses, and soft-bit reads wait for the core's read port.
module axi_regs (
    input  wire         clk,
    input  wire         cfg_rst,
    input  wire         scan_en,

    // AXI4-Lite slave
    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output reg  [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,
    output reg          irq,

    // core status, read across the 2:1 boundary
    input  wire         core_in_reset,
    input  wire         locked,
    input  wire         aligning,
    input  wire         search_antenna,
    input  wire         engine_busy,
    input  wire         softbits_held,
    input  wire [5:0]   core_events,
    input  wire [1:0]   peak_nid2,
    input  wire [19:0]  peak_fpos,
    input  wire [26:0]  peak_metric,
    input  wire         peak_antenna,
    input  wire [15:0]  peak_count,
    input  wire [15:0]  ignored_count,
    input  wire [31:0]  nco_freq,
    input  wire [8:0]   last_error,
    input  wire [3:0]   miss_count,
    input  wire [15:0]  other_peaks,
    input  wire [9:0]   res_nid,
    input  wire [2:0]   res_issb,
    input  wire [1:0]   res_nid2,
    input  wire         res_valid,
    input  wire [19:0]  res_fpos,
    input  wire [23:0]  res_start,
    input  wire [23:0]  res_sss_metric,
    input  wire [19:0]  frame_pos,
    input  wire [8:0]   symbol,
    input  wire [15:0]  drop_samples,
    input  wire [15:0]  ring_overruns,
    input  wire [7:0]   search_cycles_max,
    input  wire [15:0]  skip_count,
    input  wire         softbit_done,
    input  wire [31:0]  softbit_data,

    // configuration
    output reg          search_en,
    output reg          engine_en,
    output reg          engine_filter,
    output reg  [7:0]   gain0,
    output reg  [7:0]   gain1,
    output wire [3:0]   search_shift,
    output wire [6:0]   peak_window,
    output reg  [15:0]  threshold,
    output reg  [19:0]  frame_offset,
    output reg  [18:0]  expected_pos,
    output reg  [1:0]   lock_nid2,
    output reg  [2:0]   period_code,
    output reg  [4:0]   burst_phase,
    output reg  [4:0]   half_frame_load,
    output reg  [4:0]   kp_shift,
    output reg  [4:0]   ki_shift,
    output reg  [3:0]   miss_limit,
    output reg  [31:0]  freq_wdata,
    output reg  [3:0]   freq_strobe,
    output reg  [7:0]   safe_state,
    output reg  [95:0]  leads,
    output reg  [31:0]  truth,
    output reg  [1:0]   engine_nid2,
    output reg  [3:0]   soft_shift,
    output reg  [19:0]  win_start,
    output reg  [19:0]  win_len,
    output reg  [559:0] pattern,

    // commands: lock, unlock, release, frequency load, drop clear,
    // cycles clear, soft-bit read
    output reg  [6:0]   command,
    output reg  [7:0]   softbit_addr,
    output reg          cfg_in_reset
);

    localparam [11:0] LEAD_MAX = 12'd2700;

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_CTRL = 10'h001;
    localparam [9:0] ADDR_STATUS = 10'h002;
    localparam [9:0] ADDR_IRQ_STATUS = 10'h003;
    localparam [9:0] ADDR_IRQ_ENABLE = 10'h004;
    localparam [9:0] ADDR_GAIN = 10'h005;
    localparam [9:0] ADDR_SEARCH_CFG = 10'h006;
    localparam [9:0] ADDR_THRESHOLD = 10'h007;
    localparam [9:0] ADDR_PEAK_POS = 10'h008;
    localparam [9:0] ADDR_PEAK_METRIC = 10'h009;
    localparam [9:0] ADDR_PEAK_COUNT = 10'h00A;
    localparam [9:0] ADDR_FRAME_OFFSET = 10'h00B;
    localparam [9:0] ADDR_EXPECTED_POS = 10'h00C;
    localparam [9:0] ADDR_LOCK_CFG = 10'h00D;
    localparam [9:0] ADDR_LOOP_CFG = 10'h00E;
    localparam [9:0] ADDR_NCO_FREQ = 10'h00F;
    localparam [9:0] ADDR_TRACK_STATUS = 10'h010;
    localparam [9:0] ADDR_SAFE_STATE = 10'h011;
    localparam [9:0] ADDR_LEAD0 = 10'h012;
    localparam [9:0] ADDR_TRUTH = 10'h01A;
    localparam [9:0] ADDR_ENGINE_CFG = 10'h01B;
    localparam [9:0] ADDR_WIN_START = 10'h01C;
    localparam [9:0] ADDR_WIN_LEN = 10'h01D;
    localparam [9:0] ADDR_SSB_ID = 10'h01E;
    localparam [9:0] ADDR_SSB_POS = 10'h01F;
    localparam [9:0] ADDR_SSB_START = 10'h020;
    localparam [9:0] ADDR_SSS_METRIC = 10'h021;
    localparam [9:0] ADDR_FRAME_POS = 10'h022;
    localparam [9:0] ADDR_DROP_COUNT = 10'h023;
    localparam [9:0] ADDR_SEARCH_CYCLES = 10'h024;
    localparam [9:0] ADDR_SKIP_COUNT = 10'h025;

    localparam [7:0] SOFTBIT_WORDS = 8'd216;
    localparam [7:0] PATTERN_WORDS = 8'd18;

    reg [3:0]  search_shift_field;
    reg [6:0]  peak_window_field;
    reg [5:0]  irq_status;
    reg [5:0]  irq_enable;
    reg        write_ready;
    reg        read_ready;
    reg        softbit_wait;
    reg        write_error;
    reg        read_error;
    integer    i;

    // Handshakes
    assign s_axi_awready = write_ready & ~cfg_rst;
    assign s_axi_wready = write_ready & ~cfg_rst;
    assign s_axi_arready = read_ready & ~cfg_rst;

    // Responses are OKAY or SLVERR
    assign s_axi_bresp = {write_error, 1'b0};
    assign s_axi_rresp = {read_error, 1'b0};

    wire write_accept = s_axi_awvalid & s_axi_wvalid & write_ready;
    wire read_accept = s_axi_arvalid & read_ready;

    // Write decode
    wire [9:0] write_word = s_axi_awaddr[11:2];
    wire [31:0] strobe_mask = {{8{s_axi_wstrb[3]}}, {8{s_axi_wstrb[2]}}, {8{s_axi_wstrb[1]}}, {8{s_axi_wstrb[0]}}};
    wire [31:0] written = s_axi_wdata & strobe_mask;
    wire [31:0] kept = ~strobe_mask;

    wire ctrl_write = write_accept & (write_word == ADDR_CTRL);
    wire lock_bit = ctrl_write & s_axi_wstrb[1] & s_axi_wdata[8];
    wire unlock_bit = ctrl_write & s_axi_wstrb[1] & s_axi_wdata[9];
    wire release_bit = ctrl_write & s_axi_wstrb[1] & s_axi_wdata[10];
    wire freq_write = write_accept & (write_word == ADDR_NCO_FREQ);
    wire core_write = lock_bit | unlock_bit | release_bit | freq_write;
    wire irq_clear_write = write_accept & (write_word == ADDR_IRQ_STATUS) & s_axi_wstrb[0];
    wire [5:0] irq_clear = irq_clear_write ? s_axi_wdata[5:0] : 6'd0;

    // Read decode
    wire [9:0] read_word = s_axi_araddr[11:2];
    wire softbit_read = (read_word[9:8] == 2'b10) & (read_word[7:0] < SOFTBIT_WORDS);
    wire pattern_read = (read_word[9:8] == 2'b01) & (read_word[7:0] < PATTERN_WORDS);
    wire [1023:0] pattern_padded = {464'd0, pattern};
    wire [31:0] pattern_word = pattern_padded[{read_word[4:0], 5'd0} +: 32];
    wire [2:0] lead_index = read_word[2:0] - ADDR_LEAD0[2:0];
    wire [11:0] lead_word = leads[12*lead_index +: 12];

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (read_word)
            ADDR_ID:            read_value = 32'h43530100;
            ADDR_CTRL:          read_value = {29'd0, engine_filter, engine_en, search_en};
            ADDR_STATUS:        read_value = {26'd0, search_antenna, aligning, core_in_reset, softbits_held, engine_busy, locked};
            ADDR_IRQ_STATUS:    read_value = {26'd0, irq_status};
            ADDR_IRQ_ENABLE:    read_value = {26'd0, irq_enable};
            ADDR_GAIN:          read_value = {16'd0, gain1, gain0};
            ADDR_SEARCH_CFG:    read_value = {17'd0, peak_window_field, 4'd0, search_shift_field};
            ADDR_THRESHOLD:     read_value = {16'd0, threshold};
            ADDR_PEAK_POS:      read_value = {9'd0, peak_antenna, peak_nid2, peak_fpos};
            ADDR_PEAK_METRIC:   read_value = {5'd0, peak_metric};
            ADDR_PEAK_COUNT:    read_value = {ignored_count, peak_count};
            ADDR_FRAME_OFFSET:  read_value = {12'd0, frame_offset};
            ADDR_EXPECTED_POS:  read_value = {13'd0, expected_pos};
            ADDR_LOCK_CFG:      read_value = {11'd0, half_frame_load, 3'd0, burst_phase, 1'b0, period_code, 2'd0, lock_nid2};
            ADDR_LOOP_CFG:      read_value = {4'd0, miss_limit, 11'd0, ki_shift, 3'd0, kp_shift};
            ADDR_NCO_FREQ:      read_value = nco_freq;
            ADDR_TRACK_STATUS:  read_value = {other_peaks, miss_count, 3'd0, last_error};
            ADDR_SAFE_STATE:    read_value = {24'd0, safe_state};
            ADDR_TRUTH:         read_value = truth;
            ADDR_ENGINE_CFG:    read_value = {12'd0, soft_shift, 14'd0, engine_nid2};
            ADDR_WIN_START:     read_value = {12'd0, win_start};
            ADDR_WIN_LEN:       read_value = {12'd0, win_len};
            ADDR_SSB_ID:        read_value = {res_valid, 9'd0, res_nid2, 7'd0, res_issb, res_nid};
            ADDR_SSB_POS:       read_value = {12'd0, res_fpos};
            ADDR_SSB_START:     read_value = {8'd0, res_start};
            ADDR_SSS_METRIC:    read_value = {8'd0, res_sss_metric};
            ADDR_FRAME_POS:     read_value = {3'd0, symbol, frame_pos};
            ADDR_DROP_COUNT:    read_value = {ring_overruns, drop_samples};
            ADDR_SEARCH_CYCLES: read_value = {24'd0, search_cycles_max};
            ADDR_SKIP_COUNT:    read_value = {16'd0, skip_count};
            default:            read_value = 32'd0;
        endcase
        if ((read_word >= ADDR_LEAD0) & (read_word < ADDR_TRUTH)) begin
            read_value = {20'd0, lead_word};
        end
        if (pattern_read) begin
            read_value = pattern_word;
        end
    end

    // Effective search settings
    assign search_shift = (search_shift_field > 4'd11) ? 4'd11 : search_shift_field;
    assign peak_window = (peak_window_field == 7'd0) ? 7'd1 : peak_window_field;

    // Domain reset level seen by the core
    always @(posedge clk) begin
        cfg_in_reset <= cfg_rst;
    end

    // Write channel
    wire [2:0] write_lead = write_word[2:0] - ADDR_LEAD0[2:0];
    wire [11:0] lead_merged = (leads[12*write_lead +: 12] & kept[11:0]) | written[11:0];

    always @(posedge clk) begin
        if (cfg_rst) begin
            write_ready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            write_error <= 1'b0;
        end else begin
            write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid;
            if (write_accept) begin
                s_axi_bvalid <= 1'b1;
                write_error <= core_write & core_in_reset;
            end else if (s_axi_bready) begin
                s_axi_bvalid <= 1'b0;
            end
        end
    end

    // Register file
    // The configuration changes only on a write or a reset, and its clock
    // runs only then.
    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (cfg_rst || write_accept),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (cfg_rst) begin
            search_en <= 1'b0;
            engine_en <= 1'b0;
            engine_filter <= 1'b0;
            irq_enable <= 6'd0;
            gain0 <= 8'h10;
            gain1 <= 8'h10;
            search_shift_field <= 4'd6;
            peak_window_field <= 7'h40;
            threshold <= 16'h0400;
            frame_offset <= 20'd0;
            expected_pos <= 19'd0;
            lock_nid2 <= 2'd0;
            period_code <= 3'd0;
            burst_phase <= 5'd0;
            half_frame_load <= 5'd0;
            kp_shift <= 5'd1;
            ki_shift <= 5'd10;
            miss_limit <= 4'd4;
            freq_wdata <= 32'd0;
            freq_strobe <= 4'd0;
            safe_state <= 8'd0;
            leads <= 96'd0;
            truth <= 32'd0;
            engine_nid2 <= 2'd0;
            soft_shift <= 4'd10;
            win_start <= 20'd0;
            win_len <= 20'd0;
            pattern <= 560'd0;
        end else if (write_accept) begin
            case (write_word)
                ADDR_CTRL: begin
                    search_en <= (search_en & kept[0]) | written[0];
                    engine_en <= (engine_en & kept[1]) | written[1];
                    engine_filter <= (engine_filter & kept[2]) | written[2];
                end
                ADDR_IRQ_ENABLE: irq_enable <= (irq_enable & kept[5:0]) | written[5:0];
                ADDR_GAIN: begin
                    gain0 <= (gain0 & kept[7:0]) | written[7:0];
                    gain1 <= (gain1 & kept[15:8]) | written[15:8];
                end
                ADDR_SEARCH_CFG: begin
                    search_shift_field <= (search_shift_field & kept[3:0]) | written[3:0];
                    peak_window_field <= (peak_window_field & kept[14:8]) | written[14:8];
                end
                ADDR_THRESHOLD: threshold <= (threshold & kept[15:0]) | written[15:0];
                ADDR_FRAME_OFFSET: frame_offset <= (frame_offset & kept[19:0]) | written[19:0];
                ADDR_EXPECTED_POS: expected_pos <= (expected_pos & kept[18:0]) | written[18:0];
                ADDR_LOCK_CFG: begin
                    lock_nid2 <= (lock_nid2 & kept[1:0]) | written[1:0];
                    period_code <= (period_code & kept[6:4]) | written[6:4];
                    burst_phase <= (burst_phase & kept[12:8]) | written[12:8];
                    half_frame_load <= (half_frame_load & kept[20:16]) | written[20:16];
                end
                ADDR_LOOP_CFG: begin
                    kp_shift <= (kp_shift & kept[4:0]) | written[4:0];
                    ki_shift <= (ki_shift & kept[12:8]) | written[12:8];
                    miss_limit <= (miss_limit & kept[27:24]) | written[27:24];
                end
                ADDR_NCO_FREQ: begin
                    freq_wdata <= s_axi_wdata;
                    freq_strobe <= s_axi_wstrb;
                end
                ADDR_SAFE_STATE: safe_state <= (safe_state & kept[7:0]) | written[7:0];
                ADDR_TRUTH: truth <= (truth & kept) | written;
                ADDR_ENGINE_CFG: begin
                    engine_nid2 <= (engine_nid2 & kept[1:0]) | written[1:0];
                    soft_shift <= (soft_shift & kept[19:16]) | written[19:16];
                end
                ADDR_WIN_START: win_start <= (win_start & kept[19:0]) | written[19:0];
                ADDR_WIN_LEN: win_len <= (win_len & kept[19:0]) | written[19:0];
                default: begin
                end
            endcase
            if ((write_word >= ADDR_LEAD0) & (write_word < ADDR_TRUTH)) begin
                for (i = 0; i < 8; i = i + 1) begin
                    if (write_lead == i[2:0]) begin
                        leads[12*i +: 12] <= (lead_merged > LEAD_MAX) ? LEAD_MAX : lead_merged;
                    end
                end
            end
            if (write_word[9:8] == 2'b01) begin
                for (i = 0; i < 17; i = i + 1) begin
                    if (write_word[7:0] == i[7:0]) begin
                        pattern[32*i +: 32] <= (pattern[32*i +: 32] & kept) | written;
                    end
                end
                if (write_word[7:0] == PATTERN_WORDS - 8'd1) begin
                    pattern[559:544] <= (pattern[559:544] & kept[15:0]) | written[15:0];
                end
            end
        end
    end

    // Commands, each for one cfg cycle
    wire drop_clear_write = write_accept & (write_word == ADDR_DROP_COUNT);
    wire cycles_clear_write = write_accept & (write_word == ADDR_SEARCH_CYCLES);
    wire softbit_request = read_accept & softbit_read & ~core_in_reset;

    always @(posedge clk) begin
        if (cfg_rst) begin
            command <= 7'd0;
            softbit_addr <= 8'd0;
        end else begin
            command[0] <= lock_bit & ~unlock_bit & ~core_in_reset;
            command[1] <= unlock_bit & ~core_in_reset;
            command[2] <= release_bit & ~core_in_reset;
            command[3] <= freq_write & ~core_in_reset;
            command[4] <= drop_clear_write;
            command[5] <= cycles_clear_write;
            command[6] <= softbit_request;
            if (softbit_request) begin
                softbit_addr <= read_word[7:0];
            end
        end
    end

    // Read channel
    always @(posedge clk) begin
        if (cfg_rst) begin
            read_ready <= 1'b0;
            softbit_wait <= 1'b0;
            s_axi_rvalid <= 1'b0;
            read_error <= 1'b0;
            s_axi_rdata <= 32'd0;
        end else begin
            read_ready <= ~read_ready & s_axi_arvalid & ~s_axi_rvalid & ~softbit_wait;
            if (read_accept) begin
                if (softbit_read & core_in_reset) begin
                    s_axi_rvalid <= 1'b1;
                    read_error <= 1'b1;
                    s_axi_rdata <= 32'd0;
                end else if (softbit_read) begin
                    softbit_wait <= 1'b1;
                end else begin
                    s_axi_rvalid <= 1'b1;
                    read_error <= 1'b0;
                    s_axi_rdata <= read_value;
                end
            end else if (softbit_wait) begin
                if (core_in_reset) begin
                    softbit_wait <= 1'b0;
                    s_axi_rvalid <= 1'b1;
                    read_error <= 1'b1;
                    s_axi_rdata <= 32'd0;
                end else if (softbit_done) begin
                    softbit_wait <= 1'b0;
                    s_axi_rvalid <= 1'b1;
                    read_error <= 1'b0;
                    s_axi_rdata <= softbit_data;
                end
            end else if (s_axi_rready) begin
                s_axi_rvalid <= 1'b0;
            end
        end
    end

    // Interrupt
    wire [5:0] irq_status_next = (irq_status & ~irq_clear) | core_events;
    wire [5:0] irq_enable_next = (write_accept & (write_word == ADDR_IRQ_ENABLE)) ? ((irq_enable & kept[5:0]) | written[5:0]) : irq_enable;

    always @(posedge clk) begin
        if (cfg_rst) begin
            irq_status <= 6'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq <= |(irq_status_next & irq_enable_next);
        end
    end

endmodule
