// Antenna combining weights from the PSS symbol in the ring.
// Each ring word of the PSS symbol is correlated against the sign-quantized
// PSS at 7.68 Msps into one complex sum per antenna, adding the I terms in one
// cycle and the Q terms in the next, so samples must come two cycles apart.
// After 256 samples the four sums are shifted right together until every
// component fits eight bits, and the top bits are held as the weights.
module weight_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [1:0]  nid2,
    input  wire        sample_valid,
    input  wire [31:0] sample,
    output reg         ready,
    output wire [7:0]  v0_re,
    output wire [7:0]  v0_im,
    output wire [7:0]  v1_re,
    output wire [7:0]  v1_im
);

    // Sign-quantized PSS at 7.68 Msps, bit k set where sample k is negative
    localparam [255:0] C7_RE0 = 256'h00e1ff078019f8e61ffdfe7c663c318fe31878cc7cff7ff0ce3f3003c1ff0e01;
    localparam [255:0] C7_IM0 = 256'h00467007719f863f863e38071cff6380fc72018e3fc7073c073c0ce23fe33bfe;
    localparam [255:0] C7_RE1 = 256'he38c01ec67870061e798606383e6003ff800cf838c0c33cf0c01c3cc6f00638f;
    localparam [255:0] C7_IM1 = 256'h3300f03fe707e38198cfdc7e3ffcfe6633018007038819ccfc703e3007e1fe66;
    localparam [255:0] C7_RE2 = 256'h380f3999e1fe439ffcf9c61ff07018fc7e301c1ff0c73e7ff384ff0f3339e039;
    localparam [255:0] C7_IM2 = 256'hf1c7cefe02198807c1c00efffc618600ff3cf380011ff8f83fdccf7f011838e0;

    reg  [7:0]  index;
    reg         index_done;
    reg         capture_valid;
    reg         second_valid;
    reg  [31:0] capture;
    reg         reference_re_neg;
    reg         reference_im_neg;
    reg         summing;
    reg  [17:0] w0_re;
    reg  [17:0] w0_im;
    reg  [17:0] w1_re;
    reg  [17:0] w1_im;

    wire signed [7:0] r0_i = capture[15:8];
    wire signed [7:0] r0_q = capture[7:0];
    wire signed [7:0] r1_i = capture[31:24];
    wire signed [7:0] r1_q = capture[23:16];

    // Reference lookup
    reg table_re_neg;
    reg table_im_neg;

    always @(*) begin
        case (nid2)
            2'd1: begin
                table_re_neg = C7_RE1[index];
                table_im_neg = C7_IM1[index];
            end
            2'd2: begin
                table_re_neg = C7_RE2[index];
                table_im_neg = C7_IM2[index];
            end
            default: begin
                table_re_neg = C7_RE0[index];
                table_im_neg = C7_IM0[index];
            end
        endcase
    end

    // Sample capture and sample count
    always @(posedge clk) begin
        if (rst || clear) begin
            index <= 8'd0;
            index_done <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= sample_valid && !index_done;
            if (sample_valid && !index_done) begin
                index <= index + 8'd1;
                index_done <= (index == 8'd255);
            end
        end
    end

    always @(posedge clk) begin
        if (sample_valid) begin
            capture <= sample;
            reference_re_neg <= table_re_neg;
            reference_im_neg <= table_im_neg;
        end
    end

    // r conj(c) with c = +-1 +-j: re += +-rI +-rQ and im += +-rQ -+rI, one
    // signed sample of each per cycle
    always @(posedge clk) begin
        if (rst || clear) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= capture_valid;
        end
    end

    wire        re_negate = second_valid ? reference_im_neg : reference_re_neg;
    wire        im_negate = second_valid ? !reference_im_neg : reference_re_neg;
    wire [7:0]  term0_re = second_valid ? r0_q : r0_i;
    wire [7:0]  term0_im = second_valid ? r0_i : r0_q;
    wire [7:0]  term1_re = second_valid ? r1_q : r1_i;
    wire [7:0]  term1_im = second_valid ? r1_i : r1_q;

    function [17:0] signed_term;
        input [7:0] value;
        input       negate;
        begin
            signed_term = {{10{value[7]}}, value} ^ {18{negate}};
        end
    endfunction

    // Correlation sums and the common weight shift
    wire fits0_re = (w0_re[17:7] == {11{w0_re[7]}});
    wire fits0_im = (w0_im[17:7] == {11{w0_im[7]}});
    wire fits1_re = (w1_re[17:7] == {11{w1_re[7]}});
    wire fits1_im = (w1_im[17:7] == {11{w1_im[7]}});
    wire fits = fits0_re && fits0_im && fits1_re && fits1_im;

    always @(posedge clk) begin
        if (rst || clear) begin
            summing <= 1'b1;
            ready <= 1'b0;
        end else if (summing) begin
            summing <= !(index_done && !capture_valid && !second_valid);
        end else if (!ready) begin
            ready <= fits;
        end
    end

    // A sum is at most 256 x 256 in magnitude, so ten shifts always bring it
    // into eight bits and the shift needs no limit of its own.
    always @(posedge clk) begin
        if (clear) begin
            w0_re <= 18'd0;
            w0_im <= 18'd0;
            w1_re <= 18'd0;
            w1_im <= 18'd0;
        end else if (capture_valid || second_valid) begin
            w0_re <= w0_re + signed_term(term0_re, re_negate) + {17'd0, re_negate};
            w0_im <= w0_im + signed_term(term0_im, im_negate) + {17'd0, im_negate};
            w1_re <= w1_re + signed_term(term1_re, re_negate) + {17'd0, re_negate};
            w1_im <= w1_im + signed_term(term1_im, im_negate) + {17'd0, im_negate};
        end else if (!summing && !ready && !fits) begin
            w0_re <= {w0_re[17], w0_re[17:1]};
            w0_im <= {w0_im[17], w0_im[17:1]};
            w1_re <= {w1_re[17], w1_re[17:1]};
            w1_im <= {w1_im[17], w1_im[17:1]};
        end
    end

    assign v0_re = w0_re[7:0];
    assign v0_im = w0_im[7:0];
    assign v1_re = w1_re[7:0];
    assign v1_im = w1_im[7:0];

endmodule
