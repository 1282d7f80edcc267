// Bank port

module comp_bank_port #(
    parameter WIDTH = 128
) (
    input              clk,
    input              rst_sync,
    input              seq_rd,
    input  [7:0]       seq_addr,
    input              drain_rd,
    input  [7:0]       drain_addr,
    input              wr,
    input  [7:0]       wr_addr,
    input  [WIDTH-1:0] wd,
    output [WIDTH-1:0] rd_data,
    output [WIDTH-1:0] seq_data
);

    reg [7:0] addr_q;
    reg       we_q;
    reg       ce_q;
    reg       seq_q;
    reg       seq_valid_q;

    // Enables of this macro alone
    always @(posedge clk) begin
        if (rst_sync) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= wr | seq_rd | drain_rd;
            we_q <= wr;
        end
    end

    // Mark the cycle in which rd_out holds a sequencer read
    always @(posedge clk) begin
        if (rst_sync) begin
            seq_q <= 1'b0;
            seq_valid_q <= 1'b0;
        end else begin
            seq_q <= seq_rd & ~wr & ~drain_rd;
            seq_valid_q <= seq_q;
        end
    end

    // Load an address every cycle, the write taking precedence
    always @(posedge clk) begin
        if (wr)
            addr_q <= wr_addr;
        else if (drain_rd)
            addr_q <= drain_addr;
        else
            addr_q <= seq_addr;
    end

    generate
        if (WIDTH == 128) begin : color_bank
            comp_sram_color u_sram (
                .clk     (clk),
                .ce_in   (ce_q),
                .we_in   (we_q),
                .addr_in (addr_q),
                .wd_in   (wd),
                .rd_out  (rd_data)
            );
        end else begin : clip_bank
            comp_sram_clip u_sram (
                .clk     (clk),
                .ce_in   (ce_q),
                .we_in   (we_q),
                .addr_in (addr_q),
                .wd_in   (wd),
                .rd_out  (rd_data)
            );
        end
    endgenerate

    // Gate the read word at the macro, so that the lanes OR the banks together
    // instead of steering a wide select across the macro row.
    assign seq_data = rd_data & {WIDTH{seq_valid_q}};

endmodule
