// PSS correlator array: the search delay line and LANES lanes, half per antenna.
// A sample leaves the input queue and enters the delay line when the array is free,
// and every lane then runs SLOTS operation slots on it. Partial sums move one lane
// down the chain per sample, so lane j reads its taps LANES/2 - 1 - j entries
// younger than C(m) needs them, and the last lane ends each sample holding C(m).
module corr_array #(
    parameter LANES = 42
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         search_en,
    input  wire         srch_valid,
    input  wire [15:0]  srch_data,

    // correlations C(a, s, m), 13-bit {im, re} at (2s + a) * 26
    output reg          corr_valid,
    output wire [155:0] corr_data,

    // entries entering and leaving the energy window with that sample
    output reg  [15:0]  window_in,
    output reg  [15:0]  window_out,

    output reg          sample_entered,
    output reg          search_cycles_valid,
    output reg  [7:0]   search_cycles
);

    localparam ANTENNA_LANES = LANES / 2;
    localparam SLOTS = (384 + ANTENNA_LANES - 1) / ANTENNA_LANES;
    localparam FLUSH_CYCLES = 3 * ANTENNA_LANES + 3;

    // Lane count check
    generate
        if (LANES != 42 && LANES != 44 && LANES != 46 && LANES != 48) begin : g_lanes_check
            lanes_must_be_42_44_46_or_48 u_lanes_check ();
        end
    endgenerate

    // Input queue
    reg  [15:0] queue_data [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    wire        shift;

    always @(posedge clk) begin
        if (srch_valid) begin
            queue_data[queue_write] <= srch_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (srch_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (shift) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + {2'd0, srch_valid} - {2'd0, shift};
        end
    end

    // The lane accumulators have no reset. After reset the chain runs 3 x LANES/2
    // transfer slots with no terms, so that zeros from the first lane reach the last,
    // and samples wait in the queue meanwhile.
    reg [6:0] flush_count;
    wire      flushing = (flush_count != 7'd0);

    always @(posedge clk) begin
        if (rst) begin
            flush_count <= FLUSH_CYCLES;
        end else if (flushing) begin
            flush_count <= flush_count - 7'd1;
        end
    end

    // Issue slots
    reg       issue_valid;
    reg [4:0] issue_slot;
    wire      last_slot = issue_valid && (issue_slot == SLOTS - 1);

    assign shift = (queue_count != 3'd0) && !flushing && (!issue_valid || last_slot);

    always @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_slot  <= 5'd0;
        end else if (shift) begin
            issue_valid <= 1'b1;
            issue_slot  <= 5'd0;
        end else if (last_slot) begin
            issue_valid <= 1'b0;
        end else if (issue_valid) begin
            issue_slot <= issue_slot + 5'd1;
        end
    end

    // Busy cycles per sample
    reg [7:0] busy_count;

    always @(posedge clk) begin
        if (rst) begin
            busy_count          <= 8'd0;
            search_cycles_valid <= 1'b0;
            search_cycles       <= 8'd0;
        end else begin
            busy_count          <= shift ? 8'd1 : busy_count + {7'd0, issue_valid};
            search_cycles_valid <= last_slot;
            if (last_slot) begin
                search_cycles <= busy_count;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            sample_entered <= 1'b0;
        end else begin
            sample_entered <= shift;
        end
    end

    // Accumulate-stage controls, two cycles behind issue
    reg term_valid;
    reg term_transfer;
    reg term_last;
    reg accumulate;
    reg transfer;
    reg accumulate_last;

    always @(posedge clk) begin
        if (rst) begin
            term_valid      <= 1'b0;
            term_transfer   <= 1'b0;
            term_last       <= 1'b0;
            accumulate      <= 1'b0;
            transfer        <= 1'b0;
            accumulate_last <= 1'b0;
            corr_valid      <= 1'b0;
        end else begin
            term_valid      <= issue_valid;
            term_transfer   <= issue_valid && (issue_slot < 5'd3);
            term_last       <= last_slot;
            accumulate      <= term_valid || flushing;
            transfer        <= term_transfer || flushing;
            accumulate_last <= term_last;
            corr_valid      <= accumulate_last;
        end
    end

    // Delay line
    wire [2047:0] entries;
    wire [127:0]  filled;
    wire [15:0]   leaving;
    wire          leaving_filled;

    delay_line u_delay (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .shift          (shift),
        .sample_in      (queue_data[queue_read]),
        .entries        (entries),
        .filled         (filled),
        .leaving        (leaving),
        .leaving_filled (leaving_filled)
    );

    // Energy window ends, taken while the last slot still sees this sample
    always @(posedge clk) begin
        if (last_slot) begin
            window_in  <= entries[15:0];
            window_out <= leaving_filled ? leaving : 16'd0;
        end
    end

    // Lanes
    genvar antenna;
    genvar lane;

    generate
        for (antenna = 0; antenna < 2; antenna = antenna + 1) begin : g_antenna
            wire [25:0] chain [0:ANTENNA_LANES];
            wire [77:0] last_sums;

            assign chain[0] = 26'd0;

            for (lane = 0; lane < ANTENNA_LANES; lane = lane + 1) begin : g_lane
                localparam FIRST_OP = lane * SLOTS;
                localparam LAST_OP = (FIRST_OP + SLOTS - 1 > 383) ? 383 : FIRST_OP + SLOTS - 1;
                localparam FIRST_TAP = FIRST_OP / 3;
                localparam LAST_TAP = LAST_OP / 3;
                localparam WINDOW = LAST_TAP - FIRST_TAP + 1;
                // youngest entry of the window: age 127 - k, less the lane's lead
                localparam YOUNGEST = 127 - LAST_TAP - (ANTENNA_LANES - 1 - lane);

                wire [WINDOW*9-1:0] window;
                wire [77:0]         partial_sums;

                genvar entry;
                for (entry = 0; entry < WINDOW; entry = entry + 1) begin : g_entry
                    assign window[entry*9 +: 9] = {filled[YOUNGEST+entry],
                                                   entries[(YOUNGEST+entry)*16+antenna*8 +: 8]};
                end

                corr_lane #(
                    .FIRST_OP (FIRST_OP),
                    .LAST_OP  (LAST_OP),
                    .SLOTS    (SLOTS),
                    .WINDOW   (WINDOW)
                ) u_lane (
                    .clk          (clk),
                    .scan_en      (scan_en),
                    .issue_valid  (issue_valid),
                    .issue_slot   (issue_slot),
                    .window       (window),
                    .accumulate   (accumulate),
                    .transfer     (transfer),
                    .chain_in     (chain[lane]),
                    .chain_out    (chain[lane+1]),
                    .partial_sums (partial_sums)
                );

                if (lane == ANTENNA_LANES - 1) begin : g_last
                    assign last_sums = partial_sums;
                end
            end

            // After SLOTS rotations the last lane's r0 holds sequence (LANES/2 * SLOTS) mod 3
            genvar nid2;
            for (nid2 = 0; nid2 < 3; nid2 = nid2 + 1) begin : g_sequence
                localparam POSITION = (nid2 + 3 - (ANTENNA_LANES * SLOTS) % 3) % 3;
                assign corr_data[(nid2*2+antenna)*26 +: 26] = last_sums[POSITION*26 +: 26];
            end
        end
    endgenerate

endmodule
