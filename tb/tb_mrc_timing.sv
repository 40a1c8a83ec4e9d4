// ============================================================================
// tb_mrc_timing.sv  Cycle-exact symbol latency without contention
// ============================================================================
`timescale 1ns/1ps

module tb_mrc_timing;

  import tb_td_rake_pkg::*;

  localparam real CORE_PERIOD = 7.142;

  // Three fingers at code delays 0, 3 and 6 chips, so no two of them dump on
  // one strobe, and finger 2 is always the latest of a symbol. The channel
  // lengths 8, 16, 32 and 64 nest, so a strobe that dumps channel c also
  // dumps every lower channel, and the job of channel c is the c-th of its
  // finger there.
  localparam int          FINGERS_USED  = 3;
  localparam logic [31:0] OFFSETS [3]   = '{32'd0, 32'd6, 32'd11};
  localparam int          DELAYS [3]    = '{0, 3, 6};
  localparam int          LATEST        = 2;
  localparam int          FIRST_CHECKED = 192;
  localparam int          STROBES       = 448;
  localparam int          DRAIN_CYCLES  = 200;
  localparam int          AXI_TIMEOUT   = 200;

  // Latency without contention: 14 cycles from the dump cycle, and 4 more
  // for each earlier job of the same finger on that strobe
  localparam int          BASE_LATENCY  = 14;
  localparam int          SLOT_CYCLES   = 4;
  localparam int          DUMP_CYCLE    = 4;
  localparam int          LATENCY_LIMIT = 28;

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
  // Checks
  // ==========================================================================
  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%s", message);
    end
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================
  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int waited;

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

    while (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_bvalid === 1'b1)
        break;
    end
    check(waited < AXI_TIMEOUT && s_axi_bresp === RESPONSE_OKAY,
          $sformatf("setup write of %08h to %03h not answered OKAY", data, address));
  endtask

  // ==========================================================================
  // Cycle count and expected transfers
  // ==========================================================================
  // A cycle is numbered by the rising edge at its end, where the bench samples.
  typedef struct {
    longint dump;
    int     latency;
    int     strobe;
  } symbol_t;

  longint  cycle;
  longint  check_from;
  symbol_t expected [4][$];
  bit      second_owed [4];
  int      symbols [4];
  int      latency_low [4];
  int      latency_high [4];

  // Jobs of the latest finger at strobe k, in channel order
  task automatic expect_dumps(input int strobe, input longint strobe_cycle);
    int chip;
    int job;

    chip = strobe - DELAYS[LATEST];
    if (chip < 0 || strobe < FIRST_CHECKED)
      return;
    job = 0;
    for (int channel = 0; channel < 4; channel++) begin
      if (chip % (8 << channel) == (8 << channel) - 1) begin
        expected[channel].push_back('{strobe_cycle + DUMP_CYCLE, BASE_LATENCY + SLOT_CYCLES * job, strobe});
        job++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n === 1'b1 && check_from > 0) begin
      check(sym_valid !== 1'bx, $sformatf("sym_valid unknown in cycle %0d", cycle));

      // Every cycle with sym_valid is one transfer, since sym_ready is high
      if (sym_valid === 1'b1 && cycle >= check_from) begin
        if (second_owed[sym_channel]) begin
          second_owed[sym_channel] = 1'b0;
        end else if (expected[sym_channel].size() == 0) begin
          check(1'b0, $sformatf("channel %0d transfer in cycle %0d with no symbol dumped", sym_channel, cycle));
        end else begin
          symbol_t symbol;
          int      latency;

          symbol  = expected[sym_channel].pop_front();
          latency = int'(cycle - symbol.dump);
          check(latency == symbol.latency,
                $sformatf("channel %0d, strobe %0d: first transfer at latency %0d, expected %0d", sym_channel,
                          symbol.strobe, latency, symbol.latency));
          check(latency <= LATENCY_LIMIT,
                $sformatf("channel %0d, strobe %0d: latency %0d above the limit", sym_channel, symbol.strobe,
                          latency));
          symbols[sym_channel]++;
          if (symbols[sym_channel] == 1 || latency < latency_low[sym_channel])
            latency_low[sym_channel] = latency;
          if (latency > latency_high[sym_channel])
            latency_high[sym_channel] = latency;
          second_owed[sym_channel] = 1'b1;
        end
      end

      // A symbol whose first transfer is overdue is missing
      for (int channel = 0; channel < 4; channel++) begin
        if (expected[channel].size() > 0 && cycle > expected[channel][0].dump + LATENCY_LIMIT) begin
          check(1'b0, $sformatf("channel %0d, strobe %0d: no transfer within %0d cycles of the dump", channel,
                                expected[channel][0].strobe, LATENCY_LIMIT));
          void'(expected[channel].pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Strobes
  // ==========================================================================
  // Gaps of 113 and 114 cycles, with every eighth one at the minimum of 64
  task automatic send_strobes(input int count);
    for (int strobe = 0; strobe < count; strobe++) begin
      @(negedge core_clk);
      rx_valid      = 1'b1;
      rx_chip_phase = 3'(strobe);
      rx_sample0_i  = 8'($urandom);
      rx_sample0_q  = 8'($urandom);
      rx_sample1_i  = 8'($urandom);
      rx_sample1_q  = 8'($urandom);
      if (strobe == FIRST_CHECKED)
        check_from = cycle + 1;
      expect_dumps(strobe, cycle + 1);
      @(negedge core_clk);
      rx_valid = 1'b0;
      repeat ((strobe % 8 == 5) ? 63 : 112 + strobe % 2) @(negedge core_clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors        = 0;
    checks        = 0;
    cycle         = 0;
    check_from    = 0;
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
    for (int channel = 0; channel < 4; channel++) begin
      second_owed[channel]  = 1'b0;
      symbols[channel]      = 0;
      latency_low[channel]  = 0;
      latency_high[channel] = 0;
    end

    // Reset, core_rst_n released 2 ns after an axi_clk edge
    repeat (4) @(posedge axi_clk);
    #(CORE_PERIOD / 4.0);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #2.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);

    // Channel c at L = 8 << c, fingers 0 to 2, all applied at chip 0
    for (int channel = 0; channel < 4; channel++)
      write_okay(ADDRESS_CH_CFG + 12'(4 * channel), 32'(1 | channel << 1 | (channel + 1) << 4 | 2 << 12));
    for (int finger = 0; finger < FINGERS_USED; finger++) begin
      write_okay(ADDRESS_FINGER + FINGER_STRIDE * 12'(finger) + FINGER_OFFSET, OFFSETS[finger]);
      write_okay(ADDRESS_FINGER + FINGER_STRIDE * 12'(finger) + FINGER_ENABLE, 32'd1);
    end
    repeat (8) @(posedge core_clk);

    send_strobes(STROBES);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    for (int channel = 0; channel < 4; channel++) begin
      check(expected[channel].size() == 0, $sformatf("channel %0d: %0d symbols never came out", channel,
                                                     expected[channel].size()));
      check(!second_owed[channel], $sformatf("channel %0d: second transfer of the last symbol missing", channel));
      check(symbols[channel] > 0, $sformatf("channel %0d: no symbol checked", channel));
      $display("channel %0d: %0d symbols, latency %0d to %0d cycles", channel, symbols[channel],
               latency_low[channel], latency_high[channel]);
    end

    $display("mrc timing: %0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0)
      $display("MRC TIMING PASS");
    else
      $display("MRC TIMING FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e6);
    $error("watchdog: run did not end");
    $display("MRC TIMING FAIL");
    $finish;
  end

endmodule
