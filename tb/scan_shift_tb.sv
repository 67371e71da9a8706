// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

    localparam integer CHAINS = 16;
    localparam real PERIOD = 50.0;
    localparam integer MARGIN = 64;
    localparam integer MAX_CYCLES = 8192;

    // One 20 MHz shift clock drives all three clock ports, as the tester does.
    reg shift_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    wire [7:0] fe_ctrl;
    wire irq;
    wire s_axi_awready;
    wire s_axi_wready;
    wire s_axi_bvalid;
    wire s_axi_arready;
    wire s_axi_rvalid;
    wire [1:0] s_axi_bresp;
    wire [1:0] s_axi_rresp;
    wire [31:0] s_axi_rdata;

    integer length [0:CHAINS-1];
    reg [15:0] lfsr [0:CHAINS-1];
    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];

    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer delay;
    integer measured;
    integer unknown;
    integer failures;
    reg matched;

    always #(PERIOD / 2.0) shift_clk = ~shift_clk;

    cerise_sync dut (
        .core_clk      (shift_clk),
        .core_rst_n    (1'b1),
        .cfg_clk       (shift_clk),
        .cfg_rst_n     (1'b1),
        .rx_clk        (shift_clk),
        .rx_rst_n      (1'b1),
        .sample_valid  (1'b0),
        .sample_ant0   (24'd0),
        .sample_ant1   (24'd0),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .irq           (irq),
        .fe_ctrl       (fe_ctrl),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // chain lengths from the chain list
    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $error("no length given for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            lfsr[chain] = 16'h1000 + 16'h0d3b * chain;
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $error("chains of %0d flops exceed the history of %0d cycles", longest, MAX_CYCLES);
            $finish;
        end
    end

    // shift
    // Data is applied and the outputs sampled at the falling edge, half a
    // period clear of the capturing edge.
    initial begin
        #1;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge shift_clk);
            seen[cycle] = scan_out;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
                sent[cycle][chain] = lfsr[chain][0];
            end
            scan_in = sent[cycle];
        end

        // delay of each chain
        // The measured delay is the first one at which every later output
        // bit equals the bit sent that many cycles before it.
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured = -1;
            for (delay = 1; delay < cycles - MARGIN / 2 && measured < 0; delay = delay + 1) begin
                matched = 1'b1;
                for (cycle = delay; cycle < cycles && matched; cycle = cycle + 1)
                    if (seen[cycle][chain] !== sent[cycle - delay][chain])
                        matched = 1'b0;
                if (matched)
                    measured = delay;
            end
            unknown = 0;
            for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1)
                if ($isunknown(seen[cycle][chain]))
                    unknown = unknown + 1;
            if (measured == length[chain] && unknown == 0) begin
                $display("chain %2d: length %4d, measured %4d, PASS", chain, length[chain], measured);
            end else begin
                failures = failures + 1;
                $display("chain %2d: length %4d, measured %4d, %0d unknown bits after flush, FAIL",
                         chain, length[chain], measured, unknown);
            end
        end

        if (failures != 0) begin
            $error("%0d of %0d chains failed the shift", failures, CHAINS);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
