// ============================================================================
// tb_counter_strobe.sv  Partial write strobes to the counter registers
// ============================================================================
`timescale 1ns/1ps

module tb_counter_strobe;

  import tb_td_rake_pkg::*;

  localparam real CORE_PERIOD = 7.142;

  // Finger 1 joins finger 0 with a code delay 36 chips larger, after P has
  // followed finger 0 past the symbols that finger 1 then dumps, so four of
  // them are dropped on every channel. Every strobe carries phase 0, so seven
  // in eight are counted in PHASE_ERR.
  localparam logic [31:0] NEAR_OFFSET   = 32'd8;
  localparam logic [31:0] FAR_OFFSET    = 32'd80;
  localparam int          LEAD_STROBES  = 40;
  localparam int          STROBES       = 80;
  localparam int          STROBE_GAP    = 64;
  localparam int          DRAIN_CYCLES  = 2000;
  localparam int          AXI_TIMEOUT   = 200;

  localparam logic [11:0] COUNTERS [5] = '{ADDRESS_PHASE_ERR, ADDRESS_MRC_STATUS, ADDRESS_MRC_STATUS + 12'h4,
                                           ADDRESS_MRC_STATUS + 12'h8, ADDRESS_MRC_STATUS + 12'hC};

  // ==========================================================================
  // Clocks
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
  logic [1:0]  sym_channel;
  logic [15:0] sym_data;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;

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
    .sym_ready     (1'b1),
    .sym_channel   (sym_channel),
    .sym_data      (sym_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Master
  // ==========================================================================
  // Inputs change at the falling edge of core_clk after an axi_clk edge, and
  // outputs are sampled at the rising edges. BREADY and RREADY stay high.
  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    int waited;

    @(posedge axi_clk);
    #(CORE_PERIOD / 2.0);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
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
    check(waited < AXI_TIMEOUT, $sformatf("write of %08h to %03h with WSTRB %h got no response", data, address,
                                          strobe));
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;

    @(posedge axi_clk);
    #(CORE_PERIOD / 2.0);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    #(CORE_PERIOD / 2.0);
    s_axi_arvalid = 1'b0;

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
    check(waited < AXI_TIMEOUT, $sformatf("read of %03h got no response", address));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;

    write_word(address, data, 4'hF, response);
    check(response === RESPONSE_OKAY, $sformatf("setup write of %08h to %03h answered %b", data, address, response));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;

    read_word(address, data, response);
    check(response === RESPONSE_OKAY, $sformatf("read of %03h answered %b", address, response));
  endtask

  // ==========================================================================
  // Strobes
  // ==========================================================================
  task automatic send_strobes(input int count);
    for (int strobe = 0; strobe < count; strobe++) begin
      @(negedge core_clk);
      rx_valid      = 1'b1;
      rx_chip_phase = 3'd0;
      rx_sample0_i  = 8'($urandom);
      rx_sample0_q  = 8'($urandom);
      rx_sample1_i  = 8'($urandom);
      rx_sample1_q  = 8'($urandom);
      @(negedge core_clk);
      rx_valid = 1'b0;
      repeat (STROBE_GAP - 1) @(negedge core_clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] value;
  logic [31:0] again;
  logic [31:0] after;
  logic [1:0]  response;

  initial begin
    errors        = 0;
    checks        = 0;
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    rx_valid      = 1'b0;
    rx_chip_phase = '0;
    rx_sample0_i  = '0;
    rx_sample0_q  = '0;
    rx_sample1_i  = '0;
    rx_sample1_q  = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;

    // Reset, core_rst_n released 2 ns after an axi_clk edge
    repeat (4) @(posedge axi_clk);
    #(CORE_PERIOD / 4.0);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #2.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);

    // Counts on every counter
    for (int channel = 0; channel < 4; channel++)
      write_okay(ADDRESS_CH_CFG + 12'(4 * channel), 32'h0000_0001 | 32'(channel + 1) << 4);
    write_okay(ADDRESS_FINGER + FINGER_OFFSET, NEAR_OFFSET);
    write_okay(ADDRESS_FINGER + FINGER_STRIDE + FINGER_OFFSET, FAR_OFFSET);
    write_okay(ADDRESS_FINGER + FINGER_ENABLE, 32'd1);
    send_strobes(LEAD_STROBES);
    write_okay(ADDRESS_FINGER + FINGER_STRIDE + FINGER_ENABLE, 32'd1);
    send_strobes(STROBES);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    // Every partial strobe at each counter, with no strobe running, so a
    // counter can change only by the write
    foreach (COUNTERS[index]) begin
      read_okay(COUNTERS[index], value);
      read_okay(COUNTERS[index], again);
      $display("counter %03h reads %0d", COUNTERS[index], value);
      check(value != 0, $sformatf("counter %03h did not count, so a clear could not be seen", COUNTERS[index]));
      check(again === value, $sformatf("counter %03h moved from %0d to %0d with no strobe", COUNTERS[index], value,
                                       again));

      for (int strobe = 0; strobe < 15; strobe++) begin
        write_word(COUNTERS[index], strobe[0] ? 32'hFFFF_FFFF : 32'h0000_0000, 4'(strobe), response);
        check(response === RESPONSE_SLVERR, $sformatf("write to %03h with WSTRB %h answered %b, not SLVERR",
                                                      COUNTERS[index], 4'(strobe), response));
        read_okay(COUNTERS[index], after);
        check(after === value, $sformatf("write to %03h with WSTRB %h changed it from %0d to %0d",
                                         COUNTERS[index], 4'(strobe), value, after));
      end

      // A full strobe clears it
      write_word(COUNTERS[index], 32'h0000_0000, 4'hF, response);
      check(response === RESPONSE_OKAY, $sformatf("write to %03h with WSTRB f answered %b", COUNTERS[index],
                                                  response));
      read_okay(COUNTERS[index], after);
      check(after === '0, $sformatf("write to %03h with WSTRB f left %0d", COUNTERS[index], after));
    end

    read_okay(ADDRESS_ID, value);
    check(value === ID_VALUE, $sformatf("ID reads %08h", value));

    $display("counter strobes: %0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("COUNTER STROBE PASS");
    else
      $display("COUNTER STROBE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(4.0e6);
    $error("watchdog: run did not end");
    $display("COUNTER STROBE FAIL");
    $finish;
  end

endmodule
