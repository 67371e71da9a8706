// Dual-clock sample FIFO from rx_clk to core_clk.
// The rx side registers the sample port and writes each sample pair, with the
// count of pairs dropped at a full FIFO before it, into eight words. Pointers
// cross in Gray code. A reset of either side clears the rx side, which then
// waits for the read pointer to return to zero before it takes samples again,
// so both pointers restart together.
module sample_fifo (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,

    input  wire        sample_valid,
    input  wire [23:0] sample_ant0,
    input  wire [23:0] sample_ant1,

    input  wire        read_ready,
    output reg         word_valid,
    output reg  [51:0] word
);

    // rx reset: the rx port or the core reset, released on rx_clk
    wire rx_reset_n;

    reset_sync u_rx_rst_sync (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n & ~rst),
        .test_mode (test_mode),
        .rst_n_out (rx_reset_n)
    );

    // Sample port
    reg        port_valid;
    reg [23:0] port_ant0;
    reg [23:0] port_ant1;

    always @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= sample_valid;
        end
    end

    always @(posedge rx_clk) begin
        port_ant0 <= sample_ant0;
        port_ant1 <= sample_ant1;
    end

    // Write side
    wire [3:0] read_gray_rx;
    reg        armed;
    reg  [3:0] write_bin;
    reg  [3:0] write_gray;
    reg  [3:0] drops;
    reg  [51:0] words [0:7];

    wire [3:0] write_next = write_bin + 4'd1;
    wire       full = (write_gray == {~read_gray_rx[3:2], read_gray_rx[1:0]});

    always @(posedge rx_clk or negedge rx_reset_n) begin
        if (!rx_reset_n) begin
            armed      <= 1'b0;
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
            drops      <= 4'd0;
        end else begin
            if (read_gray_rx == 4'd0) begin
                armed <= 1'b1;
            end
            if (port_valid && armed) begin
                if (full) begin
                    drops <= (drops == 4'hF) ? drops : drops + 4'd1;
                end else begin
                    write_bin  <= write_next;
                    write_gray <= write_next ^ {1'b0, write_next[3:1]};
                    drops      <= 4'd0;
                end
            end
        end
    end

    always @(posedge rx_clk) begin
        if (port_valid && armed && !full) begin
            words[write_bin[2:0]] <= {drops, port_ant1, port_ant0};
        end
    end

    // Pointer and armed-flag crossings. The core side takes the write pointer
    // through one more register than the armed flag, so that it sees an rx reset
    // no later than the pointer jump that the reset causes.
    reg  [3:0] read_gray;
    wire [3:0] write_gray_core;
    wire       armed_core;

    sync_2ff #(
        .WIDTH (4)
    ) u_rd_ptr_sync (
        .clk   (rx_clk),
        .rst_n (1'b1),
        .d     (read_gray),
        .q     (read_gray_rx)
    );

    sync_2ff #(
        .WIDTH (4)
    ) u_wr_ptr_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_armed_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (armed),
        .q     (armed_core)
    );

    // Read side
    reg [3:0] write_gray_seen;
    reg [3:0] read_bin;
    reg       reader_open;

    wire [3:0] read_next = read_bin + 4'd1;
    wire       pop = read_ready && reader_open && armed_core && (write_gray_seen != read_gray);

    always @(posedge clk) begin
        if (rst) begin
            write_gray_seen <= 4'd0;
            read_bin        <= 4'd0;
            read_gray       <= 4'd0;
            reader_open     <= 1'b0;
            word_valid      <= 1'b0;
        end else begin
            write_gray_seen <= write_gray_core;
            word_valid      <= pop;
            if (!armed_core) begin
                read_bin    <= 4'd0;
                read_gray   <= 4'd0;
                reader_open <= 1'b1;
            end else if (pop) begin
                read_bin  <= read_next;
                read_gray <= read_next ^ {1'b0, read_next[3:1]};
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            word <= words[read_bin[2:0]];
        end
    end

endmodule
