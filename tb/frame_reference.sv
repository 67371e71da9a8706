// Frame counter, NCO and TDD switch reference, checked against fe_ctrl
`timescale 1ns/1fs

module frame_reference (
    input logic       core_clk,
    input longint     core_edge,
    input logic [7:0] fe_ctrl
);

    localparam int FRAME = 768000;
    localparam int SLOT = 38400;
    localparam int SYMBOLS = 280;
    localparam int PIN_DELAY = 3;
    localparam int MAX_LEAD = 2700;
    localparam int MAX_HYPOTHESES = 64;
    localparam int HISTORY = 256;
    localparam longint PHASE_WRAP = 64'h1_0000_0000;

    // a variable bound keeps the simulator from unrolling the output loops
    int outputs = 8;

    // switch settings as firmware wrote them
    logic [1:0] pattern [SYMBOLS];
    int         lead [8];
    logic [3:0] truth [8];
    logic [7:0] safe_state;
    longint     freq;

    // One hypothesis is one possible phase accumulator and count. With a
    // frequency word of 0 there is one; otherwise the snapshots taken at cfg
    // edges leave the carry phase open, and the pins decide between them.
    int         hypotheses;
    bit         alive [MAX_HYPOTHESES];
    longint     phase [MAX_HYPOTHESES];
    int         count [MAX_HYPOTHESES];
    int         history [MAX_HYPOTHESES][HISTORY];
    int         next_symbol [MAX_HYPOTHESES][8];
    logic [7:0] expected [MAX_HYPOTHESES];
    longint     due_edge [MAX_HYPOTHESES][8];
    logic       due_value [MAX_HYPOTHESES][8];
    bit         due_free [MAX_HYPOTHESES][8];
    longint     last_edge;

    // comparison state
    bit         tracking;
    bit         comparing;
    longint     quiet_until;
    logic [7:0] free_outputs;
    int         free_symbol;

    // event log of a replay, to hold the reference against the model's list
    localparam int LOG_LENGTH = 256;
    bit         logging = 0;
    int         log_count;
    int         log_cycle [LOG_LENGTH];
    int         log_output [LOG_LENGTH];
    int         log_symbol [LOG_LENGTH];
    int         log_value [LOG_LENGTH];
    int         log_position [LOG_LENGTH];
    int         log_step [LOG_LENGTH];

    // results, counted on hypothesis 0 of those alive
    int         events [8];
    int         step_counts [3];
    int         skips_at_wrap;
    int         repeats_at_wrap;
    int         wrap_events;
    int         mismatches;
    string      first_mismatch;
    int         latency_max;
    int         latency_min;
    int         latency_samples;
    longint     pending_event_edge [8];
    logic [7:0] previous_pins;
    logic [7:0] previous_pins_seen;

    function automatic int boundary(input int n);
        int slot;
        int symbol;
        slot = n / 14;
        symbol = n % 14;
        return SLOT * slot + ((symbol == 0) ? 0 : 2780 + 2740 * (symbol - 1));
    endfunction

    function automatic int symbol_at(input int position);
        int slot;
        int offset;
        slot = position / SLOT;
        offset = position % SLOT;
        if (offset < 2780) begin
            return 14 * slot;
        end
        return 14 * slot + 1 + (offset - 2780) / 2740;
    endfunction

    function automatic int event_position(input int n, input int output_index);
        return boundary(n) - lead[output_index];
    endfunction

    function automatic int first_event_symbol(input int position, input int output_index);
        return symbol_at(position + lead[output_index]) + 1;
    endfunction

    initial begin
        for (int n = 0; n < SYMBOLS; n++) begin
            pattern[n] = 2'd0;
        end
        for (int i = 0; i < outputs; i++) begin
            lead[i] = 0;
            truth[i] = 4'd0;
            events[i] = 0;
            pending_event_edge[i] = -1;
        end
        safe_state = 8'd0;
        freq = 0;
        hypotheses = 0;
        tracking = 0;
        comparing = 0;
        quiet_until = 0;
        free_outputs = 8'd0;
        free_symbol = -1;
        wrap_events = 0;
        mismatches = 0;
        first_mismatch = "";
        latency_max = 0;
        latency_min = 1 << 30;
        latency_samples = 0;
        for (int s = 0; s < 3; s++) begin
            step_counts[s] = 0;
        end
        skips_at_wrap = 0;
        repeats_at_wrap = 0;
    end

    // settings
    task automatic set_code(input int symbol, input logic [1:0] code);
        pattern[symbol] = code;
    endtask

    function automatic logic pin_value(input int output_index, input int symbol);
        return truth[output_index][pattern[symbol % SYMBOLS]];
    endfunction

    // Start tracking after a lock. Each lock cycle from first_lock to
    // last_lock gives a hypothesis, anchored on the FRAME_POS snapshot taken
    // at accept_edge (the count held in the cycle ending there). The process
    // below does the work at the next falling edge.
    bit     start_request = 0;
    bit     start_keep_pins = 0;
    longint start_accept_edge;
    int     start_snapshot;
    longint start_first_lock;
    longint start_last_lock;

    task automatic start(input longint accept_edge, input int snapshot,
                         input longint first_lock, input longint last_lock);
        start_accept_edge = accept_edge;
        start_snapshot = snapshot;
        start_first_lock = first_lock;
        start_last_lock = last_lock;
        start_keep_pins = 0;
        start_request = 1;
        wait (!start_request);
    endtask

    // New snapshot while locked, after the loop moved the count or firmware
    // loaded a new word into a clear phase accumulator: the pins keep their
    // values, and each possible load cycle gives a hypothesis
    task automatic reanchor(input longint accept_edge, input int snapshot,
                            input longint first_load, input longint last_load);
        start_accept_edge = accept_edge;
        start_snapshot = snapshot;
        start_first_lock = first_load;
        start_last_lock = last_load;
        start_keep_pins = 1;
        start_request = 1;
        wait (!start_request);
    endtask

    task automatic begin_tracking();
        longint k;
        longint total;
        bit     duplicate;
        longint accept_edge;
        int     snapshot;

        logic [7:0] pins;

        accept_edge = start_accept_edge;
        snapshot = start_snapshot;
        pins = (first_alive() >= 0) ? expected[first_alive()] : safe_state;
        hypotheses = 0;
        for (longint lock_edge = start_first_lock; lock_edge <= start_last_lock; lock_edge++) begin
            if (hypotheses == MAX_HYPOTHESES) begin
                break;
            end
            k = accept_edge - 1 - lock_edge;
            if (k < 0) begin
                break;
            end
            total = k * freq;
            phase[hypotheses] = ((total % PHASE_WRAP) + PHASE_WRAP) % PHASE_WRAP;
            duplicate = 0;
            for (int h = 0; h < hypotheses; h++) begin
                if (phase[h] == phase[hypotheses]) begin
                    duplicate = 1;
                end
            end
            if (!duplicate) begin
                count[hypotheses] = snapshot;
                hypotheses++;
            end
        end
        for (int h = 0; h < hypotheses; h++) begin
            alive[h] = 1;
            expected[h] = start_keep_pins ? pins : safe_state;
            for (int e = 0; e < HISTORY; e++) begin
                history[h][e] = -1;
            end
            history[h][int'((accept_edge - 1) % HISTORY)] = snapshot;
            for (int i = 0; i < outputs; i++) begin
                next_symbol[h][i] = first_event_symbol(snapshot, i);
                due_edge[h][i] = -1;
                due_free[h][i] = 0;
            end
        end
        last_edge = accept_edge - 1;
        tracking = 1;
        previous_pins = expected[0];
        for (int i = 0; i < outputs; i++) begin
            pending_event_edge[i] = -1;
        end
    endtask

    // A later FRAME_POS snapshot removes the hypotheses that disagree.
    function automatic int confirm(input longint accept_edge, input int snapshot);
        int survivors;
        survivors = 0;
        for (int h = 0; h < hypotheses; h++) begin
            if (alive[h]) begin
                if (core_edge - (accept_edge - 1) >= HISTORY
                    || history[h][int'((accept_edge - 1) % HISTORY)] != snapshot) begin
                    alive[h] = 0;
                end else begin
                    survivors++;
                end
            end
        end
        return survivors;
    endfunction

    function automatic int survivors();
        int total;
        total = 0;
        for (int h = 0; h < hypotheses; h++) begin
            total += alive[h];
        end
        return total;
    endfunction

    function automatic int first_alive();
        for (int h = 0; h < hypotheses; h++) begin
            if (alive[h]) begin
                return h;
            end
        end
        return -1;
    endfunction

    // count held in the cycle that ends at the given edge, on the first
    // hypothesis alive
    function automatic int count_before(input longint edge_index);
        int h;
        h = first_alive();
        if (h < 0 || core_edge - (edge_index - 1) >= HISTORY || edge_index - 1 > last_edge) begin
            return -1;
        end
        return history[h][int'((edge_index - 1) % HISTORY)];
    endfunction

    function automatic int present_count();
        int h;
        h = first_alive();
        return (h < 0) ? -1 : count[h];
    endfunction

    // Run the rule alone from a count and a clear phase accumulator, with
    // cycle 0 the first step, and log every event
    task automatic replay(input int start_count, input longint word, input int cycles);
        freq = word;
        hypotheses = 1;
        alive[0] = 1;
        phase[0] = 0;
        count[0] = start_count;
        expected[0] = safe_state;
        for (int i = 0; i < outputs; i++) begin
            next_symbol[0][i] = first_event_symbol(start_count, i);
            due_edge[0][i] = -1;
            due_free[0][i] = 0;
        end
        logging = 1;
        log_count = 0;
        for (int c = 0; c < cycles; c++) begin
            evaluate(c + 1, 0);
        end
        logging = 0;
        hypotheses = 0;
        clear_counts();
    endtask

    task automatic stop();
        tracking = 0;
    endtask

    // advance every hypothesis over one core edge
    task automatic evaluate(input longint edge_index, input bit compare);
        longint total;
        int carry;
        int step;
        int raw;
        int previous;
        int position;
        int n;
        int lead_used;
        int first;

        first = first_alive();
        for (int h = 0; h < hypotheses; h++) begin
            if (!alive[h]) begin
                continue;
            end

            // NCO and count
            total = phase[h] + freq;
            carry = 0;
            if (total >= PHASE_WRAP) begin
                carry = 1;
                total -= PHASE_WRAP;
            end else if (total < 0) begin
                carry = -1;
                total += PHASE_WRAP;
            end
            phase[h] = total;
            step = 1 + carry;
            previous = count[h];
            raw = previous + step;

            // crossing rule on the raw count
            for (int i = 0; i < outputs; i++) begin
                n = next_symbol[h][i];
                position = event_position(n, i);
                if (previous < position && position <= raw) begin
                    due_edge[h][i] = edge_index + PIN_DELAY;
                    due_value[h][i] = pin_value(i, n);
                    due_free[h][i] = free_outputs[i] && (free_symbol == n % SYMBOLS);
                    next_symbol[h][i] = (n == SYMBOLS) ? 1 : n + 1;
                    if (logging && h == first && log_count < LOG_LENGTH) begin
                        log_cycle[log_count] = int'(edge_index - 1);
                        log_output[log_count] = i;
                        log_symbol[log_count] = n % SYMBOLS;
                        log_value[log_count] = due_value[h][i];
                        log_position[log_count] = previous;
                        log_step[log_count] = step;
                        log_count++;
                    end
                    if (h == first) begin
                        events[i]++;
                        if (position >= FRAME - 2) begin
                            wrap_events++;
                        end
                        if (due_value[h][i] != previous_pins[i]) begin
                            pending_event_edge[i] = edge_index;
                        end
                        previous_pins[i] = due_value[h][i];
                    end
                end
            end
            if (h == first) begin
                step_counts[step]++;
                if (step == 2 && previous >= FRAME - 2) begin
                    skips_at_wrap++;
                end
                if (step == 0 && (previous == FRAME - 1 || previous == 0)) begin
                    repeats_at_wrap++;
                end
            end
            count[h] = (raw >= FRAME) ? raw - FRAME : raw;
            history[h][int'(edge_index % HISTORY)] = count[h];

            // pins follow their events after the fixed delay
            for (int i = 0; i < outputs; i++) begin
                if (due_edge[h][i] == edge_index) begin
                    if (due_free[h][i]) begin
                        expected[h][i] = fe_ctrl[i];
                    end else begin
                        expected[h][i] = due_value[h][i];
                    end
                    due_edge[h][i] = -1;
                end
            end
        end
        last_edge = edge_index;
    endtask

    // evaluated once per core cycle, half a cycle after the edge
    always @(negedge core_clk) begin
        if (start_request) begin
            begin_tracking();
            start_request = 0;
        end
        if (tracking) begin
            while (last_edge < core_edge) begin
                evaluate(last_edge + 1, 1);
            end
            if (comparing && core_edge >= quiet_until) begin
                compare_pins();
            end
            measure_latency();
        end else if (comparing && core_edge >= quiet_until) begin
            if (fe_ctrl !== safe_state) begin
                note_mismatch(-1, safe_state);
            end
        end
    end

    task automatic compare_pins();
        int living;
        int last;
        living = 0;
        last = -1;
        for (int h = 0; h < hypotheses; h++) begin
            if (alive[h]) begin
                if (fe_ctrl !== expected[h]) begin
                    last = h;
                    alive[h] = 0;
                end else begin
                    living++;
                end
            end
        end
        if (living == 0 && last >= 0) begin
            note_mismatch(last, expected[last]);
        end
    endtask

    task automatic note_mismatch(input int h, input logic [7:0] value);
        mismatches++;
        if (mismatches == 1) begin
            first_mismatch = $sformatf("edge %0d count %0d: fe_ctrl %02h, expected %02h",
                                       core_edge, (h >= 0) ? count[h] : -1, fe_ctrl, value);
            $display("REF %s", first_mismatch);
        end
        comparing = 0;
    endtask

    task automatic measure_latency();
        int latency;
        for (int i = 0; i < outputs; i++) begin
            if (pending_event_edge[i] >= 0 && fe_ctrl[i] !== previous_pins_seen[i]) begin
                latency = int'(core_edge - pending_event_edge[i]);
                if (latency > latency_max) begin
                    latency_max = latency;
                end
                if (latency < latency_min) begin
                    latency_min = latency;
                end
                latency_samples++;
                pending_event_edge[i] = -1;
            end
        end
        previous_pins_seen = fe_ctrl;
    endtask

    task automatic begin_compare(input longint from_edge);
        comparing = 1;
        quiet_until = from_edge;
        previous_pins_seen = fe_ctrl;
    endtask

    task automatic end_compare();
        comparing = 0;
    endtask

    task automatic clear_counts();
        for (int i = 0; i < outputs; i++) begin
            events[i] = 0;
        end
        for (int s = 0; s < 3; s++) begin
            step_counts[s] = 0;
        end
        skips_at_wrap = 0;
        repeats_at_wrap = 0;
        wrap_events = 0;
    endtask

endmodule
