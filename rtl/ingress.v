// Sample ingress: FIFO from rx_clk, gain, ring words and the half-band search path.
// Each word from the FIFO is processed one component per cycle (ant0 Q, ant0 I,
// ant1 Q, ant1 I) through a shared gain multiplier. Every word gives a ring word
// of 8-bit components, and every odd word also gives a half-band output y(m),
// requantized to the 4-bit search sample. The half-band history of the four
// components rotates with them, so the current component's history is always
// in the same place.
module ingress (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,

    input  wire        sample_valid,
    input  wire [23:0] sample_ant0,
    input  wire [23:0] sample_ant1,

    input  wire [7:0]  gain0,
    input  wire [7:0]  gain1,
    input  wire [3:0]  search_shift,

    output reg         ring_wr_valid,
    output reg  [31:0] ring_wr_data,
    output reg         srch_valid,
    output reg  [15:0] srch_data,
    output reg         drop_valid,
    output reg  [3:0]  drop_count
);

    // Sample FIFO
    wire        word_valid;
    wire [51:0] word;
    reg         active;
    reg  [1:0]  component;

    reg  [3:0]  spacing;
    reg         spacing_long;

    wire read_ready = !word_valid && (!active || component == 2'd3) && (spacing == 4'd0);

    sample_fifo u_fifo (
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .sample_valid (sample_valid),
        .sample_ant0  (sample_ant0),
        .sample_ant1  (sample_ant1),
        .read_ready   (read_ready),
        .word_valid   (word_valid),
        .word         (word)
    );

    // Words leave the FIFO at least 9 and 10 cycles apart in turn, so that search
    // samples never come faster than one per 19 cycles, the array's rate at 42
    // lanes. A burst beyond the port's rate then overflows the FIFO, where it is
    // counted, and not the array's queue.
    always @(posedge clk) begin
        if (rst) begin
            spacing      <= 4'd0;
            spacing_long <= 1'b0;
        end else if (word_valid) begin
            spacing      <= spacing_long ? 4'd8 : 4'd7;
            spacing_long <= !spacing_long;
        end else if (spacing != 4'd0) begin
            spacing <= spacing - 4'd1;
        end
    end

    // Drop reports
    always @(posedge clk) begin
        if (rst) begin
            drop_valid <= 1'b0;
            drop_count <= 4'd0;
        end else begin
            drop_valid <= word_valid && (word[51:48] != 4'd0);
            if (word_valid) begin
                drop_count <= word[51:48];
            end
        end
    end

    // Component sequence, the first in the cycle the word arrives. odd_sample
    // holds the parity of the last word, and starts odd so that the first word
    // after reset is n = 0.
    reg odd_sample;

    always @(posedge clk) begin
        if (rst) begin
            active     <= 1'b0;
            component  <= 2'd0;
            odd_sample <= 1'b1;
        end else if (word_valid) begin
            active     <= 1'b1;
            component  <= 2'd1;
            odd_sample <= !odd_sample;
        end else if (active) begin
            component <= component + 2'd1;
            active    <= (component != 2'd3);
        end
    end

    wire        issue = word_valid || active;
    wire [1:0]  issue_component = word_valid ? 2'd0 : component;
    wire [11:0] sample = word[issue_component*12 +: 12];
    wire [7:0]  gain = issue_component[1] ? gain1 : gain0;

    // Gain, x g as two 12 x 4 partial products
    reg signed [15:0] gain_low;
    reg signed [15:0] gain_high;
    reg               gain_valid;
    reg               gain_last;
    reg               gain_odd;

    always @(posedge clk) begin
        gain_low  <= $signed(sample) * $signed({1'b0, gain[3:0]});
        gain_high <= $signed(sample) * $signed({1'b0, gain[7:4]});
        gain_last <= (issue_component == 2'd3);
        gain_odd  <= word_valid ? !odd_sample : odd_sample;
    end

    // x_g = sat12((x g + 8) >> 4)
    wire signed [16:0] gained_wide = gain_high + ((gain_low + 16'sd8) >>> 4);

    reg signed [11:0] gained;
    reg               gained_valid;
    reg               gained_last;
    reg               gained_odd;

    always @(posedge clk) begin
        if (gained_wide > 17'sd2047) begin
            gained <= 12'sd2047;
        end else if (gained_wide < -17'sd2048) begin
            gained <= -12'sd2048;
        end else begin
            gained <= gained_wide[11:0];
        end
        gained_last <= gain_last;
        gained_odd  <= gain_odd;
    end

    // Ring word, r = sat8((x_g + 8) >> 4)
    wire signed [12:0] ring_sum = gained + 13'sd8;
    wire signed [8:0]  ring_wide = ring_sum[12:4];
    wire [7:0]        ring_byte = (ring_wide > 9'sd127) ? 8'h7F : ring_wide[7:0];

    always @(posedge clk) begin
        if (rst) begin
            ring_wr_valid <= 1'b0;
        end else begin
            ring_wr_valid <= gained_valid && gained_last;
        end
    end

    always @(posedge clk) begin
        if (gained_valid) begin
            ring_wr_data <= {ring_byte, ring_wr_data[31:8]};
        end
    end

    // Half-band history x(n-1) .. x(n-6) of each component, current one at the bottom
    reg [287:0] history;
    reg [2:0]   history_depth;

    always @(posedge clk) begin
        if (gained_valid) begin
            history <= {history[59:0], gained, history[287:72]};
        end
    end

    // Samples since reset, up to 6; older taps read as zero until then
    always @(posedge clk) begin
        if (rst) begin
            history_depth <= 3'd0;
        end else if (gained_valid && gained_last && history_depth != 3'd6) begin
            history_depth <= history_depth + 3'd1;
        end
    end

    wire signed [11:0] tap2 = (history_depth >= 3'd2) ? history[23:12] : 12'sd0;
    wire signed [11:0] tap3 = (history_depth >= 3'd3) ? history[35:24] : 12'sd0;
    wire signed [11:0] tap4 = (history_depth >= 3'd4) ? history[47:36] : 12'sd0;
    wire signed [11:0] tap6 = (history_depth == 3'd6) ? history[71:60] : 12'sd0;

    // Half-band sums: x(n-2) + x(n-4), x(n) + x(n-6) and x(n-3)
    reg signed [12:0] pair_inner;
    reg signed [12:0] pair_outer;
    reg signed [11:0] centre;
    reg               pair_valid;
    reg               pair_last;

    always @(posedge clk) begin
        pair_inner <= tap2 + tap4;
        pair_outer <= gained + tap6;
        centre     <= tap3;
        pair_last  <= gained_last;
    end

    // y = sat12((9 inner + 16 centre - outer + 16) >> 5)
    wire signed [17:0] band_sum = (pair_inner <<< 3) + pair_inner + (centre <<< 4) - pair_outer + 18'sd16;
    wire signed [12:0] band_wide = band_sum >>> 5;

    reg signed [11:0] band;
    reg               band_valid;
    reg               band_last;

    always @(posedge clk) begin
        if (band_wide > 13'sd2047) begin
            band <= 12'sd2047;
        end else if (band_wide < -13'sd2048) begin
            band <= -12'sd2048;
        end else begin
            band <= band_wide[11:0];
        end
        band_last <= pair_last;
    end

    // q = sat4((y + 2^(s-1)) >> s), s up to 11
    wire [3:0]         shift_used = (search_shift > 4'd11) ? 4'd11 : search_shift;
    wire signed [12:0] half = (shift_used == 4'd0) ? 13'sd0 : (13'sd1 <<< (shift_used - 4'd1));

    reg signed [12:0] rounded;
    reg [3:0]         rounded_shift;
    reg               rounded_valid;
    reg               rounded_last;

    always @(posedge clk) begin
        rounded       <= band + half;
        rounded_shift <= shift_used;
        rounded_last  <= band_last;
    end

    wire signed [12:0] scaled = rounded >>> rounded_shift;
    wire [3:0]         search_nibble = (scaled > 13'sd7) ? 4'h7 :
                                       (scaled < -13'sd8) ? 4'h8 : scaled[3:0];

    always @(posedge clk) begin
        if (rst) begin
            srch_valid <= 1'b0;
        end else begin
            srch_valid <= rounded_valid && rounded_last;
        end
    end

    always @(posedge clk) begin
        if (rounded_valid) begin
            srch_data <= {search_nibble, srch_data[15:4]};
        end
    end

    // Stage valids
    always @(posedge clk) begin
        if (rst) begin
            gain_valid    <= 1'b0;
            gained_valid  <= 1'b0;
            pair_valid    <= 1'b0;
            band_valid    <= 1'b0;
            rounded_valid <= 1'b0;
        end else begin
            gain_valid    <= issue;
            gained_valid  <= gain_valid;
            pair_valid    <= gained_valid && gained_odd;
            band_valid    <= pair_valid;
            rounded_valid <= band_valid;
        end
    end

endmodule
