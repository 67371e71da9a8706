// PBCH DMRS Gold sequence, two bits per step
module gold_sequence (
    input  wire        clk,
    input  wire        load,
    input  wire [30:0] c_init,
    input  wire        step,
    output wire [1:0]  bits
);

    // x1 state after the 1,600-step run-in, bit i = x1(1600 + i)
    localparam [30:0] X1_START = 31'h5e485840;

    // x2 after 1,600 steps from c_init = 2^j, column j at bits 31j + 30 .. 31j
    localparam [961-1:0] X2_JUMP = {
        31'h38444c80, 31'h1c222640, 31'h0e111320, 31'h07088990,
        31'h038444c8, 31'h41c22264, 31'h60e11132, 31'h70708899,
        31'h3838444c, 31'h1c1c2226, 31'h0e0e1113, 31'h07070889,
        31'h03838444, 31'h41c1c222, 31'h60e0e111, 31'h70707088,
        31'h78383844, 31'h7c1c1c22, 31'h7e0e0e11, 31'h7f070708,
        31'h7f838384, 31'h7fc1c1c2, 31'h7fe0e0e1, 31'h7ff07070,
        31'h3ff83838, 31'h5ffc1c1c, 31'h2ffe0e0e, 31'h57ff0707,
        31'h53bbcf03, 31'h1199ab01, 31'h70889900
    };

    reg [30:0] x1;
    reg [30:0] x2;

    // The run-in is a linear map of c_init over GF(2), so we load its result directly.
    function [30:0] jump;
        input [30:0] value;
        integer j;
        begin
            jump = 31'd0;
            for (j = 0; j < 31; j = j + 1) begin
                if (value[j]) begin
                    jump = jump ^ X2_JUMP[31*j +: 31];
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        if (load) begin
            x1 <= X1_START;
            x2 <= jump(c_init);
        end else if (step) begin
            x1 <= {x1[4] ^ x1[1], x1[3] ^ x1[0], x1[30:2]};
            x2 <= {x2[4] ^ x2[3] ^ x2[2] ^ x2[1], x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:2]};
        end
    end

    assign bits = x1[1:0] ^ x2[1:0];

endmodule
