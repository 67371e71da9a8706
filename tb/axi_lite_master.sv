// AXI4-Lite master for the register port
`timescale 1ns/1fs

module axi_lite_master (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  longint      core_edge,
    input  logic        abort,

    output logic [11:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [11:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);

    // response codes, with ABORTED for a transfer cut off by a cfg reset
    localparam int OKAY = 0;
    localparam int SLVERR = 2;
    localparam int ABORTED = 4;
    localparam int TIMEOUT = 5;

    localparam int WAIT_LIMIT = 4000;

    // core edge index of the last handshakes
    longint aw_edge;
    longint b_edge;
    longint ar_edge;
    longint r_edge;

    int transfers;

    // responses other than OKAY to the plain register accesses
    int unexpected;

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b1;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b1;
        transfers = 0;
        unexpected = 0;
    end

    // Every drive and sample happens at the core falling edge in the low half
    // of cfg_clk, so inputs settle half a core cycle before the cfg edge and
    // outputs are read while stable. The next core edge is a cfg edge.
    task automatic tick();
        do @(negedge core_clk); while (cfg_clk);
    endtask

    // One process serves each channel pair, and the tasks below only post a
    // request to it. The simulator then expands each call site into a few
    // lines instead of the whole handshake.
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    bit          write_request = 0;
    bit          write_expect_okay = 0;
    int          write_response;
    logic [11:0] read_address;
    bit          read_request = 0;
    bit          read_expect_okay = 0;
    bit          read_accepted = 0;
    logic [31:0] read_data;
    int          read_response;

    initial begin
        int waited;
        forever begin
            wait (write_request);
            tick();
            awaddr = write_address;
            wdata = write_data;
            wstrb = write_strobe;
            awvalid = 1'b1;
            wvalid = 1'b1;
            waited = 0;
            while (!(awready && wready) && !abort && waited < WAIT_LIMIT) begin
                tick();
                waited++;
            end
            if (abort || waited >= WAIT_LIMIT) begin
                awvalid = 1'b0;
                wvalid = 1'b0;
                write_response = abort ? ABORTED : TIMEOUT;
                write_request = 0;
                continue;
            end
            aw_edge = core_edge + 1;
            tick();
            awvalid = 1'b0;
            wvalid = 1'b0;
            waited = 0;
            while (!bvalid && !abort && waited < WAIT_LIMIT) begin
                tick();
                waited++;
            end
            if (abort || waited >= WAIT_LIMIT) begin
                write_response = abort ? ABORTED : TIMEOUT;
            end else begin
                b_edge = core_edge + 1;
                write_response = int'(bresp);
                transfers++;
            end
            if (write_expect_okay && write_response != OKAY) begin
                unexpected++;
                $display("AXI edge %0d: write %03h = %08h answered %0d", core_edge, write_address, write_data,
                         write_response);
            end
            write_expect_okay = 0;
            write_request = 0;
        end
    end

    initial begin
        int waited;
        forever begin
            wait (read_request);
            tick();
            araddr = read_address;
            arvalid = 1'b1;
            waited = 0;
            while (!arready && !abort && waited < WAIT_LIMIT) begin
                tick();
                waited++;
            end
            if (abort || waited >= WAIT_LIMIT) begin
                arvalid = 1'b0;
                read_data = 'x;
                read_response = abort ? ABORTED : TIMEOUT;
                read_accepted = 1;
                read_request = 0;
                continue;
            end
            ar_edge = core_edge + 1;
            tick();
            arvalid = 1'b0;
            read_accepted = 1;
            waited = 0;
            while (!rvalid && !abort && waited < WAIT_LIMIT) begin
                tick();
                waited++;
            end
            if (abort || waited >= WAIT_LIMIT) begin
                read_data = 'x;
                read_response = abort ? ABORTED : TIMEOUT;
            end else begin
                r_edge = core_edge + 1;
                read_data = rdata;
                read_response = int'(rresp);
                transfers++;
            end
            if (read_expect_okay && read_response != OKAY) begin
                unexpected++;
                $display("AXI edge %0d: read %03h answered %0d", core_edge, read_address, read_response);
            end
            read_expect_okay = 0;
            read_request = 0;
        end
    end

    task automatic write(input logic [11:0] address, input logic [31:0] data,
                         input logic [3:0] strobe, output int response);
        write_address = address;
        write_data = data;
        write_strobe = strobe;
        write_request = 1;
        wait (!write_request);
        response = write_response;
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data,
                        output int response);
        read_start(address);
        read_finish(data, response);
    endtask

    // A read that returns once its address is accepted, for a reset that
    // must land while the read is in flight
    task automatic read_start(input logic [11:0] address);
        read_address = address;
        read_accepted = 0;
        read_request = 1;
        wait (read_accepted);
    endtask

    task automatic read_finish(output logic [31:0] data, output int response);
        wait (!read_request);
        data = read_data;
        response = read_response;
    endtask

endmodule
