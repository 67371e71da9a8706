// SSB engine sequencer.
// A confirmed peak that passes the start rules starts a run: the combining
// weights come from the PSS symbol in the ring, then symbols 2, 1 and 3 are
// each read from the ring, combined and loaded into the FFT and transformed.
// Symbol 2 feeds the SSS search and the i_SSB detection, and every symbol is
// equalized into the soft-bit buffer, which is then held until released.
// Until symbol 2 is read, a much larger peak that follows closely restarts
// the run, since the side lobes and the prefix of the donor's own PSS come
// up to 137 search samples before its true peak.
module ssb_engine (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        peak_valid,
    input  wire [1:0]  peak_nid2,
    input  wire [19:0] peak_fpos,
    input  wire [23:0] peak_start,
    input  wire [26:0] peak_metric,

    input  wire        engine_en,
    input  wire        engine_filter,
    input  wire [1:0]  engine_nid2,
    input  wire [19:0] win_start,
    input  wire [19:0] win_len,
    input  wire [3:0]  soft_shift,
    input  wire        release_cmd,
    input  wire        cfg_in_reset,

    output reg         ring_rd_req,
    output reg  [23:0] ring_rd_index,
    input  wire        ring_rd_grant,
    input  wire        ring_rd_overrun,
    input  wire        ring_rd_valid,
    input  wire [31:0] ring_rd_data,

    output wire        fft_load_valid,
    output wire [7:0]  fft_load_index,
    output wire [31:0] fft_load_data,
    output reg         fft_start,
    input  wire        fft_busy,
    input  wire        fft_done,
    output wire        fft_rd_req,
    output wire [7:0]  fft_rd_bin,
    input  wire        fft_rd_valid,
    input  wire [31:0] fft_rd_data,

    output reg         sss_start,
    output wire [1:0]  sss_nid2,
    input  wire        sss_bin_req,
    input  wire [7:0]  sss_bin_index,
    input  wire        sss_done,
    input  wire [9:0]  sss_nid,
    input  wire [23:0] sss_metric,

    output reg         pbch_detect,
    output reg         pbch_equalize,
    output wire [1:0]  pbch_symbol,
    output wire [9:0]  pbch_nid,
    output wire [3:0]  pbch_soft_shift,
    input  wire        pbch_bin_req,
    input  wire [7:0]  pbch_bin_index,
    input  wire        pbch_done,
    input  wire [2:0]  pbch_issb,

    output wire        bin_valid,
    output wire [31:0] bin_data,

    output wire        busy,
    output reg         held,
    output reg         done,
    output reg         skipped,
    output reg         overrun,
    output reg         ignored,
    output wire [9:0]  res_nid,
    output wire [2:0]  res_issb,
    output reg  [1:0]  res_nid2,
    output reg  [19:0] res_fpos,
    output reg  [23:0] res_start,
    output wire [23:0] res_sss_metric,
    output wire        res_valid
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] WEIGHTS   = 3'd1;
    localparam [2:0] LOAD      = 3'd2;
    localparam [2:0] TRANSFORM = 3'd3;
    localparam [2:0] SEARCH    = 3'd4;
    localparam [2:0] DETECT    = 3'd5;
    localparam [2:0] EQUALIZE  = 3'd6;
    localparam [2:0] ABORT     = 3'd7;

    localparam [20:0] FRAME = 21'd768000;

    reg  [2:0]  state;
    reg  [1:0]  symbol;
    reg  [3:0]  run_soft_shift;
    reg  [26:0] run_metric;
    reg         draining;
    reg  [8:0]  granted;
    reg  [1:0]  pause;
    reg  [3:0]  in_flight;
    reg         clear;

    // Start rules. With d = fpos - start, the peak is in the window when
    // d < len for d >= 0, and when d + 768000 < len, that is d < len - 768000,
    // for d < 0. The second bound and the clamped start are registered ahead.
    reg  [19:0] window_base;
    reg  [20:0] window_wrap_len;

    wire [20:0] window_offset = {1'b0, peak_fpos} - {1'b0, window_base};
    wire        in_window_ahead = !window_offset[20] && (window_offset < {1'b0, win_len});
    wire        in_window_behind = window_offset[20] && ($signed(window_offset) < $signed(window_wrap_len));
    wire        nid2_match = (peak_nid2 == engine_nid2);
    wire        accepted = engine_en && (!engine_filter || (nid2_match && (in_window_ahead || in_window_behind)));
    wire        still_held = held && !release_cmd && !cfg_in_reset;
    wire        start = peak_valid && !busy && accepted && !still_held;

    // Restart on a peak more than eight times larger whose ring start is 0 to
    // 280 samples (140 search samples) after the run's, while the run still
    // reads its weights or symbol 2
    wire [23:0] start_offset = peak_start - res_start;
    wire        restartable = (state == WEIGHTS) || ((state == LOAD) && (symbol == 2'd2));
    wire        much_larger = {3'b000, peak_metric} > {run_metric, 3'b000};
    wire        restart = peak_valid && restartable && !ring_rd_overrun && accepted && (start_offset <= 24'd280)
                          && much_larger;

    // A window start of a frame or more counts as 0
    always @(posedge clk) begin
        if (win_start >= FRAME[19:0]) begin
            window_base <= 20'd0;
        end else begin
            window_base <= win_start;
        end
        window_wrap_len <= {1'b0, win_len} - FRAME;
    end

    always @(posedge clk) begin
        if (rst) begin
            ignored <= 1'b0;
            skipped <= 1'b0;
        end else begin
            ignored <= peak_valid && busy && !restart;
            skipped <= peak_valid && !busy && accepted && still_held;
        end
    end

    // Unit clock
    // A peak wakes the engine whether or not it starts a run, and a sample
    // still in the combiner keeps it awake after an abort. The window bounds, the skip and ignore flags and the hold answer peaks
    // and commands while the engine is idle, so they keep the free clock.
    wire unit_clk;
    wire combiner_active;

    idle_clock_gate u_clock_gate (
        .clk         (clk),
        .wake        (rst || peak_valid || busy || combiner_active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // Run sequence
    wire weights_ready;
    wire load_last = fft_load_valid && (fft_load_index == 8'd255);
    wire ring_reading = (state == WEIGHTS) || (state == LOAD);

    always @(posedge unit_clk) begin
        if (rst) begin
            state <= IDLE;
            symbol <= 2'd2;
            clear <= 1'b0;
            fft_start <= 1'b0;
            sss_start <= 1'b0;
            pbch_detect <= 1'b0;
            pbch_equalize <= 1'b0;
            done <= 1'b0;
            overrun <= 1'b0;
            draining <= 1'b0;
        end else begin
            clear <= 1'b0;
            fft_start <= 1'b0;
            sss_start <= 1'b0;
            pbch_detect <= 1'b0;
            pbch_equalize <= 1'b0;
            done <= 1'b0;
            overrun <= 1'b0;
            if (ring_reading && ring_rd_overrun) begin
                state <= ABORT;
                draining <= 1'b0;
            end else if (restart) begin
                state <= WEIGHTS;
                symbol <= 2'd2;
                draining <= 1'b1;
            end else if (draining) begin
                // reads of the abandoned peak are still in flight
                if (in_flight == 4'd0) begin
                    draining <= 1'b0;
                    clear <= 1'b1;
                end
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state <= WEIGHTS;
                            symbol <= 2'd2;
                            clear <= 1'b1;
                        end
                    end
                    WEIGHTS: begin
                        if (weights_ready && !clear) begin
                            state <= LOAD;
                            clear <= 1'b1;
                        end
                    end
                    LOAD: begin
                        if (load_last) begin
                            state <= TRANSFORM;
                            fft_start <= 1'b1;
                        end
                    end
                    TRANSFORM: begin
                        if (fft_done) begin
                            if (symbol == 2'd2) begin
                                state <= SEARCH;
                                sss_start <= 1'b1;
                            end else begin
                                state <= EQUALIZE;
                                pbch_equalize <= 1'b1;
                            end
                        end
                    end
                    SEARCH: begin
                        if (sss_done) begin
                            state <= DETECT;
                            pbch_detect <= 1'b1;
                        end
                    end
                    DETECT: begin
                        if (pbch_done) begin
                            state <= EQUALIZE;
                            pbch_equalize <= 1'b1;
                        end
                    end
                    EQUALIZE: begin
                        if (pbch_done) begin
                            if (symbol == 2'd3) begin
                                state <= IDLE;
                                done <= 1'b1;
                            end else begin
                                state <= LOAD;
                                clear <= 1'b1;
                                symbol <= (symbol == 2'd2) ? 2'd1 : 2'd3;
                            end
                        end
                    end
                    ABORT: begin
                        if (in_flight == 4'd0) begin
                            state <= IDLE;
                            overrun <= 1'b1;
                        end
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign busy = (state != IDLE);

    // Ring reads. The weight unit takes a sample every second cycle and the
    // combiner every fourth, so we pause after each grant before asking again.
    wire [23:0] symbol_offset = (symbol == 2'd1) ? 24'd274 : (symbol == 2'd2) ? 24'd548 : 24'd822;

    always @(posedge unit_clk) begin
        if (rst) begin
            ring_rd_req <= 1'b0;
            pause <= 2'd0;
        end else if (restart || draining) begin
            ring_rd_req <= 1'b0;
        end else if (clear) begin
            ring_rd_req <= 1'b1;
            pause <= 2'd0;
        end else if (!ring_reading || ring_rd_overrun) begin
            ring_rd_req <= 1'b0;
        end else if (ring_rd_grant) begin
            ring_rd_req <= 1'b0;
            if (state == WEIGHTS) begin
                pause <= 2'd1;
            end else begin
                pause <= 2'd3;
            end
        end else if (pause != 2'd0) begin
            pause <= pause - 2'd1;
            ring_rd_req <= (pause == 2'd1) && !granted[8];
        end
    end

    always @(posedge unit_clk) begin
        if (clear) begin
            granted <= 9'd0;
        end else if (ring_rd_grant) begin
            granted <= granted + 9'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (clear) begin
            if (state == WEIGHTS) begin
                ring_rd_index <= res_start;
            end else begin
                ring_rd_index <= res_start + symbol_offset;
            end
        end else if (ring_rd_grant) begin
            ring_rd_index <= ring_rd_index + 24'd1;
        end
    end

    always @(posedge unit_clk) begin
        if (rst) begin
            in_flight <= 4'd0;
        end else if (ring_rd_grant && !ring_rd_valid) begin
            in_flight <= in_flight + 4'd1;
        end else if (!ring_rd_grant && ring_rd_valid) begin
            in_flight <= in_flight - 4'd1;
        end
    end

    // Peak fields of the run, and the hold on the soft bits
    always @(posedge unit_clk) begin
        if (rst) begin
            res_nid2 <= 2'd0;
            res_fpos <= 20'd0;
            res_start <= 24'd0;
            run_soft_shift <= 4'd0;
            run_metric <= 27'd0;
        end else if (start || restart) begin
            res_nid2 <= peak_nid2;
            res_fpos <= peak_fpos;
            res_start <= peak_start;
            run_soft_shift <= soft_shift;
            run_metric <= peak_metric;
        end
    end

    // The hold is set in the same edge that makes the engine idle, so a peak
    // in the cycle after the run is skipped and cannot overwrite the results.
    wire finishing = (state == EQUALIZE) && pbch_done && (symbol == 2'd3);

    always @(posedge clk) begin
        if (rst || cfg_in_reset) begin
            held <= 1'b0;
        end else if (finishing) begin
            held <= 1'b1;
        end else if (release_cmd) begin
            held <= 1'b0;
        end
    end

    // Results stay in the search and PBCH units' output registers, which
    // change only during a run and so only while the buffer is released.
    assign res_valid = held;
    assign res_nid = sss_nid;
    assign res_sss_metric = sss_metric;
    assign res_issb = pbch_issb;

    // Weights and combining
    wire [7:0] v0_re;
    wire [7:0] v0_im;
    wire [7:0] v1_re;
    wire [7:0] v1_im;

    weight_unit u_weights (
        .clk          (unit_clk),
        .rst          (rst),
        .clear        (clear && (state == WEIGHTS)),
        .nid2         (res_nid2),
        .sample_valid (ring_rd_valid && (state == WEIGHTS) && !draining),
        .sample       (ring_rd_data),
        .ready        (weights_ready),
        .v0_re        (v0_re),
        .v0_im        (v0_im),
        .v1_re        (v1_re),
        .v1_im        (v1_im)
    );

    antenna_combiner u_combiner (
        .clk          (unit_clk),
        .rst          (rst),
        .clear        (clear),
        .v0_re        (v0_re),
        .v0_im        (v0_im),
        .v1_re        (v1_re),
        .v1_im        (v1_im),
        .sample_valid (ring_rd_valid && (state == LOAD) && !draining),
        .sample       (ring_rd_data),
        .load_valid   (fft_load_valid),
        .load_index   (fft_load_index),
        .load_data    (fft_load_data),
        .active       (combiner_active)
    );

    // Unit connections
    assign sss_nid2 = res_nid2;
    assign pbch_symbol = symbol;
    assign pbch_nid = sss_nid;
    assign pbch_soft_shift = run_soft_shift;

    assign fft_rd_req = sss_bin_req || pbch_bin_req;
    assign fft_rd_bin = sss_bin_req ? sss_bin_index : pbch_bin_index;
    assign bin_valid = fft_rd_valid;
    assign bin_data = fft_rd_data;

endmodule
