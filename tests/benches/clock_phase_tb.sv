// SRAM clock phase testbench of cerise_sync
`timescale 1ns/1fs

module clock_phase_tb;

    // register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] SEARCH_CFG = 12'h018;
    localparam logic [11:0] ENGINE_CFG = 12'h06C;
    localparam logic [11:0] SOFTBIT = 12'h800;

    localparam logic [31:0] SEARCH_EN = 32'h001;
    localparam logic [31:0] ENGINE_EN = 32'h002;
    localparam int SOFTBITS_HELD = 2;
    localparam int OKAY = 0;

    // macro clocks watched: seven macros, and their wrappers when the design is not flat
    localparam int MACROS = 7;

    // clocks and resets
    logic   core_clk = 1'b0;
    logic   cfg_clk = 1'b0;
    logic   rx_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   cfg_rst_n = 1'b0;
    logic   rx_rst_n = 1'b0;
    longint core_edge = 0;
    real    core_period_ns = 13.0208;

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

    wire        sample_valid;
    wire [23:0] sample_ant0;
    wire [23:0] sample_ant1;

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
    int    refused = 0;
    string test = "ssb";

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

    // The run takes about 0.4 ms of simulated time.
    real watchdog_ms = 3.0;

    initial begin
        #(watchdog_ms * 1.0e6);
        $display("CHECK watchdog: FAIL, run %s still going after %0.1f ms", test, watchdog_ms);
        $display("BENCH FAIL");
        $fatal(1, "watchdog after %0.1f ms", watchdog_ms);
    end

    task automatic write_register(input logic [11:0] address, input logic [31:0] data);
        int response;
        axi.write(address, data, 4'hF, response);
        if (response != OKAY) begin
            refused++;
            $display("NOTE write %03h = %08h answered %0d", address, data, response);
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        int response;
        axi.read(address, data, response);
        if (response != OKAY) begin
            refused++;
            $display("NOTE read %03h answered %0d", address, response);
        end
    endtask

    // ssb
    // One PSS in noise takes the engine through the ring, both FFT buffers
    // and the soft-bit buffer, which is then read back.
    task automatic run_ssb();
        logic [31:0] data;
        bit          held;
        longint      start;

        source.make_pss(0, 1, 200.0);
        source.set_noise(60, 1);
        source.place(0, 400, 16);
        write_register(SEARCH_CFG, (16 << 8) | 6);
        write_register(ENGINE_CFG, 32'h0);
        write_register(CTRL, SEARCH_EN | ENGINE_EN);
        source.running = 1;

        start = core_edge;
        held = 0;
        while (!held && core_edge < start + 60000) begin
            repeat (400) @(negedge core_clk);
            read_register(STATUS, data);
            held = data[SOFTBITS_HELD] === 1'b1;
        end
        check("softbits_held", held, $sformatf("SOFTBITS_HELD after %0d core cycles", core_edge - start));
        source.running = 0;
        read_register(SOFTBIT, data);
        check("softbit_read", !$isunknown(data), $sformatf("SOFTBIT_0 %08h", data));
    endtask

    // Every macro clock must have been watched, and must have risen, so that
    // the phase was judged at every SRAM.
    task automatic judge_clocks();
        int wrappers;
        int silent;
        int off_edge;
        wrappers = clock_phase::wrappers();
        silent = 0;
        off_edge = 0;
        foreach (clock_phase::rises[where]) begin
            $display("clock-phase %s: %0d rising edges, %0d off core_clk", where, clock_phase::rises[where],
                     clock_phase::off_edge[where]);
            silent += clock_phase::rises[where] == 0;
            off_edge += clock_phase::off_edge[where];
        end
        check("clocks_watched",
              clock_phase::rises.num() - wrappers == MACROS && (wrappers == MACROS || wrappers == 0),
              $sformatf("%0d macro clocks at the macros and %0d in the wrappers, %0d expected at each or 0 in the wrappers",
                        clock_phase::rises.num() - wrappers, wrappers, MACROS));
        check("clocks_risen", silent == 0, $sformatf("%0d watched clocks never rose", silent));
        check("clock_phase", off_edge == 0, $sformatf("%0d macro clock edges off the rising edge of core_clk", off_edge));
    endtask

    initial begin
        logic [31:0] data;
        void'($value$plusargs("test=%s", test));
        $display("RUN %s core period %0.4f ns", test, core_period_ns);

        // resets
        repeat (12) @(negedge core_clk);
        cfg_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (12) @(negedge core_clk);
        read_register(ID, data);
        check("identity", data === 32'h43530100, $sformatf("ID %08h", data));

        case (test)
            "ssb": run_ssb();
            default: check("test_name", 0, {"no run named ", test});
        endcase
        judge_clocks();
        check("axi_responses", refused == 0, $sformatf("%0d register accesses not answered OKAY", refused));
        finish_run();
    end

endmodule
