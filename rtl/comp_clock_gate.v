// Clock gate wrapper

module comp_clock_gate (
    input  clk,
    input  enable,
    input  rst_sync,
    input  scan_en,
    output gclk
);

    // Keep the clock running in reset so that gated state is cleared too
    wire gate_enable = enable | rst_sync;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
