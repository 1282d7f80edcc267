// Pixel queue

module comp_pix_queue (
    input          clk,
    input          rst_sync,

    // Port side
    input          pix_valid,
    output         pix_ready,
    input  [159:0] pix_data,

    // Sequencer side
    output         beat_valid,
    output [159:0] beat_data,
    input          beat_take
);

    // Two entries, written at the tail and read at the head
    reg [159:0] entry0;
    reg [159:0] entry1;
    reg [1:0]   fill_count;
    reg         head;
    reg         tail;

    wire push = pix_valid & pix_ready;

    // Write the free tail entry whether or not a beat is offered, so that pix_valid steers only the pointers
    always @(posedge clk) begin
        if (pix_ready && !tail)
            entry0 <= pix_data;
        if (pix_ready && tail)
            entry1 <= pix_data;
    end

    always @(posedge clk) begin
        if (rst_sync) begin
            fill_count <= 2'd0;
            head <= 1'b0;
            tail <= 1'b0;
        end else begin
            fill_count <= fill_count + {1'b0, push} - {1'b0, beat_take};
            if (beat_take)
                head <= ~head;
            if (push)
                tail <= ~tail;
        end
    end

    // No transfer while in reset
    assign pix_ready = (fill_count != 2'd2) & ~rst_sync;

    assign beat_valid = fill_count != 2'd0;
    assign beat_data = head ? entry1 : entry0;

endmodule
