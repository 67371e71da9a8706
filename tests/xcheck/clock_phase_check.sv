// Phase of the SRAM macro clocks against core_clk, bound into the SRAM wrappers and macros
`timescale 1ns/1fs

package clock_phase;

    // one entry a watched macro clock, by the path of what the checker is bound into
    int  rises [string];
    int  off_edge [string];
    bit  in_wrapper [string];

    localparam int REPORT_LIMIT = 4;

    function automatic void watch(input string where, input bit wrapper);
        rises[where] = 0;
        off_edge[where] = 0;
        in_wrapper[where] = wrapper;
    endfunction

    function automatic void rose(input string where);
        rises[where]++;
    endfunction

    function automatic void missed(input string where, input realtime at, input logic clk, input realtime clk_rise);
        off_edge[where]++;
        if (off_edge[where] <= REPORT_LIMIT) begin
            $error("clock-phase: %s macro clock rose at %0.3f ns, off the rising edge of core_clk (core_clk %b, last rise at %0.3f ns)",
                   where, at, clk, clk_rise);
        end
    endfunction

    function automatic int wrappers();
        int count = 0;
        foreach (in_wrapper[where]) begin
            count += in_wrapper[where];
        end
        return count;
    endfunction

endpackage

// Every rising edge of macro_clk must come in the time step of a rising edge
// of clk. The two processes below may run in either order within that step,
// so a macro edge waits for the clock edge of its own step before it counts as
// off.
module clock_phase_check #(
    parameter bit WRAPPER = 1'b1
) (
    input wire clk,
    input wire macro_clk
);

    string   where;
    int      last_dot;
    realtime clk_rise = -1.0;
    realtime pending = -1.0;

    // The path of what the checker is bound into. A declaration inside the
    // block below would add a scope of its own to %m in one of the simulators.
    initial begin
        where = $sformatf("%m");
        for (last_dot = where.len() - 1; last_dot > 0 && where[last_dot] != "."; last_dot--) ;
        where = where.substr(0, last_dot - 1);
        clock_phase::watch(where, WRAPPER);
    end

    always @(posedge clk) begin
        if (pending >= 0.0 && pending != $realtime) begin
            clock_phase::missed(where, pending, 1'b1, clk_rise);
        end
        pending = -1.0;
        clk_rise = $realtime;
    end

    always @(posedge macro_clk) begin
        clock_phase::rose(where);
        if (clk !== 1'b1) begin
            clock_phase::missed(where, $realtime, clk, clk_rise);
        end else if (clk_rise != $realtime) begin
            pending = $realtime;
        end
    end

    final begin
        if (pending >= 0.0) begin
            clock_phase::missed(where, pending, 1'b1, clk_rise);
        end
    end

endmodule

bind sram_256x32 clock_phase_check u_clock_phase (.clk(clk), .macro_clk(macro_clk));
bind sram_512x32 clock_phase_check u_clock_phase (.clk(clk), .macro_clk(macro_clk));

// A flattened netlist keeps the macros but not the wrappers, so the macros
// carry a second checker on the block's own core_clk, found by module name.
bind sky130_sram_1kbyte_1rw1r_32x256_8 clock_phase_check #(.WRAPPER(1'b0)) u_clock_phase (
    .clk(cerise_sync.core_clk), .macro_clk(clk0));
bind sky130_sram_2kbyte_1rw1r_32x512_8 clock_phase_check #(.WRAPPER(1'b0)) u_clock_phase (
    .clk(cerise_sync.core_clk), .macro_clk(clk0));
