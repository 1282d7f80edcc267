// Blend lane

module comp_lane #(
    parameter TOP_WAIT = 2
) (
    input         clk,
    input  [2:0]  in_op,
    input  [31:0] in_word,
    input  [7:0]  in_clip,
    input  [31:0] in_src,
    input  [7:0]  in_cov,
    input  [3:0]  in_mix,
    input  [3:0]  in_compose,
    input  [7:0]  in_opacity,
    output [31:0] out_color_e8,
    output [7:0]  out_cov_e8,
    output [31:0] out_color_e7,
    output [7:0]  out_cov_e7
);

    // Operations
    localparam OP_FILL = 3'd1;
    localparam OP_POP_PARENT = 3'd4;

    // Mix modes, 9 to 15 act as normal
    localparam MIX_MULTIPLY = 4'd1;
    localparam MIX_SCREEN = 4'd2;
    localparam MIX_OVERLAY = 4'd3;
    localparam MIX_DARKEN = 4'd4;
    localparam MIX_LIGHTEN = 4'd5;
    localparam MIX_HARD_LIGHT = 4'd6;
    localparam MIX_DIFFERENCE = 4'd7;
    localparam MIX_EXCLUSION = 4'd8;

    // Compose operators, 13 to 15 act as source-over
    localparam COMPOSE_CLEAR = 4'd0;
    localparam COMPOSE_COPY = 4'd1;
    localparam COMPOSE_DESTINATION = 4'd2;
    localparam COMPOSE_DESTINATION_OVER = 4'd4;
    localparam COMPOSE_SOURCE_IN = 4'd5;
    localparam COMPOSE_DESTINATION_IN = 4'd6;
    localparam COMPOSE_SOURCE_OUT = 4'd7;
    localparam COMPOSE_DESTINATION_OUT = 4'd8;
    localparam COMPOSE_SOURCE_ATOP = 4'd9;
    localparam COMPOSE_DESTINATION_ATOP = 4'd10;
    localparam COMPOSE_XOR = 4'd11;
    localparam COMPOSE_PLUS = 4'd12;

    // Saturate when a + b carries, that is when a > 255 - b
    function automatic [7:0] add_sat;
        input [7:0] a;
        input [7:0] b;
        begin
            add_sat = (a > ~b) ? 8'd255 : a + b;
        end
    endfunction

    function automatic [7:0] sub_sat;
        input [7:0] a;
        input [7:0] b;
        begin
            sub_sat = (a > b) ? a - b : 8'd0;
        end
    endfunction

    function automatic [7:0] double_sat;
        input [7:0] a;
        begin
            double_sat = a[7] ? 8'd255 : {a[6:0], 1'b0};
        end
    endfunction

    // Separable mix of one color channel, without the m(255 - ab, cs) term
    function automatic [7:0] blend;
        input [3:0] mix;
        input [7:0] p;
        input [7:0] q;
        input [7:0] x;
        input [7:0] a;
        input [7:0] d;
        input       lower;
        begin
            case (mix)
                MIX_MULTIPLY: blend = x;
                MIX_SCREEN: blend = add_sat(sub_sat(p, x), q);
                MIX_OVERLAY: blend = lower ? double_sat(x) : sub_sat(a, double_sat(d));
                MIX_DARKEN: blend = (p < q) ? p : q;
                MIX_LIGHTEN: blend = (p < q) ? q : p;
                MIX_HARD_LIGHT: blend = lower ? double_sat(x) : sub_sat(a, double_sat(d));
                MIX_DIFFERENCE: blend = (p < q) ? q - p : p - q;
                MIX_EXCLUSION: blend = add_sat(sub_sat(p, x), sub_sat(q, x));
                default: blend = p;
            endcase
        end
    endfunction

    // Porter-Duff factor of the source
    function automatic [7:0] factor_source;
        input [3:0] compose;
        input [7:0] ab;
        begin
            case (compose)
                COMPOSE_CLEAR: factor_source = 8'd0;
                COMPOSE_COPY: factor_source = 8'd255;
                COMPOSE_DESTINATION: factor_source = 8'd0;
                COMPOSE_DESTINATION_OVER: factor_source = ~ab;
                COMPOSE_SOURCE_IN: factor_source = ab;
                COMPOSE_DESTINATION_IN: factor_source = 8'd0;
                COMPOSE_SOURCE_OUT: factor_source = ~ab;
                COMPOSE_DESTINATION_OUT: factor_source = 8'd0;
                COMPOSE_SOURCE_ATOP: factor_source = ab;
                COMPOSE_DESTINATION_ATOP: factor_source = ~ab;
                COMPOSE_XOR: factor_source = ~ab;
                COMPOSE_PLUS: factor_source = 8'd255;
                default: factor_source = 8'd255;
            endcase
        end
    endfunction

    // Porter-Duff factor of the destination
    function automatic [7:0] factor_dest;
        input [3:0] compose;
        input [7:0] as;
        begin
            case (compose)
                COMPOSE_CLEAR: factor_dest = 8'd0;
                COMPOSE_COPY: factor_dest = 8'd0;
                COMPOSE_DESTINATION: factor_dest = 8'd255;
                COMPOSE_DESTINATION_OVER: factor_dest = 8'd255;
                COMPOSE_SOURCE_IN: factor_dest = 8'd0;
                COMPOSE_DESTINATION_IN: factor_dest = as;
                COMPOSE_SOURCE_OUT: factor_dest = 8'd0;
                COMPOSE_DESTINATION_OUT: factor_dest = ~as;
                COMPOSE_SOURCE_ATOP: factor_dest = ~as;
                COMPOSE_DESTINATION_ATOP: factor_dest = as;
                COMPOSE_XOR: factor_dest = ~as;
                COMPOSE_PLUS: factor_dest = 8'd255;
                default: factor_dest = ~as;
            endcase
        end
    endfunction

    // Lower branch of overlay (2cb <= ab) or hard-light (2cs <= as)
    function automatic lower_branch;
        input [3:0] mix;
        input [7:0] cs;
        input [7:0] as;
        input [7:0] cb;
        input [7:0] ab;
        begin
            if (mix == MIX_HARD_LIGHT)
                lower_branch = {cs, 1'b0} <= {1'b0, as};
            else
                lower_branch = {cb, 1'b0} <= {1'b0, ab};
        end
    endfunction

    // E1 input registers
    reg [2:0] e1_op;
    reg [7:0] e1_word_c0;
    reg [7:0] e1_word_c1;
    reg [7:0] e1_word_c2;
    reg [7:0] e1_word_c3;
    reg [7:0] e1_clip;
    reg [7:0] e1_src_c0;
    reg [7:0] e1_src_c1;
    reg [7:0] e1_src_c2;
    reg [7:0] e1_src_c3;
    reg [7:0] e1_cov;
    reg [3:0] e1_mix;
    reg [3:0] e1_compose;
    reg [7:0] e1_opacity;

    always @(posedge clk) begin
        e1_op <= in_op;
        e1_word_c0 <= in_word[7:0];
        e1_word_c1 <= in_word[15:8];
        e1_word_c2 <= in_word[23:16];
        e1_word_c3 <= in_word[31:24];
        e1_clip <= in_clip;
        e1_src_c0 <= in_src[7:0];
        e1_src_c1 <= in_src[15:8];
        e1_src_c2 <= in_src[23:16];
        e1_src_c3 <= in_src[31:24];
        e1_cov <= in_cov;
        e1_mix <= in_mix;
        e1_compose <= in_compose;
        e1_opacity <= in_opacity;
    end

    // Top word scaled by the opacity while it waits for its parent
    wire [15:0] scale_t_c0;
    wire [15:0] scale_t_c1;
    wire [15:0] scale_t_c2;
    wire [15:0] scale_t_c3;
    wire [7:0] scaled_c0;
    wire [7:0] scaled_c1;
    wire [7:0] scaled_c2;
    wire [7:0] scaled_c3;
    reg [15:0] e2_scale_t_c0;
    reg [15:0] e2_scale_t_c1;
    reg [15:0] e2_scale_t_c2;
    reg [15:0] e2_scale_t_c3;
    reg [7:0] e3_scaled_c0;
    reg [7:0] e3_scaled_c1;
    reg [7:0] e3_scaled_c2;
    reg [7:0] e3_scaled_c3;
    reg [7:0] e4_scaled_c0;
    reg [7:0] e4_scaled_c1;
    reg [7:0] e4_scaled_c2;
    reg [7:0] e4_scaled_c3;
    reg [7:0] e5_scaled_c0;
    reg [7:0] e5_scaled_c1;
    reg [7:0] e5_scaled_c2;
    reg [7:0] e5_scaled_c3;

    comp_mul scale_mul_c0 (.x(e1_word_c0), .y(e1_opacity), .t(scale_t_c0), .t_in(e2_scale_t_c0), .product(scaled_c0));
    comp_mul scale_mul_c1 (.x(e1_word_c1), .y(e1_opacity), .t(scale_t_c1), .t_in(e2_scale_t_c1), .product(scaled_c1));
    comp_mul scale_mul_c2 (.x(e1_word_c2), .y(e1_opacity), .t(scale_t_c2), .t_in(e2_scale_t_c2), .product(scaled_c2));
    comp_mul scale_mul_c3 (.x(e1_word_c3), .y(e1_opacity), .t(scale_t_c3), .t_in(e2_scale_t_c3), .product(scaled_c3));

    always @(posedge clk) begin
        e2_scale_t_c0 <= scale_t_c0;
        e2_scale_t_c1 <= scale_t_c1;
        e2_scale_t_c2 <= scale_t_c2;
        e2_scale_t_c3 <= scale_t_c3;
        e3_scaled_c0 <= scaled_c0;
        e3_scaled_c1 <= scaled_c1;
        e3_scaled_c2 <= scaled_c2;
        e3_scaled_c3 <= scaled_c3;
    end

    // Hold the scaled top two more cycles when a pair takes eight cycles
    always @(posedge clk) begin
        e4_scaled_c0 <= e3_scaled_c0;
        e4_scaled_c1 <= e3_scaled_c1;
        e4_scaled_c2 <= e3_scaled_c2;
        e4_scaled_c3 <= e3_scaled_c3;
        e5_scaled_c0 <= e4_scaled_c0;
        e5_scaled_c1 <= e4_scaled_c1;
        e5_scaled_c2 <= e4_scaled_c2;
        e5_scaled_c3 <= e4_scaled_c3;
    end

    // Source (scaled top) and backdrop (parent) of a pop
    wire [7:0] cs_c0 = (TOP_WAIT == 4) ? e5_scaled_c0 : e3_scaled_c0;
    wire [7:0] cs_c1 = (TOP_WAIT == 4) ? e5_scaled_c1 : e3_scaled_c1;
    wire [7:0] cs_c2 = (TOP_WAIT == 4) ? e5_scaled_c2 : e3_scaled_c2;
    wire [7:0] as = (TOP_WAIT == 4) ? e5_scaled_c3 : e3_scaled_c3;
    wire [7:0] ab = e1_word_c3;
    wire pop = e1_op == OP_POP_PARENT;

    // E2: first halves of the products
    wire [15:0] p_t_c0;
    wire [15:0] p_t_c1;
    wire [15:0] p_t_c2;
    wire [15:0] q_t_c0;
    wire [15:0] q_t_c1;
    wire [15:0] q_t_c2;
    wire [15:0] x_t_c0;
    wire [15:0] x_t_c1;
    wire [15:0] x_t_c2;
    wire [15:0] m_t_c0;
    wire [15:0] m_t_c1;
    wire [15:0] m_t_c2;
    wire [15:0] ce_t;
    wire [7:0] p_c0;
    wire [7:0] p_c1;
    wire [7:0] p_c2;
    wire [7:0] q_c0;
    wire [7:0] q_c1;
    wire [7:0] q_c2;
    wire [7:0] x_c0;
    wire [7:0] x_c1;
    wire [7:0] x_c2;
    wire [7:0] m_c0;
    wire [7:0] m_c1;
    wire [7:0] m_c2;
    wire [7:0] ce;
    reg [15:0] e2_p_t_c0;
    reg [15:0] e2_p_t_c1;
    reg [15:0] e2_p_t_c2;
    reg [15:0] e2_q_t_c0;
    reg [15:0] e2_q_t_c1;
    reg [15:0] e2_q_t_c2;
    reg [15:0] e2_x_t_c0;
    reg [15:0] e2_x_t_c1;
    reg [15:0] e2_x_t_c2;
    reg [15:0] e2_m_t_c0;
    reg [15:0] e2_m_t_c1;
    reg [15:0] e2_m_t_c2;
    reg [15:0] e2_ce_t;

    comp_mul p_mul_c0 (.x(cs_c0), .y(ab), .t(p_t_c0), .t_in(e2_p_t_c0), .product(p_c0));
    comp_mul p_mul_c1 (.x(cs_c1), .y(ab), .t(p_t_c1), .t_in(e2_p_t_c1), .product(p_c1));
    comp_mul p_mul_c2 (.x(cs_c2), .y(ab), .t(p_t_c2), .t_in(e2_p_t_c2), .product(p_c2));
    comp_mul q_mul_c0 (.x(e1_word_c0), .y(as), .t(q_t_c0), .t_in(e2_q_t_c0), .product(q_c0));
    comp_mul q_mul_c1 (.x(e1_word_c1), .y(as), .t(q_t_c1), .t_in(e2_q_t_c1), .product(q_c1));
    comp_mul q_mul_c2 (.x(e1_word_c2), .y(as), .t(q_t_c2), .t_in(e2_q_t_c2), .product(q_c2));
    comp_mul x_mul_c0 (.x(cs_c0), .y(e1_word_c0), .t(x_t_c0), .t_in(e2_x_t_c0), .product(x_c0));
    comp_mul x_mul_c1 (.x(cs_c1), .y(e1_word_c1), .t(x_t_c1), .t_in(e2_x_t_c1), .product(x_c1));
    comp_mul x_mul_c2 (.x(cs_c2), .y(e1_word_c2), .t(x_t_c2), .t_in(e2_x_t_c2), .product(x_c2));
    comp_mul m_mul_c0 (.x(~ab), .y(cs_c0), .t(m_t_c0), .t_in(e2_m_t_c0), .product(m_c0));
    comp_mul m_mul_c1 (.x(~ab), .y(cs_c1), .t(m_t_c1), .t_in(e2_m_t_c1), .product(m_c1));
    comp_mul m_mul_c2 (.x(~ab), .y(cs_c2), .t(m_t_c2), .t_in(e2_m_t_c2), .product(m_c2));

    // Share one multiplier between ce = m(cov, clip) and the pop's A = m(as, ab)
    comp_mul ce_mul (.x(pop ? as : e1_cov), .y(pop ? ab : e1_clip), .t(ce_t), .t_in(e2_ce_t), .product(ce));

    always @(posedge clk) begin
        e2_p_t_c0 <= p_t_c0;
        e2_p_t_c1 <= p_t_c1;
        e2_p_t_c2 <= p_t_c2;
        e2_q_t_c0 <= q_t_c0;
        e2_q_t_c1 <= q_t_c1;
        e2_q_t_c2 <= q_t_c2;
        e2_x_t_c0 <= x_t_c0;
        e2_x_t_c1 <= x_t_c1;
        e2_x_t_c2 <= x_t_c2;
        e2_m_t_c0 <= m_t_c0;
        e2_m_t_c1 <= m_t_c1;
        e2_m_t_c2 <= m_t_c2;
        e2_ce_t <= ce_t;
    end

    // E2: overlay and hard-light operands, compose factors, carried words
    reg [15:0] e2_diff_c0;
    reg [15:0] e2_diff_c1;
    reg [15:0] e2_diff_c2;
    reg e2_lower_c0;
    reg e2_lower_c1;
    reg e2_lower_c2;
    reg [7:0] e2_fa;
    reg [7:0] e2_fb;
    reg [7:0] e2_source_c3;
    reg [7:0] e2_word_c0;
    reg [7:0] e2_word_c1;
    reg [7:0] e2_word_c2;
    reg [7:0] e2_word_c3;
    reg [7:0] e2_src_c0;
    reg [7:0] e2_src_c1;
    reg [7:0] e2_src_c2;
    reg [7:0] e2_src_c3;
    reg [3:0] e2_mix;
    reg e2_fill;

    always @(posedge clk) begin
        e2_diff_c0 <= {sub_sat(as, cs_c0), sub_sat(ab, e1_word_c0)};
        e2_diff_c1 <= {sub_sat(as, cs_c1), sub_sat(ab, e1_word_c1)};
        e2_diff_c2 <= {sub_sat(as, cs_c2), sub_sat(ab, e1_word_c2)};
        e2_lower_c0 <= lower_branch(e1_mix, cs_c0, as, e1_word_c0, ab);
        e2_lower_c1 <= lower_branch(e1_mix, cs_c1, as, e1_word_c1, ab);
        e2_lower_c2 <= lower_branch(e1_mix, cs_c2, as, e1_word_c2, ab);
        e2_fa <= factor_source(e1_compose, ab);
        e2_fb <= factor_dest(e1_compose, as);
        e2_source_c3 <= as;
        e2_word_c0 <= e1_word_c0;
        e2_word_c1 <= e1_word_c1;
        e2_word_c2 <= e1_word_c2;
        e2_word_c3 <= e1_word_c3;
        e2_src_c0 <= e1_src_c0;
        e2_src_c1 <= e1_src_c1;
        e2_src_c2 <= e1_src_c2;
        e2_src_c3 <= e1_src_c3;
        e2_mix <= e1_mix;
        e2_fill <= e1_op == OP_FILL;
    end

    // E3: products for the mix, first half of D = m(ab - cb, as - cs)
    wire [15:0] d_t_c0;
    wire [15:0] d_t_c1;
    wire [15:0] d_t_c2;
    wire [7:0] d_c0;
    wire [7:0] d_c1;
    wire [7:0] d_c2;
    reg [7:0] e3_p_c0;
    reg [7:0] e3_p_c1;
    reg [7:0] e3_p_c2;
    reg [7:0] e3_q_c0;
    reg [7:0] e3_q_c1;
    reg [7:0] e3_q_c2;
    reg [7:0] e3_x_c0;
    reg [7:0] e3_x_c1;
    reg [7:0] e3_x_c2;
    reg [7:0] e3_m_c0;
    reg [7:0] e3_m_c1;
    reg [7:0] e3_m_c2;
    reg [7:0] e3_ce;
    reg [15:0] e3_d_t_c0;
    reg [15:0] e3_d_t_c1;
    reg [15:0] e3_d_t_c2;
    reg e3_lower_c0;
    reg e3_lower_c1;
    reg e3_lower_c2;
    reg [7:0] e3_fa;
    reg [7:0] e3_fb;
    reg [7:0] e3_source_c3;
    reg [7:0] e3_word_c0;
    reg [7:0] e3_word_c1;
    reg [7:0] e3_word_c2;
    reg [7:0] e3_word_c3;
    reg [7:0] e3_src_c0;
    reg [7:0] e3_src_c1;
    reg [7:0] e3_src_c2;
    reg [7:0] e3_src_c3;
    reg [3:0] e3_mix;
    reg e3_fill;

    comp_mul d_mul_c0 (.x(e2_diff_c0[7:0]), .y(e2_diff_c0[15:8]), .t(d_t_c0), .t_in(e3_d_t_c0), .product(d_c0));
    comp_mul d_mul_c1 (.x(e2_diff_c1[7:0]), .y(e2_diff_c1[15:8]), .t(d_t_c1), .t_in(e3_d_t_c1), .product(d_c1));
    comp_mul d_mul_c2 (.x(e2_diff_c2[7:0]), .y(e2_diff_c2[15:8]), .t(d_t_c2), .t_in(e3_d_t_c2), .product(d_c2));

    always @(posedge clk) begin
        e3_p_c0 <= p_c0;
        e3_p_c1 <= p_c1;
        e3_p_c2 <= p_c2;
        e3_q_c0 <= q_c0;
        e3_q_c1 <= q_c1;
        e3_q_c2 <= q_c2;
        e3_x_c0 <= x_c0;
        e3_x_c1 <= x_c1;
        e3_x_c2 <= x_c2;
        e3_m_c0 <= m_c0;
        e3_m_c1 <= m_c1;
        e3_m_c2 <= m_c2;
        e3_ce <= ce;
        e3_d_t_c0 <= d_t_c0;
        e3_d_t_c1 <= d_t_c1;
        e3_d_t_c2 <= d_t_c2;
        e3_lower_c0 <= e2_lower_c0;
        e3_lower_c1 <= e2_lower_c1;
        e3_lower_c2 <= e2_lower_c2;
        e3_fa <= e2_fa;
        e3_fb <= e2_fb;
        e3_source_c3 <= e2_source_c3;
        e3_word_c0 <= e2_word_c0;
        e3_word_c1 <= e2_word_c1;
        e3_word_c2 <= e2_word_c2;
        e3_word_c3 <= e2_word_c3;
        e3_src_c0 <= e2_src_c0;
        e3_src_c1 <= e2_src_c1;
        e3_src_c2 <= e2_src_c2;
        e3_src_c3 <= e2_src_c3;
        e3_mix <= e2_mix;
        e3_fill <= e2_fill;
    end

    // E4: mix result, first half of the fill's s = m(src, ce)
    wire [15:0] s_t_c0;
    wire [15:0] s_t_c1;
    wire [15:0] s_t_c2;
    wire [15:0] s_t_c3;
    wire [7:0] s_c0;
    wire [7:0] s_c1;
    wire [7:0] s_c2;
    wire [7:0] s_c3;
    reg [7:0] e4_blend_c0;
    reg [7:0] e4_blend_c1;
    reg [7:0] e4_blend_c2;
    reg [7:0] e4_m_c0;
    reg [7:0] e4_m_c1;
    reg [7:0] e4_m_c2;
    reg [15:0] e4_s_t_c0;
    reg [15:0] e4_s_t_c1;
    reg [15:0] e4_s_t_c2;
    reg [15:0] e4_s_t_c3;
    reg [7:0] e4_cov;
    reg [7:0] e4_fa;
    reg [7:0] e4_fb;
    reg [7:0] e4_source_c3;
    reg [7:0] e4_word_c0;
    reg [7:0] e4_word_c1;
    reg [7:0] e4_word_c2;
    reg [7:0] e4_word_c3;
    reg e4_fill;

    comp_mul s_mul_c0 (.x(e3_src_c0), .y(e3_ce), .t(s_t_c0), .t_in(e4_s_t_c0), .product(s_c0));
    comp_mul s_mul_c1 (.x(e3_src_c1), .y(e3_ce), .t(s_t_c1), .t_in(e4_s_t_c1), .product(s_c1));
    comp_mul s_mul_c2 (.x(e3_src_c2), .y(e3_ce), .t(s_t_c2), .t_in(e4_s_t_c2), .product(s_c2));
    comp_mul s_mul_c3 (.x(e3_src_c3), .y(e3_ce), .t(s_t_c3), .t_in(e4_s_t_c3), .product(s_c3));

    // For a pop, e3_ce holds A = m(as, ab)
    always @(posedge clk) begin
        e4_blend_c0 <= blend(e3_mix, e3_p_c0, e3_q_c0, e3_x_c0, e3_ce, d_c0, e3_lower_c0);
        e4_blend_c1 <= blend(e3_mix, e3_p_c1, e3_q_c1, e3_x_c1, e3_ce, d_c1, e3_lower_c1);
        e4_blend_c2 <= blend(e3_mix, e3_p_c2, e3_q_c2, e3_x_c2, e3_ce, d_c2, e3_lower_c2);
        e4_m_c0 <= e3_m_c0;
        e4_m_c1 <= e3_m_c1;
        e4_m_c2 <= e3_m_c2;
        e4_s_t_c0 <= s_t_c0;
        e4_s_t_c1 <= s_t_c1;
        e4_s_t_c2 <= s_t_c2;
        e4_s_t_c3 <= s_t_c3;
        e4_cov <= e3_ce;
        e4_fa <= e3_fa;
        e4_fb <= e3_fb;
        e4_source_c3 <= e3_source_c3;
        e4_word_c0 <= e3_word_c0;
        e4_word_c1 <= e3_word_c1;
        e4_word_c2 <= e3_word_c2;
        e4_word_c3 <= e3_word_c3;
        e4_fill <= e3_fill;
    end

    // E5: operands of the final compose
    // A fill is composed as source-over of s with factors 255 and 255 - s.a,
    // which is exact because m(s, 255) = s for every s.
    reg [7:0] e5_source_c0;
    reg [7:0] e5_source_c1;
    reg [7:0] e5_source_c2;
    reg [7:0] e5_source_c3;
    reg [7:0] e5_fa;
    reg [7:0] e5_fb;
    reg [7:0] e5_cov;
    reg [7:0] e5_word_c0;
    reg [7:0] e5_word_c1;
    reg [7:0] e5_word_c2;
    reg [7:0] e5_word_c3;

    always @(posedge clk) begin
        e5_source_c0 <= e4_fill ? s_c0 : add_sat(e4_m_c0, e4_blend_c0);
        e5_source_c1 <= e4_fill ? s_c1 : add_sat(e4_m_c1, e4_blend_c1);
        e5_source_c2 <= e4_fill ? s_c2 : add_sat(e4_m_c2, e4_blend_c2);
        e5_source_c3 <= e4_fill ? s_c3 : e4_source_c3;
        e5_fa <= e4_fill ? 8'd255 : e4_fa;
        e5_fb <= e4_fill ? ~s_c3 : e4_fb;
        e5_cov <= e4_cov;
        e5_word_c0 <= e4_word_c0;
        e5_word_c1 <= e4_word_c1;
        e5_word_c2 <= e4_word_c2;
        e5_word_c3 <= e4_word_c3;
    end

    // E6: first halves of m(source, fa) and m(word, fb)
    wire [15:0] front_t_c0;
    wire [15:0] front_t_c1;
    wire [15:0] front_t_c2;
    wire [15:0] front_t_c3;
    wire [15:0] back_t_c0;
    wire [15:0] back_t_c1;
    wire [15:0] back_t_c2;
    wire [15:0] back_t_c3;
    wire [7:0] front_c0;
    wire [7:0] front_c1;
    wire [7:0] front_c2;
    wire [7:0] front_c3;
    wire [7:0] back_c0;
    wire [7:0] back_c1;
    wire [7:0] back_c2;
    wire [7:0] back_c3;
    reg [15:0] e6_front_t_c0;
    reg [15:0] e6_front_t_c1;
    reg [15:0] e6_front_t_c2;
    reg [15:0] e6_front_t_c3;
    reg [15:0] e6_back_t_c0;
    reg [15:0] e6_back_t_c1;
    reg [15:0] e6_back_t_c2;
    reg [15:0] e6_back_t_c3;
    reg [7:0] e6_cov;

    comp_mul front_mul_c0 (.x(e5_source_c0), .y(e5_fa), .t(front_t_c0), .t_in(e6_front_t_c0), .product(front_c0));
    comp_mul front_mul_c1 (.x(e5_source_c1), .y(e5_fa), .t(front_t_c1), .t_in(e6_front_t_c1), .product(front_c1));
    comp_mul front_mul_c2 (.x(e5_source_c2), .y(e5_fa), .t(front_t_c2), .t_in(e6_front_t_c2), .product(front_c2));
    comp_mul front_mul_c3 (.x(e5_source_c3), .y(e5_fa), .t(front_t_c3), .t_in(e6_front_t_c3), .product(front_c3));
    comp_mul back_mul_c0 (.x(e5_word_c0), .y(e5_fb), .t(back_t_c0), .t_in(e6_back_t_c0), .product(back_c0));
    comp_mul back_mul_c1 (.x(e5_word_c1), .y(e5_fb), .t(back_t_c1), .t_in(e6_back_t_c1), .product(back_c1));
    comp_mul back_mul_c2 (.x(e5_word_c2), .y(e5_fb), .t(back_t_c2), .t_in(e6_back_t_c2), .product(back_c2));
    comp_mul back_mul_c3 (.x(e5_word_c3), .y(e5_fb), .t(back_t_c3), .t_in(e6_back_t_c3), .product(back_c3));

    always @(posedge clk) begin
        e6_front_t_c0 <= front_t_c0;
        e6_front_t_c1 <= front_t_c1;
        e6_front_t_c2 <= front_t_c2;
        e6_front_t_c3 <= front_t_c3;
        e6_back_t_c0 <= back_t_c0;
        e6_back_t_c1 <= back_t_c1;
        e6_back_t_c2 <= back_t_c2;
        e6_back_t_c3 <= back_t_c3;
        e6_cov <= e5_cov;
    end

    // E7: result
    reg [7:0] e7_color_c0;
    reg [7:0] e7_color_c1;
    reg [7:0] e7_color_c2;
    reg [7:0] e7_color_c3;
    reg [7:0] e7_cov;

    always @(posedge clk) begin
        e7_color_c0 <= add_sat(front_c0, back_c0);
        e7_color_c1 <= add_sat(front_c1, back_c1);
        e7_color_c2 <= add_sat(front_c2, back_c2);
        e7_color_c3 <= add_sat(front_c3, back_c3);
        e7_cov <= e6_cov;
    end

    // E8: write register
    reg [7:0] e8_color_c0;
    reg [7:0] e8_color_c1;
    reg [7:0] e8_color_c2;
    reg [7:0] e8_color_c3;
    reg [7:0] e8_cov;

    always @(posedge clk) begin
        e8_color_c0 <= e7_color_c0;
        e8_color_c1 <= e7_color_c1;
        e8_color_c2 <= e7_color_c2;
        e8_color_c3 <= e7_color_c3;
        e8_cov <= e7_cov;
    end

    assign out_color_e7 = {e7_color_c3, e7_color_c2, e7_color_c1, e7_color_c0};
    assign out_cov_e7 = e7_cov;
    assign out_color_e8 = {e8_color_c3, e8_color_c2, e8_color_c1, e8_color_c0};
    assign out_cov_e8 = e8_cov;

endmodule
