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
@@ -1438,6 +1441,7 @@
   `include "vxu_tb_tests.svh"
   `include "vxu_tb_meet.svh"
   `include "vxu_tb_resets.svh"
+  `include "vxu_tb_cancel.svh"
 
   initial begin
     initialise();
@@ -1463,6 +1467,7 @@
       "core_reset":  test_core_reset();
       "axi_reset":   test_axi_reset();
       "both_resets": test_both_resets();
+      "cancelled_arm": test_cancelled_arm();
       default:       fail({"unknown test ", test_name});
     endcase
     drain();
diff -ruN a/tb/vxu_tb_cancel.svh b/tb/vxu_tb_cancel.svh
--- a/tb/vxu_tb_cancel.svh
+++ b/tb/vxu_tb_cancel.svh
@@ -0,0 +1,74 @@
+  // CORE RESET: AN ARM AFTER A CANCELLED INJECTION
+  // An injection is pending when a core reset starts in cycle r, and a second arm is presented for
+  // edge x = r + rel. At r + 1 the first one still reads as pending, so the arm is refused whole. At
+  // r + 2 it reads as cancelled, so the fields are written, but the arm does not act. From r + 3 the
+  // ready outputs are low, so the write waits for the end of the reset and then arms.
+  task automatic arms_after_cancel();
+    for (int rel = 1; rel <= 4; rel++) begin
+      int b;
+      int x;
+      int r;
+      int q;
+      int e;
+      int n;
+      int write_id;
+      int read_id;
+      bit held;
+      string where;
+      issue_t item;
+      vector_t clean;
+
+      // PENDING INJECTION, RESET AND SECOND ARM
+      clear_errors();
+      arm(3'd1, INJ_ADD, 7'd45, b);
+      x = first_half_from(b + 12);
+      r = x - rel;
+      q = r + 8;
+      where = $sformatf("arm at edge r + %0d", rel);
+      held = x > core_ready_fall(r);
+      e = held ? core_access_edge(r) : x;
+      plan_core_reset(r);
+      write_id = plan_write_split(ADDR_INJECT, inject_value(1, 3'd6, INJ_ADD, 7'd100), 4'hF, x, x);
+      read_id = plan_read(ADDR_INJECT, x);
+
+      // ADD OPERATIONS FROM CYCLE q
+      // Every other cycle, so that none is dropped with fewer than eight tiles. A held arm can be
+      // taken from cycle e + 4, so the operation in cycle n is the first that can take it.
+      n = held ? e + 4 : q + 10;
+      for (int c = q; c <= n - 2; c += 2)
+        plan_issue(c, op_item(OP_ADD, W8, noise_vector(), noise_vector()));
+      item = op_item(OP_ADD, W8, noise_vector(), noise_vector());
+      plan_issue(n, item);
+      clean = vector_result(item.op, item.width, item.a, item.b);
+
+      // OUTCOME
+      wait_until(n + latency(OP_ADD, tiles));
+      expect_signal($sformatf("injected bit of the ADD in cycle n after the %s", where),
+                    res_data[6 * SLICE_BITS + 100], clean[6 * SLICE_BITS + 100] ^ held);
+      wait_until(n + 20);
+      expect_write(write_id, e, where);
+      expect_read(read_id, e, inject_value(rel == 1, 3'd1, INJ_ADD, 7'd45), $sformatf("INJECT read with the %s", where));
+      expect_register(ADDR_INJECT, rel == 1 ? inject_value(0, 3'd1, INJ_ADD, 7'd45) : inject_value(0, 3'd6, INJ_ADD, 7'd100),
+                      $sformatf("INJECT after the %s", where));
+      expect_register(ADDR_ERR_RESIDUE, 32'(held), $sformatf("faults after the %s", where));
+      expect_register(ADDR_LOG, held ? log_value(ERR_RESIDUE, 3'd6, 4'd12, OP_ADD, W8) : 32'h0,
+                      $sformatf("LOG after the %s", where));
+
+      // NEXT ARM ACTS
+      // The cancelled injection must not refuse an arm after the reset.
+      clear_errors();
+      arm(3'd4, INJ_ADD, 7'd20, b);
+      wait_until(b + 4);
+      issue_op(OP_ADD, W8, noise_vector(), noise_vector());
+      idle(12);
+      expect_register(ADDR_ERR_RESIDUE, 32'h1, $sformatf("faults of an arm after the %s", where));
+      expect_register(ADDR_LOG, log_value(ERR_RESIDUE, 3'd4, 4'd2, OP_ADD, W8),
+                      $sformatf("LOG of an arm after the %s", where));
+    end
+    clear_errors();
+  endtask
+
+  task automatic test_cancelled_arm();
+    arms_after_cancel();
+    read_all();
+  endtask
