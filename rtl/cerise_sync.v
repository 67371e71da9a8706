// Cerise-SYNC top: TDD timing synchronizer of the smart repeater
module cerise_sync #(
    parameter LANES = 42
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        rx_clk,
    input  wire        rx_rst_n,

    // west: samples on rx_clk
    input  wire        sample_valid,
    input  wire [23:0] sample_ant0,
    input  wire [23:0] sample_ant1,

    // north: AXI4-Lite and interrupt on cfg_clk
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [11:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire        irq,

    // east: front-end controls on core_clk
    output wire [7:0]  fe_ctrl,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // LANES of 21 to 41 search one antenna at a time
    localparam ALTERNATE = (LANES < 42);

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // Resets
    wire core_rst_n_sync;
    wire cfg_rst_n_sync;

    reset_sync #(
        .SYNC_ASSERT (1)
    ) u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync #(
        .SYNC_ASSERT (1)
    ) u_cfg_rst_sync (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_rst_n_sync)
    );

    wire core_rst = ~core_rst_n_sync;
    wire cfg_rst = ~cfg_rst_n_sync;

    // Configuration from the register file
    wire         search_en;
    wire         engine_en;
    wire         engine_filter;
    wire [7:0]   gain0;
    wire [7:0]   gain1;
    wire [3:0]   search_shift;
    wire [6:0]   peak_window;
    wire [15:0]  threshold;
    wire [19:0]  frame_offset;
    wire [18:0]  expected_pos;
    wire [1:0]   lock_nid2;
    wire [2:0]   period_code;
    wire [4:0]   burst_phase;
    wire [4:0]   half_frame_load;
    wire [4:0]   kp_shift;
    wire [4:0]   ki_shift;
    wire [3:0]   miss_limit;
    wire [31:0]  freq_wdata;
    wire [3:0]   freq_strobe;
    wire [7:0]   safe_state;
    wire [95:0]  leads;
    wire [31:0]  truth;
    wire [1:0]   engine_nid2;
    wire [3:0]   soft_shift;
    wire [19:0]  win_start;
    wire [19:0]  win_len;
    wire [559:0] pattern;
    wire [6:0]   command;
    wire [7:0]   softbit_addr;
    wire         cfg_in_reset;

    // Commands in the core domain
    wire [6:0] core_command;
    wire       lock_cmd = core_command[0];
    wire       unlock_cmd = core_command[1];
    wire       release_cmd = core_command[2];
    wire       freq_wr = core_command[3];
    wire       drop_clear = core_command[4];
    wire       cycles_clear = core_command[5];
    wire       sb_rd_req = core_command[6];

    cfg_to_core #(
        .WIDTH (7)
    ) u_commands (
        .clk       (core_clk),
        .pulse_in  (command),
        .pulse_out (core_command)
    );

    // Search path
    wire         ring_wr_valid;
    wire [31:0]  ring_wr_data;
    wire         srch_valid;
    wire [15:0]  srch_data;
    wire         drop_valid;
    wire [3:0]   drop_count;
    wire         corr_valid;
    wire [155:0] corr_data;
    wire [15:0]  window_in;
    wire [15:0]  window_out;
    wire         sample_entered;
    wire         search_cycles_valid;
    wire [7:0]   search_cycles;
    wire         metric_valid;
    wire [80:0]  metrics;
    wire [2:0]   candidates;
    wire         peak_valid;
    wire [1:0]   peak_nid2;
    wire [26:0]  peak_metric;
    wire [19:0]  peak_fpos;
    wire [23:0]  peak_start;
    wire [19:0]  frame_pos;
    wire         search_antenna;
    wire         sample_antenna;
    wire         sample_blanked;
    wire         window_antenna;
    wire         peak_antenna;
    wire         locked;
    wire         lock_start;
    wire         due_half_start;

    ingress u_ingress (
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_rst_n),
        .clk           (core_clk),
        .rst           (core_rst),
        .test_mode     (test_mode),
        .sample_valid  (sample_valid),
        .sample_ant0   (sample_ant0),
        .sample_ant1   (sample_ant1),
        .gain0         (gain0),
        .gain1         (gain1),
        .search_shift  (search_shift),
        .ring_wr_valid (ring_wr_valid),
        .ring_wr_data  (ring_wr_data),
        .srch_valid    (srch_valid),
        .srch_data     (srch_data),
        .drop_valid    (drop_valid),
        .drop_count    (drop_count)
    );

    corr_array #(
        .LANES (LANES)
    ) u_corr (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .scan_en             (scan_en),
        .srch_valid          (srch_valid),
        .srch_data           (srch_data),
        .locked              (locked),
        .lock_start          (lock_start),
        .due_half_start      (due_half_start),
        .corr_valid          (corr_valid),
        .corr_data           (corr_data),
        .window_in           (window_in),
        .window_out          (window_out),
        .sample_entered      (sample_entered),
        .search_cycles_valid (search_cycles_valid),
        .search_cycles       (search_cycles),
        .search_antenna      (search_antenna),
        .sample_antenna      (sample_antenna),
        .sample_blanked      (sample_blanked),
        .window_antenna      (window_antenna)
    );

    corr_combine #(
        .ALTERNATE (ALTERNATE)
    ) u_combine (
        .clk            (core_clk),
        .rst            (core_rst),
        .corr_valid     (corr_valid),
        .corr_data      (corr_data),
        .window_in      (window_in),
        .window_out     (window_out),
        .window_antenna (window_antenna),
        .threshold      (threshold),
        .metric_valid   (metric_valid),
        .metrics        (metrics),
        .candidates     (candidates)
    );

    peak_tracker #(
        .ALTERNATE (ALTERNATE)
    ) u_peak (
        .clk            (core_clk),
        .rst            (core_rst),
        .search_en      (search_en),
        .peak_window    (peak_window),
        .frame_pos      (frame_pos),
        .sample_entered (sample_entered),
        .sample_antenna (sample_antenna),
        .sample_blanked (sample_blanked),
        .metric_valid   (metric_valid),
        .metrics        (metrics),
        .candidates     (candidates),
        .peak_valid     (peak_valid),
        .peak_nid2      (peak_nid2),
        .peak_metric    (peak_metric),
        .peak_fpos      (peak_fpos),
        .peak_start     (peak_start),
        .peak_antenna   (peak_antenna)
    );

    // Sample ring and FFT
    wire         ring_rd_req;
    wire [23:0]  ring_rd_index;
    wire         ring_rd_grant;
    wire         ring_rd_overrun;
    wire         ring_rd_valid;
    wire [31:0]  ring_rd_data;
    wire         fft_load_valid;
    wire [7:0]   fft_load_index;
    wire [31:0]  fft_load_data;
    wire         fft_start;
    wire         fft_busy;
    wire         fft_done;
    wire         fft_rd_req;
    wire [7:0]   fft_rd_bin;
    wire         fft_rd_valid;
    wire [31:0]  fft_rd_data;

    ring_ctrl u_ring (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .wr_valid   (ring_wr_valid),
        .wr_data    (ring_wr_data),
        .wr_index   (),
        .rd_req     (ring_rd_req),
        .rd_index   (ring_rd_index),
        .rd_grant   (ring_rd_grant),
        .rd_overrun (ring_rd_overrun),
        .rd_valid   (ring_rd_valid),
        .rd_data    (ring_rd_data)
    );

    fft_core u_fft (
        .clk        (core_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .load_valid (fft_load_valid),
        .load_index (fft_load_index),
        .load_data  (fft_load_data),
        .start      (fft_start),
        .busy       (fft_busy),
        .done       (fft_done),
        .rd_req     (fft_rd_req),
        .rd_bin     (fft_rd_bin),
        .rd_valid   (fft_rd_valid),
        .rd_data    (fft_rd_data)
    );

    // SSB engine
    wire         sss_start;
    wire [1:0]   sss_nid2;
    wire         sss_bin_req;
    wire [7:0]   sss_bin_index;
    wire         sss_done;
    wire [9:0]   sss_nid;
    wire [23:0]  sss_metric;
    wire         pbch_detect;
    wire         pbch_equalize;
    wire [1:0]   pbch_symbol;
    wire [9:0]   pbch_nid;
    wire [3:0]   pbch_soft_shift;
    wire         pbch_bin_req;
    wire [7:0]   pbch_bin_index;
    wire         pbch_done;
    wire [2:0]   pbch_issb;
    wire         bin_valid;
    wire [31:0]  bin_data;
    wire         engine_busy;
    wire         engine_held;
    wire         engine_done;
    wire         engine_skipped;
    wire         engine_overrun;
    wire         engine_ignored;
    wire [9:0]   res_nid;
    wire [2:0]   res_issb;
    wire [1:0]   res_nid2;
    wire [19:0]  res_fpos;
    wire [23:0]  res_start;
    wire [23:0]  res_sss_metric;
    wire         res_valid;
    wire         sb_rd_ack;
    wire [31:0]  sb_rd_data;

    ssb_engine u_engine (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .peak_valid      (peak_valid),
        .peak_nid2       (peak_nid2),
        .peak_fpos       (peak_fpos),
        .peak_start      (peak_start),
        .peak_metric     (peak_metric),
        .engine_en       (engine_en),
        .engine_filter   (engine_filter),
        .engine_nid2     (engine_nid2),
        .win_start       (win_start),
        .win_len         (win_len),
        .soft_shift      (soft_shift),
        .release_cmd     (release_cmd),
        .cfg_in_reset    (cfg_in_reset),
        .ring_rd_req     (ring_rd_req),
        .ring_rd_index   (ring_rd_index),
        .ring_rd_grant   (ring_rd_grant),
        .ring_rd_overrun (ring_rd_overrun),
        .ring_rd_valid   (ring_rd_valid),
        .ring_rd_data    (ring_rd_data),
        .fft_load_valid  (fft_load_valid),
        .fft_load_index  (fft_load_index),
        .fft_load_data   (fft_load_data),
        .fft_start       (fft_start),
        .fft_busy        (fft_busy),
        .fft_done        (fft_done),
        .fft_rd_req      (fft_rd_req),
        .fft_rd_bin      (fft_rd_bin),
        .fft_rd_valid    (fft_rd_valid),
        .fft_rd_data     (fft_rd_data),
        .sss_start       (sss_start),
        .sss_nid2        (sss_nid2),
        .sss_bin_req     (sss_bin_req),
        .sss_bin_index   (sss_bin_index),
        .sss_done        (sss_done),
        .sss_nid         (sss_nid),
        .sss_metric      (sss_metric),
        .pbch_detect     (pbch_detect),
        .pbch_equalize   (pbch_equalize),
        .pbch_symbol     (pbch_symbol),
        .pbch_nid        (pbch_nid),
        .pbch_soft_shift (pbch_soft_shift),
        .pbch_bin_req    (pbch_bin_req),
        .pbch_bin_index  (pbch_bin_index),
        .pbch_done       (pbch_done),
        .pbch_issb       (pbch_issb),
        .bin_valid       (bin_valid),
        .bin_data        (bin_data),
        .busy            (engine_busy),
        .held            (engine_held),
        .done            (engine_done),
        .skipped         (engine_skipped),
        .overrun         (engine_overrun),
        .ignored         (engine_ignored),
        .res_nid         (res_nid),
        .res_issb        (res_issb),
        .res_nid2        (res_nid2),
        .res_fpos        (res_fpos),
        .res_start       (res_start),
        .res_sss_metric  (res_sss_metric),
        .res_valid       (res_valid)
    );

    sss_search u_sss (
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .start     (sss_start),
        .nid2      (sss_nid2),
        .bin_req   (sss_bin_req),
        .bin_index (sss_bin_index),
        .bin_valid (bin_valid),
        .bin_data  (bin_data),
        .done      (sss_done),
        .nid       (sss_nid),
        .metric    (sss_metric)
    );

    pbch_unit u_pbch (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .detect_start   (pbch_detect),
        .equalize_start (pbch_equalize),
        .symbol         (pbch_symbol),
        .nid            (pbch_nid),
        .soft_shift     (pbch_soft_shift),
        .command_done   (pbch_done),
        .issb           (pbch_issb),
        .bin_req        (pbch_bin_req),
        .bin_index      (pbch_bin_index),
        .bin_valid      (bin_valid),
        .bin_data       (bin_data),
        .sb_rd_req      (sb_rd_req),
        .sb_rd_addr     (softbit_addr),
        .sb_rd_ack      (sb_rd_ack),
        .sb_rd_data     (sb_rd_data)
    );

    // Frame tracker and TDD switch
    wire [19:0] prev_count;
    wire [19:0] raw_count;
    wire [19:0] next_boundary;
    wire [8:0]  symbol;
    wire        event_enable;
    wire        aligning;
    wire        lock_lost;
    wire [31:0] freq;
    wire [8:0]  last_error;
    wire [3:0]  miss_count;
    wire [15:0] other_peaks;

    frame_tracker u_tracker (
        .clk             (core_clk),
        .rst             (core_rst),
        .cfg_in_reset    (cfg_in_reset),
        .lock_cmd        (lock_cmd),
        .unlock_cmd      (unlock_cmd),
        .freq_wr         (freq_wr),
        .freq_wdata      (freq_wdata),
        .freq_strobe     (freq_strobe),
        .frame_offset    (frame_offset),
        .expected_pos    (expected_pos),
        .lock_nid2       (lock_nid2),
        .period_code     (period_code),
        .burst_phase     (burst_phase),
        .half_frame_load (half_frame_load),
        .kp_shift        (kp_shift),
        .ki_shift        (ki_shift),
        .miss_limit      (miss_limit),
        .peak_valid      (peak_valid),
        .peak_nid2       (peak_nid2),
        .peak_fpos       (peak_fpos),
        .frame_pos       (frame_pos),
        .prev_count      (prev_count),
        .raw_count       (raw_count),
        .symbol          (symbol),
        .next_boundary   (next_boundary),
        .event_enable    (event_enable),
        .locked          (locked),
        .lock_start      (lock_start),
        .due_half_start  (due_half_start),
        .aligning        (aligning),
        .lock_lost       (lock_lost),
        .freq            (freq),
        .last_error      (last_error),
        .miss_count      (miss_count),
        .other_peaks     (other_peaks)
    );

    tdd_switch u_tdd (
        .clk           (core_clk),
        .rst           (core_rst),
        .pattern       (pattern),
        .truth         (truth),
        .leads         (leads),
        .safe_state    (safe_state),
        .event_enable  (event_enable),
        .raw_count     (raw_count),
        .next_boundary (next_boundary),
        .symbol        (symbol),
        .fe_ctrl       (fe_ctrl)
    );

    // Core status toward the register file
    wire        core_in_reset;
    wire [1:0]  last_peak_nid2;
    wire [19:0] last_peak_fpos;
    wire [26:0] last_peak_metric;
    wire        last_peak_antenna;
    wire [15:0] peak_count;
    wire [15:0] ignored_count;
    wire [15:0] skip_count;
    wire [15:0] drop_samples;
    wire [15:0] ring_overruns;
    wire [7:0]  search_cycles_max;
    wire        softbit_done;
    wire [31:0] softbit_data;
    wire [5:0]  core_events;

    core_status #(
        .ALTERNATE (ALTERNATE)
    ) u_status (
        .clk                 (core_clk),
        .rst                 (core_rst),
        .peak_valid          (peak_valid),
        .peak_nid2           (peak_nid2),
        .peak_metric         (peak_metric),
        .peak_fpos           (peak_fpos),
        .peak_antenna        (peak_antenna),
        .engine_done         (engine_done),
        .engine_skipped      (engine_skipped),
        .engine_ignored      (engine_ignored),
        .engine_overrun      (engine_overrun),
        .lock_lost           (lock_lost),
        .drop_valid          (drop_valid),
        .drop_count          (drop_count),
        .search_cycles_valid (search_cycles_valid),
        .search_cycles       (search_cycles),
        .drop_clear          (drop_clear),
        .cycles_clear        (cycles_clear),
        .softbit_req         (sb_rd_req),
        .softbit_ack         (sb_rd_ack),
        .softbit_rdata       (sb_rd_data),
        .core_in_reset       (core_in_reset),
        .last_peak_nid2      (last_peak_nid2),
        .last_peak_fpos      (last_peak_fpos),
        .last_peak_metric    (last_peak_metric),
        .last_peak_antenna   (last_peak_antenna),
        .peak_count          (peak_count),
        .ignored_count       (ignored_count),
        .skip_count          (skip_count),
        .drop_samples        (drop_samples),
        .ring_overruns       (ring_overruns),
        .search_cycles_max   (search_cycles_max),
        .softbit_done        (softbit_done),
        .softbit_data        (softbit_data),
        .events_held         (core_events)
    );

    // Register file on cfg_clk
    axi_regs u_regs (
        .clk               (cfg_clk),
        .cfg_rst           (cfg_rst),
        .scan_en           (scan_en),
        .s_axi_awaddr      (s_axi_awaddr),
        .s_axi_awvalid     (s_axi_awvalid),
        .s_axi_awready     (s_axi_awready),
        .s_axi_wdata       (s_axi_wdata),
        .s_axi_wstrb       (s_axi_wstrb),
        .s_axi_wvalid      (s_axi_wvalid),
        .s_axi_wready      (s_axi_wready),
        .s_axi_bresp       (s_axi_bresp),
        .s_axi_bvalid      (s_axi_bvalid),
        .s_axi_bready      (s_axi_bready),
        .s_axi_araddr      (s_axi_araddr),
        .s_axi_arvalid     (s_axi_arvalid),
        .s_axi_arready     (s_axi_arready),
        .s_axi_rdata       (s_axi_rdata),
        .s_axi_rresp       (s_axi_rresp),
        .s_axi_rvalid      (s_axi_rvalid),
        .s_axi_rready      (s_axi_rready),
        .irq               (irq),
        .core_in_reset     (core_in_reset),
        .locked            (locked),
        .aligning          (aligning),
        .search_antenna    (search_antenna),
        .engine_busy       (engine_busy),
        .softbits_held     (engine_held),
        .core_events       (core_events),
        .peak_nid2         (last_peak_nid2),
        .peak_fpos         (last_peak_fpos),
        .peak_metric       (last_peak_metric),
        .peak_antenna      (last_peak_antenna),
        .peak_count        (peak_count),
        .ignored_count     (ignored_count),
        .nco_freq          (freq),
        .last_error        (last_error),
        .miss_count        (miss_count),
        .other_peaks       (other_peaks),
        .res_nid           (res_nid),
        .res_issb          (res_issb),
        .res_nid2          (res_nid2),
        .res_valid         (res_valid),
        .res_fpos          (res_fpos),
        .res_start         (res_start),
        .res_sss_metric    (res_sss_metric),
        .frame_pos         (frame_pos),
        .symbol            (symbol),
        .drop_samples      (drop_samples),
        .ring_overruns     (ring_overruns),
        .search_cycles_max (search_cycles_max),
        .skip_count        (skip_count),
        .softbit_done      (softbit_done),
        .softbit_data      (softbit_data),
        .search_en         (search_en),
        .engine_en         (engine_en),
        .engine_filter     (engine_filter),
        .gain0             (gain0),
        .gain1             (gain1),
        .search_shift      (search_shift),
        .peak_window       (peak_window),
        .threshold         (threshold),
        .frame_offset      (frame_offset),
        .expected_pos      (expected_pos),
        .lock_nid2         (lock_nid2),
        .period_code       (period_code),
        .burst_phase       (burst_phase),
        .half_frame_load   (half_frame_load),
        .kp_shift          (kp_shift),
        .ki_shift          (ki_shift),
        .miss_limit        (miss_limit),
        .freq_wdata        (freq_wdata),
        .freq_strobe       (freq_strobe),
        .safe_state        (safe_state),
        .leads             (leads),
        .truth             (truth),
        .engine_nid2       (engine_nid2),
        .soft_shift        (soft_shift),
        .win_start         (win_start),
        .win_len           (win_len),
        .pattern           (pattern),
        .command           (command),
        .softbit_addr      (softbit_addr),
        .cfg_in_reset      (cfg_in_reset)
    );

endmodule
