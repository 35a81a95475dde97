diff -ruN a/rtl/vxu_top.sv b/rtl/vxu_top.sv
--- a/rtl/vxu_top.sv
+++ b/rtl/vxu_top.sv
@@ -111,6 +111,7 @@
     .s_axi_rready   (s_axi_rready),
     .s_axi_rdata    (s_axi_rdata),
     .s_axi_rresp    (s_axi_rresp),
+    .core_reset_n   (rst_n),
     .core_active    (rst_east_n),
     .status         (status),
     .log_word       (log_word),
diff -ruN a/rtl/vxu_top_regs.sv b/rtl/vxu_top_regs.sv
--- a/rtl/vxu_top_regs.sv
+++ b/rtl/vxu_top_regs.sv
@@ -25,6 +25,7 @@
   output logic [31:0]       s_axi_rdata,
   output logic [1:0]        s_axi_rresp,
 
+  input  logic              core_reset_n,     // rst_n at the block's port
   input  logic              core_active,
   input  logic [4:0]        status,
   input  logic [31:0]       log_word,
@@ -60,7 +61,8 @@
   localparam logic [31:0] ID_VALUE   = {16'h5658, 8'h01, 4'(TILES), 4'h0};
   localparam logic [4:0]  CTRL_RESET = 5'h0F;
 
-  // The AXI ready outputs stay low until both domains are out of reset.
+  // The AXI ready outputs stay low until both domains are out of reset. The ready register also samples rst_n at the
+  // port, so that a core reset stops handshakes from the first register edge after its first cycle.
   logic ready;
   logic pair_active;
 
@@ -70,7 +72,7 @@
     if (!s_axi_aresetn) begin
       ready <= 1'b0;
     end else begin
-      ready <= core_active;
+      ready <= core_reset_n & core_active;
     end
   end
 
@@ -80,6 +82,8 @@
   logic [7:0]  address_q;
   logic [31:0] data_q;
   logic [3:0]  strobe_q;
+  logic        address_ready;
+  logic        data_ready;
   logic        address_taken;
   logic        data_taken;
   logic        write_now;
@@ -87,12 +91,17 @@
   logic [31:0] write_data;
   logic [3:0]  write_strobe;
 
-  assign s_axi_awready = ready & ~address_held & ~s_axi_bvalid;
-  assign s_axi_wready = ready & ~data_held & ~s_axi_bvalid;
+  // A register reset holds the ready outputs low from its first cycle, so that no handshake meets the edge that
+  // resets the slave. The slave's own handshakes leave that gate out, because every register that they load is
+  // either reset in the same cycle or read only after a later handshake.
+  assign address_ready = ready & ~address_held & ~s_axi_bvalid;
+  assign data_ready = ready & ~data_held & ~s_axi_bvalid;
+  assign s_axi_awready = address_ready & s_axi_aresetn;
+  assign s_axi_wready = data_ready & s_axi_aresetn;
   assign s_axi_bresp = 2'b00;
 
-  assign address_taken = s_axi_awvalid & s_axi_awready;
-  assign data_taken = s_axi_wvalid & s_axi_wready;
+  assign address_taken = s_axi_awvalid & address_ready;
+  assign data_taken = s_axi_wvalid & data_ready;
   assign write_now = (address_held | address_taken) & (data_held | data_taken);
   assign write_address = address_held ? address_q : s_axi_awaddr;
   assign write_data = data_held ? data_q : s_axi_wdata;
@@ -208,13 +217,15 @@
   end
 
   // READS
+  logic        read_ready;
   logic        read_taken;
   logic [31:0] read_value;
   logic [15:0] operations_high;
 
-  assign s_axi_arready = ready & ~s_axi_rvalid;
+  assign read_ready = ready & ~s_axi_rvalid;
+  assign s_axi_arready = read_ready & s_axi_aresetn;
   assign s_axi_rresp = 2'b00;
-  assign read_taken = s_axi_arvalid & s_axi_arready;
+  assign read_taken = s_axi_arvalid & read_ready;
 
   always_comb begin
     case (s_axi_araddr)
