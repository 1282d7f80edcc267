// Scan register of the timing harness

module mul_scan_register #(
    parameter WIDTH = 8
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // Use the scan flop that replaces every pipeline register
    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bit_flop
            SDFHx1_ASAP7_75t_L flop (
                .CLK (clk),
                .D   (d[i]),
                .SE  (1'b0),
                .SI  (1'b0),
                .QN  (q[i])
            );
        end
    endgenerate

endmodule
