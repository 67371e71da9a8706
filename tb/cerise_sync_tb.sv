// Top-level testbench of cerise_sync
`timescale 1ns/1fs

module cerise_sync_tb;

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
    localparam logic [11:0] PEAK_COUNT = 12'h028;
    localparam logic [11:0] FRAME_OFFSET = 12'h02C;
    localparam logic [11:0] EXPECTED_POS = 12'h030;
    localparam logic [11:0] LOCK_CFG = 12'h034;
    localparam logic [11:0] LOOP_CFG = 12'h038;
    localparam logic [11:0] NCO_FREQ = 12'h03C;
    localparam logic [11:0] TRACK_STATUS = 12'h040;
    localparam logic [11:0] SAFE_STATE = 12'h044;
    localparam logic [11:0] LEAD = 12'h048;
    localparam logic [11:0] TRUTH = 12'h068;
    localparam logic [11:0] ENGINE_CFG = 12'h06C;
    localparam logic [11:0] ENGINE_WIN_START = 12'h070;
    localparam logic [11:0] ENGINE_WIN_LEN = 12'h074;
    localparam logic [11:0] SSB_ID = 12'h078;
    localparam logic [11:0] SSB_POS = 12'h07C;
    localparam logic [11:0] SSB_START = 12'h080;
    localparam logic [11:0] SSS_METRIC = 12'h084;
    localparam logic [11:0] FRAME_POS = 12'h088;
    localparam logic [11:0] DROP_COUNT = 12'h08C;
    localparam logic [11:0] SEARCH_CYCLES = 12'h090;
    localparam logic [11:0] SKIP_COUNT = 12'h094;
    localparam logic [11:0] PATTERN = 12'h400;
    localparam logic [11:0] SOFTBIT = 12'h800;

    // CTRL bits
    localparam logic [31:0] SEARCH_EN = 32'h001;
    localparam logic [31:0] ENGINE_EN = 32'h002;
    localparam logic [31:0] ENGINE_FILTER = 32'h004;
    localparam logic [31:0] LOCK = 32'h100;
    localparam logic [31:0] UNLOCK = 32'h200;
    localparam logic [31:0] SOFTBIT_RELEASE = 32'h400;

    // STATUS and IRQ bits
    localparam int LOCKED = 0;
    localparam int ENGINE_BUSY = 1;
    localparam int SOFTBITS_HELD = 2;
    localparam int CORE_IN_RESET = 3;
    localparam int ALIGNING = 4;
    localparam logic [31:0] IRQ_PEAK = 32'h01;
    localparam logic [31:0] IRQ_SSB_DONE = 32'h02;
    localparam logic [31:0] IRQ_SSB_SKIPPED = 32'h04;
    localparam logic [31:0] IRQ_LOCK_LOST = 32'h08;
    localparam logic [31:0] IRQ_SAMPLE_DROP = 32'h10;
    localparam logic [31:0] IRQ_SSB_OVERRUN = 32'h20;

    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int ABORTED = 4;

    localparam int FRAME = 768000;
    localparam int HALF_FRAME = 384000;
    localparam int SOFT_WORDS = 216;

    // period code 5: 160 ms, due only when the half-frame index matches
    localparam int PERIOD_5MS = 0;
    localparam int PERIOD_160MS = 5;

    // clocks and resets
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;
    real    core_period_ns = 13.0208;
    real    rx_period_ns = 32.5521;
    real    rx_ppm = 0.0;

    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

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

    logic       axi_abort = 1'b0;

    // The cfg clock is the core clock divided by two, so both come from one
    // process and their rising edges fall in the same time step.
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

    // rx_clk 0.5% off nominal in the runs named for it, or as asked
    initial begin
        string name;
        if ($value$plusargs("test=%s", name)) begin
            rx_ppm = (name == "rx_fast") ? 5000.0 : (name == "rx_slow") ? -5000.0 : 0.0;
        end
        void'($value$plusargs("rx_ppm=%f", rx_ppm));
        rx_period_ns = 32.5521 / (1.0 + rx_ppm * 1.0e-6);
        #(3.7);
        forever begin
            #(rx_period_ns / 2.0);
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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    axi_lite_master axi (
        .core_clk  (core_clk),
        .cfg_clk   (cfg_clk),
        .core_edge (core_edge),
        .abort     (axi_abort),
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

    frame_reference reference (
        .core_clk  (core_clk),
        .core_edge (core_edge),
        .fe_ctrl   (fe_ctrl)
    );

    // checks and verdict
    int    errors = 0;
    int    checks = 0;
    string test = "workload";
    int    seed = 1;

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

    // watchdog, in simulated milliseconds
    real watchdog_ms = 40.0;

    initial begin
        #1;
        void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
        #(watchdog_ms * 1.0e6);
        check("watchdog", 0, $sformatf("run %s still going after %0.1f ms", test, watchdog_ms));
        finish_run();
    end

    // outputs stay known once the core has left reset
    bit watch_unknown = 0;
    int unknown_seen = 0;

    always @(negedge core_clk) begin
        if (watch_unknown && ($isunknown(fe_ctrl) || $isunknown(irq))) begin
            unknown_seen++;
            if (unknown_seen == 1) begin
                $display("MONITOR edge %0d: fe_ctrl %b irq %b", core_edge, fe_ctrl, irq);
            end
        end
    end

    // AXI outputs low while the cfg domain is in reset
    bit watch_ready = 0;
    int ready_in_reset = 0;

    always @(negedge core_clk) begin
        if (watch_ready && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
            ready_in_reset++;
        end
    end

    // pin changes per output
    int         pin_changes [8];
    logic [7:0] pins_before = '0;

    always @(negedge core_clk) begin
        for (int i = 0; i < 8; i++) begin
            if (fe_ctrl[i] !== pins_before[i]) begin
                pin_changes[i]++;
            end
        end
        pins_before = fe_ctrl;
    end

    task automatic clear_pin_changes();
        for (int i = 0; i < 8; i++) begin
            pin_changes[i] = 0;
        end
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

    task automatic wait_until_edge(input longint edge_index);
        while (core_edge < edge_index) begin
            @(negedge core_clk);
        end
    endtask

    // frame count held in the cycle that ends at the accept edge
    task automatic read_frame_pos(output longint accept_edge, output int count, output int symbol);
        logic [31:0] data;
        read_register(FRAME_POS, data);
        accept_edge = axi.ar_edge;
        count = int'(data[19:0]);
        symbol = int'(data[28:20]);
    endtask

    task automatic read_status(output logic [31:0] data);
        read_register(STATUS, data);
    endtask

    // irq pin with only the given bits enabled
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

    // resets
    task automatic power_on_reset();
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        wait_cycles(12);
        cfg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        wait_cycles(12);
        watch_unknown = 1;
    endtask

    // search settings of the runs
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

    // Last confirmed peak, waited for on the PEAK interrupt
    int     peak_position;
    int     peak_nid2;
    int     peak_metric;
    int     peak_total;
    longint peak_seen_edge;

    task automatic wait_peak(input int limit_cycles, output bit seen);
        logic [31:0] data;
        write_register(IRQ_ENABLE, IRQ_PEAK);
        wait_irq(limit_cycles, seen);
        if (!seen) begin
            return;
        end
        peak_seen_edge = core_edge;
        read_register(PEAK_POS, data);
        peak_position = int'(data[19:0]);
        peak_nid2 = int'(data[21:20]);
        read_register(PEAK_METRIC, data);
        peak_metric = int'(data[26:0]);
        read_register(PEAK_COUNT, data);
        peak_total = int'(data[15:0]);
        write_register(IRQ_STATUS, IRQ_PEAK);
    endtask

    // switch settings written to the block and to the reference
    int         leads [8] = '{0, 1, 2, 2700, 100, 1370, 2699, 7};
    logic [3:0] truths [8] = '{4'b1010, 4'b0101, 4'b1010, 4'b0101, 4'b1010, 4'b0101, 4'b1100, 4'b0011};
    logic [7:0] safe_value = 8'hA5;

    int pattern_words = 18;
    int symbols_per_word = 16;
    int outputs = 8;

    task automatic program_switch(input int pattern_kind);
        logic [31:0] word;
        logic [1:0]  code;
        int          state;
        int          symbol;
        state = seed + 77;
        for (int w = 0; w < pattern_words; w++) begin
            word = 0;
            for (int j = 0; j < symbols_per_word; j++) begin
                symbol = symbols_per_word * w + j;
                if (symbol < 280) begin
                    state = state * 1103515245 + 12345;
                    code = (pattern_kind == 0) ? 2'(symbol % 4) : 2'(state >>> 16);
                    word[2 * j +: 2] = code;
                    reference.pattern[symbol] = code;
                end
            end
            write_register(PATTERN + 12'(4 * w), word);
        end
        word = 0;
        for (int i = 0; i < outputs; i++) begin
            write_register(LEAD + 12'(4 * i), leads[i]);
            reference.lead[i] = (leads[i] > 2700) ? 2700 : leads[i];
            reference.truth[i] = truths[i];
            word[4 * i +: 4] = truths[i];
        end
        write_register(TRUTH, word);
        write_register(SAFE_STATE, safe_value);
        reference.safe_state = safe_value;
    endtask

    // A landing count far from every event, so that no event falls in the
    // alignment walk or before the reference has its first snapshot.
    function automatic bit quiet(input int position, input int behind, input int ahead);
        int distance;
        for (int n = 1; n <= 280; n++) begin
            for (int i = 0; i < 8; i++) begin
                distance = reference.event_position(n, i) - position;
                if (distance > -behind && distance <= ahead) begin
                    return 0;
                end
            end
        end
        return 1;
    endfunction

    function automatic int quiet_landing(input int target);
        int position;
        position = target;
        while (!quiet(position, 20, 900)) begin
            position = (position + 37) % FRAME;
        end
        return position;
    endfunction

    longint lock_write_edge;
    int     lock_landing;

    task automatic compare_window(input string name, input int cycles);
        reference.clear_counts();
        clear_pin_changes();
        reference.mismatches = 0;
        reference.begin_compare(core_edge + 1);
        wait_cycles(cycles);
        reference.end_compare();
        check(name, reference.mismatches == 0 && reference.survivors() > 0,
              $sformatf("%0d cycles, events %0d %0d %0d %0d %0d %0d %0d %0d, %0d hypotheses left%s",
                        cycles, reference.events[0], reference.events[1], reference.events[2],
                        reference.events[3], reference.events[4], reference.events[5],
                        reference.events[6], reference.events[7], reference.survivors(),
                        (reference.mismatches == 0) ? "" : {", first mismatch at ", reference.first_mismatch}));
    endtask

    `include "cerise_sync_tests.svh"

    initial begin
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        $display("RUN %s seed %0d core period %0.4f ns rx period %0.4f ns", test, seed, core_period_ns,
                 32.5521 / (1.0 + rx_ppm * 1.0e-6));
        // once the other modules have started
        #1;
        make_pss_waves(200.0);
        case (test)
            "workload":    run_workload();
            "reset_rx":    run_reset_rx();
            "reset_core":  run_reset_core();
            "reset_cfg":   run_reset_cfg();
            "axi":         run_axi();
            "beams":       run_beams();
            "rx_fast":     run_rx_rate("rx_fast");
            "rx_slow":     run_rx_rate("rx_slow");
            "phase":       run_phase();
            "nco_wrap":    run_nco_wrap();
            "reset_phase": run_reset_phase();
            "cases":       run_cases();
            default: check("test_name", 0, {"no run named ", test});
        endcase
        check("axi_responses", axi.unexpected == 0,
              $sformatf("%0d register accesses not answered OKAY", axi.unexpected));
        check("outputs_known", unknown_seen == 0,
              $sformatf("fe_ctrl and irq unknown in %0d cycles after reset", unknown_seen));
        finish_run();
    end

endmodule
