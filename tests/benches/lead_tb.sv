// LEAD_i writes that meet their events or follow a reset, and a cfg reset during an engine run
`timescale 1ns/1fs

module lead_tb;

    // register map
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] IRQ_STATUS = 12'h00C;
    localparam logic [11:0] SEARCH_CFG = 12'h018;
    localparam logic [11:0] PEAK_POS = 12'h020;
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
    localparam logic [11:0] SSB_ID = 12'h078;
    localparam logic [11:0] SSB_POS = 12'h07C;
    localparam logic [11:0] FRAME_POS = 12'h088;
    localparam logic [11:0] DROP_COUNT = 12'h08C;
    localparam logic [11:0] SKIP_COUNT = 12'h094;
    localparam logic [11:0] PATTERN = 12'h400;

    localparam logic [31:0] SEARCH_EN = 32'h001;
    localparam logic [31:0] ENGINE_EN = 32'h002;
    localparam logic [31:0] LOCK = 32'h100;
    localparam logic [31:0] UNLOCK = 32'h200;
    localparam logic [31:0] SOFTBIT_RELEASE = 32'h400;

    localparam int LOCKED = 0;
    localparam int ENGINE_BUSY = 1;
    localparam int SOFTBITS_HELD = 2;
    localparam int CORE_IN_RESET = 3;

    localparam int SSB_DONE = 1;
    localparam int SSB_SKIPPED = 2;
    localparam int LOCK_LOST = 3;
    localparam int SSB_OVERRUN = 5;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam longint FRAME = 768000;
    localparam longint PIPELINE = 3;

    // clocks and resets
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;
    real    core_period_ns = 13.0208;

    // cfg_clk is core_clk divided by two, so the cfg edges are the even
    // core edges.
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

    // rx_clk at 2.5 core periods, stopped and started on request
    bit  rx_run = 0;
    int  rx_epoch = 0;
    real rx_offset_ns = 3.7;

    initial begin
        int epoch;
        epoch = 0;
        forever begin
            wait (rx_run);
            epoch = rx_epoch;
            #(rx_offset_ns);
            while (rx_run && epoch == rx_epoch) begin
                #(core_period_ns * 1.25);
                rx_clk = !rx_clk;
            end
            rx_clk = 1'b0;
        end
    end

    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    wire         s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    wire         irq;
    wire  [7:0]  fe_ctrl;
    wire  [15:0] scan_out;

    wire         sample_valid;
    wire  [23:0] sample_ant0;
    wire  [23:0] sample_ant1;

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
    string test = "";

    task automatic check(input string name, input bit pass, input string detail);
        checks++;
        if (pass) begin
            $display("CHECK %s: PASS %s", name, detail);
        end else begin
            errors++;
            $display("CHECK %s: FAIL %s", name, detail);
        end
    endtask

    task automatic finish_run();
        $display("RUN %s: %0d checks, %0d failed, %0d core cycles", test, checks, errors, core_edge);
        // A failed run ends on its verdict line with no $error, which one
        // of the simulators stops at before printing it.
        if (errors == 0 && checks > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // watchdog, in simulated milliseconds
    real watchdog_ms = 12.0;

    initial begin
        #1;
        void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
        #(watchdog_ms * 1.0e6);
        check("watchdog", 0, $sformatf("run %s still going after %0.1f ms", test, watchdog_ms));
        finish_run();
    end

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // the falling edge just before core edge number edge_index
    task automatic wait_before_edge(input longint edge_index);
        do @(negedge core_clk); while (core_edge < edge_index - 1);
    endtask

    // AXI master
    // Requests change and responses are sampled at the core falling edge
    // before a cfg edge.
    task automatic tick();
        do @(negedge core_clk); while (cfg_clk);
    endtask

    task automatic master_reset();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
    endtask

    task automatic master_idle();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
    endtask

    // one transfer as seen at the ports, in core edge numbers
    typedef struct {
        bit          accepted;
        bit          answered;
        longint      accept_edge;
        longint      answer_edge;
        logic [1:0]  response;
        logic [31:0] data;
    } transfer_t;

    // limits in cfg cycles
    localparam int ACCEPT_LIMIT = 32;
    localparam int ANSWER_LIMIT = 32;

    // The request rises at the falling edge before core edge start (an even
    // edge), or before the next cfg edge for a start of 0. An idle slave
    // takes it at start + 2 and answers at start + 4.
    task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input longint start, output transfer_t result);
        int waited;
        result = '{accepted: 0, answered: 0, accept_edge: -1, answer_edge: -1, response: 2'bxx, data: 'x};
        if (start > 0) begin
            wait_before_edge(start);
        end else begin
            tick();
        end
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        waited = 0;
        while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < ACCEPT_LIMIT) begin
            tick();
            waited++;
        end
        if (waited >= ACCEPT_LIMIT) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            return;
        end
        result.accepted = 1;
        result.accept_edge = core_edge + 1;
        tick();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        waited = 0;
        while (s_axi_bvalid !== 1'b1 && waited < ANSWER_LIMIT) begin
            tick();
            waited++;
        end
        if (waited >= ANSWER_LIMIT) begin
            return;
        end
        result.answered = 1;
        result.answer_edge = core_edge + 1;
        result.response = s_axi_bresp;
    endtask

    task automatic axi_read_at(input logic [11:0] address, input longint start, output transfer_t result);
        int waited;
        result = '{accepted: 0, answered: 0, accept_edge: -1, answer_edge: -1, response: 2'bxx, data: 'x};
        if (start > 0) begin
            wait_before_edge(start);
        end else begin
            tick();
        end
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        waited = 0;
        while (s_axi_arready !== 1'b1 && waited < ACCEPT_LIMIT) begin
            tick();
            waited++;
        end
        if (waited >= ACCEPT_LIMIT) begin
            s_axi_arvalid = 1'b0;
            return;
        end
        result.accepted = 1;
        result.accept_edge = core_edge + 1;
        tick();
        s_axi_arvalid = 1'b0;
        waited = 0;
        while (s_axi_rvalid !== 1'b1 && waited < ANSWER_LIMIT) begin
            tick();
            waited++;
        end
        if (waited >= ANSWER_LIMIT) begin
            return;
        end
        result.answered = 1;
        result.answer_edge = core_edge + 1;
        result.response = s_axi_rresp;
        result.data = s_axi_rdata;
    endtask

    // A ternary between two string literals gives a padded vector in one of
    // the simulators, so messages choose their words here.
    function automatic string pick(input bit condition, input string chosen, input string other);
        return condition ? chosen : other;
    endfunction

    function automatic string describe(input transfer_t result);
        if (!result.accepted) begin
            return "never accepted";
        end
        if (!result.answered) begin
            return $sformatf("accepted at %0d, no response", result.accept_edge);
        end
        return $sformatf("accepted at %0d, answered %s at %0d", result.accept_edge,
                         pick(result.response === OKAY, "OKAY",
                              pick(result.response === SLVERR, "SLVERR", $sformatf("%b", result.response))),
                         result.answer_edge);
    endfunction

    function automatic bit written_ok(input transfer_t result);
        return result.answered && result.response === OKAY;
    endfunction

    // Plain accesses, expected to complete with OKAY
    int refused = 0;

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        transfer_t result;
        axi_write_at(address, data, 4'hF, 0, result);
        if (!written_ok(result)) begin
            refused++;
            $display("NOTE edge %0d: write %03h = %08h %s", core_edge, address, data, describe(result));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        transfer_t result;
        axi_read_at(address, 0, result);
        data = result.data;
        if (!written_ok(result)) begin
            refused++;
            $display("NOTE edge %0d: read %03h %s", core_edge, address, describe(result));
        end
    endtask

    // Whole-block reset, with rx_clk running while the resets are low
    longint block_start;

    task automatic rx_stop();
        rx_run = 0;
        wait_cycles(4);
    endtask

    task automatic rx_start();
        rx_epoch++;
        rx_run = 1;
    endtask

    task automatic block_reset();
        source.running = 0;
        if (!rx_run) begin
            rx_start();
        end
        @(negedge core_clk);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rx_rst_n = 1'b0;
        master_reset();
        wait_cycles(16);
        rx_stop();
        tick();
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        master_idle();
        block_start = core_edge + 1;
    endtask

    // Frame numerology
    // Start of symbol n, counted on across frames, so that boundary(280) is
    // 768,000 and boundary(281) lies in the next frame.
    function automatic longint boundary(input int n);
        int     symbol_index;
        int     in_slot;
        longint start;
        symbol_index = n % 280;
        in_slot = symbol_index % 14;
        start = 38400 * longint'(symbol_index / 14);
        if (in_slot != 0) begin
            start += 2780 + 2740 * longint'(in_slot - 1);
        end
        return FRAME * longint'(n / 280) + start;
    endfunction

    function automatic longint frame_wrap(input longint count);
        return ((count % FRAME) + FRAME) % FRAME;
    endfunction

    // Frame count calibration
    // With NCO_FREQ at 0 and no steering peak the count steps by one each
    // core cycle, so count_base + e is the count after core edge e. FRAME_POS
    // holds the count of the cycle that ends at its read's acceptance edge.
    // Steps of 0 or 2 that a run brings about with NCO_FREQ are listed with
    // their edges.
    localparam int MAX_STEPS = 4;
    longint count_base;
    int     step_count = 0;
    longint step_edge [MAX_STEPS];
    int     step_size [MAX_STEPS];

    task automatic add_step(input longint edge_index, input int size);
        if (step_count < MAX_STEPS) begin
            step_edge[step_count] = edge_index;
            step_size[step_count] = size;
            step_count++;
        end
    endtask

    function automatic longint count_after(input longint edge_index);
        longint count;
        count = count_base + edge_index;
        for (int k = 0; k < step_count; k++) begin
            if (step_edge[k] <= edge_index) begin
                count += step_size[k] - 1;
            end
        end
        return count;
    endfunction

    // the edge of the first count update that reaches or passes position
    function automatic longint reach_edge(input longint position);
        longint edge_index;
        edge_index = position - count_base - step_count;
        while (count_after(edge_index) < position) begin
            edge_index++;
        end
        return edge_index;
    endfunction

    task automatic read_count(output longint base, output bit valid);
        transfer_t result;
        axi_read_at(FRAME_POS, 0, result);
        valid = written_ok(result);
        base = longint'(result.data[19:0]) - (result.accept_edge - 1);
    endtask

    task automatic count_matches(output bit matched, output string detail);
        transfer_t result;
        longint    expected;
        axi_read_at(FRAME_POS, 0, result);
        expected = frame_wrap(count_after(result.accept_edge - 1));
        matched = written_ok(result) && longint'(result.data[19:0]) == expected;
        detail = $sformatf("FRAME_POS %0d at edge %0d, expected %0d", result.data[19:0], result.accept_edge, expected);
    endtask

    // fe_ctrl changes, each at the core edge before the falling edge where
    // it is seen
    localparam int MAX_CHANGES = 32;
    bit         watching = 0;
    logic [7:0] pin_start;
    logic [7:0] pin_last;
    int         change_count [8];
    longint     change_edge [8][MAX_CHANGES];
    logic       change_value [8][MAX_CHANGES];

    task automatic watch_start();
        for (int j = 0; j < 8; j++) begin
            change_count[j] = 0;
        end
        pin_start = fe_ctrl;
        pin_last = fe_ctrl;
        watching = 1;
    endtask

    always @(negedge core_clk) begin
        if (watching) begin
            for (int j = 0; j < 8; j++) begin
                if (fe_ctrl[j] !== pin_last[j]) begin
                    if (change_count[j] < MAX_CHANGES) begin
                        change_edge[j][change_count[j]] = core_edge;
                        change_value[j][change_count[j]] = fe_ctrl[j];
                    end
                    change_count[j]++;
                end
            end
            pin_last = fe_ctrl;
        end
    end

    // first change of output j after edge after, waiting until edge limit
    task automatic wait_change(input int j, input longint after, input longint limit, output longint seen);
        seen = -1;
        while (seen < 0 && core_edge < limit) begin
            @(negedge core_clk);
            for (int c = 0; c < change_count[j] && c < MAX_CHANGES && seen < 0; c++) begin
                if (change_edge[j][c] > after) begin
                    seen = change_edge[j][c];
                end
            end
        end
    endtask

    function automatic bit change_at(input int j, input longint edge_index);
        for (int c = 0; c < change_count[j] && c < MAX_CHANGES; c++) begin
            if (change_edge[j][c] == edge_index) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic string changes_of(input int j, input longint last_edge);
        string text;
        text = "";
        for (int c = 0; c < change_count[j] && c < MAX_CHANGES; c++) begin
            if (change_edge[j][c] <= last_edge) begin
                text = {text, $sformatf(" %b@%0d", change_value[j][c], change_edge[j][c])};
            end
        end
        return text.len() > 0 ? text : " none";
    endfunction

    // Expected events
    // A slot is one event of one output: the value it sets and the edges at
    // which the pin may change, as up to three ranges. An optional slot may
    // be missing, for a first event whose position the count reaches close
    // to the end of the alignment walk.
    localparam int MAX_SLOTS = 8;
    localparam int RANGES = 3;
    int     slot_count [8];
    int     slot_boundary [8][MAX_SLOTS];
    logic   slot_value [8][MAX_SLOTS];
    bit     slot_optional [8][MAX_SLOTS];
    int     slot_ranges [8][MAX_SLOTS];
    longint slot_low [8][MAX_SLOTS][RANGES];
    longint slot_high [8][MAX_SLOTS][RANGES];

    task automatic clear_slots();
        for (int j = 0; j < 8; j++) begin
            slot_count[j] = 0;
        end
    endtask

    task automatic open_slot(input int j, input int n, input logic value, input bit optional);
        int s;
        s = slot_count[j];
        if (s >= MAX_SLOTS) begin
            $display("NOTE output %0d: more than %0d events expected", j, MAX_SLOTS);
            return;
        end
        slot_boundary[j][s] = n;
        slot_value[j][s] = value;
        slot_optional[j][s] = optional;
        slot_ranges[j][s] = 0;
        slot_count[j]++;
    endtask

    task automatic allow(input int j, input longint low, input longint high);
        int s;
        s = slot_count[j] - 1;
        if (s < 0 || slot_ranges[j][s] >= RANGES) begin
            return;
        end
        slot_low[j][s][slot_ranges[j][s]] = low;
        slot_high[j][s][slot_ranges[j][s]] = high;
        slot_ranges[j][s]++;
    endtask

    function automatic bit allowed(input int j, input int s, input longint edge_index);
        for (int r = 0; r < slot_ranges[j][s]; r++) begin
            if (edge_index >= slot_low[j][s][r] && edge_index <= slot_high[j][s][r]) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic string slot_text(input int j, input int s);
        string text;
        text = $sformatf("B(%0d) %b at", slot_boundary[j][s], slot_value[j][s]);
        for (int r = 0; r < slot_ranges[j][s]; r++) begin
            if (slot_low[j][s][r] == slot_high[j][s][r]) begin
                text = {text, pick(r > 0, " or", ""), $sformatf(" %0d", slot_low[j][s][r])};
            end else begin
                text = {text, pick(r > 0, " or", ""), $sformatf(" %0d..%0d", slot_low[j][s][r], slot_high[j][s][r])};
            end
        end
        return slot_optional[j][s] ? {text, " (may be missing)"} : text;
    endfunction

    // Observed changes of output j up to last_edge against its slots, in
    // order. A slot that sets the value the pin already has shows no change.
    task automatic judge_output(input int j, input longint last_edge, output bit pass, output string detail);
        logic pin;
        int   seen;
        int   used;
        seen = 0;
        for (int c = 0; c < change_count[j] && c < MAX_CHANGES; c++) begin
            if (change_edge[j][c] <= last_edge) begin
                seen++;
            end
        end
        pass = change_count[j] <= MAX_CHANGES;
        detail = pass ? "" : $sformatf("%0d changes, more than recorded;", change_count[j]);
        pin = pin_start[j];
        used = 0;
        for (int s = 0; s < slot_count[j] && pass; s++) begin
            if (slot_value[j][s] === pin) begin
                continue;
            end
            if (used < seen && allowed(j, s, change_edge[j][used]) && change_value[j][used] === slot_value[j][s]) begin
                used++;
                pin = slot_value[j][s];
            end else if (!slot_optional[j][s]) begin
                pass = 0;
                if (used < seen) begin
                    detail = $sformatf("change %b@%0d where %s was due;", change_value[j][used], change_edge[j][used],
                                       slot_text(j, s));
                end else begin
                    detail = {"no change for ", slot_text(j, s), ";"};
                end
            end
        end
        if (pass && used < seen) begin
            pass = 0;
            detail = $sformatf("%0d changes more than expected;", seen - used);
        end
        if (!pass) begin
            detail = {detail, " expected"};
            for (int s = 0; s < slot_count[j]; s++) begin
                detail = {detail, " ", slot_text(j, s), ","};
            end
        end
        detail = $sformatf("%s changes%s", detail, changes_of(j, last_edge));
    endtask

    // Pattern and truth tables
    int          symbol_code [280];
    int          lead_now [8];
    logic [31:0] truth_now;

    function automatic logic table_bit(input logic [31:0] truth_word, input int j, input int n);
        return truth_word[4 * j + symbol_code[n % 280]];
    endfunction

    task automatic write_pattern();
        logic [31:0] word;
        for (int w = 0; w < 18; w++) begin
            word = 0;
            for (int k = 0; k < 16 && 16 * w + k < 280; k++) begin
                word[2 * k +: 2] = 2'(symbol_code[16 * w + k]);
            end
            write_register(PATTERN + 12'(4 * w), word);
        end
    endtask

    task automatic set_lead(input int j, input int lead);
        if (lead_now[j] != lead) begin
            write_register(LEAD + 12'(4 * j), lead);
            lead_now[j] = lead;
        end
    endtask

    // Events of output j at one lead for boundaries first to last. A count
    // that reaches the position before edge arm_low has passed it before the
    // switch was armed, and one that reaches it up to arm_high may or may not.
    task automatic expect_events(input int j, input int lead, input logic [31:0] truth_word, input int first,
                                 input int last, input longint arm_low, input longint arm_high);
        longint crossing;
        for (int n = first; n <= last; n++) begin
            crossing = reach_edge(boundary(n) - lead);
            if (crossing < arm_low) begin
                continue;
            end
            open_slot(j, n, table_bit(truth_word, j, n), crossing <= arm_high);
            allow(j, crossing + PIPELINE, crossing + PIPELINE);
        end
    endtask

    // Lock with the count at position at edge lock_edge, an even edge a
    // little ahead. The lock jump adds FRAME_OFFSET to the count whatever
    // the cycle in which the command acts.
    task automatic lock_at(input longint position, output longint lock_edge, output transfer_t lock_write,
                           output bit counted, output string detail);
        longint unlocked_base;
        bit     valid;
        read_count(unlocked_base, valid);
        lock_edge = core_edge + 24;
        lock_edge += lock_edge % 2;
        count_base = position - lock_edge;
        step_count = 0;
        write_register(FRAME_OFFSET, 32'(frame_wrap(count_base - unlocked_base)));
        watch_start();
        axi_write_at(CTRL, LOCK, 4'hF, lock_edge - 2, lock_write);
        count_matches(counted, detail);
        counted = counted && valid;
    endtask

    // Tracker settings that keep the lock: no peaks, the burst of a 160 ms
    // period sixteen half frames away, and the largest miss limit.
    task automatic tracker_setup();
        write_register(CTRL, 32'h0);
        write_register(LOCK_CFG, (16 << 8) | (5 << 4) | 3);
        write_register(LOOP_CFG, 32'h0F00_0A01);
        write_register(EXPECTED_POS, 200000);
    endtask

    task automatic check_lock_kept();
        logic [31:0] status;
        logic [31:0] events;
        logic [31:0] track;
        read_register(STATUS, status);
        read_register(IRQ_STATUS, events);
        read_register(TRACK_STATUS, track);
        check("lock_kept", status[LOCKED] === 1'b1 && events[LOCK_LOST] === 1'b0 && track[15:12] === 4'd0,
              $sformatf("LOCKED %b, LOCK_LOST %b, miss count %0d at the end of the run", status[LOCKED],
                        events[LOCK_LOST], track[15:12]));
    endtask

    // LEAD write runs
    // Codes alternate 1 and 2 from symbol to symbol, and each table gives
    // the two codes opposite values, so every running event changes its pin.
    localparam logic [31:0] TRUTH_ALTERNATE = 32'h5A5A_5A5A;
    localparam logic [7:0]  SAFE_LEAD = 8'hC3;
    localparam int          REFERENCE = 2;
    int base_lead [8] = '{1800, 0, 700, 2700, 3, 200, 1, 1350};

    task automatic lead_setup();
        block_reset();
        tracker_setup();
        for (int n = 0; n < 280; n++) begin
            symbol_code[n] = 1 + n % 2;
        end
        write_pattern();
        write_register(SAFE_STATE, SAFE_LEAD);
        write_register(TRUTH, TRUTH_ALTERNATE);
        truth_now = TRUTH_ALTERNATE;
        for (int j = 0; j < 8; j++) begin
            lead_now[j] = 0;
            set_lead(j, base_lead[j]);
        end
    endtask

    // One LEAD write against the event of boundary n1 = S + 1. The tracker
    // locks in symbol S - 2, so that every output has run two events by
    // then, and the write to output out is accepted when the count is
    // distance short of B(n1). After B(n1)'s event has shown, the table of
    // out is flipped for code(n1), so that a second event for B(n1) would
    // change the pin. Where the old event fires well before the write, the
    // table is flipped before the write.
    //
    // With step 0 or 2 the count takes that step where it stands distance
    // short of B(n1), and the write is accepted offset edges after the step.
    // NCO_FREQ of 2^26 gives a step of 2 on the 64th update after the word
    // is loaded, and -2^26 steps of 0 on the first and the 65th. The bench
    // takes the second, and writes 0 again before the next step is due.
    // Two outputs other than out have their events on the counts either
    // side of the step, which places the step exactly.
    localparam int PROBE_LOW = 3;
    localparam int PROBE_HIGH = 6;
    localparam int NCO_PERIOD = 64;

    task automatic lead_case(input string name, input int out, input int lead_before, input int lead_after,
                             input int n1, input int distance, input int step = 1, input int offset = 0);
        transfer_t   lock_write;
        transfer_t   lead_write;
        transfer_t   guard_write;
        transfer_t   nco_write;
        transfer_t   nco_stop;
        logic [31:0] guard_truth;
        longint      lock_edge;
        longint      step_at;
        longint      nco_edge;
        longint      probe_low_edge;
        longint      probe_high_edge;
        longint      write_edge;
        longint      accept;
        longint      answer;
        longint      old_crossing;
        longint      new_crossing;
        longint      previous_crossing;
        longint      reference_crossing;
        longint      last_edge;
        longint      latest;
        longint      seen;
        bit          guard_first;
        bit          counted_lock;
        bit          counted_end;
        bit          pass;
        bit          others_pass;
        string       lock_detail;
        string       end_detail;
        string       detail;
        string       others_detail;
        string       step_detail;
        logic        value;
        bit          stepped;
        bit          step_pass;

        // set-up while unlocked
        stepped = step != 1;
        write_register(CTRL, UNLOCK);
        for (int j = 0; j < 8; j++) begin
            if (j == out) begin
                set_lead(j, lead_before);
            end else if (stepped && j == PROBE_LOW) begin
                set_lead(j, step == 2 ? distance - 1 : distance);
            end else if (stepped && j == PROBE_HIGH) begin
                set_lead(j, step == 2 ? distance - 2 : distance - 1);
            end else begin
                set_lead(j, base_lead[j]);
            end
        end
        if (truth_now !== TRUTH_ALTERNATE) begin
            write_register(TRUTH, TRUTH_ALTERNATE);
            truth_now = TRUTH_ALTERNATE;
        end

        // The write must be accepted at an even edge, so the count's parity
        // follows the distance's. A step of 2 comes on an odd edge and a
        // step of 0 on an even one.
        lock_at(boundary(n1 - 3) + 10 + (distance % 2), lock_edge, lock_write, counted_lock, lock_detail);
        if (stepped) begin
            step_at = boundary(n1) - distance - count_base + (step == 2 ? 1 : 2);
            nco_edge = step_at - NCO_PERIOD - (step == 2 ? 1 : 2);
            if (step == 0) begin
                add_step(step_at - NCO_PERIOD, 0);
            end
            add_step(step_at, step);
            write_edge = step_at + offset;
        end else begin
            write_edge = boundary(n1) - distance - count_base;
        end

        clear_slots();
        for (int j = 0; j < 8; j++) begin
            if (j != out) begin
                expect_events(j, lead_now[j], TRUTH_ALTERNATE, n1 - 2, n1 + 1, lock_edge, lock_edge + n1 + 12);
            end
        end
        expect_events(out, lead_before, TRUTH_ALTERNATE, n1 - 2, n1 - 1, lock_edge, lock_edge + n1 + 12);

        previous_crossing = reach_edge(boundary(n1 - 1) - lead_before);
        old_crossing = reach_edge(boundary(n1) - lead_before);
        new_crossing = reach_edge(boundary(n1) - lead_after);
        guard_truth = TRUTH_ALTERNATE ^ (32'h1 << (4 * out + symbol_code[n1 % 280]));
        guard_first = old_crossing + 14 <= write_edge;
        guard_write = '{accepted: 0, answered: 0, accept_edge: -1, answer_edge: -1, response: 2'bxx, data: 'x};
        nco_write = guard_write;
        nco_stop = guard_write;

        if (stepped) begin
            axi_write_at(NCO_FREQ, step == 2 ? 32'h0400_0000 : 32'hFC00_0000, 4'hF, nco_edge - 2, nco_write);
        end
        if (guard_first) begin
            wait_before_edge(old_crossing + PIPELINE + 1);
            axi_write_at(TRUTH, guard_truth, 4'hF, 0, guard_write);
        end
        axi_write_at(LEAD + 12'(4 * out), lead_after, 4'hF, write_edge - 2, lead_write);
        lead_now[out] = lead_after;
        if (stepped) begin
            axi_write_at(NCO_FREQ, 32'h0, 4'hF, 0, nco_stop);
        end
        accept = lead_write.accepted ? lead_write.accept_edge : write_edge;
        answer = lead_write.answered ? lead_write.answer_edge : accept + 2;

        // Where B(n1)'s event may show. The register holds the new lead from
        // the acceptance edge on, at the latest from the response edge; an
        // event the count reaches within the pipeline's three cycles of
        // those edges may go by either lead.
        value = table_bit(TRUTH_ALTERNATE, out, n1);
        open_slot(out, n1, value, 0);
        if (lead_after == lead_before || old_crossing < accept - PIPELINE) begin
            allow(out, old_crossing + PIPELINE, old_crossing + PIPELINE);
        end else if (old_crossing <= answer) begin
            allow(out, old_crossing + PIPELINE, old_crossing + PIPELINE);
            if (new_crossing >= accept - PIPELINE) begin
                allow(out, new_crossing + PIPELINE, new_crossing + PIPELINE);
            end
            if (lead_after > lead_before) begin
                allow(out, accept, answer + 4 < old_crossing + PIPELINE ? answer + 4 : old_crossing + PIPELINE);
            end
        end else if (lead_after < lead_before) begin
            allow(out, new_crossing + PIPELINE, new_crossing + PIPELINE);
        end else begin
            if (new_crossing >= accept - PIPELINE) begin
                allow(out, new_crossing + PIPELINE, new_crossing + PIPELINE);
            end
            if (new_crossing <= answer) begin
                allow(out, accept, answer + 4 < old_crossing + PIPELINE ? answer + 4 : old_crossing + PIPELINE);
            end
        end
        latest = accept;
        for (int r = 0; r < slot_ranges[out][slot_count[out] - 1]; r++) begin
            if (slot_high[out][slot_count[out] - 1][r] > latest) begin
                latest = slot_high[out][slot_count[out] - 1][r];
            end
        end

        if (!guard_first) begin
            wait_change(out, previous_crossing + PIPELINE, latest + 2, seen);
            axi_write_at(TRUTH, guard_truth, 4'hF, 0, guard_write);
        end
        truth_now = guard_truth;
        open_slot(out, n1 + 1, table_bit(guard_truth, out, n1 + 1), 0);
        allow(out, reach_edge(boundary(n1 + 1) - lead_after) + PIPELINE,
              reach_edge(boundary(n1 + 1) - lead_after) + PIPELINE);

        last_edge = reach_edge(boundary(n1 + 1) + 10);
        wait_before_edge(last_edge + 1);
        count_matches(counted_end, end_detail);

        check({name, "_write"}, written_ok(lock_write) && lock_write.accept_edge == lock_edge && written_ok(lead_write)
              && lead_write.accept_edge == write_edge && lead_write.answer_edge == write_edge + 2
              && written_ok(guard_write),
              $sformatf("LOCK %s for %0d, LEAD_%0d %s for %0d, table flip %s%s", describe(lock_write), lock_edge, out,
                        describe(lead_write), write_edge, describe(guard_write),
                        pick(guard_first, " before the write", " after the event")));
        reference_crossing = reach_edge(boundary(n1 - 1) - lead_now[REFERENCE]);
        step_pass = 1;
        step_detail = "";
        if (stepped) begin
            probe_low_edge = reach_edge(boundary(n1) - lead_now[PROBE_LOW]) + PIPELINE;
            probe_high_edge = reach_edge(boundary(n1) - lead_now[PROBE_HIGH]) + PIPELINE;
            step_pass = written_ok(nco_write) && nco_write.accept_edge == nco_edge && written_ok(nco_stop)
                        && nco_stop.accept_edge < nco_edge + 2 * NCO_PERIOD - 1
                        && change_at(PROBE_LOW, probe_low_edge) && change_at(PROBE_HIGH, probe_high_edge);
            step_detail = $sformatf("; step of %0d at %0d: NCO_FREQ %s for %0d, 0 %s, output %0d changes at %0d (%s), output %0d at %0d (%s)",
                                    step, step_at, describe(nco_write), nco_edge, describe(nco_stop), PROBE_LOW,
                                    probe_low_edge, pick(change_at(PROBE_LOW, probe_low_edge), "seen", "not seen"),
                                    PROBE_HIGH, probe_high_edge,
                                    pick(change_at(PROBE_HIGH, probe_high_edge), "seen", "not seen"));
        end
        check({name, "_calibration"}, counted_lock && counted_end && pin_start === SAFE_LEAD
              && change_at(REFERENCE, reference_crossing + PIPELINE) && step_pass,
              $sformatf("after the lock %s; at the end %s; output %0d changes at %0d for B(%0d) (%s); fe_ctrl %02h at the lock%s",
                        lock_detail, end_detail, REFERENCE, reference_crossing + PIPELINE, n1 - 1,
                        pick(change_at(REFERENCE, reference_crossing + PIPELINE), "seen", "not seen"), pin_start,
                        step_detail));

        judge_output(out, last_edge, pass, detail);
        check(name, pass,
              $sformatf("lead %0d to %0d accepted at %0d (count %0d, d %0d), answered at %0d; B(%0d) at %0d, old position reached at %0d, new at %0d: %s",
                        lead_before, lead_after, accept, count_after(accept), boundary(n1) - count_after(accept), answer,
                        n1, boundary(n1), old_crossing, new_crossing, detail));

        others_pass = 1;
        others_detail = "";
        for (int j = 0; j < 8; j++) begin
            if (j != out) begin
                judge_output(j, last_edge, pass, detail);
                if (!pass) begin
                    others_pass = 0;
                    others_detail = {others_detail, $sformatf(" output %0d: %s;", j, detail)};
                end
            end
        end
        check({name, "_others"}, others_pass,
              pick(others_pass, $sformatf("every other output's events as placed up to edge %0d", last_edge), others_detail));
    endtask

    // Distances from far down to the three-cycle pipeline, each on outputs 0
    // and 5, then one write against B(280), the frame's wrap. Rows hold d,
    // the old and the new lead.
    task automatic run_lead_raise();
        int raised [7][3] = '{'{2000, 1000, 2600}, '{1000, 500, 1500}, '{100, 40, 2000}, '{10, 4, 700},
                              '{3, 1, 10}, '{2, 0, 8}, '{1, 0, 5}};
        int ahead [3][3] = '{'{2000, 300, 1200}, '{1000, 100, 600}, '{100, 2, 50}};
        int n1;
        lead_setup();
        n1 = 3;
        foreach (raised[c]) begin
            for (int out = 0; out < 8; out += 5) begin
                lead_case($sformatf("raise_passed_out%0d_d%0d", out, raised[c][0]), out, raised[c][1], raised[c][2],
                          n1, raised[c][0]);
                n1 = n1 == 14 ? 3 : n1 + 1;
            end
        end
        foreach (ahead[c]) begin
            for (int out = 0; out < 8; out += 5) begin
                lead_case($sformatf("raise_ahead_out%0d_d%0d", out, ahead[c][0]), out, ahead[c][1], ahead[c][2],
                          n1, ahead[c][0]);
                n1 = n1 == 14 ? 3 : n1 + 1;
            end
        end
        for (int out = 0; out < 8; out += 5) begin
            lead_case($sformatf("raise_passed_out%0d_wrap", out), out, 500, 1500, 280, 1000);
        end
        check_lock_kept();
    endtask

    task automatic run_lead_lower();
        int fired [8][3] = '{'{2000, 2600, 1000}, '{1000, 1800, 300}, '{100, 1500, 50}, '{10, 500, 0},
                             '{3, 400, 2}, '{2, 300, 1}, '{1, 200, 0}, '{0, 100, 0}};
        int ahead [3][3] = '{'{2000, 1000, 400}, '{1000, 500, 100}, '{100, 50, 10}};
        int n1;
        lead_setup();
        n1 = 3;
        foreach (fired[c]) begin
            for (int out = 0; out < 8; out += 5) begin
                lead_case($sformatf("lower_fired_out%0d_d%0d", out, fired[c][0]), out, fired[c][1], fired[c][2],
                          n1, fired[c][0]);
                n1 = n1 == 14 ? 3 : n1 + 1;
            end
        end
        foreach (ahead[c]) begin
            for (int out = 0; out < 8; out += 5) begin
                lead_case($sformatf("lower_ahead_out%0d_d%0d", out, ahead[c][0]), out, ahead[c][1], ahead[c][2],
                          n1, ahead[c][0]);
                n1 = n1 == 14 ? 3 : n1 + 1;
            end
        end
        for (int out = 0; out < 8; out += 5) begin
            lead_case($sformatf("lower_fired_out%0d_wrap", out), out, 1800, 300, 280, 1000);
        end
        check_lock_kept();
    endtask

    // The write accepted from four edges before the edge at which the count
    // reaches the old position to four after it
    task automatic run_lead_event_cycle();
        int n1;
        lead_setup();
        n1 = 3;
        for (int offset = -4; offset <= 4; offset++) begin
            for (int out = 0; out < 8; out += 5) begin
                lead_case($sformatf("cycle_raise_out%0d_at%0d", out, offset), out, 300, 1200, n1, 300 - offset);
                n1 = n1 == 14 ? 3 : n1 + 1;
                lead_case($sformatf("cycle_lower_out%0d_at%0d", out, offset), out, 1200, 300, n1, 1200 - offset);
                n1 = n1 == 14 ? 3 : n1 + 1;
            end
        end
        check_lock_kept();
    endtask

    // Writes within three cycles of the boundary, with small leads whose
    // event the pipeline may still carry
    task automatic run_lead_boundary();
        int    pairs [4][2] = '{'{0, 1500}, '{2, 1200}, '{40, 0}, '{2, 0}};
        string kinds [4] = '{"raise0", "raise2", "lower40", "lower2"};
        int    n1;
        lead_setup();
        n1 = 3;
        foreach (pairs[p]) begin
            for (int distance = 3; distance >= 0; distance--) begin
                for (int out = 0; out < 8; out += 5) begin
                    lead_case($sformatf("boundary_%s_out%0d_d%0d", kinds[p], out, distance), out, pairs[p][0],
                              pairs[p][1], n1, distance);
                    n1 = n1 == 14 ? 3 : n1 + 1;
                end
            end
        end
        check_lock_kept();
    endtask

    // Writes that meet a count step, with the count x = B(n1) - 1,000 just
    // before it: a step of 2 from x to x + 2, so that x + 1 is skipped, or a
    // step of 0 that leaves x for two cycles. Rows hold the step, the old
    // and the new position as counts past x, and the first and last edge of
    // acceptance counted from the step's edge.
    localparam int STEP_DISTANCE = 1000;

    task automatic run_lead_step();
        string kinds [7] = '{"step2_raise1", "step2_raise2", "step2_lower1", "step2_lower2", "step0_raise0",
                             "step0_raise1", "step0_lower0"};
        int    rows [7][5] = '{'{2, 800, 1, -5, 3}, '{2, 800, 2, -1, 1}, '{2, 1, 800, 1, 7}, '{2, 2, 800, 3, 7},
                               '{0, 800, 0, -4, 4}, '{0, 800, 1, -2, 2}, '{0, 0, 800, 2, 8}};
        int    n1;
        lead_setup();
        n1 = 3;
        foreach (rows[r]) begin
            for (int offset = rows[r][3]; offset <= rows[r][4]; offset += 2) begin
                for (int out = 0; out < 8; out += 5) begin
                    lead_case($sformatf("%s_out%0d_at%0d", kinds[r], out, offset), out, STEP_DISTANCE - rows[r][1],
                              STEP_DISTANCE - rows[r][2], n1, STEP_DISTANCE, rows[r][0], offset);
                    n1 = n1 == 14 ? 3 : n1 + 1;
                end
            end
        end
        check_lock_kept();
    endtask

    // Resets while locked
    // The tracker locks as for a LEAD write, and the reset comes where the
    // count is 1,250 short of B(n1), with no event near. LEAD_out is written
    // in the first cycle after the reset, and firmware then locks again at
    // the same position. Every output must follow its lead from the first
    // event after that lock, out the lead written after the reset.
    localparam int RESET_DISTANCE = 1250;

    // fe_ctrl after edge edge_index, and the pin changes in (low, high]
    function automatic logic [7:0] pins_after(input longint edge_index);
        logic [7:0] pins;
        pins = pin_start;
        for (int j = 0; j < 8; j++) begin
            for (int c = 0; c < change_count[j] && c < MAX_CHANGES; c++) begin
                if (change_edge[j][c] <= edge_index) begin
                    pins[j] = change_value[j][c];
                end
            end
        end
        return pins;
    endfunction

    function automatic int changes_within(input longint low, input longint high);
        int count;
        count = 0;
        for (int j = 0; j < 8; j++) begin
            for (int c = 0; c < change_count[j] && c < MAX_CHANGES; c++) begin
                count += int'(change_edge[j][c] > low && change_edge[j][c] <= high);
            end
        end
        return count;
    endfunction

    task automatic reset_lock(input int out, input int lead_before, input int n1, output longint lock_edge,
                              output longint reset_edge, output bit pass, output string detail);
        transfer_t lock_write;
        bit        counted;
        bit        events_pass;
        bit        output_pass;
        string     lock_detail;
        string     output_detail;
        longint    crossing;

        write_register(CTRL, UNLOCK);
        for (int j = 0; j < 8; j++) begin
            set_lead(j, j == out ? lead_before : base_lead[j]);
        end
        if (truth_now !== TRUTH_ALTERNATE) begin
            write_register(TRUTH, TRUTH_ALTERNATE);
            truth_now = TRUTH_ALTERNATE;
        end
        lock_at(boundary(n1 - 3) + 10, lock_edge, lock_write, counted, lock_detail);
        reset_edge = reach_edge(boundary(n1) - RESET_DISTANCE);

        // events up to the reset
        clear_slots();
        for (int j = 0; j < 8; j++) begin
            for (int n = n1 - 2; n <= n1; n++) begin
                crossing = reach_edge(boundary(n) - lead_now[j]);
                if (crossing >= lock_edge && crossing + PIPELINE < reset_edge) begin
                    open_slot(j, n, table_bit(TRUTH_ALTERNATE, j, n), crossing <= lock_edge + n1 + 12);
                    allow(j, crossing + PIPELINE, crossing + PIPELINE);
                end
            end
        end
        wait_before_edge(reset_edge - 1);
        events_pass = 1;
        detail = "";
        for (int j = 0; j < 8; j++) begin
            judge_output(j, reset_edge - 1, output_pass, output_detail);
            if (!output_pass) begin
                events_pass = 0;
                detail = {detail, $sformatf(" output %0d: %s;", j, output_detail)};
            end
        end
        pass = written_ok(lock_write) && lock_write.accept_edge == lock_edge && counted && pin_start === SAFE_LEAD
               && events_pass;
        detail = $sformatf("LOCK %s for %0d, %s, fe_ctrl %02h at the lock; events up to the reset%s", describe(lock_write),
                           lock_edge, lock_detail, pin_start, pick(events_pass, " as placed", {":", detail}));
    endtask

    // The lock again, and every output's events from it. The first check
    // holds the set-up of the whole case.
    task automatic reset_relock(input string name, input int out, input int n1, input bit setup_pass,
                                input string setup_detail);
        transfer_t lock_write;
        longint    lock_edge;
        longint    last_edge;
        longint    reference_crossing;
        bit        counted_lock;
        bit        counted_end;
        bit        pass;
        bit        others_pass;
        string     lock_detail;
        string     end_detail;
        string     detail;
        string     others_detail;

        lock_at(boundary(n1 - 3) + 10, lock_edge, lock_write, counted_lock, lock_detail);
        clear_slots();
        for (int j = 0; j < 8; j++) begin
            expect_events(j, lead_now[j], TRUTH_ALTERNATE, n1 - 2, n1 + 1, lock_edge, lock_edge + n1 + 12);
        end
        last_edge = reach_edge(boundary(n1 + 1) + 10);
        wait_before_edge(last_edge + 1);
        count_matches(counted_end, end_detail);

        reference_crossing = reach_edge(boundary(n1 - 1) - lead_now[REFERENCE]);
        check({name, "_calibration"}, setup_pass && written_ok(lock_write) && lock_write.accept_edge == lock_edge
              && counted_lock && counted_end && pin_start === SAFE_LEAD
              && change_at(REFERENCE, reference_crossing + PIPELINE),
              $sformatf("%s; LOCK again %s for %0d, %s, at the end %s; output %0d changes at %0d for B(%0d) (%s); fe_ctrl %02h at the lock",
                        setup_detail, describe(lock_write), lock_edge, lock_detail, end_detail, REFERENCE,
                        reference_crossing + PIPELINE, n1 - 1,
                        pick(change_at(REFERENCE, reference_crossing + PIPELINE), "seen", "not seen"), pin_start));

        judge_output(out, last_edge, pass, detail);
        check(name, pass, $sformatf("lead %0d after the lock at %0d: %s", lead_now[out], lock_edge, detail));

        others_pass = 1;
        others_detail = "";
        for (int j = 0; j < 8; j++) begin
            if (j != out) begin
                judge_output(j, last_edge, pass, detail);
                if (!pass) begin
                    others_pass = 0;
                    others_detail = {others_detail, $sformatf(" output %0d: %s;", j, detail)};
                end
            end
        end
        check({name, "_others"}, others_pass,
              pick(others_pass, $sformatf("every other output's events as placed up to edge %0d", last_edge), others_detail));
    endtask

    // LEAD_j as read back, against the expected values
    task automatic leads_read(input int expected [8], output bit pass, output string detail);
        logic [31:0] data;
        pass = 1;
        detail = "LEAD";
        for (int j = 0; j < 8; j++) begin
            read_register(LEAD + 12'(4 * j), data);
            pass &= data === 32'(expected[j]);
            detail = {detail, $sformatf(" %0d", data)};
        end
        detail = {detail, ", expected"};
        for (int j = 0; j < 8; j++) begin
            detail = {detail, $sformatf(" %0d", expected[j])};
        end
    endtask

    // core_rst_n low at edge E alone, E even (a cfg edge) or odd. The reset
    // acts at E + 2 for one cycle. The first cfg edge after that, E + 4 or
    // E + 3, still answers as during the reset: LEAD_out is written there,
    // an ordinary write that completes with OKAY, and a STATUS read beside
    // it must show CORE_IN_RESET. fe_ctrl is 0 after E + 2 and shows
    // SAFE_STATE within the pipeline's three cycles, until the lock again.
    task automatic core_reset_case(input string name, input int out, input int lead_before, input int lead_after,
                                   input int n1, input int parity);
        transfer_t   lead_write;
        transfer_t   status_read;
        logic [31:0] status;
        logic [7:0]  pins_before;
        logic [7:0]  pins_reset;
        logic [7:0]  pins_safe;
        longint      lock_edge;
        longint      reset_edge;
        longint      first_edge;
        longint      quiet_end;
        int          quiet_changes;
        int          expected [8];
        bit          setup_pass;
        bit          leads_pass;
        string       setup_detail;
        string       leads_detail;

        reset_lock(out, lead_before, n1, lock_edge, reset_edge, setup_pass, setup_detail);
        if (reset_edge % 2 != parity) begin
            reset_edge++;
        end
        first_edge = reset_edge + 3 + (reset_edge + 3) % 2;
        fork
            begin
                wait_before_edge(reset_edge);
                core_rst_n = 1'b0;
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            axi_write_at(LEAD + 12'(4 * out), lead_after, 4'hF, first_edge - 2, lead_write);
            axi_read_at(STATUS, first_edge - 2, status_read);
        join
        lead_now[out] = lead_after;
        wait_cycles(24);
        read_register(STATUS, status);
        for (int j = 0; j < 8; j++) begin
            expected[j] = lead_now[j];
        end
        leads_read(expected, leads_pass, leads_detail);

        pins_before = pins_after(reset_edge + 1);
        pins_reset = pins_after(reset_edge + 2);
        pins_safe = pins_after(reset_edge + 2 + PIPELINE);
        quiet_end = core_edge;
        quiet_changes = changes_within(reset_edge + 2 + PIPELINE, quiet_end);
        check({name, "_reset"}, written_ok(lead_write) && lead_write.accept_edge == first_edge
              && lead_write.answer_edge == first_edge + 2 && written_ok(status_read)
              && status_read.accept_edge == first_edge && status_read.data[CORE_IN_RESET] === 1'b1
              && status_read.data[LOCKED] === 1'b0 && pins_before === pins_after(reset_edge - 1)
              && pins_reset === 8'h00 && pins_safe === SAFE_LEAD && quiet_changes == 0 && fe_ctrl === SAFE_LEAD
              && status[LOCKED] === 1'b0 && status[CORE_IN_RESET] === 1'b0,
              $sformatf("core_rst_n low at edge %0d; LEAD_%0d = %0d %s for %0d; STATUS %s, %08h; fe_ctrl %02h after %0d, %02h after %0d, %02h after %0d, %0d changes from then to %0d; STATUS %08h after 24 cycles",
                        reset_edge, out, lead_after, describe(lead_write), first_edge, describe(status_read),
                        status_read.data, pins_before, reset_edge + 1, pins_reset, reset_edge + 2, pins_safe,
                        reset_edge + 2 + PIPELINE, quiet_changes, quiet_end, status));
        check({name, "_registers"}, leads_pass, leads_detail);

        reset_relock(name, out, n1, setup_pass, setup_detail);
    endtask

    // cfg_rst_n low at two cfg edges. The master is reset with the cfg
    // domain and raises its LEAD_out write right after the first rising edge
    // with cfg_rst_n high, so that the slave takes it in the first cycle in
    // which it accepts a transfer. Every other cfg register is back at its
    // reset value, and fe_ctrl shows SAFE_STATE's, 0, until firmware has set
    // up again and locked. LEAD_out is left as written.
    localparam int CFG_RESET_ACCEPT = 8;

    task automatic cfg_reset_case(input string name, input int out, input int lead_before, input int lead_after,
                                  input int n1);
        transfer_t   lead_write;
        logic [31:0] status;
        logic [31:0] data;
        longint      lock_edge;
        longint      reset_edge;
        longint      release_edge;
        longint      quiet_start;
        longint      quiet_end;
        int          quiet_changes;
        int          expected [8];
        bit          setup_pass;
        bit          leads_pass;
        bit          safe_reset;
        bit          truth_reset;
        string       setup_detail;
        string       leads_detail;

        reset_lock(out, lead_before, n1, lock_edge, reset_edge, setup_pass, setup_detail);
        reset_edge += reset_edge % 2;
        wait_before_edge(reset_edge);
        cfg_rst_n = 1'b0;
        master_reset();
        tick();
        tick();
        cfg_rst_n = 1'b1;
        master_idle();
        release_edge = core_edge + 1;
        axi_write_at(LEAD + 12'(4 * out), lead_after, 4'hF, release_edge, lead_write);
        quiet_start = core_edge;
        read_register(STATUS, status);
        for (int j = 0; j < 8; j++) begin
            lead_now[j] = j == out ? lead_after : 0;
            expected[j] = lead_now[j];
        end
        leads_read(expected, leads_pass, leads_detail);
        read_register(SAFE_STATE, data);
        safe_reset = data === 32'h0;
        read_register(TRUTH, data);
        truth_reset = data === 32'h0;
        quiet_end = core_edge;
        quiet_changes = changes_within(quiet_start, quiet_end);
        check({name, "_reset"}, written_ok(lead_write) && lead_write.accept_edge <= release_edge + CFG_RESET_ACCEPT
              && lead_write.answer_edge == lead_write.accept_edge + 2 && pins_after(quiet_start) === 8'h00
              && quiet_changes == 0 && status[LOCKED] === 1'b0,
              $sformatf("cfg_rst_n low at edges %0d and %0d, high from %0d; LEAD_%0d = %0d %s; STATUS %08h; fe_ctrl %02h at %0d, %0d changes from then to %0d",
                        reset_edge, reset_edge + 2, release_edge, out, lead_after, describe(lead_write), status,
                        pins_after(quiet_start), quiet_start, quiet_changes, quiet_end));
        check({name, "_registers"}, leads_pass && safe_reset && truth_reset,
              $sformatf("%s; SAFE_STATE %s, TRUTH %s", leads_detail, pick(safe_reset, "reset", "not reset"),
                        pick(truth_reset, "reset", "not reset")));

        // set-up again, all but LEAD_out
        tracker_setup();
        write_pattern();
        write_register(SAFE_STATE, SAFE_LEAD);
        write_register(TRUTH, TRUTH_ALTERNATE);
        truth_now = TRUTH_ALTERNATE;
        for (int j = 0; j < 8; j++) begin
            if (j != out) begin
                set_lead(j, base_lead[j]);
            end
        end

        reset_relock(name, out, n1, setup_pass, setup_detail);
    endtask

    task automatic run_lead_core_reset();
        int n1;
        lead_setup();
        n1 = 3;
        for (int parity = 0; parity < 2; parity++) begin
            for (int out = 0; out < 8; out += 5) begin
                core_reset_case($sformatf("core_raise_out%0d_e%0d", out, parity), out, 300, 1200, n1, parity);
                n1++;
                core_reset_case($sformatf("core_lower_out%0d_e%0d", out, parity), out, 1500, 300, n1, parity);
                n1++;
            end
        end
        check_lock_kept();
    endtask

    task automatic run_lead_cfg_reset();
        int n1;
        lead_setup();
        n1 = 3;
        for (int out = 0; out < 8; out += 5) begin
            cfg_reset_case($sformatf("cfg_raise_out%0d", out), out, 300, 1200, n1);
            n1++;
            cfg_reset_case($sformatf("cfg_lower_out%0d", out), out, 1500, 300, n1);
            n1++;
        end
        check_lock_kept();
    endtask

    // lock_first
    // The lock lands distance short of B(S + 1). Codes cycle 1, 2, 3, and
    // each table maps code(S + 1) and code(S + 2) to the inverse of the
    // output's SAFE_STATE bit and code(S + 3) to the bit itself, so the
    // first event shows whichever boundary it is for. Positions are placed
    // relative to the estimated end of the walk (the lock acting one edge
    // after its acceptance, then one cycle per symbol and one more), and
    // none lies within five edges of it.
    localparam logic [7:0] SAFE_FIRST = 8'h96;
    localparam longint     ARM_MARGIN = 5;

    task automatic first_case(input int symbol_index, input int distance);
        transfer_t   lock_write;
        logic [31:0] truth_word;
        longint      lock_edge;
        longint      arm;
        longint      passed_below;
        longint      last_edge;
        longint      offsets [8];
        int          leads [8];
        int          codes [3];
        logic        safe_bit;
        bit          counted_lock;
        bit          counted_end;
        bit          pass;
        bit          passed_pass;
        bit          ahead_pass;
        int          passed_count;
        int          ahead_count;
        string       lock_detail;
        string       end_detail;
        string       detail;
        string       passed_detail;
        string       ahead_detail;
        string       name;

        name = $sformatf("first_s%0d", symbol_index);
        write_register(CTRL, UNLOCK);
        for (int k = 0; k < 3; k++) begin
            codes[k] = symbol_code[(symbol_index + 1 + k) % 280];
        end
        truth_word = 0;
        for (int j = 0; j < 8; j++) begin
            safe_bit = SAFE_FIRST[j];
            for (int c = 0; c < 4; c++) begin
                truth_word[4 * j + c] = safe_bit;
            end
            truth_word[4 * j + codes[0]] = !safe_bit;
            truth_word[4 * j + codes[1]] = !safe_bit;
        end
        write_register(TRUTH, truth_word);

        // edges, from the lock's acceptance, at which the count reaches each
        // output's position
        arm = symbol_index + 2;
        offsets = '{-700, -1, arm - ARM_MARGIN - 1, (arm - ARM_MARGIN - 1) / 2, arm + ARM_MARGIN + 1, arm + 40,
                    distance - 1, distance};
        for (int j = 0; j < 8; j++) begin
            leads[j] = distance - int'(offsets[j]);
            set_lead(j, leads[j]);
        end

        // A count that reaches the position before the lock is accepted has
        // passed it whatever the walk.
        passed_below = arm - ARM_MARGIN > 0 ? arm - ARM_MARGIN : 0;
        lock_at(boundary(symbol_index + 1) - distance, lock_edge, lock_write, counted_lock, lock_detail);
        clear_slots();
        for (int j = 0; j < 8; j++) begin
            expect_events(j, leads[j], truth_word, symbol_index + 1, symbol_index + 3, lock_edge + passed_below,
                          lock_edge + arm + ARM_MARGIN);
        end
        last_edge = boundary(symbol_index + 3) + 10 - count_base;
        wait_before_edge(last_edge + 1);
        count_matches(counted_end, end_detail);

        check({name, "_calibration"}, written_ok(lock_write) && lock_write.accept_edge == lock_edge && counted_lock
              && counted_end && pin_start === SAFE_FIRST && change_at(7, boundary(symbol_index + 1) - count_base + PIPELINE),
              $sformatf("LOCK %s for %0d; after the lock %s; at the end %s; output 7 (lead 0) changes at %0d (%s); fe_ctrl %02h at the lock",
                        describe(lock_write), lock_edge, lock_detail, end_detail,
                        boundary(symbol_index + 1) - count_base + PIPELINE,
                        pick(change_at(7, boundary(symbol_index + 1) - count_base + PIPELINE), "seen", "not seen"),
                        pin_start));

        passed_pass = 1;
        ahead_pass = 1;
        passed_count = 0;
        ahead_count = 0;
        passed_detail = "";
        ahead_detail = "";
        for (int j = 0; j < 8; j++) begin
            judge_output(j, last_edge, pass, detail);
            detail = $sformatf(" output %0d lead %0d reached at %0d: %s;", j, leads[j], lock_edge + offsets[j], detail);
            if (offsets[j] < passed_below) begin
                passed_count++;
                passed_pass &= pass;
                passed_detail = {passed_detail, detail};
            end else begin
                ahead_count++;
                ahead_pass &= pass;
                ahead_detail = {ahead_detail, detail};
            end
        end
        check({name, "_passed"}, passed_pass && passed_count > 0,
              $sformatf("lock accepted at %0d in symbol %0d, walk ends near %0d, SAFE_STATE %02h until the next boundary's event:%s",
                        lock_edge, symbol_index, lock_edge + arm, SAFE_FIRST, passed_detail));
        check({name, "_ahead"}, ahead_pass && ahead_count > 0,
              $sformatf("lock accepted at %0d in symbol %0d, walk ends near %0d, first event at its position:%s",
                        lock_edge, symbol_index, lock_edge + arm, ahead_detail));
    endtask

    task automatic run_lock_first();
        block_reset();
        tracker_setup();
        for (int n = 0; n < 280; n++) begin
            symbol_code[n] = 1 + n % 3;
        end
        write_pattern();
        write_register(SAFE_STATE, SAFE_FIRST);
        for (int j = 0; j < 8; j++) begin
            lead_now[j] = 0;
        end
        first_case(0, 1000);
        first_case(5, 1500);
        first_case(150, 2000);
        first_case(279, 2000);
        check_lock_kept();
    endtask

    // cfg_reset_run
    // A PSS every 3,000 samples (30,000 core cycles), further apart than a
    // run takes. The run of the first peak gets a cfg reset of four cfg
    // cycles 5,000 core cycles after it started, and firmware sets up again
    // at once. Releases 1.3 and 1.4 behave alike here.
    localparam int     PSS_NID2 = 1;
    localparam int     PSS_SPACING = 3000;
    localparam longint RUN_LIMIT = 40000;

    task automatic engine_setup();
        write_register(SEARCH_CFG, (16 << 8) | 6);
        write_register(ENGINE_CFG, 32'h0);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
    endtask

    // STATUS read until ENGINE_BUSY reads busy, at most until edge limit
    task automatic wait_busy(input bit busy, input longint limit, input int spacing, output bit reached,
                             output longint edge_seen);
        logic [31:0] status;
        reached = 0;
        edge_seen = -1;
        while (!reached && core_edge < limit) begin
            read_register(STATUS, status);
            if (status[ENGINE_BUSY] === busy) begin
                reached = 1;
                edge_seen = core_edge;
            end else begin
                wait_cycles(spacing);
            end
        end
    endtask

    task automatic run_cfg_reset_run();
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] events;
        logic [31:0] identity;
        logic [31:0] position;
        logic [31:0] drops;
        logic [31:0] peaks;
        logic [31:0] skips;
        logic [31:0] held_identity;
        logic [31:0] held_position;
        longint      start_edge;
        longint      end_edge;
        longint      reset_edge;
        longint      limit;
        int          start_peak;
        int          peaks_held;
        int          skips_held;
        int          busy_seen;
        bit          reached;
        bit          busy_after;

        block_reset();
        wait_before_edge(block_start + 8);
        rx_start();
        source.samples = 0;
        source.cycle_in_sample = 0;
        source.burst = 0;
        source.silent = 0;
        source.set_noise(60, 1);
        source.clear_placements();
        for (int k = 0; k < 8; k++) begin
            source.place(0, 400 + PSS_SPACING * k, 16);
        end
        source.running = 1;
        engine_setup();

        // the first run's start, read back to back
        wait_busy(1, core_edge + 60000, 0, reached, start_edge);
        read_register(PEAK_POS, data);
        start_peak = int'(data[19:0]);
        check("engine_start", reached && data[21:20] == PSS_NID2,
              $sformatf("ENGINE_BUSY seen at edge %0d, %0d after the block reset, peak N_ID2 %0d at %0d",
                        start_edge, start_edge - block_start, data[21:20], start_peak));
        if (!reached) begin
            return;
        end

        wait_before_edge(start_edge + 5000);
        cfg_rst_n = 1'b0;
        master_reset();
        reset_edge = core_edge + 1;
        wait_cycles(8);
        tick();
        cfg_rst_n = 1'b1;
        master_idle();
        read_register(STATUS, status);
        busy_after = status[ENGINE_BUSY];
        engine_setup();
        check("reset_in_run", busy_after === 1'b1,
              $sformatf("cfg_rst_n low from edge %0d, %0d core cycles into the run, for 4 cfg cycles; ENGINE_BUSY %b after it",
                        reset_edge, reset_edge - start_edge, busy_after));

        // The run goes on and holds its results.
        wait_busy(0, core_edge + RUN_LIMIT, 100, reached, end_edge);
        read_register(STATUS, status);
        read_register(SSB_ID, identity);
        read_register(SSB_POS, position);
        read_register(IRQ_STATUS, events);
        read_register(DROP_COUNT, drops);
        check("run_held", reached && status[SOFTBITS_HELD] === 1'b1 && identity[31] === 1'b1
              && identity[21:20] == PSS_NID2 && int'(position[19:0]) == start_peak && events[SSB_DONE] === 1'b1
              && events[SSB_OVERRUN] === 1'b0 && drops[31:16] == 0,
              $sformatf("run ended near edge %0d, %0d after its start: SOFTBITS_HELD %b, SSB_ID %08h, SSB_POS %0d (peak %0d), SSB_DONE %b, SSB_OVERRUN %b, %0d ring overruns",
                        end_edge, end_edge - start_edge, status[SOFTBITS_HELD], identity, position[19:0], start_peak,
                        events[SSB_DONE], events[SSB_OVERRUN], drops[31:16]));
        held_identity = identity;
        held_position = position;

        // Peaks while the buffer is held are skipped.
        write_register(IRQ_STATUS, 32'h3F);
        read_register(PEAK_COUNT, peaks);
        read_register(SKIP_COUNT, skips);
        peaks_held = int'(peaks[15:0]);
        skips_held = int'(skips[15:0]);
        busy_seen = 0;
        limit = core_edge + 2 * 10 * PSS_SPACING + 10000;
        while (int'(peaks[15:0]) < peaks_held + 2 && core_edge < limit) begin
            wait_cycles(200);
            read_register(STATUS, status);
            busy_seen += int'(status[ENGINE_BUSY] !== 1'b0);
            read_register(PEAK_COUNT, peaks);
        end
        wait_cycles(40);
        read_register(PEAK_COUNT, peaks);
        read_register(SKIP_COUNT, skips);
        read_register(IRQ_STATUS, events);
        read_register(STATUS, status);
        read_register(SSB_ID, identity);
        read_register(SSB_POS, position);
        peaks_held = int'(peaks[15:0]) - peaks_held;
        skips_held = int'(skips[15:0]) - skips_held;
        check("held_skips", peaks_held >= 2 && skips_held == peaks_held && events[SSB_SKIPPED] === 1'b1
              && busy_seen == 0 && status[SOFTBITS_HELD] === 1'b1 && identity === held_identity
              && position === held_position,
              $sformatf("%0d peaks and %0d skips while held, SSB_SKIPPED %b, ENGINE_BUSY seen %0d times, SOFTBITS_HELD %b, SSB_ID %08h, SSB_POS %0d",
                        peaks_held, skips_held, events[SSB_SKIPPED], busy_seen, status[SOFTBITS_HELD], identity,
                        position[19:0]));

        // After the release the next peak starts the engine.
        write_register(CTRL, SEARCH_EN | ENGINE_EN | SOFTBIT_RELEASE);
        read_register(SKIP_COUNT, skips);
        skips_held = int'(skips[15:0]);
        wait_busy(1, core_edge + RUN_LIMIT, 0, reached, start_edge);
        read_register(PEAK_POS, data);
        start_peak = int'(data[19:0]);
        if (reached) begin
            wait_busy(0, core_edge + RUN_LIMIT, 100, reached, end_edge);
        end
        read_register(STATUS, status);
        read_register(SSB_ID, identity);
        read_register(SSB_POS, position);
        read_register(SKIP_COUNT, skips);
        check("release_restart", reached && status[SOFTBITS_HELD] === 1'b1 && identity[31] === 1'b1
              && int'(position[19:0]) == start_peak && position !== held_position && skips[15:0] == 16'(skips_held),
              $sformatf("engine started at edge %0d on the peak at %0d and ended near %0d: SOFTBITS_HELD %b, SSB_ID %08h, SSB_POS %0d (held %0d), skips %0d after the release",
                        start_edge, start_peak, end_edge, status[SOFTBITS_HELD], identity, position[19:0],
                        held_position[19:0], int'(skips[15:0]) - skips_held));
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        $display("RUN %s core period %0.4f ns", test, core_period_ns);
        #1;
        source.make_pss(0, PSS_NID2, 200.0);
        case (test)
            "lead_raise": run_lead_raise();
            "lead_lower": run_lead_lower();
            "lead_event_cycle": run_lead_event_cycle();
            "lead_boundary": run_lead_boundary();
            "lead_step": run_lead_step();
            "lead_core_reset": run_lead_core_reset();
            "lead_cfg_reset": run_lead_cfg_reset();
            "lock_first": run_lock_first();
            "cfg_reset_run": run_cfg_reset_run();
            default: check("test_name", 0, {"no run named ", test});
        endcase
        check("axi_responses", refused == 0, $sformatf("%0d plain register accesses not answered OKAY", refused));
        finish_run();
    end

endmodule
