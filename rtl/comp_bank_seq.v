// Bank sequencer

module comp_bank_seq #(
    parameter LANES = 4
) (
    input                 clk,
    input                 rst_sync,

    // Operation from the stack controller
    input                 op_valid,
    input      [2:0]      op_type,
    input                 op_ctx,
    input      [2:0]      op_level,
    input      [2:0]      op_clip_level,
    input                 op_clip_use,
    input      [5:0]      op_first,
    input      [6:0]      op_count,
    input      [15:0]     op_mode,
    output                op_take,

    // Pixel queue head
    input                 beat_valid,
    input      [159:0]    beat_data,
    output                beat_take,

    // Written bits and context state
    input      [1023:0]   layer_written,
    input      [511:0]    clip_written,
    input      [63:0]     clear_color,
    output reg            clear_layer,
    output reg            clear_clip,
    output reg            clear_ctx,
    output reg [2:0]      clear_level,
    output                set_valid,
    output                set_clip,
    output                set_ctx,
    output     [8:0]      set_index,
    output                end_landed,
    output                end_ctx,

    // Bank ports, color banks ordered c0p0, c0p1, c1p0, c1p1
    output     [3:0]      color_rd,
    output     [7:0]      color_rd_addr,
    output     [3:0]      color_wr,
    output     [7:0]      color_wr_addr,
    output     [1:0]      clip_rd,
    output     [7:0]      clip_rd_addr,
    output     [1:0]      clip_wr,
    output     [7:0]      clip_wr_addr,
    input      [127:0]    color_rd_word,
    input      [31:0]     clip_rd_word,

    // Lane inputs
    output                lane_enable,
    output [3*LANES-1:0]  lane_op,
    output [32*LANES-1:0] lane_word,
    output [8*LANES-1:0]  lane_clip,
    output [32*LANES-1:0] lane_src,
    output [8*LANES-1:0]  lane_cov,
    output [4*LANES-1:0]  lane_mix,
    output [4*LANES-1:0]  lane_compose,
    output [8*LANES-1:0]  lane_opacity
);

    localparam HALVES = 4 / LANES;

    localparam OP_FILL = 3'd0;
    localparam OP_CLIP = 3'd1;
    localparam OP_DISCARD = 3'd2;
    localparam OP_POP = 3'd3;
    localparam OP_CLEAR = 3'd4;
    localparam OP_END = 3'd5;

    localparam LANE_NONE = 3'd0;
    localparam LANE_FILL = 3'd1;
    localparam LANE_CLIP = 3'd2;
    localparam LANE_TOP = 3'd3;
    localparam LANE_PARENT = 3'd4;

    // Active operation
    reg        act_valid;
    reg [2:0]  act_type;
    reg        act_ctx;
    reg [2:0]  act_level;
    reg [2:0]  act_level_below;
    reg [2:0]  act_clip_level;
    reg        act_clip_use;
    reg [6:0]  act_group;
    reg [6:0]  act_remaining;
    reg [1:0]  act_step;
    reg [15:0] act_mode;
    reg        phase;

    wire is_fill = act_type == OP_FILL;
    wire is_clip = act_type == OP_CLIP;
    wire is_discard = act_type == OP_DISCARD;
    wire is_pop = act_type == OP_POP;
    wire is_end = act_type == OP_END;
    wire is_single = is_end | (act_type == OP_CLEAR);
    wire pop_parent = is_pop & act_step[1];

    // Candidate read
    wire [5:0] cand_group = is_pop ? {act_group[5:1], act_step[0]} : act_group[5:0];
    wire [2:0] cand_layer = pop_parent ? act_level_below : act_level;
    wire [2:0] write_level = is_pop ? act_level_below : act_level;
    wire       color_read = is_fill | is_pop;
    wire       clip_read = (is_fill | is_clip) & act_clip_use;
    wire       writes = is_fill | is_clip | pop_parent;
    wire       in_tile = ~act_group[6];

    // Two lanes read only in even cycles, four lanes by parity
    wire phase_ok = (LANES == 4) ? (phase == cand_group[0]) : ~phase;

    // Control pipeline, entry 0 loaded at the issue edge, entry 8 drives the write
    reg [8:0]  pipe_valid;
    reg [8:0]  pipe_wr;
    reg [8:0]  pipe_end;
    reg [8:0]  pipe_clip;
    reg [8:0]  pipe_ctx;
    reg [26:0] pipe_level;
    reg [53:0] pipe_group;

    // Scoreboard over the nine writes in flight
    reg     hit_color;
    reg     hit_clip;
    reg     hit_pair;
    integer entry;

    always @* begin
        hit_color = 1'b0;
        hit_clip = 1'b0;
        hit_pair = 1'b0;
        for (entry = 0; entry < 9; entry = entry + 1) begin
            if (pipe_wr[entry] && !pipe_clip[entry] && pipe_ctx[entry] == act_ctx) begin
                if (pipe_level[3 * entry +: 3] == act_level && pipe_group[6 * entry +: 6] == cand_group)
                    hit_color = 1'b1;
                if ((pipe_level[3 * entry +: 3] == act_level || pipe_level[3 * entry +: 3] == act_level_below)
                        && pipe_group[6 * entry + 1 +: 5] == act_group[5:1])
                    hit_pair = 1'b1;
            end
            if (pipe_wr[entry] && pipe_clip[entry]) begin
                if (pipe_level[3 * entry +: 3] == act_clip_level && pipe_group[6 * entry +: 6] == cand_group)
                    hit_clip = 1'b1;
            end
        end
    end

    wire span_hit = (is_fill & hit_color) | (clip_read & hit_clip);

    // Issue decision
    wire span_live = (is_fill | is_clip) & in_tile;
    wire span_dead = is_discard | ((is_fill | is_clip) & ~in_tile);
    wire issue_span = act_valid & span_live & beat_valid & phase_ok & ~span_hit;
    wire discard_beat = act_valid & span_dead & beat_valid;
    wire pair_clear = (act_step != 2'd0) | ~hit_pair;
    wire issue_pop = act_valid & is_pop & phase_ok & pair_clear;
    wire issue = issue_span | issue_pop;

    assign beat_take = issue_span | discard_beat;

    wire span_done = beat_take & (act_remaining == 7'd1);
    wire pop_done = issue_pop & (act_step == 2'd3) & (act_group[5:1] == 5'd31);
    wire act_done = span_done | pop_done | (act_valid & is_single);
    wire act_load = op_valid & (~act_valid | act_done);

    assign op_take = act_load;

    always @(posedge clk) begin
        if (rst_sync)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    always @(posedge clk) begin
        if (rst_sync)
            act_valid <= 1'b0;
        else if (act_load)
            act_valid <= 1'b1;
        else if (act_done)
            act_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (act_load) begin
            act_type <= op_type;
            act_ctx <= op_ctx;
            act_level <= op_level;
            act_level_below <= op_level - 3'd1;
            act_clip_level <= op_clip_level;
            act_clip_use <= op_clip_use;
            act_group <= (op_type == OP_POP) ? 7'd0 : {1'b0, op_first};
            act_remaining <= op_count;
            act_step <= 2'd0;
            act_mode <= op_mode;
        end else begin
            if (beat_take) begin
                act_remaining <= act_remaining - 7'd1;
                if (in_tile)
                    act_group <= act_group + 7'd1;
            end
            if (issue_pop) begin
                act_step <= act_step + 2'd1;
                if (act_step == 2'd3)
                    act_group <= act_group + 7'd2;
            end
        end
    end

    // Clear a level when the operation that pushes it becomes active
    always @(posedge clk) begin
        if (rst_sync) begin
            clear_layer <= 1'b0;
            clear_clip <= 1'b0;
        end else begin
            clear_layer <= act_load & (op_type == OP_CLEAR);
            clear_clip <= act_load & (op_type == OP_CLIP);
        end
    end

    always @(posedge clk) begin
        clear_ctx <= op_ctx;
        clear_level <= op_level;
    end

    reg [2:0] lane_code;

    always @* begin
        if (!issue)
            lane_code = LANE_NONE;
        else if (is_fill)
            lane_code = LANE_FILL;
        else if (is_clip)
            lane_code = LANE_CLIP;
        else if (pop_parent)
            lane_code = LANE_PARENT;
        else
            lane_code = LANE_TOP;
    end

    always @(posedge clk) begin
        if (rst_sync) begin
            pipe_valid <= 9'd0;
            pipe_wr <= 9'd0;
            pipe_end <= 9'd0;
        end else begin
            pipe_valid <= {pipe_valid[7:0], issue};
            pipe_wr <= {pipe_wr[7:0], issue & writes};
            pipe_end <= {pipe_end[7:0], act_valid & is_end};
        end
    end

    always @(posedge clk) begin
        pipe_clip <= {pipe_clip[7:0], is_clip};
        pipe_ctx <= {pipe_ctx[7:0], act_ctx};
        pipe_level <= {pipe_level[23:0], write_level};
        pipe_group <= {pipe_group[47:0], cand_group};
    end

    // Issue-edge data for the lanes
    reg [2:0]   issue_op;
    reg [2:0]   issue_layer;
    reg [2:0]   issue_clip_level;
    reg         issue_clip_use;
    reg         issue_subst;
    reg [15:0]  issue_mode;
    reg [159:0] issue_beat;

    always @(posedge clk) begin
        if (rst_sync)
            issue_op <= LANE_NONE;
        else
            issue_op <= lane_code;
    end

    always @(posedge clk) begin
        issue_layer <= cand_layer;
        issue_clip_level <= act_clip_level;
        issue_clip_use <= clip_read;
        issue_subst <= cand_layer == 3'd0;
        issue_mode <= act_mode;
        issue_beat <= beat_data;
    end

    // Sample the written bits in the cycle after the issue. A set that this
    // could newly see belongs to a write still in flight, which the scoreboard
    // has already excluded, and a clear registered at the issue edge belongs
    // to a later operation and lands only after the sample.
    wire [9:0] color_index = {pipe_ctx[0], issue_layer, pipe_group[5:0]};
    wire [8:0] clip_index = {issue_clip_level, pipe_group[5:0]};
    wire       color_bit = layer_written[color_index];
    wire       clip_bit = clip_written[clip_index];

    // Written-bit set, end token and writes
    assign set_valid = pipe_wr[0];
    assign set_clip = pipe_clip[0];
    assign set_ctx = pipe_ctx[0];
    assign set_index = {pipe_level[2:0], pipe_group[5:0]};

    assign end_landed = pipe_end[8];
    assign end_ctx = pipe_ctx[8];

    wire       write_color = pipe_wr[8] & ~pipe_clip[8];
    wire       write_clip = pipe_wr[8] & pipe_clip[8];
    wire       write_ctx = pipe_ctx[8];
    wire       write_parity = pipe_group[48];
    wire [7:0] write_addr = {pipe_level[26:24], pipe_group[53:49]};

    assign color_wr[0] = write_color & ~write_ctx & ~write_parity;
    assign color_wr[1] = write_color & ~write_ctx & write_parity;
    assign color_wr[2] = write_color & write_ctx & ~write_parity;
    assign color_wr[3] = write_color & write_ctx & write_parity;
    assign color_wr_addr = write_addr;
    assign clip_wr[0] = write_clip & ~write_parity;
    assign clip_wr[1] = write_clip & write_parity;
    assign clip_wr_addr = write_addr;

    // Reads
    wire read_color = issue & color_read;
    wire read_clip = issue & clip_read;

    assign color_rd[0] = read_color & ~act_ctx & ~cand_group[0];
    assign color_rd[1] = read_color & ~act_ctx & cand_group[0];
    assign color_rd[2] = read_color & act_ctx & ~cand_group[0];
    assign color_rd[3] = read_color & act_ctx & cand_group[0];
    assign color_rd_addr = {cand_layer, cand_group[5:1]};
    assign clip_rd[0] = read_clip & ~cand_group[0];
    assign clip_rd[1] = read_clip & cand_group[0];
    assign clip_rd_addr = {act_clip_level, cand_group[5:1]};

    assign lane_enable = |pipe_valid[8:1];

    // Select and substitute for each lane, with its own copy of the selects
    genvar lane;
    genvar part;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_input
            reg [2:0]             op_q;
            reg                   ctx_q;
            reg                   color_bit_q;
            reg                   clip_bit_q;
            reg                   clip_use_q;
            reg                   subst_q;
            reg [15:0]            mode_q;
            reg [32*HALVES-1:0]   src_q;
            reg [8*HALVES-1:0]    cov_q;
            wire [32*HALVES-1:0]  word_value;
            wire [8*HALVES-1:0]   clip_value;
            integer               half;

            always @(posedge clk) begin
                if (rst_sync)
                    op_q <= LANE_NONE;
                else
                    op_q <= issue_op;
            end

            always @(posedge clk) begin
                ctx_q <= pipe_ctx[0];
                color_bit_q <= color_bit;
                clip_bit_q <= clip_bit;
                clip_use_q <= issue_clip_use;
                subst_q <= issue_subst;
                mode_q <= issue_mode;
                for (half = 0; half < HALVES; half = half + 1) begin
                    src_q[32 * half +: 32] <= issue_beat[32 * (lane + LANES * half) +: 32];
                    cov_q[8 * half +: 8] <= issue_beat[128 + 8 * (lane + LANES * half) +: 8];
                end
            end

            wire [31:0] clear_word = ctx_q ? clear_color[63:32] : clear_color[31:0];
            wire [31:0] subst_word = subst_q ? clear_word : 32'd0;

            for (part = 0; part < HALVES; part = part + 1) begin : pixel
                localparam PIXEL = lane + LANES * part;

                wire [31:0] word_bank = color_rd_word[32 * PIXEL +: 32];
                wire [7:0]  clip_bank = clip_rd_word[8 * PIXEL +: 8];
                wire [7:0]  clip_read_value = clip_bit_q ? clip_bank : 8'h00;

                assign word_value[32 * part +: 32] = color_bit_q ? word_bank : subst_word;
                assign clip_value[8 * part +: 8] = clip_use_q ? clip_read_value : 8'hff;
            end

            if (LANES == 4) begin : whole
                assign lane_op[3 * lane +: 3] = op_q;
                assign lane_word[32 * lane +: 32] = word_value;
                assign lane_clip[8 * lane +: 8] = clip_value;
                assign lane_src[32 * lane +: 32] = src_q;
                assign lane_cov[8 * lane +: 8] = cov_q;
                assign lane_mix[4 * lane +: 4] = mode_q[15:12];
                assign lane_compose[4 * lane +: 4] = mode_q[11:8];
                assign lane_opacity[8 * lane +: 8] = mode_q[7:0];
            end else begin : split
                // Hold pixels 2 and 3 for the second cycle, since rd_out is valid for one cycle only
                reg [2:0]  hold_op;
                reg [31:0] hold_word;
                reg [7:0]  hold_clip;
                reg [31:0] hold_src;
                reg [7:0]  hold_cov;
                reg [15:0] hold_mode;

                always @(posedge clk) begin
                    if (rst_sync)
                        hold_op <= LANE_NONE;
                    else
                        hold_op <= op_q;
                end

                always @(posedge clk) begin
                    hold_word <= word_value[63:32];
                    hold_clip <= clip_value[15:8];
                    hold_src <= src_q[63:32];
                    hold_cov <= cov_q[15:8];
                    hold_mode <= mode_q;
                end

                wire second = hold_op != LANE_NONE;

                assign lane_op[3 * lane +: 3] = second ? hold_op : op_q;
                assign lane_word[32 * lane +: 32] = second ? hold_word : word_value[31:0];
                assign lane_clip[8 * lane +: 8] = second ? hold_clip : clip_value[7:0];
                assign lane_src[32 * lane +: 32] = second ? hold_src : src_q[31:0];
                assign lane_cov[8 * lane +: 8] = second ? hold_cov : cov_q[7:0];
                assign lane_mix[4 * lane +: 4] = second ? hold_mode[15:12] : mode_q[15:12];
                assign lane_compose[4 * lane +: 4] = second ? hold_mode[11:8] : mode_q[11:8];
                assign lane_opacity[8 * lane +: 8] = second ? hold_mode[7:0] : mode_q[7:0];
            end
        end
    endgenerate

endmodule
