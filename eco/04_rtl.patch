RTL of revision 3: the raw core_rst_n cuts the AXI readies, and revision 3 in the ID register.
Applied by make eco-tree after the patches of ECO 1, with patch -p1.

diff --git a/rtl/rake_axi.sv b/rtl/rake_axi.sv
--- a/rtl/rake_axi.sv
+++ b/rtl/rake_axi.sv
@@ -45,8 +45,8 @@
   logic core_alive;
   logic axi_clear_n;
 
-  // Core reset as seen on axi_clk. Its assertion also passes both stages, so
-  // the readies never fall between edges while the master may be sampling them.
+  // Core reset as seen on axi_clk. Its assertion also passes both stages, and
+  // the readies are cut at once by the raw input further down.
   rake_reset_sync #(
     .ASYNC_ASSERT (1'b0)
   ) u_core_reset_sync (
@@ -72,6 +72,8 @@
 
   logic write_ready;
   logic read_ready;
+  logic write_ready_port;
+  logic read_ready_port;
   logic busy;
   logic bvalid;
   logic rvalid;
@@ -83,10 +85,16 @@
   logic request_start;
   logic response_due;
 
+  // The raw core_rst_n also cuts the readies, so that no handshake completes at an edge
+  // at which the core is in reset. The modem asserts it within a set delay after an
+  // axi_clk edge, so a ready falls early in its cycle and both sides sample it low.
+  assign write_ready_port = write_ready & core_rst_n;
+  assign read_ready_port  = read_ready & core_rst_n;
+
   assign write_offer   = s_axi_awvalid & s_axi_wvalid;
-  assign idle          = ~busy & ~request & ~acknowledge & ~bvalid & ~rvalid & ~write_ready & ~read_ready;
-  assign write_taken   = write_ready & write_offer;
-  assign read_taken    = read_ready & s_axi_arvalid;
+  assign idle          = ~busy & ~request & ~acknowledge & ~bvalid & ~rvalid & ~write_ready_port & ~read_ready_port;
+  assign write_taken   = write_ready_port & write_offer;
+  assign read_taken    = read_ready_port & s_axi_arvalid;
   assign strobe_full   = &s_axi_wstrb;
   assign request_start = (write_taken & strobe_full) | read_taken;
   assign response_due  = busy & ~request;
@@ -128,7 +136,7 @@
   logic payload_enable;
   logic payload_clk;
 
-  assign payload_enable = write_ready | read_ready;
+  assign payload_enable = write_ready_port | read_ready_port;
 
   rake_clock_gate u_gate_payload (
     .clk         (axi_clk),
@@ -140,7 +148,7 @@
   // No reset here: an AXI reset must not move the payload while the core may
   // still be capturing it.
   always_ff @(posedge payload_clk) begin
-    if (write_ready) begin
+    if (write_ready_port) begin
       request_write   <= 1'b1;
       request_address <= s_axi_awaddr;
       request_wdata   <= s_axi_wdata;
@@ -188,7 +196,7 @@
   logic error;
   logic [31:0] rdata;
 
-  assign response_enable = write_ready | read_ready | request;
+  assign response_enable = write_ready_port | read_ready_port | request;
 
   rake_clock_gate u_gate_response (
     .clk         (axi_clk),
@@ -207,7 +215,7 @@
     if (!axi_reset_n) begin
       error <= 1'b0;
       rdata <= '0;
-    end else if (write_ready) begin
+    end else if (write_ready_port) begin
       error <= ~strobe_full | ~core_alive;
       rdata <= '0;
     end else begin
@@ -220,9 +228,9 @@
   // Port outputs
   // ==========================================================================
 
-  assign s_axi_awready = write_ready;
-  assign s_axi_wready  = write_ready;
-  assign s_axi_arready = read_ready;
+  assign s_axi_awready = write_ready_port;
+  assign s_axi_wready  = write_ready_port;
+  assign s_axi_arready = read_ready_port;
   assign s_axi_bvalid  = bvalid;
   assign s_axi_bresp   = {error, 1'b0};
   assign s_axi_rvalid  = rvalid;
diff --git a/rtl/rake_regs.sv b/rtl/rake_regs.sv
--- a/rtl/rake_regs.sv
+++ b/rtl/rake_regs.sv
@@ -54,7 +54,7 @@
   localparam logic [11:2] ADDRESS_CH_CFG_3   = 10'h00B;
 
   localparam logic [15:0] ID_CODE            = 16'h7D4A;
-  localparam logic [7:0]  ID_REVISION        = 8'h02;
+  localparam logic [7:0]  ID_REVISION        = 8'h03;
   localparam logic [7:0]  ID_FINGERS         = 8'(FINGERS);
 
   localparam int          BANKS              = 8;
