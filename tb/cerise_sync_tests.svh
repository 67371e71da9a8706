// Runs of the cerise_sync testbench, one task each

    // common start: reset, identity, streaming noise
    task automatic start_block();
        logic [31:0] data;
        power_on_reset();
        read_register(ID, data);
        check("identity", data === 32'h43530100, $sformatf("ID %08h", data));
        source.set_noise(6, seed);
    endtask

    task automatic start_stream();
        source.running = 1;
    endtask

    // waveform slots of the sample source
    localparam int PSS0 = 0;
    localparam int PSS1 = 1;
    localparam int PSS2 = 2;
    localparam int CASE_STREAM = 3;
    localparam int BEAM_WAVE = 4;
    localparam int SECOND_STREAM = 7;

    task automatic make_pss_waves(input real amplitude);
        source.make_pss(PSS0, 0, amplitude);
        source.make_pss(PSS1, 1, amplitude);
        source.make_pss(PSS2, 2, amplitude);
    endtask

    // stream index of the first useful PSS sample for a PSS wave placed at start
    function automatic longint useful_start(input longint start);
        return start + 18;
    endfunction

    // frame count at which the reference says an edge lies, for freq 0
    function automatic longint edge_of_count(input int target);
        int now;
        now = reference.present_count();
        return core_edge + ((target - now) % FRAME + FRAME) % FRAME;
    endfunction

    // wait until the reference count reaches the target, at any rate
    task automatic wait_count(input int target);
        int distance;
        target = (target % FRAME + FRAME) % FRAME;
        do begin
            @(negedge core_clk);
            distance = ((reference.present_count() - target) % FRAME + FRAME) % FRAME;
        end while (distance > 2000);
    endtask

    // offset that moves a pre-lock position to a wanted one
    function automatic int offset_for(input int from_position, input int to_position);
        return ((to_position - from_position) % FRAME + FRAME) % FRAME;
    endfunction

    // Lock with a given offset and anchor the reference
    task automatic lock_with_offset(input int offset, input logic [31:0] lock_cfg, input logic [31:0] control,
                                    input logic [31:0] expected_pos);
        longint edge0;
        int     count0;
        int     symbol0;
        longint edge1;
        int     count1;
        int     symbol1;
        int     survivors;

        write_register(FRAME_OFFSET, offset);
        write_register(EXPECTED_POS, expected_pos);
        write_register(LOCK_CFG, lock_cfg);
        write_register(CTRL, control | LOCK);
        lock_write_edge = axi.aw_edge;
        wait_cycles(24);
        read_frame_pos(edge0, count0, symbol0);
        lock_landing = count0;
        reference.start(edge0, count0, lock_write_edge, edge0 - 2);
        for (int r = 0; r < 3; r++) begin
            wait_cycles(5 + 3 * r);
            read_frame_pos(edge1, count1, symbol1);
            survivors = reference.confirm(edge1, count1);
        end
        check("lock_anchor", survivors > 0,
              $sformatf("count %0d after the lock, %0d hypotheses agree with the snapshots", count0, survivors));
    endtask

    // present count, predicted for the cycle of a write some cycles ahead
    task automatic predict_count(input int cycles_ahead, output int count);
        longint edge_index;
        int     symbol;
        read_frame_pos(edge_index, count, symbol);
        count = (count + int'(core_edge - edge_index) + cycles_ahead) % FRAME;
    endtask

    // Soft bits of the held run
    logic [31:0] soft_words [SOFT_WORDS];
    logic [31:0] expected_words [SOFT_WORDS];

    task automatic read_soft_bits(output int failures);
        int response;
        failures = 0;
        for (int w = 0; w < SOFT_WORDS; w++) begin
            axi.read(SOFTBIT + 12'(4 * w), soft_words[w], response);
            if (response != OKAY) begin
                failures++;
            end
        end
    endtask

    task automatic compare_soft_bits(input string name);
        int failures;
        int wrong;
        int first;
        read_soft_bits(failures);
        wrong = 0;
        first = -1;
        for (int w = 0; w < SOFT_WORDS; w++) begin
            if (soft_words[w] !== expected_words[w]) begin
                wrong++;
                if (first < 0) begin
                    first = w;
                end
            end
        end
        check(name, wrong == 0 && failures == 0,
              (wrong == 0) ? $sformatf("216 words equal, %0d read errors", failures)
                           : $sformatf("%0d of 216 words differ, first word %0d read %08h expected %08h",
                                       wrong, first, soft_words[first], expected_words[first]));
    endtask

    // Wait for the engine's SSB_DONE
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

    // Model cases
    // A case is a stream file and a file of expected values, one "name value"
    // pair a line, with the soft-bit words in a third file.
    int  case_length;
    int  case_p0;
    int  case_nid2;
    int  case_metric;
    int  case_nid;
    int  case_issb;
    int  case_sss_metric;
    bit  case_loaded;

    // A case with its own settings on another case's stream names that
    // stream's folder and slot.
    task automatic load_case(input string name, input string stream_name = "", input int slot = CASE_STREAM);
        int    file;
        string key;
        int    value;
        int    words;
        string line;
        logic [31:0] word;

        case_loaded = 0;
        source.load(slot, {"tests/cases/", (stream_name == "") ? name : stream_name, "/stream.hex"}, case_length);
        file = $fopen({"tests/cases/", name, "/expected.txt"}, "r");
        if (file == 0 || case_length == 0) begin
            check({"case_", name}, 0, "stream or expected values missing");
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%s %d", key, value) == 2) begin
                case (key)
                    "p0":             case_p0 = value;
                    "nid2":           case_nid2 = value;
                    "metric":         case_metric = value;
                    "nid":            case_nid = value;
                    "issb":           case_issb = value;
                    "sss_metric":     case_sss_metric = value;
                    "gain0":          gain0 = value;
                    "gain1":          gain1 = value;
                    "search_shift":   search_shift = value;
                    "peak_window":    peak_window = value;
                    "threshold":      threshold = value;
                    "soft_shift":     soft_shift = value;
                    default: ;
                endcase
            end
        end
        $fclose(file);
        words = 0;
        file = $fopen({"tests/cases/", name, "/softbits.hex"}, "r");
        if (file != 0) begin
            while (!$feof(file) && words < SOFT_WORDS) begin
                line = "";
                void'($fgets(line, file));
                if ($sscanf(line, "%h", word) == 1) begin
                    expected_words[words] = word;
                    words++;
                end
            end
            $fclose(file);
        end
        check({"case_", name}, words == SOFT_WORDS,
              $sformatf("%0d samples, P0 %0d, N_ID2 %0d, N_ID %0d, %0d soft-bit words",
                        case_length, case_p0, case_nid2, case_nid, words));
        case_loaded = (words == SOFT_WORDS);
    endtask

    // The position is the frame count when search sample m entered the
    // delay line, m being the sample of input 2m + 1 = P0 + 257. The path
    // from the port is fixed but for the rx_clk phase and the FIFO's read
    // spacing, which together move it by up to two cycles.
    localparam int PEAK_LATENCY_MIN = 17;
    localparam int PEAK_LATENCY_MAX = 20;

    int peak_latency;

    task automatic check_peak_position(input string name, input longint stream_p0);
        longint peak_sample;
        longint arrival;
        longint snapshot_edge;
        int     snapshot;
        int     symbol;
        int     predicted;

        peak_sample = stream_p0 + 257;
        arrival = source.edge_of_sample(peak_sample);
        read_frame_pos(snapshot_edge, snapshot, symbol);
        predicted = ((snapshot - int'(snapshot_edge - 1 - arrival)) % FRAME + FRAME) % FRAME;
        peak_latency = ((peak_position - predicted) % FRAME + FRAME + FRAME / 2) % FRAME - FRAME / 2;
        check({name, "_position"}, peak_latency >= PEAK_LATENCY_MIN && peak_latency <= PEAK_LATENCY_MAX,
              $sformatf("PEAK_POS %0d, %0d cycles after sample %0d reached the port", peak_position,
                        peak_latency, peak_sample));
    endtask

    // Play one case with its stream at the given ring index and check the
    // confirmed peak and the engine's results against the expected values
    int measured_latency;

    task automatic check_case_run(input string name, input longint ring_offset, input longint stream_start,
                                  input bit check_position);
        logic [31:0] data;
        bit          seen;
        bit          done;

        wait_peak(400000, seen);
        check({name, "_peak"}, seen, "confirmed peak within 400,000 cycles");
        if (!seen) begin
            return;
        end
        check({name, "_peak_nid2"}, peak_nid2 == case_nid2, $sformatf("N_ID2 %0d, expected %0d", peak_nid2, case_nid2));
        check({name, "_peak_metric"}, peak_metric == case_metric,
              $sformatf("metric %0d, expected %0d", peak_metric, case_metric));

        if (check_position) begin
            check_peak_position({name, "_peak"}, stream_start + case_p0);
            measured_latency = peak_latency;
        end

        wait_ssb_done(60000, done);
        check({name, "_ssb_done"}, done, "SSB_DONE within 60,000 cycles of the peak");
        read_register(SSB_ID, data);
        check({name, "_ssb_id"}, data[31] && data[9:0] == 10'(case_nid) && data[12:10] == 3'(case_issb)
              && data[21:20] == 2'(case_nid2),
              $sformatf("SSB_ID %08h: N_ID %0d i_SSB %0d N_ID2 %0d valid %0d, expected N_ID %0d i_SSB %0d",
                        data, data[9:0], data[12:10], data[21:20], data[31], case_nid, case_issb));
        read_register(SSS_METRIC, data);
        check({name, "_sss_metric"}, data[23:0] == 24'(case_sss_metric),
              $sformatf("SSS_METRIC %0d, expected %0d", data[23:0], case_sss_metric));
        read_register(SSB_START, data);
        check({name, "_ssb_start"}, data[23:0] == 24'(case_p0 + ring_offset),
              $sformatf("SSB_START %0d, expected P0 %0d at ring offset %0d", data[23:0], case_p0 + ring_offset,
                        ring_offset));
        read_register(SSB_POS, data);
        check({name, "_ssb_pos"}, data[19:0] == 20'(peak_position),
              $sformatf("SSB_POS %0d, peak %0d", data[19:0], peak_position));
        compare_soft_bits({name, "_soft_bits"});
        read_register(DROP_COUNT, data);
        check({name, "_no_overrun"}, data == 0, $sformatf("DROP_COUNT %08h", data));
    endtask

    // FIGURE lines from the block's own counters
    task automatic print_figures();
        logic [31:0] data;
        read_register(SEARCH_CYCLES, data);
        $display("FIGURE search_cycles_per_sample %0d", data[7:0]);
        check("search_cycles", data[7:0] <= 19 && data[7:0] > 0,
              $sformatf("at most %0d core cycles for one 3.84 Msps sample", data[7:0]));
        read_register(DROP_COUNT, data);
        $display("FIGURE sample_drops %0d", data[15:0] + data[31:16]);
        check("sample_drops", data == 0, $sformatf("DROP_COUNT %08h", data));
    endtask

    // first symbols of the eight SSBs of a case C burst
    int ssb_symbols [8] = '{2, 8, 16, 22, 30, 36, 44, 50};

    // workload: the case stream, a firmware lock and the switch
    task automatic run_workload();
        logic [31:0] data;
        int          repeats;
        longint      spacing;
        int          count;
        int          offset;
        int          x_target;

        repeats = 4;
        void'($value$plusargs("repeats=%d", repeats));
        start_block();
        source.set_noise(0, seed);
        load_case("ssb_single");
        if (!case_loaded) begin
            return;
        end
        write_search_settings();
        write_register(CTRL, SEARCH_EN | ENGINE_EN);

        // repeats of the case stream on even ring offsets, close enough to
        // keep the engine busy about half the time
        spacing = ((case_length + 1000) / 2) * 2;
        for (int r = 0; r < repeats; r++) begin
            source.place(CASE_STREAM, r * spacing, 16);
        end
        start_stream();

        for (int r = 0; r < repeats; r++) begin
            check_case_run($sformatf("workload_ssb%0d", r), r * spacing, r * spacing, r == 0);
            write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
            if (r == 0) begin
                // Lock as firmware does after decoding the first SSB. Block
                // i_SSB of case C starts in its symbol of the list below, the
                // PSS's useful part one cyclic prefix later, and the peak
                // 2,570 counts and the measured pipeline delay after that.
                x_target = reference.boundary(ssb_symbols[case_issb]) + 180 + 2570 + measured_latency;
                offset = offset_for(peak_position, x_target);
                program_switch(1);
                predict_count(40, count);
                while (!quiet((count + offset) % FRAME, 20, 900)) begin
                    wait_cycles(50);
                    predict_count(40, count);
                end
                lock_with_offset(offset, (2 << 4) | case_nid2, SEARCH_EN | ENGINE_EN, x_target);
                reference.begin_compare(core_edge + 1);
                reference.latency_max = 0;
                reference.latency_min = 1 << 30;
                reference.latency_samples = 0;
            end
        end
        wait_cycles(20000);
        reference.end_compare();
        check("workload_switch", reference.mismatches == 0,
              $sformatf("fe_ctrl against the reference, events %0d %0d %0d %0d %0d %0d %0d %0d",
                        reference.events[0], reference.events[1], reference.events[2], reference.events[3],
                        reference.events[4], reference.events[5], reference.events[6], reference.events[7]));
        $display("FIGURE switch_latency_cycles %0d", reference.latency_max);
        check("switch_latency", reference.latency_samples > 0 && reference.latency_max == 3 && reference.latency_min == 3,
              $sformatf("%0d pin changes, %0d to %0d cycles after the count passed the event", reference.latency_samples,
                        reference.latency_min, reference.latency_max));
        print_figures();
    endtask

    // rx_fast, rx_slow: rx_clk 0.5% off nominal
    task automatic run_rx_rate(input string name);
        logic [31:0] data;
        start_block();
        source.set_noise(0, seed);
        load_case("ssb_single");
        if (!case_loaded) begin
            return;
        end
        write_search_settings();
        write_register(IRQ_ENABLE, IRQ_SAMPLE_DROP | IRQ_SSB_OVERRUN);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.place(CASE_STREAM, 0, 16);
        source.place(CASE_STREAM, ((case_length + 3000) / 2) * 2, 16);
        start_stream();
        check_case_run({name, "_ssb0"}, 0, 0, 1);
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
        check_case_run({name, "_ssb1"}, ((case_length + 3000) / 2) * 2, ((case_length + 3000) / 2) * 2, 1);
        read_register(IRQ_STATUS, data);
        check({name, "_no_drop_irq"}, (data & (IRQ_SAMPLE_DROP | IRQ_SSB_OVERRUN)) == 0,
              $sformatf("IRQ_STATUS %08h, irq %b", data, irq));
        print_figures();
    endtask

    // phase: equal antennas with phase and frequency offset
    task automatic run_phase();
        longint second_start;

        start_block();
        source.set_noise(0, seed);
        load_case("ssb_phase");
        if (!case_loaded) begin
            return;
        end
        write_search_settings();
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.place(CASE_STREAM, 0, 16);
        start_stream();
        check_case_run("phase", 0, 0, 1);

        // A run whose first case failed would only repeat the wait.
        if (errors > 0) begin
            return;
        end

        // ssb_single's stream again with odd gains, whose low bits move the
        // ring words, the metric and the soft bits
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
        second_start = (((source.samples > case_length) ? source.samples : case_length) / 2) * 2 + 200;
        load_case("ssb_odd_gain", "ssb_single", SECOND_STREAM);
        if (!case_loaded) begin
            return;
        end
        write_search_settings();
        source.place(SECOND_STREAM, second_start, 16);
        check_case_run("odd_gain", second_start, second_start, 1);
    endtask

    // nco_wrap: NCO steps on boundary, lead and wrap positions
    task automatic nco_episode(input string name, input logic [31:0] freq, input int landing_target,
                               output int skips, output int repeats);
        int     count;
        int     landing;
        int     cycles;
        real    rate;
        int     start_count;
        int     end_count;
        int     expected_events [8];
        int     wrong;

        write_register(NCO_FREQ, freq);
        reference.freq = longint'($signed(freq));
        rate = 1.0 + real'(longint'($signed(freq))) / 4294967296.0;
        predict_count(int'(40.0 * rate), count);
        landing = quiet_landing(landing_target);
        lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3, 0, 2000);

        // through the wrap and into the first symbols of the next frame
        start_count = reference.present_count();
        cycles = int'(real'(FRAME - start_count + 6000) / rate);
        compare_window(name, cycles);
        end_count = reference.present_count();

        // one event per output for each boundary passed
        wrong = 0;
        for (int i = 0; i < 8; i++) begin
            expected_events[i] = 0;
            for (int n = 1; n <= 280; n++) begin
                int position;
                position = reference.event_position(n, i);
                if (position > start_count + 1 || position <= end_count) begin
                    if (!(position > end_count && position <= start_count + 1)) begin
                        expected_events[i]++;
                    end
                end
            end
        end
        skips = reference.skips_at_wrap;
        repeats = reference.repeats_at_wrap;
        $display("NCO %s: freq %08h landing %0d, steps 0/1/2 %0d/%0d/%0d, at the wrap %0d skipped and %0d repeated counts, %0d wrap events",
                 name, freq, lock_landing, reference.step_counts[0], reference.step_counts[1], reference.step_counts[2],
                 skips, repeats, reference.wrap_events);
        write_register(CTRL, UNLOCK);
        reference.stop();
        wait_cycles(20);
    endtask

    // The model's settings and event list for four NCO words
    int          model_freq [4];
    int          model_start [4];
    logic [31:0] model_truth;
    logic [31:0] model_pattern [18];
    int          model_events;
    int          model_event [137][7];

    task automatic load_nco_case();
        int    file;
        string line;
        string key;
        int    value;
        int    fields [7];
        file = $fopen("tests/cases/nco_wrap/settings.txt", "r");
        while (file != 0 && !$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%s %d", key, value) == 2) begin
                for (int i = 0; i < 8; i++) begin
                    if (key == $sformatf("lead_%0d", i)) leads[i] = value;
                end
                for (int w = 0; w < 18; w++) begin
                    if (key == $sformatf("pattern_%0d", w)) model_pattern[w] = value;
                end
                for (int e = 0; e < 4; e++) begin
                    if (key == $sformatf("episode_%0d_freq", e)) model_freq[e] = value;
                    if (key == $sformatf("episode_%0d_start", e)) model_start[e] = value;
                end
                if (key == "truth") model_truth = value;
            end
        end
        if (file != 0) begin
            $fclose(file);
        end
        model_events = 0;
        file = $fopen("tests/cases/nco_wrap/events.txt", "r");
        while (file != 0 && !$feof(file) && model_events < 137) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%d %d %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4],
                        fields[5], fields[6]) == 7) begin
                for (int f = 0; f < 7; f++) begin
                    model_event[model_events][f] = fields[f];
                end
                model_events++;
            end
        end
        if (file != 0) begin
            $fclose(file);
        end
        for (int i = 0; i < 8; i++) begin
            truths[i] = model_truth[4 * i +: 4];
        end
    endtask

    // the switch settings of the model's case, to the block and the reference
    task automatic program_model_switch();
        for (int w = 0; w < 18; w++) begin
            write_register(PATTERN + 12'(4 * w), model_pattern[w]);
            for (int j = 0; j < 16; j++) begin
                if (16 * w + j < 280) begin
                    reference.pattern[16 * w + j] = model_pattern[w][2 * j +: 2];
                end
            end
        end
        for (int i = 0; i < 8; i++) begin
            write_register(LEAD + 12'(4 * i), leads[i]);
            reference.lead[i] = leads[i];
            reference.truth[i] = truths[i];
        end
        write_register(TRUTH, model_truth);
        write_register(SAFE_STATE, safe_value);
        reference.safe_state = safe_value;
    endtask

    task automatic run_nco_wrap();
        int          skips;
        int          repeats;
        int          skip_total;
        int          repeat_total;
        longint      edge0;
        int          count0;
        int          symbol0;
        longint      edge1;
        int          count1;
        int          symbol1;
        int          first;
        int          matched;
        int          listed;

        start_block();
        load_nco_case();
        check("nco_case", model_events > 100, $sformatf("%0d events in the model's list", model_events));

        // the reference against the model's event list, with no block involved
        for (int i = 0; i < 8; i++) begin
            reference.lead[i] = leads[i];
            reference.truth[i] = truths[i];
        end
        for (int w = 0; w < 18; w++) begin
            for (int j = 0; j < 16; j++) begin
                if (16 * w + j < 280) begin
                    reference.pattern[16 * w + j] = model_pattern[w][2 * j +: 2];
                end
            end
        end
        for (int e = 0; e < 4; e++) begin
            reference.replay(model_start[e], longint'(model_freq[e]), 12000);
            matched = 0;
            listed = 0;
            first = -1;
            for (int k = 0; k < model_events; k++) begin
                if (model_event[k][0] == e) begin
                    if (listed < reference.log_count
                        && model_event[k][1] == reference.log_cycle[listed]
                        && model_event[k][2] == reference.log_output[listed]
                        && model_event[k][3] == reference.log_symbol[listed]
                        && model_event[k][4] == reference.log_value[listed]
                        && model_event[k][5] == reference.log_position[listed]
                        && model_event[k][6] == reference.log_step[listed]) begin
                        matched++;
                    end else if (first < 0) begin
                        first = k;
                    end
                    listed++;
                end
            end
            check($sformatf("reference_against_model_%0d", e), matched == listed && listed == reference.log_count,
                  (first < 0) ? $sformatf("word %0d: %0d events equal to the model's list", model_freq[e], matched)
                              : $sformatf("word %0d: %0d of %0d equal, the reference has %0d, first difference at model line %0d",
                                          model_freq[e], matched, listed, reference.log_count, first));
        end

        // the block through the wrap with the same settings and words
        program_model_switch();
        skip_total = 0;
        repeat_total = 0;
        // Where the steps fall at the wrap depends on the cycle the lock acts
        // in, so episodes go on, each landing a little later, until both a
        // skipped and a repeated count have met the wrap.
        for (int e = 0; e < 16; e++) begin
            if (e >= 8 && skip_total > 0 && repeat_total > 0) begin
                break;
            end
            nco_episode($sformatf("nco_wrap_%0d", e), model_freq[e % 4], model_start[e % 4] + 13 * (e / 4), skips,
                        repeats);
            skip_total += skips;
            repeat_total += repeats;
        end
        check("wrap_skipped_count", skip_total > 0, $sformatf("%0d wrap crossings with a step of 2", skip_total));
        check("wrap_repeated_count", repeat_total > 0, $sformatf("%0d counts repeated at the wrap", repeat_total));

        // a jump that lands five counts before the last boundary of the frame
        write_register(NCO_FREQ, 0);
        reference.freq = 0;
        leads = '{0, 1, 2, 2000, 100, 1370, 1999, 7};
        program_switch(0);
        reference.free_outputs = 8'b1000_0111;
        reference.free_symbol = 279;
        begin
            int count;
            int boundary;
            predict_count(40, count);
            boundary = reference.boundary(279);
            lock_with_offset(offset_for(count, boundary - 40), (PERIOD_160MS << 4) | (31 << 8) | 3, 0, 2000);
            check("walk_landing", lock_landing < boundary + 250,
                  $sformatf("count %0d at the first snapshot, boundary at %0d", lock_landing, boundary));
            compare_window("walk_before_boundary",
                           int'(FRAME - reference.present_count() + 3000));
            reference.free_outputs = 0;
            write_register(CTRL, UNLOCK);
            reference.stop();
        end

        // an offset of 768,000 or more is taken as 0
        read_frame_pos(edge0, count0, symbol0);
        write_register(FRAME_OFFSET, 800000);
        write_register(CTRL, LOCK);
        wait_cycles(300);
        read_frame_pos(edge1, count1, symbol1);
        check("offset_out_of_range", count1 == (count0 + int'(edge1 - edge0)) % FRAME,
              $sformatf("count %0d after %0d cycles from %0d", count1, edge1 - edge0, count0));
        write_register(CTRL, UNLOCK);
    endtask

    // Peak of an expected N_ID2, and its position where the stream index of
    // its P0 is given
    task automatic expect_peak(input string name, input int nid2, input int limit_cycles,
                               input longint stream_p0 = -1);
        bit seen;
        wait_peak(limit_cycles, seen);
        check(name, seen && peak_nid2 == nid2,
              seen ? $sformatf("peak N_ID2 %0d at %0d, metric %0d", peak_nid2, peak_position, peak_metric)
                   : "no peak");
        if (seen && stream_p0 >= 0) begin
            check_peak_position(name, stream_p0);
        end
    endtask

    // model beam waveforms: PSS at line 18, N_ID 341 (N_ID2 2) and its
    // neighbour 122 with the same N_ID2
    localparam int BEAM0 = 4;
    localparam int BEAM1 = 5;
    localparam int NEIGHBOUR = 6;

    task automatic load_beams();
        int length;
        source.load(BEAM0, "tests/cases/beams/beam0.hex", length);
        source.load(BEAM1, "tests/cases/beams/beam1.hex", length);
        source.load(NEIGHBOUR, "tests/cases/beams/neighbour.hex", length);
        check("beam_waveforms", length == 1096, $sformatf("%0d samples a beam", length));
    endtask

    // the settings of the model's beam case
    task automatic beam_settings();
        gain0 = 24;
        gain1 = 24;
        search_shift = 7;
        peak_window = 16;
        threshold = 2048;
        soft_shift = 7;
        write_search_settings();
    endtask

    // beams: two beams, a neighbour and a crossing of another N_ID2; loss of lock
    task automatic run_beams();
        logic [31:0] data;
        longint      burst [8];
        int          bursts;
        int          position;
        int          expected_pos;
        int          count;
        int          offset;
        int          delta;
        int          before_total;
        int          before_other;
        int          after_total;
        int          after_other;
        int          steering;
        int          x_position;
        int          predicted;
        longint      edge_index;
        longint      expected_freq;
        int          error_value;
        int          expected_delta;
        int          landing;
        int          symbol;

        bursts = 2;
        expected_freq = 0;
        void'($value$plusargs("bursts=%d", bursts));
        start_block();
        load_beams();
        beam_settings();
        leads = '{0, 1, 2, 7, 100, 200, 300, 400};
        program_switch(1);
        write_register(LOOP_CFG, 32'h02000A01);

        // An acquisition burst, steering bursts 5 ms apart, then two bursts
        // without the locked beam. Beam 1 follows at 16,440 cycles, the
        // neighbour after it, and a PSS of N_ID2 0 crosses either inside the
        // locked beam's window or far from it. The second steering burst
        // comes two samples late, so that its error of about 20 drives the
        // proportional correction as well.
        burst[0] = 2000;
        for (int b = 1; b < 8; b++) begin
            burst[b] = 6000 + (b - 1) * 38400;
        end
        for (int b = 0; b <= bursts + 2; b++) begin
            if (b <= bursts) begin
                source.place(BEAM0, burst[b] + ((b == 2) ? 2 : 0), 16);
            end
            source.place(BEAM1, burst[b] + 1644, 16);
            source.place(NEIGHBOUR, burst[b] + 3644, 16);
            source.place(PSS0, burst[b] + ((b % 2 == 1) ? 4 : 5500), 16);
        end
        write_register(CTRL, SEARCH_EN);
        start_stream();

        expect_peak("beams_acquire", 2, 200000, useful_start(burst[0]));
        position = peak_position;

        // Lock so that the next burst of beam 0 falls on EXPECTED_POS, in a
        // gap between events, and wait for a landing away from events.
        expected_pos = 2000;
        while (!quiet(expected_pos, 400, 1700)) begin
            expected_pos += 37;
        end
        offset = offset_for(position + 10 * int'(burst[1] - burst[0]), expected_pos);
        predict_count(40, count);
        while (!quiet((count + offset) % FRAME, 20, 900)) begin
            wait_cycles(50);
            predict_count(40, count);
        end
        read_register(PEAK_COUNT, data);
        before_total = int'(data[15:0]);
        read_register(TRACK_STATUS, data);
        before_other = int'(data[31:16]);
        lock_with_offset(offset, (PERIOD_5MS << 4) | 2, SEARCH_EN, expected_pos);
        reference.begin_compare(core_edge + 1);

        steering = 0;
        for (int b = 1; b <= bursts + 2; b++) begin
            x_position = expected_pos + ((b - 1) % 2) * HALF_FRAME;
            if (b <= bursts) begin
                // hold the comparison while the loop may move the count
                wait_count(x_position - 300);
                reference.end_compare();
                wait_count(x_position + 1700);
                read_frame_pos(edge_index, count, symbol);
                predicted = reference.count_before(edge_index);
                read_register(TRACK_STATUS, data);
                error_value = int'($signed(data[8:0]));
                steering++;
                // The count moves by the pending correction -(e >> KP_SHIFT),
                // and by one more for a positive error, whose negative word
                // underflows the clear accumulator at once.
                delta = ((count - predicted) % FRAME + FRAME + FRAME / 2) % FRAME - FRAME / 2;
                expected_delta = -(error_value >>> 1) - ((error_value > 0) ? 1 : 0);
                check($sformatf("beams_steer_%0d", b), error_value >= -180 && error_value <= 180
                      && delta == expected_delta && data[15:12] == 0,
                      $sformatf("error %0d, count moved %0d against the reference (expected %0d), miss count %0d",
                                error_value, delta, expected_delta, data[15:12]));
                read_register(PEAK_POS, data);
                $display("BEAMS burst %0d: PEAK_POS %0d N_ID2 %0d, X %0d", b, data[19:0], data[21:20], x_position);
                reference.freq = 0;
                reference.reanchor(edge_index, count, edge_index - 1, edge_index - 1);
                wait_cycles(4);
                reference.begin_compare(core_edge + 1);
                expected_freq -= longint'(error_value) <<< 10;
                if (b == bursts) begin
                    // The misses only need the count to pass X + 16384. A
                    // new lock moves the count to just before the next X
                    // and clears the phase accumulator, and the NCO word
                    // then runs the count at 1.5 per cycle to the second.
                    read_register(NCO_FREQ, data);
                    check("beams_loop_word", longint'($signed(data)) == expected_freq,
                          $sformatf("NCO_FREQ %08h after the steering errors, expected %0d", data, expected_freq));
                    write_register(NCO_FREQ, 32'h7FFF_FFFF);
                    reference.end_compare();
                    reference.freq = 64'sh7FFF_FFFF;
                    landing = expected_pos - 6000 + FRAME;
                    while (!quiet(landing % FRAME, 100, 1200)) begin
                        landing += 37;
                    end
                    landing = landing % FRAME;
                    predict_count(90, count);
                    lock_with_offset(offset_for(count, landing), (PERIOD_5MS << 4) | 2, SEARCH_EN, expected_pos);
                    reference.begin_compare(core_edge + 1);
                end
            end else if (b == bursts + 1) begin
                // no steering peak: the count runs on and the pins stay checked
                wait_count(x_position + 16384 + 200);
                read_register(TRACK_STATUS, data);
                check("beams_first_miss", data[15:12] == 1,
                      $sformatf("miss count %0d after one missed burst", data[15:12]));
                read_status(data);
                check("beams_still_locked", data[LOCKED] == 1, $sformatf("STATUS %08h", data));
            end else begin
                wait_count(x_position + 16384 - 200);
                reference.end_compare();
                read_status(data);
                check("beams_locked_before_limit", data[LOCKED] == 1, $sformatf("STATUS %08h", data));
                wait_count(x_position + 16384 + 300);
                read_register(PEAK_COUNT, data);
                after_total = int'(data[15:0]);
                read_register(TRACK_STATUS, data);
                after_other = int'(data[31:16]);
            end
        end
        check("beams_switch", reference.mismatches == 0,
              (reference.mismatches == 0) ? "fe_ctrl matched the reference while locked" : reference.first_mismatch);

        // the second miss reaches MISS_LIMIT
        read_status(data);
        check("beams_lock_lost", data[LOCKED] == 0, $sformatf("STATUS %08h after two missed bursts", data));
        check("beams_safe_state", fe_ctrl === safe_value, $sformatf("fe_ctrl %02h, SAFE_STATE %02h", fe_ctrl, safe_value));
        read_register(IRQ_STATUS, data);
        check("beams_lock_lost_irq", (data & IRQ_LOCK_LOST) != 0, $sformatf("IRQ_STATUS %08h", data));
        check("beams_other_peaks", after_other - before_other == (after_total - before_total) - steering
              && after_total - before_total >= 4 * bursts,
              $sformatf("%0d peaks while locked, %0d counted in OTHER_PEAKS, %0d steered",
                        after_total - before_total, after_other - before_other, steering));
    endtask

    // cases: held results, engine filter, cfg reset on a lock, SSB period
    task automatic run_cases();
        logic [31:0] data;
        logic [31:0] held_id;
        logic [31:0] held_pos;
        logic [31:0] held_start;
        logic [31:0] first_words [SOFT_WORDS];
        int          failures;
        int          same;
        bit          done;
        int          first_position;
        int          count;
        int          landing;
        longint      filter_start;

        start_block();
        beam_settings();
        program_switch(0);

        // the engine's results belong to the peak that started it
        load_beams();
        beam_settings();
        source.place(BEAM0, 3000, 16);
        source.place(BEAM1, 3000 + 1644, 16);
        source.place(NEIGHBOUR, 12000, 16);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        start_stream();
        expect_peak("held_first_peak", 2, 200000, 3018);
        first_position = peak_position;
        expect_peak("held_second_beam", 2, 40000, 3018 + 1644);
        read_register(PEAK_COUNT, data);
        check("held_busy_count", data[31:16] == 1, $sformatf("PEAK_COUNT %08h, one peak while busy", data));
        wait_ssb_done(80000, done);
        check("held_done", done, "SSB_DONE on the first peak");
        read_register(SSB_ID, held_id);
        read_register(SSB_POS, held_pos);
        read_register(SSB_START, held_start);
        check("held_results", held_id == {1'b1, 9'd0, 2'd2, 7'd0, 3'd0, 10'd341} && held_pos[19:0] == 20'(first_position)
              && held_start[23:0] == 3018,
              $sformatf("SSB_ID %08h SSB_POS %0d SSB_START %0d, first peak at %0d", held_id, held_pos, held_start,
                        first_position));
        read_soft_bits(failures);
        for (int w = 0; w < SOFT_WORDS; w++) begin
            first_words[w] = soft_words[w];
        end
        expect_peak("held_third_peak", 2, 120000, 12018);
        wait_cycles(200);
        read_register(SKIP_COUNT, data);
        check("held_skip_count", data[15:0] == 1, $sformatf("SKIP_COUNT %0d", data[15:0]));
        read_register(IRQ_STATUS, data);
        check("held_skipped_irq", (data & IRQ_SSB_SKIPPED) != 0, $sformatf("IRQ_STATUS %08h", data));
        read_register(SSB_ID, data);
        check("held_id_unchanged", data === held_id, $sformatf("SSB_ID %08h, held %08h", data, held_id));
        read_register(SSB_POS, data);
        check("held_pos_unchanged", data === held_pos, $sformatf("SSB_POS %08h, held %08h", data, held_pos));
        read_register(SSB_START, data);
        check("held_start_unchanged", data === held_start, $sformatf("SSB_START %08h, held %08h", data, held_start));
        read_soft_bits(failures);
        same = 0;
        for (int w = 0; w < SOFT_WORDS; w++) begin
            same += (soft_words[w] === first_words[w]);
        end
        check("held_soft_bits", same == SOFT_WORDS && failures == 0,
              $sformatf("%0d of 216 words as before the later peaks", same));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
        wait_cycles(20);
        read_status(data);
        check("held_released", data[SOFTBITS_HELD] == 0, $sformatf("STATUS %08h", data));

        // with the filter on, a non-matching first peak leaves the engine
        // free for beam 1 inside the window
        write_register(ENGINE_CFG, (soft_shift << 16) | 2);
        predict_count(0, count);
        filter_start = ((source.samples + 3000) / 4) * 4 + 2;
        source.place(PSS0, filter_start, 16);
        source.place(BEAM1, filter_start + 1644, 16);
        write_register(ENGINE_WIN_START, (count + 30000 + 16440 - 2000) % FRAME);
        write_register(ENGINE_WIN_LEN, 6000);
        write_register(CTRL, SEARCH_EN | ENGINE_EN | ENGINE_FILTER);
        expect_peak("filter_other_peak", 0, 80000, useful_start(filter_start));
        wait_cycles(100);
        read_status(data);
        check("filter_engine_free", data[ENGINE_BUSY] == 0 && data[SOFTBITS_HELD] == 0,
              $sformatf("STATUS %08h after the non-matching peak", data));
        expect_peak("filter_matching_peak", 2, 40000, useful_start(filter_start + 1644));
        first_position = peak_position;
        wait_ssb_done(80000, done);
        read_register(SSB_POS, data);
        check("filter_started_on_match", done && data[19:0] == 20'(first_position),
              $sformatf("SSB_DONE %0d, SSB_POS %0d, matching peak at %0d", done, data[19:0], first_position));
        read_register(SSB_ID, data);
        check("filter_beam1_decoded", data == {1'b1, 9'd0, 2'd2, 7'd0, 3'd1, 10'd341}, $sformatf("SSB_ID %08h", data));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | ENGINE_FILTER | SOFTBIT_RELEASE);
        write_register(CTRL, SEARCH_EN);

        // cfg reset alone on a live lock
        cfg_reset_on_lock("cases_cfg_reset", 0);

        // SSB period: no misses in half frames with no burst due
        period_miss("period_160ms_not_due", (PERIOD_160MS << 4) | (7 << 8) | (2 << 16) | 3, 2000, 800, 0);
        period_miss("period_5ms_due", (PERIOD_5MS << 4) | 3, 2000, 800, 1);
        period_miss("period_160ms_due", (PERIOD_160MS << 4) | (7 << 8) | (7 << 16) | 3, 2000, 800, 1);
        period_miss("period_160ms_next_half", (PERIOD_160MS << 4) | (0 << 8) | (0 << 16) | 3, 2000,
                    HALF_FRAME - 1000, 0);
        period_miss("period_160ms_index_wraps", (PERIOD_160MS << 4) | (0 << 8) | (31 << 16) | 3, 2000,
                    HALF_FRAME - 1000, 1);

        // engine restarts at the edges of the span and of the factor
        restart_case("early_140");
        restart_case("early_141");
        restart_case("behind_7db");
        restart_case("behind_10db");
        restart_case("chain");
    endtask

    // Engine restart cases
    // A case of tests/cases/ssb_start with the model's results at LANES = 42
    // (tests/cases/README.rst): the window, the PSS's first useful sample in
    // it and its stream index, the search settings and the run's peak, cell,
    // peak counts and soft-bit words.
    int restart_start;
    int restart_line;
    int restart_p0;
    int restart_nid2;
    int restart_nid;
    int restart_issb;
    int restart_sss_metric;
    int restart_peaks;
    int restart_ignored;
    int restart_length;

    task automatic load_restart_case(input string name, output bit good);
        string       folder;
        string       line;
        string       key;
        int          file;
        int          value;
        int          words;
        logic [31:0] word;

        good = 0;
        restart_start = -1;
        restart_line = -1;
        restart_p0 = -1;
        restart_nid2 = -1;
        restart_nid = -1;
        restart_issb = -1;
        restart_sss_metric = -1;
        restart_peaks = -1;
        restart_ignored = -1;
        folder = {"tests/cases/ssb_start/", name};

        file = $fopen({folder, "/case.txt"}, "r");
        if (file == 0) begin
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%s %d", key, value) == 2) begin
                case (key)
                    "start":    restart_start = value;
                    "pss_line": restart_line = value;
                    default: ;
                endcase
            end
        end
        $fclose(file);

        file = $fopen({folder, "/expected_42.txt"}, "r");
        if (file == 0) begin
            return;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if ($sscanf(line, "%s %d", key, value) == 2) begin
                case (key)
                    "gain0":        gain0 = value;
                    "gain1":        gain1 = value;
                    "search_shift": search_shift = value;
                    "peak_window":  peak_window = value;
                    "threshold":    threshold = value;
                    "soft_shift":   soft_shift = value;
                    "p0":           restart_p0 = value;
                    "nid2":         restart_nid2 = value;
                    "nid":          restart_nid = value;
                    "issb":         restart_issb = value;
                    "sss_metric":   restart_sss_metric = value;
                    "peaks":        restart_peaks = value;
                    "ignored":      restart_ignored = value;
                    default: ;
                endcase
            end
        end
        $fclose(file);

        words = 0;
        file = $fopen({folder, "/softbits_42.hex"}, "r");
        if (file != 0) begin
            while (!$feof(file) && words < SOFT_WORDS) begin
                line = "";
                void'($fgets(line, file));
                if ($sscanf(line, "%h", word) == 1) begin
                    expected_words[words] = word;
                    words++;
                end
            end
            $fclose(file);
        end

        source.load(CASE_STREAM, {folder, "/window.hex"}, restart_length);
        good = restart_start >= restart_line && restart_line >= 0 && restart_line < restart_length
               && restart_p0 >= 0 && restart_nid2 >= 0 && restart_nid >= 0 && restart_issb >= 0
               && restart_sss_metric >= 0 && restart_peaks > 0 && restart_ignored >= 0 && words == SOFT_WORDS;
    endtask

    // The window is played once after silence, shifted by an even number of
    // samples from the model's stream, so the ring start moves by the same
    // amount and everything else stays as the model has it.
    task automatic restart_case(input string name);
        logic [31:0] data;
        logic [31:0] count_before;
        bit          good;
        bit          done;
        longint      base;
        longint      shift;
        longint      p0;

        load_restart_case(name, good);
        check({name, "_case"}, good, $sformatf("start %0d, line %0d, P0 %0d, N_ID %0d, %0d samples", restart_start,
                                               restart_line, restart_p0, restart_nid, restart_length));
        if (!good) begin
            return;
        end

        // silence long enough to empty the delay line and confirm any candidate
        source.set_noise(0, seed);
        write_register(CTRL, SEARCH_EN);
        write_search_settings();
        base = ((source.samples + 1200) / 2) * 2 + (restart_start - restart_line) % 2;
        shift = base - (restart_start - restart_line);
        p0 = restart_p0 + shift;
        source.wait_samples(base - 400);
        read_status(data);
        check({name, "_engine_free"}, data[ENGINE_BUSY] == 0 && data[SOFTBITS_HELD] == 0,
              $sformatf("STATUS %08h before the window", data));
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        read_register(PEAK_COUNT, count_before);
        source.place(CASE_STREAM, base, 16);
        source.wait_samples(base + restart_line);

        wait_ssb_done(80000, done);
        check({name, "_ssb_done"}, done, "SSB_DONE within 80,000 cycles of the PSS");
        if (!done) begin
            return;
        end
        read_register(SSB_ID, data);
        check({name, "_ssb_id"}, data[31] && data[9:0] == 10'(restart_nid) && data[12:10] == 3'(restart_issb)
              && data[21:20] == 2'(restart_nid2),
              $sformatf("SSB_ID %08h: N_ID %0d i_SSB %0d N_ID2 %0d, expected N_ID %0d i_SSB %0d N_ID2 %0d", data,
                        data[9:0], data[12:10], data[21:20], restart_nid, restart_issb, restart_nid2));
        read_register(SSS_METRIC, data);
        check({name, "_sss_metric"}, data[23:0] == 24'(restart_sss_metric),
              $sformatf("SSS_METRIC %0d, expected %0d", data[23:0], restart_sss_metric));
        read_register(SSB_START, data);
        check({name, "_ssb_start"}, data[23:0] == 24'(p0),
              $sformatf("SSB_START %0d, expected P0 %0d (the model's %0d moved by %0d)", data[23:0], p0, restart_p0,
                        shift));
        read_register(SSB_POS, data);
        peak_position = int'(data[19:0]);
        check_peak_position({name, "_ssb_pos"}, p0);
        compare_soft_bits({name, "_soft_bits"});
        wait_cycles(2000);
        read_register(PEAK_COUNT, data);
        check({name, "_peak_count"}, data[15:0] - count_before[15:0] == 16'(restart_peaks)
              && data[31:16] - count_before[31:16] == 16'(restart_ignored),
              $sformatf("%0d peaks, %0d ignored while busy, expected %0d and %0d", data[15:0] - count_before[15:0],
                        data[31:16] - count_before[31:16], restart_peaks, restart_ignored));
        read_register(DROP_COUNT, data);
        check({name, "_no_overrun"}, data == 0, $sformatf("DROP_COUNT %08h", data));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
        wait_cycles(20);
    endtask

    // Lock with no beam, landing before a window start, and read the miss
    // count once the count has passed X + 16384
    task automatic period_miss(input string name, input logic [31:0] lock_cfg, input int expected_pos,
                               input int landing_target, input int misses);
        logic [31:0] data;
        int          count;
        int          x_position;
        predict_count(40, count);
        lock_with_offset(offset_for(count, landing_target), lock_cfg, 0, expected_pos);
        x_position = (lock_landing >= HALF_FRAME) ? expected_pos + HALF_FRAME : expected_pos;
        if (landing_target >= HALF_FRAME - 1000 && lock_landing < HALF_FRAME) begin
            x_position = expected_pos + HALF_FRAME;
        end
        wait_count(x_position + 16384 + 100);
        read_register(TRACK_STATUS, data);
        check(name, data[15:12] == 4'(misses),
              $sformatf("miss count %0d, expected %0d, landing %0d", data[15:12], misses, lock_landing));
        write_register(CTRL, UNLOCK);
        reference.stop();
        wait_cycles(20);
    endtask

    // Edge of the next switch event at least 60 cycles ahead whose edge has
    // the given parity (0 for an edge shared with cfg_clk), from the
    // reference with a frequency word of 0
    function automatic longint next_event_edge(input int phase);
        longint best;
        longint candidate;
        int     now;
        int     n;
        best = -1;
        now = reference.present_count();
        for (int i = 0; i < 8; i++) begin
            n = reference.symbol_at((now + 60 + reference.lead[i]) % FRAME) + 1;
            for (int k = 0; k < 2; k++) begin
                candidate = edge_of_count(reference.event_position(n + k, i) % FRAME);
                if (candidate % 2 == phase && (best < 0 || candidate < best)) begin
                    best = candidate;
                end
            end
        end
        return best;
    endfunction

    // cfg reset on a locked tracker: lock drops, fe_ctrl shows the reset
    // SAFE_STATE of 0 until firmware locks again
    task automatic cfg_reset_on_lock(input string name, input int phase);
        logic [31:0] data;
        logic [31:0] peaks_before;
        int          count;
        int          landing;
        int          response;
        bit          first_ok;
        longint      assert_edge;
        longint      event_edge;
        int          safe_latency;

        program_switch(1);
        predict_count(40, count);
        landing = quiet_landing((count + 3000) % FRAME);
        lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3, SEARCH_EN, 2000);
        compare_window({name, "_locked"}, 6000);
        read_register(PEAK_COUNT, peaks_before);

        // Assert half a cycle before a switch event on the chosen phase, with
        // a soft-bit read in flight that the reset cuts off
        event_edge = next_event_edge(phase);
        wait_until_edge(event_edge - 12);
        axi.read_start(SOFTBIT + 12'h020);
        wait_until_edge(event_edge - 1);
        cfg_rst_n = 1'b0;
        assert_edge = core_edge;
        axi_abort = 1'b1;
        axi.read_finish(data, response);
        reference.stop();
        reference.safe_state = 8'h00;

        // the core drops lock through the timed reset level; 16 cycles allow
        // the synchronizer, the level and the output register
        while (fe_ctrl !== 8'h00 && core_edge < assert_edge + 64) begin
            @(negedge core_clk);
        end
        safe_latency = int'(core_edge - assert_edge);
        check({name, "_safe_latency"}, safe_latency <= 16,
              $sformatf("fe_ctrl at the reset SAFE_STATE 0 %0d cycles after cfg_rst_n fell before the event at %0d",
                        safe_latency, event_edge));
        reference.begin_compare(core_edge + 1);
        watch_ready = 1;
        ready_in_reset = 0;
        wait_cycles(30);
        watch_ready = 0;
        check({name, "_ready_low"}, ready_in_reset == 0, $sformatf("ready high in %0d cycles of cfg reset", ready_in_reset));

        // the first access after release waits for ready and must complete normally
        axi_abort = 1'b0;
        fork
            begin
                wait_cycles(1);
                cfg_rst_n = 1'b1;
            end
            begin
                axi.read(ID, data, response);
            end
        join
        check({name, "_first_access"}, response == OKAY && data === 32'h43530100,
              $sformatf("ID %08h, response %0d", data, response));
        read_register(SAFE_STATE, data);
        check({name, "_registers_reset"}, data == 0, $sformatf("SAFE_STATE %08h", data));
        read_register(GAIN, data);
        check({name, "_gain_reset"}, data == 32'h1010, $sformatf("GAIN %08h", data));
        read_status(data);
        check({name, "_lock_dropped"}, data[LOCKED] == 0 && data[SOFTBITS_HELD] == 0, $sformatf("STATUS %08h", data));
        read_register(PEAK_COUNT, data);
        check({name, "_core_state_kept"}, data[15:0] >= peaks_before[15:0],
              $sformatf("PEAK_COUNT %08h, %08h before", data, peaks_before));
        wait_cycles(300);
        check({name, "_safe_zero"}, reference.mismatches == 0 && fe_ctrl === 8'h00,
              $sformatf("fe_ctrl %02h from the reset on%s", fe_ctrl,
                        (reference.mismatches == 0) ? "" : {", ", reference.first_mismatch}));
        reference.end_compare();

        // firmware rewrites the configuration and locks again
        write_search_settings();
        program_switch(1);
        wait_cycles(20);
        check({name, "_safe_rewritten"}, fe_ctrl === safe_value, $sformatf("fe_ctrl %02h", fe_ctrl));
        predict_count(40, count);
        landing = quiet_landing((count + 3000) % FRAME);
        lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3, SEARCH_EN, 2000);
        compare_window({name, "_relocked"}, 6000);
        write_register(CTRL, SEARCH_EN | UNLOCK);
        reference.stop();
        reference.safe_state = safe_value;
    endtask

    // reset_cfg: cfg reset alone in mid-traffic
    task automatic run_reset_cfg();
        logic [31:0] data;
        logic [31:0] peaks_before;
        bit          seen;
        start_block();
        beam_settings();
        for (int b = 0; b < 14; b++) begin
            source.place(PSS0 + b % 3, 2000 + 1500 * b, 16);
        end
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        start_stream();
        wait_peak(100000, seen);
        check("reset_cfg_traffic", seen, "a peak and an engine run before the reset");
        write_register(IRQ_ENABLE, IRQ_PEAK);
        cfg_reset_on_lock("reset_cfg", 0);
        read_register(PEAK_COUNT, peaks_before);
        wait_cycles(40000);
        read_register(PEAK_COUNT, data);
        check("reset_cfg_search_continues", data[15:0] > peaks_before[15:0],
              $sformatf("PEAK_COUNT %08h, %08h before", data, peaks_before));
    endtask

    // Core reset with a soft-bit read in flight; checks during the reset and
    // pairs of a command write and a STATUS read across its end
    longint core_release_sample;

    task automatic core_reset_cycle(input string name, input int phase, input longint at_edge);
        logic [31:0] data;
        logic [31:0] held_word;
        int          word_index;
        longint      assert_edge;
        int          response;
        int          write_response;
        int          read_response;
        logic [31:0] status;
        int          normal;
        int          inconsistent;
        int          pairs;
        longint      release_edge;
        int          count;
        longint      snapshot_edge;
        int          symbol;
        longint      register_latency;

        // a soft-bit read in flight when the reset is asserted, on a word
        // that is not zero
        word_index = 0;
        do begin
            word_index++;
            read_register(SOFTBIT + 12'(4 * word_index), held_word);
        end while (held_word == 0 && word_index < SOFT_WORDS - 1);
        if (at_edge > 0) begin
            // the reset port falls half a cycle before the event's edge
            wait_until_edge(at_edge - 12);
            axi.read_start(SOFTBIT + 12'(4 * word_index));
            wait_until_edge(at_edge - 1);
        end else begin
            axi.read_start(SOFTBIT + 12'(4 * word_index));
            do @(negedge core_clk); while (cfg_clk != phase[0]);
        end
        core_rst_n = 1'b0;
        assert_edge = core_edge;
        axi.read_finish(data, response);
        check({name, "_read_in_flight"}, held_word != 0 && (response == SLVERR || (response == OKAY && data === held_word)),
              $sformatf("response %0d with %08h (held word %0d is %08h), accepted at %0d, reset at %0d, answered at %0d",
                        response, data, word_index, held_word, axi.ar_edge, assert_edge, axi.r_edge));

        // During the reset no soft-bit read goes to the core, so the slave
        // answers it in the next cycle as it does an ordinary register.
        wait_cycles(6);
        check({name, "_fe_ctrl_zero"}, fe_ctrl === 8'h00, $sformatf("fe_ctrl %02h", fe_ctrl));
        read_register(ID, data);
        register_latency = axi.r_edge - axi.ar_edge;
        axi.read(SOFTBIT, data, response);
        check({name, "_softbit_slverr"}, response == SLVERR && axi.r_edge - axi.ar_edge == register_latency,
              $sformatf("response %0d after %0d cycles, %0d for a register", response, axi.r_edge - axi.ar_edge,
                        register_latency));
        axi.write(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE, 4'hF, response);
        check({name, "_command_slverr"}, response == SLVERR, $sformatf("response %0d", response));
        read_register(CTRL, data);
        check({name, "_ctrl_fields_written"}, data[2:0] == 3'b011, $sformatf("CTRL %08h", data));
        axi.write(NCO_FREQ, 32'h100, 4'hF, response);
        check({name, "_nco_slverr"}, response == SLVERR, $sformatf("response %0d", response));
        axi.write(SAFE_STATE, 32'h3C, 4'hF, response);
        check({name, "_ordinary_write"}, response == OKAY, $sformatf("response %0d", response));
        read_register(SAFE_STATE, data);
        check({name, "_ordinary_written"}, data == 32'h3C, $sformatf("SAFE_STATE %08h", data));
        read_status(data);
        check({name, "_status_in_reset"}, data[4:0] == 5'b01000, $sformatf("STATUS %08h", data));
        begin
            logic [11:0] status_registers [9] = '{PEAK_POS, PEAK_METRIC, PEAK_COUNT, TRACK_STATUS, SSB_ID,
                                                  SSB_START, FRAME_POS, SKIP_COUNT, NCO_FREQ};
            int nonzero;
            nonzero = 0;
            for (int r = 0; r < 9; r++) begin
                read_register(status_registers[r], data);
                if (data != 0) begin
                    nonzero++;
                    $display("CORE_RESET %03h reads %08h", status_registers[r], data);
                end
            end
            check({name, "_core_fields_reset"}, nonzero == 0, $sformatf("%0d core fields not at reset value", nonzero));
        end

        // release on the chosen phase, then paired command writes and STATUS reads
        do @(negedge core_clk); while (cfg_clk != phase[0]);
        core_rst_n = 1'b1;
        release_edge = core_edge;
        core_release_sample = source.samples;
        normal = 0;
        inconsistent = 0;
        pairs = 0;
        while (normal < 2 && pairs < 40) begin
            fork
                axi.write(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE, 4'hF, write_response);
                axi.read(STATUS, status, read_response);
            join
            pairs++;
            if (axi.aw_edge != axi.ar_edge) begin
                $display("CORE_RESET pair %0d accepted at %0d and %0d", pairs, axi.aw_edge, axi.ar_edge);
            end
            if (status[CORE_IN_RESET]) begin
                inconsistent += (write_response != SLVERR);
            end else begin
                inconsistent += (write_response != OKAY);
                normal++;
            end
        end
        check({name, "_first_cycle_after"}, normal == 2 && inconsistent == 0,
              $sformatf("%0d pairs after release, %0d with a response that disagrees with CORE_IN_RESET", pairs,
                        inconsistent));
        axi.read(SOFTBIT, data, response);
        check({name, "_softbit_after"}, response == OKAY, $sformatf("response %0d", response));
        read_frame_pos(snapshot_edge, count, symbol);
        check({name, "_count_restarted"}, count <= int'(snapshot_edge - release_edge) + 2 && count > 0,
              $sformatf("count %0d, %0d cycles after release", count, snapshot_edge - release_edge));
        wait_cycles(10);
        check({name, "_safe_after"}, fe_ctrl === 8'h3C, $sformatf("fe_ctrl %02h, SAFE_STATE 3C", fe_ctrl));
        read_status(data);
        check({name, "_released_buffer"}, data[LOCKED] == 0 && data[SOFTBITS_HELD] == 0, $sformatf("STATUS %08h", data));
    endtask

    // reset_core: core reset alone in mid-traffic
    task automatic run_reset_core();
        logic [31:0] data;
        bit          done;
        int          count;
        int          landing;
        longint      reset_sample;
        longint      expected_start;
        start_block();
        load_beams();
        beam_settings();
        source.place(BEAM0, 2000, 16);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        start_stream();
        wait_ssb_done(300000, done);
        check("reset_core_engine_ran", done, "SSB_DONE before the reset");
        program_switch(1);
        predict_count(40, count);
        landing = quiet_landing((count + 3000) % FRAME);
        lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3, SEARCH_EN | ENGINE_EN, 2000);
        compare_window("reset_core_locked", 4000);
        core_reset_cycle("reset_core", 0, 0);

        // Search and the ring restart from index 0. The rx side leaves reset
        // through its own synchronizer, which may drop up to four samples.
        reset_sample = source.samples;
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.place(PSS2, reset_sample + 3000, 16);
        wait_ssb_done(200000, done);
        read_register(SSB_START, data);
        expected_start = reset_sample - core_release_sample + 3018;
        check("reset_core_ring_restart", done && data[23:0] <= 24'(expected_start) && data[23:0] >= 24'(expected_start - 4),
              $sformatf("SSB_START %0d for a PSS whose useful part starts %0d samples after the release",
                        data[23:0], expected_start));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
        core_reset_cycle("reset_core_odd", 1, 0);

        // Core reset pulses of one cycle, at three points of a search sample,
        // each followed by a PSS of another N_ID2. A pulse must restart the
        // combiner's sequence count with the rest of the core, whatever work
        // is in its pipeline.
        write_register(CTRL, SEARCH_EN);
        for (int k = 0; k < 3; k++) begin
            source.wait_samples(source.samples + 41);
            wait_cycles(7 * k);
            core_rst_n = 1'b0;
            wait_cycles(1);
            core_rst_n = 1'b1;
            wait_cycles(4);
            write_register(IRQ_STATUS, IRQ_PEAK);
            source.place(PSS0 + k, source.samples + 400, 16);
            expect_peak($sformatf("reset_core_pulse_%0d", k), k, 40000);
            read_register(PEAK_COUNT, data);
            check($sformatf("reset_core_pulse_%0d_count", k), data == 1,
                  $sformatf("PEAK_COUNT %08h since the pulse", data));
        end
    endtask

    // reset_rx: rx reset alone in mid-traffic
    task automatic run_reset_rx();
        logic [31:0] data;
        bit          done;
        int          count;
        int          landing;
        longint      pss_before;
        longint      pss_after;
        longint      accepted;
        longint      first_after;
        longint      ring_before;
        longint      expected_start;
        int          response;
        int          reads;
        int          failures;
        int          drops;
        bit          seen;

        start_block();
        beam_settings();
        write_register(IRQ_ENABLE, IRQ_SAMPLE_DROP);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        start_stream();

        // Nine samples on consecutive rx cycles into the empty FIFO all fit.
        // The first word's pop is back on the rx side through the two
        // synchronizers about six rx cycles after its write, before the
        // ninth sample comes.
        source.wait_samples(300);
        source.burst = 9;
        source.wait_samples(340);
        read_register(DROP_COUNT, data);
        check("reset_rx_burst_fits", data == 0 && irq === 1'b0,
              $sformatf("DROP_COUNT %08h, irq %b after nine samples in nine rx cycles", data, irq));

        // A long burst fills the FIFO. The samples that find it full are
        // dropped and counted, and the ring index then lags the stream by
        // exactly that count, which the PSS after it shows. The FIFO drains
        // only at the margin of the core's pace, so allow it 300 samples.
        source.wait_samples(400);
        source.burst = 80;
        source.wait_samples(480);
        seen = irq;
        source.wait_samples(800);
        read_register(DROP_COUNT, data);
        drops = int'(data[15:0]);
        read_register(IRQ_STATUS, data);
        check("reset_rx_burst_irq", seen && (data & IRQ_SAMPLE_DROP) != 0,
              $sformatf("irq %b at the end of the burst, IRQ_STATUS %08h, %0d of 80 samples dropped", seen, data,
                        drops));
        write_register(DROP_COUNT, 0);
        write_register(IRQ_STATUS, IRQ_SAMPLE_DROP);
        write_register(IRQ_ENABLE, 0);
        read_register(DROP_COUNT, data);
        check("reset_rx_drop_count_clears", data == 0, $sformatf("DROP_COUNT %08h after a write", data));

        // an even ring start, whatever the count
        pss_before = 2000 + drops % 2;
        source.place(PSS1, pss_before, 16);
        wait_ssb_done(300000, done);
        read_register(SSB_START, data);
        check("reset_rx_ring_index", done && drops > 0 && data[23:0] == 24'(useful_start(pss_before) - drops),
              $sformatf("SSB_START %0d for a PSS starting at sample %0d, %0d samples dropped in the burst",
                        data[23:0], useful_start(pss_before), drops));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);

        program_switch(1);
        predict_count(40, count);
        landing = quiet_landing((count + 3000) % FRAME);
        lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3, SEARCH_EN | ENGINE_EN, 2000);
        reference.clear_counts();
        reference.begin_compare(core_edge + 1);

        // assert three rx cycles after a valid, off any clock edge
        source.wait_samples(source.samples + 60);
        @(posedge rx_clk iff source.cycle_in_sample == 3);
        @(negedge rx_clk);
        @(negedge rx_clk);
        #(7.3);
        accepted = source.samples - drops;
        rx_rst_n = 1'b0;
        fork
            begin
                repeat (24) @(negedge rx_clk);
                // release two rx cycles before a valid, so the valid is in the
                // first cycle after the two-flop synchronizer lets go
                @(posedge rx_clk iff source.cycle_in_sample == 2);
                @(negedge rx_clk);
                rx_rst_n = 1'b1;
                first_after = source.samples;
            end
            begin
                reads = 0;
                failures = 0;
                repeat (20) begin
                    axi.read(ID, data, response);
                    reads++;
                    failures += (response != OKAY || data !== 32'h43530100);
                end
            end
        join
        check("reset_rx_axi_unaffected", failures == 0, $sformatf("%0d of %0d reads across the rx reset failed", failures, reads));

        // the first sample after release lands at ring index accepted
        pss_after = first_after + 2000 + accepted % 2;
        source.place(PSS2, pss_after, 16);
        wait_ssb_done(300000, done);
        read_register(SSB_START, data);
        check("reset_rx_first_sample", done && data[23:0] == 24'(accepted + useful_start(pss_after) - first_after),
              $sformatf("SSB_START %0d, expected %0d from %0d samples before the reset and none lost after it",
                        data[23:0], accepted + useful_start(pss_after) - first_after, accepted));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);

        // A second reset just after a valid's capture edge, with that word on
        // its way into the FIFO. Words in the FIFO are discarded, so up to two
        // may be lost, and none may come out twice or stale. The PSS is placed
        // for an even start with none lost. P0 is even, so an odd start can
        // read one higher.
        source.wait_samples(source.samples + 40);
        @(posedge rx_clk iff source.cycle_in_sample == 1);
        #(3.0);
        ring_before = accepted + source.samples - first_after;
        accepted = source.samples;
        rx_rst_n = 1'b0;
        repeat (24) @(negedge rx_clk);
        @(posedge rx_clk iff source.cycle_in_sample == 2);
        @(negedge rx_clk);
        rx_rst_n = 1'b1;
        first_after = source.samples;
        pss_after = first_after + 2000 + ring_before % 2;
        source.place(PSS1, pss_after, 16);
        wait_ssb_done(300000, done);
        read_register(SSB_START, data);
        expected_start = ring_before + useful_start(pss_after) - first_after;
        check("reset_rx_words_in_fifo", done && data[23:0] <= 24'(expected_start + 1)
              && data[23:0] >= 24'(expected_start - 2),
              $sformatf("SSB_START %0d, %0d to %0d with up to two words in the FIFO discarded", data[23:0],
                        expected_start - 2, expected_start + 1));

        read_register(DROP_COUNT, data);
        check("reset_rx_no_drop_count", data == 0, $sformatf("DROP_COUNT %08h", data));
        read_register(IRQ_STATUS, data);
        check("reset_rx_no_drop_irq", (data & IRQ_SAMPLE_DROP) == 0, $sformatf("IRQ_STATUS %08h", data));
        read_status(data);
        check("reset_rx_lock_held", data[LOCKED] == 1, $sformatf("STATUS %08h", data));
        reference.end_compare();
        check("reset_rx_switch", reference.mismatches == 0,
              (reference.mismatches == 0) ? $sformatf("fe_ctrl matched through the reset, %0d events on output 0",
                                                      reference.events[0])
                                          : reference.first_mismatch);
    endtask

    // reset_phase: resets on both core phases of a cfg cycle, at events, reads and interrupts
    task automatic run_reset_phase();
        logic [31:0] data;
        int          count;
        int          landing;
        longint      event_edge;
        bit          done;
        bit          seen;

        start_block();
        load_beams();
        beam_settings();
        source.place(BEAM0, 2000, 16);
        for (int b = 1; b < 8; b++) begin
            source.place(PSS0 + b % 3, 2000 + 2500 * b, 16);
        end
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        start_stream();
        wait_ssb_done(300000, done);
        check("reset_phase_engine_ran", done, "SSB_DONE before the resets");

        for (int phase = 0; phase < 2; phase++) begin
            // core reset at an fe_ctrl event, with a soft-bit read in flight
            program_switch(1);
            predict_count(40, count);
            landing = quiet_landing((count + 3000) % FRAME);
            lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3,
                             SEARCH_EN | ENGINE_EN, 2000);
            event_edge = next_event_edge(phase);
            core_reset_cycle($sformatf("reset_phase_core_%0d", phase), phase, event_edge);
            reference.stop();
            reference.safe_state = 8'h3C;
            safe_value = 8'h3C;
            write_register(CTRL, SEARCH_EN | ENGINE_EN);

            // cfg reset with an interrupt pending
            write_register(IRQ_ENABLE, IRQ_PEAK);
            wait_irq(100000, seen);
            check($sformatf("reset_phase_irq_%0d", phase), seen, "PEAK interrupt pending before the cfg reset");
            cfg_reset_on_lock($sformatf("reset_phase_cfg_%0d", phase), phase);
            check($sformatf("reset_phase_irq_cleared_%0d", phase), irq === 1'b0, $sformatf("irq %b", irq));
            safe_value = 8'hA5;
            write_register(CTRL, SEARCH_EN | ENGINE_EN);
        end
    endtask

    // axi: registers, masks and the outcomes where requests meet
    typedef struct {
        logic [11:0] address;
        logic [31:0] reset;
        logic [31:0] written;
        logic [31:0] expected;
    } register_t;

    task automatic run_axi();
        register_t registers [] = '{
            '{CTRL, 32'h0, 32'hFFFF_FFFF, 32'h7},
            '{IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, 32'h3F},
            '{GAIN, 32'h1010, 32'hFFFF_FFFF, 32'hFFFF},
            '{SEARCH_CFG, 32'h4006, 32'hFFFF_FFFF, 32'h7F0F},
            '{THRESHOLD, 32'h400, 32'hFFFF_FFFF, 32'hFFFF},
            '{FRAME_OFFSET, 32'h0, 32'hFFF5_A5A5, 32'h5A5A5},
            '{EXPECTED_POS, 32'h0, 32'hFFFF_FFFF, 32'h7FFFF},
            '{LOCK_CFG, 32'h0, 32'hFFFF_FFFF, 32'h1F1F73},
            '{LOOP_CFG, 32'h04000A01, 32'hFFFF_1414, 32'h0F001414},
            '{SAFE_STATE, 32'h0, 32'hFFFF_FFFF, 32'hFF},
            '{TRUTH, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
            '{ENGINE_CFG, 32'h000A0000, 32'hFFFF_FFFF, 32'h000F0003},
            '{ENGINE_WIN_START, 32'h0, 32'hFFF5_A5A5, 32'h5A5A5},
            '{ENGINE_WIN_LEN, 32'h0, 32'hFFFF_FFFF, 32'hFFFFF},
            '{PATTERN, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF},
            '{PATTERN + 12'h044, 32'h0, 32'hFFFF_FFFF, 32'h0000FFFF}
        };
        logic [11:0] read_only [] = '{ID, STATUS, PEAK_POS, PEAK_METRIC, PEAK_COUNT, TRACK_STATUS, SSB_ID, SSB_POS,
                                     SSB_START, SSS_METRIC, SKIP_COUNT};
        logic [11:0] unmapped [] = '{12'h098, 12'h3FC, 12'h448, 12'h7FC, 12'hB60, 12'hBFC, 12'hC00, 12'hFFC};
        logic [31:0] data;
        logic [31:0] read_data;
        logic [31:0] previous;
        int          response;
        int          write_response;
        int          wrong;
        int          count;
        int          landing;
        longint      write_edge;
        longint      read_edge;
        bit          done;
        bit          seen;

        start_block();

        // reset values
        wrong = 0;
        foreach (registers[r]) begin
            read_register(registers[r].address, data);
            if (data !== registers[r].reset) begin
                wrong++;
                $display("AXI reset %03h reads %08h, expected %08h", registers[r].address, data, registers[r].reset);
            end
        end
        for (int i = 0; i < 8; i++) begin
            read_register(LEAD + 12'(4 * i), data);
            wrong += (data !== 0);
        end
        foreach (read_only[r]) begin
            read_register(read_only[r], data);
            if (read_only[r] != ID && data !== 0) begin
                wrong++;
                $display("AXI reset %03h reads %08h, expected 0", read_only[r], data);
            end
        end
        read_register(NCO_FREQ, data);
        wrong += (data !== 0);
        check("axi_reset_values", wrong == 0, $sformatf("%0d registers off their reset value", wrong));

        // write masks: ones, then zeros
        wrong = 0;
        foreach (registers[r]) begin
            write_register(registers[r].address, registers[r].written);
            read_register(registers[r].address, data);
            if (data !== registers[r].expected) begin
                wrong++;
                $display("AXI mask %03h reads %08h, expected %08h", registers[r].address, data,
                         registers[r].expected);
            end
            write_register(registers[r].address, 0);
            read_register(registers[r].address, data);
            wrong += (data !== 0);
            write_register(registers[r].address, registers[r].reset);
        end
        check("axi_write_masks", wrong == 0, $sformatf("%0d registers with a wrong mask", wrong));

        // lead clamp and NCO word
        write_register(LEAD + 12'h004, 12'hFFF);
        read_register(LEAD + 12'h004, data);
        check("axi_lead_clamp", data == 2700, $sformatf("LEAD_1 %0d after writing 4095", data));
        // 3,072 has bit 10 set, and each lead has a clamp of its own
        for (int i = 0; i < 8; i++) begin
            write_register(LEAD + 12'(4 * i), 12'hC00);
            read_register(LEAD + 12'(4 * i), data);
            check($sformatf("axi_lead%0d_clamp_3072", i), data == 2700,
                  $sformatf("LEAD_%0d %0d after writing 3072", i, data));
            write_register(LEAD + 12'(4 * i), 0);
        end
        // 2,701 is the smallest value that clamps
        write_register(LEAD + 12'h004, 2701);
        read_register(LEAD + 12'h004, data);
        check("axi_lead_clamp_2701", data == 2700, $sformatf("LEAD_1 %0d after writing 2701", data));
        write_register(LEAD + 12'h004, 2700);
        read_register(LEAD + 12'h004, data);
        check("axi_lead_2700", data == 2700, $sformatf("LEAD_1 %0d after writing 2700", data));
        write_register(LEAD + 12'h004, 0);
        write_register(NCO_FREQ, 32'h1234_5678);
        wait_cycles(10);
        read_register(NCO_FREQ, data);
        check("axi_nco_word", data == 32'h1234_5678, $sformatf("NCO_FREQ %08h", data));
        write_register(NCO_FREQ, 0);

        // read-only, unmapped and write-clear registers
        wrong = 0;
        foreach (read_only[r]) begin
            read_register(read_only[r], previous);
            write_register(read_only[r], 32'hFFFF_FFFF);
            read_register(read_only[r], data);
            wrong += (data !== previous);
        end
        check("axi_read_only", wrong == 0, $sformatf("%0d read-only registers changed by a write", wrong));
        wrong = 0;
        foreach (unmapped[r]) begin
            axi.write(unmapped[r], 32'hFFFF_FFFF, 4'hF, response);
            wrong += (response != OKAY);
            axi.read(unmapped[r], data, response);
            wrong += (response != OKAY || data !== 0);
        end
        check("axi_unmapped", wrong == 0, $sformatf("%0d unmapped accesses not OKAY with 0", wrong));

        // byte strobes, and address bits 1:0
        write_register(TRUTH, 32'h1234_5678);
        axi.write(TRUTH, 32'hAAAA_AAAA, 4'b0101, response);
        read_register(TRUTH, data);
        check("axi_strobes", data == 32'h12AA_56AA, $sformatf("TRUTH %08h after a strobed write", data));
        axi.write(SAFE_STATE + 12'h3, 32'h5A, 4'hF, response);
        read_register(SAFE_STATE + 12'h2, data);
        check("axi_low_address_bits", data == 32'h5A, $sformatf("SAFE_STATE %08h through 047", data));
        write_register(TRUTH, 0);
        write_register(SAFE_STATE, 0);

        // a read and a write accepted in the same cycle
        wrong = 0;
        write_edge = 0;
        read_edge = 0;
        for (int k = 0; k < 3; k++) begin
            logic [11:0] address;
            address = (k == 0) ? SAFE_STATE : (k == 1) ? TRUTH : PATTERN + 12'h010;
            write_register(address, 32'h11);
            fork
                axi.write(address, 32'h22, 4'hF, write_response);
                axi.read(address, read_data, response);
            join

            // The read-back below moves ar_edge, so keep the pair's edges first.
            write_edge = axi.aw_edge;
            read_edge = axi.ar_edge;
            read_register(address, data);
            if (write_edge != read_edge || read_data != 32'h11 || data != 32'h22) begin
                wrong++;
                $display("AXI same cycle %03h: accepted at %0d and %0d, read %08h then %08h", address, write_edge,
                         read_edge, read_data, data);
            end
            write_register(address, 0);
        end
        check("axi_read_write_same_cycle", wrong == 0,
              $sformatf("3 pairs, the last accepted together at edge %0d, each read returning the value from before its write",
                        read_edge));

        // The model's beam case: beam 0 starts the engine, the stronger cell
        // of N_ID2 0 and beam 1 come while it is busy, and the neighbour
        // while the soft bits are held. Interrupt status is write-one-to-clear
        // and irq follows the enables.
        source.set_noise(0, seed);
        load_case("ssb_beams");
        write_search_settings();
        source.place(CASE_STREAM, 0, 16);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        start_stream();
        write_register(IRQ_ENABLE, IRQ_PEAK);
        wait_irq(200000, seen);
        peak_seen_edge = core_edge;
        check("axi_irq_pin", seen, "irq with PEAK enabled");
        write_register(IRQ_ENABLE, 0);
        wait_cycles(6);
        check("axi_irq_masked", irq === 1'b0, $sformatf("irq %b with no enable", irq));
        write_register(IRQ_STATUS, 0);
        read_register(IRQ_STATUS, data);
        check("axi_rw1c_keeps", (data & IRQ_PEAK) != 0, $sformatf("IRQ_STATUS %08h after writing 0", data));
        write_register(IRQ_STATUS, IRQ_PEAK);
        read_register(IRQ_STATUS, data);
        check("axi_rw1c_clears", (data & IRQ_PEAK) == 0, $sformatf("IRQ_STATUS %08h after writing 1", data));

        // soft-bit reads while the engine writes, then held and consistent
        wrong = 0;
        begin
            longint limit;
            int     k;
            limit = core_edge + 60000;
            k = 0;
            while (core_edge < limit) begin
                axi.read(SOFTBIT + 12'(4 * (k % SOFT_WORDS)), data, response);
                wrong += (response != OKAY);
                k++;
                read_register(STATUS, data);
                if (data[SOFTBITS_HELD]) begin
                    break;
                end
            end
            check("axi_softbit_during_run", wrong == 0 && data[SOFTBITS_HELD],
                  $sformatf("%0d soft-bit reads during the run, %0d not OKAY, held %0d cycles after the first peak",
                            k, wrong, core_edge - peak_seen_edge));
        end
        wait_cycles(30000);
        read_register(PEAK_COUNT, data);
        read_register(SKIP_COUNT, read_data);
        check("axi_peak_while_busy", data == 32'h0002_0004 && read_data == 1,
              $sformatf("PEAK_COUNT %08h, SKIP_COUNT %0d; the model has 4 peaks, 2 while busy and 1 while held",
                        data, read_data));
        read_register(SSB_ID, data);
        check("axi_beams_ssb_id", data[9:0] == 10'(case_nid) && data[12:10] == 3'(case_issb) && data[31],
              $sformatf("SSB_ID %08h, expected N_ID %0d i_SSB %0d", data, case_nid, case_issb));
        read_register(SSS_METRIC, data);
        check("axi_beams_sss_metric", data == case_sss_metric,
              $sformatf("SSS_METRIC %0d, expected %0d", data, case_sss_metric));
        compare_soft_bits("axi_beams_soft_bits");
        begin
            logic [31:0] first [SOFT_WORDS];
            int          failures;
            first = soft_words;
            read_soft_bits(failures);
            wrong = 0;
            for (int w = 0; w < SOFT_WORDS; w++) begin
                wrong += (first[w] !== soft_words[w]);
            end
            check("axi_softbit_held", wrong == 0 && failures == 0,
                  $sformatf("%0d words differ between two reads while held", wrong));
        end

        // a command bit acts only with its byte strobed; UNLOCK wins over LOCK
        axi.write(CTRL, SEARCH_EN | ENGINE_EN | LOCK, 4'b0001, response);
        wait_cycles(20);
        read_status(data);
        check("axi_command_strobe", data[LOCKED] == 0, $sformatf("STATUS %08h after LOCK without its byte", data));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | LOCK | UNLOCK);
        wait_cycles(20);
        read_status(data);
        check("axi_unlock_wins_unlocked", data[LOCKED] == 0, $sformatf("STATUS %08h", data));
        write_register(LOCK_CFG, (PERIOD_160MS << 4) | (31 << 8) | 3);
        write_register(CTRL, SEARCH_EN | ENGINE_EN | LOCK);
        wait_cycles(20);
        write_register(CTRL, SEARCH_EN | ENGINE_EN | LOCK | UNLOCK);
        wait_cycles(20);
        read_status(data);
        check("axi_unlock_wins_locked", data[LOCKED] == 0, $sformatf("STATUS %08h", data));
        read_register(CTRL, data);
        check("axi_command_reads_zero", data == (SEARCH_EN | ENGINE_EN), $sformatf("CTRL %08h", data));

        // Pattern writes against the event of their symbol. Leads above
        // 2,700 on outputs 3 and 6 must act as 2,700, which the reference
        // takes.
        leads[3] = 4095;
        leads[6] = 2701;
        axi_pattern_collision();

        // SEARCH_CYCLES clears on a write and stays 0 with no samples to search
        source.silent = 1;
        wait_cycles(200);
        write_register(SEARCH_CYCLES, 0);
        wait_cycles(100);
        read_register(SEARCH_CYCLES, data);
        source.silent = 0;
        wait_cycles(400);
        read_register(SEARCH_CYCLES, read_data);
        check("axi_write_clears", data == 0 && read_data[7:0] > 0 && read_data[7:0] <= 19,
              $sformatf("SEARCH_CYCLES %0d after a clearing write with the stream stopped, %0d once it runs again",
                        data, read_data[7:0]));

        axi_search_clamps();
        axi_window_clamp();
    endtask

    // SEARCH_SHIFT 15 acts as 11 and PEAK_WINDOW 0 as 1. With GAIN 255 the
    // model finds one peak in ssb_single at these settings, of metric
    // 25,900, confirmed when ring index 1,279 of the stream arrives; with
    // the shift taken as 15 every search sample is 0 and no peak comes.
    localparam int CLAMPED_METRIC = 25900;
    localparam int CLAMPED_CONFIRM = 1279;

    task automatic axi_search_clamps();
        logic [31:0] data;
        longint      start;
        longint      arrival;
        int          peaks_before;
        int          delay;
        bit          seen;

        load_case("ssb_single", "", SECOND_STREAM);
        if (!case_loaded) begin
            return;
        end
        gain0 = 255;
        gain1 = 255;
        search_shift = 15;
        peak_window = 0;
        write_search_settings();
        write_register(CTRL, SEARCH_EN);
        write_register(IRQ_STATUS, 32'h3F);
        read_register(PEAK_COUNT, data);
        peaks_before = int'(data[15:0]);
        start = ((source.samples + 1000) / 2) * 2;
        source.place(SECOND_STREAM, start, 16);
        wait_peak(80000, seen);
        arrival = source.edge_of_sample(start + CLAMPED_CONFIRM);
        delay = int'(peak_seen_edge - arrival);
        check("axi_search_shift_clamp", seen && peak_nid2 == 2 && peak_metric == CLAMPED_METRIC,
              $sformatf("peak N_ID2 %0d, metric %0d with SEARCH_SHIFT 15, %0d as for 11", peak_nid2, peak_metric,
                        CLAMPED_METRIC));
        check("axi_peak_window_clamp", seen && delay > 0 && delay < 75,
              $sformatf("PEAK interrupt %0d cycles after sample %0d of the stream, which confirms with PEAK_WINDOW 1",
                        delay, CLAMPED_CONFIRM));
        source.wait_samples(start + 2000);
        read_register(PEAK_COUNT, data);
        check("axi_clamped_peaks", int'(data[15:0]) - peaks_before == 1,
              $sformatf("%0d peaks in the first 2,000 samples of the stream, the model has 1",
                        int'(data[15:0]) - peaks_before));
    endtask

    // ENGINE_WIN_START of 768,000 or more is taken as 0. A peak at p lies
    // outside a window [0, p - 20000), but inside the window that a start
    // of 1,048,575 would give if it were taken as it is. A second peak
    // inside [0, p + 20000) starts the engine.
    task automatic axi_window_clamp();
        logic [31:0] data;
        longint      pss_start;
        int          predicted;

        gain0 = 16;
        gain1 = 16;
        search_shift = 6;
        peak_window = 64;
        threshold = 32'h400;
        write_search_settings();
        write_register(ENGINE_CFG, (soft_shift << 16) | 2);
        write_register(ENGINE_WIN_START, 32'hFFFFF);
        write_register(CTRL, SEARCH_EN | ENGINE_EN | ENGINE_FILTER | SOFTBIT_RELEASE);
        write_register(IRQ_STATUS, 32'h3F);
        for (int k = 0; k < 2; k++) begin
            do begin
                pss_start = ((source.samples + 600) / 2) * 2;
                predict_peak(pss_start, predicted);
                if (predicted < 30000) begin
                    wait_cycles(4000);
                end
            end while (predicted < 30000);
            write_register(ENGINE_WIN_LEN, (k == 0) ? predicted - 20000 : predicted + 20000);
            source.place(PSS2, pss_start, 16);
            expect_peak($sformatf("axi_window_peak_%0d", k), 2, 20000, useful_start(pss_start));
            wait_cycles(20);
            read_status(data);
            check((k == 0) ? "axi_window_start_clamp" : "axi_window_start_clamp_inside", data[ENGINE_BUSY] == k,
                  $sformatf("STATUS %08h for a peak at %0d, window start 1,048,575, length %0d", data, peak_position,
                            (k == 0) ? predicted - 20000 : predicted + 20000));
        end
    endtask

    // Frame position of the peak of a PSS to be placed at a stream index,
    // for a count running at one a cycle
    task automatic predict_peak(input longint pss_start, output int position);
        int     count;
        longint arrival;
        predict_count(0, count);
        arrival = 10 * (pss_start + 275 - source.samples) + 5;
        position = int'((longint'(count) + arrival + PEAK_LATENCY_MIN + 1) % FRAME);
    endtask

    // A pattern write whose B response completes before the event is used,
    // one accepted after the cycle that follows the event never is, and
    // one in between may go either way.
    task automatic axi_pattern_collision();
        int     count;
        int     landing;
        int     symbol;
        longint event_edge;
        int     response;
        logic [31:0] word;
        int     old_code;
        int     new_code;
        int     wrong;
        int     either;
        logic   observed;

        program_switch(0);
        predict_count(40, count);
        landing = quiet_landing((count + 3000) % FRAME);
        lock_with_offset(offset_for(count, landing), (PERIOD_160MS << 4) | (31 << 8) | 3, SEARCH_EN | ENGINE_EN, 2000);
        reference.begin_compare(core_edge + 1);
        wrong = 0;
        either = 0;
        for (int k = -6; k <= 6; k++) begin
            // next boundary of output 0 (lead 0) a few symbols ahead
            symbol = reference.symbol_at(reference.present_count()) + 2;
            if (symbol >= 280) begin
                symbol -= 280;
            end
            event_edge = edge_of_count(reference.boundary(symbol));
            old_code = symbol % 4;
            new_code = old_code ^ 1;
            word = 0;
            for (int j = 0; j < 16; j++) begin
                word[2 * j +: 2] = reference.pattern[(symbol / 16) * 16 + j];
            end
            word[2 * (symbol % 16) +: 2] = 2'(new_code);
            reference.free_outputs = 8'hFF;
            reference.free_symbol = symbol;
            // the write's accept edge lands k cfg cycles around the event
            wait_until_edge(event_edge + 2 * k - 3);
            axi.write(PATTERN + 12'(4 * (symbol / 16)), word, 4'hF, response);
            wait_until_edge(event_edge + 6);
            observed = fe_ctrl[0];
            if (axi.b_edge < event_edge) begin
                wrong += (observed !== truths[0][new_code]);
            end else if (axi.aw_edge > event_edge + 1) begin
                wrong += (observed !== truths[0][old_code]);
            end else begin
                either++;
            end
            reference.set_code(symbol, 2'(new_code));
            reference.free_outputs = 8'h00;
            wait_cycles(3000);
        end
        reference.end_compare();
        check("axi_pattern_at_event", wrong == 0 && reference.mismatches == 0,
              $sformatf("13 writes around the event, %0d outcomes against the rule, %0d free, %0d other pin mismatches",
                        wrong, either, reference.mismatches));
        write_register(CTRL, SEARCH_EN | ENGINE_EN | UNLOCK);
        reference.stop();
    endtask
