// Search delay line, 128 entries of both antennas plus the entry leaving
module delay_line (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          shift,
    input  wire [15:0]   sample_in,
    output reg  [2047:0] entries,
    output reg  [127:0]  filled,
    output reg  [15:0]   leaving,
    output reg           leaving_filled
);

    wire shift_clk;

    // The gate also opens during reset so that the fill marks clear.
    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift | rst),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    // Sample data
    always @(posedge shift_clk) begin
        entries <= {entries[2031:0], sample_in};
        leaving <= entries[2047:2032];
    end

    // Fill marks, so that entries from before reset read as zero
    always @(posedge shift_clk) begin
        if (rst) begin
            filled         <= 128'd0;
            leaving_filled <= 1'b0;
        end else begin
            filled         <= {filled[126:0], 1'b1};
            leaving_filled <= filled[127];
        end
    end

endmodule
