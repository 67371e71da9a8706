// Clock-crossing, reset and response-hold testbench of cerise_sync
`timescale 1ns/1fs

module crossing_tb;

    // register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] SAFE_STATE = 12'h044;
    localparam logic [11:0] SEARCH_CFG = 12'h018;
    localparam logic [11:0] PEAK_POS = 12'h020;
    localparam logic [11:0] PEAK_COUNT = 12'h028;
    localparam logic [11:0] EXPECTED_POS = 12'h030;
    localparam logic [11:0] LOCK_CFG = 12'h034;
    localparam logic [11:0] LOOP_CFG = 12'h038;
    localparam logic [11:0] NCO_FREQ = 12'h03C;
    localparam logic [11:0] TRACK_STATUS = 12'h040;
    localparam logic [11:0] TRUTH = 12'h068;
    localparam logic [11:0] ENGINE_CFG = 12'h06C;
    localparam logic [11:0] FRAME_POS = 12'h088;
    localparam logic [11:0] SOFTBIT = 12'h800;

    localparam logic [31:0] SEARCH_EN = 32'h001;
    localparam logic [31:0] ENGINE_EN = 32'h002;
    localparam logic [31:0] LOCK = 32'h100;

    localparam int LOCKED = 0;
    localparam int SOFTBITS_HELD = 2;
    localparam int CORE_IN_RESET = 3;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam int SOFT_WORDS = 216;

    // clocks and resets
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;
    real    core_period_ns = 13.0208;

    // cfg_clk is core_clk divided by two, rising edges in the same time step.
    // cfg edges are the even core edges.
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

    // rx_clk at 2.5 core periods. It stops and restarts on request, so that
    // every run of the steering episode sees the same phase between rx_clk
    // and core_clk.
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
    // Every drive and sample happens at the core falling edge before a cfg
    // edge, so the slave sees inputs that settled half a core cycle earlier.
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

    // one transfer as seen at the ports; edges are core edge numbers
    typedef struct {
        bit          accepted;
        bit          answered;
        longint      accept_edge;
        longint      answer_edge;
        logic [1:0]  response;
        logic [31:0] data;
    } transfer_t;

    // Limits in cfg cycles. A soft-bit read answers a few core cycles after
    // its acceptance, so 32 cfg cycles without a response is a hang.
    localparam int ACCEPT_LIMIT = 32;
    localparam int ANSWER_LIMIT = 32;

    // The request rises at the falling edge before core edge start, before
    // the next cfg edge for a start of 0, and at once for a start below 0.
    // An idle slave takes it two core edges after that edge. The response
    // is taken with the ready high.
    task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input longint start, output transfer_t result);
        int waited;
        result = '{accepted: 0, answered: 0, accept_edge: -1, answer_edge: -1, response: 2'bxx, data: 'x};
        if (start > 0) begin
            wait_before_edge(start);
        end else if (start == 0) begin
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
        end else if (start == 0) begin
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

    // Bounded waits for a handshake of requests already raised
    task automatic wait_write_ready(output bit ready);
        int waited;
        waited = 0;
        do begin
            tick();
            waited++;
        end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < ACCEPT_LIMIT);
        ready = waited < ACCEPT_LIMIT || (s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
    endtask

    task automatic wait_read_ready(output bit ready);
        int waited;
        waited = 0;
        do begin
            tick();
            waited++;
        end while (s_axi_arready !== 1'b1 && waited < ACCEPT_LIMIT);
        ready = s_axi_arready === 1'b1;
    endtask

    // Plain accesses, expected to complete with OKAY. Anything else is
    // counted and shown.
    int refused = 0;

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        transfer_t result;
        axi_write_at(address, data, 4'hF, 0, result);
        if (!result.answered || result.response !== OKAY) begin
            refused++;
            $display("NOTE edge %0d: write %03h = %08h %s", core_edge, address, data,
                     describe(result));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        transfer_t result;
        axi_read_at(address, 0, result);
        data = result.data;
        if (!result.answered || result.response !== OKAY) begin
            refused++;
            $display("NOTE edge %0d: read %03h %s", core_edge, address, describe(result));
        end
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

    // Whole-block reset
    // The resets are asserted while rx_clk still runs, so that every
    // synchronizer on both sides of the sample FIFO flushes to its reset
    // value. rx_clk then stops, and the caller starts it again at a known
    // core edge.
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

    // Stream from sample 0 with one PSS placed at index start
    task automatic stream_reset(input int noise, input longint start);
        source.samples = 0;
        source.cycle_in_sample = 0;
        source.burst = 0;
        source.silent = 0;
        source.set_noise(noise, 1);
        source.clear_placements();
        source.place(0, start, 16);
        source.running = 1;
    endtask

    localparam int PSS_NID2 = 1;

    // Soft bits from one engine run on a PSS in noise, with the stream
    // stopped afterwards so that the buffer keeps them
    logic [31:0] held_word;
    int          held_index;

    task automatic fill_soft_bits();
        logic [31:0] data;
        bit          held;
        longint      limit;
        block_reset();
        wait_before_edge(block_start + 8);
        rx_start();
        stream_reset(60, 400);
        write_register(SEARCH_CFG, (16 << 8) | 6);
        write_register(ENGINE_CFG, 32'h0);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        held = 0;
        limit = core_edge + 80000;
        while (!held && core_edge < limit) begin
            wait_cycles(400);
            read_register(STATUS, data);
            held = data[SOFTBITS_HELD];
        end
        source.running = 0;
        check("softbit_fill", held, $sformatf("SOFTBITS_HELD after %0d core cycles", core_edge - block_start));

        // a known word that is not zero
        held_index = -1;
        held_word = 0;
        for (int w = 0; w < SOFT_WORDS && held_index < 0; w++) begin
            read_register(SOFTBIT + 12'(4 * w), data);
            if (!$isunknown(data) && data != 0) begin
                held_index = w;
                held_word = data;
            end
        end
        write_register(CTRL, 32'h0);
        check("softbit_word", held_index >= 0,
              $sformatf("soft-bit word %0d holds %08h", held_index, held_word));
        if (held_index < 0) begin
            held_index = 0;
        end
    endtask

    // core_reset_pulse
    // A core reset of one core cycle, with the port low at one core edge
    // only, on a cfg edge and between cfg edges. Around it a soft-bit read
    // and an NCO_FREQ write are accepted at one cfg edge, swept from twelve
    // core cycles before the pulse to twelve after.
    task automatic core_pulse(input longint edge_index);
        wait_before_edge(edge_index);
        core_rst_n = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic cfg_recover();
        @(negedge core_clk);
        cfg_rst_n = 1'b0;
        master_reset();
        wait_cycles(12);
        tick();
        cfg_rst_n = 1'b1;
        master_idle();
        wait_cycles(12);
    endtask

    task automatic pulse_trial(input string phase_name, input int offset, input int trial);
        transfer_t   read;
        transfer_t   write;
        transfer_t   status;
        transfer_t   word;
        longint      accept_edge;
        longint      pulse_edge;
        logic [31:0] value;
        string       name;
        string       where;
        bit          near;
        bit          write_near;
        bit          after_end;
        bit          pass;

        name = $sformatf("pulse_%s_%0d", phase_name, offset);
        value = 32'h3100_005A | 32'(trial << 8);

        // read and write accepted at accept_edge, the port low at pulse_edge
        tick();
        accept_edge = core_edge + 1 + 40;
        pulse_edge = accept_edge - longint'(offset);
        fork
            axi_read_at(SOFTBIT + 12'(4 * held_index), accept_edge - 2, read);
            axi_write_at(NCO_FREQ, value, 4'hF, accept_edge - 2, write);
            core_pulse(pulse_edge);
        join
        where = $sformatf("core_rst_n low at edge %0d", pulse_edge);

        // The reset acts two core edges after the port changes, so it ends
        // at pulse_edge + 2. The first cfg edge after that still sees the
        // core in reset and must answer SLVERR, and from the second on
        // every access is normal. Before it a read in flight may end with
        // SLVERR, and so may a write that the cfg side sees meet the reset.
        after_end = offset == 3 || offset == 4;
        near = offset > -12 && offset < 5;
        write_near = offset >= -2 && offset < 5;
        pass = read.accepted && read.accept_edge == accept_edge && read.answered
               && ((!after_end && read.response === OKAY && read.data === held_word)
                   || ((near || after_end) && read.response === SLVERR));
        check({name, "_read"}, pass,
              $sformatf("soft-bit read %s, data %08h, held word %08h, %s, SLVERR %s", describe(read), read.data,
                        held_word, where, pick(after_end, "required", pick(near, "allowed", "not allowed"))));

        wait_cycles(24);
        axi_read_at(STATUS, 0, status);
        check({name, "_status"}, status.answered && status.response === OKAY && status.data[CORE_IN_RESET] === 1'b0,
              $sformatf("STATUS read %s, STATUS %08h", describe(status), status.data));
        if (!status.answered || !read.answered) begin
            $display("NOTE %s: the slave is stuck, cfg reset to go on", name);
            cfg_recover();
        end

        // The word is the write's if it acted after the reset and 0 if
        // before. SLVERR leaves the word unloaded, and the reset clears it.
        axi_read_at(NCO_FREQ, 0, word);
        if (!write.answered) begin
            pass = 0;
        end else if (write.response === SLVERR) begin
            pass = (write_near || after_end) && word.data === 32'h0;
        end else if (write.response === OKAY) begin
            pass = after_end ? 0 : offset >= 5 ? word.data === value : offset <= -8 ? word.data === 32'h0
                   : (word.data === value || word.data === 32'h0);
        end else begin
            pass = 0;
        end
        pass = pass && write.accept_edge == accept_edge && word.answered;
        check({name, "_write"}, pass,
              $sformatf("NCO_FREQ write of %08h %s, word then %08h, %s, SLVERR %s", value, describe(write), word.data,
                        where, pick(after_end, "required", pick(write_near, "allowed", "not allowed"))));
    endtask

    task automatic run_core_reset_pulse();
        int trial;
        fill_soft_bits();
        trial = 0;

        // port low on a cfg edge: read and write accepted an even number of
        // core cycles after it
        for (int offset = -12; offset <= 12; offset += 2) begin
            pulse_trial("cfg_edge", offset, trial++);
        end
        for (int offset = -11; offset <= 11; offset += 2) begin
            pulse_trial("mid_cycle", offset, trial++);
        end
    endtask

    // freq_strobes
    // A locked tracker takes one steering update from a PSS placed so that
    // its error is -16. Every episode restarts the block and the stream
    // identically, so the update lands on the same core edge each time,
    // and one NCO_FREQ write is accepted at a chosen cfg edge around it.
    // The second parity starts rx_clk one core period later, which moves
    // the update by one core edge against the cfg edges.
    // With KI_SHIFT and KP_SHIFT at 0 the update moves the word and the
    // count by exactly the error. The word of -11 before it and of 5 after
    // it gives no NCO carry for a long way around the update, so the
    // correction alone shows in FRAME_POS.
    localparam logic [31:0] FREQ_BEFORE = 32'hFFFF_FFF5;
    localparam logic [31:0] FREQ_DATA = 32'h5B3C_7E81;
    localparam int          FREQ_ERROR = -16;
    localparam longint      PSS_START = 64;
    localparam longint      RX_START = 12;
    localparam longint      LOCK_LIMIT = 12000;

    // per parity: peak position, update edge from the block's start,
    // error and word after the update
    int          peak_position [2];
    longint      update_edge [2];
    int          steer_error [2];
    logic [31:0] freq_after [2];

    task automatic steer_start(input int parity, input int expected_pos);
        block_reset();
        wait_before_edge(block_start + RX_START + longint'(parity));
        rx_start();
        stream_reset(6, PSS_START);
        write_register(SEARCH_CFG, (16 << 8) | 6);
        write_register(LOOP_CFG, 32'h0400_0000);
        write_register(LOCK_CFG, PSS_NID2);
        write_register(EXPECTED_POS, expected_pos);
        write_register(NCO_FREQ, FREQ_BEFORE);
        write_register(CTRL, SEARCH_EN | LOCK);
    endtask

    task automatic wait_peak(output bit seen);
        logic [31:0] data;
        seen = 0;
        while (!seen && core_edge < block_start + LOCK_LIMIT) begin
            wait_cycles(200);
            read_register(PEAK_COUNT, data);
            seen = data[15:0] != 0;
        end
    endtask

    // sat32(word - error), the loop update with KI_SHIFT 0
    function automatic logic [31:0] steered(input logic [31:0] word, input int error);
        longint difference;
        difference = longint'($signed(word)) - longint'(error);
        if (difference > 64'sh7FFF_FFFF) begin
            return 32'h7FFF_FFFF;
        end
        if (difference < -64'sh8000_0000) begin
            return 32'h8000_0000;
        end
        return difference[31:0];
    endfunction

    function automatic logic [31:0] merged(input logic [31:0] word, input logic [31:0] data, input logic [3:0] strobe);
        logic [31:0] result;
        result = word;
        for (int lane = 0; lane < 4; lane++) begin
            if (strobe[lane]) begin
                result[8 * lane +: 8] = data[8 * lane +: 8];
            end
        end
        return result;
    endfunction

    task automatic steer_calibrate(input int parity);
        logic [31:0] data;
        logic [31:0] previous;
        transfer_t   read;
        bit          seen;
        int          count;
        int          last_count;
        longint      last_edge;
        longint      first_bracket;
        longint      last_bracket;
        int          excess;
        string       name;

        name = $sformatf("freq_parity%0d", parity);

        // position of the peak with EXPECTED_POS far from it
        steer_start(parity, 200000);
        wait_peak(seen);
        read_register(PEAK_POS, data);
        peak_position[parity] = int'(data[19:0]);
        check({name, "_peak"}, seen && int'(data[21:20]) == PSS_NID2,
              $sformatf("%0s N_ID2 %0d at %0d, %0d core cycles after the start", pick(seen, "peak", "no peak, PEAK_POS"),
                        data[21:20], data[19:0], core_edge - block_start));

        // FRAME_POS read back to back across the update. The correction of
        // +16 counts starts in the cycle after the update, so the first read
        // that shows k extra counts was accepted k + 1 edges after it.
        steer_start(parity, peak_position[parity] - FREQ_ERROR);
        update_edge[parity] = -1;
        last_edge = -1;
        last_count = 0;
        while (update_edge[parity] < 0 && core_edge < block_start + LOCK_LIMIT) begin
            axi_read_at(FRAME_POS, 0, read);
            if (!read.answered) begin
                break;
            end
            count = int'(read.data[19:0]);
            if (last_edge >= 0) begin
                excess = count - last_count - int'(read.accept_edge - last_edge);
                if (excess != 0) begin
                    update_edge[parity] = read.accept_edge - 1 - longint'(excess) - block_start;
                    $display("NOTE %s: FRAME_POS %0d at edge %0d, %0d at %0d, %0d counts extra", name, last_count,
                             last_edge - block_start, count, read.accept_edge - block_start, excess);
                    if (excess < 1 || excess > int'(read.accept_edge - last_edge)) begin
                        update_edge[parity] = -2;
                    end
                    break;
                end
            end
            last_count = count;
            last_edge = read.accept_edge;
        end
        wait_cycles(40);
        read_register(TRACK_STATUS, data);
        steer_error[parity] = int'($signed(data[8:0]));
        read_register(NCO_FREQ, freq_after[parity]);
        check({name, "_steered"}, update_edge[parity] >= 0 && steer_error[parity] == FREQ_ERROR
              && freq_after[parity] === steered(FREQ_BEFORE, FREQ_ERROR),
              $sformatf("update at edge %0d of the episode, error %0d, NCO_FREQ %08h after %08h", update_edge[parity],
                        steer_error[parity], freq_after[parity], FREQ_BEFORE));

        // NCO_FREQ read back to back: the word of the cycle that ends at the
        // accept edge, so the update lies between the last old and the
        // first new read's edge less one
        steer_start(parity, peak_position[parity] - FREQ_ERROR);
        first_bracket = -1;
        last_bracket = -1;
        previous = FREQ_BEFORE;
        while (last_bracket < 0 && core_edge < block_start + LOCK_LIMIT) begin
            axi_read_at(NCO_FREQ, 0, read);
            if (!read.answered) begin
                break;
            end
            if (read.data === previous) begin
                first_bracket = read.accept_edge - 1 - block_start;
            end else begin
                last_bracket = read.accept_edge - 1 - block_start;
            end
        end
        check({name, "_update_edge"}, first_bracket >= 0 && update_edge[parity] > first_bracket
              && update_edge[parity] <= last_bracket,
              $sformatf("FRAME_POS puts the update at edge %0d, NCO_FREQ between %0d and %0d", update_edge[parity],
                        first_bracket + 1, last_bracket));
    endtask

    // One episode with a write accepted at a given edge of the episode.
    // outcome: 0 the write acted before the update, 1 in its cycle, 2 after
    task automatic steer_write(input int parity, input longint accept_at, input logic [3:0] strobe,
                               output int outcome, output logic [31:0] word);
        transfer_t   write;
        logic [31:0] data;
        logic [31:0] expected [3];
        logic [31:0] position;
        longint      act_edge;
        int          error_value;
        string       name;
        string       cases [3] = '{"before", "same cycle", "after"};

        name = $sformatf("freq_parity%0d_%04b_at%0d", parity, strobe, accept_at - update_edge[parity]);
        steer_start(parity, peak_position[parity] - FREQ_ERROR);
        axi_write_at(NCO_FREQ, FREQ_DATA, strobe, block_start + accept_at - 2, write);
        wait_before_edge(block_start + update_edge[parity] + 40);
        read_register(NCO_FREQ, word);
        read_register(TRACK_STATUS, data);
        error_value = int'($signed(data[8:0]));
        read_register(PEAK_POS, position);

        // the write acts one core cycle after its cfg edge
        act_edge = write.accept_edge + 1 - block_start;
        outcome = act_edge < update_edge[parity] ? 0 : act_edge == update_edge[parity] ? 1 : 2;
        expected[0] = steered(merged(FREQ_BEFORE, FREQ_DATA, strobe), steer_error[parity]);
        expected[1] = merged(FREQ_BEFORE, FREQ_DATA, strobe);
        expected[2] = merged(freq_after[parity], FREQ_DATA, strobe);
        check(name, write.answered && write.response === OKAY && write.accept_edge == block_start + accept_at
              && word === expected[outcome] && error_value == steer_error[parity]
              && int'(position[19:0]) == peak_position[parity],
              $sformatf("write acts at edge %0d, update at %0d (%s): NCO_FREQ %08h, expected %08h (before %08h, same cycle %08h, after %08h), error %0d, peak %0d, write %s",
                        act_edge, update_edge[parity], cases[outcome], word, expected[outcome], expected[0],
                        expected[1], expected[2], error_value, position[19:0], describe(write)));
    endtask

    task automatic run_freq_strobes();
        logic [3:0]  strobes [4] = '{4'b0001, 4'b0011, 4'b0111, 4'b1111};
        int          outcome;
        logic [31:0] word;
        int          same_word [2];
        string       late_same;

        for (int parity = 0; parity < 2; parity++) begin
            steer_calibrate(parity);
        end
        check("freq_parities", update_edge[0] >= 0 && update_edge[1] == update_edge[0] + 1,
              $sformatf("update at edge %0d and %0d of the episode", update_edge[0], update_edge[1]));
        if (update_edge[0] < 0 || update_edge[1] < 0) begin
            return;
        end

        // accept edges from seven core cycles before the update to five after
        late_same = "";
        for (int parity = 0; parity < 2; parity++) begin
            same_word[parity] = 0;
            for (longint accept_at = update_edge[parity] - 7; accept_at <= update_edge[parity] + 5; accept_at++) begin
                if (accept_at % 2 != 0) begin
                    continue;
                end
                foreach (strobes[s]) begin
                    steer_write(parity, accept_at, strobes[s], outcome, word);
                    if (strobes[s] != 4'b1111 && word === merged(FREQ_BEFORE, FREQ_DATA, strobes[s])) begin
                        same_word[parity]++;
                        if (accept_at >= update_edge[parity]) begin
                            late_same = {late_same, $sformatf(" parity %0d at %0d", parity,
                                                              accept_at - update_edge[parity])};
                        end
                    end
                end
            end
        end

        // The word of the cycle before the write acts shows up in both
        // parities only if the merge takes an older word.
        check("freq_same_cycle_parities", !(same_word[0] > 0 && same_word[1] > 0),
              $sformatf("partial writes that kept bytes of the word before the update: %0d in parity 0, %0d in parity 1%s",
                        same_word[0], same_word[1],
                        pick(late_same.len() > 0, {", accepted at or after the update:", late_same}, "")));
    endtask

    // response_hold
    localparam int HOLD = 8;

    // Hold BREADY low with a second write behind the first
    task automatic hold_write();
        transfer_t   second;
        logic [31:0] data;
        longint      accept_edge;
        logic [1:0]  response;
        int          bvalid_low;
        int          changed;
        int          ready_seen;
        bit          ready;

        tick();
        s_axi_bready = 1'b0;
        s_axi_awaddr = SAFE_STATE;
        s_axi_wdata = 32'h11;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        wait_write_ready(ready);
        check("hold_write_first", ready, "first write accepted");
        if (!ready) begin
            master_idle();
            return;
        end
        accept_edge = core_edge + 1;
        tick();

        // the second write waits behind the held response
        s_axi_awaddr = TRUTH;
        s_axi_wdata = 32'h1234_5678;
        bvalid_low = 0;
        changed = 0;
        ready_seen = 0;
        response = s_axi_bresp;
        for (int k = 0; k < HOLD; k++) begin
            bvalid_low += (s_axi_bvalid !== 1'b1);
            changed += (s_axi_bresp !== response);
            ready_seen += (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0);
            if (k < HOLD - 1) begin
                tick();
            end
        end
        check("hold_write_response", bvalid_low == 0 && changed == 0 && response === OKAY,
              $sformatf("BVALID low in %0d of %0d cfg cycles with BREADY low, BRESP %b changed %0d times", bvalid_low,
                        HOLD, response, changed));
        check("hold_write_second_waits", ready_seen == 0,
              $sformatf("AWREADY or WREADY high in %0d cfg cycles while the response was pending", ready_seen));

        // take the response; the second write then goes through
        s_axi_bready = 1'b1;
        tick();
        second = '{accepted: 0, answered: 0, accept_edge: -1, answer_edge: -1, response: 2'bxx, data: 'x};
        for (int k = 0; k < ACCEPT_LIMIT && !second.accepted; k++) begin
            if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
                second.accepted = 1;
                second.accept_edge = core_edge + 1;
            end
            tick();
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        for (int k = 0; k < ANSWER_LIMIT && second.accepted && !second.answered; k++) begin
            if (s_axi_bvalid === 1'b1) begin
                second.answered = 1;
                second.answer_edge = core_edge + 1;
                second.response = s_axi_bresp;
            end else begin
                tick();
            end
        end
        check("hold_write_second_done", second.answered && second.response === OKAY,
              $sformatf("second write %s", describe(second)));
        read_register(SAFE_STATE, data);
        check("hold_write_first_value", data === 32'h11, $sformatf("SAFE_STATE %08h", data));
        read_register(TRUTH, data);
        check("hold_write_second_value", data === 32'h1234_5678, $sformatf("TRUTH %08h", data));
    endtask

    // Hold RREADY low with a second read behind the first, and a write to
    // the first read's register while its response waits
    task automatic hold_read(input string name, input logic [11:0] first_address, input logic [11:0] second_address,
                             input logic [31:0] second_expected, input logic [31:0] first_expected);
        transfer_t   second;
        transfer_t   write;
        logic [31:0] data;
        logic [1:0]  response;
        int          rvalid_low;
        int          changed;
        int          ready_seen;
        int          waited;
        bit          ready;

        tick();
        s_axi_rready = 1'b0;
        s_axi_araddr = first_address;
        s_axi_arvalid = 1'b1;
        wait_read_ready(ready);
        check({name, "_first"}, ready, "first read accepted");
        if (!ready) begin
            master_idle();
            return;
        end
        tick();
        s_axi_araddr = second_address;

        // a soft-bit read answers a few cycles later
        waited = 0;
        ready_seen = 0;
        while (s_axi_rvalid !== 1'b1 && waited < ANSWER_LIMIT) begin
            ready_seen += (s_axi_arready !== 1'b0);
            tick();
            waited++;
        end
        data = s_axi_rdata;
        response = s_axi_rresp;
        rvalid_low = 0;
        changed = 0;
        fork
            begin
                axi_write_at(SAFE_STATE, 32'h22, 4'hF, 0, write);
            end
            begin
                for (int k = 0; k < HOLD; k++) begin
                    rvalid_low += (s_axi_rvalid !== 1'b1);
                    changed += (s_axi_rdata !== data || s_axi_rresp !== response);
                    ready_seen += (s_axi_arready !== 1'b0);
                    if (k < HOLD - 1) begin
                        tick();
                    end
                end
            end
        join
        check({name, "_response"}, waited < ANSWER_LIMIT && rvalid_low == 0 && changed == 0 && response === OKAY
              && data === first_expected,
              $sformatf("RVALID low in %0d of %0d cfg cycles with RREADY low, RDATA %08h (expected %08h) RRESP %b changed %0d times, SAFE_STATE written meanwhile",
                        rvalid_low, HOLD, data, first_expected, response, changed));
        check({name, "_second_waits"}, ready_seen == 0,
              $sformatf("ARREADY high in %0d cfg cycles while the response was pending", ready_seen));

        s_axi_rready = 1'b1;
        tick();
        second = '{accepted: 0, answered: 0, accept_edge: -1, answer_edge: -1, response: 2'bxx, data: 'x};
        for (int k = 0; k < ACCEPT_LIMIT && !second.accepted; k++) begin
            if (s_axi_arready === 1'b1) begin
                second.accepted = 1;
                second.accept_edge = core_edge + 1;
            end
            tick();
        end
        s_axi_arvalid = 1'b0;
        for (int k = 0; k < ANSWER_LIMIT && second.accepted && !second.answered; k++) begin
            if (s_axi_rvalid === 1'b1) begin
                second.answered = 1;
                second.answer_edge = core_edge + 1;
                second.response = s_axi_rresp;
                second.data = s_axi_rdata;
            end else begin
                tick();
            end
        end
        check({name, "_second_done"}, second.answered && second.response === OKAY && second.data === second_expected,
              $sformatf("second read %s with %08h, expected %08h", describe(second), second.data, second_expected));
    endtask

    // cfg reset with a transfer in a given state, kind 0 a write response
    // held, 1 a read response held, 2 a soft-bit read waiting for the core.
    // The master is reset with the cfg domain. The block gets two cfg
    // cycles for its reset synchronizer before its outputs are judged.
    localparam longint SYNC_SETTLE = 6;

    task automatic cfg_reset_case(input string name, input int kind, input int delay);
        transfer_t   write;
        transfer_t   read;
        logic [31:0] data;
        longint      fall_edge;
        longint      rise_edge;
        int          handshakes;
        int          valid_late;
        int          ready_high;
        int          stale;
        bit          pending_before;
        bit          ready;
        longint      first_b;
        longint      first_r;
        bit          write_done;
        bit          read_done;

        tick();
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        if (kind == 0) begin
            s_axi_awaddr = SAFE_STATE;
            s_axi_wdata = 32'h44;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            wait_write_ready(ready);
        end else begin
            s_axi_araddr = kind == 1 ? ID : SOFTBIT + 12'(4 * held_index);
            s_axi_arvalid = 1'b1;
            wait_read_ready(ready);
        end
        check({name, "_accepted"}, ready, "transfer accepted before the reset");

        // the port falls after the acceptance edge, after delay more cfg cycles
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        repeat (delay) tick();
        pending_before = kind == 0 ? s_axi_bvalid : s_axi_rvalid;
        cfg_rst_n = 1'b0;
        master_reset();
        fall_edge = core_edge + 1;

        handshakes = 0;
        valid_late = 0;
        ready_high = 0;
        while (core_edge < fall_edge + 24) begin
            @(negedge core_clk);
            pending_before |= kind == 0 ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
            handshakes += int'(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) + int'(s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1);
            if (core_edge >= fall_edge + SYNC_SETTLE) begin
                valid_late += int'(s_axi_bvalid !== 1'b0) + int'(s_axi_rvalid !== 1'b0);
                ready_high += int'(s_axi_awready !== 1'b0) + int'(s_axi_wready !== 1'b0) + int'(s_axi_arready !== 1'b0);
            end
        end
        check({name, "_cleared"}, handshakes == 0 && valid_late == 0 && (kind == 2 || pending_before),
              $sformatf("%s, port low at edge %0d: %0d handshakes, BVALID or RVALID high in %0d cycles from edge %0d",
                        pick(kind == 0, "write response pending",
                             pick(kind == 1, "read response pending",
                                  {"soft-bit read waiting, ",
                                   pick(pending_before, "answered before the reset acted", "never answered")})),
                        fall_edge, handshakes, valid_late, fall_edge + SYNC_SETTLE));
        check({name, "_ready_low"}, ready_high == 0,
              $sformatf("AWREADY, WREADY or ARREADY high %0d times in the reset", ready_high));

        // First cycle after the release: master and slave leave reset
        // together and a write and a read are requested at once.
        tick();
        cfg_rst_n = 1'b1;
        rise_edge = core_edge + 1;
        master_idle();
        // first edges after which BVALID and RVALID were seen high
        first_b = -1;
        first_r = -1;
        write_done = 0;
        read_done = 0;
        fork
            begin
                axi_write_at(SAFE_STATE, 32'h66, 4'hF, -1, write);
                write_done = 1;
            end
            begin
                axi_read_at(ID, -1, read);
                read_done = 1;
            end
            begin
                while (!(write_done && read_done)) begin
                    @(negedge core_clk);
                    if (first_b < 0 && s_axi_bvalid !== 1'b0) begin
                        first_b = core_edge;
                    end
                    if (first_r < 0 && s_axi_rvalid !== 1'b0) begin
                        first_r = core_edge;
                    end
                end
            end
        join
        stale = int'(first_b >= 0 && first_b < write.accept_edge) + int'(first_r >= 0 && first_r < read.accept_edge);
        check({name, "_first_access"}, write.answered && write.response === OKAY && read.answered
              && read.response === OKAY && read.data === 32'h4353_0100 && stale == 0,
              $sformatf("port high at edge %0d: write %s, read %s with %08h, %0d stale responses", rise_edge,
                        describe(write), describe(read), read.data, stale));
        read_register(SAFE_STATE, data);
        check({name, "_registers"}, data === 32'h66, $sformatf("SAFE_STATE %08h after the write that followed the reset", data));
        axi_read_at(SOFTBIT + 12'(4 * held_index), 0, read);
        check({name, "_softbit_after"}, read.answered && read.response === OKAY && read.data === held_word,
              $sformatf("soft-bit read after the reset %s with %08h, held word %08h", describe(read), read.data,
                        held_word));
    endtask

    task automatic run_response_hold();
        logic [31:0] data;
        logic [31:0] soft_word;
        logic [11:0] held_address;
        logic [11:0] next_address;
        fill_soft_bits();
        held_address = SOFTBIT + 12'(4 * held_index);
        next_address = SOFTBIT + 12'(4 * ((held_index + 1) % SOFT_WORDS));
        read_register(ID, data);
        check("hold_identity", data === 32'h4353_0100, $sformatf("ID %08h", data));
        write_register(TRUTH, 32'h0);

        hold_write();
        hold_read("hold_read", SAFE_STATE, TRUTH, 32'h1234_5678, 32'h11);
        read_register(SAFE_STATE, data);
        check("hold_read_write_meanwhile", data === 32'h22, $sformatf("SAFE_STATE %08h", data));
        read_register(next_address, soft_word);
        hold_read("hold_softbit", held_address, next_address, soft_word, held_word);

        cfg_reset_case("reset_write", 0, 1);
        cfg_reset_case("reset_read", 1, 1);
        for (int delay = 1; delay <= 3; delay++) begin
            cfg_reset_case($sformatf("reset_softbit%0d", delay), 2, delay);
        end
    endtask

    initial begin
        void'($value$plusargs("test=%s", test));
        $display("RUN %s core period %0.4f ns", test, core_period_ns);
        #1;
        source.make_pss(0, PSS_NID2, 200.0);
        case (test)
            "core_reset_pulse": run_core_reset_pulse();
            "freq_strobes": run_freq_strobes();
            "response_hold": run_response_hold();
            default: check("test_name", 0, {"no run named ", test});
        endcase
        check("axi_responses", refused == 0, $sformatf("%0d plain register accesses not answered OKAY", refused));
        finish_run();
    end

endmodule
