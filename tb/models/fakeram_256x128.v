// Color bank model for simulation

module fakeram_256x128
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 128;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   reg    [8*256-1:0]       instance_name;
   reg    [31:0]            instance_seed;
   reg    [31:0]            byte_value;
   integer                  word;
   integer                  byte_index;
   integer                  j;

   function [31:0] scramble;
      input [31:0] value;
      reg   [31:0] x;
      begin
         x = value;
         x = x ^ (x >> 16);
         x = x * 32'h7feb352d;
         x = x ^ (x >> 15);
         x = x * 32'h846ca68b;
         x = x ^ (x >> 16);
         scramble = x;
      end
   endfunction

   // Fill every byte with a value taken from its own address and from this
   // instance's name, as in the odma_pkg Verification Report, section 2. A read
   // of the wrong word or of the wrong bank then returns data that differs from
   // the expected word in nearly every byte.
   initial begin
      $sformat(instance_name, "%m");
      instance_seed = 32'h811c9dc5;
      for (j = 255; j >= 0; j = j - 1) begin
         if (instance_name[8*j +: 8] != 8'h00)
            instance_seed = (instance_seed ^ {24'd0, instance_name[8*j +: 8]}) * 32'h01000193;
      end
      for (word = 0; word < WORD_DEPTH; word = word + 1) begin
         for (byte_index = 0; byte_index < BITS / 8; byte_index = byte_index + 1) begin
            byte_value = scramble(instance_seed ^ (word * (BITS / 8) + byte_index));
            mem[word][8*byte_index +: 8] = byte_value[7:0];
         end
      end
      rd_out = mem[WORD_DEPTH-1];
   end

   // Replace the word on a write, unlike the kit model, which ORs it in. The
   // read data holds its last value through cycles without a read.
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if (corrupt_mem_on_X_p &&
             ((^we_in === 1'bx) || (^addr_in === 1'bx))
            )
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
            rd_out <= {BITS{1'bx}};
            $display("warning: ce_in=1, we_in is %b, addr_in = %x in fakeram_256x128 %m", we_in, addr_in);
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end
         else
         begin
            rd_out <= mem[addr_in];
         end
      end
   end

endmodule
