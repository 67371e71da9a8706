// Two-antenna sample stream with placed waveforms over low-level noise
`timescale 1ns/1fs

module sample_source #(
    parameter int WAVES = 8,
    parameter int WAVE_LENGTH = 16384,
    parameter int PLACEMENTS = 64,
    parameter int EDGE_HISTORY = 16384
) (
    input  logic        rx_clk,
    input  longint      core_edge,
    output logic        sample_valid,
    output logic [23:0] sample_ant0,
    output logic [23:0] sample_ant1
);

    localparam real PI = 3.14159265358979;

    // waveforms, one 48-bit word {ant0 I, ant0 Q, ant1 I, ant1 Q} a sample
    logic [47:0] wave [WAVES][WAVE_LENGTH];
    int          wave_length [WAVES] = '{default: 0};

    // placements in stream sample index
    int          place_wave [PLACEMENTS];
    longint      place_start [PLACEMENTS];
    int          place_gain [PLACEMENTS];
    int          placements;

    int          noise_amplitude;
    logic [31:0] noise_state;

    bit          running;
    bit          silent;
    int          burst;
    longint      samples;
    int          cycle_in_sample;
    longint      edge_of [EDGE_HISTORY];

    initial begin
        sample_valid = 1'b0;
        sample_ant0 = '0;
        sample_ant1 = '0;
        placements = 0;
        noise_amplitude = 0;
        noise_state = 32'h1234_5678;
        running = 0;
        silent = 0;
        burst = 0;
        samples = 0;
        cycle_in_sample = 0;
    end

    // stream files as the model writes them, comments after //
    task automatic load(input int id, input string path, output int length);
        int    file;
        string line;
        logic [47:0] word;
        int    cut;

        length = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SOURCE cannot open %s", path);
            wave_length[id] = 0;
            return;
        end
        while (!$feof(file) && length < WAVE_LENGTH) begin
            line = "";
            void'($fgets(line, file));
            cut = -1;
            for (int c = 0; c + 1 < line.len(); c++) begin
                if (line[c] == "/" && line[c + 1] == "/") begin
                    cut = c;
                    break;
                end
            end
            if (cut >= 0) begin
                line = line.substr(0, cut - 1);
            end
            if ($sscanf(line, "%h", word) == 1) begin
                wave[id][length] = word;
                length++;
            end
        end
        $fclose(file);
        wave_length[id] = length;
    endtask

    // PSS symbol of one N_ID2 at 7.68 Msps with its 18-sample cyclic prefix,
    // equal on both antennas, rms amplitude per complex sample as given
    task automatic make_pss(input int id, input int nid2, input real amplitude);
        int  x [127];
        int  d [127];
        real re;
        real im;
        real angle;
        real scale;
        int  sample_i;
        int  sample_q;

        x[0] = 0;
        x[1] = 1;
        x[2] = 1;
        x[3] = 0;
        x[4] = 1;
        x[5] = 1;
        x[6] = 1;
        for (int i = 0; i < 120; i++) begin
            x[i + 7] = (x[i + 4] + x[i]) % 2;
        end
        for (int n = 0; n < 127; n++) begin
            d[n] = 1 - 2 * x[(n + 43 * nid2) % 127];
        end

        scale = amplitude / $sqrt(127.0);
        for (int k = 0; k < 256; k++) begin
            re = 0.0;
            im = 0.0;
            for (int n = 0; n < 127; n++) begin
                angle = 2.0 * PI * (n - 64) * k / 256.0;
                re += d[n] * $cos(angle);
                im += d[n] * $sin(angle);
            end
            sample_i = int'(re * scale);
            sample_q = int'(im * scale);
            wave[id][18 + k] = {sample_i[11:0], sample_q[11:0], sample_i[11:0], sample_q[11:0]};
        end
        for (int k = 0; k < 18; k++) begin
            wave[id][k] = wave[id][256 + k];
        end
        wave_length[id] = 274;
    endtask

    // gain has 4 fraction bits, 16 is unity
    task automatic place(input int id, input longint start, input int gain);
        if (placements == PLACEMENTS) begin
            $display("SOURCE too many placements");
            return;
        end
        place_wave[placements] = id;
        place_start[placements] = start;
        place_gain[placements] = gain;
        placements++;
    endtask

    task automatic clear_placements();
        placements = 0;
    endtask

    task automatic set_noise(input int amplitude, input int seed);
        noise_amplitude = amplitude;
        noise_state = 32'h9E37_79B9 ^ seed;
        if (noise_state == 0) begin
            noise_state = 1;
        end
    endtask

    function automatic int noise();
        logic [31:0] state;
        if (noise_amplitude == 0) begin
            return 0;
        end
        state = noise_state;
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        noise_state = state;
        return int'(state % (2 * noise_amplitude + 1)) - noise_amplitude;
    endfunction

    function automatic int field(input logic [47:0] word, input int index);
        logic [11:0] value;
        value = word[47 - 12 * index -: 12];
        return int'($signed(value));
    endfunction

    function automatic logic [11:0] clip(input int value);
        if (value > 2047) begin
            return 12'h7FF;
        end
        if (value < -2048) begin
            return 12'h800;
        end
        return value[11:0];
    endfunction

    // stream sample n: fields I0, Q0, I1, Q1
    function automatic logic [47:0] compose(input longint n);
        int     sum [4];
        longint offset;
        int     id;
        for (int f = 0; f < 4; f++) begin
            sum[f] = noise();
        end
        for (int p = 0; p < placements; p++) begin
            offset = n - place_start[p];
            id = place_wave[p];
            if (offset >= 0 && offset < wave_length[id]) begin
                for (int f = 0; f < 4; f++) begin
                    sum[f] += (field(wave[id][int'(offset)], f) * place_gain[p]) >>> 4;
                end
            end
        end
        return {clip(sum[0]), clip(sum[1]), clip(sum[2]), clip(sum[3])};
    endfunction

    // One valid in four rx_clk cycles, driven half a cycle before capture.
    // A burst sends its samples on consecutive cycles, faster than the port
    // allows, to overflow the FIFO.
    always @(negedge rx_clk) begin
        logic [47:0] word;
        if (running && (cycle_in_sample == 0 || burst > 0) && !silent) begin
            word = compose(samples);
            sample_ant0 = word[47:24];
            sample_ant1 = word[23:0];
            sample_valid = 1'b1;
            edge_of[int'(samples % EDGE_HISTORY)] = core_edge;
            samples++;
            if (burst > 0) begin
                burst--;
            end
        end else begin
            sample_valid = 1'b0;
        end
        if (running) begin
            cycle_in_sample = (cycle_in_sample + 1) % 4;
        end
    end

    // core edge near which stream sample n was captured
    function automatic longint edge_of_sample(input longint n);
        return edge_of[int'(n % EDGE_HISTORY)];
    endfunction

    task automatic wait_samples(input longint n);
        while (samples < n) begin
            @(negedge rx_clk);
        end
    endtask

endmodule
