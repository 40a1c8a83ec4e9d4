// ============================================================================
// tb_mrc_shift.sv  Soft-symbol scale across a SHIFT write
// ============================================================================
`timescale 1ns/1ps

module tb_mrc_shift;

  import tb_td_rake_pkg::*;

  // Six fingers at code delay 17 dump every channel of symbol 224 on the
  // strobe of chip 248, 24 jobs, and the next strobe follows after a gap of
  // GAP_FIRST to GAP_LAST cycles. Between the two, CH_CFG[3] is written on
  // two copies of the block with values that differ in SHIFT alone. Every
  // transfer of a close that finishes before the write takes effect must be
  // the same on both copies. After a restart channel 3 is compared up to the
  // dump of the first symbol of the new configuration, after a stop and on
  // channels 0 to 2 throughout.
  //
  // Each cycle less of gap moves the close of symbol 224 on channel 3, the
  // last job, one cycle later against the strobe of chip 249. The sweep must
  // reach a gap at which the pair comes out and the next shorter one at
  // which it does not, so that the latest close before the write is covered.
  localparam int          FINGERS_USED = 6;
  localparam logic [31:0] OFFSET       = 32'd34;
  localparam int          DUMP_CHIP    = 248;
  localparam int          WINDOW_CHIP  = 256;
  localparam int          CHIPS        = 272;
  localparam int          STROBE_GAP   = 114;
  localparam int          WRITE_DELAY  = 8;
  localparam int          GAP_FIRST    = 101;
  localparam int          GAP_LAST     = 110;
  localparam int          DRAIN_CYCLES = 400;
  localparam int          AXI_TIMEOUT  = 200;

  // CH_CFG[c] at L = 8 and INDEX c + 1
  function automatic logic [31:0] channel_config(input int channel, input int shift, input bit enable);
    return 32'(enable) | 32'((channel + 1) << 4) | 32'(shift << 12);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns;
  logic   core_clk;
  logic   axi_clk;
  longint cycle;

  initial begin
    period_ns = 7.142;
    void'($value$plusargs("period_ns=%f", period_ns));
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

  // ==========================================================================
  // Two copies of the block
  // ==========================================================================
  // Index 0 is the reference, index 1 the copy whose write changes SHIFT.
  // All inputs are shared but the write data.
  logic        core_rst_n;
  logic        axi_rst_n;

  logic        rx_valid;
  logic [2:0]  rx_chip_phase;
  logic [7:0]  rx_sample0_i;
  logic [7:0]  rx_sample0_q;
  logic [7:0]  rx_sample1_i;
  logic [7:0]  rx_sample1_q;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic [31:0] s_axi_wdata [2];
  logic        s_axi_wvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;

  logic        sym_valid [2];
  logic [1:0]  sym_channel [2];
  logic [15:0] sym_data [2];
  logic        s_axi_awready [2];
  logic        s_axi_wready [2];
  logic [1:0]  s_axi_bresp [2];
  logic        s_axi_bvalid [2];
  logic        s_axi_arready [2];
  logic [31:0] s_axi_rdata [2];
  logic [1:0]  s_axi_rresp [2];
  logic        s_axi_rvalid [2];
  logic [7:0]  scan_out [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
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
      .sym_valid     (sym_valid[copy]),
      .sym_ready     (1'b1),
      .sym_channel   (sym_channel[copy]),
      .sym_data      (sym_data[copy]),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_awprot  (3'd0),
      .s_axi_awvalid (s_axi_awvalid),
      .s_axi_awready (s_axi_awready[copy]),
      .s_axi_wdata   (s_axi_wdata[copy]),
      .s_axi_wstrb   (4'hF),
      .s_axi_wvalid  (s_axi_wvalid),
      .s_axi_wready  (s_axi_wready[copy]),
      .s_axi_bresp   (s_axi_bresp[copy]),
      .s_axi_bvalid  (s_axi_bvalid[copy]),
      .s_axi_bready  (1'b1),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_arprot  (3'd0),
      .s_axi_arvalid (s_axi_arvalid),
      .s_axi_arready (s_axi_arready[copy]),
      .s_axi_rdata   (s_axi_rdata[copy]),
      .s_axi_rresp   (s_axi_rresp[copy]),
      .s_axi_rvalid  (s_axi_rvalid[copy]),
      .s_axi_rready  (1'b1),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (8'd0),
      .scan_out      (scan_out[copy])
    );
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %s", message);
    end
  endtask

  // ==========================================================================
  // Transfers
  // ==========================================================================
  // A cycle is numbered by the rising edge at its end, where the bench samples.
  typedef struct {
    longint      cycle;
    logic [1:0]  channel;
    logic [15:0] data;
  } transfer_t;

  function automatic bit same(input transfer_t first, input transfer_t second);
    return first.cycle == second.cycle && first.channel === second.channel && first.data === second.data;
  endfunction

  transfer_t transfers [2][$];
  bit        recording;

  always @(posedge core_clk) begin
    cycle++;
    if (recording) begin
      for (int copy = 0; copy < 2; copy++) begin
        check(sym_valid[copy] !== 1'bx, $sformatf("copy %0d: sym_valid unknown in cycle %0d", copy, cycle));
        if (sym_valid[copy] === 1'b1)
          transfers[copy].push_back('{cycle, sym_channel[copy], sym_data[copy]});
      end
    end
  end

  // ==========================================================================
  // Master
  // ==========================================================================
  task automatic write_both(input logic [11:0] address, input logic [31:0] reference, input logic [31:0] changed);
    int waited;

    @(posedge axi_clk);
    #(period_ns / 2.0);
    s_axi_awaddr   = address;
    s_axi_wdata[0] = reference;
    s_axi_wdata[1] = changed;
    s_axi_awvalid  = 1'b1;
    s_axi_wvalid   = 1'b1;

    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready[0] === 1'b1 && s_axi_wready[0] === 1'b1) && waited < AXI_TIMEOUT);
    check(s_axi_awready[1] === 1'b1 && s_axi_wready[1] === 1'b1,
          $sformatf("write of %03h accepted by one copy only", address));
    #(period_ns / 2.0);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;

    while (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_bvalid[0] === 1'b1)
        break;
    end
    check(waited < AXI_TIMEOUT && s_axi_bresp[0] === RESPONSE_OKAY && s_axi_bvalid[1] === 1'b1
          && s_axi_bresp[1] === RESPONSE_OKAY, $sformatf("write to %03h not answered OKAY by both copies", address));
  endtask

  // ==========================================================================
  // Strobes
  // ==========================================================================
  longint strobe_cycle [CHIPS];

  task automatic strobe(input int chip);
    @(negedge core_clk);
    rx_valid      = 1'b1;
    rx_chip_phase = 3'(chip);
    rx_sample0_i  = 8'($urandom);
    rx_sample0_q  = 8'($urandom);
    rx_sample1_i  = 8'($urandom);
    rx_sample1_q  = 8'($urandom);
    strobe_cycle[chip] = cycle + 1;
    @(negedge core_clk);
    rx_valid = 1'b0;
  endtask

  task automatic wait_after_strobe(input int chip, input int gap);
    while (cycle + 1 < strobe_cycle[chip] + gap)
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // One run
  // ==========================================================================
  task automatic reset_both();
    recording     = 1'b0;
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    rx_valid      = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (4) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #2.0;
    core_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
  endtask

  task automatic run(input string name, input logic [31:0] reference, input logic [31:0] changed, input int gap,
                     input bit whole_run, output int pair_count);
    longint    window_end;
    longint    dump;
    int        compared;
    longint    pair_cycle;
    transfer_t seen [2][$];

    reset_both();
    for (int copy = 0; copy < 2; copy++)
      transfers[copy].delete();
    recording = 1'b1;

    for (int channel = 0; channel < 4; channel++)
      write_both(ADDRESS_CH_CFG + 12'(4 * channel), channel_config(channel, 2, 1'b1),
                 channel_config(channel, 2, 1'b1));
    for (int finger = 0; finger < FINGERS_USED; finger++) begin
      write_both(finger_address(finger, FINGER_OFFSET), OFFSET, OFFSET);
      write_both(finger_address(finger, FINGER_ENABLE), 32'd1, 32'd1);
    end
    repeat (8) @(posedge core_clk);

    for (int chip = 0; chip < CHIPS; chip++) begin
      if (chip > 0)
        wait_after_strobe(chip - 1, (chip == DUMP_CHIP + 1) ? gap : STROBE_GAP);
      strobe(chip);
      if (chip == DUMP_CHIP) begin
        repeat (WRITE_DELAY) @(negedge core_clk);
        write_both(ADDRESS_CH_CFG + 12'd12, reference, changed);
        check(cycle + 1 < strobe_cycle[DUMP_CHIP] + gap,
              $sformatf("%s gap %0d: write not done before the strobe of chip %0d", name, gap, DUMP_CHIP + 1));
      end
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    recording = 1'b0;

    // Transfers compared on both copies, in order
    window_end = whole_run ? longint'(1) << 62 : strobe_cycle[WINDOW_CHIP];
    for (int copy = 0; copy < 2; copy++)
      foreach (transfers[copy][index])
        if (transfers[copy][index].channel != 2'd3 || transfers[copy][index].cycle < window_end)
          seen[copy].push_back(transfers[copy][index]);

    check(seen[0].size() == seen[1].size(),
          $sformatf("%s gap %0d: %0d transfers on the reference, %0d on the changed copy", name, gap,
                    seen[0].size(), seen[1].size()));
    compared = 0;
    for (int index = 0; index < seen[0].size() && index < seen[1].size(); index++) begin
      compared++;
      if (!same(seen[0][index], seen[1][index])) begin
        check(1'b0, $sformatf({"%s gap %0d: transfer %0d is channel %0d %04h in cycle %0d on the reference, ",
                               "channel %0d %04h in cycle %0d on the changed copy"},
                              name, gap, index, seen[0][index].channel, seen[0][index].data, seen[0][index].cycle,
                              seen[1][index].channel, seen[1][index].data, seen[1][index].cycle));
        break;
      end
    end

    // The pair of symbol 224 on channel 3 in the compared window, if any
    dump       = strobe_cycle[DUMP_CHIP];
    pair_count = 0;
    pair_cycle = 0;
    foreach (seen[0][index])
      if (seen[0][index].channel == 2'd3 && seen[0][index].cycle > dump) begin
        if (pair_count == 0)
          pair_cycle = seen[0][index].cycle;
        pair_count++;
      end
    check(pair_count == 0 || pair_count == 2,
          $sformatf("%s gap %0d: %0d channel 3 transfers after the dump", name, gap, pair_count));
    if (pair_count == 0)
      $display("%s gap %0d: %0d transfers compared, symbol 224 not closed on channel 3 before the write takes effect",
               name, gap, compared);
    else
      $display("%s gap %0d: %0d transfers compared, channel 3 pair from cycle %0d of the strobe of chip %0d", name,
               gap, compared, pair_cycle - strobe_cycle[DUMP_CHIP + 1], DUMP_CHIP + 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    errors        = 0;
    checks        = 0;
    cycle         = 0;
    recording     = 1'b0;
    rx_chip_phase = '0;
    rx_sample0_i  = '0;
    rx_sample0_q  = '0;
    rx_sample1_i  = '0;
    rx_sample1_q  = '0;
    s_axi_awaddr  = '0;
    s_axi_araddr  = '0;
    for (int copy = 0; copy < 2; copy++)
      s_axi_wdata[copy] = '0;

    // A restart and a stop, each changing SHIFT from 2 to 5
    for (int variant = 0; variant < 2; variant++) begin
      string name;
      int    pairs;
      int    previous;
      bit    bracketed;

      name      = (variant == 0) ? "restart" : "stop";
      previous  = -1;
      bracketed = 1'b0;
      for (int gap = GAP_FIRST; gap <= GAP_LAST; gap++) begin
        run(name, channel_config(3, 2, variant == 0), channel_config(3, 5, variant == 0), gap, variant == 1, pairs);
        bracketed |= previous == 0 && pairs == 2;
        previous = pairs;
      end
      check(bracketed, $sformatf("%s: no gap with the channel 3 pair next to one without it", name));
    end

    $display("mrc shift: %0d checks, %0d errors, %0d cycles", checks, errors, cycle);
    if (errors == 0)
      $display("MRC SHIFT PASS");
    else
      $display("MRC SHIFT FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e7);
    $display("BENCH FAIL watchdog: run did not end");
    $display("MRC SHIFT FAIL");
    $finish;
  end

endmodule
