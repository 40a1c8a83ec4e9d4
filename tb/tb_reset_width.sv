// ============================================================================
// tb_reset_width.sv  Reset-width check of the port checks, alone
// ============================================================================
`timescale 1ns/1ps

// The port checks run on quiet outputs, while both resets are held low for the
// number of axi_clk periods given on the command line. Each release comes 1 ns
// after an axi_clk edge, as the reset controller's register gives it.
module tb_reset_width;
  import tb_td_rake_pkg::*;

  real  period_ns;
  int   core_periods;
  int   axi_periods;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // Clocks as in the block's testbench
  initial begin
    period_ns    = 7.142;
    core_periods = 4;
    axi_periods  = 2;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_periods=%d", core_periods));
    void'($value$plusargs("axi_periods=%d", axi_periods));
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  tb_port_checks u_port_checks (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .reset_armed    (1'b1),
    .unknown_armed  (1'b1),
    .sym_valid      (1'b0),
    .sym_ready      (1'b1),
    .sym_channel    (2'd0),
    .sym_data       (16'd0),
    .s_axi_awaddr   (12'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (1'b0),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (1'b0),
    .s_axi_bresp    (2'd0),
    .s_axi_bvalid   (1'b0),
    .s_axi_bready   (1'b1),
    .s_axi_araddr   (12'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (1'b0),
    .s_axi_rdata    (32'd0),
    .s_axi_rresp    (2'd0),
    .s_axi_rvalid   (1'b0),
    .s_axi_rready   (1'b1),
    .scan_out       (8'd0)
  );

  task automatic after_axi_edges(input int edges);
    repeat (edges) @(posedge axi_clk);
    #1.0;
  endtask

  // Power-on reset, then one pulse of each reset at the given widths
  initial begin
    error_count = 0;
    error_limit = 20;
    core_rst_n  = 1'b0;
    axi_rst_n   = 1'b0;
    after_axi_edges(8);
    axi_rst_n = 1'b1;
    after_axi_edges(4);
    core_rst_n = 1'b1;

    after_axi_edges(10);
    core_rst_n = 1'b0;
    after_axi_edges(core_periods);
    core_rst_n = 1'b1;

    after_axi_edges(10);
    axi_rst_n = 1'b0;
    after_axi_edges(axi_periods);
    axi_rst_n = 1'b1;

    after_axi_edges(10);
    $display("reset widths: core_rst_n %0d, axi_rst_n %0d axi_clk periods of %0.3f ns, %0d errors",
             core_periods, axi_periods, 2.0 * period_ns, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
