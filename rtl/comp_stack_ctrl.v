// Stack controller

module comp_stack_ctrl (
    input              clk,
    input              rst_sync,
    input              scan_en,

    // Command queue head
    input              head_valid,
    output reg         head_pop,
    input      [35:0]  head_data,
    input              head_tile_start,
    input              head_push_layer,
    input              head_push_clip,
    input              head_fill,
    input              head_pop_layer,
    input              head_pop_clip,
    input              head_end_tile,
    input              head_config,
    input              head_reserved,
    input              head_span_empty,
    input              head_span_bad,
    input              head_mix_reserved,
    input              head_compose_reserved,
    input              head_config_reserved,

    // Operation offered to the sequencer
    output             offer_valid,
    output     [2:0]   offer_type,
    output             offer_ctx,
    output     [2:0]   offer_level,
    output     [2:0]   offer_clip_level,
    output             offer_clip_use,
    output     [5:0]   offer_first,
    output     [6:0]   offer_count,
    output     [15:0]  offer_mode,
    input              op_take,

    // Written-bit requests from the sequencer
    input              set_valid,
    input              set_clip,
    input              set_ctx,
    input      [8:0]   set_index,
    input              clear_layer,
    input              clear_clip,
    input              clear_ctx,
    input      [2:0]   clear_level,
    input              end_landed,
    input              end_ctx,

    // Written bits and context state
    output     [1023:0] layer_written,
    output reg [511:0]  clip_written,
    output     [63:0]   clear_color,
    output     [31:0]   tile_index,
    output     [1:0]    status_enable,
    output     [255:0]  snapshot,
    output     [1:0]    ctx_full,

    // Drain
    input              drain_start,
    input              drain_start_ctx,
    input              drain_free,
    input              drain_free_ctx
);

    localparam OP_FILL = 3'd0;
    localparam OP_CLIP = 3'd1;
    localparam OP_DISCARD = 3'd2;
    localparam OP_POP = 3'd3;
    localparam OP_CLEAR = 3'd4;
    localparam OP_END = 3'd5;

    localparam FREE = 2'd0;
    localparam COMPOSING = 2'd1;
    localparam FULL = 2'd2;
    localparam DRAINING = 2'd3;

    // Stack and tile state
    reg        tile_open;
    reg        ending;
    reg        cur_ctx;
    reg        next_ctx;
    reg [2:0]  layer_top;
    reg [7:0]  layer_virtual;
    reg [3:0]  clip_depth;
    reg [7:0]  clip_virtual;
    reg [15:0] layer_mode [0:7];
    reg [1:0]  ctx_state0;
    reg [1:0]  ctx_state1;

    // Configuration
    reg [31:0] config_clear_color;
    reg        config_flatten;
    reg        config_status;

    // Operation slot
    reg         op_valid;
    reg [2:0]   op_type;
    reg         op_ctx;
    reg [2:0]   op_level;
    reg [2:0]   op_clip_level;
    reg         op_clip_use;
    reg [5:0]   op_first;
    reg [6:0]   op_count;
    reg [15:0]  op_mode;

    // Context copies, behind the context clock gates
    reg [511:0] written0;
    reg [511:0] written1;
    reg [31:0]  clear_color0;
    reg [31:0]  clear_color1;
    reg [15:0]  tile_index0;
    reg [15:0]  tile_index1;
    reg         flatten0;
    reg         flatten1;
    reg         status0;
    reg         status1;
    reg [127:0] snapshot0;
    reg [127:0] snapshot1;

    // Command fields
    wire [6:0]  span_count = head_data[14:8];
    wire [3:0]  config_select = head_data[35:32];
    wire [31:0] config_value = head_data[31:0];

    wire [2:0] clip_top = clip_depth[2:0] - 3'd1;
    wire       clip_present = clip_depth != 4'd0;
    wire       layer_full = (layer_virtual != 8'd0) | (layer_top == 3'd7);
    wire       clip_full = (clip_virtual != 8'd0) | (clip_depth == 4'd8);
    wire       tile_flatten = cur_ctx ? flatten1 : flatten0;
    wire       fill_dropped = ~tile_flatten & ((layer_virtual != 8'd0) | (clip_virtual != 8'd0));
    wire       slot_free = ~op_valid;
    wire [1:0] next_state = next_ctx ? ctx_state1 : ctx_state0;
    wire       next_free = next_state == FREE;

    // Decisions on the head command
    reg       hand;
    reg [2:0] hand_type;
    reg [2:0] hand_level;
    reg       go_ending;
    reg       finish;
    reg       start;
    reg       layer_push;
    reg       layer_pop;
    reg       layer_push_virtual;
    reg       layer_pop_virtual;
    reg       clip_push;
    reg       clip_pop;
    reg       clip_push_virtual;
    reg       clip_pop_virtual;
    reg       config_write;
    reg       count_overflow;
    reg       count_underflow;
    reg       count_sequence;
    reg [1:0] count_encoding;

    always @* begin
        head_pop = 1'b0;
        hand = 1'b0;
        hand_type = OP_DISCARD;
        hand_level = layer_top;
        go_ending = 1'b0;
        finish = 1'b0;
        start = 1'b0;
        layer_push = 1'b0;
        layer_pop = 1'b0;
        layer_push_virtual = 1'b0;
        layer_pop_virtual = 1'b0;
        clip_push = 1'b0;
        clip_pop = 1'b0;
        clip_push_virtual = 1'b0;
        clip_pop_virtual = 1'b0;
        config_write = 1'b0;
        count_overflow = 1'b0;
        count_underflow = 1'b0;
        count_sequence = 1'b0;
        count_encoding = 2'd0;

        if (head_valid && ending) begin
            // Pop the open layers one by one, then retire the tile
            if (slot_free) begin
                hand = 1'b1;
                if (layer_top != 3'd0) begin
                    hand_type = OP_POP;
                    layer_pop = 1'b1;
                end else begin
                    hand_type = OP_END;
                    finish = 1'b1;
                    head_pop = head_end_tile;
                end
            end
        end else if (head_valid) begin
            if (head_tile_start) begin
                if (tile_open) begin
                    go_ending = 1'b1;
                    count_sequence = 1'b1;
                end else if (next_free) begin
                    start = 1'b1;
                    head_pop = 1'b1;
                end
            end

            if (head_end_tile) begin
                if (tile_open) begin
                    go_ending = 1'b1;
                end else begin
                    count_sequence = 1'b1;
                    head_pop = 1'b1;
                end
            end

            if (head_push_layer) begin
                if (!tile_open) begin
                    head_pop = 1'b1;
                    count_sequence = 1'b1;
                end else if (layer_full) begin
                    head_pop = 1'b1;
                    count_overflow = 1'b1;
                    layer_push_virtual = 1'b1;
                end else if (slot_free) begin
                    head_pop = 1'b1;
                    hand = 1'b1;
                    hand_type = OP_CLEAR;
                    hand_level = layer_top + 3'd1;
                    layer_push = 1'b1;
                end
                if (head_pop)
                    count_encoding = {1'b0, head_mix_reserved} + {1'b0, head_compose_reserved};
            end

            if (head_push_clip) begin
                if (head_span_empty) begin
                    head_pop = 1'b1;
                    count_encoding = 2'd1;
                    count_sequence = ~tile_open;
                end else if (slot_free) begin
                    head_pop = 1'b1;
                    hand = 1'b1;
                    count_encoding = {1'b0, head_span_bad};
                    if (!tile_open) begin
                        count_sequence = 1'b1;
                    end else if (clip_full) begin
                        count_overflow = 1'b1;
                        clip_push_virtual = 1'b1;
                    end else begin
                        hand_type = OP_CLIP;
                        hand_level = clip_depth[2:0];
                        clip_push = 1'b1;
                    end
                end
            end

            if (head_fill) begin
                if (head_span_empty) begin
                    head_pop = 1'b1;
                    count_encoding = 2'd1;
                    count_sequence = ~tile_open;
                end else if (slot_free) begin
                    head_pop = 1'b1;
                    hand = 1'b1;
                    count_encoding = {1'b0, head_span_bad};
                    if (!tile_open)
                        count_sequence = 1'b1;
                    else if (!fill_dropped)
                        hand_type = OP_FILL;
                end
            end

            if (head_pop_layer) begin
                if (!tile_open) begin
                    head_pop = 1'b1;
                    count_sequence = 1'b1;
                end else if (layer_virtual != 8'd0) begin
                    head_pop = 1'b1;
                    layer_pop_virtual = 1'b1;
                end else if (layer_top == 3'd0) begin
                    head_pop = 1'b1;
                    count_underflow = 1'b1;
                end else if (slot_free) begin
                    head_pop = 1'b1;
                    hand = 1'b1;
                    hand_type = OP_POP;
                    layer_pop = 1'b1;
                end
            end

            if (head_pop_clip) begin
                head_pop = 1'b1;
                if (!tile_open)
                    count_sequence = 1'b1;
                else if (clip_virtual != 8'd0)
                    clip_pop_virtual = 1'b1;
                else if (clip_present)
                    clip_pop = 1'b1;
                else
                    count_underflow = 1'b1;
            end

            if (head_config) begin
                head_pop = 1'b1;
                config_write = 1'b1;
                count_encoding = {1'b0, head_config_reserved};
            end

            if (head_reserved) begin
                head_pop = 1'b1;
                count_encoding = 2'd1;
            end
        end
    end

    // Tile and stack state
    always @(posedge clk) begin
        if (rst_sync) begin
            tile_open <= 1'b0;
            ending <= 1'b0;
            cur_ctx <= 1'b0;
            next_ctx <= 1'b0;
            layer_top <= 3'd0;
            layer_virtual <= 8'd0;
            clip_depth <= 4'd0;
            clip_virtual <= 8'd0;
        end else begin
            if (go_ending)
                ending <= 1'b1;

            if (start) begin
                tile_open <= 1'b1;
                cur_ctx <= next_ctx;
                next_ctx <= ~next_ctx;
            end

            if (layer_push)
                layer_top <= layer_top + 3'd1;
            if (layer_pop)
                layer_top <= layer_top - 3'd1;
            if (layer_push_virtual && layer_virtual != 8'hff)
                layer_virtual <= layer_virtual + 8'd1;
            if (layer_pop_virtual)
                layer_virtual <= layer_virtual - 8'd1;

            if (clip_push)
                clip_depth <= clip_depth + 4'd1;
            if (clip_pop)
                clip_depth <= clip_depth - 4'd1;
            if (clip_push_virtual && clip_virtual != 8'hff)
                clip_virtual <= clip_virtual + 8'd1;
            if (clip_pop_virtual)
                clip_virtual <= clip_virtual - 8'd1;

            // Discard whatever the tile left open
            if (finish) begin
                tile_open <= 1'b0;
                ending <= 1'b0;
                layer_virtual <= 8'd0;
                clip_depth <= 4'd0;
                clip_virtual <= 8'd0;
            end
        end
    end

    // Modes of the pushed layers
    always @(posedge clk) begin
        if (layer_push)
            layer_mode[layer_top + 3'd1] <= head_data[15:0];
    end

    // Configuration registers
    always @(posedge clk) begin
        if (rst_sync) begin
            config_clear_color <= 32'd0;
            config_flatten <= 1'b0;
            config_status <= 1'b0;
        end else if (config_write) begin
            if (config_select == 4'd0)
                config_clear_color <= config_value;
            if (config_select == 4'd1)
                config_flatten <= config_value[0];
            if (config_select == 4'd2)
                config_status <= config_value[0];
        end
    end

    // Operation slot
    // A handed operation that the sequencer takes in the same cycle skips the
    // slot, so a tile's first command becomes active at the edge after its
    // TILE_START and a one-cycle operation leaves no bubble behind it.
    always @(posedge clk) begin
        if (rst_sync)
            op_valid <= 1'b0;
        else if (hand && !op_take)
            op_valid <= 1'b1;
        else if (op_take)
            op_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (hand) begin
            op_type <= hand_type;
            op_ctx <= cur_ctx;
            op_level <= hand_level;
            op_clip_level <= clip_top;
            op_clip_use <= clip_present;
            op_first <= head_data[5:0];
            op_count <= span_count;
            op_mode <= layer_mode[layer_top];
        end
    end

    // Offer the slot, else the operation being handed
    assign offer_valid = op_valid | hand;
    assign offer_type = op_valid ? op_type : hand_type;
    assign offer_ctx = op_valid ? op_ctx : cur_ctx;
    assign offer_level = op_valid ? op_level : hand_level;
    assign offer_clip_level = op_valid ? op_clip_level : clip_top;
    assign offer_clip_use = op_valid ? op_clip_use : clip_present;
    assign offer_first = op_valid ? op_first : head_data[5:0];
    assign offer_count = op_valid ? op_count : span_count;
    assign offer_mode = op_valid ? op_mode : layer_mode[layer_top];

    // Context ownership
    always @(posedge clk) begin
        if (rst_sync) begin
            ctx_state0 <= FREE;
            ctx_state1 <= FREE;
        end else begin
            if (start && !next_ctx)
                ctx_state0 <= COMPOSING;
            else if (end_landed && !end_ctx)
                ctx_state0 <= FULL;
            else if (drain_start && !drain_start_ctx)
                ctx_state0 <= DRAINING;
            else if (drain_free && !drain_free_ctx)
                ctx_state0 <= FREE;

            if (start && next_ctx)
                ctx_state1 <= COMPOSING;
            else if (end_landed && end_ctx)
                ctx_state1 <= FULL;
            else if (drain_start && drain_start_ctx)
                ctx_state1 <= DRAINING;
            else if (drain_free && drain_free_ctx)
                ctx_state1 <= FREE;
        end
    end

    assign ctx_full = {ctx_state1 == FULL, ctx_state0 == FULL};

    // Event counters, updated one cycle after their command
    reg        event_overflow;
    reg        event_underflow;
    reg        event_sequence;
    reg [1:0]  event_encoding;
    reg        counter_clear;
    reg [31:0] counter_overflow;
    reg [31:0] counter_underflow;
    reg [31:0] counter_sequence;
    reg [31:0] counter_encoding;

    always @(posedge clk) begin
        if (rst_sync) begin
            event_overflow <= 1'b0;
            event_underflow <= 1'b0;
            event_sequence <= 1'b0;
            event_encoding <= 2'd0;
            counter_clear <= 1'b0;
        end else begin
            event_overflow <= count_overflow;
            event_underflow <= count_underflow;
            event_sequence <= count_sequence;
            event_encoding <= count_encoding;
            counter_clear <= config_write & (config_select == 4'd3);
        end
    end

    // Detect saturation beside the adder rather than from its carry
    wire full_overflow = &counter_overflow;
    wire full_underflow = &counter_underflow;
    wire full_sequence = &counter_sequence;
    wire full_encoding = (&counter_encoding[31:1]) & (counter_encoding[0] | event_encoding[1]);

    always @(posedge clk) begin
        if (rst_sync || counter_clear) begin
            counter_overflow <= 32'd0;
            counter_underflow <= 32'd0;
            counter_sequence <= 32'd0;
            counter_encoding <= 32'd0;
        end else begin
            if (event_overflow && !full_overflow)
                counter_overflow <= counter_overflow + 32'd1;
            if (event_underflow && !full_underflow)
                counter_underflow <= counter_underflow + 32'd1;
            if (event_sequence && !full_sequence)
                counter_sequence <= counter_sequence + 32'd1;
            if (event_encoding != 2'd0)
                counter_encoding <= full_encoding ? 32'hffffffff : counter_encoding + {30'd0, event_encoding};
        end
    end

    // Requests to the context state, one cycle after their command
    reg        start_clear;
    reg        start_ctx;
    reg        snapshot_request;
    reg        snapshot_ctx;
    reg        snapshot_load;
    reg        snapshot_load_ctx;
    reg [15:0] start_index;

    always @(posedge clk) begin
        if (rst_sync) begin
            start_clear <= 1'b0;
            snapshot_request <= 1'b0;
            snapshot_load <= 1'b0;
        end else begin
            start_clear <= start;
            snapshot_request <= finish;
            snapshot_load <= snapshot_request;
        end
    end

    always @(posedge clk) begin
        start_ctx <= next_ctx;
        start_index <= head_data[15:0];
        snapshot_ctx <= cur_ctx;
        snapshot_load_ctx <= snapshot_ctx;
    end

    // Written-bit masks, a row for each layer and a column for each group
    wire set_color = set_valid & ~set_clip;
    wire set_clip_bit = set_valid & set_clip;

    reg [511:0] set_mask;
    reg [511:0] row_clear_mask;
    integer row;
    integer column;

    always @* begin
        for (row = 0; row < 8; row = row + 1) begin
            for (column = 0; column < 64; column = column + 1) begin
                set_mask[64 * row + column] = (set_index[8:6] == row[2:0]) && (set_index[5:0] == column[5:0]);
                row_clear_mask[64 * row + column] = clear_level == row[2:0];
            end
        end
    end

    // Clip levels, shared by both contexts
    wire [511:0] clip_set_mask = set_clip_bit ? set_mask : 512'd0;
    wire [511:0] clip_clear_mask = clear_clip ? row_clear_mask : 512'd0;

    always @(posedge clk) begin
        if (rst_sync)
            clip_written <= 512'd0;
        else
            clip_written <= (clip_written | clip_set_mask) & ~clip_clear_mask;
    end

    // Context 0 state
    wire ctx0_set = set_color & ~set_ctx;
    wire ctx0_clear = clear_layer & ~clear_ctx;
    wire ctx0_start = start_clear & ~start_ctx;
    wire ctx0_snapshot = snapshot_load & ~snapshot_load_ctx;
    wire ctx0_enable = ctx0_set | ctx0_clear | ctx0_start | ctx0_snapshot;
    wire ctx0_clock;

    comp_clock_gate u_gate_ctx0 (
        .clk      (clk),
        .enable   (ctx0_enable),
        .rst_sync (rst_sync),
        .scan_en  (scan_en),
        .gclk     (ctx0_clock)
    );

    wire [511:0] ctx0_set_mask = ctx0_set ? set_mask : 512'd0;
    wire [511:0] ctx0_clear_mask = ctx0_start ? {512{1'b1}} : (ctx0_clear ? row_clear_mask : 512'd0);

    always @(posedge ctx0_clock) begin
        if (rst_sync) begin
            written0 <= 512'd0;
            clear_color0 <= 32'd0;
            tile_index0 <= 16'd0;
            flatten0 <= 1'b0;
            status0 <= 1'b0;
            snapshot0 <= 128'd0;
        end else begin
            written0 <= (written0 | ctx0_set_mask) & ~ctx0_clear_mask;
            if (ctx0_start) begin
                clear_color0 <= config_clear_color;
                tile_index0 <= start_index;
                flatten0 <= config_flatten;
                status0 <= config_status;
            end
            if (ctx0_snapshot)
                snapshot0 <= {counter_encoding, counter_sequence, counter_underflow, counter_overflow};
        end
    end

    // Context 1 state
    wire ctx1_set = set_color & set_ctx;
    wire ctx1_clear = clear_layer & clear_ctx;
    wire ctx1_start = start_clear & start_ctx;
    wire ctx1_snapshot = snapshot_load & snapshot_load_ctx;
    wire ctx1_enable = ctx1_set | ctx1_clear | ctx1_start | ctx1_snapshot;
    wire ctx1_clock;

    comp_clock_gate u_gate_ctx1 (
        .clk      (clk),
        .enable   (ctx1_enable),
        .rst_sync (rst_sync),
        .scan_en  (scan_en),
        .gclk     (ctx1_clock)
    );

    wire [511:0] ctx1_set_mask = ctx1_set ? set_mask : 512'd0;
    wire [511:0] ctx1_clear_mask = ctx1_start ? {512{1'b1}} : (ctx1_clear ? row_clear_mask : 512'd0);

    always @(posedge ctx1_clock) begin
        if (rst_sync) begin
            written1 <= 512'd0;
            clear_color1 <= 32'd0;
            tile_index1 <= 16'd0;
            flatten1 <= 1'b0;
            status1 <= 1'b0;
            snapshot1 <= 128'd0;
        end else begin
            written1 <= (written1 | ctx1_set_mask) & ~ctx1_clear_mask;
            if (ctx1_start) begin
                clear_color1 <= config_clear_color;
                tile_index1 <= start_index;
                flatten1 <= config_flatten;
                status1 <= config_status;
            end
            if (ctx1_snapshot)
                snapshot1 <= {counter_encoding, counter_sequence, counter_underflow, counter_overflow};
        end
    end

    assign layer_written = {written1, written0};
    assign clear_color = {clear_color1, clear_color0};
    assign tile_index = {tile_index1, tile_index0};
    assign status_enable = {status1, status0};
    assign snapshot = {snapshot1, snapshot0};

endmodule
