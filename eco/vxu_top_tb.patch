diff -ruN a/tb/vxu_tb.sv b/tb/vxu_tb.sv
--- a/tb/vxu_tb.sv
+++ b/tb/vxu_tb.sv
@@ -807,23 +807,26 @@
   endtask
 
   // READY EDGES
-  // The slave can accept in cycle c unless the register edge e that starts its register cycle samples
-  // s_axi_aresetn low, or rst_n was low in cycle e - 2. A core reset from cycle r to q - 1 therefore
-  // holds the ready outputs low from the first register edge after edge r + 1 to the first after
-  // edge q + 1, and a handshake at the first of these is still accepted.
+  // The slave can accept in cycle c unless s_axi_aresetn is low in that cycle, the register edge e
+  // that starts its register cycle samples s_axi_aresetn low, or rst_n was low in cycle e - 2 or
+  // e - 1. A core reset from cycle r to q - 1 therefore holds the ready outputs low from the first
+  // register edge after edge r to the first after edge q + 1, and a handshake at the first of these
+  // is still accepted.
   function automatic bit ready_expected(int c);
     int e;
     e = register_edge_of(c);
+    if (!axi_trace[c])
+      return 0;
     if (axi_low_last[e] == e)
       return 0;
-    if (core_reset_within(e - 2, e - 2))
+    if (core_reset_within(e - 2, e - 1))
       return 0;
     return 1;
   endfunction
 
   // First register edge with the ready outputs low after a core reset from cycle r.
   function automatic int core_ready_fall(int r);
-    return first_half_from(r + 2);
+    return first_half_from(r + 1);
   endfunction
 
   // Edge that accepts an access presented from the first cycle after a core reset from cycle r: the
