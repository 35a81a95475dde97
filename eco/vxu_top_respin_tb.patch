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
