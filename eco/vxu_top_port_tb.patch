diff -ruN a/tb/vxu_tb.sv b/tb/vxu_tb.sv
--- a/tb/vxu_tb.sv
+++ b/tb/vxu_tb.sv
@@ -645,10 +645,11 @@
   endtask
 
   // CORE REGISTER UPDATE
-  // A clear written at edge b acts only if rst_n is high in cycles b - 2 to b + 3 and edges b + 2
-  // and b + 4 sample s_axi_aresetn high.
+  // A clear written at edge b acts only if rst_n is high in cycles b - 2 and b - 1. A core reset
+  // that starts later clears the same registers at its edge r + 2, and a register reset never
+  // stops a clear once its write has taken effect.
   function automatic bit clear_acts(int b);
-    return !core_reset_within(b - 2, b + 3) && axi_trace[b + 1] && axi_trace[b + 3];
+    return !core_reset_within(b - 2, b - 1);
   endfunction
 
   function automatic event_t lowest_event(event_t arriving [$]);
@@ -661,8 +662,9 @@
   endfunction
 
   // State after edge k. Events reaching collection at edge k - 1 set STATUS and the log, and their
-  // counters take them one edge later. A core reset clears everything at every edge whose cycle
-  // before has the registered rst_n low.
+  // counters take them one edge later. A clear written at edge b acts on STATUS and the log at edge
+  // b + 2 and on the counters and OPS at edge b + 3. A core reset clears everything at every edge
+  // whose cycle before has the registered rst_n low.
   task automatic core_update(int k);
     event_t arriving [$];
     event_t counted [$];
@@ -688,13 +690,13 @@
     log_clear = 0;
     count_clear = 0;
     foreach (clears[i]) begin
-      if (clears[i].group == GROUP_STATUS && clears[i].b + 6 == k && clear_acts(clears[i].b))
+      if (clears[i].group == GROUP_STATUS && clears[i].b + 2 == k && clear_acts(clears[i].b))
         clear_bits |= clears[i].bits;
-      if (clears[i].group == GROUP_LOG && clears[i].b + 6 == k && clear_acts(clears[i].b))
+      if (clears[i].group == GROUP_LOG && clears[i].b + 2 == k && clear_acts(clears[i].b))
         log_clear = 1;
-      if (clears[i].group == GROUP_COUNT && clears[i].b + 7 == k && clear_acts(clears[i].b))
+      if (clears[i].group == GROUP_COUNT && clears[i].b + 3 == k && clear_acts(clears[i].b))
         count_clear = 1;
-      if (clears[i].b + 7 > k)
+      if (clears[i].b + 3 > k)
         kept.push_back(clears[i]);
     end
     clears = kept;
@@ -808,10 +810,10 @@
 
   // READY EDGES
   // The slave can accept in cycle c unless s_axi_aresetn is low in that cycle, the register edge e
-  // that starts its register cycle samples s_axi_aresetn low, or rst_n was low in cycle e - 2 or
-  // e - 1. A core reset from cycle r to q - 1 therefore holds the ready outputs low from the first
-  // register edge after edge r to the first after edge q + 1, and a handshake at the first of these
-  // is still accepted.
+  // that starts its register cycle samples s_axi_aresetn low, or rst_n is low in cycle e - 2, e - 1
+  // or e. The ready outputs take rst_n of cycle e through a latch that is open in that cycle, so a
+  // core reset from a register edge r lowers them within cycle r, and one from the cycle after a
+  // register edge lowers them at edge r + 1. They rise at the first register edge after edge q + 1.
   function automatic bit ready_expected(int c);
     int e;
     e = register_edge_of(c);
@@ -819,14 +821,15 @@
       return 0;
     if (axi_low_last[e] == e)
       return 0;
-    if (core_reset_within(e - 2, e - 1))
+    if (core_reset_within(e - 2, e))
       return 0;
     return 1;
   endfunction
 
-  // First register edge with the ready outputs low after a core reset from cycle r.
+  // Last register edge that still takes a handshake around a core reset from cycle r: edge r + 1
+  // where it is a register edge, and edge r otherwise, because the ready outputs fall in cycle r.
   function automatic int core_ready_fall(int r);
-    return first_half_from(r + 1);
+    return is_first_half(r + 1) ? r + 1 : r;
   endfunction
 
   // Edge that accepts an access presented from the first cycle after a core reset from cycle r: the
@@ -854,12 +857,13 @@
         fail("AXI output not low in the register reset");
       return;
     end
-    if (s_axi_bvalid !== slave_bvalid)
-      fail($sformatf("s_axi_bvalid %b, expected %b", s_axi_bvalid, slave_bvalid));
+    // BVALID and RVALID fall with s_axi_aresetn, so a waiting response is dropped at edge a.
+    if (s_axi_bvalid !== (slave_bvalid && axi_trace[k]))
+      fail($sformatf("s_axi_bvalid %b, expected %b", s_axi_bvalid, slave_bvalid && axi_trace[k]));
     if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
       fail("s_axi_bresp not OKAY");
-    if (s_axi_rvalid !== slave_rvalid)
-      fail($sformatf("s_axi_rvalid %b, expected %b", s_axi_rvalid, slave_rvalid));
+    if (s_axi_rvalid !== (slave_rvalid && axi_trace[k]))
+      fail($sformatf("s_axi_rvalid %b, expected %b", s_axi_rvalid, slave_rvalid && axi_trace[k]));
     if (s_axi_rvalid === 1'b1 && slave_rvalid) begin
       if (s_axi_rresp !== 2'b00)
         fail("s_axi_rresp not OKAY");
@@ -925,8 +929,8 @@
 
   // AXI MASTER
   // Transfers are dropped from the register edge that samples s_axi_aresetn low, as the valid
-  // outputs must be low while the reset is seen. Until that edge they run on, so a handshake can
-  // meet edge a.
+  // outputs must be low while the reset is seen. Until that edge they run on, so a transfer is
+  // still offered for edge a, where the slave takes and completes nothing.
   task automatic master_drive();
     if (axi_low_last[cycle] == cycle) begin
       if (write_busy)
@@ -1439,6 +1443,7 @@
 
   // TESTS
   `include "vxu_tb_tests.svh"
+  `include "vxu_tb_port.svh"
   `include "vxu_tb_meet.svh"
   `include "vxu_tb_resets.svh"
   `include "vxu_tb_cancel.svh"
@@ -1464,6 +1469,9 @@
       "registers":   test_registers();
       "resets":      test_resets();
       "meet":        test_meet();
+      "port_clear":  test_port_clear();
+      "port_core_reset": test_port_core_reset();
+      "port_axi_reset": test_port_axi_reset();
       "core_reset":  test_core_reset();
       "axi_reset":   test_axi_reset();
       "both_resets": test_both_resets();
diff -ruN a/tb/vxu_tb_cancel.svh b/tb/vxu_tb_cancel.svh
--- a/tb/vxu_tb_cancel.svh
+++ b/tb/vxu_tb_cancel.svh
@@ -1,8 +1,8 @@
   // CORE RESET: AN ARM AFTER A CANCELLED INJECTION
   // An injection is pending when a core reset starts in cycle r, and a second arm is presented for
-  // edge x = r + rel. At r + 1 the first one still reads as pending, so the arm is refused whole. At
-  // r + 2 it reads as cancelled, so the fields are written, but the arm does not act. From r + 3 the
-  // ready outputs are low, so the write waits for the end of the reset and then arms.
+  // edge x = r + rel. At r + 1 the first one still reads as pending, so the arm is refused whole.
+  // From r + 2 on the ready outputs are low by edge x, so the write waits for the end of the reset
+  // and then arms.
   task automatic arms_after_cancel();
     for (int rel = 1; rel <= 4; rel++) begin
       int b;
diff -ruN a/tb/vxu_tb_meet.svh b/tb/vxu_tb_meet.svh
--- a/tb/vxu_tb_meet.svh
+++ b/tb/vxu_tb_meet.svh
@@ -152,7 +152,7 @@
           default:     b = plan_write(ADDR_COUNT_CLEAR, 32'h1, cycle + 6);
         endcase
         id = plan_read(targets[t], b + offset);
-        expect_read(id, b + offset, offset <= 6 ? earlier : 32'h0,
+        expect_read(id, b + offset, offset <= 2 ? earlier : 32'h0,
                     $sformatf("register %02h read %0d cycles after its clear", targets[t], offset));
         check_plans();
       end
@@ -230,9 +230,9 @@
   endtask
 
   // A CLEAR AND AN EVENT
-  // The event reaches collection at edge b + d.
+  // The event reaches collection at edge b + d, and is kept from d = 1 on.
   task automatic clears_against_events();
-    for (int d = 2; d <= 8; d++) begin
+    for (int d = -2; d <= 4; d++) begin
       int b;
       clear_errors();
       preload_event(5'h1F);
@@ -240,10 +240,10 @@
       plan_issue(b + d - 2, illegal_item(d));
       wait_until(b + 14);
       check_plans();
-      expect_register(ADDR_STATUS, d >= 5 ? 32'h10 : 32'h0, $sformatf("STATUS clear with an event at b + %0d", d));
+      expect_register(ADDR_STATUS, d >= 1 ? 32'h10 : 32'h0, $sformatf("STATUS clear with an event at b%s", signed_text(d)));
     end
     for (int full = 0; full < 2; full++)
-      for (int d = 2; d <= 8; d++) begin
+      for (int d = -2; d <= 4; d++) begin
         int b;
         issue_t item;
         clear_errors();
@@ -254,10 +254,10 @@
         plan_issue(b + d - 2, item);
         wait_until(b + 14);
         check_plans();
-        expect_register(ADDR_LOG, d >= 5 ? log_value(ERR_ILLEGAL, 0, 0, item.op, item.width) : 32'h0,
-                        $sformatf("LOG clear with an event at b + %0d", d));
+        expect_register(ADDR_LOG, d >= 1 ? log_value(ERR_ILLEGAL, 0, 0, item.op, item.width) : 32'h0,
+                        $sformatf("LOG clear with an event at b%s", signed_text(d)));
       end
-    for (int d = 2; d <= 8; d++) begin
+    for (int d = -2; d <= 4; d++) begin
       int b;
       clear_errors();
       preload_event(5'h1F);
@@ -268,8 +268,8 @@
       plan_issue(b + d - latency(OP_ADD, tiles) - 1, op_item(OP_ADD, W8, noise_vector(), noise_vector()));
       wait_until(b + 16);
       check_plans();
-      expect_register(ADDR_ERR_ILLEGAL, d >= 5 ? 32'h1 : 32'h0, $sformatf("counter clear with an event at b + %0d", d));
-      expect_register(ADDR_OPS_LO, d >= 5 ? 32'h1 : 32'h0, $sformatf("counter clear with a check flag at b + %0d", d));
+      expect_register(ADDR_ERR_ILLEGAL, d >= 1 ? 32'h1 : 32'h0, $sformatf("counter clear with an event at b%s", signed_text(d)));
+      expect_register(ADDR_OPS_LO, d >= 1 ? 32'h1 : 32'h0, $sformatf("counter clear with a check flag at b%s", signed_text(d)));
     end
     clear_errors();
   endtask
diff -ruN a/tb/vxu_tb_resets.svh b/tb/vxu_tb_resets.svh
--- a/tb/vxu_tb_resets.svh
+++ b/tb/vxu_tb_resets.svh
@@ -195,10 +195,10 @@
         id = plan_read(targets[t], e);
         accepted = e <= core_ready_fall(r) ? e : core_access_edge(r);
         case (targets[t])
-          ADDR_STATUS: wanted = (rel <= 2 ? 32'h10 : 32'h0) | (rel <= 1 ? 32'h100 : 32'h0);
+          ADDR_STATUS: wanted = rel <= 1 ? 32'h110 : 32'h0;
           ADDR_INJECT: wanted = inject_value(rel <= 1, 3'd0, INJ_SUM, 7'd1);
-          ADDR_LOG:    wanted = rel <= 2 ? log_before : 32'h0;
-          default:     wanted = rel <= 2 ? 32'h1 : 32'h0;
+          ADDR_LOG:    wanted = rel <= 1 ? log_before : 32'h0;
+          default:     wanted = rel <= 1 ? 32'h1 : 32'h0;
         endcase
         wait_until(r + 1);
         expect_signal("err_irq in cycle r + 1", err_irq, 1'b1);
@@ -262,9 +262,9 @@
   endtask
 
   // CORE RESET: A CLEAR, ARM OR CTRL WRITE AT EDGE x = r - d
-  // Every d from which the write is still accepted at x. Only a request with rst_n high in cycles
-  // x - 2 to x + 3 acts, the values are written whatever happens, and nothing written before the
-  // reset acts after it.
+  // Every d from which the write is still accepted at x. Only a clear with rst_n high in cycles
+  // x - 2 and x - 1, or an arm with rst_n high in cycles x - 2 to x + 3, acts, the values are
+  // written whatever happens, and nothing written before the reset acts after it.
   task automatic writes_near_core_reset();
     for (int kind = 0; kind < 5; kind++)
       for (int d = -3; d <= 9; d++) begin
@@ -469,7 +469,7 @@
   endtask
 
   // REGISTER RESET: A CLEAR OR ARM AT EDGE x = a - da
-  // It acts only if edges x + 2 and x + 4 sample s_axi_aresetn high.
+  // A clear always acts. An arm acts only if edges x + 2 and x + 4 sample s_axi_aresetn high.
   task automatic writes_near_register_reset();
     for (int kind = 0; kind < 4; kind++)
       for (int da = 2; da <= 8; da += 2)
@@ -490,7 +490,7 @@
           endcase
           a = x + da;
           plan_axi_reset(p ? a - 1 : a - 2);
-          acts = da >= 6;
+          acts = kind < 3 || da >= 6;
           if (kind == 3) begin
             plan_issue(a - 1, op_item(OP_ADD, W8, noise_vector(), noise_vector()));
             plan_issue(a + 1, op_item(OP_ADD, W8, noise_vector(), noise_vector()));
@@ -549,7 +549,7 @@
       plan_axi_reset(a - 2);
       plan_core_reset(a + 10);
       id = plan_read(ADDR_STATUS, a + 10);
-      expect_read(id, a + 10, da >= 6 ? 32'h0 : 32'h10, $sformatf("STATUS clear at edge a-%0d before a core reset", da));
+      expect_read(id, a + 10, 32'h0, $sformatf("STATUS clear at edge a-%0d before a core reset", da));
       wait_until(a + 30);
       check_plans();
     end
diff -ruN a/tb/vxu_tb_sweep.svh b/tb/vxu_tb_sweep.svh
--- a/tb/vxu_tb_sweep.svh
+++ b/tb/vxu_tb_sweep.svh
@@ -17,10 +17,10 @@
   // One injection at a time. The arm takes effect at register edge b and the operation is issued in
   // cycle b + 4, the first that can take it. With latency L its flag is driven in cycle b + L + 5, and
   // the log holds the event from edge b + L + 6. The log is read at the first register edge r from
-  // b + L + 7. Its clear is written at edge r - 6, so that it acts at edge r and the read accepted at
-  // that edge still returns the entry. The next arm takes effect at edge r + 2. A clear written at or
-  // after the read would add two cycles or more to every injection and take the sweep past the
-  // watchdog's cycle limit.
+  // b + L + 7. Its clear is written at edge r - 6 and acts at edge r - 4, ahead of the event, so the
+  // read accepted at edge r returns this entry alone. The next arm takes effect at edge r + 2. A
+  // clear written at or after the read would add two cycles or more to every injection and take the
+  // sweep past the watchdog's cycle limit.
   int          sweep_counts [6];
   int          sweep_next_arm;
   int          sweep_read_id;
