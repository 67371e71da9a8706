// Radix-2 butterfly, one every two cycles on a shared multiplier pair.
// The bottom word B comes first (phase high) and the top word A one cycle
// later, both straight from a capture register. We form t = B W over two
// cycles, real part first, then A' and B' over the next two. A' leaves
// four cycles after B arrived (phase high again) and B' one cycle later.
module fft_butterfly (
    input  wire        clk,
    input  wire        phase,
    input  wire [31:0] operand,
    input  wire [15:0] twiddle_real,
    input  wire [15:0] twiddle_imag,
    output wire [31:0] result
);

    // multiplier operands
    reg signed [15:0] bottom_real;
    reg signed [15:0] bottom_imag;
    reg signed [15:0] weight0;
    reg signed [15:0] weight1;

    always @(posedge clk) begin
        if (phase) begin
            bottom_real <= operand[31:16];
            bottom_imag <= operand[15:0];
            weight0 <= twiddle_real;
            weight1 <= twiddle_imag;
        end else begin
            weight0 <= twiddle_imag;
            weight1 <= twiddle_real;
        end
    end

    // products: Br wr and Bi wi, then Br wi and Bi wr
    reg signed [31:0] product0;
    reg signed [31:0] product1;

    always @(posedge clk) begin
        product0 <= bottom_real * weight0;
        product1 <= bottom_imag * weight1;
    end

    // t = (p0 -+ p1 + 2^14) >> 15, subtracting for the real part
    wire [31:0] product_addend = product1 ^ {32{phase}};
    wire [31:0] product_round = {17'd0, 1'b1, 13'd0, phase};
    wire [31:0] product_sum = product0 + product_addend + product_round;

    // Seventeen bits hold every t without saturation, because the twiddle
    // parts never exceed 32767 and so |p0 -+ p1| stays below 2^31.
    reg signed [16:0] twiddled;

    always @(posedge clk) begin
        twiddled <= product_sum[31:15];
    end

    // top word, real part then imaginary part
    reg [31:0] top_word;
    reg signed [15:0] top_part;

    always @(posedge clk) begin
        if (!phase) begin
            top_word <= operand;
        end
        if (phase) begin
            top_part <= top_word[31:16];
        end else begin
            top_part <= top_word[15:0];
        end
    end

    // A +- t, rounded, halved and saturated
    wire signed [17:0] top_wide = {{2{top_part[15]}}, top_part};
    wire signed [17:0] twiddled_wide = {twiddled[16], twiddled};
    wire signed [17:0] top_sum = top_wide + twiddled_wide + 18'sd1;
    wire signed [17:0] bottom_sum = top_wide - twiddled_wide + 18'sd1;

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate = {value[16], {15{~value[16]}}};
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    wire [15:0] top_out = saturate(top_sum[17:1]);
    wire [15:0] bottom_out = saturate(bottom_sum[17:1]);

    // real parts wait one cycle for the imaginary parts
    reg [15:0] top_out_real;
    reg [15:0] bottom_out_real;
    reg [15:0] bottom_out_imag;

    always @(posedge clk) begin
        if (!phase) begin
            top_out_real <= top_out;
            bottom_out_real <= bottom_out;
        end else begin
            bottom_out_imag <= bottom_out;
        end
    end

    assign result = phase ? {top_out_real, top_out} : {bottom_out_real, bottom_out_imag};

endmodule
