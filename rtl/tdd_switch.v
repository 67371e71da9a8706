// TDD switch: symbol pattern to the eight front-end controls
//
// Each output fires once per symbol boundary, at the first count update
// that reaches or passes the boundary less the output's lead, and then takes
// its truth-table value for the next symbol's pattern code. A pending bit for
// each output remembers that the coming boundary's event has not fired, so
// neither a step of 0 or 2 nor a lead written while locked loses or doubles
// an event. The pipeline is fixed: the pin changes three cycles after the
// count update that reaches the event.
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
    reg [11:0] distance_after;
    reg [7:0]  value_next;
    integer    i;

    always @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
            distance_after <= 12'd0;
            value_next <= 8'd0;
        end else begin
            armed <= event_enable;
            distance_after <= clamp_distance(raw_distance);
            for (i = 0; i < 8; i = i + 1) begin
                value_next[i] <= truth[{i[2:0], next_code}];
            end
        end
    end

    // Stage 2: events
    // A pending bit says that its output's event for the boundary ahead has
    // not fired. It is set when the symbol advances, and kept while the count
    // is short of the event position, so a lead raised past the count fires
    // late instead of never, and a lead lowered after its event does not fire
    // again. Before the switch is armed it follows the count alone, so the
    // first event after the lock command is the first one the count reaches.
    reg [7:0] fired;
    reg [7:0] pending;
    reg [7:0] value_fired;
    reg       active;

    // next_symbol holds the last cycle's symbol plus one, so bit 0 of the two
    // agrees only in the cycle after the symbol has changed.
    wire advance = ~(symbol[0] ^ next_symbol[0]);

    always @(posedge clk) begin
        if (rst) begin
            fired <= 8'd0;
            value_fired <= 8'd0;
            active <= 1'b0;
        end else begin
            active <= armed;
            value_fired <= value_next;
            for (i = 0; i < 8; i = i + 1) begin
                fired[i] <= armed & pending[i] & (distance_after <= leads[12*i +: 12]);
            end
        end
    end

    // The pending bits need no reset of their own. From the first reset edge
    // the switch is disarmed, distance_after is 0 and the symbol stands, so
    // they clear at the second.
    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            pending[i] <= advance | ((leads[12*i +: 12] < distance_after) & (~armed | pending[i]));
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
