diff -ruN a/rtl/vxu_top.sv b/rtl/vxu_top.sv
--- a/rtl/vxu_top.sv
+++ b/rtl/vxu_top.sv
@@ -2,7 +2,7 @@
 module vxu_top
   import vxu_pkg::*;
 #(
-  parameter int  TILES       = 8,
+  parameter int  TILES       = 4,
   localparam int SCAN_CHAINS = TILE_CHAINS * TILES + TOP_CHAINS
 ) (
   input  logic                   clk,
diff -ruN a/tb/vxu_tb.sv b/tb/vxu_tb.sv
--- a/tb/vxu_tb.sv
+++ b/tb/vxu_tb.sv
@@ -1442,6 +1442,7 @@
   `include "vxu_tb_meet.svh"
   `include "vxu_tb_resets.svh"
   `include "vxu_tb_cancel.svh"
+  `include "vxu_tb_sweep.svh"
 
   initial begin
     initialise();
@@ -1468,6 +1469,7 @@
       "axi_reset":   test_axi_reset();
       "both_resets": test_both_resets();
       "cancelled_arm": test_cancelled_arm();
+      "inject_sweep": test_inject_sweep();
       default:       fail({"unknown test ", test_name});
     endcase
     drain();
