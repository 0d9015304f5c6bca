// Reset synchroniser

module mme_reset_sync #(
    parameter bit CLOCKED_ASSERT = 1'b0
) (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic sync_stage1;
    logic sync_stage2;

    generate
        if (CLOCKED_ASSERT) begin : g_clocked
            // Assert and release at clock edges, so that every register that this
            // reset clears changes only after an edge, like any other timed signal
            always_ff @(posedge clk) begin
                sync_stage1 <= rst_in_n;
                sync_stage2 <= sync_stage1;
            end
        end else begin : g_async
            // Assert at once, release after two edges
            always_ff @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    sync_stage1 <= 1'b0;
                    sync_stage2 <= 1'b0;
                end else begin
                    sync_stage1 <= 1'b1;
                    sync_stage2 <= sync_stage1;
                end
            end
        end
    endgenerate

    // Hand the pin straight to the flops in test mode so that scan controls every reset
    assign rst_out_n = test_mode ? rst_in_n : sync_stage2;

endmodule
