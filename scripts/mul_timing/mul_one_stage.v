// Multiplier in one stage

module mul_one_stage (
    input        clk,
    input  [7:0] x,
    input  [7:0] y,
    output [7:0] product
);

    wire [7:0] x_q;
    wire [7:0] y_q;
    wire [15:0] t;
    wire [7:0] product_d;

    mul_scan_register #(.WIDTH(8)) x_register (.clk(clk), .d(x), .q(x_q));
    mul_scan_register #(.WIDTH(8)) y_register (.clk(clk), .d(y), .q(y_q));

    comp_mul multiplier (.x(x_q), .y(y_q), .t(t), .t_in(t), .product(product_d));

    mul_scan_register #(.WIDTH(8)) product_register (.clk(clk), .d(product_d), .q(product));

endmodule
