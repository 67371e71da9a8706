// Frame tracker: frame counter, NCO, symbol tracker and tracking loop
//
// The frame count advances by 0, 1 or 2 each cycle, one more or less than
// normal on an NCO carry or a pending phase correction, and wraps by
// subtracting 768,000. Firmware locks it with a frame offset, after which
// only peaks of the locked N_ID2 near the expected position of a due burst
// steer the loop, and missed bursts drop the lock. The symbol index and its
// end boundary follow the count by the crossing rule, and after the lock
// jump a short walk finds the symbol of the new count.
module frame_tracker (
    input  wire        clk,
    input  wire        rst,
    input  wire        cfg_in_reset,

    // commands from the register file
    input  wire        lock_cmd,
    input  wire        unlock_cmd,
    input  wire        freq_wr,
    input  wire [31:0] freq_wdata,
    input  wire [3:0]  freq_strobe,

    // configuration
    input  wire [19:0] frame_offset,
    input  wire [18:0] expected_pos,
    input  wire [1:0]  lock_nid2,
    input  wire [2:0]  period_code,
    input  wire [4:0]  burst_phase,
    input  wire [4:0]  half_frame_load,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    input  wire [3:0]  miss_limit,

    // confirmed peaks
    input  wire        peak_valid,
    input  wire [1:0]  peak_nid2,
    input  wire [19:0] peak_fpos,

    // frame position and events
    output reg  [19:0] frame_pos,
    output reg  [19:0] prev_count,
    output reg  [19:0] raw_count,
    output reg  [8:0]  symbol,
    output wire [19:0] next_boundary,
    output wire        event_enable,

    // status
    output reg         locked,
    output wire        lock_start,
    output wire        due_half_start,
    output reg         aligning,
    output reg         lock_lost,
    output reg  [31:0] freq,
    output reg  [8:0]  last_error,
    output wire [3:0]  miss_count,
    output reg  [15:0] other_peaks
);

    localparam [19:0] FRAME_LENGTH = 20'd768000;
    localparam [19:0] HALF_FRAME = 20'd384000;
    localparam [19:0] LAST_COUNT = 20'd767999;
    localparam [17:0] FIRST_QUARTER = 18'd695;
    localparam [19:0] MISS_DELAY = 20'd16384;

    reg [31:0] phase;
    reg [8:0]  pending;
    reg [3:0]  symbol_in_slot;
    reg [17:0] boundary_quarter;
    reg [4:0]  half_index;
    reg [3:0]  misses;
    reg        burst_steered;
    reg        window_armed;

    // Commands
    wire lock_now = lock_cmd & ~unlock_cmd & ~cfg_in_reset;
    wire unlock_now = unlock_cmd | cfg_in_reset;

    // NCO accumulate and correct
    wire [32:0] phase_sum = {1'b0, phase} + {freq[31], freq};
    wire nco_adjust = phase_sum[32];
    wire pending_active = |pending;
    wire step_up = nco_adjust ? ~freq[31] : (pending_active & ~pending[8]);
    wire step_down = nco_adjust ? freq[31] : (pending_active & pending[8]);
    wire pending_apply = pending_active & ~nco_adjust;

    // Count candidates, ready before the NCO carry arrives
    wire [19:0] count_plus1 = frame_pos + 20'd1;
    wire [19:0] count_plus2 = frame_pos + 20'd2;
    wire at_last = (frame_pos == LAST_COUNT);
    wire at_second_last = (frame_pos == LAST_COUNT - 20'd1);
    wire [19:0] wrapped_plus1 = at_last ? 20'd0 : count_plus1;
    wire [19:0] wrapped_plus2 = at_last ? 20'd1 : (at_second_last ? 20'd0 : count_plus2);

    // Lock target, the nominal step of one plus the offset
    wire [19:0] offset = (frame_offset > LAST_COUNT) ? 20'd0 : frame_offset;
    wire [20:0] offset_sum = {1'b0, frame_pos} + {1'b0, offset} + 21'd1;
    wire [20:0] offset_wrapped = offset_sum - {1'b0, FRAME_LENGTH};
    wire [19:0] lock_target = offset_wrapped[20] ? offset_sum[19:0] : offset_wrapped[19:0];
    wire lock_target_half = (lock_target >= HALF_FRAME);

    // Frame count
    always @(posedge clk) begin
        if (rst) begin
            frame_pos <= 20'd0;
            prev_count <= 20'd0;
            raw_count <= 20'd0;
        end else if (lock_now) begin
            frame_pos <= lock_target;
            prev_count <= lock_target;
            raw_count <= lock_target;
        end else begin
            prev_count <= frame_pos;
            if (step_up) begin
                frame_pos <= wrapped_plus2;
                raw_count <= count_plus2;
            end else if (step_down) begin
                frame_pos <= frame_pos;
                raw_count <= frame_pos;
            end else begin
                frame_pos <= wrapped_plus1;
                raw_count <= count_plus1;
            end
        end
    end

    // Crossings of the last update
    wire frame_wrapped = (raw_count >= FRAME_LENGTH);
    wire half_crossed = ((prev_count < HALF_FRAME) & (raw_count >= HALF_FRAME)) | frame_wrapped;
    wire boundary_crossed = (prev_count < next_boundary) & (raw_count >= next_boundary);
    wire walk_behind = (frame_pos >= next_boundary);

    // Symbol tracker and alignment walk
    wire symbol_advance = aligning ? (walk_behind & ~frame_wrapped) : boundary_crossed;
    wire walk_restart = aligning & frame_wrapped;
    wire walk_done = aligning & ~walk_behind;
    // Every boundary is a multiple of four, so only its upper bits are held.
    wire [17:0] quarter_length = (symbol_in_slot == 4'd13) ? 18'd695 : 18'd685;

    always @(posedge clk) begin
        if (rst) begin
            symbol <= 9'd0;
            symbol_in_slot <= 4'd0;
            boundary_quarter <= FIRST_QUARTER;
            aligning <= 1'b0;
        end else if (lock_now | walk_restart) begin
            symbol <= 9'd0;
            symbol_in_slot <= 4'd0;
            boundary_quarter <= FIRST_QUARTER;
            aligning <= lock_now;
        end else begin
            if (symbol_advance) begin
                if (symbol == 9'd279) begin
                    symbol <= 9'd0;
                    symbol_in_slot <= 4'd0;
                    boundary_quarter <= FIRST_QUARTER;
                end else begin
                    symbol <= symbol + 9'd1;
                    symbol_in_slot <= (symbol_in_slot == 4'd13) ? 4'd0 : symbol_in_slot + 4'd1;
                    boundary_quarter <= boundary_quarter + quarter_length;
                end
            end
            if (walk_done) begin
                aligning <= 1'b0;
            end
        end
    end

    assign next_boundary = {boundary_quarter, 2'b00};
    assign event_enable = locked & ~aligning;

    // Half-frame index and burst schedule

    always @(posedge clk) begin
        if (rst) begin
            half_index <= 5'd0;
        end else if (lock_now) begin
            half_index <= half_frame_load + {4'd0, lock_target_half};
        end else if (half_crossed) begin
            half_index <= half_index + 5'd1;
        end
    end

    wire [2:0] period_log = (period_code > 3'd5) ? 3'd5 : period_code;
    wire [4:0] period_mask = ~(5'b11111 << period_log);
    wire [4:0] raw_half_index = half_index + {4'd0, half_crossed};
    wire burst_due = ~|((half_index ^ burst_phase) & period_mask);
    wire raw_burst_due = ~|((raw_half_index ^ burst_phase) & period_mask);

    // Window start and miss position in the half frame of the raw count
    wire [20:0] raw_base = frame_wrapped ? {1'b0, FRAME_LENGTH} : ((raw_count >= HALF_FRAME) ? {1'b0, HALF_FRAME} : 21'd0);
    wire [20:0] window_start = raw_base + {2'd0, expected_pos} - 21'd180;
    wire [20:0] miss_position = raw_base + {2'd0, expected_pos} + {1'b0, MISS_DELAY};
    wire window_crossed = ({1'b0, prev_count} < window_start) & ({1'b0, raw_count} >= window_start);
    wire miss_crossed = ({1'b0, prev_count} < miss_position) & ({1'b0, raw_count} >= miss_position);

    // Peak window check
    reg        peak_seen;
    reg [1:0]  peak_id;
    reg [19:0] peak_position;

    always @(posedge clk) begin
        if (rst) begin
            peak_seen <= 1'b0;
            peak_id <= 2'd0;
            peak_position <= 20'd0;
        end else begin
            peak_seen <= peak_valid;
            if (peak_valid) begin
                peak_id <= peak_nid2;
                peak_position <= peak_fpos;
            end
        end
    end

    wire in_second_half = (prev_count >= HALF_FRAME);
    wire [19:0] expected_here = {1'b0, expected_pos} + (in_second_half ? HALF_FRAME : 20'd0);
    wire [20:0] peak_error = {1'b0, peak_position} - {1'b0, expected_here};
    wire error_in_window = peak_error[20] ? (peak_error >= 21'h1FFF4C) : (peak_error <= 21'd180);
    wire id_match = (peak_id == lock_nid2) & (lock_nid2 != 2'd3);
    wire peak_steers = locked & id_match & burst_due & error_in_window & ~burst_steered;

    reg        steer_pending;
    reg        other_pending;
    reg [8:0]  steer_error;

    always @(posedge clk) begin
        if (rst) begin
            steer_pending <= 1'b0;
            other_pending <= 1'b0;
            steer_error <= 9'd0;
        end else begin
            steer_pending <= peak_seen & peak_steers & ~lock_now;
            other_pending <= peak_seen & locked & ~peak_steers;
            steer_error <= peak_error[8:0];
        end
    end

    // Loop gains, shifts above 20 act as 20
    wire [4:0] ki_limited = (ki_shift > 5'd20) ? 5'd20 : ki_shift;
    wire [4:0] kp_limited = (kp_shift > 5'd20) ? 5'd20 : kp_shift;
    wire signed [8:0]  error_signed = steer_error;
    wire signed [29:0] error_wide = {{21{steer_error[8]}}, steer_error};
    wire signed [29:0] error_scaled = error_wide <<< ki_limited;
    wire signed [8:0]  error_reduced = error_signed >>> kp_limited;

    reg               steer_update;
    reg signed [29:0] freq_step;
    reg [8:0]         pending_load;

    always @(posedge clk) begin
        if (rst) begin
            steer_update <= 1'b0;
            freq_step <= 30'd0;
            pending_load <= 9'd0;
        end else begin
            steer_update <= steer_pending & ~lock_now;
            freq_step <= error_scaled;
            pending_load <= 9'd0 - error_reduced;
        end
    end

    // A steering update meeting LOCK is dropped whole, one meeting an NCO_FREQ
    // write only loses its loop update.
    wire steer_apply = steer_update & locked & ~lock_now & ~unlock_now;
    wire loop_update = steer_apply & ~freq_wr;

    wire signed [32:0] freq_diff = {freq[31], freq} - {{3{freq_step[29]}}, freq_step};
    wire freq_over = (freq_diff[32:31] == 2'b01);
    wire freq_under = (freq_diff[32:31] == 2'b10);
    wire [31:0] freq_steered = freq_over ? 32'h7FFFFFFF : (freq_under ? 32'h80000000 : freq_diff[31:0]);

    // Firmware's bytes over the word as it stands in the cycle the write acts
    wire [31:0] freq_mask = {{8{freq_strobe[3]}}, {8{freq_strobe[2]}}, {8{freq_strobe[1]}}, {8{freq_strobe[0]}}};
    wire [31:0] freq_written = (freq & ~freq_mask) | (freq_wdata & freq_mask);

    // Loop state
    always @(posedge clk) begin
        if (rst) begin
            phase <= 32'd0;
            pending <= 9'd0;
            freq <= 32'd0;
        end else begin
            if (lock_now) begin
                phase <= 32'd0;
                pending <= 9'd0;
            end else begin
                phase <= phase_sum[31:0];
                if (loop_update) begin
                    pending <= pending_load;
                end else if (pending_apply) begin
                    pending <= pending[8] ? pending + 9'd1 : pending - 9'd1;
                end
            end
            if (freq_wr) begin
                freq <= freq_written;
            end else if (loop_update) begin
                freq <= freq_steered;
            end
        end
    end

    // Lock state, burst flags and miss counting
    wire [3:0] limit = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
    wire [4:0] misses_next = {1'b0, misses} + 5'd1;
    wire burst_missed = locked & miss_crossed & raw_burst_due & window_armed & ~burst_steered;
    wire lock_drop = burst_missed & (misses_next >= {1'b0, limit});

    // For the searched antenna: the lock command acting, and the half-frame
    // index advancing into a due half frame while lock holds
    assign lock_start = lock_now;
    assign due_half_start = locked & half_crossed & raw_burst_due & ~lock_now & ~unlock_now & ~lock_drop;

    always @(posedge clk) begin
        if (rst) begin
            locked <= 1'b0;
            lock_lost <= 1'b0;
            misses <= 4'd0;
            burst_steered <= 1'b0;
            window_armed <= 1'b0;
            last_error <= 9'd0;
            other_peaks <= 16'd0;
        end else begin
            lock_lost <= 1'b0;
            if (unlock_now) begin
                locked <= 1'b0;
            end else if (lock_now) begin
                locked <= 1'b1;
            end else if (lock_drop) begin
                locked <= 1'b0;
                lock_lost <= 1'b1;
            end

            if (lock_now) begin
                misses <= 4'd0;
            end else if (steer_apply) begin
                misses <= 4'd0;
            end else if (burst_missed & ~misses_next[4]) begin
                misses <= misses_next[3:0];
            end

            if (lock_now | half_crossed) begin
                burst_steered <= 1'b0;
            end else if (peak_seen & peak_steers) begin
                burst_steered <= 1'b1;
            end

            if (lock_now) begin
                window_armed <= 1'b0;
            end else if (window_crossed) begin
                window_armed <= event_enable;
            end else if (half_crossed) begin
                window_armed <= 1'b0;
            end

            if (steer_apply) begin
                last_error <= steer_error;
            end

            if (other_pending & ~&other_peaks) begin
                other_peaks <= other_peaks + 16'd1;
            end
        end
    end

    assign miss_count = misses;

endmodule
