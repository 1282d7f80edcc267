// Clip bank wrapper

module comp_sram_clip (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [31:0] wd_in,
    output [31:0] rd_out
);

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce_in),
        .we_in   (we_in),
        .addr_in (addr_in),
        .wd_in   (wd_in),
        .rd_out  (rd_out)
    );

endmodule
