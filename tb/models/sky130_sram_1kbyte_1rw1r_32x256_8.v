// Simulation model of the 1 kB dual-port SRAM macro, without power pins
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [7:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [7:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] memory [0:255];

    reg       read0;
    reg [7:0] read0_address;
    reg       read1;
    reg [7:0] read1_address;

    integer byte_lane;

    // port 0 write and read request
    always @(posedge clk0) begin
        read0 <= !csb0 && web0;
        read0_address <= addr0;
        if (!csb0 && !web0) begin
            for (byte_lane = 0; byte_lane < 4; byte_lane = byte_lane + 1) begin
                if (wmask0[byte_lane]) begin
                    memory[addr0][8 * byte_lane +: 8] <= din0[8 * byte_lane +: 8];
                end
            end
        end
    end

    // The macro drives read data after the falling edge. Outside a read the
    // outputs keep their last value instead of going unknown, so two-state
    // and four-state simulators agree.
    always @(negedge clk0) begin
        if (read0) begin
            dout0 <= memory[read0_address];
        end
    end

    // port 1 read
    always @(posedge clk1) begin
        read1 <= !csb1;
        read1_address <= addr1;
    end

    always @(negedge clk1) begin
        if (read1) begin
            dout1 <= memory[read1_address];
        end
    end

endmodule
