// PSS correlator array: the search delay line and LANES lanes in one or two chains.
// With LANES of 42 to 48 each antenna has a chain of half the lanes, and with 21 to 41
// a single chain correlates the antenna that antenna_select picks. A sample leaves the
// input queue and enters the delay line when the array is free, and every lane then
// runs SLOTS operation slots on it. Partial sums move one lane down the chain per
// sample, so lane j reads its taps CHAIN_LANES - 1 - j entries younger than C(m) needs
// them, and the last lane ends each sample holding C(m).
module corr_array #(
    parameter LANES = 42
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         srch_valid,
    input  wire [15:0]  srch_data,

    // frame tracker state for the alternating search
    input  wire         locked,
    input  wire         lock_start,
    input  wire         due_half_start,

    // correlations C(a, s, m), 13-bit {im, re} at (2s + a) * 26
    output reg          corr_valid,
    output wire [155:0] corr_data,

    // entries entering and leaving the energy window with that sample
    output reg  [15:0]  window_in,
    output reg  [15:0]  window_out,

    output reg          sample_entered,
    output reg          search_cycles_valid,
    output reg  [7:0]   search_cycles,

    // antenna searched now, the antenna and blanking of the entering sample, and
    // the antenna of the sample at the energy window ends
    output wire         search_antenna,
    output wire         sample_antenna,
    output wire         sample_blanked,
    output wire         window_antenna
);

    localparam ALTERNATE = (LANES < 42);
    localparam CHAINS = ALTERNATE ? 1 : 2;
    localparam CHAIN_LANES = LANES / CHAINS;
    localparam SLOTS = (384 + CHAIN_LANES - 1) / CHAIN_LANES;
    localparam FLUSH_CYCLES = 3 * CHAIN_LANES + 3;

    // The single chain splits the operations evenly: the first SHARE_REST lanes
    // take one operation more than SHARE. Two chains give each lane SLOTS from
    // lane 0 on and the last lane the rest.
    localparam SHARE = 384 / CHAIN_LANES;
    localparam SHARE_REST = 384 % CHAIN_LANES;

    // Accumulator rotations down the chain in one sample time, one per operation
    // with one chain and one per slot with two. The last lane's r0 then holds
    // sequence ROTATIONS mod 3.
    localparam ROTATIONS = ALTERNATE ? 384 : CHAIN_LANES * SLOTS;

    // Lane count check
    generate
        if ((LANES < 21 || LANES > 41) && LANES != 42 && LANES != 44 && LANES != 46 && LANES != 48) begin : g_lanes_check
            lanes_must_be_21_to_41_or_42_44_46_48 u_lanes_check ();
        end
    endgenerate

    // Input queue, deep enough for the samples that arrive while the chain flushes
    // after reset, one per 19 cycles at most
    localparam QUEUE_BITS = (FLUSH_CYCLES / 19 > 3) ? 3 : 2;
    localparam [QUEUE_BITS-1:0] QUEUE_STEP = 1;

    reg  [15:0]           queue_data [0:(1<<QUEUE_BITS)-1];
    reg  [QUEUE_BITS-1:0] queue_write;
    reg  [QUEUE_BITS-1:0] queue_read;
    reg  [QUEUE_BITS:0]   queue_count;
    wire                  shift;

    always @(posedge clk) begin
        if (srch_valid) begin
            queue_data[queue_write] <= srch_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_write <= {QUEUE_BITS{1'b0}};
            queue_read  <= {QUEUE_BITS{1'b0}};
            queue_count <= {(QUEUE_BITS+1){1'b0}};
        end else begin
            if (srch_valid) begin
                queue_write <= queue_write + QUEUE_STEP;
            end
            if (shift) begin
                queue_read <= queue_read + QUEUE_STEP;
            end
            queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, srch_valid} - {{QUEUE_BITS{1'b0}}, shift};
        end
    end

    // The lane accumulators have no reset. After reset the chain runs 3 x CHAIN_LANES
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
    wire      paced;

    assign shift = (queue_count != {(QUEUE_BITS+1){1'b0}}) && !flushing && (!issue_valid || last_slot) && paced;

    // The combiner needs 13 cycles for a sample, so with fewer slots a queued sample
    // waits for it.
    localparam [3:0] COMBINE_CYCLES = 4'd13;

    generate
        if (SLOTS < COMBINE_CYCLES) begin : g_pace
            reg [3:0] pace_count;

            always @(posedge clk) begin
                if (rst) begin
                    pace_count <= 4'd0;
                end else if (shift) begin
                    pace_count <= COMBINE_CYCLES - 4'd1;
                end else if (pace_count != 4'd0) begin
                    pace_count <= pace_count - 4'd1;
                end
            end

            assign paced = (pace_count == 4'd0);
        end else begin : g_unpaced
            assign paced = 1'b1;
        end
    endgenerate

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
    wire accumulate_short;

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

    // A lane of the single chain with one operation less than SLOTS holds its sums
    // in the last slot, so that the next lane's slots meet the sequences of its
    // operations.
    generate
        if (ALTERNATE) begin : g_short_lanes
            assign accumulate_short = accumulate & ~accumulate_last;
        end else begin : g_full_lanes
            assign accumulate_short = accumulate;
        end
    endgenerate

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

    generate
        if (ALTERNATE) begin : g_window_antenna
            reg window_searched;

            always @(posedge clk) begin
                if (last_slot) begin
                    window_searched <= sample_antenna;
                end
            end

            assign window_antenna = window_searched;
        end else begin : g_no_window_antenna
            assign window_antenna = 1'b0;
        end
    endgenerate

    // Searched antenna
    generate
        if (ALTERNATE) begin : g_alternate
            antenna_select #(
                .LANES (LANES)
            ) u_select (
                .clk            (clk),
                .rst            (rst),
                .shift          (shift),
                .locked         (locked),
                .lock_start     (lock_start),
                .due_half_start (due_half_start),
                .antenna        (search_antenna),
                .sample_antenna (sample_antenna),
                .sample_blanked (sample_blanked)
            );
        end else begin : g_both
            assign search_antenna = 1'b0;
            assign sample_antenna = 1'b0;
            assign sample_blanked = 1'b0;
        end
    endgenerate

    // Lanes, one chain per antenna or one for the searched antenna
    genvar antenna;
    genvar lane;
    genvar nid2;

    generate
        for (antenna = 0; antenna < CHAINS; antenna = antenna + 1) begin : g_antenna
            wire [25:0] chain [0:CHAIN_LANES];
            wire [77:0] last_sums;

            assign chain[0] = 26'd0;

            for (lane = 0; lane < CHAIN_LANES; lane = lane + 1) begin : g_lane
                localparam FIRST_OP = ALTERNATE ? lane * SHARE + ((lane < SHARE_REST) ? lane : SHARE_REST)
                                                : lane * SLOTS;
                localparam NEXT_OP = ALTERNATE ? (lane + 1) * SHARE + ((lane + 1 < SHARE_REST) ? lane + 1 : SHARE_REST)
                                               : (lane + 1) * SLOTS;
                localparam LAST_OP = (NEXT_OP - 1 > 383) ? 383 : NEXT_OP - 1;
                localparam SHORT = ALTERNATE && (LAST_OP - FIRST_OP + 1 < SLOTS);
                localparam FIRST_TAP = FIRST_OP / 3;
                localparam LAST_TAP = LAST_OP / 3;
                localparam WINDOW = LAST_TAP - FIRST_TAP + 1;
                // youngest entry of the window: age 127 - k, less the lane's lead
                localparam YOUNGEST = 127 - LAST_TAP - (CHAIN_LANES - 1 - lane);

                wire [WINDOW*9-1:0] window;
                wire [77:0]         partial_sums;

                // Lanes whose windows overlap share the antenna multiplexer of an entry.
                genvar entry;
                for (entry = 0; entry < WINDOW; entry = entry + 1) begin : g_entry
                    if (ALTERNATE) begin : g_searched
                        assign window[entry*9 +: 9] = {filled[YOUNGEST+entry],
                                                       sample_antenna ? entries[(YOUNGEST+entry)*16+8 +: 8]
                                                                      : entries[(YOUNGEST+entry)*16 +: 8]};
                    end else begin : g_fixed
                        assign window[entry*9 +: 9] = {filled[YOUNGEST+entry],
                                                       entries[(YOUNGEST+entry)*16+antenna*8 +: 8]};
                    end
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
                    .accumulate   (SHORT ? accumulate_short : accumulate),
                    .transfer     (transfer),
                    .chain_in     (chain[lane]),
                    .chain_out    (chain[lane+1]),
                    .partial_sums (partial_sums)
                );

                if (lane == CHAIN_LANES - 1) begin : g_last
                    assign last_sums = partial_sums;
                end
            end

            for (nid2 = 0; nid2 < 3; nid2 = nid2 + 1) begin : g_sequence
                localparam POSITION = (nid2 + 3 - ROTATIONS % 3) % 3;
                assign corr_data[(nid2*2+antenna)*26 +: 26] = last_sums[POSITION*26 +: 26];
            end
        end

        // The single chain takes antenna 0's place whichever antenna it searches,
        // since the combiner adds the two antennas anyway.
        if (ALTERNATE) begin : g_other_antenna
            for (nid2 = 0; nid2 < 3; nid2 = nid2 + 1) begin : g_sequence
                assign corr_data[(nid2*2+1)*26 +: 26] = 26'd0;
            end
        end
    endgenerate

endmodule
