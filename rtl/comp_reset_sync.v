// Reset synchronizer

module comp_reset_sync (
    input  clk,
    input  rst_n,
    output rst_sync
);

    reg sync_stage1;
    reg sync_stage2;

    // Two plain flops, the only ones in the block without a synchronous reset
    always @(posedge clk) begin
        sync_stage1 <= rst_n;
        sync_stage2 <= sync_stage1;
    end

    assign rst_sync = ~sync_stage2;

endmodule
