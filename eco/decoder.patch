--- a/rtl/top_config.sv
+++ b/rtl/top_config.sv
@@ -50,6 +50,7 @@
   output logic [PARTS-1:0][CODE_INDEX_W-1:0] seed_index
 );
 
+  localparam logic [3:0] WORD_FILLER = 4'd0;
   localparam logic [3:0] WORD_STATE = 4'd1;
   localparam logic [3:0] WORD_POSITION = 4'd2;
   localparam logic [3:0] WORD_WINDOW = 4'd3;
@@ -62,6 +63,7 @@
   localparam logic [HALF-1:0] LOW_BEFORE_FULL = {{(HALF-1){1'b1}}, 1'b0};
 
   logic                             registered_ready;
+  logic                             filler;
   logic                             port_new;
   logic                             port_held;
   logic                             port_valid;
@@ -144,8 +146,14 @@
   // A word that cannot move is marked in a second register.
   assign cfg_ready = registered_ready & port_live;
 
+  // Drop filler words at the port
+  // A word of type 0 pads a packet to a whole burst. It is taken like any
+  // other word but never marked valid, so it costs no cycle and the block
+  // behaves as if cfg_valid had been 0 at its edge.
+  assign filler = cfg_data[63:60] == WORD_FILLER;
+
   always_ff @(posedge clk) begin
-    port_new <= cfg_valid & cfg_ready;
+    port_new <= cfg_valid & cfg_ready & ~filler;
   end
 
   always_ff @(posedge clk) begin
