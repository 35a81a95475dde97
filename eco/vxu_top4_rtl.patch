diff --git a/rtl/vxu_top.sv b/rtl/vxu_top4.sv
similarity index 97%
rename from rtl/vxu_top.sv
rename to rtl/vxu_top4.sv
index b39a6c1..3793df5 100644
--- a/rtl/vxu_top.sv
+++ b/rtl/vxu_top4.sv
@@ -1,8 +1,8 @@
-// Fowey-VXU top: operand and result staging, error collection and registers around the tiles.
-module vxu_top
+// Fowey-VXU four-tile top: the block top built with four tiles under its own cell name.
+module vxu_top4
   import vxu_pkg::*;
 #(
-  parameter int  TILES       = 8,
+  parameter int  TILES       = 4,
   localparam int SCAN_CHAINS = TILE_CHAINS * TILES + TOP_CHAINS
 ) (
   input  logic                   clk,
@@ -48,7 +48,7 @@ module vxu_top
 );
 
   if (TILES < 4 || TILES > 8) begin : g_tiles_out_of_range
-    $fatal(1, "vxu_top: TILES is %0d, and only 4 to 8 tiles are supported", TILES);
+    $fatal(1, "vxu_top4: TILES is %0d, and only 4 to 8 tiles are supported", TILES);
   end
 
   localparam int COLUMNS = (TILES + 1) / 2;
diff --git a/tb/vxu_tb.sv b/tb/vxu_tb.sv
index 1d3dcfe..ecbf3d9 100644
--- a/tb/vxu_tb.sv
+++ b/tb/vxu_tb.sv
@@ -40,7 +40,7 @@ module vxu_tb;
   logic [1:0]  s_axi_rresp;
   logic        scan_en;
 
-  vxu_top dut (
+  vxu_top4 dut (
     .clk           (clk),
     .rst_n         (rst_n),
     .iss_valid     (iss_valid),
@@ -1442,6 +1442,7 @@ module vxu_tb;
   `include "vxu_tb_meet.svh"
   `include "vxu_tb_resets.svh"
   `include "vxu_tb_cancel.svh"
+  `include "vxu_tb_sweep.svh"
 
   initial begin
     initialise();
@@ -1468,6 +1469,7 @@ module vxu_tb;
       "axi_reset":   test_axi_reset();
       "both_resets": test_both_resets();
       "cancelled_arm": test_cancelled_arm();
+      "inject_sweep": test_inject_sweep();
       default:       fail({"unknown test ", test_name});
     endcase
     drain();
