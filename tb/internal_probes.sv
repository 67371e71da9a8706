// Probes that internal_tb binds into the modules of cerise_sync
`timescale 1ns/1fs

// The probes bind to the design's own modules, never to the top, so the
// testbench still builds around a flattened netlist, where none of them
// binds. Requests from the testbench and the outcomes of the assertions
// pass through this package.
package internal_probes;

    int bound = 0;

    // set once the testbench has reset every domain
    bit armed = 0;

    // ring start, deposited after a core reset
    bit          ring_deposit = 0;
    logic [23:0] ring_start = '0;

    // ring write index moved ahead while the engine reads
    bit ring_jump = 0;
    int ring_jump_by = 0;

    // ring requests found overwritten, and those on either side of the wrap
    int ring_overwritten = 0;
    int ring_read_across_wrap = 0;
    int ring_wait_across_wrap = 0;
    int ring_overwritten_across_wrap = 0;

    // engine state, for the testbench's timing
    logic [2:0] engine_state = '0;
    logic [1:0] engine_symbol = '0;

    // collisions to set up, each cleared once made
    bit lock_at_steer = 0;
    bit freq_at_steer = 0;
    bit lock_at_drop = 0;
    bit release_at_peak = 0;
    bit drop_clear_at_update = 0;
    bit overrun_clear_at_update = 0;
    bit cycles_clear_at_update = 0;
    int event_at_clear = -1;

    // assertion whose outcome is broken on purpose (+fault=NAME)
    string fault = "";

    int met [string];
    int failed [string];

    function automatic void outcome(input string name, input bit pass, input string detail);
        met[name]++;
        if (!pass) begin
            failed[name]++;
            $display("ASSERT %s: FAIL, %s", name, detail);
        end
    endfunction

    function automatic bit broken(input string name);
        return fault == name;
    endfunction

endpackage

// ring classification, start deposit and overrun jump
module ring_probe (
    input logic        clk,
    input logic        rst,
    input logic        wr_valid,
    input logic [23:0] wr_index,
    input logic        rd_req,
    input logic [23:0] rd_index,
    input logic        rd_grant,
    input logic        rd_overrun
);
    import internal_probes::*;

    localparam logic [23:0] RING = 24'd2048;
    localparam logic [23:0] NOT_WRITTEN = 24'hFFF801;

    initial bound++;

    // The write index keeps its upper bits minus and plus one in two more
    // registers, and the peak tracker counts search samples on its own, so
    // every deposit sets all four together. A jump moves the search count by
    // half the jump, because search samples still in the array's pipeline
    // lag the write index.
    task automatic set_write_index(input logic [23:0] index, input logic [22:0] search_index);
        ring_ctrl.wr_index = index;
        ring_ctrl.high_minus_one = index[23:11] - 13'd1;
        ring_ctrl.high_plus_one = index[23:11] + 13'd1;
        cerise_sync.u_peak.sample_index = search_index;
    endtask

    // d = n_write - index decides every request
    wire [23:0] distance = wr_index - rd_index;
    wire        in_ring = (distance != 0) && (distance <= RING);
    wire        waiting = (distance == 0) || (distance >= NOT_WRITTEN);

    bit wrap_broken = 0;

    always @(negedge clk) begin
        if (ring_deposit && !rst && !wr_valid) begin
            set_write_index(ring_start, ring_start[23:1]);
            ring_deposit = 0;
        end
        if (ring_jump && rd_req && !wr_valid) begin
            set_write_index(wr_index + 24'(ring_jump_by), cerise_sync.u_peak.sample_index + 23'(ring_jump_by / 2));
            ring_jump = 0;
        end

        // The upper bits minus one lose their top bit, which does to a read
        // across the wrap what losing bit 23 of the read index does.
        if (broken("ring_classes") && !wrap_broken && rd_req && in_ring && wr_index < rd_index) begin
            ring_ctrl.high_minus_one = ring_ctrl.high_minus_one ^ 13'h1000;
            wrap_broken = 1;
        end
    end

    always @(posedge clk) begin
        if (armed && !rst && rd_req) begin
            outcome("ring_classes", rd_overrun == (!in_ring && !waiting) && (!rd_grant || in_ring),
                    $sformatf("write %06h read %06h d %0d: grant %b overrun %b", wr_index, rd_index, distance,
                              rd_grant, rd_overrun));
            ring_overwritten += !in_ring && !waiting;
            ring_read_across_wrap += in_ring && wr_index < rd_index;
            ring_wait_across_wrap += waiting && distance != 0 && wr_index > rd_index;
            ring_overwritten_across_wrap += !in_ring && !waiting && wr_index < rd_index;
        end
    end

endmodule

// engine: abort on an overrun, release meeting a starting peak
module engine_probe (
    input logic        clk,
    input logic        rst,
    input logic [2:0]  state,
    input logic [1:0]  symbol,
    input logic        ring_reading,
    input logic        ring_rd_overrun,
    input logic [3:0]  in_flight,
    input logic        peak_valid,
    input logic [23:0] peak_start,
    input logic        busy,
    input logic        accepted,
    input logic        held,
    input logic        release_cmd,
    input logic        cfg_in_reset,
    input logic        skipped,
    input logic        overrun,
    input logic        done,
    input logic [23:0] res_start
);
    import internal_probes::*;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] WEIGHTS = 3'd1;
    localparam logic [2:0] ABORT = 3'd7;

    initial bound++;

    always @(negedge clk) begin
        engine_state = state;
        engine_symbol = symbol;
    end

    // release on the cycle of a peak that would start the engine
    always @(negedge clk) begin
        if (release_at_peak && peak_valid && !busy && accepted && held && !cfg_in_reset) begin
            cerise_sync.u_regs.command[2] = 1'b1;
            release_at_peak = 0;
        end
    end

    bit          release_met = 0;
    logic [23:0] release_start;
    bit          abort_due = 0;
    bit          abort_ends = 0;

    always @(posedge clk) begin
        release_met <= armed && !rst && release_cmd && peak_valid && !busy && accepted && held && !cfg_in_reset;
        release_start <= peak_start;
        abort_due <= armed && !rst && ring_reading && ring_rd_overrun;
        abort_ends <= armed && !rst && state == ABORT && in_flight == 0;
    end

    always @(negedge clk) begin
        if (release_met) begin
            if (broken("release_meets_peak")) begin
                ssb_engine.state = IDLE;
            end
            outcome("release_meets_peak", state == WEIGHTS && res_start == release_start && !skipped && !held,
                    $sformatf("state %0d, start %06h for a peak at %06h, skipped %b, held %b", state, res_start,
                              release_start, skipped, held));
        end
        if (abort_due) begin
            if (broken("overrun_abort")) begin
                ssb_engine.state = WEIGHTS;
            end
            outcome("overrun_abort", state == ABORT, $sformatf("state %0d after an overwritten request", state));
        end
        if (abort_ends) begin
            outcome("overrun_abort", state == IDLE && overrun && !done,
                    $sformatf("state %0d, overrun %b, done %b", state, overrun, done));
        end
    end

endmodule

// tracking loop: LOCK and NCO_FREQ against a steering update, LOCK against a loss of lock
module tracker_probe (
    input logic        clk,
    input logic        rst,
    input logic        lock_now,
    input logic        freq_wr,
    input logic [31:0] freq_wdata,
    input logic        steer_update,
    input logic        steer_apply,
    input logic        lock_drop,
    input logic        locked,
    input logic        lock_lost,
    input logic        aligning,
    input logic [31:0] freq,
    input logic [8:0]  pending,
    input logic        pending_apply,
    input logic [8:0]  pending_load,
    input logic [8:0]  last_error,
    input logic [3:0]  misses
);
    import internal_probes::*;

    initial bound++;

    // commands placed on the core cycle of the event
    always @(negedge clk) begin
        if (lock_at_steer && steer_update && locked) begin
            cerise_sync.u_regs.command[0] = 1'b1;
            lock_at_steer = 0;
        end
        if (freq_at_steer && steer_update && locked) begin
            cerise_sync.u_regs.command[3] = 1'b1;
            freq_at_steer = 0;
        end
        if (lock_at_drop && lock_drop) begin
            cerise_sync.u_regs.command[0] = 1'b1;
            lock_at_drop = 0;
        end
    end

    bit          lock_steer_met = 0;
    bit          freq_steer_met = 0;
    bit          lock_drop_met = 0;
    logic [31:0] freq_before;
    logic [31:0] word_written;
    logic [8:0]  error_before;
    logic [8:0]  pending_kept;
    logic [8:0]  pending_loaded;

    always @(posedge clk) begin
        lock_steer_met <= armed && !rst && lock_now && steer_update;
        freq_steer_met <= armed && !rst && freq_wr && steer_apply;
        lock_drop_met <= armed && !rst && lock_now && lock_drop;
        freq_before <= freq;
        word_written <= freq_wdata;
        error_before <= last_error;
        pending_kept <= pending_apply ? (pending[8] ? pending + 9'd1 : pending - 9'd1) : pending;
        pending_loaded <= pending_load;
    end

    always @(negedge clk) begin
        if (lock_steer_met) begin
            if (broken("lock_meets_steer")) begin
                frame_tracker.freq = freq_before + 32'd1;
            end
            outcome("lock_meets_steer", locked && aligning && freq == freq_before && pending == 0
                    && last_error == error_before && misses == 0,
                    $sformatf("locked %b aligning %b, word %08h from %08h, pending %0d, error %0d from %0d", locked,
                              aligning, freq, freq_before, pending, last_error, error_before));
        end
        if (freq_steer_met) begin
            if (broken("freq_write_meets_steer")) begin
                frame_tracker.pending = pending_loaded;
            end
            outcome("freq_write_meets_steer", freq == word_written && pending == pending_kept,
                    $sformatf("word %08h, written %08h, pending %0d, %0d without the update", freq, word_written, pending,
                              pending_kept));
        end
        if (lock_drop_met) begin
            if (broken("lock_meets_loss")) begin
                frame_tracker.lock_lost = 1'b1;
            end
            outcome("lock_meets_loss", locked && !lock_lost && misses == 0 && aligning,
                    $sformatf("locked %b, lock_lost %b, misses %0d, aligning %b", locked, lock_lost, misses, aligning));
        end
    end

endmodule

// counters: a clearing write against an update of the same counter
module status_probe (
    input logic        clk,
    input logic        rst,
    input logic        drop_clear,
    input logic        cycles_clear,
    input logic        drop_valid,
    input logic [3:0]  drop_count,
    input logic        engine_overrun,
    input logic        search_cycles_valid,
    input logic [7:0]  search_cycles,
    input logic [15:0] drop_samples,
    input logic [15:0] ring_overruns,
    input logic [7:0]  search_cycles_max
);
    import internal_probes::*;

    initial bound++;

    always @(negedge clk) begin
        if (drop_clear_at_update && drop_valid && drop_count != 0) begin
            cerise_sync.u_regs.command[4] = 1'b1;
            drop_clear_at_update = 0;
        end
        if (overrun_clear_at_update && engine_overrun) begin
            cerise_sync.u_regs.command[4] = 1'b1;
            overrun_clear_at_update = 0;
        end
        if (cycles_clear_at_update && search_cycles_valid) begin
            cerise_sync.u_regs.command[5] = 1'b1;
            cycles_clear_at_update = 0;
        end
    end

    // An interrupt event on the cfg edge that accepts a clear of its bit.
    // The master drives at a falling core edge, so look a nanosecond later.
    always @(negedge clk) begin
        #1;
        if (event_at_clear >= 0 && !cerise_sync.cfg_clk && cerise_sync.u_regs.irq_clear_write
            && cerise_sync.u_regs.irq_clear[event_at_clear]) begin
            core_status.events_last[event_at_clear] = 1'b1;
            event_at_clear = -1;
        end
    end

    bit         drop_met = 0;
    bit         overrun_met = 0;
    bit         cycles_met = 0;
    logic [3:0] drop_taken;
    logic [7:0] cycles_taken;

    always @(posedge clk) begin
        drop_met <= armed && !rst && drop_clear && drop_valid && drop_count != 0;
        overrun_met <= armed && !rst && drop_clear && engine_overrun;
        cycles_met <= armed && !rst && cycles_clear && search_cycles_valid;
        drop_taken <= drop_count;
        cycles_taken <= search_cycles;
    end

    always @(negedge clk) begin
        if (drop_met) begin
            if (broken("drop_clear_meets_update")) begin
                core_status.drop_samples = 16'd0;
            end
            outcome("drop_clear_meets_update", drop_samples == 16'(drop_taken),
                    $sformatf("DROP_COUNT[15:0] %0d after a clear with %0d new drops", drop_samples, drop_taken));
        end
        if (overrun_met) begin
            if (broken("overrun_clear_meets_update")) begin
                core_status.ring_overruns = 16'd0;
            end
            outcome("overrun_clear_meets_update", ring_overruns == 16'd1,
                    $sformatf("DROP_COUNT[31:16] %0d after a clear with a new overrun", ring_overruns));
        end
        if (cycles_met) begin
            if (broken("cycles_clear_meets_update")) begin
                core_status.search_cycles_max = 8'd0;
            end
            outcome("cycles_clear_meets_update", search_cycles_max == cycles_taken,
                    $sformatf("SEARCH_CYCLES %0d after a clear with a sample of %0d cycles", search_cycles_max,
                              cycles_taken));
        end
    end

endmodule

// interrupt status: a clear against a new event of the same bit
module irq_probe (
    input logic       clk,
    input logic       cfg_rst,
    input logic [5:0] irq_clear,
    input logic [5:0] core_events,
    input logic [5:0] irq_status
);
    import internal_probes::*;

    initial bound++;

    logic [5:0] met_bits = '0;

    always @(posedge clk) begin
        met_bits <= (cfg_rst || !armed) ? 6'd0 : (irq_clear & core_events);
    end

    always @(negedge clk) begin
        if (met_bits != 0) begin
            if (broken("irq_clear_meets_event")) begin
                axi_regs.irq_status = irq_status & ~met_bits;
            end
            outcome("irq_clear_meets_event", (irq_status & met_bits) == met_bits,
                    $sformatf("IRQ_STATUS %02h after clearing %02h with a new event", irq_status, met_bits));
        end
    end

endmodule

bind ring_ctrl ring_probe u_ring_probe (.*);
bind ssb_engine engine_probe u_engine_probe (.*);
bind frame_tracker tracker_probe u_tracker_probe (.*);
bind core_status status_probe u_status_probe (.*);
bind axi_regs irq_probe u_irq_probe (.*);
