--- a/rtl/comp_slice.v
+++ b/rtl/comp_slice.v
@@ -154,15 +154,15 @@
         .head_mix_reserved     (head_mix_reserved),
         .head_compose_reserved (head_compose_reserved),
         .head_config_reserved  (head_config_reserved),
-        .op_valid              (op_valid),
-        .op_type               (op_type),
-        .op_ctx                (op_ctx),
-        .op_level              (op_level),
-        .op_clip_level         (op_clip_level),
-        .op_clip_use           (op_clip_use),
-        .op_first              (op_first),
-        .op_count              (op_count),
-        .op_mode               (op_mode),
+        .offer_valid           (op_valid),
+        .offer_type            (op_type),
+        .offer_ctx             (op_ctx),
+        .offer_level           (op_level),
+        .offer_clip_level      (op_clip_level),
+        .offer_clip_use        (op_clip_use),
+        .offer_first           (op_first),
+        .offer_count           (op_count),
+        .offer_mode            (op_mode),
         .op_take               (op_take),
         .set_valid             (set_valid),
         .set_clip              (set_clip),
--- a/rtl/comp_stack_ctrl.v
+++ b/rtl/comp_stack_ctrl.v
@@ -24,16 +24,16 @@
     input              head_compose_reserved,
     input              head_config_reserved,
 
-    // Operation to the sequencer
-    output reg         op_valid,
-    output reg [2:0]   op_type,
-    output reg         op_ctx,
-    output reg [2:0]   op_level,
-    output reg [2:0]   op_clip_level,
-    output reg         op_clip_use,
-    output reg [5:0]   op_first,
-    output reg [6:0]   op_count,
-    output reg [15:0]  op_mode,
+    // Operation offered to the sequencer
+    output             offer_valid,
+    output     [2:0]   offer_type,
+    output             offer_ctx,
+    output     [2:0]   offer_level,
+    output     [2:0]   offer_clip_level,
+    output             offer_clip_use,
+    output     [5:0]   offer_first,
+    output     [6:0]   offer_count,
+    output     [15:0]  offer_mode,
     input              op_take,
 
     // Written-bit requests from the sequencer
@@ -94,6 +94,17 @@
     reg        config_flatten;
     reg        config_status;
 
+    // Operation slot
+    reg         op_valid;
+    reg [2:0]   op_type;
+    reg         op_ctx;
+    reg [2:0]   op_level;
+    reg [2:0]   op_clip_level;
+    reg         op_clip_use;
+    reg [5:0]   op_first;
+    reg [6:0]   op_count;
+    reg [15:0]  op_mode;
+
     // Context copies, behind the context clock gates
     reg [511:0] written0;
     reg [511:0] written1;
@@ -372,10 +383,13 @@
     end
 
     // Operation slot
+    // A handed operation that the sequencer takes in the same cycle skips the
+    // slot, so a tile's first command becomes active at the edge after its
+    // TILE_START and a one-cycle operation leaves no bubble behind it.
     always @(posedge clk) begin
         if (rst_sync)
             op_valid <= 1'b0;
-        else if (hand)
+        else if (hand && !op_take)
             op_valid <= 1'b1;
         else if (op_take)
             op_valid <= 1'b0;
@@ -394,6 +408,17 @@
         end
     end
 
+    // Offer the slot, else the operation being handed
+    assign offer_valid = op_valid | hand;
+    assign offer_type = op_valid ? op_type : hand_type;
+    assign offer_ctx = op_valid ? op_ctx : cur_ctx;
+    assign offer_level = op_valid ? op_level : hand_level;
+    assign offer_clip_level = op_valid ? op_clip_level : clip_top;
+    assign offer_clip_use = op_valid ? op_clip_use : clip_present;
+    assign offer_first = op_valid ? op_first : head_data[5:0];
+    assign offer_count = op_valid ? op_count : span_count;
+    assign offer_mode = op_valid ? op_mode : layer_mode[layer_top];
+
     // Context ownership
     always @(posedge clk) begin
         if (rst_sync) begin
