// TDD switch: symbol pattern to the eight front-end controls
//
// Each output fires once per symbol boundary, when the frame count crosses
// the boundary less the output's lead, and then takes its truth-table value
// for the next symbol's pattern code. We compare the lead against the
// distance to the boundary before and after each count update, so a step of
// 0 or 2 neither loses nor doubles an event. The pipeline is fixed: the pin
// changes three cycles after the count update that crosses the event.
module tdd_switch (
    input  wire         clk,
    input  wire         rst,

    // configuration
    input  wire [559:0] pattern,
    input  wire [31:0]  truth,
    input  wire [95:0]  leads,
    input  wire [7:0]   safe_state,

    // frame tracker
    input  wire         event_enable,
    input  wire [19:0]  prev_count,
    input  wire [19:0]  raw_count,
    input  wire [19:0]  next_boundary,
    input  wire [8:0]   symbol,

    output reg  [7:0]   fe_ctrl
);

    localparam [11:0] DISTANCE_MAX = 12'hFFF;

    // Next symbol and its code
    reg [8:0] next_symbol;

    always @(posedge clk) begin
        if (rst) begin
            next_symbol <= 9'd1;
        end else begin
            next_symbol <= (symbol == 9'd279) ? 9'd0 : symbol + 9'd1;
        end
    end

    wire [1023:0] pattern_padded = {464'd0, pattern};
    wire [1:0] next_code = pattern_padded[{next_symbol, 1'b0} +: 2];

    // Distance to the boundary
    wire [20:0] prev_distance = {1'b0, next_boundary} - {1'b0, prev_count};
    wire [20:0] raw_distance = {1'b0, next_boundary} - {1'b0, raw_count};

    function [11:0] clamp_distance;
        input [20:0] distance;
        begin
            if (distance[20]) begin
                clamp_distance = 12'd0;
            end else if (|distance[19:12]) begin
                clamp_distance = DISTANCE_MAX;
            end else begin
                clamp_distance = distance[11:0];
            end
        end
    endfunction

    // Stage 1: distances and next values
    reg        armed;
    reg [11:0] distance_before;
    reg [11:0] distance_after;
    reg [7:0]  value_next;
    integer    i;

    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            distance_before <= 12'd0;
            distance_after <= 12'd0;
            value_next <= 8'd0;
        end else begin
            armed <= event_enable;
            distance_before <= clamp_distance(prev_distance);
            distance_after <= clamp_distance(raw_distance);
            for (i = 0; i < 8; i = i + 1) begin
                value_next[i] <= truth[{i[2:0], next_code}];
            end
        end
    end

    // Stage 2: crossing of each lead
    reg [7:0] fired;
    reg [7:0] value_fired;
    reg       active;

    always @(posedge clk) begin
        if (rst) begin
            fired <= 8'd0;
            value_fired <= 8'd0;
            active <= 1'b0;
        end else begin
            active <= armed;
            value_fired <= value_next;
            for (i = 0; i < 8; i = i + 1) begin
                fired[i] <= armed & (distance_after <= leads[12*i +: 12]) & (leads[12*i +: 12] < distance_before);
            end
        end
    end

    // Stage 3: output registers
    reg [7:0] running;

    always @(posedge clk) begin
        if (rst) begin
            running <= 8'd0;
            fe_ctrl <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (!active) begin
                    running[i] <= 1'b0;
                    fe_ctrl[i] <= safe_state[i];
                end else if (fired[i]) begin
                    running[i] <= 1'b1;
                    fe_ctrl[i] <= value_fired[i];
                end else if (!running[i]) begin
                    fe_ctrl[i] <= safe_state[i];
                end
            end
        end
    end

endmodule
