// Reset synchronizer: two-flop release, assertion asynchronous or at a clock edge
module cell_reset_sync #(
    parameter CLOCKED_ASSERT = 0
) (
    input  wire clk,
    input  wire rst_n,
    output wire rst_n_out
);

    (* async_reg = "true" *) reg stage1_q;
    (* async_reg = "true" *) reg stage2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
        end
    end

    // With CLOCKED_ASSERT the second flop has no clear and passes the assertion on at the next
    // clock edge, so the output changes only at clock edges.
    generate
        if (CLOCKED_ASSERT) begin : g_clocked_assert
            always @(posedge clk) begin
                stage2_q <= stage1_q;
            end
        end else begin : g_async_assert
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage2_q <= 1'b0;
                end else begin
                    stage2_q <= stage1_q;
                end
            end
        end
    endgenerate

    assign rst_n_out = stage2_q;

endmodule
