// Reset synchronizer
module reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // The core and cfg domains take their reset through both stages, so that
    // assertion as well as release is timed across the 2:1 paths. The rx
    // domain asserts at once and releases synchronously.
    generate
        if (SYNC_ASSERT) begin : g_sync
            always @(posedge clk) begin
                stage1 <= rst_n_in;
                stage2 <= stage1;
            end
        end else begin : g_async
            always @(posedge clk or negedge rst_n_in) begin
                if (!rst_n_in) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end
        end
    endgenerate

    // The tester drives each domain's reset straight from its port in scan modes.
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
