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
