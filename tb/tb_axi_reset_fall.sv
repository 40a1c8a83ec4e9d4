// ============================================================================
// tb_axi_reset_fall.sv  axi_rst_n falling while a write waits on a shown ready
// ============================================================================
// E-2, E-1 and E0 are consecutive rising edges of axi_clk. After E-2 the master
// offers a write of 0xAB to FILTER_ALPHA, which holds 0x40, and after E-1 the
// port shows both write readies. axi_rst_n falls alone 3 ns before E0, so the
// port shows no ready at E0 and no transfer takes place there.
//   +master=0  takes its reset at the edge: it keeps valids, address and data
//              until 0.4 ns after E0.
//   +master=1  is reset by the same axi_rst_n between edges: WDATA clears 1 ns
//              after the fall, and its valids fall 0.4 ns after E0.
// axi_rst_n stays low for four periods from E0 and rises at an edge. Six periods
// later FILTER_ALPHA must still read 0x40 (td_rake Interface Specification,
// section 9: no partial or phantom write, no transfer that the port did not show).
// +period_ns sets the core_clk period (7.142 ns by default); the last line is
// BENCH PASS or BENCH FAIL.
`timescale 1ns/1ps

module tb_axi_reset_fall;

  localparam real FALL_LEAD   = 3.0;
  localparam real DATA_CLEAR  = 1.0;
  localparam real VALID_TAIL  = 0.4;

  localparam logic [11:0] ADDRESS_ALPHA = 12'h008;
  localparam logic [31:0] ALPHA_HELD    = 32'h0000_0040;
  localparam logic [31:0] ALPHA_OFFERED = 32'h0000_00AB;

  int  master;
  int  errors;
  real core_period = 7.142;
  real axi_period  = 2.0 * 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    axi_period = 2.0 * core_period;
  end

  // ==========================================================================
  // Clocks and design
  // ==========================================================================
  logic core_clk;
  logic axi_clk;

  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Watchdog: the sequence takes about 60 axi_clk periods
  initial begin
    #(400.0 * 7.142 * 2.0);
    $display("BENCH FAIL watchdog: the sequence did not end");
    $finish;
  end

  logic        core_rst_n;
  logic        axi_rst_n;
  logic [11:0] awaddr;
  logic [31:0] wdata;
  logic        awvalid;
  logic        wvalid;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;
  logic        sym_valid;
  logic [1:0]  sym_channel;
  logic [15:0] sym_data;
  logic [7:0]  scan_out;

  td_rake dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_valid      (1'b0),
    .rx_chip_phase (3'd0),
    .rx_sample0_i  (8'd0),
    .rx_sample0_q  (8'd0),
    .rx_sample1_i  (8'd0),
    .rx_sample1_q  (8'd0),
    .sym_valid     (sym_valid),
    .sym_ready     (1'b1),
    .sym_channel   (sym_channel),
    .sym_data      (sym_data),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Master, driving 1 ns after a rising edge of axi_clk
  // ==========================================================================
  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #1.0;
    awaddr  = address;
    wdata   = data;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    do @(posedge axi_clk); while (!(awready === 1'b1 && wready === 1'b1));
    #1.0;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    while (bvalid !== 1'b1) @(posedge axi_clk);
    @(posedge axi_clk);
    #1.0;
    bready = 1'b0;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    #1.0;
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    do @(posedge axi_clk); while (arready !== 1'b1);
    #1.0;
    arvalid = 1'b0;
    do @(posedge axi_clk); while (rvalid !== 1'b1);
    data = rdata;
    #1.0;
    rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] data;

    master = 0;
    errors = 0;
    void'($value$plusargs("master=%d", master));
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    awaddr     = '0;
    wdata      = '0;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    bready     = 1'b0;
    araddr     = '0;
    arvalid    = 1'b0;
    rready     = 1'b0;

    repeat (6) @(posedge axi_clk);
    #1.0;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (8) @(posedge axi_clk);

    write_word(ADDRESS_ALPHA, ALPHA_HELD);
    repeat (4) @(posedge axi_clk);

    // E-2: the write is offered, with BREADY and RREADY high
    @(posedge axi_clk);
    #1.0;
    awaddr  = ADDRESS_ALPHA;
    wdata   = ALPHA_OFFERED;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    rready  = 1'b1;

    // E-1: the port shows both readies after it
    @(posedge axi_clk);
    #0.1;
    if (awready !== 1'b1 || wready !== 1'b1) begin
      $display("ERROR: readies not shown after E-1");
      errors++;
    end

    // The fall, 3 ns before E0
    #(axi_period - 0.1 - FALL_LEAD);
    axi_rst_n = 1'b0;
    if (master == 1) begin
      #DATA_CLEAR;
      wdata = '0;
    end

    // E0: the port must show no ready; the valids fall after it
    @(posedge axi_clk);
    if (awready !== 1'b0 || wready !== 1'b0) begin
      $display("ERROR: a ready is shown at E0, %0.1f ns after the fall", FALL_LEAD);
      errors++;
    end
    #VALID_TAIL;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    awaddr  = '0;
    wdata   = '0;
    bready  = 1'b0;
    rready  = 1'b0;

    // Low for four periods, released at an edge
    repeat (4) @(posedge axi_clk);
    axi_rst_n = 1'b1;
    repeat (6) @(posedge axi_clk);

    read_word(ADDRESS_ALPHA, data);
    $display("master %0d: FILTER_ALPHA reads 0x%08h", master, data);
    if (data !== ALPHA_HELD) begin
      $display("ERROR: FILTER_ALPHA reads 0x%08h after a write that the port did not accept, expected 0x%08h",
               data, ALPHA_HELD);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
