// Clock gate pins after reset, bound into reset_x_tb and into every clock gate cell
`timescale 1ns/1ps
package gate_x;
    event sample;
    int cycle = 0;
    int watched = 0;
    int unknown_gates = 0;
    int opened = 0;
endpackage

module gate_x_probe (
    input wire CLK,
    input wire GATE,
    input wire GCLK
);

    string gate_path;
    int last_dot;
    bit reported = 1'b0;
    bit seen_open = 1'b0;

    // The gate's own path, without this probe's name
    initial begin
        gate_path = $sformatf("%m");
        for (last_dot = gate_path.len() - 1; last_dot > 0 && gate_path[last_dot] != "."; last_dot--) ;
        gate_path = gate_path.substr(0, last_dot - 1);
        gate_x::watched++;
    end

    always @(gate_x::sample) begin
        if ($isunknown({GATE, GCLK}) && !reported) begin
            reported = 1'b1;
            gate_x::unknown_gates++;
            $display("unknown gate %s at cycle %0d: CLK %b GATE %b GCLK %b", gate_path, gate_x::cycle, CLK, GATE, GCLK);
        end
        if (GCLK === 1'b1 && !seen_open) begin
            seen_open = 1'b1;
            gate_x::opened++;
        end
    end

endmodule

module gate_x_monitor (
    input wire core_clk,
    input wire core_rst_n
);

    // Sample 1 ns after each rising core edge, in the gates' high phase.
    // GCLK is 0 whenever CLK is low, which would hide an unknown latch.
    localparam real SETTLE = 1.0;
    localparam int MIN_CYCLES = 100;

    int expected = 0;

    initial begin
        void'($value$plusargs("gates=%d", expected));
        @(posedge core_rst_n);
        forever begin
            @(posedge core_clk);
            #(SETTLE);
            gate_x::cycle++;
            -> gate_x::sample;
        end
    end

    final begin
        $display("gates watched: %0d, expected %0d, over %0d core cycles after reset, %0d unknown, %0d seen open",
                 gate_x::watched, expected, gate_x::cycle, gate_x::unknown_gates, gate_x::opened);
        if (expected == 0 || gate_x::watched < expected || gate_x::cycle < MIN_CYCLES || gate_x::unknown_gates != 0) begin
            $error("clock gate pins unknown after reset, or too few gates or cycles watched");
            $display("GATECHECK FAIL");
        end else begin
            $display("GATECHECK PASS");
        end
    end

endmodule

bind reset_x_tb gate_x_monitor u_gate_monitor (.core_clk(core_clk), .core_rst_n(core_rst_n));
bind sky130_fd_sc_hd__sdlclkp_1 gate_x_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_2 gate_x_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__sdlclkp_4 gate_x_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__dlclkp_1 gate_x_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__dlclkp_2 gate_x_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
bind sky130_fd_sc_hd__dlclkp_4 gate_x_probe u_gate_probe (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
