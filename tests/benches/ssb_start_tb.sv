// Cell, ring start and soft bits that firmware reads at each SSB_DONE of a clean donor
`timescale 1ns/1fs

// A lane count other than the shipped 42 comes as BENCH_LANES, so that the
// bench builds against a netlist or a flattened design, which have no
// parameter.
module ssb_start_tb #(
`ifdef BENCH_LANES
    parameter int LANES = `BENCH_LANES
`else
    parameter int LANES = 42
`endif
);

    // register map
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam logic [11:0] PEAK_COUNT = 12'h028;
    localparam logic [11:0] SSB_ID = 12'h078;
    localparam logic [11:0] SSB_POS = 12'h07C;
    localparam logic [11:0] SSB_START = 12'h080;
    localparam logic [11:0] FRAME_POS = 12'h088;
    localparam logic [11:0] DROP_COUNT = 12'h08C;
    localparam logic [11:0] SKIP_COUNT = 12'h094;
    localparam logic [11:0] SOFTBIT = 12'h800;

    localparam logic [31:0] SOFTBIT_RELEASE = 32'h400;
    localparam int CORE_IN_RESET = 3;
    localparam int SSB_DONE = 1;
    localparam int SSB_SKIPPED = 2;
    localparam int SSB_OVERRUN = 5;

    localparam int OKAY = 0;
    localparam int SOFT_WORDS = 216;
    localparam int SOFT_BITS = 864;
    localparam int MAX_BURSTS = 8;
    localparam int MAX_WRITES = 16;
    localparam int FRAME = 768000;

    // Cycles from the port to the frame position of input P0 + 257, as the
    // main testbench measures them
    localparam int POSITION_LATENCY_MIN = 17;
    localparam int POSITION_LATENCY_MAX = 20;

    // The stream runs on this far past the last burst's PSS, which covers an
    // engine run and firmware's reads.
    localparam int END_MARGIN = 4000;

    // clocks and resets
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;

    initial begin
        forever begin
            #(13.0208 / 2.0);
            core_edge++;
            core_clk = 1'b1;
            cfg_clk = !core_edge[0];
            #(13.0208 / 2.0);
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

    // ports, named as the block names them
    wire         sample_valid;
    wire  [23:0] sample_ant0;
    wire  [23:0] sample_ant1;
    wire  [11:0] s_axi_awaddr;
    wire         s_axi_awvalid;
    wire         s_axi_awready;
    wire  [31:0] s_axi_wdata;
    wire  [3:0]  s_axi_wstrb;
    wire         s_axi_wvalid;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_bready;
    wire  [11:0] s_axi_araddr;
    wire         s_axi_arvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    wire         s_axi_rready;
    wire         irq;
    wire  [7:0]  fe_ctrl;
    wire  [15:0] scan_out;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;

`ifdef BENCH_LANES
    cerise_sync #(.LANES(LANES)) dut (.*);
`else
    cerise_sync dut (.*);
`endif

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

    sample_source #(
        .WAVES       (1),
        .WAVE_LENGTH (4096)
    ) source (
        .rx_clk       (rx_clk),
        .core_edge    (core_edge),
        .sample_valid (sample_valid),
        .sample_ant0  (sample_ant0),
        .sample_ant1  (sample_ant1)
    );

    // checks and verdict
    string case_name = "";
    string cases = "tests/cases/ssb_start";
    int    errors = 0;
    int    checks = 0;

    task automatic check(input string name, input bit pass, input string detail);
        checks++;
        if (pass) begin
            $display("CHECK %s: PASS %s", name, detail);
        end else begin
            errors++;
            $display("CHECK %s: FAIL %s", name, detail);
        end
    endtask

    // A failed run ends on its verdict line with no $error, so that the
    // simulator still exits cleanly and the verdict is the bench's own.
    task automatic finish_run();
        $display("RUN %s at LANES %0d: %0d checks, %0d failed, %0d core cycles", case_name, LANES, checks, errors,
                 core_edge);
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // watchdog, from the stream's length at the port's rate unless given
    real watchdog_ms = 0.0;

    initial begin
        #1;
        void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
        wait (watchdog_ms > 0.0);
        #(watchdog_ms * 1.0e6);
        check("watchdog", 0, $sformatf("run %s still going after %0.1f ms", case_name, watchdog_ms));
        finish_run();
    end

    // register access, every response expected OKAY
    int refused = 0;

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        int response;
        axi.write(address, data, 4'hF, response);
        if (response != OKAY) begin
            refused++;
            $display("NOTE edge %0d: write %03h = %08h answered %0d", core_edge, address, data, response);
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int response;
        axi.read(address, data, response);
        if (response != OKAY) begin
            refused++;
            $display("NOTE edge %0d: read %03h answered %0d", core_edge, address, response);
        end
    endtask

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // case files, as tests/cases/README.rst describes them
    int          nid = -1;
    int          issb = -1;
    int          start = -1;
    int          spacing = 0;
    int          bursts = 0;
    int          pss_line = -1;
    int          window_length = 0;
    int          writes = 0;
    logic [11:0] write_address [MAX_WRITES];
    logic [31:0] write_data [MAX_WRITES];
    logic [31:0] ctrl_value = 0;
    bit          bit_sent [SOFT_BITS];
    int          bit_words = 0;

    // the model's results at this lane count, for a case that has them
    bit          modelled = 0;
    bit          model_good = 0;
    int          model_p0 = -1;
    int          model_nid = -1;
    int          model_issb = -1;
    int          model_peaks = -1;
    int          model_ignored = -1;
    int          model_sign_errors = -1;
    int          model_words = 0;
    logic [31:0] model_word [SOFT_WORDS];

    function automatic string strip_comment(input string line);
        for (int c = 0; c + 1 < line.len(); c++) begin
            if (line[c] == "/" && line[c + 1] == "/") begin
                return line.substr(0, c - 1);
            end
        end
        return line;
    endfunction

    task automatic load_case(output bit good);
        string       folder;
        string       line;
        string       key;
        int          file;
        int          value;
        logic [31:0] address;
        logic [31:0] data;
        logic [3:0]  word;

        good = 0;
        folder = {cases, "/", case_name};
        file = $fopen({folder, "/case.txt"}, "r");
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
            if (key == "write") begin
                if ($sscanf(line, "%s %h %h", key, address, data) == 3 && writes < MAX_WRITES) begin
                    write_address[writes] = address[11:0];
                    write_data[writes] = data;
                    writes++;
                end
            end else if ($sscanf(line, "%s %d", key, value) == 2) begin
                case (key)
                    "nid":      nid = value;
                    "issb":     issb = value;
                    "start":    start = value;
                    "spacing":  spacing = value;
                    "bursts":   bursts = value;
                    "pss_line": pss_line = value;
                    "model":    modelled = value != 0;
                    default: ;
                endcase
            end
        end
        $fclose(file);

        source.load(0, {folder, "/window.hex"}, window_length);

        file = $fopen({folder, "/bits.hex"}, "r");
        if (file != 0) begin
            while (!$feof(file) && bit_words < SOFT_WORDS) begin
                line = "";
                void'($fgets(line, file));
                if ($sscanf(strip_comment(line), "%h", word) == 1) begin
                    for (int j = 0; j < 4; j++) begin
                        bit_sent[4 * bit_words + j] = word[j];
                    end
                    bit_words++;
                end
            end
            $fclose(file);
        end

        for (int w = 0; w < writes; w++) begin
            if (write_address[w] == CTRL) begin
                ctrl_value = write_data[w];
            end
        end
        if (modelled) begin
            load_model(folder);
        end
        good = nid >= 0 && nid < 1008 && issb >= 0 && issb < 8 && bursts > 0 && bursts <= MAX_BURSTS
               && spacing > window_length && pss_line >= 0 && pss_line < window_length && start >= pss_line
               && bit_words == SOFT_WORDS && ctrl_value != 0 && (!modelled || model_good);
    endtask

    // expected_LANES.txt and softbits_LANES.hex, as the model writes them
    task automatic load_model(input string folder);
        string line;
        string key;
        int    file;
        int    value;
        logic [31:0] word;

        file = $fopen($sformatf("%s/expected_%0d.txt", folder, LANES), "r");
        if (file != 0) begin
            while (!$feof(file)) begin
                line = "";
                void'($fgets(line, file));
                if ($sscanf(strip_comment(line), "%s %d", key, value) == 2) begin
                    case (key)
                        "p0":          model_p0 = value;
                        "nid":         model_nid = value;
                        "issb":        model_issb = value;
                        "peaks":       model_peaks = value;
                        "ignored":     model_ignored = value;
                        "sign_errors": model_sign_errors = value;
                        default: ;
                    endcase
                end
            end
            $fclose(file);
        end
        file = $fopen($sformatf("%s/softbits_%0d.hex", folder, LANES), "r");
        if (file != 0) begin
            while (!$feof(file) && model_words < SOFT_WORDS) begin
                line = "";
                void'($fgets(line, file));
                if ($sscanf(strip_comment(line), "%h", word) == 1) begin
                    model_word[model_words] = word;
                    model_words++;
                end
            end
            $fclose(file);
        end
        model_good = model_p0 >= 0 && model_nid == nid && model_issb >= 0 && model_issb < 8 && model_peaks > 0
                     && model_ignored >= 0 && model_sign_errors >= 0 && model_words == SOFT_WORDS;
        $display("NOTE model at LANES %0d: P0 %0d, N_ID %0d, i_SSB %0d, %0d peaks and %0d ignored a burst, %0d soft bits without the sent sign, %0d words",
                 LANES, model_p0, model_nid, model_issb, model_peaks, model_ignored, model_sign_errors, model_words);
    endtask

    function automatic longint pss_start(input int k);
        return longint'(start) + longint'(k) * spacing;
    endfunction

    // Firmware on SSB_DONE
    // It reads SSB_ID, SSB_START and the soft-bit words, clears SSB_DONE and
    // releases the buffer. Each SSB_DONE belongs to the burst whose window
    // holds the stream's position then, and only the first of a burst is
    // judged.
    int done_count [MAX_BURSTS];
    int skipped_seen = 0;
    int overrun_seen = 0;

    function automatic string parity_rule(input longint first);
        return first[0] ? "odd, so one either side" : "even, so exactly it";
    endfunction

    task automatic handle_done();
        logic [31:0] events;
        logic [31:0] identity;
        logic [31:0] ring_start;
        logic [31:0] position;
        logic [31:0] peaks;
        logic [31:0] count;
        longint      count_edge;
        logic [31:0] words [SOFT_WORDS];
        longint      first;
        longint      at;
        int          k;
        int          wrong;
        int          zeros;
        int          first_wrong;
        logic signed [7:0] soft_bit;
        string       name;

        at = source.samples;
        read_register(IRQ_STATUS, events);
        skipped_seen += events[SSB_SKIPPED];
        overrun_seen += events[SSB_OVERRUN];
        if (!events[SSB_DONE]) begin
            $display("NOTE edge %0d: irq with IRQ_STATUS %08h", core_edge, events);
            write_register(IRQ_STATUS, events);
            return;
        end
        read_register(SSB_ID, identity);
        read_register(SSB_START, ring_start);
        read_register(SSB_POS, position);
        read_register(PEAK_COUNT, peaks);
        if (modelled) begin
            read_register(FRAME_POS, count);
            count_edge = axi.ar_edge;
        end
        for (int w = 0; w < SOFT_WORDS; w++) begin
            read_register(SOFTBIT + 12'(4 * w), words[w]);
        end
        write_register(IRQ_STATUS, 32'(1) << SSB_DONE);
        write_register(CTRL, ctrl_value | SOFTBIT_RELEASE);

        k = 0;
        while (k + 1 < bursts && at >= pss_start(k + 1) - window_length) begin
            k++;
        end
        done_count[k]++;
        if (done_count[k] > 1) begin
            $display("NOTE edge %0d: SSB_DONE %0d of burst %0d, SSB_ID %08h, SSB_START %0d", core_edge,
                     done_count[k], k, identity, ring_start[23:0]);
            return;
        end

        first = pss_start(k);
        name = $sformatf("b%0d", k);
        if (modelled) begin
            judge_model(k, identity, ring_start, position, peaks, count, count_edge, words);
            return;
        end
        $display("NOTE edge %0d: burst %0d, SSB_POS %0d, PEAK_COUNT %0d and %0d ignored", core_edge, k,
                 position[19:0], peaks[15:0], peaks[31:16]);
        check({name, "_cell"}, identity[31] === 1'b1 && identity[9:0] == 10'(nid) && identity[21:20] == 2'(nid % 3),
              $sformatf("SSB_ID %08h at stream index %0d: valid %b, N_ID %0d, N_ID2 %0d; sent N_ID %0d, N_ID2 %0d",
                        identity, at, identity[31], identity[9:0], identity[21:20], nid, nid % 3));
        check({name, "_issb"}, identity[31] === 1'b1 && identity[12:10] == 3'(issb),
              $sformatf("SSB_ID %08h: i_SSB %0d; sent %0d", identity, identity[12:10], issb));
        check({name, "_ssb_start"}, first[0] ? (longint'(ring_start[23:0]) == first - 1
                                                || longint'(ring_start[23:0]) == first + 1)
                                             : longint'(ring_start[23:0]) == first,
              $sformatf("SSB_START %0d; first useful PSS sample at %0d, %s", ring_start[23:0], first,
                        parity_rule(first)));

        // A positive soft bit favours bit 0, and a zero favours neither.
        wrong = 0;
        zeros = 0;
        first_wrong = -1;
        for (int b = 0; b < SOFT_BITS; b++) begin
            soft_bit = words[b / 4][8 * (b % 4) +: 8];
            if (soft_bit === 8'sd0) begin
                zeros++;
            end
            if (!(bit_sent[b] ? soft_bit < 0 : soft_bit > 0) || $isunknown(soft_bit)) begin
                wrong++;
                if (first_wrong < 0) begin
                    first_wrong = b;
                end
            end
        end
        check({name, "_soft_bits"}, wrong == 0,
              (wrong == 0) ? "all 864 soft bits have the sign of the bit sent"
                           : $sformatf("%0d of 864 soft bits without the sign of the bit sent, %0d of them zero, first at %0d",
                                       wrong, zeros, first_wrong));
    endtask

    // Against the model
    // Burst K repeats burst 0 K spacings later, so its ring start moves by as
    // much and PEAK_COUNT holds K + 1 bursts' peaks.
    function automatic int wrapped(input int distance);
        return ((distance % FRAME) + FRAME + FRAME / 2) % FRAME - FRAME / 2;
    endfunction

    task automatic judge_model(input int k, input logic [31:0] identity, input logic [31:0] ring_start,
                               input logic [31:0] position, input logic [31:0] peaks, input logic [31:0] count,
                               input longint count_edge, input logic [31:0] words [SOFT_WORDS]);
        longint      p0;
        longint      arrival;
        int          latency;
        int          wrong;
        int          zeros;
        int          differ;
        int          first_differ;
        logic signed [7:0] soft_bit;
        string       name;

        name = $sformatf("b%0d", k);
        p0 = longint'(model_p0) + longint'(k) * spacing;
        check({name, "_cell"}, identity[31] === 1'b1 && identity[9:0] == 10'(model_nid)
                               && identity[21:20] == 2'(model_nid % 3),
              $sformatf("SSB_ID %08h: valid %b, N_ID %0d, N_ID2 %0d; model N_ID %0d", identity, identity[31],
                        identity[9:0], identity[21:20], model_nid));
        check({name, "_issb"}, identity[31] === 1'b1 && identity[12:10] == 3'(model_issb),
              $sformatf("SSB_ID %08h: i_SSB %0d; model %0d, sent %0d", identity, identity[12:10], model_issb, issb));
        check({name, "_ssb_start"}, longint'(ring_start[23:0]) == p0,
              $sformatf("SSB_START %0d; model %0d", ring_start[23:0], p0));

        arrival = source.edge_of_sample(p0 + 257);
        latency = wrapped(int'(position[19:0]) - (int'(count[19:0]) - int'(count_edge - 1 - arrival)));
        check({name, "_ssb_pos"}, latency >= POSITION_LATENCY_MIN && latency <= POSITION_LATENCY_MAX,
              $sformatf("SSB_POS %0d, %0d cycles after input %0d of the model's peak reached the port",
                        position[19:0], latency, p0 + 257));
        check({name, "_peak_count"}, peaks[15:0] == 16'((k + 1) * model_peaks)
                                     && peaks[31:16] == 16'((k + 1) * model_ignored),
              $sformatf("PEAK_COUNT %0d, %0d ignored; model %0d, %0d ignored", peaks[15:0], peaks[31:16],
                        (k + 1) * model_peaks, (k + 1) * model_ignored));

        wrong = 0;
        zeros = 0;
        differ = 0;
        first_differ = -1;
        for (int b = 0; b < SOFT_BITS; b++) begin
            soft_bit = words[b / 4][8 * (b % 4) +: 8];
            zeros += (soft_bit === 8'sd0);
            wrong += !(bit_sent[b] ? soft_bit < 0 : soft_bit > 0) || $isunknown(soft_bit);
        end
        for (int w = 0; w < SOFT_WORDS; w++) begin
            if (words[w] !== model_word[w]) begin
                differ++;
                if (first_differ < 0) begin
                    first_differ = w;
                end
            end
        end
        check({name, "_soft_bits"}, wrong == model_sign_errors,
              $sformatf("%0d of 864 soft bits without the sign of the bit sent, %0d of them zero; model %0d", wrong,
                        zeros, model_sign_errors));
        check({name, "_soft_words"}, differ == 0,
              (differ == 0) ? "all 216 words equal the model's"
                            : $sformatf("%0d of 216 words differ from the model's, first %0d: %08h for %08h", differ,
                                        first_differ, words[first_differ], model_word[first_differ]));
    endtask

    // Run
    task automatic start_block();
        logic [31:0] status;
        int          polls;
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        wait_cycles(12);
        cfg_rst_n = 1'b1;
        core_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        polls = 0;
        do begin
            read_register(STATUS, status);
            polls++;
        end while (status[CORE_IN_RESET] !== 1'b0 && polls < 100);
    endtask

    task automatic program_registers();
        logic [31:0] data;
        int          differ;
        string       text;
        for (int w = 0; w < writes; w++) begin
            write_register(write_address[w], write_data[w]);
        end
        differ = 0;
        text = "";
        for (int w = 0; w < writes; w++) begin
            read_register(write_address[w], data);
            text = {text, $sformatf(" %03h=%08h", write_address[w], data)};
            differ += (data !== write_data[w]);
        end
        check("setup", differ == 0, $sformatf("%0d of %0d registers read back otherwise:%s", differ, writes, text));
    endtask

    initial begin
        bit          good;
        longint      stream_end;
        logic [31:0] data;
        int          total;
        string       counts;

        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", cases));
        $display("RUN %s at LANES %0d from %s", case_name, LANES, cases);
        #1;
        load_case(good);
        check("case_files", good, $sformatf("N_ID %0d i_SSB %0d, PSS at %0d every %0d samples, %0d bursts, window of %0d lines with the PSS on line %0d, %0d writes, %0d bit words",
                                            nid, issb, start, spacing, bursts, window_length, pss_line, writes,
                                            bit_words));
        if (!good) begin
            finish_run();
        end
        for (int k = 0; k < bursts; k++) begin
            source.place(0, pss_start(k) - pss_line, 16);
            done_count[k] = 0;
        end
        stream_end = pss_start(bursts - 1) + END_MARGIN;
        if (watchdog_ms == 0.0) begin
            watchdog_ms = stream_end * 130.2e-6 * 1.2 + 2.0;
        end

        // Samples start after the set-up, so that line n of the stream is
        // ring write index n.
        start_block();
        program_registers();
        source.running = 1;
        while (source.samples < stream_end) begin
            @(negedge core_clk);
            if (irq === 1'b1) begin
                handle_done();
            end
        end

        total = 0;
        counts = "";
        for (int k = 0; k < bursts; k++) begin
            check($sformatf("b%0d_done", k), done_count[k] == 1,
                  $sformatf("%0d SSB_DONE for the burst at %0d", done_count[k], pss_start(k)));
            total += done_count[k];
        end
        read_register(IRQ_STATUS, data);
        skipped_seen += data[SSB_SKIPPED];
        overrun_seen += data[SSB_OVERRUN];
        check("irq_events", skipped_seen == 0 && overrun_seen == 0 && data[SSB_DONE] === 1'b0,
              $sformatf("SSB_SKIPPED seen %0d times, SSB_OVERRUN %0d times, IRQ_STATUS %08h at the end after %0d SSB_DONE",
                        skipped_seen, overrun_seen, data, total));
        read_register(SKIP_COUNT, data);
        check("skips", data[15:0] == 0, $sformatf("SKIP_COUNT %0d", data[15:0]));
        read_register(DROP_COUNT, data);
        check("drops", data === 32'h0, $sformatf("%0d samples dropped, %0d ring overruns, over %0d samples",
                                                 data[15:0], data[31:16], source.samples));
        check("axi_responses", refused == 0, $sformatf("%0d register accesses not answered OKAY", refused));
        finish_run();
    end

endmodule
