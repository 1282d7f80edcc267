// Four-state reset testbench

`timescale 1ns / 1ps

module reset_tb;

   localparam AFTER = 100;
   localparam OUTPUTS = 29;

   reg          clk = 1'b0;
   reg          rst_n = 1'b0;
   wire [23:0]  scan_out;
   wire         cmd_ready;
   wire         pix_ready;
   wire         tile_valid;
   wire         tile_last;
   wire         tile_status;
   wire [127:0] tile_data;
   wire [15:0]  tile_index;

   // Inputs idle, scan_en defined from the start
   comp_slice dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .scan_in     (24'd0),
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

   always #5 clk = ~clk;

   wire [OUTPUTS-1:0] control = {cmd_ready, pix_ready, tile_valid, tile_last, tile_status, scan_out};

   integer reset_cycles;
   integer rising_edges = 0;
   integer in_reset_checks = 0;
   integer after_checks = 0;
   integer value_errors = 0;
   integer data_unknown = 0;
   integer unknown_in_reset [0:OUTPUTS-1];
   integer unknown_after [0:OUTPUTS-1];
   integer failed_outputs;
   integer index;
   reg     released = 1'b0;

   function [8*16-1:0] output_name;
      input integer position;
      reg [8*16-1:0] text;
      begin
         case (position)
            28: output_name = "cmd_ready";
            27: output_name = "pix_ready";
            26: output_name = "tile_valid";
            25: output_name = "tile_last";
            24: output_name = "tile_status";
            default: begin
               $sformat(text, "scan_out[%0d]", position);
               output_name = text;
            end
         endcase
      end
   endfunction

   task expect_value;
      input [8*16-1:0] name;
      input            actual;
      input            wanted;
      begin
         if (actual !== wanted) begin
            value_errors = value_errors + 1;
            $display("FAIL: reset: %0d ns: %0s is %b, expected %b", $time, name, actual, wanted);
         end
      end
   endtask

   // Count rising edges, from the start while rst_n is low and again from its release
   always @(posedge clk)
      rising_edges = rising_edges + 1;

   // Check between the rising edges, from the third edge of reset on
   always @(negedge clk) begin
      if (released || rising_edges >= 3) begin
         if (released)
            after_checks = after_checks + 1;
         else
            in_reset_checks = in_reset_checks + 1;
         for (index = 0; index < OUTPUTS; index = index + 1) begin
            if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
               if (unknown_in_reset[index] + unknown_after[index] == 0)
                  $display("reset: %0d ns: %0s is %b, first time", $time, output_name(index), control[index]);
               if (released)
                  unknown_after[index] = unknown_after[index] + 1;
               else
                  unknown_in_reset[index] = unknown_in_reset[index] + 1;
            end
         end
      end

      // Ready and valid low from the second edge of reset to the second edge after it
      if (!released && rising_edges >= 2 || released && rising_edges < 2) begin
         expect_value("cmd_ready", cmd_ready, 1'b0);
         expect_value("pix_ready", pix_ready, 1'b0);
         expect_value("tile_valid", tile_valid, 1'b0);
      end

      // No tile comes out of an idle block, and the first command is taken at the third edge
      if (released && rising_edges >= 2) begin
         expect_value("tile_valid", tile_valid, 1'b0);
         if (rising_edges == 2)
            expect_value("cmd_ready", cmd_ready, 1'b1);
         if (^{tile_data, tile_index} === 1'bx)
            data_unknown = data_unknown + 1;
      end
   end

   initial begin
      for (index = 0; index < OUTPUTS; index = index + 1) begin
         unknown_in_reset[index] = 0;
         unknown_after[index] = 0;
      end
      if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
         $display("FAIL: reset: no +reset_cycles= given");
         $finish;
      end

      // Hold rst_n low from time 0 for the minimum length
      $display("reset: every flop unknown, rst_n low for %0d cycles, scan_en = 0, inputs idle", reset_cycles);
      wait (rising_edges == reset_cycles);
      @(negedge clk);
      #1;
      $display("reset: %0d rising edges in reset, %0d checks of %0d control outputs", rising_edges, in_reset_checks, OUTPUTS);
      rst_n = 1'b1;
      rising_edges = 0;
      released = 1'b1;
      $display("reset: rst_n released at %0d ns", $time);

      // Run on with the inputs idle
      while (rising_edges < AFTER) begin
         @(negedge clk);
         if (rising_edges % 25 == 0)
            $display("reset: %0d edges after release, %0d checks", rising_edges, after_checks);
      end

      // Report each output that was ever unknown
      failed_outputs = 0;
      for (index = OUTPUTS - 1; index >= 0; index = index - 1) begin
         if (unknown_in_reset[index] + unknown_after[index] > 0) begin
            failed_outputs = failed_outputs + 1;
            $display("FAIL: reset: %0s unknown in %0d of %0d cycles of reset and %0d of %0d after it",
                     output_name(index), unknown_in_reset[index], in_reset_checks, unknown_after[index], after_checks);
         end
      end
      $display("reset: tile_data or tile_index unknown in %0d of %0d cycles after reset, with tile_valid low (not judged)",
               data_unknown, AFTER - 1);
      if (failed_outputs == 0 && value_errors == 0)
         $display("reset: PASS, %0d control outputs known from the third edge of reset to %0d edges after it",
                  OUTPUTS, AFTER);
      else
         $display("FAIL: reset: %0d of %0d control outputs unknown, %0d wrong values", failed_outputs, OUTPUTS, value_errors);
      $finish;
   end

endmodule
