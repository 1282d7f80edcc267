// Rounding multiplier proof

module mul_round_check (
    input [7:0] x,
    input [7:0] y
);

    wire [15:0] t;
    wire [7:0] product;

    comp_mul multiplier (
        .x       (x),
        .y       (y),
        .t       (t),
        .t_in    (t),
        .product (product)
    );

    // Reference formula
    wire [16:0] t_wide = x * y + 17'd128;
    wire [16:0] expected_wide = (t_wide + (t_wide >> 8)) >> 8;
    wire [7:0] expected = expected_wide[7:0];

    always @* begin
        assert (expected_wide[16:8] == 9'd0);
        assert (product == expected);
        assert (t == t_wide[15:0]);
        // The fill path of the lane passes a sum through a product by 255
        if (y == 8'd255)
            assert (product == x);
    end

endmodule
