// Rounding multiplier

module comp_mul (
    input  [7:0]  x,
    input  [7:0]  y,
    // The caller registers t into t_in to split the product over two stages
    output [15:0] t,
    input  [15:0] t_in,
    output [7:0]  product
);

    // Partial products
    wire [15:0] row0 = {8'd0, x & {8{y[0]}}};
    wire [15:0] row1 = {7'd0, x & {8{y[1]}}, 1'd0};
    wire [15:0] row2 = {6'd0, x & {8{y[2]}}, 2'd0};
    wire [15:0] row3 = {5'd0, x & {8{y[3]}}, 3'd0};
    wire [15:0] row4 = {4'd0, x & {8{y[4]}}, 4'd0};
    wire [15:0] row5 = {3'd0, x & {8{y[5]}}, 5'd0};
    wire [15:0] row6 = {2'd0, x & {8{y[6]}}, 6'd0};
    wire [15:0] row7 = {1'd0, x & {8{y[7]}}, 7'd0};

    // Carry-save level 1
    wire [15:0] sum1a = row0 ^ row1 ^ row2;
    wire [15:0] carry1a = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
    wire [15:0] sum1b = row3 ^ row4 ^ row5;
    wire [15:0] carry1b = ((row3 & row4) | (row3 & row5) | (row4 & row5)) << 1;

    // Carry-save level 2
    wire [15:0] sum2a = sum1a ^ carry1a ^ sum1b;
    wire [15:0] carry2a = ((sum1a & carry1a) | (sum1a & sum1b) | (carry1a & sum1b)) << 1;
    wire [15:0] sum2b = carry1b ^ row6 ^ row7;
    wire [15:0] carry2b = ((carry1b & row6) | (carry1b & row7) | (row6 & row7)) << 1;

    // Carry-save level 3
    wire [15:0] sum3 = sum2a ^ carry2a ^ sum2b;
    wire [15:0] carry3 = ((sum2a & carry2a) | (sum2a & sum2b) | (carry2a & sum2b)) << 1;

    // Carry-save level 4
    wire [15:0] sum4 = sum3 ^ carry3 ^ carry2b;
    wire [15:0] carry4 = ((sum3 & carry3) | (sum3 & carry2b) | (carry3 & carry2b)) << 1;

    // Add the rows and the rounding constant
    assign t = sum4 + carry4 + 16'd128;

    // Round, since (t + (t >> 8)) >> 8 is high plus the carry out of low + high
    wire [7:0] high = t_in[15:8];
    wire [7:0] low = t_in[7:0];
    wire round_up = low > ~high;
    assign product = high + {7'd0, round_up};

endmodule
