Constraints of revision 3: core_rst_n is timed as an axi_clk input, since it cuts the
readies within the cycle. Applied by make eco-tree after 04_rtl.patch.

diff --git a/constraints/td_rake_func.sdc b/constraints/td_rake_func.sdc
--- a/constraints/td_rake_func.sdc
+++ b/constraints/td_rake_func.sdc
@@ -77,14 +77,35 @@
 set_output_delay {*}$axi_reference -min 0.0 [get_ports -filter "direction == output" s_axi_*]
 
 # ----------------------------------------------------------------------------
-# Asynchronous resets
+# axi_clk: core reset
 # ----------------------------------------------------------------------------
 
-# Both resets assert asynchronously and are released through a two-flop synchronizer, so their
+# core_rst_n comes from a register of the modem's reset controller on the common clock
+# source and changes only in the first 4 ns after a rising edge of axi_clk, since it also
+# cuts the AXI readies within the cycle (td_rake Interface Specification, section 9).
+set_input_delay {*}$axi_reference -max 4.0 [get_ports core_rst_n]
+set_input_delay {*}$axi_reference -min 0.0 [get_ports core_rst_n]
+
+# The core-side synchronizer clears on core_rst_n and releases it on core_clk, whose tree
+# reaches it about 1 ns after the axi_clk registers, so its reset pins take core_rst_n as
+# an asynchronous input. A timing model of the block has no such pins and needs no exception.
+set core_sync_resets [get_pins -quiet {u_core_reset_sync.stages*/RESET_B}]
+if {[llength $core_sync_resets] > 0} {
+    # The bound counts from the axi_clk edge: the 4.0 ns input delay, then 3.5 ns from the pin.
+    set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_sync_resets
+    # Removal is checked at the synchronizer outputs, not at the raw reset input.
+    set_false_path -hold -from [get_ports core_rst_n] -to $core_sync_resets
+}
+
+# ----------------------------------------------------------------------------
+# Asynchronous reset
+# ----------------------------------------------------------------------------
+
+# axi_rst_n asserts asynchronously and is released through a two-flop synchronizer, so its
 # paths carry no clock relation. The bound keeps the assertion within half a core_clk period.
-set_max_delay 3.5 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
-# Removal is checked at the synchronizer outputs, not at the raw reset inputs.
-set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
+set_max_delay 3.5 -ignore_clock_latency -from [get_ports axi_rst_n]
+# Removal is checked at the synchronizer outputs, not at the raw reset input.
+set_false_path -hold -from [get_ports axi_rst_n]
 
 # ----------------------------------------------------------------------------
 # Scan inputs
diff --git a/constraints/td_rake_shift.sdc b/constraints/td_rake_shift.sdc
--- a/constraints/td_rake_shift.sdc
+++ b/constraints/td_rake_shift.sdc
@@ -83,7 +83,8 @@
 # ----------------------------------------------------------------------------
 
 # The tester drives the resets with no clock relation, and through the bypass they reach the reset
-# pin of every flop. Half a shift period leaves room for the reset buffer tree.
+# pin of every flop. Half a shift period leaves room for the reset buffer tree. The same bound
+# covers core_rst_n's cut of the AXI readies, 5 ns to the ready pins after their output budget.
 set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
 # Removal at the flops is the tester's concern, since the resets only change between shift bursts.
 set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
