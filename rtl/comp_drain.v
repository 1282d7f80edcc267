// Drain

module comp_drain (
    input              clk,
    input              rst_sync,

    // Context state
    input      [1:0]    ctx_full,
    input      [1023:0] layer_written,
    input      [63:0]   clear_color,
    input      [31:0]   ctx_tile_index,
    input      [1:0]    status_enable,
    input      [255:0]  snapshot,
    output              drain_start,
    output              drain_start_ctx,
    output              drain_free,
    output              drain_free_ctx,

    // Color banks, ordered c0p0, c0p1, c1p0, c1p1
    output     [3:0]    color_rd,
    output     [7:0]    color_rd_addr,
    input      [511:0]  color_rd_data,

    // Tile out
    output              tile_valid,
    input               tile_ready,
    output     [127:0]  tile_data,
    output     [15:0]   tile_index,
    output              tile_status,
    output              tile_last
);

    localparam DEPTH = 4;

    // Read side, group 64 stands for the status beat
    reg       read_active;
    reg       read_ctx;
    reg [6:0] read_group;

    wire read_status = read_group[6];
    wire status_on = read_ctx ? status_enable[1] : status_enable[0];
    wire ctx_ready = read_ctx ? ctx_full[1] : ctx_full[0];
    wire read_last = read_status | ((read_group[5:0] == 6'd63) & ~status_on);

    // Stages at the read edge and the SRAM edge
    reg       stage1_valid;
    reg       stage1_status;
    reg       stage1_last;
    reg       stage1_ctx;
    reg       stage1_parity;
    reg       stage1_written;
    reg       stage2_valid;
    reg       stage2_status;
    reg       stage2_last;
    reg       stage2_ctx;
    reg [7:0] stage2_select;

    // Skid buffer of four beats: the output register and three spare entries behind it
    reg         out_valid;
    reg [143:0] out_beat;
    reg [2:0]   out_flags;
    reg [1:0]   spare_count;
    reg [1:0]   spare_head;
    reg [1:0]   spare_tail;
    reg [143:0] spare0;
    reg [143:0] spare1;
    reg [143:0] spare2;
    reg [2:0]   spare_flags0;
    reg [2:0]   spare_flags1;
    reg [2:0]   spare_flags2;

    // Issue only what the buffer can take
    wire [2:0] committed = {2'b00, out_valid} + {1'b0, spare_count} + {2'b00, stage1_valid} + {2'b00, stage2_valid};
    wire       issue = read_active & (committed < DEPTH);

    assign drain_start = ~read_active & ctx_ready;
    assign drain_start_ctx = read_ctx;

    always @(posedge clk) begin
        if (rst_sync) begin
            read_active <= 1'b0;
            read_ctx <= 1'b0;
            read_group <= 7'd0;
        end else if (drain_start) begin
            read_active <= 1'b1;
            read_group <= 7'd0;
        end else if (issue) begin
            read_group <= read_group + 7'd1;
            if (read_last) begin
                read_active <= 1'b0;
                read_ctx <= ~read_ctx;
            end
        end
    end

    // Layer 0 of the draining context
    wire [9:0] written_index = {read_ctx, 3'd0, read_group[5:0]};
    wire       read_color = issue & ~read_status;

    assign color_rd[0] = read_color & ~read_ctx & ~read_group[0];
    assign color_rd[1] = read_color & ~read_ctx & read_group[0];
    assign color_rd[2] = read_color & read_ctx & ~read_group[0];
    assign color_rd[3] = read_color & read_ctx & read_group[0];
    assign color_rd_addr = {3'd0, read_group[5:1]};

    always @(posedge clk) begin
        if (rst_sync) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
        end
    end

    // One-hot source of the beat: bank c0p0, c0p1, c1p0, c1p1, clear color 0, 1, counters 0, 1
    wire stage1_bank = ~stage1_status & stage1_written;
    wire stage1_clear = ~stage1_status & ~stage1_written;
    wire [7:0] stage1_select = {
        stage1_status & stage1_ctx,
        stage1_status & ~stage1_ctx,
        stage1_clear & stage1_ctx,
        stage1_clear & ~stage1_ctx,
        stage1_bank & stage1_ctx & stage1_parity,
        stage1_bank & stage1_ctx & ~stage1_parity,
        stage1_bank & ~stage1_ctx & stage1_parity,
        stage1_bank & ~stage1_ctx & ~stage1_parity
    };

    always @(posedge clk) begin
        stage1_status <= read_status;
        stage1_last <= read_last;
        stage1_ctx <= read_ctx;
        stage1_parity <= read_group[0];
        stage1_written <= layer_written[written_index];
        stage2_status <= stage1_status;
        stage2_last <= stage1_last;
        stage2_ctx <= stage1_ctx;
        stage2_select <= stage1_select;
    end

    // Select and substitute with registered one-hot selects, since rd_out arrives late
    wire [127:0] word_out = ({128{stage2_select[0]}} & color_rd_data[127:0])
                          | ({128{stage2_select[1]}} & color_rd_data[255:128])
                          | ({128{stage2_select[2]}} & color_rd_data[383:256])
                          | ({128{stage2_select[3]}} & color_rd_data[511:384])
                          | ({128{stage2_select[4]}} & {4{clear_color[31:0]}})
                          | ({128{stage2_select[5]}} & {4{clear_color[63:32]}})
                          | ({128{stage2_select[6]}} & snapshot[127:0])
                          | ({128{stage2_select[7]}} & snapshot[255:128]);
    wire [15:0]  index_out = stage2_ctx ? ctx_tile_index[31:16] : ctx_tile_index[15:0];

    wire [143:0] incoming_beat = {index_out, word_out};
    wire [2:0]   incoming_flags = {stage2_ctx, stage2_status, stage2_last};

    wire push = stage2_valid;
    wire pop = out_valid & tile_ready;
    wire out_free = ~out_valid | tile_ready;
    wire spare_occupied = spare_count != 2'd0;
    wire load_spare = out_free & spare_occupied;
    wire load_incoming = out_free & ~spare_occupied & push;
    wire keep_incoming = push & ~load_incoming;
    wire [1:0] spare_head_next = (spare_head == 2'd2) ? 2'd0 : spare_head + 2'd1;
    wire [1:0] spare_tail_next = (spare_tail == 2'd2) ? 2'd0 : spare_tail + 2'd1;

    // Write the tail entry on every push, so that tile_ready steers only the pointers. The tail
    // entry is always free then, because the issue credit caps the buffer at four beats.
    always @(posedge clk) begin
        if (push && spare_tail == 2'd0) begin
            spare0 <= incoming_beat;
            spare_flags0 <= incoming_flags;
        end
        if (push && spare_tail == 2'd1) begin
            spare1 <= incoming_beat;
            spare_flags1 <= incoming_flags;
        end
        if (push && spare_tail == 2'd2) begin
            spare2 <= incoming_beat;
            spare_flags2 <= incoming_flags;
        end
    end

    reg [143:0] spare_beat;
    reg [2:0]   spare_flags;

    always @* begin
        case (spare_head)
            2'd0: begin
                spare_beat = spare0;
                spare_flags = spare_flags0;
            end
            2'd1: begin
                spare_beat = spare1;
                spare_flags = spare_flags1;
            end
            default: begin
                spare_beat = spare2;
                spare_flags = spare_flags2;
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst_sync) begin
            spare_count <= 2'd0;
            spare_head <= 2'd0;
            spare_tail <= 2'd0;
        end else begin
            spare_count <= spare_count + {1'b0, keep_incoming} - {1'b0, load_spare};
            if (load_spare)
                spare_head <= spare_head_next;
            if (keep_incoming)
                spare_tail <= spare_tail_next;
        end
    end

    // Output register
    always @(posedge clk) begin
        if (rst_sync) begin
            out_valid <= 1'b0;
            out_flags <= 3'd0;
        end else begin
            if (out_free)
                out_valid <= spare_occupied | push;
            if (load_spare)
                out_flags <= spare_flags;
            else if (load_incoming)
                out_flags <= incoming_flags;
        end
    end

    always @(posedge clk) begin
        if (load_spare)
            out_beat <= spare_beat;
        else if (load_incoming)
            out_beat <= incoming_beat;
    end

    // No transfer while in reset
    assign tile_valid = out_valid & ~rst_sync;
    assign tile_data = out_beat[127:0];
    assign tile_index = out_beat[143:128];
    assign tile_status = out_flags[1];
    assign tile_last = out_flags[0];

    // Free the context when its last beat is taken
    assign drain_free = pop & out_flags[0];
    assign drain_free_ctx = out_flags[2];

endmodule
