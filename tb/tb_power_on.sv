// ============================================================================
// tb_power_on.sv  Power-on reset with the clocks stopped
// ============================================================================
`timescale 1ns/1ps

module tb_power_on;

  import tb_td_rake_pkg::*;

  localparam real CORE_PERIOD = 7.142;

  // The block starts with every register unknown and both clocks stopped low.
  // axi_rst_n falls first or with core_rst_n, and the clocks start later.
  localparam real AXI_FALL     = 5.0;
  localparam real LATE_FALL    = 11.0;
  localparam real STOPPED_LOOK = 25.0;
  localparam real CLOCK_START  = 40.0;

  // Edges with both resets low and the clocks running, edges between the
  // two releases, and the edge of the first accept after the last release
  localparam int  RESET_EDGES   = 6;
  localparam int  BETWEEN_EDGES = 6;
  localparam int  ACCEPT_EDGE   = 4;
  localparam real RELEASE_DELAY = 2.0;
  localparam int  AXI_TIMEOUT   = 64;
  localparam int  QUIET_EDGES   = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic core_clk;
  logic axi_clk;

  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    #(CLOCK_START);
    forever begin
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        core_rst_n;
  logic        axi_rst_n;

  logic        rx_valid;
  logic [2:0]  rx_chip_phase;
  logic [7:0]  rx_sample0_i;
  logic [7:0]  rx_sample0_q;
  logic [7:0]  rx_sample1_i;
  logic [7:0]  rx_sample1_q;

  logic        sym_valid;
  logic        sym_ready;
  logic [1:0]  sym_channel;
  logic [15:0] sym_data;

  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  logic [7:0]  scan_out;

  td_rake dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_valid      (rx_valid),
    .rx_chip_phase (rx_chip_phase),
    .rx_sample0_i  (rx_sample0_i),
    .rx_sample0_q  (rx_sample0_q),
    .rx_sample1_i  (rx_sample1_i),
    .rx_sample1_q  (rx_sample1_q),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_channel   (sym_channel),
    .sym_data      (sym_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // State
  // ==========================================================================
  string order;
  int    errors;
  int    edge_count;
  int    release_edge;
  int    accept_edge;
  int    accepts;
  bit    released;
  bit    outputs_known;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $error("%s at %0.3f ns", message, $realtime);
    end
  endtask

  // The readies and valids are exactly 0 while the block is in reset
  function automatic bit handshakes_quiet();
    return s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0
        && s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0 && sym_valid === 1'b0;
  endfunction

  function automatic bit outputs_defined();
    return !$isunknown({sym_valid, sym_channel, sym_data, s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                        s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid, scan_out});
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================
  // Handshakes wait for both releases, and the first transfer is taken at the
  // fourth axi_clk edge after the last one. No strobe is sent, so sym_valid
  // stays 0.
  always @(posedge axi_clk) begin
    edge_count++;

    if (!released || edge_count - release_edge < ACCEPT_EDGE)
      check(handshakes_quiet(), $sformatf("ready or valid not 0 at edge %0d in reset (aw %b w %b ar %b b %b r %b sym %b)",
                                          edge_count, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                                          s_axi_rvalid, sym_valid));

    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
      accepts++;
      if (accept_edge < 0)
        accept_edge = edge_count;
    end
  end

  always @(posedge core_clk) begin
    check(sym_valid === 1'b0, "sym_valid not 0");
    if (outputs_known)
      check(outputs_defined(), "unknown value on an output after the resets");
  end

  // ==========================================================================
  // Master
  // ==========================================================================
  // Inputs change at the falling edge of core_clk after an axi_clk edge.
  task automatic offer_read(input logic [11:0] address);
    if (axi_clk !== 1'b1)
      @(posedge axi_clk);
    #(CORE_PERIOD / 2.0);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
  endtask

  task automatic finish_read(output logic [31:0] data, output logic [1:0] response);
    int waited;

    waited = 0;
    while (s_axi_arvalid && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_arready === 1'b1) begin
        #(CORE_PERIOD / 2.0);
        s_axi_arvalid = 1'b0;
      end
    end

    data     = 'x;
    response = 2'bxx;
    while (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_rvalid === 1'b1) begin
        data     = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
    end
    check(waited < AXI_TIMEOUT, "read got no response");
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    offer_read(address);
    finish_read(data, response);
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;

    if (axi_clk !== 1'b1)
      @(posedge axi_clk);
    #(CORE_PERIOD / 2.0);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    #(CORE_PERIOD / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    response = 2'bxx;
    while (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
    end
    check(waited < AXI_TIMEOUT, "write got no response");
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string note);
    logic [31:0] data;
    logic [1:0]  response;

    read_word(address, data, response);
    check(response === RESPONSE_OKAY && data === expected,
          $sformatf("%s: read of %03h answered %b with %08h, expected OKAY with %08h", note, address, response,
                    data, expected));
  endtask

  // core_rst_n changes only 0 to 4.0 ns after a rising edge of axi_clk
  task automatic release_core();
    @(posedge axi_clk);
    #(RELEASE_DELAY);
    core_rst_n = 1'b1;
  endtask

  task automatic release_axi();
    @(posedge axi_clk);
    #(RELEASE_DELAY);
    axi_rst_n     = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
  endtask

  task automatic mark_release();
    release_edge = edge_count;
    released     = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    errors        = 0;
    edge_count    = 0;
    release_edge  = 0;
    accept_edge   = -1;
    accepts       = 0;
    released      = 1'b0;
    outputs_known = 1'b0;

    if (!$value$plusargs("order=%s", order) || !(order == "axi_first" || order == "core_first" || order == "together")) begin
      $error("give +order=axi_first, core_first or together");
      $display("POWER-ON FAIL");
      $finish;
    end

    // Resets fall with the clocks stopped, axi_rst_n first or both at once.
    // The master and the front end leave reset driving their valids low.
    #(AXI_FALL);
    axi_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    if (order == "axi_first")
      #(LATE_FALL - AXI_FALL);
    core_rst_n    = 1'b0;
    rx_valid      = 1'b0;
    rx_chip_phase = '0;
    rx_sample0_i  = '0;
    rx_sample0_q  = '0;
    rx_sample1_i  = '0;
    rx_sample1_q  = '0;
    sym_ready     = 1'b1;

    #(STOPPED_LOOK - $realtime);
    check(handshakes_quiet(), "ready or valid not 0 in reset with the clocks stopped");

    wait (axi_clk === 1'b1);
    repeat (RESET_EDGES) @(posedge axi_clk);

    // Releases in the order of the run. A read offered while the core is
    // still in reset, or in the cycle of the last release, is taken at the
    // fourth axi_clk edge after that release.
    case (order)
      "axi_first": begin
        release_axi();
        repeat (2) @(posedge axi_clk);
        offer_read(ADDRESS_ID);
        repeat (BETWEEN_EDGES) @(posedge axi_clk);
        release_core();
        mark_release();
      end
      "core_first": begin
        release_core();
        repeat (BETWEEN_EDGES) @(posedge axi_clk);
        release_axi();
        mark_release();
        offer_read(ADDRESS_ID);
      end
      default: begin
        @(posedge axi_clk);
        #(RELEASE_DELAY);
        axi_rst_n    = 1'b1;
        core_rst_n   = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        mark_release();
        offer_read(ADDRESS_ID);
      end
    endcase
    outputs_known = 1'b1;
    check(outputs_defined(), "unknown value on an output at the last release");

    finish_read(data, response);
    check(accept_edge - release_edge == ACCEPT_EDGE,
          $sformatf("first read taken at edge %0d after the release, not %0d", accept_edge - release_edge,
                    ACCEPT_EDGE));
    check(accepts == 1, $sformatf("first read accepted %0d times", accepts));
    check(response === RESPONSE_OKAY && data === ID_VALUE,
          $sformatf("first read of ID answered %b with %08h", response, data));

    // Normal service afterwards
    check_read(ADDRESS_ID, ID_VALUE, "ID");
    check_read(ADDRESS_FILTER_ALPHA, ALPHA_RESET, "FILTER_ALPHA reset value");
    check_read(ADDRESS_CHIP_COUNT, 32'd0, "CHIP_COUNT with no strobe");
    write_word(ADDRESS_FILTER_ALPHA, 32'h0000_0033, response);
    check(response === RESPONSE_OKAY, $sformatf("write of FILTER_ALPHA answered %b", response));
    check_read(ADDRESS_FILTER_ALPHA, 32'h0000_0033, "FILTER_ALPHA after a write");
    repeat (QUIET_EDGES) @(posedge axi_clk);

    $display("power-on %s: first read at edge %0d after the release, %0d errors", order,
             accept_edge - release_edge, errors);
    if (errors == 0)
      $display("POWER-ON PASS");
    else
      $display("POWER-ON FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0);
    $error("watchdog: run did not end");
    $display("POWER-ON FAIL");
    $finish;
  end

endmodule
