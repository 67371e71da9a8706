// Core-side status for the register file: counters, last peak, events
//
// Counters and captures live on core_clk and are read directly by the cfg
// domain. Each event is held for two core cycles so that exactly one cfg
// edge sees it, and the soft-bit read data waits here until the cfg side
// takes it.
module core_status #(
    parameter ALTERNATE = 0
) (
    input  wire        clk,
    input  wire        rst,

    // events
    input  wire        peak_valid,
    input  wire [1:0]  peak_nid2,
    input  wire [26:0] peak_metric,
    input  wire [19:0] peak_fpos,
    input  wire        peak_antenna,
    input  wire        engine_done,
    input  wire        engine_skipped,
    input  wire        engine_ignored,
    input  wire        engine_overrun,
    input  wire        lock_lost,
    input  wire        drop_valid,
    input  wire [3:0]  drop_count,
    input  wire        search_cycles_valid,
    input  wire [7:0]  search_cycles,

    // commands
    input  wire        drop_clear,
    input  wire        cycles_clear,

    // soft-bit read port
    input  wire        softbit_req,
    input  wire        softbit_ack,
    input  wire [31:0] softbit_rdata,

    output reg         core_in_reset,
    output reg  [1:0]  last_peak_nid2,
    output reg  [19:0] last_peak_fpos,
    output reg  [26:0] last_peak_metric,
    output wire        last_peak_antenna,
    output reg  [15:0] peak_count,
    output reg  [15:0] ignored_count,
    output reg  [15:0] skip_count,
    output reg  [15:0] drop_samples,
    output reg  [15:0] ring_overruns,
    output reg  [7:0]  search_cycles_max,
    output reg         softbit_done,
    output reg  [31:0] softbit_data,
    output wire [5:0]  events_held
);

    // Domain reset level seen by the cfg side
    // The level is held for two core cycles, like the events, so that a
    // one-cycle core reset still reaches a cfg edge.
    reg reset_tail;

    always @(posedge clk) begin
        reset_tail <= rst;
        core_in_reset <= rst | reset_tail;
    end

    // Events toward the interrupt status
    wire sample_drop = drop_valid & (|drop_count);
    wire [5:0] events = {engine_overrun, sample_drop, lock_lost, engine_skipped, engine_done, peak_valid};
    reg  [5:0] events_last;

    always @(posedge clk) begin
        events_last <= events;
    end

    assign events_held = events | events_last;

    // Last confirmed peak
    always @(posedge clk) begin
        if (rst) begin
            last_peak_nid2 <= 2'd0;
            last_peak_fpos <= 20'd0;
            last_peak_metric <= 27'd0;
        end else if (peak_valid) begin
            last_peak_nid2 <= peak_nid2;
            last_peak_fpos <= peak_fpos;
            last_peak_metric <= peak_metric;
        end
    end

    generate
        if (ALTERNATE) begin : g_peak_antenna
            reg peak_antenna_held;

            always @(posedge clk) begin
                if (rst) begin
                    peak_antenna_held <= 1'b0;
                end else if (peak_valid) begin
                    peak_antenna_held <= peak_antenna;
                end
            end

            assign last_peak_antenna = peak_antenna_held;
        end else begin : g_no_peak_antenna
            assign last_peak_antenna = 1'b0;
        end
    endgenerate

    // Saturating counters
    wire [16:0] drop_base = drop_clear ? 17'd0 : {1'b0, drop_samples};
    wire [16:0] drop_sum = drop_base + {13'd0, drop_valid ? drop_count : 4'd0};
    wire [15:0] overrun_base = drop_clear ? 16'd0 : ring_overruns;
    wire [7:0]  cycles_base = cycles_clear ? 8'd0 : search_cycles_max;

    always @(posedge clk) begin
        if (rst) begin
            peak_count <= 16'd0;
            ignored_count <= 16'd0;
            skip_count <= 16'd0;
            drop_samples <= 16'd0;
            ring_overruns <= 16'd0;
            search_cycles_max <= 8'd0;
        end else begin
            if (peak_valid & ~&peak_count) begin
                peak_count <= peak_count + 16'd1;
            end
            if (engine_ignored & ~&ignored_count) begin
                ignored_count <= ignored_count + 16'd1;
            end
            if (engine_skipped & ~&skip_count) begin
                skip_count <= skip_count + 16'd1;
            end
            drop_samples <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
            ring_overruns <= (engine_overrun & ~&overrun_base) ? overrun_base + 16'd1 : overrun_base;
            search_cycles_max <= (search_cycles_valid & (search_cycles > cycles_base)) ? search_cycles : cycles_base;
        end
    end

    // Soft-bit read return
    always @(posedge clk) begin
        if (rst) begin
            softbit_done <= 1'b0;
            softbit_data <= 32'd0;
        end else if (softbit_req) begin
            softbit_done <= 1'b0;
        end else if (softbit_ack) begin
            softbit_done <= 1'b1;
            softbit_data <= softbit_rdata;
        end
    end

endmodule
