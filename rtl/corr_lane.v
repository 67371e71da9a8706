// One correlator lane: a contiguous run of one antenna's tap operations.
// Each cycle the lane takes one operation (tap k, sequence s), picks q(k) from its
// window of delay-line entries and adds q(k) conj(c_s(k)) to the accumulator of s.
// The three accumulators rotate so that the one in use is always r0. In the first
// three slots of a sample the lane starts from the previous lane's r0 instead of
// its own, which passes the partial sums down the chain one lane per sample.
module corr_lane #(
    parameter FIRST_OP = 0,
    parameter LAST_OP  = 18,
    parameter SLOTS    = 19,
    parameter WINDOW   = 7
) (
    input  wire                  clk,
    input  wire                  scan_en,

    // issue stage
    input  wire                  issue_valid,
    input  wire [4:0]            issue_slot,
    input  wire [WINDOW*9-1:0]   window,

    // accumulate stage
    input  wire                  accumulate,
    input  wire                  transfer,
    input  wire [25:0]           chain_in,
    output wire [25:0]           chain_out,
    output wire [77:0]           partial_sums
);

    // Sign-quantized PSS references, bit s*128 + k set where the component is negative
    localparam [383:0] NEGATIVE_RE = 384'h43559e97eda7cc4ee467cb6fd2f35585921ab309b4891a07c0b1225b219ab09309f305ca7feea65394caeffca7419f21;
    localparam [383:0] NEGATIVE_IM = 384'hdbae0503982fe920f6d017cc7ebf144850c7b3914bee7eea5103105aec6439ea0ac3d72726436f90ec127b363628795e;

    localparam LAST_TAP = LAST_OP / 3;

    // Per slot: {used, negative im, negative re, window entry}, idle beyond SLOTS
    function [191:0] slot_table;
        input integer unused;
        integer slot;
        integer op;
        integer tap;
        integer nid2;
        begin
            slot_table = 192'd0;
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                op = FIRST_OP + slot;
                if (op <= LAST_OP) begin
                    tap = op / 3;
                    nid2 = op % 3;
                    slot_table[slot*6+5] = 1'b1;
                    slot_table[slot*6+4] = NEGATIVE_IM[nid2*128+tap];
                    slot_table[slot*6+3] = NEGATIVE_RE[nid2*128+tap];
                    slot_table[slot*6 +: 3] = LAST_TAP - tap;
                end
            end
        end
    endfunction

    localparam [191:0] SLOT_TABLE = slot_table(0);

    // Issue: operation decode and window select
    wire [5:0] slot_entry = SLOT_TABLE[issue_slot*6 +: 6];
    wire [2:0] select = slot_entry[2:0];
    wire [71:0] window_wide = {{(72-WINDOW*9){1'b0}}, window};
    wire [8:0]  picked = window_wide[select*9 +: 9];

    reg [7:0] sample;
    reg       negative_re;
    reg       negative_im;
    reg       used;

    always @(posedge clk) begin
        sample      <= picked[7:0];
        negative_re <= slot_entry[3];
        negative_im <= slot_entry[4];
        used        <= issue_valid & slot_entry[5] & picked[8];
    end

    // Term: q conj(c) with c = (+-1) + j(+-1)
    wire signed [4:0] sample_i = {sample[7], sample[7:4]};
    wire signed [4:0] sample_q = {sample[3], sample[3:0]};
    wire signed [4:0] signed_i = negative_re ? -sample_i : sample_i;
    wire signed [4:0] signed_q = negative_re ? -sample_q : sample_q;
    wire signed [4:0] cross_i  = negative_im ? -sample_i : sample_i;
    wire signed [4:0] cross_q  = negative_im ? -sample_q : sample_q;
    wire signed [5:0] product_re = signed_i + cross_q;
    wire signed [5:0] product_im = signed_q - cross_i;

    reg signed [5:0] term_re;
    reg signed [5:0] term_im;

    always @(posedge clk) begin
        term_re <= used ? product_re : 6'sd0;
        term_im <= used ? product_im : 6'sd0;
    end

    // Accumulators, clocked only in accumulate cycles
    wire acc_clk;

    clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (accumulate),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    reg [25:0] r0;
    reg [25:0] r1;
    reg [25:0] r2;

    wire [25:0] base = transfer ? chain_in : r0;
    wire [12:0] sum_re = base[12:0] + {{7{term_re[5]}}, term_re};
    wire [12:0] sum_im = base[25:13] + {{7{term_im[5]}}, term_im};

    always @(posedge acc_clk) begin
        r0 <= r1;
        r1 <= r2;
        r2 <= {sum_im, sum_re};
    end

    assign chain_out = r0;
    assign partial_sums = {r2, r1, r0};

endmodule
