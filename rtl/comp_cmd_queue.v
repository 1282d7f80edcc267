// Command queue

module comp_cmd_queue (
    input         clk,
    input         rst_sync,

    // Port side
    input         cmd_valid,
    output        cmd_ready,
    input  [63:0] cmd_data,

    // Head, decoded ahead
    output        head_valid,
    input         head_pop,
    output [35:0] head_data,
    output        head_tile_start,
    output        head_push_layer,
    output        head_push_clip,
    output        head_fill,
    output        head_pop_layer,
    output        head_pop_clip,
    output        head_end_tile,
    output        head_config,
    output        head_reserved,
    output        head_span_empty,
    output        head_span_bad,
    output        head_mix_reserved,
    output        head_compose_reserved,
    output        head_config_reserved
);

    localparam FLAGS = 14;
    localparam WIDTH = 36 + FLAGS;

    // Register the port ahead of the decode
    // The binner's budget leaves too little of the cycle for the span check, so
    // the command is held one cycle, and that register counts as a queue entry.
    reg        input_valid;
    reg [39:0] input_data;
    reg [2:0]  fill_count;

    wire accept = cmd_valid & cmd_ready;

    always @(posedge clk) begin
        if (rst_sync)
            input_valid <= 1'b0;
        else
            input_valid <= accept;
    end

    always @(posedge clk) begin
        if (cmd_ready)
            input_data <= {cmd_data[63:60], cmd_data[35:0]};
    end

    // Decode the held command
    wire [3:0] opcode = input_data[39:36];
    wire [5:0] first = input_data[5:0];
    wire [6:0] count = input_data[14:8];
    wire [7:0] span_end = {2'b00, first} + {1'b0, count};

    wire is_tile_start = opcode == 4'd1;
    wire is_push_layer = opcode == 4'd2;
    wire is_push_clip = opcode == 4'd3;
    wire is_fill = opcode == 4'd4;
    wire is_pop_layer = opcode == 4'd5;
    wire is_pop_clip = opcode == 4'd6;
    wire is_end_tile = opcode == 4'd7;
    wire is_config = opcode == 4'd8;
    wire is_reserved = (opcode == 4'd0) | (opcode > 4'd8);
    wire span_empty = count == 7'd0;
    wire span_bad = span_empty | (span_end > 8'd64);
    wire mix_reserved = input_data[15:12] > 4'd8;
    wire compose_reserved = input_data[11:8] > 4'd12;
    wire config_reserved = input_data[35:32] > 4'd3;

    wire [FLAGS-1:0] flags = {
        is_tile_start,
        is_push_layer,
        is_push_clip,
        is_fill,
        is_pop_layer,
        is_pop_clip,
        is_end_tile,
        is_config,
        is_reserved,
        span_empty,
        span_bad,
        mix_reserved,
        compose_reserved,
        config_reserved
    };

    wire [WIDTH-1:0] incoming = {flags, input_data[35:0]};

    // Four entries, written at the tail and read at the head
    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg [WIDTH-1:0] entry2;
    reg [WIDTH-1:0] entry3;
    reg [1:0]       head;
    reg [1:0]       tail;

    wire push = input_valid;

    // Write the free tail entry whether or not a command is held, so that input_valid steers only the pointers
    wire tail_free = fill_count != 3'd4;
    wire [3:0] write_entry = {4{tail_free}} & (4'b0001 << tail);

    always @(posedge clk) begin
        if (write_entry[0])
            entry0 <= incoming;
        if (write_entry[1])
            entry1 <= incoming;
        if (write_entry[2])
            entry2 <= incoming;
        if (write_entry[3])
            entry3 <= incoming;
    end

    always @(posedge clk) begin
        if (rst_sync) begin
            fill_count <= 3'd0;
            head <= 2'd0;
            tail <= 2'd0;
        end else begin
            fill_count <= fill_count + {2'b00, push} - {2'b00, head_pop};
            if (head_pop)
                head <= head + 2'd1;
            if (push)
                tail <= tail + 2'd1;
        end
    end

    reg [WIDTH-1:0] head_entry;

    always @* begin
        case (head)
            2'd0: head_entry = entry0;
            2'd1: head_entry = entry1;
            2'd2: head_entry = entry2;
            default: head_entry = entry3;
        endcase
    end

    // No transfer while in reset
    assign cmd_ready = ({1'b0, fill_count} + {3'b000, input_valid} < 4'd4) & ~rst_sync;

    assign head_valid = fill_count != 3'd0;
    assign head_data = head_entry[35:0];
    assign head_tile_start = head_entry[36 + 13];
    assign head_push_layer = head_entry[36 + 12];
    assign head_push_clip = head_entry[36 + 11];
    assign head_fill = head_entry[36 + 10];
    assign head_pop_layer = head_entry[36 + 9];
    assign head_pop_clip = head_entry[36 + 8];
    assign head_end_tile = head_entry[36 + 7];
    assign head_config = head_entry[36 + 6];
    assign head_reserved = head_entry[36 + 5];
    assign head_span_empty = head_entry[36 + 4];
    assign head_span_bad = head_entry[36 + 3];
    assign head_mix_reserved = head_entry[36 + 2];
    assign head_compose_reserved = head_entry[36 + 1];
    assign head_config_reserved = head_entry[36 + 0];

endmodule
