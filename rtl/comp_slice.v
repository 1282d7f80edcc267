// Compositor slice

module comp_slice #(
    parameter LANES = 2
) (
    input          clk,
    input          rst_n,

    input          cmd_valid,
    output         cmd_ready,
    input  [63:0]  cmd_data,

    input          pix_valid,
    output         pix_ready,
    input  [159:0] pix_data,

    output         tile_valid,
    input          tile_ready,
    output [127:0] tile_data,
    output [15:0]  tile_index,
    output         tile_status,
    output         tile_last,

    input          scan_en,
    input  [23:0]  scan_in,
    output [23:0]  scan_out
);

    localparam TOP_WAIT = (LANES == 4) ? 2 : 4;

    // Chains are stitched after placement
    assign scan_out = 24'd0;

    // Reset
    wire rst_sync;

    comp_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .rst_sync (rst_sync)
    );

    // Command queue
    wire        head_valid;
    wire        head_pop;
    wire [35:0] head_data;
    wire        head_tile_start;
    wire        head_push_layer;
    wire        head_push_clip;
    wire        head_fill;
    wire        head_pop_layer;
    wire        head_pop_clip;
    wire        head_end_tile;
    wire        head_config;
    wire        head_reserved;
    wire        head_span_empty;
    wire        head_span_bad;
    wire        head_mix_reserved;
    wire        head_compose_reserved;
    wire        head_config_reserved;

    comp_cmd_queue u_cmd_queue (
        .clk                   (clk),
        .rst_sync              (rst_sync),
        .cmd_valid             (cmd_valid),
        .cmd_ready             (cmd_ready),
        .cmd_data              (cmd_data),
        .head_valid            (head_valid),
        .head_pop              (head_pop),
        .head_data             (head_data),
        .head_tile_start       (head_tile_start),
        .head_push_layer       (head_push_layer),
        .head_push_clip        (head_push_clip),
        .head_fill             (head_fill),
        .head_pop_layer        (head_pop_layer),
        .head_pop_clip         (head_pop_clip),
        .head_end_tile         (head_end_tile),
        .head_config           (head_config),
        .head_reserved         (head_reserved),
        .head_span_empty       (head_span_empty),
        .head_span_bad         (head_span_bad),
        .head_mix_reserved     (head_mix_reserved),
        .head_compose_reserved (head_compose_reserved),
        .head_config_reserved  (head_config_reserved)
    );

    // Pixel queue
    wire         beat_valid;
    wire [159:0] beat_data;
    wire         beat_take;

    comp_pix_queue u_pix_queue (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .pix_data   (pix_data),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_take  (beat_take)
    );

    // Stack controller
    wire          op_valid;
    wire [2:0]    op_type;
    wire          op_ctx;
    wire [2:0]    op_level;
    wire [2:0]    op_clip_level;
    wire          op_clip_use;
    wire [5:0]    op_first;
    wire [6:0]    op_count;
    wire [15:0]   op_mode;
    wire          op_take;
    wire          set_valid;
    wire          set_clip;
    wire          set_ctx;
    wire [8:0]    set_index;
    wire          clear_layer;
    wire          clear_clip;
    wire          clear_ctx;
    wire [2:0]    clear_level;
    wire          end_landed;
    wire          end_ctx;
    wire [1023:0] layer_written;
    wire [511:0]  clip_written;
    wire [63:0]   clear_color;
    wire [31:0]   ctx_tile_index;
    wire [1:0]    status_enable;
    wire [255:0]  snapshot;
    wire [1:0]    ctx_full;
    wire          drain_start;
    wire          drain_start_ctx;
    wire          drain_free;
    wire          drain_free_ctx;

    comp_stack_ctrl u_stack_ctrl (
        .clk                   (clk),
        .rst_sync              (rst_sync),
        .scan_en               (scan_en),
        .head_valid            (head_valid),
        .head_pop              (head_pop),
        .head_data             (head_data),
        .head_tile_start       (head_tile_start),
        .head_push_layer       (head_push_layer),
        .head_push_clip        (head_push_clip),
        .head_fill             (head_fill),
        .head_pop_layer        (head_pop_layer),
        .head_pop_clip         (head_pop_clip),
        .head_end_tile         (head_end_tile),
        .head_config           (head_config),
        .head_reserved         (head_reserved),
        .head_span_empty       (head_span_empty),
        .head_span_bad         (head_span_bad),
        .head_mix_reserved     (head_mix_reserved),
        .head_compose_reserved (head_compose_reserved),
        .head_config_reserved  (head_config_reserved),
        .offer_valid           (op_valid),
        .offer_type            (op_type),
        .offer_ctx             (op_ctx),
        .offer_level           (op_level),
        .offer_clip_level      (op_clip_level),
        .offer_clip_use        (op_clip_use),
        .offer_first           (op_first),
        .offer_count           (op_count),
        .offer_mode            (op_mode),
        .op_take               (op_take),
        .set_valid             (set_valid),
        .set_clip              (set_clip),
        .set_ctx               (set_ctx),
        .set_index             (set_index),
        .clear_layer           (clear_layer),
        .clear_clip            (clear_clip),
        .clear_ctx             (clear_ctx),
        .clear_level           (clear_level),
        .end_landed            (end_landed),
        .end_ctx               (end_ctx),
        .layer_written         (layer_written),
        .clip_written          (clip_written),
        .clear_color           (clear_color),
        .tile_index            (ctx_tile_index),
        .status_enable         (status_enable),
        .snapshot              (snapshot),
        .ctx_full              (ctx_full),
        .drain_start           (drain_start),
        .drain_start_ctx       (drain_start_ctx),
        .drain_free            (drain_free),
        .drain_free_ctx        (drain_free_ctx)
    );

    // Bank sequencer
    wire [3:0]          seq_color_rd;
    wire [7:0]          seq_color_rd_addr;
    wire [3:0]          color_wr;
    wire [7:0]          color_wr_addr;
    wire [1:0]          clip_rd;
    wire [7:0]          clip_rd_addr;
    wire [1:0]          clip_wr;
    wire [7:0]          clip_wr_addr;
    wire [511:0]        color_rd_data;
    wire [511:0]        color_seq_data;
    wire [63:0]         clip_seq_data;
    wire [127:0]        color_seq_word = color_seq_data[127:0] | color_seq_data[255:128] | color_seq_data[383:256] | color_seq_data[511:384];
    wire [31:0]         clip_seq_word = clip_seq_data[31:0] | clip_seq_data[63:32];
    wire                lane_enable;
    wire [3*LANES-1:0]  lane_op;
    wire [32*LANES-1:0] lane_word;
    wire [8*LANES-1:0]  lane_clip;
    wire [32*LANES-1:0] lane_src;
    wire [8*LANES-1:0]  lane_cov;
    wire [4*LANES-1:0]  lane_mix;
    wire [4*LANES-1:0]  lane_compose;
    wire [8*LANES-1:0]  lane_opacity;

    comp_bank_seq #(
        .LANES (LANES)
    ) u_bank_seq (
        .clk           (clk),
        .rst_sync      (rst_sync),
        .op_valid      (op_valid),
        .op_type       (op_type),
        .op_ctx        (op_ctx),
        .op_level      (op_level),
        .op_clip_level (op_clip_level),
        .op_clip_use   (op_clip_use),
        .op_first      (op_first),
        .op_count      (op_count),
        .op_mode       (op_mode),
        .op_take       (op_take),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_take     (beat_take),
        .layer_written (layer_written),
        .clip_written  (clip_written),
        .clear_color   (clear_color),
        .clear_layer   (clear_layer),
        .clear_clip    (clear_clip),
        .clear_ctx     (clear_ctx),
        .clear_level   (clear_level),
        .set_valid     (set_valid),
        .set_clip      (set_clip),
        .set_ctx       (set_ctx),
        .set_index     (set_index),
        .end_landed    (end_landed),
        .end_ctx       (end_ctx),
        .color_rd      (seq_color_rd),
        .color_rd_addr (seq_color_rd_addr),
        .color_wr      (color_wr),
        .color_wr_addr (color_wr_addr),
        .clip_rd       (clip_rd),
        .clip_rd_addr  (clip_rd_addr),
        .clip_wr       (clip_wr),
        .clip_wr_addr  (clip_wr_addr),
        .color_rd_word (color_seq_word),
        .clip_rd_word  (clip_seq_word),
        .lane_enable   (lane_enable),
        .lane_op       (lane_op),
        .lane_word     (lane_word),
        .lane_clip     (lane_clip),
        .lane_src      (lane_src),
        .lane_cov      (lane_cov),
        .lane_mix      (lane_mix),
        .lane_compose  (lane_compose),
        .lane_opacity  (lane_opacity)
    );

    // Blend lanes
    wire [32*LANES-1:0] lane_color_e8;
    wire [8*LANES-1:0]  lane_cov_e8;
    wire [32*LANES-1:0] lane_color_e7;
    wire [8*LANES-1:0]  lane_cov_e7;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire lane_clock;

            comp_clock_gate u_gate (
                .clk      (clk),
                .enable   (lane_enable),
                .rst_sync (rst_sync),
                .scan_en  (scan_en),
                .gclk     (lane_clock)
            );

            comp_lane #(
                .TOP_WAIT (TOP_WAIT)
            ) u_lane (
                .clk          (lane_clock),
                .in_op        (lane_op[3 * lane +: 3]),
                .in_word      (lane_word[32 * lane +: 32]),
                .in_clip      (lane_clip[8 * lane +: 8]),
                .in_src       (lane_src[32 * lane +: 32]),
                .in_cov       (lane_cov[8 * lane +: 8]),
                .in_mix       (lane_mix[4 * lane +: 4]),
                .in_compose   (lane_compose[4 * lane +: 4]),
                .in_opacity   (lane_opacity[8 * lane +: 8]),
                .out_color_e8 (lane_color_e8[32 * lane +: 32]),
                .out_cov_e8   (lane_cov_e8[8 * lane +: 8]),
                .out_color_e7 (lane_color_e7[32 * lane +: 32]),
                .out_cov_e7   (lane_cov_e7[8 * lane +: 8])
            );
        end
    endgenerate

    // Write data, pixels 2 and 3 straight from E7 with two lanes
    wire [127:0] color_wd;
    wire [31:0]  clip_wd;

    generate
        if (LANES == 4) begin : write_whole
            assign color_wd = lane_color_e8;
            assign clip_wd = lane_cov_e8;
        end else begin : write_split
            assign color_wd = {lane_color_e7, lane_color_e8};
            assign clip_wd = {lane_cov_e7, lane_cov_e8};
        end
    endgenerate

    // Drain
    wire [3:0] drain_color_rd;
    wire [7:0] drain_color_rd_addr;

    comp_drain u_drain (
        .clk             (clk),
        .rst_sync        (rst_sync),
        .ctx_full        (ctx_full),
        .layer_written   (layer_written),
        .clear_color     (clear_color),
        .ctx_tile_index  (ctx_tile_index),
        .status_enable   (status_enable),
        .snapshot        (snapshot),
        .drain_start     (drain_start),
        .drain_start_ctx (drain_start_ctx),
        .drain_free      (drain_free),
        .drain_free_ctx  (drain_free_ctx),
        .color_rd        (drain_color_rd),
        .color_rd_addr   (drain_color_rd_addr),
        .color_rd_data   (color_rd_data),
        .tile_valid      (tile_valid),
        .tile_ready      (tile_ready),
        .tile_data       (tile_data),
        .tile_index      (tile_index),
        .tile_status     (tile_status),
        .tile_last       (tile_last)
    );

    // Color banks
    comp_bank_port #(
        .WIDTH (128)
    ) u_color_c0_p0 (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .seq_rd     (seq_color_rd[0]),
        .seq_addr   (seq_color_rd_addr),
        .drain_rd   (drain_color_rd[0]),
        .drain_addr (drain_color_rd_addr),
        .wr         (color_wr[0]),
        .wr_addr    (color_wr_addr),
        .wd         (color_wd),
        .rd_data    (color_rd_data[127:0]),
        .seq_data   (color_seq_data[127:0])
    );

    comp_bank_port #(
        .WIDTH (128)
    ) u_color_c0_p1 (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .seq_rd     (seq_color_rd[1]),
        .seq_addr   (seq_color_rd_addr),
        .drain_rd   (drain_color_rd[1]),
        .drain_addr (drain_color_rd_addr),
        .wr         (color_wr[1]),
        .wr_addr    (color_wr_addr),
        .wd         (color_wd),
        .rd_data    (color_rd_data[255:128]),
        .seq_data   (color_seq_data[255:128])
    );

    comp_bank_port #(
        .WIDTH (128)
    ) u_color_c1_p0 (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .seq_rd     (seq_color_rd[2]),
        .seq_addr   (seq_color_rd_addr),
        .drain_rd   (drain_color_rd[2]),
        .drain_addr (drain_color_rd_addr),
        .wr         (color_wr[2]),
        .wr_addr    (color_wr_addr),
        .wd         (color_wd),
        .rd_data    (color_rd_data[383:256]),
        .seq_data   (color_seq_data[383:256])
    );

    comp_bank_port #(
        .WIDTH (128)
    ) u_color_c1_p1 (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .seq_rd     (seq_color_rd[3]),
        .seq_addr   (seq_color_rd_addr),
        .drain_rd   (drain_color_rd[3]),
        .drain_addr (drain_color_rd_addr),
        .wr         (color_wr[3]),
        .wr_addr    (color_wr_addr),
        .wd         (color_wd),
        .rd_data    (color_rd_data[511:384]),
        .seq_data   (color_seq_data[511:384])
    );

    // Clip banks, never read by the drain
    comp_bank_port #(
        .WIDTH (32)
    ) u_clip_p0 (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .seq_rd     (clip_rd[0]),
        .seq_addr   (clip_rd_addr),
        .drain_rd   (1'b0),
        .drain_addr (8'd0),
        .wr         (clip_wr[0]),
        .wr_addr    (clip_wr_addr),
        .wd         (clip_wd),
        .rd_data    (),
        .seq_data   (clip_seq_data[31:0])
    );

    comp_bank_port #(
        .WIDTH (32)
    ) u_clip_p1 (
        .clk        (clk),
        .rst_sync   (rst_sync),
        .seq_rd     (clip_rd[1]),
        .seq_addr   (clip_rd_addr),
        .drain_rd   (1'b0),
        .drain_addr (8'd0),
        .wr         (clip_wr[1]),
        .wr_addr    (clip_wr_addr),
        .wd         (clip_wd),
        .rd_data    (),
        .seq_data   (clip_seq_data[63:32])
    );

endmodule
