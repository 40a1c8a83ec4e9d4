Testbench and test inputs of revision 3: core_rst_n swept over its input timing, core resets in traffic,
both resets in every order, ID 0x7D4A0306. Applied by make eco-tree after 06_model.patch.

diff -ruN a/tb/tb_port_checks.sv b/tb/tb_port_checks.sv
--- a/tb/tb_port_checks.sv
+++ b/tb/tb_port_checks.sv
@@ -10,6 +10,7 @@
   input logic        axi_clk,
   input logic        core_rst_n,
   input logic        axi_rst_n,
+  input logic        test_mode,
   input logic        reset_armed,
   input logic        unknown_armed,
 
@@ -160,6 +161,104 @@
       check_axi_reset("assertion");
   end
 
+  // The registered readies are 0 when core_rst_n rises, so the ports show 0
+  // just after it and the release never reaches a ready port.
+  always @(posedge core_rst_n) begin
+    #0.01;
+    if (reset_armed && core_rst_n === 1'b1
+        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
+      fail($sformatf("AXI ready high when core_rst_n is released at %0.3f ns", $realtime));
+  end
+
+  // ==========================================================================
+  // Readies after a release
+  // ==========================================================================
+  // The AXI side sees a release at the second edge after it and a ready
+  // rises one edge later, so the first three edges show no ready. Test mode
+  // bypasses the synchronizers and leaves only the first.
+  int edges_after_core_release;
+  int edges_after_axi_release;
+
+  initial begin
+    edges_after_core_release = 1000;
+    edges_after_axi_release  = 1000;
+  end
+
+  always @(posedge core_rst_n)
+    edges_after_core_release = 0;
+
+  always @(posedge axi_rst_n)
+    edges_after_axi_release = 0;
+
+  always @(posedge axi_clk) begin
+    int quiet_edges;
+
+    quiet_edges = test_mode === 1'b1 ? 1 : 3;
+    if (reset_armed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
+      if (edges_after_core_release < quiet_edges)
+        fail($sformatf("AXI ready high at edge %0d after the release of core_rst_n at %0.3f ns",
+                       edges_after_core_release + 1, $realtime));
+      else if (edges_after_axi_release < quiet_edges)
+        fail($sformatf("AXI ready high at edge %0d after the release of axi_rst_n at %0.3f ns",
+                       edges_after_axi_release + 1, $realtime));
+    end
+    if (edges_after_core_release < 1000)
+      edges_after_core_release++;
+    if (edges_after_axi_release < 1000)
+      edges_after_axi_release++;
+  end
+
+  // ==========================================================================
+  // Reset inputs
+  // ==========================================================================
+  // The bench keeps to the input timing of both resets, so that a failure
+  // above is the block's. core_rst_n changes 0 to 4.0 ns after a rising edge
+  // of axi_clk, except for a fall while axi_rst_n is low, and stays low for
+  // four axi_clk periods. axi_rst_n stays low for two periods outside test
+  // mode, where the bench also cuts a single edge.
+  localparam real CORE_RESET_DELAY = 4.0;
+  localparam real CORE_RESET_WIDTH = 57.1;
+  localparam real AXI_RESET_WIDTH  = 28.6;
+  localparam real TIME_STEP        = 0.001;
+
+  realtime axi_edge_time;
+  realtime core_fall_time;
+  realtime axi_fall_time;
+
+  initial begin
+    axi_edge_time  = 0.0;
+    core_fall_time = 0.0;
+    axi_fall_time  = 0.0;
+  end
+
+  always @(posedge axi_clk)
+    axi_edge_time = $realtime;
+
+  always @(negedge core_rst_n) begin
+    core_fall_time = $realtime;
+    if ($realtime > 0.0 && axi_rst_n !== 1'b0 && $realtime - axi_edge_time > CORE_RESET_DELAY + TIME_STEP)
+      fail($sformatf("bench drove core_rst_n low %0.3f ns after an axi_clk edge at %0.3f ns",
+                     $realtime - axi_edge_time, $realtime));
+  end
+
+  always @(posedge core_rst_n) begin
+    if ($realtime > 0.0 && $realtime - axi_edge_time > CORE_RESET_DELAY + TIME_STEP)
+      fail($sformatf("bench released core_rst_n %0.3f ns after an axi_clk edge at %0.3f ns",
+                     $realtime - axi_edge_time, $realtime));
+    if ($realtime > 0.0 && $realtime - core_fall_time < CORE_RESET_WIDTH)
+      fail($sformatf("bench held core_rst_n low for %0.3f ns only at %0.3f ns", $realtime - core_fall_time,
+                     $realtime));
+  end
+
+  always @(negedge axi_rst_n)
+    axi_fall_time = $realtime;
+
+  always @(posedge axi_rst_n) begin
+    if ($realtime > 0.0 && test_mode !== 1'b1 && $realtime - axi_fall_time < AXI_RESET_WIDTH)
+      fail($sformatf("bench held axi_rst_n low for %0.3f ns only at %0.3f ns", $realtime - axi_fall_time,
+                     $realtime));
+  end
+
   // ==========================================================================
   // Transaction order
   // ==========================================================================
diff -ruN a/tb/tb_reset_sweep.sv b/tb/tb_reset_sweep.sv
--- a/tb/tb_reset_sweep.sv
+++ b/tb/tb_reset_sweep.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// tb_reset_sweep.sv  Core reset fall swept across axi_clk edges
+// tb_reset_sweep.sv  Core reset swept across axi_clk edges and phases
 // ============================================================================
 `timescale 1ns/1ps
 
@@ -13,24 +13,40 @@
   // cleared less than this before an edge is still seen high there.
   localparam real OUTPUT_DELAY = 7.1;
 
-  // Reset fall at edge + offset, over the whole period before each edge of
-  // a write and a read, from the edge before the valids to the last response
-  localparam real FIRST_OFFSET = -14.25;
-  localparam real OFFSET_STEP  = 0.1;
-  localparam int  OFFSETS      = 143;
-  localparam int  FIRST_EDGE   = 1;
-  localparam int  LAST_EDGE    = 15;
+  // core_rst_n falls at a phase after an axi_clk edge. The first phases keep
+  // to its input timing (1 ps, then 0.1 ns to 4.0 ns), and the rest cover
+  // the period up to 1 ps before the next edge.
+  localparam real LATEST_PHASE = 4.0;
+  localparam int  TIMED_PHASES = 41;
+  localparam int  LATE_PHASES  = 21;
+  localparam int  PHASES       = TIMED_PHASES + LATE_PHASES;
+
+  // Fall edges counted from the edge before the valids rise, up to the last
+  // response of a write and a read
+  localparam int  FALL_EDGES   = 15;
+
+  // A timed fall is released at the same phase four edges later, so the
+  // pulse is exactly the minimum width of four periods. A late fall is
+  // released at a timed phase one edge later.
+  localparam int  RESET_EDGES   = 4;
+  localparam real RELEASE_PHASE = 2.0;
+  localparam int  ACCEPT_EDGE   = 4;
 
-  localparam int  RESET_EDGES  = 4;
   localparam int  SETTLE_EDGES = 64;
   localparam int  QUIET_EDGES  = 8;
 
   localparam logic [11:0] ADDRESS_ID    = 12'h000;
   localparam logic [11:0] ADDRESS_ALPHA = 12'h008;
-  localparam logic [31:0] ID_VALUE      = 32'h7D4A_0206;
+  localparam logic [31:0] ID_VALUE      = 32'h7D4A_0306;
   localparam logic [1:0]  OKAY          = 2'b00;
   localparam logic [1:0]  SLVERR        = 2'b10;
 
+  // Offers of a point
+  localparam int  WRITE_ALONE = 0;
+  localparam int  READ_ALONE  = 1;
+  localparam int  BOTH        = 2;
+  localparam int  SCENARIOS   = 3;
+
   // ==========================================================================
   // Clocks
   // ==========================================================================
@@ -116,7 +132,10 @@
   // ==========================================================================
   // Slave outputs as the master sees them
   // ==========================================================================
-  // Transport delay, so a pulse shorter than the delay still arrives
+  // Transport delay, so a pulse shorter than the delay still arrives. A fall
+  // outside the input timing gets no such promise, so the master then sees
+  // the ports at once.
+  real         output_delay;
   logic        seen_awready;
   logic        seen_wready;
   logic        seen_arready;
@@ -126,18 +145,32 @@
   logic [1:0]  seen_rresp;
   logic [31:0] seen_rdata;
 
-  always @(s_axi_awready) seen_awready <= #(OUTPUT_DELAY) s_axi_awready;
-  always @(s_axi_wready)  seen_wready  <= #(OUTPUT_DELAY) s_axi_wready;
-  always @(s_axi_arready) seen_arready <= #(OUTPUT_DELAY) s_axi_arready;
-  always @(s_axi_bvalid)  seen_bvalid  <= #(OUTPUT_DELAY) s_axi_bvalid;
-  always @(s_axi_bresp)   seen_bresp   <= #(OUTPUT_DELAY) s_axi_bresp;
-  always @(s_axi_rvalid)  seen_rvalid  <= #(OUTPUT_DELAY) s_axi_rvalid;
-  always @(s_axi_rresp)   seen_rresp   <= #(OUTPUT_DELAY) s_axi_rresp;
-  always @(s_axi_rdata)   seen_rdata   <= #(OUTPUT_DELAY) s_axi_rdata;
+  always @(s_axi_awready) seen_awready <= #(output_delay) s_axi_awready;
+  always @(s_axi_wready)  seen_wready  <= #(output_delay) s_axi_wready;
+  always @(s_axi_arready) seen_arready <= #(output_delay) s_axi_arready;
+  always @(s_axi_bvalid)  seen_bvalid  <= #(output_delay) s_axi_bvalid;
+  always @(s_axi_bresp)   seen_bresp   <= #(output_delay) s_axi_bresp;
+  always @(s_axi_rvalid)  seen_rvalid  <= #(output_delay) s_axi_rvalid;
+  always @(s_axi_rresp)   seen_rresp   <= #(output_delay) s_axi_rresp;
+  always @(s_axi_rdata)   seen_rdata   <= #(output_delay) s_axi_rdata;
 
   // ==========================================================================
-  // Master
+  // Point state
   // ==========================================================================
+  int  edge_count;
+  bit  fallen;
+  bit  released;
+  int  fall_edge;
+  int  release_edge;
+  bit  held_at_release;
+  bit  first_after_release;
+  int  write_accept_edge;
+  int  read_accept_edge;
+  int  scenario;
+  int  edge_index;
+  real fall_phase;
+
+  // Totals
   int  writes_taken;
   int  writes_answered;
   int  reads_taken;
@@ -147,8 +180,90 @@
   int  wrong_responses;
   int  okay_responses;
   int  error_responses;
-  int  edge_index;
-  real fall_offset;
+  int  reset_handshakes;
+  int  early_readies;
+  int  late_accepts;
+  int  release_readies;
+
+  // Cases reached, by offer
+  int  ready_points [SCENARIOS];
+  int  flight_points [SCENARIOS];
+  int  held_points [SCENARIOS];
+
+  function automatic string point_name();
+    return $sformatf("offer %0d edge %0d phase %.3f ns", scenario, edge_index, fall_phase);
+  endfunction
+
+  // ==========================================================================
+  // Port checks
+  // ==========================================================================
+  // No handshake at an edge at which core_rst_n is low, no ready in the
+  // three edges after its release, and a transfer held through the reset
+  // taken at the fourth.
+  always @(posedge axi_clk) begin
+    edge_count++;
+
+    if (core_rst_n === 1'b0) begin
+      if (s_axi_awvalid && s_axi_awready === 1'b1 || s_axi_wvalid && s_axi_wready === 1'b1) begin
+        reset_handshakes++;
+        $error("%s: write handshake at an edge with core_rst_n low", point_name());
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+        reset_handshakes++;
+        $error("%s: read handshake at an edge with core_rst_n low", point_name());
+      end
+    end
+
+    if (released && edge_count - release_edge < ACCEPT_EDGE
+        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
+      early_readies++;
+      $error("%s: ready high at edge %0d after the release", point_name(), edge_count - release_edge);
+    end
+
+    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
+      write_accept_edge = edge_count;
+    if (s_axi_arvalid && s_axi_arready === 1'b1)
+      read_accept_edge = edge_count;
+
+    if (released && first_after_release
+        && (write_accept_edge > release_edge || read_accept_edge > release_edge)) begin
+      first_after_release = 1'b0;
+      if (held_at_release) begin
+        held_points[scenario]++;
+        if (edge_count - release_edge != ACCEPT_EDGE) begin
+          late_accepts++;
+          $error("%s: transfer held through the reset taken at edge %0d after the release", point_name(),
+                 edge_count - release_edge);
+        end
+      end
+    end
+  end
+
+  // The registered readies are 0 when core_rst_n rises, so the ports show 0
+  // just after it.
+  always @(posedge core_rst_n) begin
+    #0.01;
+    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
+      release_readies++;
+      $error("%s: ready high when core_rst_n rises", point_name());
+    end
+  end
+
+  // ==========================================================================
+  // Master
+  // ==========================================================================
+  // A transfer accepted at or before the fall edge may complete with OKAY
+  // before the core reset reaches it, or else gets SLVERR with zero data. A
+  // write taken at the fall edge or the one before has not reached its
+  // register, and a read taken at the fall edge has not left the port, so
+  // both must get SLVERR. Every other transfer is served normally.
+  function automatic bit error_only(input int accept_edge, input int margin);
+    return fallen && accept_edge <= fall_edge && fall_edge - accept_edge <= margin;
+  endfunction
+
+  function automatic bit error_allowed(input int accept_edge);
+    return fallen && accept_edge <= fall_edge;
+  endfunction
 
   // The master samples at the edge and drives at the next core_clk fall, so
   // that no input of the block changes on a rising edge.
@@ -156,7 +271,7 @@
     if (s_axi_awvalid && s_axi_wvalid && seen_awready && seen_wready) begin
       if (!(s_axi_awready && s_axi_wready)) begin
         phantom_accepts++;
-        $error("edge %0d offset %.2f ns: write ready seen but not given by the slave", edge_index, fall_offset);
+        $error("%s: write ready seen but not given by the slave", point_name());
       end
       writes_taken++;
       s_axi_awvalid <= #(CORE_PERIOD / 2.0) 1'b0;
@@ -166,7 +281,7 @@
     if (s_axi_arvalid && seen_arready) begin
       if (!s_axi_arready) begin
         phantom_accepts++;
-        $error("edge %0d offset %.2f ns: read ready seen but not given by the slave", edge_index, fall_offset);
+        $error("%s: read ready seen but not given by the slave", point_name());
       end
       reads_taken++;
       s_axi_arvalid <= #(CORE_PERIOD / 2.0) 1'b0;
@@ -175,32 +290,37 @@
     if (seen_bvalid) begin
       if (writes_answered == writes_taken) begin
         extra_responses++;
-        $error("edge %0d offset %.2f ns: write response with no write outstanding", edge_index, fall_offset);
+        $error("%s: write response with no write outstanding", point_name());
       end
       writes_answered++;
-      if (seen_bresp === OKAY) begin
+      if (error_allowed(write_accept_edge))
+        flight_points[scenario]++;
+      if (seen_bresp === OKAY && !error_only(write_accept_edge, 1)) begin
         okay_responses++;
-      end else if (seen_bresp === SLVERR) begin
+      end else if (seen_bresp === SLVERR && error_allowed(write_accept_edge)) begin
         error_responses++;
       end else begin
         wrong_responses++;
-        $error("edge %0d offset %.2f ns: write response %b", edge_index, fall_offset, seen_bresp);
+        $error("%s: write taken at edge %0d answered %b", point_name(), write_accept_edge, seen_bresp);
       end
     end
 
     if (seen_rvalid) begin
       if (reads_answered == reads_taken) begin
         extra_responses++;
-        $error("edge %0d offset %.2f ns: read response with no read outstanding", edge_index, fall_offset);
+        $error("%s: read response with no read outstanding", point_name());
       end
       reads_answered++;
-      if (seen_rresp === OKAY && seen_rdata === ID_VALUE) begin
+      if (error_allowed(read_accept_edge))
+        flight_points[scenario]++;
+      if (seen_rresp === OKAY && seen_rdata === ID_VALUE && !error_only(read_accept_edge, 0)) begin
         okay_responses++;
-      end else if (seen_rresp === SLVERR && seen_rdata === '0) begin
+      end else if (seen_rresp === SLVERR && seen_rdata === '0 && error_allowed(read_accept_edge)) begin
         error_responses++;
       end else begin
         wrong_responses++;
-        $error("edge %0d offset %.2f ns: read response %b data %08h", edge_index, fall_offset, seen_rresp, seen_rdata);
+        $error("%s: read taken at edge %0d answered %b with %08h", point_name(), read_accept_edge, seen_rresp,
+               seen_rdata);
       end
     end
   end
@@ -212,32 +332,64 @@
   int stalled;
   int points;
 
+  function automatic real phase_of(input int index);
+    if (index == 0)
+      return 0.001;
+    if (index < TIMED_PHASES)
+      return 0.1 * index;
+    if (index < PHASES - 1)
+      return LATEST_PHASE + 0.5 * (index - TIMED_PHASES + 1);
+    return AXI_PERIOD - 0.001;
+  endfunction
+
   function automatic bit settled();
     return !s_axi_awvalid && !s_axi_arvalid && writes_answered == writes_taken && reads_answered == reads_taken;
   endfunction
 
-  // One write and one read offered together, which the slave takes write
-  // first, and core_rst_n falling at the given edge plus offset
-  task automatic run_point(input int edge_number, input real offset);
-    int lost;
-
-    edge_index  = edge_number;
-    fall_offset = offset;
+  // The offers rise half a core_clk period after the first edge, and
+  // core_rst_n falls at the given phase after the given edge.
+  task automatic run_point(input int offer, input int edge_number, input int phase_index);
+    int  lost;
+    bit  timed;
+    real phase;
+
+    timed = phase_index < TIMED_PHASES;
+    phase = phase_of(phase_index);
+
+    scenario            = offer;
+    edge_index          = edge_number;
+    fall_phase          = phase;
+    output_delay        = timed ? OUTPUT_DELAY : 0.0;
+    fallen              = 1'b0;
+    released            = 1'b0;
+    first_after_release = 1'b0;
+    write_accept_edge   = -1;
+    read_accept_edge    = -1;
 
     @(posedge axi_clk);
     fork
       begin
         #(CORE_PERIOD / 2.0);
-        s_axi_awvalid = 1'b1;
-        s_axi_wvalid  = 1'b1;
-        s_axi_arvalid = 1'b1;
+        s_axi_awvalid = offer != READ_ALONE;
+        s_axi_wvalid  = offer != READ_ALONE;
+        s_axi_arvalid = offer != WRITE_ALONE;
       end
       begin
-        #(edge_number * AXI_PERIOD + offset);
+        repeat (edge_number) @(posedge axi_clk);
+        #(phase);
+        if (timed && (s_axi_awready === 1'b1 || s_axi_arready === 1'b1))
+          ready_points[offer]++;
         core_rst_n = 1'b0;
-        repeat (RESET_EDGES) @(posedge axi_clk);
-        #(CORE_PERIOD / 4.0);
-        core_rst_n = 1'b1;
+        fallen     = 1'b1;
+        fall_edge  = edge_count;
+
+        repeat (timed ? RESET_EDGES : RESET_EDGES + 1) @(posedge axi_clk);
+        #(timed ? phase : RELEASE_PHASE);
+        held_at_release     = s_axi_awvalid || s_axi_arvalid;
+        first_after_release = 1'b1;
+        release_edge        = edge_count;
+        released            = 1'b1;
+        core_rst_n          = 1'b1;
       end
     join
 
@@ -247,14 +399,12 @@
 
     lost = (writes_taken - writes_answered) + (reads_taken - reads_answered);
     if (lost > 0) begin
-      $error("edge %0d offset %.2f ns: %0d of %0d writes and %0d of %0d reads unanswered",
-             edge_number, offset, writes_taken - writes_answered, writes_taken,
-             reads_taken - reads_answered, reads_taken);
+      $error("%s: %0d of %0d writes and %0d of %0d reads unanswered", point_name(),
+             writes_taken - writes_answered, writes_taken, reads_taken - reads_answered, reads_taken);
       unanswered += lost;
     end
     if (s_axi_awvalid || s_axi_arvalid) begin
-      $error("edge %0d offset %.2f ns: write valid %b, read valid %b never accepted",
-             edge_number, offset, s_axi_awvalid, s_axi_arvalid);
+      $error("%s: write valid %b, read valid %b never accepted", point_name(), s_axi_awvalid, s_axi_arvalid);
       stalled++;
     end
 
@@ -265,29 +415,46 @@
     writes_answered = 0;
     reads_taken     = 0;
     reads_answered  = 0;
+    released        = 1'b0;
     points++;
   endtask
 
   initial begin
-    core_rst_n      = 1'b0;
-    axi_rst_n       = 1'b0;
-    s_axi_awvalid   = 1'b0;
-    s_axi_wvalid    = 1'b0;
-    s_axi_arvalid   = 1'b0;
-    writes_taken    = 0;
-    writes_answered = 0;
-    reads_taken     = 0;
-    reads_answered  = 0;
-    phantom_accepts = 0;
-    extra_responses = 0;
-    wrong_responses = 0;
-    okay_responses  = 0;
-    error_responses = 0;
-    unanswered      = 0;
-    stalled         = 0;
-    points          = 0;
-    edge_index      = 0;
-    fall_offset     = 0.0;
+    core_rst_n       = 1'b0;
+    axi_rst_n        = 1'b0;
+    s_axi_awvalid    = 1'b0;
+    s_axi_wvalid     = 1'b0;
+    s_axi_arvalid    = 1'b0;
+    output_delay     = OUTPUT_DELAY;
+    edge_count       = 0;
+    fallen           = 1'b0;
+    released         = 1'b0;
+    fall_edge        = 0;
+    release_edge     = 0;
+    writes_taken     = 0;
+    writes_answered  = 0;
+    reads_taken      = 0;
+    reads_answered   = 0;
+    phantom_accepts  = 0;
+    extra_responses  = 0;
+    wrong_responses  = 0;
+    okay_responses   = 0;
+    error_responses  = 0;
+    reset_handshakes = 0;
+    early_readies    = 0;
+    late_accepts     = 0;
+    release_readies  = 0;
+    unanswered       = 0;
+    stalled          = 0;
+    points           = 0;
+    scenario         = 0;
+    edge_index       = 0;
+    fall_phase       = 0.0;
+    for (int offer = 0; offer < SCENARIOS; offer++) begin
+      ready_points[offer]  = 0;
+      flight_points[offer] = 0;
+      held_points[offer]   = 0;
+    end
 
     repeat (4) @(posedge axi_clk);
     #(CORE_PERIOD / 4.0);
@@ -295,15 +462,31 @@
     core_rst_n = 1'b1;
     repeat (8) @(posedge axi_clk);
 
-    for (int edge_number = FIRST_EDGE; edge_number <= LAST_EDGE; edge_number++)
-      for (int step = 0; step < OFFSETS; step++)
-        run_point(edge_number, FIRST_OFFSET + step * OFFSET_STEP);
+    for (int offer = 0; offer < SCENARIOS; offer++)
+      for (int edge_number = 0; edge_number < FALL_EDGES; edge_number++)
+        for (int phase_index = 0; phase_index < PHASES; phase_index++)
+          run_point(offer, edge_number, phase_index);
 
     $display("reset sweep: %0d points, %0d OKAY and %0d SLVERR responses", points, okay_responses, error_responses);
+    for (int offer = 0; offer < SCENARIOS; offer++)
+      $display("reset sweep: offer %0d: %0d falls with a ready high, %0d transfers in flight, %0d held",
+               offer, ready_points[offer], flight_points[offer], held_points[offer]);
     $display("reset sweep: %0d unanswered, %0d answered twice, %0d ready seen without accept,",
              unanswered, extra_responses, phantom_accepts);
-    $display("reset sweep: %0d never accepted, %0d wrong responses", stalled, wrong_responses);
-    if (unanswered + extra_responses + phantom_accepts + stalled + wrong_responses == 0)
+    $display("reset sweep: %0d never accepted, %0d wrong responses, %0d handshakes in reset,",
+             stalled, wrong_responses, reset_handshakes);
+    $display("reset sweep: %0d readies early after the release, %0d held transfers late, %0d readies at the release",
+             early_readies, late_accepts, release_readies);
+
+    // Every case must be reached, or the sweep has lost its point.
+    for (int offer = 0; offer < SCENARIOS; offer++)
+      if (ready_points[offer] == 0 || flight_points[offer] == 0 || held_points[offer] == 0) begin
+        $error("offer %0d: a case was not reached", offer);
+        stalled++;
+      end
+
+    if (unanswered + extra_responses + phantom_accepts + stalled + wrong_responses + reset_handshakes
+        + early_readies + late_accepts + release_readies == 0)
       $display("SWEEP PASS");
     else
       $display("SWEEP FAIL");
diff -ruN a/tb/tb_td_rake.sv b/tb/tb_td_rake.sv
--- a/tb/tb_td_rake.sv
+++ b/tb/tb_td_rake.sv
@@ -223,6 +223,7 @@
     .axi_clk       (axi_clk),
     .core_rst_n    (core_rst_n),
     .axi_rst_n     (axi_rst_n),
+    .test_mode     (test_mode),
     .reset_armed   (reset_armed),
     .unknown_armed (unknown_armed),
     .sym_valid     (sym_valid),
@@ -747,16 +748,15 @@
   task automatic power_on_reset();
     repeat (4) @(posedge axi_clk);
     #(period_ns * 0.3);
-    core_rst_n = 1'b0;
     axi_rst_n  = 1'b0;
+    core_rst_n = 1'b0;
     repeat (4) @(posedge axi_clk);
     reset_armed = 1'b1;
     repeat (4) @(posedge axi_clk);
     #(period_ns * 0.3);
     axi_rst_n = 1'b1;
-    @(posedge core_clk);
-    #(period_ns * 0.4);
-    core_rst_n = 1'b1;
+    @(posedge axi_clk);
+    drive_core_reset(1'b1, 2.5);
     repeat (8) @(posedge axi_clk);
     unknown_armed    = 1'b1;
     completed_writes = 0;
@@ -764,17 +764,36 @@
     shadow_reset();
   endtask
 
+  // core_rst_n comes from a register of the modem's reset controller, so the
+  // bench changes it only 0 to 4.0 ns after a rising edge of axi_clk. Called
+  // just after a rising edge of core_clk, it waits for the next axi_clk edge
+  // when this one is not.
+  task automatic drive_core_reset(input logic value, input real delay_ns);
+    if (axi_clk !== 1'b1)
+      @(posedge axi_clk);
+    #(delay_ns);
+    core_rst_n = value;
+  endtask
+
+  // Rising edges of axi_clk so far, which axi_cycle gives only in the high
+  // phase, since it counts at the falling edge
+  function automatic longint edges_until_now();
+    return axi_cycle - longint'(axi_clk === 1'b0);
+  endfunction
+
   // A request offered from the release of a reset on must be accepted within
-  // the limit, counted in axi_clk edges after the release.
+  // the limit, counted in axi_clk edges after the release. In simulation a
+  // synchronizer always passes the release at its second edge, so outside
+  // test mode a request offered by then is accepted exactly at the limit.
   function automatic void check_acceptance(input longint accept_cycle, input longint release_cycle, input string what,
-                                           input int limit = ACCEPT_LIMIT);
+                                           input int limit = ACCEPT_LIMIT, input int earliest = ACCEPT_LIMIT);
     if (accept_cycle < 0)
       fail($sformatf("%s was never accepted", what));
     else begin
       $display("resets: %s accepted at axi_clk edge %0d after the release", what, accept_cycle - release_cycle);
-      if (accept_cycle - release_cycle > longint'(limit))
-        fail($sformatf("%s accepted at axi_clk edge %0d after the release, limit %0d", what,
-                       accept_cycle - release_cycle, limit));
+      if (accept_cycle - release_cycle > longint'(limit) || accept_cycle - release_cycle < longint'(earliest))
+        fail($sformatf("%s accepted at axi_clk edge %0d after the release, expected %0d to %0d", what,
+                       accept_cycle - release_cycle, earliest, limit));
     end
   endfunction
 
@@ -1077,6 +1096,10 @@
     core_reset_during_write();
     core_reset_during_read();
     core_reset_then_access();
+    core_reset_in_traffic();
+    for (int fall_order = 0; fall_order < 3; fall_order++)
+      for (int release_order = 0; release_order < 3; release_order++)
+        both_resets(fall_order, release_order);
     unmapped_across_core_resets();
     unmapped_across_axi_resets();
     clamp_after_reset();
@@ -1104,8 +1127,7 @@
     @(posedge axi_clk);
     start_write(ADDRESS_LC_MASK_LO, $urandom, 4'hF, 0, 0, 0);
     wait (write_address_done || !write_busy);
-    #(period_ns * 0.3);
-    core_rst_n = 1'b0;
+    drive_core_reset(1'b0, 4.0);
     finish_write(response, lost);
     if (lost || response !== RESPONSE_SLVERR)
       fail($sformatf("write cut by core reset: expected SLVERR, got response %b lost %0d", response, lost));
@@ -1116,8 +1138,7 @@
     repeat (6) @(posedge axi_clk);
     if (read_address_done)
       fail("read accepted while core_rst_n is asserted");
-    #(period_ns * 0.6);
-    core_rst_n       = 1'b1;
+    drive_core_reset(1'b1, 0.001);
     release_cycle    = axi_cycle;
     chips_sent       = 0;
     completed_writes = 0;
@@ -1154,8 +1175,7 @@
     @(posedge axi_clk);
     start_read(ADDRESS_FILTER_ALPHA, 0, 0);
     wait (read_address_done || !read_busy);
-    #(period_ns * 0.3);
-    core_rst_n = 1'b0;
+    drive_core_reset(1'b0, 0.001);
     finish_read(data, response, lost);
     if (lost || response !== RESPONSE_SLVERR || data !== '0)
       fail($sformatf("read cut by core reset: expected SLVERR and zero data, got response %b data %08h lost %0d",
@@ -1167,8 +1187,7 @@
     repeat (6) @(posedge axi_clk);
     if (write_address_done)
       fail("write accepted while core_rst_n is asserted");
-    #(period_ns * 0.6);
-    core_rst_n       = 1'b1;
+    drive_core_reset(1'b1, 4.0);
     release_cycle    = axi_cycle;
     chips_sent       = 0;
     completed_writes = 0;
@@ -1194,11 +1213,9 @@
     generator_start();
     wait_strobes(4);
     generator_stop();
-    #(period_ns * 0.3);
-    core_rst_n = 1'b0;
+    drive_core_reset(1'b0, 2.0);
     repeat (5) @(posedge axi_clk);
-    #(period_ns * 0.6);
-    core_rst_n       = 1'b1;
+    drive_core_reset(1'b1, 3.0);
     release_cycle    = axi_cycle;
     chips_sent       = 0;
     completed_writes = 0;
@@ -1217,6 +1234,256 @@
   endtask
 
   // ==========================================================================
+  // Directed run: core resets in traffic
+  // ==========================================================================
+  // Fingers 0 and 1 demodulate channels 0 and 1, and strobes, symbols and
+  // register accesses are running when core_rst_n falls. Every pulse is the
+  // minimum width of four axi_clk periods. Pulses 0 and 1 fall 1 ps and
+  // 4.0 ns after the edge at which the write or read ready has registered
+  // high, so the ready is cut before its handshake and the master keeps its
+  // valid through the reset. Pulses 2 and 3 fall 4.0 ns and 1 ps after the
+  // edge that accepts a write or a read, and the next access is offered at
+  // the release.
+  localparam int TRAFFIC_STROBES = 24;
+
+  int symbols_taken;
+
+  initial
+    symbols_taken = 0;
+
+  always @(posedge core_clk)
+    if (sym_valid === 1'b1 && sym_ready === 1'b1)
+      symbols_taken++;
+
+  task automatic core_reset_in_traffic();
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          lost;
+    longint      release_cycle;
+    int          symbols_before;
+    real         delay;
+    string       note;
+
+    for (int pulse = 0; pulse < 4; pulse++) begin
+      note = $sformatf("core reset %0d in traffic", pulse);
+      $display("resets: %s", note);
+      next_sym_ready = 1'b1;
+      write_register(finger_address(0, FINGER_OFFSET), 32'd4, 4'hF, RESPONSE_OKAY, "traffic setup");
+      write_register(finger_address(1, FINGER_OFFSET), 32'd9, 4'hF, RESPONSE_OKAY, "traffic setup");
+      write_register(finger_address(0, FINGER_ENABLE), 32'd1, 4'hF, RESPONSE_OKAY, "traffic setup");
+      write_register(finger_address(1, FINGER_ENABLE), 32'd1, 4'hF, RESPONSE_OKAY, "traffic setup");
+      write_register(ADDRESS_CH_CFG, 32'h0000_0001, 4'hF, RESPONSE_OKAY, "traffic setup");
+      write_register(ADDRESS_CH_CFG + 12'h4, 32'h0000_1001, 4'hF, RESPONSE_OKAY, "traffic setup");
+      symbols_before = symbols_taken;
+      generator_start();
+      wait_strobes(TRAFFIC_STROBES);
+      check_register(ADDRESS_LC_MASK_LO, shadow_value(ADDRESS_LC_MASK_LO), note);
+
+      // Fall
+      value = $urandom;
+      delay = (pulse == 0 || pulse == 3) ? 0.001 : 4.0;
+      @(posedge axi_clk);
+      case (pulse)
+        0: begin
+          start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+          wait (s_axi_awready === 1'b1);
+        end
+        1: begin
+          start_read(ADDRESS_LC_MASK_LO, 0, 0);
+          wait (s_axi_arready === 1'b1);
+        end
+        2: begin
+          start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+          wait (write_address_done || !write_busy);
+        end
+        default: begin
+          start_read(ADDRESS_LC_MASK_LO, 0, 0);
+          wait (read_address_done || !read_busy);
+        end
+      endcase
+      if (symbols_taken == symbols_before)
+        fail($sformatf("%s: no symbol left the block before the reset", note));
+      drive_core_reset(1'b0, delay);
+      generator_enable = 1'b0;
+
+      // Release four periods after the fall, at the same delay
+      repeat (4) @(posedge axi_clk);
+      if (write_address_done && pulse == 0 || read_address_done && pulse == 1)
+        fail($sformatf("%s: transfer accepted while core_rst_n is asserted", note));
+      drive_core_reset(1'b1, delay);
+      release_cycle    = axi_cycle;
+      chips_sent       = 0;
+      completed_writes = 0;
+      shadow_reset();
+      if (pulse == 2)
+        start_read(ADDRESS_LC_MASK_LO, 0, 0);
+      if (pulse == 3)
+        start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+
+      // A transfer accepted before the fall is answered with SLVERR.
+      if (pulse == 2) begin
+        finish_write(response, lost);
+        if (lost || response !== RESPONSE_SLVERR)
+          fail($sformatf("%s: write in flight answered %b lost %0d", note, response, lost));
+      end
+      if (pulse == 3) begin
+        finish_read(data, response, lost);
+        if (lost || response !== RESPONSE_SLVERR || data !== '0)
+          fail($sformatf("%s: read in flight answered %b with %08h lost %0d", note, response, data, lost));
+      end
+
+      // Held transfer, or a new one offered at the release
+      case (pulse)
+        0: begin
+          finish_write(response, lost);
+          if (lost || response !== RESPONSE_OKAY)
+            fail($sformatf("%s: held write answered %b lost %0d", note, response, lost));
+          else
+            shadow_write(ADDRESS_LC_MASK_LO, value, 4'hF);
+          check_acceptance(write_accept_cycle, release_cycle, $sformatf("write held through %s", note));
+        end
+        1: begin
+          finish_read(data, response, lost);
+          if (lost || response !== RESPONSE_OKAY || data !== '0)
+            fail($sformatf("%s: held read answered %b with %08h lost %0d", note, response, data, lost));
+          check_acceptance(read_accept_cycle, release_cycle, $sformatf("read held through %s", note));
+        end
+        2: begin
+          finish_read(data, response, lost);
+          if (lost || response !== RESPONSE_OKAY || data !== '0)
+            fail($sformatf("%s: first read answered %b with %08h lost %0d", note, response, data, lost));
+          check_acceptance(read_accept_cycle, release_cycle, $sformatf("first read after %s", note));
+        end
+        default: begin
+          finish_write(response, lost);
+          if (lost || response !== RESPONSE_OKAY)
+            fail($sformatf("%s: first write answered %b lost %0d", note, response, lost));
+          else
+            shadow_write(ADDRESS_LC_MASK_LO, value, 4'hF);
+          check_acceptance(write_accept_cycle, release_cycle, $sformatf("first write after %s", note));
+        end
+      endcase
+      generator_stop();
+      if (chips_sent != 0)
+        fail($sformatf("%s: bench sent a strobe after the release", note));
+      if (pulse < 3)
+        check_writable(note);
+      else
+        check_reset_state('0, note);
+    end
+  endtask
+
+  // ==========================================================================
+  // Directed run: both resets
+  // ==========================================================================
+  // Each order of the two falls (together, axi_rst_n first, core_rst_n
+  // first) meets each order of the two releases. A fall of core_rst_n with
+  // axi_rst_n or while it is low comes at a phase outside the input timing
+  // of core_rst_n, which the AXI reset allows. A write is in flight at the
+  // first fall. The first access is offered in the first axi_clk cycle
+  // after the last release, or after the AXI release when the core is still
+  // in reset, and is accepted at the fourth edge after the last release.
+  localparam int TOGETHER   = 0;
+  localparam int AXI_FIRST  = 1;
+  localparam int CORE_FIRST = 2;
+
+  task automatic both_resets(input int fall_order, input int release_order);
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          lost;
+    bit          first_write;
+    longint      release_cycle;
+    string       note;
+
+    note = $sformatf("falls in order %0d, releases in order %0d", fall_order, release_order);
+    $display("resets: both resets, %s", note);
+    value = $urandom;
+
+    // Falls
+    @(posedge axi_clk);
+    start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+    wait (write_address_done || !write_busy);
+    case (fall_order)
+      TOGETHER: begin
+        #(9.3);
+        axi_rst_n  = 1'b0;
+        core_rst_n = 1'b0;
+      end
+      AXI_FIRST: begin
+        #(5.2);
+        axi_rst_n = 1'b0;
+        repeat (2) @(posedge axi_clk);
+        #(11.7);
+        core_rst_n = 1'b0;
+      end
+      default: begin
+        drive_core_reset(1'b0, 3.0);
+        finish_write(response, lost);
+        if (lost || response !== RESPONSE_SLVERR)
+          fail($sformatf("%s: write in flight answered %b lost %0d", note, response, lost));
+        repeat (2) @(posedge axi_clk);
+        #(8.1);
+        axi_rst_n = 1'b0;
+      end
+    endcase
+    finish_write(response, lost);
+    repeat (5) @(posedge axi_clk);
+    chips_sent       = 0;
+    completed_writes = 0;
+    shadow_reset();
+
+    // Releases, and the first access
+    first_write = release_order != AXI_FIRST;
+    case (release_order)
+      TOGETHER: begin
+        #(2.5);
+        axi_rst_n     = 1'b1;
+        core_rst_n    = 1'b1;
+        release_cycle = edges_until_now();
+        start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+      end
+      AXI_FIRST: begin
+        #(6.3);
+        axi_rst_n = 1'b1;
+        start_read(ADDRESS_LC_MASK_LO, 0, 0);
+        repeat (3) @(posedge axi_clk);
+        if (read_address_done)
+          fail($sformatf("%s: read accepted while core_rst_n is asserted", note));
+        drive_core_reset(1'b1, 1.5);
+        release_cycle = edges_until_now();
+      end
+      default: begin
+        drive_core_reset(1'b1, 3.5);
+        repeat (3) @(posedge axi_clk);
+        #(10.4);
+        axi_rst_n     = 1'b1;
+        release_cycle = edges_until_now();
+        start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+      end
+    endcase
+
+    if (first_write) begin
+      finish_write(response, lost);
+      if (lost || response !== RESPONSE_OKAY)
+        fail($sformatf("%s: first write answered %b lost %0d", note, response, lost));
+      else
+        shadow_write(ADDRESS_LC_MASK_LO, value, 4'hF);
+      check_acceptance(write_accept_cycle, release_cycle, $sformatf("first write after %s", note));
+    end else begin
+      finish_read(data, response, lost);
+      if (lost || response !== RESPONSE_OKAY || data !== '0)
+        fail($sformatf("%s: first read answered %b with %08h lost %0d", note, response, data, lost));
+      check_acceptance(read_accept_cycle, release_cycle, $sformatf("first read after %s", note));
+    end
+
+    check_register(ADDRESS_ID, ID_VALUE, note);
+    check_register(ADDRESS_CHIP_COUNT, '0, note);
+    check_writable(note);
+  endtask
+
+  // ==========================================================================
   // Directed runs: unmapped accesses in traffic and across resets
   // ==========================================================================
   function automatic logic [11:0] random_unmapped();
@@ -1353,8 +1620,7 @@
         start_read(address, 0, 0);
         wait (read_address_done || !read_busy);
       end
-      #(period_ns * 0.3);
-      core_rst_n = 1'b0;
+      drive_core_reset(1'b0, 1.0);
       if (pulse == 0) begin
         finish_read(data, response, lost);
         if (lost || response !== RESPONSE_SLVERR || data !== '0)
@@ -1367,8 +1633,7 @@
       repeat (4) @(posedge axi_clk);
       if (pulse == 0 && write_address_done)
         fail("unmapped write accepted while core_rst_n is asserted");
-      #(period_ns * 0.6);
-      core_rst_n       = 1'b1;
+      drive_core_reset(1'b1, 3.5);
       release_cycle    = axi_cycle;
       chips_sent       = 0;
       completed_writes = 0;
@@ -1494,11 +1759,9 @@
   endtask
 
   task automatic pulse_core_reset();
-    #(period_ns * 0.3);
-    core_rst_n = 1'b0;
-    repeat (3) @(posedge axi_clk);
-    #(period_ns * 0.6);
-    core_rst_n       = 1'b1;
+    drive_core_reset(1'b0, 2.0);
+    repeat (4) @(posedge axi_clk);
+    drive_core_reset(1'b1, 3.0);
     chips_sent       = 0;
     completed_writes = 0;
     shadow_reset();
@@ -1573,8 +1836,9 @@
     while (chips_sent < CLOSE_RESET_CHIP)
       fixed_strobe($urandom);
 
-    // Reset at a fixed cycle after the dump strobe
-    @(posedge core_clk);
+    // Reset at a fixed cycle after the dump strobe, which starts at an axi_clk
+    // edge so that the reset falls at one too
+    @(posedge axi_clk);
     drive_strobe($urandom, 3'(chips_sent));
     repeat (CLOSE_RESET_CYCLE) @(posedge core_clk);
     pulse_core_reset();
@@ -1653,7 +1917,7 @@
       point = BURST_FIRST_POINT + BURST_POINT_STEP * index;
       $display("resets: core reset %0d cycles into a burst of closes", point);
       build_close_burst();
-      @(posedge core_clk);
+      @(posedge axi_clk);
       next_sym_ready = 1'b1;
       repeat (point) @(posedge core_clk);
       pulse_core_reset();
@@ -1669,8 +1933,9 @@
   // test_mode = 1 takes the synchronizers out of both resets, so the ports
   // follow the reset pins at once. A ready still rises one edge after the
   // offer it answers, so a transfer held through a core reset is accepted at
-  // the second axi_clk edge after the release. After an AXI reset the master
-  // offers only from the first edge on, so the limit is the third edge.
+  // the second axi_clk edge after the release. A master that offers only from
+  // the first edge after a release, of either reset or both, is accepted by
+  // the third edge.
   localparam int TEST_CORE_LIMIT = 2;
   localparam int TEST_AXI_LIMIT  = 3;
 
@@ -1692,14 +1957,12 @@
 
     // Core reset with a read waiting
     @(posedge axi_clk);
-    #(period_ns * 0.3);
-    core_rst_n = 1'b0;
+    drive_core_reset(1'b0, 2.0);
     start_read(ADDRESS_CTRL, 0, 0);
     repeat (4) @(posedge axi_clk);
     if (read_address_done)
       fail("read accepted while core_rst_n is asserted in test mode");
-    #(period_ns * 0.6);
-    core_rst_n       = 1'b1;
+    drive_core_reset(1'b1, 3.0);
     release_cycle    = axi_cycle;
     chips_sent       = 0;
     completed_writes = 0;
@@ -1707,24 +1970,62 @@
     finish_read(data, response, lost);
     if (lost || response !== RESPONSE_OKAY || data !== '0)
       fail($sformatf("read after core reset in test mode: response %b data %08h lost %0d", response, data, lost));
-    check_acceptance(read_accept_cycle, release_cycle, "read after core reset in test mode", TEST_CORE_LIMIT);
+    check_acceptance(read_accept_cycle, release_cycle, "read after core reset in test mode", TEST_CORE_LIMIT, 1);
     check_reset_state('0, "after core reset in test mode");
 
-    // A strobe in the first core_clk cycle after the release is chip 0, so
-    // the strobe after it carries chip 1 and its phase matches.
+    // A write offered in the first axi_clk cycle after a core reset
+    value = 32'h3C5A_A5C3;
     @(posedge axi_clk);
-    #(period_ns * 0.3);
+    drive_core_reset(1'b0, 0.001);
+    repeat (4) @(posedge axi_clk);
+    drive_core_reset(1'b1, 4.0);
+    release_cycle    = edges_until_now();
+    chips_sent       = 0;
+    completed_writes = 0;
+    shadow_reset();
+    start_write(ADDRESS_LC_MASK_LO, value, 4'hF, 0, 0, 0);
+    finish_write(response, lost);
+    if (lost || response !== RESPONSE_OKAY)
+      fail($sformatf("first write after core reset in test mode: response %b lost %0d", response, lost));
+    else
+      shadow_write(ADDRESS_LC_MASK_LO, value, 4'hF);
+    check_acceptance(write_accept_cycle, release_cycle, "first write after core reset in test mode", TEST_AXI_LIMIT,
+                     1);
+
+    // Both resets together, and a read offered in the first cycle after
+    @(posedge axi_clk);
+    #(6.0);
+    axi_rst_n  = 1'b0;
     core_rst_n = 1'b0;
-    repeat (3) @(posedge axi_clk);
+    repeat (5) @(posedge axi_clk);
+    #(1.0);
+    axi_rst_n        = 1'b1;
+    core_rst_n       = 1'b1;
+    release_cycle    = edges_until_now();
+    chips_sent       = 0;
+    completed_writes = 0;
+    shadow_reset();
+    start_read(ADDRESS_LC_MASK_LO, 0, 0);
+    finish_read(data, response, lost);
+    if (lost || response !== RESPONSE_OKAY || data !== '0)
+      fail($sformatf("first read after both resets in test mode: response %b data %08h lost %0d", response, data,
+                     lost));
+    check_acceptance(read_accept_cycle, release_cycle, "first read after both resets in test mode", TEST_AXI_LIMIT,
+                     1);
+    check_writable("after both resets in test mode");
+
+    // A strobe in the first core_clk cycle after the release is chip 0, so
+    // the strobe after it carries chip 1 and its phase matches. The release
+    // comes 3.9 ns after the edge, after rx_valid has risen at 3.571 ns.
+    @(posedge axi_clk);
+    drive_core_reset(1'b0, 2.0);
+    repeat (4) @(posedge axi_clk);
     chips_sent        = 0;
     phase_errors_sent = 0;
     completed_writes  = 0;
     shadow_reset();
     fork
-      begin
-        #(period_ns * 0.6);
-        core_rst_n = 1'b1;
-      end
+      drive_core_reset(1'b1, 3.9);
       drive_strobe($urandom, 3'd0);
     join
     repeat (MINIMUM_GAP) @(posedge core_clk);
@@ -1769,7 +2070,8 @@
       fail($sformatf("first write after AXI reset in test mode: response %b lost %0d", response, lost));
     else
       shadow_write(ADDRESS_FILTER_ALPHA, 32'h0000_00D3, 4'hF);
-    check_acceptance(write_accept_cycle, release_cycle, "first write after AXI reset in test mode", TEST_AXI_LIMIT);
+    check_acceptance(write_accept_cycle, release_cycle, "first write after AXI reset in test mode", TEST_AXI_LIMIT,
+                     1);
     read_register(ADDRESS_LC_MASK_LO, data, "after AXI reset in test mode");
     if (data !== old_value && data !== value)
       fail($sformatf("after AXI reset in test mode LC_MASK_LO reads %08h, expected %08h or %08h",
diff -ruN a/tb/tb_td_rake_pkg.sv b/tb/tb_td_rake_pkg.sv
--- a/tb/tb_td_rake_pkg.sv
+++ b/tb/tb_td_rake_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] FINGER_EARLY         = 12'h00C;
   localparam logic [11:0] FINGER_LATE          = 12'h010;
 
-  localparam logic [31:0] ID_VALUE             = 32'h7D4A_0206;
+  localparam logic [31:0] ID_VALUE             = 32'h7D4A_0306;
   localparam logic [31:0] ALPHA_RESET          = 32'h0000_0040;
   localparam logic [31:0] CH_CFG_MASK          = 32'h0000_77FF;
   localparam int          BLOCK_FINGERS        = 6;
diff -ruN a/tests/cases/collide/stim.hex b/tests/cases/collide/stim.hex
--- a/tests/cases/collide/stim.hex
+++ b/tests/cases/collide/stim.hex
@@ -658,7 +658,7 @@
 02000614003d003c
 0200062800340007
 0200062c003d003c
-020000007d4a0206
+020000007d4a0306
 0200000400000001
 02000008000000a0
 0200000cb3c4d5e6
diff -ruN a/tests/cases/idle/stim.hex b/tests/cases/idle/stim.hex
--- a/tests/cases/idle/stim.hex
+++ b/tests/cases/idle/stim.hex
@@ -1,5 +1,5 @@
 // stim.hex generated by model/gen_cases.py, run idle, FINGERS 6
-020000007d4a0206
+020000007d4a0306
 0200000400000000
 0200000800000040
 0200000c00000000
@@ -67,7 +67,7 @@
 0100002cffffffff
 01000104ffffffff
 01000124ffffff2c
-020000007d4a0206
+020000007d4a0306
 0200001400000000
 02000010000003ff
 0200002c000077ff
