// Searched antenna of the alternating correlator array.
// While the frame tracker searches, a dwell count of the samples entering the
// delay line toggles the antenna every 622,592 samples. While locked, the
// antenna toggles as the half-frame index advances into a due half frame. The
// first LANES - 1 samples after a toggle are marked blanked, because their
// correlations collect terms of both antennas in the lanes' chain.
module antenna_select #(
    parameter LANES = 21
) (
    input  wire clk,
    input  wire rst,
    input  wire shift,
    input  wire locked,
    input  wire lock_start,
    input  wire due_half_start,

    output reg  antenna,
    output reg  sample_antenna,
    output reg  sample_blanked
);

    localparam [19:0] DWELL_LAST = 20'd622591;
    localparam [5:0]  BLANK_SAMPLES = LANES[5:0] - 6'd1;

    // Dwell while searching
    reg [19:0] dwell;

    wire dwell_end = shift & (dwell == DWELL_LAST);
    wire toggle = due_half_start | (dwell_end & ~lock_start);

    // LOCK wins over a dwell that ends in the same cycle.
    always @(posedge clk) begin
        if (rst | locked | lock_start) begin
            dwell <= 20'd0;
        end else if (shift) begin
            dwell <= dwell_end ? 20'd0 : dwell + 20'd1;
        end
    end

    // Antenna searched now
    always @(posedge clk) begin
        if (rst) begin
            antenna <= 1'b0;
        end else if (toggle) begin
            antenna <= ~antenna;
        end
    end

    // Blanking after a toggle
    reg [5:0] blank_count;

    always @(posedge clk) begin
        if (rst) begin
            blank_count <= 6'd0;
        end else if (toggle) begin
            blank_count <= BLANK_SAMPLES;
        end else if (shift && (blank_count != 6'd0)) begin
            blank_count <= blank_count - 6'd1;
        end
    end

    // A sample entering in the toggle cycle still belongs to the old antenna.
    always @(posedge clk) begin
        if (shift) begin
            sample_antenna <= antenna;
            sample_blanked <= (blank_count != 6'd0);
        end
    end

endmodule
