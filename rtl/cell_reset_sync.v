// Reset synchronizer: asynchronous assertion, two-flop release
module cell_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_n_out
);

    (* async_reg = "true" *) reg stage1_q;
    (* async_reg = "true" *) reg stage2_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n_out = stage2_q;

endmodule
