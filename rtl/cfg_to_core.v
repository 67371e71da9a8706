// Command pulses from cfg_clk to single core_clk pulses
module cfg_to_core #(
    parameter WIDTH = 7
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] pulse_in,
    output wire [WIDTH-1:0] pulse_out
);

    // A cfg pulse spans two core cycles and acts in the first. The flops
    // have no reset, so a pulse that spans the end of a core reset is taken
    // as already seen and never acts after the reset.
    reg [WIDTH-1:0] pulse_seen;

    always @(posedge clk) begin
        pulse_seen <= pulse_in;
    end

    assign pulse_out = pulse_in & ~pulse_seen;

endmodule
