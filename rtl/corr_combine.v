// Antenna combining and threshold test for each search sample.
// One shared multiplier first forms THRESHOLD E(m) and then squares the twelve
// correlation components, one per cycle, which are summed per sequence into M_s.
// Each M_s is tested against THRESHOLD E(m) as it completes. E(m) is kept as a
// running sum of the squared 4-bit entries entering and leaving the window, and
// with ALTERNATE each antenna's E_a is kept and 2 E_a of the searched one is used.
module corr_combine #(
    parameter ALTERNATE = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         corr_valid,
    input  wire [155:0] corr_data,
    input  wire [15:0]  window_in,
    input  wire [15:0]  window_out,
    input  wire         window_antenna,
    input  wire [15:0]  threshold,

    // M_s from bit 27 s, and the candidate flag of each sequence
    output reg          metric_valid,
    output reg  [80:0]  metrics,
    output reg  [2:0]   candidates
);

    // Squares of the four 4-bit components of one entry
    function [8:0] entry_energy;
        input [15:0] entry;
        integer part;
        reg [8:0] value;
        begin
            entry_energy = 9'd0;
            for (part = 0; part < 4; part = part + 1) begin
                value = {{5{entry[part*4+3]}}, entry[part*4 +: 4]};
                entry_energy = entry_energy + value * value;
            end
        end
    endfunction

    // Squares of one antenna's two components
    function [8:0] antenna_energy;
        input [7:0] half;
        begin
            antenna_energy = entry_energy({8'd0, half});
        end
    endfunction

    // Window energy E(m), with ALTERNATE antenna 0's E_0(m)
    wire [8:0] energy_in;
    wire [8:0] energy_out;
    reg [15:0] energy;

    generate
        if (ALTERNATE) begin : g_antenna0_terms
            assign energy_in = antenna_energy(window_in[7:0]);
            assign energy_out = antenna_energy(window_out[7:0]);
        end else begin : g_all_terms
            assign energy_in = entry_energy(window_in);
            assign energy_out = entry_energy(window_out);
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            energy <= 16'd0;
        end else if (corr_valid) begin
            energy <= energy + {7'd0, energy_in} - {7'd0, energy_out};
        end
    end

    // Energy of the threshold test, E(m) or 2 E_a(m) of the searched antenna.
    // E_a is at most 128 x 2 x 64, so 2 E_a still fits 16 bits.
    wire [15:0] test_energy;

    generate
        if (ALTERNATE) begin : g_own_energy
            reg [14:0] energy1;

            always @(posedge clk) begin
                if (rst) begin
                    energy1 <= 15'd0;
                end else if (corr_valid) begin
                    energy1 <= energy1 + {6'd0, antenna_energy(window_in[15:8])} - {6'd0, antenna_energy(window_out[15:8])};
                end
            end

            assign test_energy = window_antenna ? {energy1, 1'b0} : {energy[14:0], 1'b0};
        end else begin : g_whole_energy
            assign test_energy = energy;
        end
    endgenerate

    // Component queue, shifted out one per cycle after THRESHOLD x E
    reg [155:0] components;
    reg [3:0]   feed_count;
    wire        feeding = (feed_count != 4'd0);
    wire        feed_threshold = (feed_count == 4'd13);

    always @(posedge clk) begin
        if (corr_valid) begin
            components <= corr_data;
        end else if (feeding && !feed_threshold) begin
            components <= {13'd0, components[155:13]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            feed_count <= 4'd0;
        end else if (corr_valid) begin
            feed_count <= 4'd13;
        end else if (feeding) begin
            feed_count <= feed_count - 4'd1;
        end
    end

    // Multiplier operands: THRESHOLD and E, then |component| twice
    wire [12:0] head = components[12:0];
    wire [12:0] magnitude = head[12] ? -head : head;

    reg [15:0] operand_a;
    reg [15:0] operand_b;
    reg        operand_valid;
    reg        operand_threshold;
    reg        operand_first;
    reg        operand_last;

    always @(posedge clk) begin
        operand_a         <= feed_threshold ? threshold : {3'd0, magnitude};
        operand_b         <= feed_threshold ? test_energy : {3'd0, magnitude};
        operand_threshold <= feed_threshold;
        operand_first     <= (feed_count == 4'd12) || (feed_count == 4'd8) || (feed_count == 4'd4);
        operand_last      <= (feed_count == 4'd9) || (feed_count == 4'd5) || (feed_count == 4'd1);
    end

    always @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= feeding;
        end
    end

    // Multiplier, four 16 x 4 partial products then their sum
    reg [19:0] partial [0:3];
    reg        partial_valid;
    reg        partial_threshold;
    reg        partial_first;
    reg        partial_last;

    integer nibble;

    always @(posedge clk) begin
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
            partial[nibble] <= operand_a * operand_b[nibble*4 +: 4];
        end
        partial_threshold <= operand_threshold;
        partial_first     <= operand_first;
        partial_last      <= operand_last;
    end

    always @(posedge clk) begin
        if (rst) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= operand_valid;
        end
    end

    reg [31:0] product;
    reg        product_valid;
    reg        product_threshold;
    reg        product_first;
    reg        product_last;

    always @(posedge clk) begin
        product <= {12'd0, partial[0]}
                 + {8'd0, partial[1], 4'd0}
                 + {4'd0, partial[2], 8'd0}
                 + {partial[3], 12'd0};
        product_threshold <= partial_threshold;
        product_first     <= partial_first;
        product_last      <= partial_last;
    end

    always @(posedge clk) begin
        if (rst) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= partial_valid;
        end
    end

    // Sums per sequence and the test 64 M_s > THRESHOLD E
    reg [31:0] threshold_energy;
    reg [26:0] sum;
    reg [1:0]  current_nid2;

    wire [26:0] sum_next = (product_first ? 27'd0 : sum) + product[26:0];
    wire        above_threshold = {sum_next, 6'd0} > {1'b0, threshold_energy};

    always @(posedge clk) begin
        if (product_valid && product_threshold) begin
            threshold_energy <= product;
        end
        if (product_valid && !product_threshold) begin
            sum <= sum_next;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            current_nid2 <= 2'd0;
            metric_valid <= 1'b0;
            metrics      <= 81'd0;
            candidates   <= 3'd0;
        end else begin
            metric_valid <= product_valid && product_last && (current_nid2 == 2'd2);
            if (product_valid && product_last) begin
                current_nid2 <= (current_nid2 == 2'd2) ? 2'd0 : current_nid2 + 2'd1;
                case (current_nid2)
                    2'd0: begin
                        metrics[26:0] <= sum_next;
                        candidates[0] <= above_threshold;
                    end
                    2'd1: begin
                        metrics[53:27] <= sum_next;
                        candidates[1]  <= above_threshold;
                    end
                    default: begin
                        metrics[80:54] <= sum_next;
                        candidates[2]  <= above_threshold;
                    end
                endcase
            end
        end
    end

endmodule
