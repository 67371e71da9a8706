// Testbench of cerise_sync with probes on its internal signals
`timescale 1ns/1fs

module internal_tb;

    // register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam logic [11:0] IRQ_ENABLE = 12'h010;
    localparam logic [11:0] GAIN = 12'h014;
    localparam logic [11:0] SEARCH_CFG = 12'h018;
    localparam logic [11:0] THRESHOLD = 12'h01C;
    localparam logic [11:0] PEAK_POS = 12'h020;
    localparam logic [11:0] PEAK_METRIC = 12'h024;
    localparam logic [11:0] FRAME_OFFSET = 12'h02C;
    localparam logic [11:0] EXPECTED_POS = 12'h030;
    localparam logic [11:0] LOCK_CFG = 12'h034;
    localparam logic [11:0] LOOP_CFG = 12'h038;
    localparam logic [11:0] NCO_FREQ = 12'h03C;
    localparam logic [11:0] TRACK_STATUS = 12'h040;
    localparam logic [11:0] ENGINE_CFG = 12'h06C;
    localparam logic [11:0] ENGINE_WIN_LEN = 12'h074;
    localparam logic [11:0] SSB_ID = 12'h078;
    localparam logic [11:0] SSB_START = 12'h080;
    localparam logic [11:0] SSS_METRIC = 12'h084;
    localparam logic [11:0] FRAME_POS = 12'h088;
    localparam logic [11:0] DROP_COUNT = 12'h08C;
    localparam logic [11:0] SEARCH_CYCLES = 12'h090;
    localparam logic [11:0] SKIP_COUNT = 12'h094;
    localparam logic [11:0] SOFTBIT = 12'h800;

    localparam logic [31:0] SEARCH_EN = 32'h001;
    localparam logic [31:0] ENGINE_EN = 32'h002;
    localparam logic [31:0] ENGINE_FILTER = 32'h004;
    localparam logic [31:0] LOCK = 32'h100;
    localparam logic [31:0] UNLOCK = 32'h200;
    localparam logic [31:0] SOFTBIT_RELEASE = 32'h400;

    localparam int LOCKED = 0;
    localparam int ENGINE_BUSY = 1;
    localparam int SOFTBITS_HELD = 2;
    localparam logic [31:0] IRQ_PEAK = 32'h01;
    localparam logic [31:0] IRQ_SSB_DONE = 32'h02;
    localparam logic [31:0] IRQ_SSB_SKIPPED = 32'h04;
    localparam logic [31:0] IRQ_LOCK_LOST = 32'h08;
    localparam logic [31:0] IRQ_SSB_OVERRUN = 32'h20;

    localparam int FRAME = 768000;
    localparam int RING_INDICES = 1 << 24;
    localparam int SOFT_WORDS = 216;
    localparam int PROBES = 5;

    // engine states, as the probe reports them
    localparam logic [2:0] WEIGHTS = 3'd1;
    localparam logic [2:0] LOAD = 3'd2;

    // clocks and resets
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;
    real    core_period_ns = 13.0208;

    wire        sample_valid;
    wire [23:0] sample_ant0;
    wire [23:0] sample_ant1;
    wire [11:0] s_axi_awaddr;
    wire        s_axi_awvalid;
    wire        s_axi_awready;
    wire [31:0] s_axi_wdata;
    wire [3:0]  s_axi_wstrb;
    wire        s_axi_wvalid;
    wire        s_axi_wready;
    wire [1:0]  s_axi_bresp;
    wire        s_axi_bvalid;
    wire        s_axi_bready;
    wire [11:0] s_axi_araddr;
    wire        s_axi_arvalid;
    wire        s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0]  s_axi_rresp;
    wire        s_axi_rvalid;
    wire        s_axi_rready;
    wire        irq;
    wire [7:0]  fe_ctrl;
    wire [15:0] scan_out;

    // cfg_clk is core_clk divided by two, rising edges in the same time step
    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            core_edge++;
            core_clk = 1'b1;
            cfg_clk = !core_edge[0];
            #(core_period_ns / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #(3.7);
        forever begin
            #(32.5521 / 2.0);
            rx_clk = !rx_clk;
        end
    end

    cerise_sync dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_rst_n),
        .sample_valid  (sample_valid),
        .sample_ant0   (sample_ant0),
        .sample_ant1   (sample_ant1),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .fe_ctrl       (fe_ctrl),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    axi_lite_master axi (
        .core_clk  (core_clk),
        .cfg_clk   (cfg_clk),
        .core_edge (core_edge),
        .abort     (1'b0),
        .awaddr    (s_axi_awaddr),
        .awvalid   (s_axi_awvalid),
        .awready   (s_axi_awready),
        .wdata     (s_axi_wdata),
        .wstrb     (s_axi_wstrb),
        .wvalid    (s_axi_wvalid),
        .wready    (s_axi_wready),
        .bresp     (s_axi_bresp),
        .bvalid    (s_axi_bvalid),
        .bready    (s_axi_bready),
        .araddr    (s_axi_araddr),
        .arvalid   (s_axi_arvalid),
        .arready   (s_axi_arready),
        .rdata     (s_axi_rdata),
        .rresp     (s_axi_rresp),
        .rvalid    (s_axi_rvalid),
        .rready    (s_axi_rready)
    );

    sample_source source (
        .rx_clk       (rx_clk),
        .core_edge    (core_edge),
        .sample_valid (sample_valid),
        .sample_ant0  (sample_ant0),
        .sample_ant1  (sample_ant1)
    );

    // checks and verdict
    int    errors = 0;
    int    checks = 0;
    string test = "wrap";
    bit    probed = 0;

    task automatic check(input string name, input bit pass, input string detail);
        checks++;
        if (pass) begin
            $display("CHECK %s: pass, %s", name, detail);
        end else begin
            errors++;
            $display("CHECK %s: FAIL, %s", name, detail);
        end
    endtask

    task automatic finish_run();
        $display("RUN %s: %0d checks, %0d failed, %0d core cycles", test, checks, errors, core_edge);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("%0d of %0d checks failed", errors, checks);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    real watchdog_ms = 12.0;

    initial begin
        #1;
        #(watchdog_ms * 1.0e6);
        check("watchdog", 0, $sformatf("run %s still going after %0.1f ms", test, watchdog_ms));
        finish_run();
    end

    // An assertion passes in a run when its case came up and it never failed.
    task automatic check_assertion(input string name, input int at_least = 1);
        int met;
        int failed;
        met = internal_probes::met.exists(name) ? internal_probes::met[name] : 0;
        failed = internal_probes::failed.exists(name) ? internal_probes::failed[name] : 0;
        check({"assert_", name}, met >= at_least && failed == 0, $sformatf("met %0d times, failed %0d", met, failed));
    endtask

    // register access
    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        axi.write_address = address;
        axi.write_data = data;
        axi.write_strobe = 4'hF;
        axi.write_expect_okay = 1;
        axi.write_request = 1;
        wait (!axi.write_request);
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        axi.read_address = address;
        axi.read_expect_okay = 1;
        axi.read_accepted = 0;
        axi.read_request = 1;
        wait (!axi.read_request);
        data = axi.read_data;
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic wait_irq(input int limit_cycles, output bit seen);
        longint limit;
        limit = core_edge + limit_cycles;
        seen = 0;
        while (core_edge < limit) begin
            @(negedge core_clk);
            if (irq === 1'b1) begin
                seen = 1;
                return;
            end
        end
    endtask

    // resets; a ring start is deposited as the core reset ends
    task automatic core_reset(input logic [23:0] ring_start);
        core_rst_n = 1'b0;
        wait_cycles(8);
        internal_probes::ring_start = ring_start;
        internal_probes::ring_deposit = probed && ring_start != 0;
        core_rst_n = 1'b1;
        wait_cycles(40);
        check("ring_start_deposited", !internal_probes::ring_deposit,
              probed ? $sformatf("write index %06h after the core reset", ring_start) : "write index 0");
    endtask

    task automatic power_on_reset();
        logic [31:0] data;
        wait_cycles(12);
        cfg_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        wait_cycles(12);
        internal_probes::armed = 1;
        read_register(ID, data);
        check("identity", data === 32'h43530100, $sformatf("ID %08h", data));
    endtask

    // search settings and the last confirmed peak
    int gain0 = 16;
    int gain1 = 16;
    int search_shift = 6;
    int peak_window = 64;
    int threshold = 32'h400;
    int soft_shift = 10;

    task automatic write_search_settings();
        write_register(GAIN, (gain1 << 8) | gain0);
        write_register(SEARCH_CFG, (peak_window << 8) | search_shift);
        write_register(THRESHOLD, threshold);
        write_register(ENGINE_CFG, soft_shift << 16);
    endtask

    int peak_position;
    int peak_nid2;
    int peak_metric;

    task automatic wait_peak(input int limit_cycles, output bit seen);
        logic [31:0] data;
        write_register(IRQ_ENABLE, IRQ_PEAK);
        wait_irq(limit_cycles, seen);
        write_register(IRQ_ENABLE, 0);
        if (!seen) begin
            return;
        end
        read_register(PEAK_POS, data);
        peak_position = int'(data[19:0]);
        peak_nid2 = int'(data[21:20]);
        read_register(PEAK_METRIC, data);
        peak_metric = int'(data[26:0]);
        write_register(IRQ_STATUS, IRQ_PEAK);
    endtask

    task automatic wait_peak_of(input int nid2, input int limit_cycles, output bit seen);
        longint limit;
        limit = core_edge + limit_cycles;
        do begin
            wait_peak(int'(limit - core_edge), seen);
        end while (seen && peak_nid2 != nid2 && core_edge < limit);
        seen = seen && peak_nid2 == nid2;
    endtask

    task automatic wait_ssb_done(input int limit_cycles, output bit done);
        logic [31:0] data;
        longint      limit;
        limit = core_edge + limit_cycles;
        done = 0;
        while (core_edge < limit) begin
            read_register(IRQ_STATUS, data);
            if (data & IRQ_SSB_DONE) begin
                done = 1;
                write_register(IRQ_STATUS, IRQ_SSB_DONE);
                return;
            end
            wait_cycles(200);
        end
    endtask

    // model cases, as in the main testbench
    localparam int PSS0 = 0;
    localparam int PSS1 = 1;
    localparam int PSS2 = 2;
    localparam int CASE_STREAM = 3;

    int          case_length;
    int          case_p0;
    int          case_nid2;
    int          case_metric;
    int          case_nid;
    int          case_issb;
    int          case_sss_metric;
    logic [31:0] expected_words [SOFT_WORDS];

    task automatic load_case(input string name);
        int          file;
        string       key;
        string       line;
        int          value;
        int          words;
        logic [31:0] word;

        source.load(CASE_STREAM, {"tests/cases/", name, "/stream.hex"}, case_length);
        file = $fopen({"tests/cases/", name, "/expected.txt"}, "r");
        while (file != 0 && !$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%s %d", key, value) == 2) begin
                case (key)
                    "p0":           case_p0 = value;
                    "nid2":         case_nid2 = value;
                    "metric":       case_metric = value;
                    "nid":          case_nid = value;
                    "issb":         case_issb = value;
                    "sss_metric":   case_sss_metric = value;
                    "gain0":        gain0 = value;
                    "gain1":        gain1 = value;
                    "search_shift": search_shift = value;
                    "peak_window":  peak_window = value;
                    "threshold":    threshold = value;
                    "soft_shift":   soft_shift = value;
                    default: ;
                endcase
            end
        end
        if (file != 0) begin
            $fclose(file);
        end
        words = 0;
        file = $fopen({"tests/cases/", name, "/softbits.hex"}, "r");
        while (file != 0 && !$feof(file) && words < SOFT_WORDS) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%h", word) == 1) begin
                expected_words[words] = word;
                words++;
            end
        end
        if (file != 0) begin
            $fclose(file);
        end
        check({"case_", name}, case_length > 0 && words == SOFT_WORDS,
              $sformatf("%0d samples, P0 %0d, N_ID %0d, %0d soft-bit words", case_length, case_p0, case_nid, words));
    endtask

    // The engine's results for the case whose P0 sits at the given ring index
    task automatic check_case_results(input string name, input logic [23:0] ring_p0);
        logic [31:0] data;
        logic [31:0] word;
        int          response;
        int          wrong;
        int          first;

        read_register(SSB_ID, data);
        check({name, "_ssb_id"}, data[31] && data[9:0] == 10'(case_nid) && data[12:10] == 3'(case_issb)
              && data[21:20] == 2'(case_nid2),
              $sformatf("SSB_ID %08h, expected N_ID %0d i_SSB %0d", data, case_nid, case_issb));
        read_register(SSS_METRIC, data);
        check({name, "_sss_metric"}, data[23:0] == 24'(case_sss_metric),
              $sformatf("SSS_METRIC %0d, expected %0d", data[23:0], case_sss_metric));
        read_register(SSB_START, data);
        check({name, "_ssb_start"}, data[23:0] == ring_p0, $sformatf("SSB_START %06h, expected %06h", data[23:0], ring_p0));
        wrong = 0;
        first = -1;
        for (int w = 0; w < SOFT_WORDS; w++) begin
            axi.read(SOFTBIT + 12'(4 * w), word, response);
            if (word !== expected_words[w] || response != 0) begin
                wrong++;
                first = (first < 0) ? w : first;
            end
        end
        check({name, "_soft_bits"}, wrong == 0, $sformatf("%0d of 216 words differ, first %0d", wrong, first));
    endtask

    task automatic check_no_overrun(input string name);
        logic [31:0] data;
        logic [31:0] status;
        read_register(DROP_COUNT, data);
        read_register(IRQ_STATUS, status);
        check({name, "_no_overrun"}, data == 0 && (status & IRQ_SSB_OVERRUN) == 0,
              $sformatf("DROP_COUNT %08h, IRQ_STATUS %08h", data, status));
    endtask

    // wrap: the ring index wraps under a running engine
    //
    // The 24-bit ring index wraps after 2.2 s of samples, so the second part
    // deposits a start 3,000 samples short of 2^24 as the core reset ends.
    // The first part needs no deposit: a PSS cut by the end of a core reset
    // has its P0 just below 2^24, while the write index starts from 0.
    localparam logic [23:0] WRAP_START = 24'hFFF448;

    task automatic run_wrap();
        logic [31:0] data;
        logic [23:0] ring_p0;
        longint      pss_start;
        longint      release_sample;
        int          distance;
        bit          seen;
        bit          done;

        power_on_reset();
        write_search_settings();
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.set_noise(6, 1);
        source.running = 1;

        // Every ring word is written once first, so that the indices below
        // 2^24 read back noise and not memory that was never written.
        source.wait_samples(2100);
        core_rst_n = 1'b0;
        pss_start = source.samples + 100;
        source.place(PSS2, pss_start, 16);

        // release 100 samples into the PSS's useful part
        source.wait_samples(pss_start + 118);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_sample = source.samples;
        wait_peak(60000, seen);
        check("wrap_cut_peak", seen && peak_nid2 == 2, $sformatf("peak N_ID2 %0d, metric %0d", peak_nid2, peak_metric));
        wait_ssb_done(60000, done);
        read_register(SSB_START, data);

        // the reset synchronizer on the rx side may drop up to four samples
        distance = int'(data[23:0]) - int'(RING_INDICES + pss_start + 18 - release_sample);
        check("wrap_cut_ssb_start", done && data[23:0] >= 24'hFFF800 && distance >= -6 && distance <= 2,
              $sformatf("SSB_DONE %0d, SSB_START %06h, %0d from the release at sample %0d", done, data[23:0], distance,
                        release_sample));
        check_no_overrun("wrap_cut");
        if (probed) begin
            check("wrap_cut_read_before_zero", internal_probes::ring_read_across_wrap > 0,
                  $sformatf("%0d reads of indices below 2^24 with the write index past 0",
                            internal_probes::ring_read_across_wrap));
        end
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);

        // the ring restarts close to the wrap, with no samples in flight
        source.silent = 1;
        wait_cycles(200);
        core_reset(WRAP_START);
        source.set_noise(0, 1);
        load_case("ssb_single");
        write_search_settings();
        write_register(CTRL, SEARCH_EN | ENGINE_EN);

        // P0 500 below the wrap, so that symbol 2 starts after it while the
        // write index is still below, and symbol 1 spans it
        ring_p0 = probed ? 24'(RING_INDICES - 500) : 24'(3000 - 500);
        source.place(CASE_STREAM, source.samples + 1480, 16);
        source.silent = 0;
        wait_peak(80000, seen);
        check("wrap_peak", seen && peak_nid2 == case_nid2 && peak_metric == case_metric,
              $sformatf("N_ID2 %0d metric %0d, expected %0d and %0d", peak_nid2, peak_metric, case_nid2, case_metric));
        wait_ssb_done(60000, done);
        check("wrap_ssb_done", done, "SSB_DONE within 60,000 cycles of the peak");
        check_case_results("wrap", ring_p0);
        check_no_overrun("wrap");
        if (probed) begin
            check("wrap_classes", internal_probes::ring_read_across_wrap > 0 && internal_probes::ring_wait_across_wrap > 0
                  && internal_probes::ring_overwritten == 0,
                  $sformatf("%0d reads and %0d waits across the wrap, %0d requests overwritten",
                            internal_probes::ring_read_across_wrap, internal_probes::ring_wait_across_wrap,
                            internal_probes::ring_overwritten));
            check_assertion("ring_classes");
        end
    endtask

    // overrun: the write index jumps ahead while the engine reads
    //
    // Each jump of 2,400 leaves the samples being read more than 2,048
    // behind the write index. The first comes during the weights, with a
    // read still in flight, and crosses the wrap. The second comes during
    // symbol 1 and meets a DROP_COUNT clear in the cycle of its overrun.
    localparam int JUMP = 2400;

    longint first_sample;
    logic [23:0] ring_base;

    task automatic overrun_episode(input string name, input longint offset, input logic [2:0] state,
                                   input logic [1:0] symbol, input bit clear_with_overrun);
        logic [31:0] data;
        bit          seen;
        bit          done;

        source.place(CASE_STREAM, first_sample + offset, 16);
        wait_peak(80000, seen);
        check({name, "_peak"}, seen && peak_metric == case_metric, $sformatf("metric %0d", peak_metric));
        if (!probed) begin
            wait_ssb_done(60000, done);
            check({name, "_done"}, done, "SSB_DONE with no probe to move the write index");
            check_case_results(name, ring_base + 24'(offset + case_p0));
            write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
            return;
        end
        write_register(IRQ_ENABLE, IRQ_SSB_OVERRUN);
        while (!(internal_probes::engine_state == state && internal_probes::engine_symbol == symbol)) begin
            @(negedge core_clk);
        end
        internal_probes::ring_jump_by = JUMP;
        internal_probes::ring_jump = 1;
        internal_probes::overrun_clear_at_update = clear_with_overrun;
        wait_irq(20000, seen);
        read_register(IRQ_STATUS, data);
        check({name, "_irq"}, seen && (data & IRQ_SSB_OVERRUN) && !(data & IRQ_SSB_DONE),
              $sformatf("IRQ_STATUS %08h, irq %b", data, irq));
        read_register(STATUS, data);
        check({name, "_engine_idle"}, !data[ENGINE_BUSY] && !data[SOFTBITS_HELD], $sformatf("STATUS %08h", data));
        read_register(SSB_ID, data);
        check({name, "_no_results"}, !data[31], $sformatf("SSB_ID %08h", data));
        // one overrun each time, the second after the clear in its cycle
        read_register(DROP_COUNT, data);
        check({name, "_counted"}, data == 32'h0001_0000, $sformatf("DROP_COUNT %08h", data));
        write_register(IRQ_STATUS, IRQ_SSB_OVERRUN);
        write_register(IRQ_ENABLE, 0);
        ring_base += JUMP;
    endtask

    task automatic run_overrun();
        bit seen;
        bit done;

        power_on_reset();
        source.set_noise(0, 1);
        load_case("ssb_single");
        write_search_settings();
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.silent = 1;
        source.running = 1;
        core_reset(WRAP_START);
        ring_base = probed ? WRAP_START : 24'd0;
        first_sample = source.samples;
        source.silent = 0;

        // P0 600 below the wrap, then two more streams after it
        overrun_episode("overrun_weights", 1380, WEIGHTS, 2'd2, 0);
        overrun_episode("overrun_symbol_1", 5600, LOAD, 2'd1, 1);
        if (probed) begin
            check("overrun_across_wrap", internal_probes::ring_overwritten_across_wrap > 0,
                  $sformatf("%0d requests found overwritten, %0d of them across the wrap",
                            internal_probes::ring_overwritten, internal_probes::ring_overwritten_across_wrap));
            check_assertion("overrun_abort", 4);
            check_assertion("overrun_clear_meets_update");
        end

        // the next SSB decodes as usual
        source.place(CASE_STREAM, first_sample + 9800, 16);
        wait_peak(80000, seen);
        wait_ssb_done(60000, done);
        check("overrun_recovered", seen && done, "a peak and SSB_DONE on the next SSB");
        check_case_results("overrun_next", ring_base + 24'(9800 + case_p0));
        if (probed) begin
            check_assertion("ring_classes");
        end
    endtask

    // collisions: release against a peak, interrupt clears, counter clears
    task automatic run_collisions();
        logic [31:0] data;
        logic [31:0] skips;
        int          stream_start;
        bit          seen;
        bit          done;

        power_on_reset();
        source.set_noise(6, 1);
        write_search_settings();
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.running = 1;

        // A first run holds the soft bits, then the peak of a PSS of N_ID2 1
        // meets SOFTBIT_RELEASE in its own core cycle. The filter keeps the
        // engine from the PSS's weaker match with sequence 0 just before it.
        stream_start = 1000;
        source.place(PSS2, stream_start, 16);
        wait_ssb_done(80000, done);
        check("release_first_run", done, "SSB_DONE of the first PSS");
        write_register(ENGINE_CFG, (soft_shift << 16) | 1);
        write_register(ENGINE_WIN_LEN, FRAME);
        write_register(CTRL, SEARCH_EN | ENGINE_EN | ENGINE_FILTER);
        internal_probes::release_at_peak = probed;
        stream_start = ((int'(source.samples) + 500) / 2) * 2;
        source.place(PSS1, stream_start, 16);
        wait_peak_of(1, 40000, seen);
        wait_cycles(20);
        read_register(SKIP_COUNT, skips);
        read_register(IRQ_STATUS, data);
        if (probed) begin
            check("release_peak_started", seen && skips == 0 && !(data & IRQ_SSB_SKIPPED),
                  $sformatf("SKIP_COUNT %0d, IRQ_STATUS %08h", skips, data));
            wait_ssb_done(60000, done);
            read_register(SSB_START, data);
            check("release_peak_results", done && data[23:0] == 24'(stream_start + 18),
                  $sformatf("SSB_START %0d for a P0 at %0d", data[23:0], stream_start + 18));
            read_register(SSB_ID, data);
            check("release_peak_nid2", data[21:20] == 2'd1, $sformatf("SSB_ID %08h", data));
            check_assertion("release_meets_peak");
        end else begin
            check("held_peak_skipped", seen && skips == 1 && (data & IRQ_SSB_SKIPPED),
                  $sformatf("SKIP_COUNT %0d, IRQ_STATUS %08h", skips, data));
        end
        write_register(CTRL, SEARCH_EN | SOFTBIT_RELEASE);

        // each interrupt bit cleared on the cfg edge of a new event
        write_register(IRQ_STATUS, 32'h3F);
        for (int b = 0; b < 6; b++) begin
            internal_probes::event_at_clear = probed ? b : -1;
            write_register(IRQ_STATUS, 32'(1 << b));
            read_register(IRQ_STATUS, data);
            check($sformatf("irq_clear_meets_event_%0d", b), data[b] == probed,
                  $sformatf("IRQ_STATUS %08h after clearing bit %0d", data, b));
            write_register(IRQ_STATUS, 32'(1 << b));
            read_register(IRQ_STATUS, data);
            check($sformatf("irq_clear_alone_%0d", b), data[b] == 0, $sformatf("IRQ_STATUS %08h", data));
        end

        // SEARCH_CYCLES cleared on the cycle of a sample's update
        internal_probes::cycles_clear_at_update = probed;
        wait_cycles(100);
        read_register(SEARCH_CYCLES, data);
        check("cycles_after_clear", data > 0 && data <= 19, $sformatf("SEARCH_CYCLES %0d", data));

        // DROP_COUNT cleared on the cycle of a word that carries drops
        internal_probes::drop_clear_at_update = probed;
        source.burst = 80;
        source.wait_samples(source.samples + 200);
        read_register(DROP_COUNT, data);
        check("drops_after_clear", data[15:0] > 0 && data[15:0] < 80, $sformatf("DROP_COUNT %08h", data));
        if (probed) begin
            check_assertion("irq_clear_meets_event", 6);
            check_assertion("cycles_clear_meets_update");
            check_assertion("drop_clear_meets_update");
        end
    endtask

    // loop: loop gains above 20, N_ID2 3, MISS_LIMIT 0, period codes 6 and 7,
    // and LOCK or NCO_FREQ in the cycle of a steering update or a loss of lock
    localparam int EXPECTED = 100000;
    localparam int PEAK_DELAY = 18;

    // Lock so that a PSS placed ahead in the stream peaks at EXPECTED plus
    // the given error. The count runs at one a cycle before the lock, and
    // the lock shifts every later position by the offset.
    task automatic lock_for_pss(input int stream_start, input int error, input logic [31:0] lock_cfg);
        longint edge_index;
        longint arrival;
        int     count;
        int     position;
        logic [31:0] data;

        read_register(FRAME_POS, data);
        edge_index = axi.ar_edge;
        count = int'(data[19:0]);
        arrival = core_edge + 10 * (longint'(stream_start) + 275 - source.samples) + 5;
        position = int'((longint'(count) + arrival + PEAK_DELAY - edge_index) % FRAME);
        write_register(FRAME_OFFSET, ((EXPECTED + error - position) % FRAME + FRAME) % FRAME);
        write_register(EXPECTED_POS, EXPECTED);
        write_register(LOCK_CFG, lock_cfg);
        write_register(CTRL, SEARCH_EN | LOCK);
    endtask

    task automatic steer_episode(input string name, input int error, input logic [31:0] lock_cfg, output int measured,
                                 output logic [31:0] word);
        logic [31:0] data;
        int          stream_start;
        bit          seen;

        stream_start = int'(source.samples) + 1000;
        source.place(PSS2, stream_start, 16);
        lock_for_pss(stream_start, error, lock_cfg);
        wait_peak(30000, seen);
        wait_cycles(40);
        read_register(TRACK_STATUS, data);
        measured = int'($signed(data[8:0]));
        read_register(NCO_FREQ, word);
        check({name, "_peak"}, seen && peak_position >= EXPECTED + error - 50 && peak_position <= EXPECTED + error + 50,
              $sformatf("peak at %0d, aimed at %0d; error %0d, word %08h", peak_position, EXPECTED + error, measured, word));
    endtask

    task automatic run_loop();
        logic [31:0] data;
        logic [31:0] word;
        logic [31:0] other_before;
        int          measured;
        int          first_error;
        int          landing;
        longint      wait_until;

        power_on_reset();
        source.set_noise(6, 1);
        write_search_settings();
        write_register(CTRL, SEARCH_EN);
        source.running = 1;
        wait_cycles(2000);

        // KI_SHIFT and KP_SHIFT 31 act as 20, MISS_LIMIT 0 as 1. A negative
        // error leaves a correction of one count for any KP_SHIFT from 8 up.
        write_register(LOOP_CFG, 32'h0000_1F1F);
        steer_episode("loop_gain_clamp", -40, 2, first_error, word);
        check("loop_ki_clamp", first_error < 0 && first_error >= -180 && word == 32'(-(first_error <<< 20)),
              $sformatf("NCO_FREQ %08h after error %0d, %08h with KI_SHIFT 20", word, first_error,
                        32'(-(first_error <<< 20))));
        read_register(STATUS, data);
        check("loop_steered_locked", data[LOCKED], $sformatf("STATUS %08h", data));

        // LOCK on the cycle of the next steering update
        write_register(CTRL, SEARCH_EN | UNLOCK);
        write_register(NCO_FREQ, 0);
        write_register(LOOP_CFG, 32'h0100_0A00);
        internal_probes::lock_at_steer = probed;
        steer_episode("loop_lock_steer", -30, 2, measured, word);
        if (probed) begin
            check("loop_lock_steer_discarded", word == 0 && measured == first_error,
                  $sformatf("NCO_FREQ %08h, last error %0d as before", word, measured));
            check_assertion("lock_meets_steer");
        end else begin
            check("loop_steer_applied", word == 32'(-(measured <<< 10)), $sformatf("NCO_FREQ %08h", word));
        end

        // NCO_FREQ write on the cycle of the next steering update
        write_register(CTRL, SEARCH_EN | UNLOCK);
        write_register(NCO_FREQ, 32'h0001_2345);
        internal_probes::freq_at_steer = probed;
        steer_episode("loop_freq_steer", -30, 2, measured, word);
        if (probed) begin
            check("loop_freq_steer_kept", word == 32'h0001_2345 && measured != 0,
                  $sformatf("NCO_FREQ %08h, error %0d", word, measured));
            check_assertion("freq_write_meets_steer");
        end else begin
            check("loop_steer_applied", word == 32'h0001_2345 - 32'(measured <<< 10), $sformatf("NCO_FREQ %08h", word));
        end

        // N_ID2 3 matches no peak, which is counted among the others, and a
        // LOCK on the cycle of the miss that would drop the lock
        write_register(CTRL, SEARCH_EN | UNLOCK);
        write_register(NCO_FREQ, 0);
        write_register(LOOP_CFG, 32'h0000_0A00);
        read_register(TRACK_STATUS, other_before);
        internal_probes::lock_at_drop = probed;
        steer_episode("loop_no_match", 0, (7 << 4) | (3 << 8) | (3 << 16) | 3, measured, word);
        read_register(TRACK_STATUS, data);
        check("loop_no_match", word == 0 && data[31:16] == other_before[31:16] + 1 && data[8:0] == other_before[8:0],
              $sformatf("NCO_FREQ %08h, TRACK_STATUS %08h, %08h before", word, data, other_before));
        wait_until = core_edge + 16384 + 400;
        while (core_edge < wait_until) begin
            @(negedge core_clk);
        end
        read_register(STATUS, data);
        if (probed) begin
            check("loop_lock_meets_loss", data[LOCKED], $sformatf("STATUS %08h after the miss", data));
            check_assertion("lock_meets_loss");
        end else begin
            check("loop_miss_limit_0", !data[LOCKED], $sformatf("STATUS %08h after one miss", data));
        end

        // period code 6 with the burst phase one off: no miss, lock held
        write_register(CTRL, SEARCH_EN | UNLOCK);
        write_register(IRQ_STATUS, 32'h3F);
        period_episode((6 << 4) | (4 << 8) | (3 << 16) | 2, landing);
        read_register(STATUS, data);
        read_register(TRACK_STATUS, word);
        check("loop_period_6_not_due", landing_ok(landing) && data[LOCKED] && word[15:12] == 0,
              $sformatf("STATUS %08h, miss count %0d, landing %0d", data, word[15:12], landing));

        // period code 7 in phase, MISS_LIMIT 0: one miss drops the lock
        write_register(CTRL, SEARCH_EN | UNLOCK);
        period_episode((7 << 4) | (3 << 8) | (3 << 16) | 2, landing);
        read_register(STATUS, data);
        read_register(IRQ_STATUS, word);
        check("loop_period_7_miss_limit_0", landing_ok(landing) && !data[LOCKED] && (word & IRQ_LOCK_LOST),
              $sformatf("STATUS %08h, IRQ_STATUS %08h, landing %0d", data, word, landing));
    endtask

    // Lock 2,000 counts before the window with no PSS, then wait until the
    // count is past X + 16384
    task automatic period_episode(input logic [31:0] lock_cfg, output int landing);
        logic [31:0] data;
        longint      edge_index;
        int          count;

        read_register(FRAME_POS, data);
        edge_index = axi.ar_edge;
        count = int'((longint'(data[19:0]) + core_edge - edge_index + 60) % FRAME);
        write_register(FRAME_OFFSET, ((EXPECTED - 2000 - count) % FRAME + FRAME) % FRAME);
        write_register(EXPECTED_POS, EXPECTED);
        write_register(LOCK_CFG, lock_cfg);
        write_register(CTRL, SEARCH_EN | LOCK);
        read_register(FRAME_POS, data);
        landing = int'(data[19:0]);
        if (landing_ok(landing)) begin
            wait_cycles(EXPECTED + 16384 + 200 - landing);
        end
    endtask

    // before the window start, and not so far that the wait grows long
    function automatic bit landing_ok(input int landing);
        return landing >= EXPECTED - 2500 && landing < EXPECTED - 180;
    endfunction

    initial begin
        string fault;
        void'($value$plusargs("test=%s", test));
        if ($value$plusargs("fault=%s", fault)) begin
            internal_probes::fault = fault;
        end
        $display("RUN %s core period %0.4f ns", test, core_period_ns);
        #1;
        source.make_pss(PSS0, 0, 200.0);
        source.make_pss(PSS1, 1, 200.0);
        source.make_pss(PSS2, 2, 200.0);

        // All probes bind in the RTL, and none in a flattened netlist, whose
        // runs check only what the ports show.
        probed = internal_probes::bound == PROBES;
        check("probes", internal_probes::bound == PROBES || internal_probes::bound == 0,
              $sformatf("%0d of %0d probes bound", internal_probes::bound, PROBES));
        if (!probed) begin
            $display("NOTE no probe bound, the design is flat: port checks only");
        end
        case (test)
            "wrap":       run_wrap();
            "overrun":    run_overrun();
            "collisions": run_collisions();
            "loop":       run_loop();
            default: check("test_name", 0, {"no run named ", test});
        endcase
        check("axi_responses", axi.unexpected == 0, $sformatf("%0d register accesses not answered OKAY", axi.unexpected));
        begin
            int failed;
            failed = 0;
            foreach (internal_probes::failed[name]) begin
                failed += internal_probes::failed[name];
            end
            check("assertions", failed == 0, $sformatf("%0d assertion failures", failed));
        end
        finish_run();
    end

endmodule
