// Testbench of the antenna search at other lane counts
`timescale 1ns/1fs

module lanes_tb #(
    parameter int LANES = 21
);

    // register map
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
    localparam logic [11:0] TRACK_STATUS = 12'h040;
    localparam logic [11:0] ENGINE_CFG = 12'h06C;
    localparam logic [11:0] SSB_ID = 12'h078;
    localparam logic [11:0] SSB_START = 12'h080;
    localparam logic [11:0] SSS_METRIC = 12'h084;
    localparam logic [11:0] FRAME_POS = 12'h088;
    localparam logic [11:0] DROP_COUNT = 12'h08C;
    localparam logic [11:0] SEARCH_CYCLES = 12'h090;
    localparam logic [11:0] SOFTBIT = 12'h800;

    localparam logic [31:0] SEARCH_EN = 32'h001;
    localparam logic [31:0] ENGINE_EN = 32'h002;
    localparam logic [31:0] LOCK = 32'h100;
    localparam logic [31:0] UNLOCK = 32'h200;
    localparam logic [31:0] SOFTBIT_RELEASE = 32'h400;

    localparam int LOCKED = 0;
    localparam int SEARCH_ANTENNA = 5;
    localparam int PEAK_ANTENNA = 22;
    localparam logic [31:0] IRQ_PEAK = 32'h01;
    localparam logic [31:0] IRQ_SSB_DONE = 32'h02;

    localparam int FRAME = 768000;
    localparam int HALF_FRAME = 384000;
    localparam int SOFT_WORDS = 216;
    localparam bit ALTERNATING = (LANES < 42);

    // clocks and resets, as in the main testbench
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;
    real    core_period_ns = 13.0208;
    real    rx_ppm = 0.0;

    initial begin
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
        real rx_period_ns;
        void'($value$plusargs("rx_ppm=%f", rx_ppm));
        rx_period_ns = 32.5521 / (1.0 + rx_ppm * 1.0e-6);
        #(3.7);
        forever begin
            #(rx_period_ns / 2.0);
            rx_clk = !rx_clk;
        end
    end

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

    cerise_sync #(
        .LANES (LANES)
    ) dut (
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
    string run_name = "toggle";
    string cases = "tests/cases/lanes";
    string folder;
    int    errors = 0;
    int    checks = 0;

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
        $display("RUN %s at LANES %0d: %0d checks, %0d failed, %0d core cycles", run_name, LANES, checks, errors,
                 core_edge);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $error("%0d of %0d checks failed", errors, checks);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // The watchdog allows the stream's length at the port's rate and a tenth
    // more.
    real watchdog_ms = 0.0;

    initial begin
        #1;
        void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
        wait (watchdog_ms > 0.0);
        #(watchdog_ms * 1.0e6);
        check("watchdog", 0, $sformatf("run %s still going after %0.1f ms", run_name, watchdog_ms));
        finish_run();
    end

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

    // frame count held in the cycle that ends at the accept edge
    task automatic read_frame_pos(output longint accept_edge, output int count);
        logic [31:0] data;
        read_register(FRAME_POS, data);
        accept_edge = axi.ar_edge;
        count = int'(data[19:0]);
    endtask

    function automatic int wrapped(input int distance);
        return ((distance % FRAME) + FRAME + FRAME / 2) % FRAME - FRAME / 2;
    endfunction

    // case files, as tests/cases/README.rst describes them
    localparam int MAX_EVENTS = 32;
    localparam int MAX_PEAKS = 32;

    int    gain0 = 16;
    int    gain1 = 16;
    int    search_shift = 6;
    int    peak_window = 64;
    int    threshold = 32'h400;
    int    soft_shift = 10;
    int    schedule_lanes = 0;
    int    stream_length = 0;
    int    expected_cycles = 0;
    int    placements = 0;
    int    waves_loaded = 0;

    int    events = 0;
    int    event_at [MAX_EVENTS];
    string event_kind [MAX_EVENTS];
    int    event_value [MAX_EVENTS][4];

    int    peaks = 0;
    int    peak_p0 [MAX_PEAKS];
    int    peak_nid2 [MAX_PEAKS];
    int    peak_metric [MAX_PEAKS];
    int    peak_confirm [MAX_PEAKS];
    int    peak_antenna [MAX_PEAKS];
    int    peak_position [MAX_PEAKS];

    int    engine_p0 = -1;
    int    engine_nid = -1;
    int    engine_nid2 = -1;
    int    engine_issb = -1;
    int    engine_sss_metric = -1;
    logic [31:0] expected_words [SOFT_WORDS];
    int    soft_words_loaded = 0;

    function automatic string strip_comment(input string line);
        for (int c = 0; c + 1 < line.len(); c++) begin
            if (line[c] == "/" && line[c + 1] == "/") begin
                return line.substr(0, c - 1);
            end
        end
        return line;
    endfunction

    task automatic load_schedule(output bit good);
        int    file;
        string line;
        string key;
        string text;
        int    values [4];
        int    length;
        int    fields;

        good = 0;
        file = $fopen({folder, "/schedule.txt"}, "r");
        if (file == 0) begin
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            line = strip_comment(line);
            if ($sscanf(line, "%s", key) != 1) begin
                continue;
            end
            case (key)
                "wave": begin
                    if ($sscanf(line, "%s %d %s", key, values[0], text) == 3) begin
                        source.load(values[0], {cases, "/", text}, length);
                        waves_loaded += (length > 0);
                    end
                end
                "place": begin
                    if ($sscanf(line, "%s %d %d", key, values[0], values[1]) == 3) begin
                        source.place(values[0], values[1], 16);
                        placements++;
                    end
                end
                "event": begin
                    for (int v = 0; v < 4; v++) begin
                        values[v] = 0;
                    end
                    fields = $sscanf(line, "%s %d %s %d %d %d %d", key, event_at[events], text, values[0],
                                     values[1], values[2], values[3]);
                    if (fields >= 3 && events < MAX_EVENTS) begin
                        event_kind[events] = text;
                        for (int v = 0; v < 4; v++) begin
                            event_value[events][v] = values[v];
                        end
                        events++;
                    end
                end
                default: begin
                    if ($sscanf(line, "%s %d", key, values[0]) == 2) begin
                        case (key)
                            "gain0":         gain0 = values[0];
                            "gain1":         gain1 = values[0];
                            "search_shift":  search_shift = values[0];
                            "peak_window":   peak_window = values[0];
                            "threshold":     threshold = values[0];
                            "soft_shift":    soft_shift = values[0];
                            "lanes":         schedule_lanes = values[0];
                            "length":        stream_length = values[0];
                            "search_cycles": expected_cycles = values[0];
                            default: ;
                        endcase
                    end
                end
            endcase
        end
        $fclose(file);

        // The shipped lane count is the model's default and is not written.
        if (schedule_lanes == 0) begin
            schedule_lanes = 42;
        end
        good = (schedule_lanes == LANES) && stream_length > 0 && placements > 0 && waves_loaded > 0;
    endtask

    task automatic load_peaks(output bit good);
        int    file;
        string line;
        int    fields;
        int    values [6];

        good = 0;
        file = $fopen({folder, "/peaks.txt"}, "r");
        if (file == 0) begin
            return;
        end
        while (!$feof(file) && peaks < MAX_PEAKS) begin
            line = "";
            void'($fgets(line, file));
            values[5] = 0;
            fields = $sscanf(strip_comment(line), "%d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                             values[4], values[5]);
            if (fields >= 5) begin
                peak_p0[peaks] = values[0];
                peak_nid2[peaks] = values[1];
                peak_metric[peaks] = values[2];
                peak_confirm[peaks] = values[4];
                peak_antenna[peaks] = values[5];
                peak_position[peaks] = -1;
                peaks++;
            end
        end
        $fclose(file);
        good = (peaks > 0);
    endtask

    task automatic load_engine(output bit good);
        int          file;
        string       line;
        string       key;
        int          value;
        logic [31:0] word;

        good = 0;
        file = $fopen({folder, "/expected.txt"}, "r");
        if (file == 0) begin
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(strip_comment(line), "%s %d", key, value) == 2) begin
                case (key)
                    "p0":         engine_p0 = value;
                    "nid2":       engine_nid2 = value;
                    "nid":        engine_nid = value;
                    "issb":       engine_issb = value;
                    "sss_metric": engine_sss_metric = value;
                    default: ;
                endcase
            end
        end
        $fclose(file);
        file = $fopen({folder, "/softbits.hex"}, "r");
        if (file != 0) begin
            while (!$feof(file) && soft_words_loaded < SOFT_WORDS) begin
                line = "";
                void'($fgets(line, file));
                if ($sscanf(strip_comment(line), "%h", word) == 1) begin
                    expected_words[soft_words_loaded] = word;
                    soft_words_loaded++;
                end
            end
            $fclose(file);
        end
        good = engine_p0 >= 0 && engine_nid >= 0 && soft_words_loaded == SOFT_WORDS;
    endtask

    function automatic bit has_event(input string kind);
        for (int e = 0; e < events; e++) begin
            if (event_kind[e] == kind) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // The antenna the block searches now, as the events so far predict it,
    // and STATUS[5] read against it after every peak and event
    bit expected_antenna = 0;
    int antenna_reads = 0;
    int antenna_mismatches = 0;
    int antenna_peaks [2] = '{0, 0};

    task automatic check_status_antenna();
        logic [31:0] data;
        read_register(STATUS, data);
        antenna_reads++;
        if (data[SEARCH_ANTENNA] !== expected_antenna) begin
            antenna_mismatches++;
            if (antenna_mismatches == 1) begin
                $display("STATUS edge %0d: SEARCH_ANTENNA %0d, expected %0d", core_edge, data[SEARCH_ANTENNA],
                         expected_antenna);
            end
        end
    endtask

    // Peaks
    // The position is the frame count when search sample m entered the delay
    // line. As in the main testbench, it must lie 17 to 20 cycles after the
    // port captured input 2m + 1 = P0 + 257.
    localparam int PEAK_LATENCY_MIN = 17;
    localparam int PEAK_LATENCY_MAX = 20;

    int next_peak = 0;

    task automatic expect_peak(input int k);
        logic [31:0] position;
        logic [31:0] metric;
        logic [31:0] total;
        longint      limit;
        longint      arrival;
        longint      snapshot_edge;
        int          snapshot;
        int          latency;
        bit          seen;
        string       name;

        name = $sformatf("peak%0d", k);
        limit = peak_confirm[k] + 400;
        seen = 0;
        while (source.samples < limit) begin
            @(negedge core_clk);
            if (irq === 1'b1) begin
                seen = 1;
                break;
            end
        end
        if (!seen) begin
            check(name, 0, $sformatf("no peak by ring index %0d, expected P0 %0d N_ID2 %0d", limit, peak_p0[k],
                                     peak_nid2[k]));
            return;
        end
        read_register(PEAK_POS, position);
        read_register(PEAK_METRIC, metric);
        read_register(PEAK_COUNT, total);
        write_register(IRQ_STATUS, IRQ_PEAK);
        check(name, position[21:20] == 2'(peak_nid2[k]) && metric[26:0] == 27'(peak_metric[k])
              && total[15:0] == 16'(k + 1),
              $sformatf("N_ID2 %0d metric %0d, peak %0d of the run; expected N_ID2 %0d metric %0d (P0 %0d)",
                        position[21:20], metric[26:0], total[15:0], peak_nid2[k], peak_metric[k], peak_p0[k]));
        check({name, "_antenna"}, position[PEAK_ANTENNA] == peak_antenna[k],
              $sformatf("PEAK_POS[22] %0d, expected %0d", position[PEAK_ANTENNA], peak_antenna[k]));
        antenna_peaks[position[PEAK_ANTENNA]]++;

        arrival = source.edge_of_sample(peak_p0[k] + 257);
        read_frame_pos(snapshot_edge, snapshot);
        latency = wrapped(int'(position[19:0]) - (snapshot - int'(snapshot_edge - 1 - arrival)));
        check({name, "_position"}, latency >= PEAK_LATENCY_MIN && latency <= PEAK_LATENCY_MAX,
              $sformatf("PEAK_POS %0d, %0d cycles after input %0d reached the port", position[19:0], latency,
                        peak_p0[k] + 257));
        peak_position[k] = int'(position[19:0]);
        check_status_antenna();
    endtask

    task automatic expect_peaks_before(input int ring_index);
        while (next_peak < peaks && peak_confirm[next_peak] < ring_index) begin
            expect_peak(next_peak);
            next_peak++;
        end
    endtask

    // Engine on the first peak
    task automatic check_engine();
        logic [31:0] data;
        logic [31:0] word;
        longint      limit;
        bit          done;
        int          wrong;
        int          first;
        int          response;

        limit = core_edge + 80000;
        done = 0;
        while (core_edge < limit && !done) begin
            read_register(IRQ_STATUS, data);
            done = (data & IRQ_SSB_DONE) != 0;
            wait_cycles(200);
        end
        check("engine_done", done, "SSB_DONE within 80,000 cycles");
        read_register(SSB_ID, data);
        check("engine_id", data[31] && data[9:0] == 10'(engine_nid) && data[12:10] == 3'(engine_issb)
              && data[21:20] == 2'(engine_nid2),
              $sformatf("SSB_ID %08h, expected N_ID %0d i_SSB %0d", data, engine_nid, engine_issb));
        read_register(SSS_METRIC, data);
        check("engine_sss_metric", data[23:0] == 24'(engine_sss_metric),
              $sformatf("SSS_METRIC %0d, expected %0d", data[23:0], engine_sss_metric));
        read_register(SSB_START, data);
        check("engine_start", data[23:0] == 24'(engine_p0), $sformatf("SSB_START %0d, expected %0d", data[23:0],
                                                                     engine_p0));
        wrong = 0;
        first = -1;
        for (int w = 0; w < SOFT_WORDS; w++) begin
            axi.read(SOFTBIT + 12'(4 * w), word, response);
            if (word !== expected_words[w] || response != 0) begin
                wrong++;
                if (first < 0) begin
                    first = w;
                end
            end
        end
        check("engine_soft_bits", wrong == 0,
              (wrong == 0) ? "216 words equal"
                           : $sformatf("%0d of 216 words differ, first word %0d", wrong, first));
        write_register(IRQ_STATUS, IRQ_SSB_DONE);
        write_register(CTRL, SEARCH_EN | SOFTBIT_RELEASE);
    endtask

    // Lock and unlock
    // A lock with an anchor moves the count so that the peak at the target
    // P0 lands on EXPECTED_POS, from the anchor peak's measured position and
    // ten counts an input sample. Without one the count runs on.
    int locks = 0;

    function automatic int position_of(input int p0);
        for (int k = 0; k < peaks; k++) begin
            if (peak_p0[k] == p0) begin
                return peak_position[k];
            end
        end
        return -1;
    endfunction

    task automatic lock(input int lock_cfg, input int expected_pos, input int anchor_p0, input int target_p0);
        logic [31:0] data;
        int          offset;
        int          anchor;
        string       name;

        locks++;
        name = $sformatf("lock%0d", locks);
        offset = 0;
        if (anchor_p0 >= 0) begin
            anchor = position_of(anchor_p0);
            if (anchor < 0) begin
                check(name, 0, $sformatf("no position measured for the anchor at P0 %0d", anchor_p0));
                return;
            end
            offset = ((expected_pos - anchor - 10 * (target_p0 - anchor_p0)) % FRAME + FRAME) % FRAME;
        end
        write_register(FRAME_OFFSET, offset);
        write_register(EXPECTED_POS, expected_pos);
        write_register(LOCK_CFG, lock_cfg);
        write_register(CTRL, SEARCH_EN | LOCK);
        wait_cycles(40);
        read_register(STATUS, data);
        check(name, data[LOCKED] && data[SEARCH_ANTENNA] == expected_antenna,
              $sformatf("STATUS %08h after LOCK_CFG %08h and offset %0d, antenna %0d expected", data, lock_cfg,
                        offset, expected_antenna));
    endtask

    task automatic unlock();
        logic [31:0] previous;
        logic [31:0] data;
        logic [31:0] track;
        read_register(STATUS, previous);
        read_register(TRACK_STATUS, track);
        write_register(CTRL, SEARCH_EN | UNLOCK);
        wait_cycles(40);
        read_register(STATUS, data);
        check($sformatf("unlock%0d", locks), previous[LOCKED] && track[15:12] == 0 && !data[LOCKED]
              && data[SEARCH_ANTENNA] == expected_antenna,
              $sformatf("STATUS %08h before, %08h after, %0d misses, antenna %0d expected", previous, data,
                        track[15:12], expected_antenna));
    endtask

    // Half-frame crossing
    // One FRAME_POS read 300 counts before the crossing gives the count of
    // every STATUS read after it, one count an edge, and a second read after
    // the crossing confirms that no carry or correction came between. The
    // toggle falls in the cycle that ends on the crossing, and STATUS shows
    // it up to STATUS_LATENCY_MAX cycles later.
    localparam int STATUS_LATENCY_MAX = 8;

    int crossings = 0;
    int toggle_latency_max = -1;

    task automatic check_crossing(input bit due);
        logic [31:0] data;
        longint      edge_count;
        longint      edge_check;
        int          count;
        int          count_check;
        int          target;
        int          relative;
        int          drift;
        int          last_old;
        int          first_new;
        int          flips;
        bit          old_antenna;
        bit          toggles;
        bit          pass;
        string       name;

        crossings++;
        name = $sformatf("crossing%0d", crossings);
        toggles = ALTERNATING && due;
        old_antenna = expected_antenna;
        read_frame_pos(edge_count, count);
        target = (count < HALF_FRAME) ? HALF_FRAME : FRAME;
        if (target - count > 400) begin
            wait_cycles(target - count - 300);
            read_frame_pos(edge_count, count);
        end

        last_old = -FRAME;
        first_new = FRAME;
        flips = 0;
        relative = -FRAME;
        while (relative < 300) begin
            read_register(STATUS, data);
            relative = wrapped(count + int'(axi.ar_edge - edge_count) - target);
            if (data[SEARCH_ANTENNA] == old_antenna) begin
                last_old = relative;
                flips += (first_new != FRAME);
            end else if (first_new == FRAME) begin
                first_new = relative;
            end
        end
        read_frame_pos(edge_check, count_check);
        drift = wrapped(count_check - count - int'(edge_check - edge_count));

        if (toggles) begin
            pass = first_new >= 0 && last_old < first_new && last_old <= STATUS_LATENCY_MAX && flips == 0;
            if (pass && first_new > toggle_latency_max) begin
                toggle_latency_max = first_new;
            end
            expected_antenna = !old_antenna;
        end else begin
            pass = first_new == FRAME;
        end
        check(name, pass && drift == 0,
              $sformatf("%s expected: last read of antenna %0d at count %0d, first of the other at %0d (from the crossing), count drift %0d",
                        toggles ? "toggle" : "no toggle", old_antenna, last_old, (first_new == FRAME) ? -1 : first_new,
                        drift));
    endtask

    // Dwell toggle
    // The count ends when search sample T - 1 enters, produced by input
    // 2T - 1. STATUS must show the other antenna from the peak latency after
    // that input's capture, and before the next sample could enter.
    task automatic check_dwell(input int toggle_sample);
        logic [31:0] data;
        longint      arrival;
        longint      last_old;
        longint      first_new;
        int          flips;
        int          input_index;
        bit          old_antenna;
        bit          pass;

        old_antenna = expected_antenna;
        input_index = 2 * toggle_sample - 1;
        last_old = -1;
        first_new = -1;
        flips = 0;
        while (source.samples < input_index + 40) begin
            read_register(STATUS, data);
            if (data[SEARCH_ANTENNA] == old_antenna) begin
                last_old = axi.ar_edge;
                flips += (first_new >= 0);
            end else if (first_new < 0) begin
                first_new = axi.ar_edge;
            end
        end
        arrival = source.edge_of_sample(input_index);
        if (ALTERNATING) begin
            pass = first_new >= 0 && flips == 0 && first_new - arrival >= PEAK_LATENCY_MIN
                   && last_old - arrival <= PEAK_LATENCY_MAX + STATUS_LATENCY_MAX;
            expected_antenna = !old_antenna;
        end else begin
            pass = first_new < 0;
        end
        check("dwell", pass, $sformatf({"%s expected after search sample %0d: last read of antenna %0d %0d cycles ",
                                        "after input %0d, first of the other at %0d"},
                                       ALTERNATING ? "toggle" : "no toggle", toggle_sample - 1, old_antenna,
                                       last_old - arrival, input_index, (first_new < 0) ? -1 : first_new - arrival));
    endtask

    // Run
    task automatic start_block();
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        wait_cycles(12);
        cfg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        wait_cycles(12);
        write_register(GAIN, (gain1 << 8) | gain0);
        write_register(SEARCH_CFG, (peak_window << 8) | search_shift);
        write_register(THRESHOLD, threshold);
        write_register(ENGINE_CFG, soft_shift << 16);
        write_register(LOOP_CFG, 32'h02000A01);
        write_register(IRQ_ENABLE, IRQ_PEAK);
    endtask

    task automatic print_figures();
        logic [31:0] data;
        read_register(SEARCH_CYCLES, data);
        $display("FIGURE search_cycles_per_sample %0d", data[7:0]);
        check("search_cycles", data[7:0] == 8'(expected_cycles),
              $sformatf("%0d core cycles for one 3.84 Msps sample, expected %0d", data[7:0], expected_cycles));
        read_register(PEAK_COUNT, data);
        check("peak_total", data[15:0] == 16'(peaks), $sformatf("%0d peaks confirmed, %0d expected", data[15:0], peaks));
        $display("FIGURE peaks_antenna0 %0d", antenna_peaks[0]);
        $display("FIGURE peaks_antenna1 %0d", antenna_peaks[1]);
        if (toggle_latency_max >= 0) begin
            $display("FIGURE toggle_status_latency_max %0d", toggle_latency_max);
        end
        check("status_antenna", antenna_mismatches == 0 && antenna_reads > 0,
              $sformatf("STATUS[5] against the expected antenna: %0d of %0d reads differ", antenna_mismatches,
                        antenna_reads));
        read_register(DROP_COUNT, data);
        $display("FIGURE sample_drops %0d", data[15:0] + data[31:16]);
    endtask

    initial begin
        bit good;
        bit engine;

        void'($value$plusargs("run=%s", run_name));
        void'($value$plusargs("cases=%s", cases));
        folder = $sformatf("%s/%s_%0d", cases, run_name, LANES);
        $display("RUN %s at LANES %0d from %s", run_name, LANES, folder);
        #1;

        load_schedule(good);
        check("schedule", good, $sformatf("LANES %0d, %0d samples, %0d waves, %0d placements, %0d events",
                                          schedule_lanes, stream_length, waves_loaded, placements, events));
        load_peaks(good);
        check("expected_peaks", good, $sformatf("%0d peaks", peaks));
        engine = has_event("engine");
        if (engine) begin
            load_engine(good);
            check("expected_engine", good, $sformatf("P0 %0d N_ID %0d, %0d soft-bit words", engine_p0, engine_nid,
                                                     soft_words_loaded));
        end
        if (errors > 0) begin
            finish_run();
        end
        if (watchdog_ms == 0.0) begin
            watchdog_ms = stream_length * 130.2e-6 * 1.1 + 2.0;
        end

        start_block();
        write_register(CTRL, SEARCH_EN | (engine ? ENGINE_EN : 0));
        source.running = 1;
        check_status_antenna();

        for (int e = 0; e < events; e++) begin
            expect_peaks_before(event_at[e]);
            source.wait_samples(event_at[e]);
            case (event_kind[e])
                "engine":   check_engine();
                "lock":     lock(event_value[e][0], event_value[e][1], event_value[e][2], event_value[e][3]);
                "unlock":   unlock();
                "crossing": check_crossing(event_value[e][0] != 0);
                "dwell":    check_dwell(event_value[e][0]);
                default:    check($sformatf("event%0d", e), 0, {"no event named ", event_kind[e]});
            endcase
            check_status_antenna();
        end
        expect_peaks_before(stream_length);
        source.wait_samples(stream_length);
        print_figures();
        finish_run();
    end

endmodule
