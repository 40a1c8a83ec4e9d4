RTL of revision 2: SLVERR for unmapped addresses, and revision 2 in the ID register.
Applied by make eco-tree to a copy of the sources, with patch -p1.

diff --git a/rtl/rake_axi.sv b/rtl/rake_axi.sv
index 8238cda..0ad2278 100644
--- a/rtl/rake_axi.sv
+++ b/rtl/rake_axi.sv
@@ -2,7 +2,9 @@
 // rake_axi.sv  AXI4-Lite slave and request side of the crossing
 // ============================================================================
 
-module rake_axi (
+module rake_axi #(
+  parameter int FINGERS = 8
+) (
   input  logic        axi_clk,
   input  logic        axi_rst_n,
   input  logic        axi_reset_n,
@@ -148,6 +150,35 @@ module rake_axi (
     end
   end
 
+  // ==========================================================================
+  // Register map
+  // ==========================================================================
+
+  localparam logic [11:2] WORD_PHASE_ERR     = 10'h006;
+  localparam logic [11:2] WORD_CH_CFG        = 10'h008;
+  localparam logic [11:2] WORD_MRC_STATUS    = 10'h010;
+  localparam logic [11:2] WORD_FINGER        = 10'h040;
+  localparam logic [11:2] WORD_FINGER_END    = 10'(10'h040 + 8 * FINGERS);
+  localparam logic [11:2] WORD_ESTIMATE      = 10'h180;
+  localparam logic [11:2] WORD_ESTIMATE_END  = 10'(10'h180 + 2 * FINGERS);
+
+  logic mapped_global;
+  logic mapped_channel;
+  logic mapped_status;
+  logic mapped_finger;
+  logic mapped_estimate;
+  logic address_mapped;
+
+  // Decoded from the held request address, which stays unchanged while the
+  // request is up, so the last load of the response takes it.
+  assign mapped_global   = (request_address <= WORD_PHASE_ERR);
+  assign mapped_channel  = (request_address[11:4] == WORD_CH_CFG[11:4]);
+  assign mapped_status   = (request_address[11:4] == WORD_MRC_STATUS[11:4]);
+  assign mapped_finger   = (request_address >= WORD_FINGER) & (request_address < WORD_FINGER_END)
+                         & (request_address[4:2] <= 3'd4);
+  assign mapped_estimate = (request_address >= WORD_ESTIMATE) & (request_address < WORD_ESTIMATE_END);
+  assign address_mapped  = mapped_global | mapped_channel | mapped_status | mapped_finger | mapped_estimate;
+
   // ==========================================================================
   // Response data
   // ==========================================================================
@@ -169,7 +200,9 @@ module rake_axi (
   // Loaded at the accept and in every cycle of the request, so the last load
   // is the one on which the request drops: the acknowledged data, or SLVERR
   // with zero data. A transfer accepted on the edge at which the core reset is
-  // seen raises no request and keeps the SLVERR of its accept.
+  // seen raises no request and keeps the SLVERR of its accept. An unmapped
+  // address answers SLVERR with zero data, because no register drives the
+  // register bus for it.
   always_ff @(posedge response_clk or negedge axi_reset_n) begin
     if (!axi_reset_n) begin
       error <= 1'b0;
@@ -178,7 +211,7 @@ module rake_axi (
       error <= ~strobe_full | ~core_alive;
       rdata <= '0;
     end else begin
-      error <= ~acknowledge;
+      error <= ~acknowledge | ~address_mapped;
       rdata <= acknowledge ? acknowledge_rdata : 32'd0;
     end
   end
diff --git a/rtl/rake_regs.sv b/rtl/rake_regs.sv
index fb44289..d14c478 100644
--- a/rtl/rake_regs.sv
+++ b/rtl/rake_regs.sv
@@ -54,7 +54,7 @@ module rake_regs #(
   localparam logic [11:2] ADDRESS_CH_CFG_3   = 10'h00B;
 
   localparam logic [15:0] ID_CODE            = 16'h7D4A;
-  localparam logic [7:0]  ID_REVISION        = 8'h01;
+  localparam logic [7:0]  ID_REVISION        = 8'h02;
   localparam logic [7:0]  ID_FINGERS         = 8'(FINGERS);
 
   localparam int          BANKS              = 8;
diff --git a/rtl/td_rake.sv b/rtl/td_rake.sv
index 292e97d..92790a1 100644
--- a/rtl/td_rake.sv
+++ b/rtl/td_rake.sv
@@ -114,7 +114,9 @@ module td_rake #(
   logic [59:0]         ch_cfg_next;
   logic                config_clk;
 
-  rake_axi u_axi (
+  rake_axi #(
+    .FINGERS (FINGERS)
+  ) u_axi (
     .axi_clk           (axi_clk),
     .axi_rst_n         (axi_rst_n),
     .axi_reset_n       (axi_reset_n),
