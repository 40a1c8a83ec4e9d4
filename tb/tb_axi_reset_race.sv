// ============================================================================
// tb_axi_reset_race.sv  AXI reset just before an accept, with a skewed clear
// ============================================================================
`timescale 1ns/1ps

module tb_axi_reset_race;

  localparam real CORE_PERIOD = 7.142;
  localparam real AXI_PERIOD  = 2.0 * CORE_PERIOD;

  // axi_rst_n falls this long before the accept edge, and the skewed path
  // keeps its value until this long after that edge.
  localparam real FALL_LEAD   = 0.3;
  localparam real SKEW_TAIL   = 0.5;

  localparam logic [11:0] ADDRESS_OLD = 12'h00C;
  localparam logic [31:0] DATA_OLD    = 32'h1111_1111;
  localparam logic [11:0] ADDRESS_NEW = 12'h008;
  localparam logic [31:0] DATA_NEW    = 32'h0000_005A;

  // Skew: 0 none, 1 the request path keeps its value, 2 the payload gate path does
  int skew;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================
  logic core_clk;
  logic axi_clk;

  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  logic        core_rst_n;
  logic        axi_rst_n;
  logic [11:0] awaddr;
  logic [31:0] wdata;
  logic        awvalid;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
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
    .s_axi_wvalid  (awvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'h000),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Register bus writes after the fall
  // ==========================================================================
  int armed;
  int writes_old;
  int writes_new;
  int writes_other;

  always @(posedge core_clk) begin
    if (armed && dut.rb_write === 1'b1) begin
      $display("register write 0x%03h = 0x%08h at %0.3f ns", {dut.rb_addr, 2'b00}, dut.rb_wdata, $realtime);
      if ({dut.rb_addr, 2'b00} == ADDRESS_OLD && dut.rb_wdata == DATA_OLD)
        writes_old++;
      else if ({dut.rb_addr, 2'b00} == ADDRESS_NEW && dut.rb_wdata == DATA_NEW)
        writes_new++;
      else
        writes_other++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    bit held;

    skew = 0;
    void'($value$plusargs("skew=%d", skew));
    armed        = 0;
    writes_old   = 0;
    writes_new   = 0;
    writes_other = 0;
    core_rst_n   = 1'b0;
    axi_rst_n    = 1'b0;
    awaddr       = '0;
    wdata        = '0;
    awvalid      = 1'b0;

    repeat (6) @(posedge axi_clk);
    #1.0;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (8) @(posedge axi_clk);

    // Last transfer before the reset
    #1.0;
    awaddr  = ADDRESS_OLD;
    wdata   = DATA_OLD;
    awvalid = 1'b1;
    do @(posedge axi_clk); while (awready !== 1'b1);
    #1.0;
    awvalid = 1'b0;
    do @(posedge axi_clk); while (bvalid !== 1'b1);
    repeat (4) @(posedge axi_clk);

    // New write offered, readies up one edge later, reset just before the accept
    #1.0;
    awaddr  = ADDRESS_NEW;
    wdata   = DATA_NEW;
    awvalid = 1'b1;
    @(posedge axi_clk);
    #0.1;
    if (awready !== 1'b1)
      $error("ready not up before the accept edge");
    armed = 1;
    #(AXI_PERIOD - FALL_LEAD - 0.1);

    // The skewed path keeps the value it had before the fall past the accept edge
    held = skew == 1 ? dut.u_axi.request_start : dut.u_axi.payload_enable;
    if (skew == 1)
      force dut.u_axi.request_start = held;
    if (skew == 2)
      force dut.u_axi.payload_enable = held;
    axi_rst_n = 1'b0;
    #(FALL_LEAD + SKEW_TAIL);
    release dut.u_axi.request_start;
    release dut.u_axi.payload_enable;
    awvalid = 1'b0;

    repeat (6) @(posedge axi_clk);
    #1.0;
    axi_rst_n = 1'b1;
    repeat (16) @(posedge axi_clk);

    $display("skew %0d: %0d writes of the earlier payload, %0d of the new one, %0d mixed",
             skew, writes_old, writes_new, writes_other);
    if (writes_old != 0 || writes_other != 0 || writes_new > 1)
      $error("RACE FAIL");
    else
      $display("RACE PASS");
    $finish;
  end

endmodule
