diff -ruN a/rtl/vxu_latch.sv b/rtl/vxu_latch.sv
--- a/rtl/vxu_latch.sv
+++ b/rtl/vxu_latch.sv
@@ -0,0 +1,14 @@
+// Latch wrapper around the library's latch cell, open while enable is high.
+module vxu_latch (
+  input  logic enable,
+  input  logic d,
+  output logic q
+);
+
+  DHLx1_ASAP7_75t_R u_latch (
+    .CLK (enable),
+    .D   (d),
+    .Q   (q)
+  );
+
+endmodule
diff -ruN a/rtl/vxu_top_regs.sv b/rtl/vxu_top_regs.sv
--- a/rtl/vxu_top_regs.sv
+++ b/rtl/vxu_top_regs.sv
@@ -76,6 +76,24 @@
     end
   end
 
+  // A core reset that starts in the first core cycle of a register cycle resets the logic behind the port at the
+  // register edge that ends that cycle, so the ready outputs must be low already in its second core cycle. rst_n
+  // reaches them through a latch that is open while s_axi_aclk is high, in the first core cycle, and holds in the
+  // second, so that the outputs stay steady there when rst_n falls in the second core cycle instead. The slave's
+  // own handshakes read the same value from rst_east_n, which holds rst_n of the first core cycle in the second.
+  logic core_reset_held;
+  logic port_open;
+  logic slave_open;
+
+  vxu_latch u_core_reset_latch (
+    .enable (s_axi_aclk),
+    .d      (core_reset_n),
+    .q      (core_reset_held)
+  );
+
+  assign port_open = ready & core_reset_held & s_axi_aresetn;
+  assign slave_open = ready & core_active;
+
   // WRITE CHANNELS
   logic        address_held;
   logic        data_held;
@@ -84,6 +102,7 @@
   logic [3:0]  strobe_q;
   logic        address_ready;
   logic        data_ready;
+  logic        bvalid;
   logic        address_taken;
   logic        data_taken;
   logic        write_now;
@@ -93,15 +112,16 @@
 
   // A register reset holds the ready outputs low from its first cycle, so that no handshake meets the edge that
   // resets the slave. The slave's own handshakes leave that gate out, because every register that they load is
-  // either reset in the same cycle or read only after a later handshake.
-  assign address_ready = ready & ~address_held & ~s_axi_bvalid;
-  assign data_ready = ready & ~data_held & ~s_axi_bvalid;
-  assign s_axi_awready = address_ready & s_axi_aresetn;
-  assign s_axi_wready = data_ready & s_axi_aresetn;
+  // either reset in the same cycle or read only after a later handshake, and take rst_n of the first core cycle
+  // from rst_east_n where the outputs take it from the latch.
+  assign address_ready = ~address_held & ~bvalid;
+  assign data_ready = ~data_held & ~bvalid;
+  assign s_axi_awready = address_ready & port_open;
+  assign s_axi_wready = data_ready & port_open;
   assign s_axi_bresp = 2'b00;
 
-  assign address_taken = s_axi_awvalid & address_ready;
-  assign data_taken = s_axi_wvalid & data_ready;
+  assign address_taken = s_axi_awvalid & address_ready & slave_open;
+  assign data_taken = s_axi_wvalid & data_ready & slave_open;
   assign write_now = (address_held | address_taken) & (data_held | data_taken);
   assign write_address = address_held ? address_q : s_axi_awaddr;
   assign write_data = data_held ? data_q : s_axi_wdata;
@@ -111,14 +131,18 @@
     if (!s_axi_aresetn) begin
       address_held <= 1'b0;
       data_held <= 1'b0;
-      s_axi_bvalid <= 1'b0;
+      bvalid <= 1'b0;
     end else begin
       address_held <= (address_held | address_taken) & ~write_now;
       data_held <= (data_held | data_taken) & ~write_now;
-      s_axi_bvalid <= write_now | (s_axi_bvalid & ~s_axi_bready);
+      bvalid <= write_now | (bvalid & ~s_axi_bready);
     end
   end
 
+  // A slave drives BVALID low during a register reset, so the output is gated like the ready outputs, from the
+  // reset's first cycle. The register keeps the response until edge a resets it.
+  assign s_axi_bvalid = bvalid & s_axi_aresetn;
+
   always_ff @(posedge s_axi_aclk) begin
     if (address_taken) begin
       address_q <= s_axi_awaddr;
@@ -218,14 +242,15 @@
 
   // READS
   logic        read_ready;
+  logic        rvalid;
   logic        read_taken;
   logic [31:0] read_value;
   logic [15:0] operations_high;
 
-  assign read_ready = ready & ~s_axi_rvalid;
-  assign s_axi_arready = read_ready & s_axi_aresetn;
+  assign read_ready = ~rvalid;
+  assign s_axi_arready = read_ready & port_open;
   assign s_axi_rresp = 2'b00;
-  assign read_taken = s_axi_arvalid & read_ready;
+  assign read_taken = s_axi_arvalid & read_ready & slave_open;
 
   always_comb begin
     case (s_axi_araddr)
@@ -247,16 +272,19 @@
 
   always_ff @(posedge s_axi_aclk) begin
     if (!s_axi_aresetn) begin
-      s_axi_rvalid <= 1'b0;
+      rvalid <= 1'b0;
       s_axi_rdata <= 32'd0;
     end else if (read_taken) begin
-      s_axi_rvalid <= 1'b1;
+      rvalid <= 1'b1;
       s_axi_rdata <= read_value;
     end else if (s_axi_rready) begin
-      s_axi_rvalid <= 1'b0;
+      rvalid <= 1'b0;
     end
   end
 
+  // RVALID is low during a register reset, as BVALID is.
+  assign s_axi_rvalid = rvalid & s_axi_aresetn;
+
   // The low-word read copies the high bits at the same edge, so the two reads form one value.
   always_ff @(posedge s_axi_aclk) begin
     if (!s_axi_aresetn) begin
diff -ruN a/rtl/vxu_top_toggle_cross.sv b/rtl/vxu_top_toggle_cross.sv
--- a/rtl/vxu_top_toggle_cross.sv
+++ b/rtl/vxu_top_toggle_cross.sv
@@ -9,33 +9,22 @@
   output logic [WIDTH-1:0] strobe           // high for the core cycle in which the request reaches the core
 );
 
-  // Four stages place the strobe in the fourth core cycle after BVALID rises, the cycle from which
-  // the core also uses a new CTRL. Both resets clear them, as they clear the register end.
+  // The request toggles at the register edge at which the write takes effect, edge b, and the strobe is high in
+  // cycle b, so that the error collection takes the clear at edge b + 1 and applies it at edge b + 2, ahead of the
+  // write's response. Both resets clear both ends, and the strobe is off while either domain is in reset.
   logic             pair_active;
-  logic [WIDTH-1:0] stage1;
-  logic [WIDTH-1:0] stage2;
-  logic [WIDTH-1:0] stage3;
-  logic [WIDTH-1:0] stage4;
   logic [WIDTH-1:0] seen;
 
   assign pair_active = rst_east_n & register_active;
 
   always_ff @(posedge clk) begin
     if (!pair_active) begin
-      stage1 <= '0;
-      stage2 <= '0;
-      stage3 <= '0;
-      stage4 <= '0;
       seen <= '0;
     end else begin
-      stage1 <= request;
-      stage2 <= stage1;
-      stage3 <= stage2;
-      stage4 <= stage3;
-      seen <= stage4;
+      seen <= request;
     end
   end
 
-  assign strobe = (stage4 ^ seen) & {WIDTH{pair_active}};
+  assign strobe = (request ^ seen) & {WIDTH{pair_active}};
 
 endmodule
