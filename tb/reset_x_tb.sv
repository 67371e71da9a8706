// Four-state check: control outputs known after reset
`timescale 1ns/1ps
module reset_x_tb;

    localparam real CORE_PERIOD = 13.0208;
    localparam real RX_PERIOD = 32.5521;

    reg core_clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg rx_rst_n = 1'b0;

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
    wire [15:0] scan_out;

    integer errors = 0;
    integer cycle;

    // clocks
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always @(posedge core_clk) cfg_clk <= ~cfg_clk;
    always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

    cerise_sync dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .rx_clk        (rx_clk),
        .rx_rst_n      (rx_rst_n),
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
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // reset, then watch
    initial begin
        repeat (8) @(posedge core_clk);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        rx_rst_n = 1'b1;
        repeat (16) @(posedge core_clk);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge core_clk);
            if ($isunknown({fe_ctrl, irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
                errors = errors + 1;
                if (errors < 5)
                    $display("unknown control output at %0t: fe_ctrl=%b irq=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                             $time, fe_ctrl, irq, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
            end
        end
        if (errors != 0) begin
            $error("%0d cycles with an unknown control output", errors);
            $display("XCHECK FAIL");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
