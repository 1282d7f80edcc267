// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

   localparam CHAINS = 24;
   localparam HISTORY = 2048;
   localparam EXTRA = 400;

   reg          clk = 1'b0;
   reg  [23:0]  scan_in = 24'd0;
   wire [23:0]  scan_out;
   wire         cmd_ready;
   wire         pix_ready;
   wire         tile_valid;
   wire         tile_last;
   wire         tile_status;
   wire [127:0] tile_data;
   wire [15:0]  tile_index;

   comp_slice dut (
      .clk         (clk),
      .rst_n       (1'b1),
      .scan_en     (1'b1),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .cmd_valid   (1'b0),
      .cmd_ready   (cmd_ready),
      .cmd_data    (64'd0),
      .pix_valid   (1'b0),
      .pix_ready   (pix_ready),
      .pix_data    (160'd0),
      .tile_valid  (tile_valid),
      .tile_ready  (1'b1),
      .tile_data   (tile_data),
      .tile_index  (tile_index),
      .tile_status (tile_status),
      .tile_last   (tile_last)
   );

   // 100 MHz, the shift mode clock
   always #5 clk = ~clk;

   reg  [16:0]        chain_table [0:CHAINS-1];
   reg  [HISTORY-1:0] history [0:CHAINS-1];
   reg  [31:0]        state [0:CHAINS-1];
   integer            length [0:CHAINS-1];
   integer            checked [0:CHAINS-1];
   integer            errors [0:CHAINS-1];
   integer            first_error [0:CHAINS-1];
   reg  [8*512-1:0]   table_file;
   integer            chain;
   integer            cycle;
   integer            cycles;
   integer            longest;
   integer            total_errors;
   integer            failed_chains;
   reg                expected;

   function [31:0] xorshift;
      input [31:0] value;
      reg   [31:0] x;
      begin
         x = value;
         x = x ^ (x << 13);
         x = x ^ (x >> 17);
         x = x ^ (x << 5);
         xorshift = x;
      end
   endfunction

   initial begin
      // Read the chain lengths and inversions traced from the netlist
      if (!$value$plusargs("table=%s", table_file)) begin
         $display("FAIL: scan shift: no +table= given");
         $finish;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1)
         chain_table[chain] = 17'h1ffff;
      $readmemh(table_file, chain_table);
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
         length[chain] = chain_table[chain][15:0];
         if (chain_table[chain] === 17'h1ffff || length[chain] == 0 || length[chain] > HISTORY - EXTRA) begin
            $display("FAIL: scan shift: no usable length for chain %0d in %0s", chain, table_file);
            $finish;
         end
         if (length[chain] > longest)
            longest = length[chain];
         state[chain] = 32'h9e3779b9 * (chain + 1);
         history[chain] = {HISTORY{1'b0}};
         checked[chain] = 0;
         errors[chain] = 0;
         first_error[chain] = -1;
      end
      cycles = longest + EXTRA;
      $display("scan shift: %0d chains, longest %0d flops, shifting %0d cycles with scan_en = 1", CHAINS, longest, cycles);

      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
         // Drive the next pattern bit into every chain
         for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain] = xorshift(state[chain]);
            history[chain][cycle] = state[chain][0];
            scan_in[chain] = state[chain][0];
         end

         // Compare each output with the bit shifted in one chain length earlier
         @(negedge clk);
         for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (cycle + 1 >= length[chain]) begin
               expected = history[chain][cycle + 1 - length[chain]] ^ chain_table[chain][16];
               checked[chain] = checked[chain] + 1;
               if (scan_out[chain] !== expected) begin
                  errors[chain] = errors[chain] + 1;
                  if (first_error[chain] < 0)
                     first_error[chain] = cycle + 1;
               end
            end
         end
         if ((cycle + 1) % 200 == 0 || cycle + 1 == cycles) begin
            total_errors = 0;
            for (chain = 0; chain < CHAINS; chain = chain + 1)
               total_errors = total_errors + errors[chain];
            $display("scan shift: %0d of %0d cycles, %0d mismatches so far", cycle + 1, cycles, total_errors);
         end
      end

      // Report each chain
      failed_chains = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
         if (errors[chain] == 0 && checked[chain] > 0)
            $display("scan shift: chain %2d: %0d flops, %0s output, %0d bits checked, 0 mismatches, pass",
                     chain, length[chain], chain_table[chain][16] ? "inverted" : "true", checked[chain]);
         else begin
            failed_chains = failed_chains + 1;
            $display("FAIL: scan shift: chain %2d: %0d flops, %0d of %0d bits wrong, first after %0d edges",
                     chain, length[chain], errors[chain], checked[chain], first_error[chain]);
         end
      end
      if (failed_chains == 0)
         $display("scan shift: PASS, every chain shows its pattern after exactly its length");
      else
         $display("FAIL: scan shift: %0d of %0d chains wrong", failed_chains, CHAINS);
      $finish;
   end

endmodule
