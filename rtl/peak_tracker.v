// Peak confirmation, one tracker per PSS sequence.
// Each tracker holds its largest candidate until PEAK_WINDOW further samples
// pass with no larger candidate of that sequence, then reports it with its frame
// position and ring start. Peaks confirmed on the same sample leave one per
// cycle, lowest N_ID2 first. Frame positions, and with ALTERNATE the searched
// antenna and blanking, are queued as samples enter the delay line and taken
// back in order as their metrics arrive.
module peak_tracker #(
    parameter ALTERNATE = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        search_en,
    input  wire [6:0]  peak_window,
    input  wire [19:0] frame_pos,

    input  wire        sample_entered,
    input  wire        sample_antenna,
    input  wire        sample_blanked,
    input  wire        metric_valid,
    input  wire [80:0] metrics,
    input  wire [2:0]  candidates,

    output reg         peak_valid,
    output reg  [1:0]  peak_nid2,
    output reg  [26:0] peak_metric,
    output reg  [19:0] peak_fpos,
    output reg  [23:0] peak_start,
    output wire        peak_antenna
);

    // Frame positions of samples in flight
    reg [19:0] position_queue [0:3];
    reg [1:0]  position_write;
    reg [1:0]  position_read;

    always @(posedge clk) begin
        if (sample_entered) begin
            position_queue[position_write] <= frame_pos;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            position_write <= 2'd0;
            position_read  <= 2'd0;
        end else begin
            if (sample_entered) begin
                position_write <= position_write + 2'd1;
            end
            if (metric_valid) begin
                position_read <= position_read + 2'd1;
            end
        end
    end

    wire [19:0] position = position_queue[position_read];

    // Antenna and blanking of samples in flight. A blanked sample takes no
    // candidate, which is all that its zeroed correlations would do.
    wire antenna;
    wire blanked;

    generate
        if (ALTERNATE) begin : g_sample_flags
            reg [1:0] flag_queue [0:3];

            always @(posedge clk) begin
                if (sample_entered) begin
                    flag_queue[position_write] <= {sample_blanked, sample_antenna};
                end
            end

            assign blanked = flag_queue[position_read][1];
            assign antenna = flag_queue[position_read][0];
        end else begin : g_no_sample_flags
            assign blanked = 1'b0;
            assign antenna = 1'b0;
        end
    endgenerate

    // Sample index m since reset, for P0 = 2m - 256
    reg [22:0] sample_index;

    always @(posedge clk) begin
        if (rst) begin
            sample_index <= 23'd0;
        end else if (metric_valid) begin
            sample_index <= sample_index + 23'd1;
        end
    end

    wire [23:0] start = {sample_index, 1'b0} - 24'd256;
    wire [6:0]  window = (peak_window == 7'd0) ? 7'd1 : peak_window;

    // Trackers
    wire [2:0]  reporting;
    wire [26:0] held_metric [0:2];
    wire [19:0] held_fpos [0:2];
    wire [23:0] held_start [0:2];
    wire [2:0]  held_antenna;

    wire [2:0] next_report = reporting & ~(reporting - 3'd1);
    wire [1:0] report_nid2 = next_report[0] ? 2'd0 : (next_report[1] ? 2'd1 : 2'd2);

    genvar nid2;

    generate
        for (nid2 = 0; nid2 < 3; nid2 = nid2 + 1) begin : g_tracker
            reg        holding;
            reg [6:0]  passed;
            reg        confirmed;
            reg [26:0] best;
            reg [19:0] best_fpos;
            reg [23:0] best_start;

            wire [26:0] metric = metrics[nid2*27 +: 27];
            wire        take = candidates[nid2] && !blanked && (!holding || metric > best);
            wire        confirm = holding && !take && (passed + 7'd1 >= window);

            always @(posedge clk) begin
                if (rst) begin
                    holding   <= 1'b0;
                    passed    <= 7'd0;
                    confirmed <= 1'b0;
                end else if (metric_valid) begin
                    confirmed <= search_en && confirm;
                    if (!search_en || confirm) begin
                        holding <= 1'b0;
                    end else if (take) begin
                        holding <= 1'b1;
                        passed  <= 7'd0;
                    end else if (holding) begin
                        passed <= passed + 7'd1;
                    end
                end else if (next_report[nid2]) begin
                    confirmed <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (metric_valid && take) begin
                    best       <= metric;
                    best_fpos  <= position;
                    best_start <= start;
                end
            end

            if (ALTERNATE) begin : g_antenna
                reg best_antenna;

                always @(posedge clk) begin
                    if (metric_valid && take) begin
                        best_antenna <= antenna;
                    end
                end

                assign held_antenna[nid2] = best_antenna;
            end else begin : g_no_antenna
                assign held_antenna[nid2] = 1'b0;
            end

            assign reporting[nid2]   = confirmed;
            assign held_metric[nid2] = best;
            assign held_fpos[nid2]   = best_fpos;
            assign held_start[nid2]  = best_start;
        end
    endgenerate

    // Reports, lowest N_ID2 first
    always @(posedge clk) begin
        if (rst) begin
            peak_valid  <= 1'b0;
            peak_nid2   <= 2'd0;
            peak_metric <= 27'd0;
            peak_fpos   <= 20'd0;
            peak_start  <= 24'd0;
        end else begin
            peak_valid <= (reporting != 3'd0);
            if (reporting != 3'd0) begin
                peak_nid2   <= report_nid2;
                peak_metric <= held_metric[report_nid2];
                peak_fpos   <= held_fpos[report_nid2];
                peak_start  <= held_start[report_nid2];
            end
        end
    end

    generate
        if (ALTERNATE) begin : g_report_antenna
            reg reported_antenna;

            always @(posedge clk) begin
                if (rst) begin
                    reported_antenna <= 1'b0;
                end else if (reporting != 3'd0) begin
                    reported_antenna <= held_antenna[report_nid2];
                end
            end

            assign peak_antenna = reported_antenna;
        end else begin : g_no_report_antenna
            assign peak_antenna = 1'b0;
        end
    endgenerate

endmodule
