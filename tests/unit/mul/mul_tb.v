// Rounding multiplier unit testbench

module mul_tb;

    reg [7:0] x;
    reg [7:0] y;
    wire [15:0] t;
    wire [7:0] product;

    comp_mul multiplier (
        .x       (x),
        .y       (y),
        .t       (t),
        .t_in    (t),
        .product (product)
    );

    integer i;
    integer j;
    integer errors;
    reg [16:0] t_wide;
    reg [16:0] expected;

    initial begin
        errors = 0;

        // Sweep every input pair against the formula
        for (i = 0; i < 256; i = i + 1) begin
            for (j = 0; j < 256; j = j + 1) begin
                x = i;
                y = j;
                #1;
                t_wide = i * j + 128;
                expected = (t_wide + (t_wide >> 8)) >> 8;
                if (product !== expected[7:0] || t !== t_wide[15:0]) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("mul_tb: m(%0d, %0d) = %0d, expected %0d", i, j, product, expected);
                end
            end
            if (i % 64 == 63)
                $display("mul_tb: x up to %0d checked, %0d errors", i, errors);
        end

        if (errors == 0)
            $display("mul_tb: PASS, 65536 products");
        else
            $display("mul_tb: FAIL, %0d of 65536 products wrong", errors);
        $finish;
    end

endmodule
