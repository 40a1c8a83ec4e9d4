// ============================================================================
// tb_filter_timing.sv  Pilot updates around ALPHA writes and estimate clears
// ============================================================================
`timescale 1ns/1ps

module tb_filter_timing;

  import tb_td_rake_pkg::*;

  localparam real CORE_PERIOD = 7.142;

  // Six fingers at offset 104 (code delay 52) dump the pilot set and all four
  // channels at L = 8 on every strobe k with k mod 128 = 51, 30 jobs, and the
  // pilot job of finger 5 is the last of them.
  localparam int          FINGERS_USED  = 6;
  localparam logic [31:0] OFFSET        = 32'd104;
  localparam int          FIRST_DUMP    = 179;
  localparam int          DUMP_PERIOD   = 128;
  localparam int          LAST_FINGER   = 5;
  localparam int          DATA_JOBS     = 24;
  localparam int          READ_BEFORE   = 4;
  localparam int          READ_AFTER    = 4;
  localparam int          WRITE_DELAY   = 10;
  localparam int          AXI_TIMEOUT   = 200;
  localparam int          DRAIN_CYCLES  = 50;

  // The samples of this seed leave no estimate component equal to its pilot
  // in any scenario, so that every outcome is told from the other one.
  localparam int          SEED          = 3;

  localparam logic [7:0]  ALPHA_LOW     = 8'd29;
  localparam logic [7:0]  ALPHA_HIGH    = 8'd194;
  localparam logic [7:0]  ALPHA_CLEAR   = 8'hC0;

  // Slot start of a pilot job, in cycles from t0 of the strobe after its dump:
  // from ALPHA_FROM on the job takes the new ALPHA, and up to DROPPED_UNTIL
  // the job of a cleared finger is dropped.
  localparam int          ALPHA_FROM    = 2;
  localparam int          DROPPED_UNTIL = 4;

  // Gap from each dump strobe to the next strobe, one scenario a pilot period
  typedef enum int {PLAIN, ALPHA, CLEAR} kind_t;

  localparam int          SCENARIOS     = 25;
  localparam kind_t       KINDS [SCENARIOS] = '{
    PLAIN,
    ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA, ALPHA,
    CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR, CLEAR
  };
  localparam int          GAPS [SCENARIOS] = '{
    114,
    122, 121, 120, 119, 118, 117, 116, 115, 114, 113, 123, 124,
    119, 122, 121, 120, 118, 117, 116, 115, 114, 113, 123, 124
  };
  localparam int          NOMINAL_GAPS [3] = '{114, 114, 113};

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

  // A cycle is numbered by the rising edges before it. Stimulus and monitor
  // both work at the falling edge, where the count is steady.
  longint cycle;

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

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
          $sformatf("write of %08h to %03h not answered OKAY", data, address));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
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

    data = 'x;
    while (waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        check(s_axi_rresp === RESPONSE_OKAY, $sformatf("read of %03h answered %b", address, s_axi_rresp));
        break;
      end
    end
    check(waited < AXI_TIMEOUT && !$isunknown(data), $sformatf("read of %03h gave no data", address));
  endtask

  // ==========================================================================
  // Estimates
  // ==========================================================================
  // EST0 and EST1 of every finger, one 32-bit word each
  logic [31:0] estimate_before [FINGERS_USED][2];
  logic [31:0] estimate_after [FINGERS_USED][2];

  task automatic read_estimates(output logic [31:0] words [FINGERS_USED][2]);
    for (int finger = 0; finger < FINGERS_USED; finger++)
      for (int antenna = 0; antenna < 2; antenna++)
        read_okay(estimate_address(finger, antenna), words[finger][antenna]);
  endtask

  // h + rnd_8(alpha (p - h)), saturated to 12 bits
  function automatic int filter_part(input int estimate, input int pilot, input int alpha);
    int value;

    value = estimate + ((alpha * (pilot - estimate) + 128) >>> 8);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  // One estimate word updated from its register word and the pilot of its antenna
  function automatic logic [31:0] filter_word(input logic [31:0] estimate, input logic [23:0] pilot,
                                              input int alpha);
    int re;
    int im;

    re = filter_part(int'(signed'(estimate[15:0])), int'(signed'(pilot[11:0])), alpha);
    im = filter_part(int'(signed'(estimate[31:16])), int'(signed'(pilot[23:12])), alpha);
    return {16'(im), 16'(re)};
  endfunction

  // ==========================================================================
  // Job monitor
  // ==========================================================================
  // The pilot pair and first issue cycle of each pilot job, at the filter's
  // input, and the count of data jobs, from the dump strobe on
  bit          recording;
  int          pilot_count [FINGERS_USED];
  longint      pilot_issue [FINGERS_USED];
  logic [47:0] pilot_word [FINGERS_USED];
  int          data_count;

  task automatic start_recording();
    for (int finger = 0; finger < FINGERS_USED; finger++) begin
      pilot_count[finger] = 0;
      pilot_issue[finger] = 0;
      pilot_word[finger]  = '0;
    end
    data_count = 0;
    recording  = 1'b1;
  endtask

  always @(negedge core_clk) begin
    if (recording) begin
      check(!$isunknown(dut.u_filter.pilot_valid), $sformatf("pilot_valid unknown in cycle %0d", cycle));
      if (dut.u_filter.pilot_valid === 1'b1) begin
        int finger;

        finger = int'(dut.u_filter.pilot_finger);
        if (finger < FINGERS_USED) begin
          pilot_count[finger]++;
          pilot_issue[finger] = cycle;
          pilot_word[finger]  = dut.u_filter.pilot_pair;
        end else begin
          check(1'b0, $sformatf("pilot job of finger %0d in cycle %0d", finger, cycle));
        end
      end
      if (dut.u_filter.estimate_read === 1'b1)
        data_count++;
    end
  end

  // ==========================================================================
  // Strobes
  // ==========================================================================
  longint strobe_start;

  // rx_valid in cycle at, with the samples and chip phase of the strobe
  task automatic send_strobe(input int strobe, input longint at);
    @(negedge core_clk);
    while (cycle < at)
      @(negedge core_clk);
    check(cycle == at, $sformatf("strobe %0d due in cycle %0d, sent in %0d", strobe, at, cycle));
    rx_valid      = 1'b1;
    rx_chip_phase = 3'(strobe);
    rx_sample0_i  = 8'($urandom);
    rx_sample0_q  = 8'($urandom);
    rx_sample1_i  = 8'($urandom);
    rx_sample1_q  = 8'($urandom);
    strobe_start  = cycle;
    @(negedge core_clk);
    rx_valid = 1'b0;
  endtask

  // ==========================================================================
  // Scenario check
  // ==========================================================================
  int     scenario_slot [SCENARIOS];
  longint next_start;
  longint following_start;

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string slot_name(input int slot);
    return padded((slot < 0) ? $sformatf("t-%0d", -slot) : $sformatf("t%0d", slot), 4);
  endfunction

  // Each estimate from the one before, the recorded pilot and one ALPHA. A
  // cleared finger's job up to DROPPED_UNTIL leaves 0, a later one starts
  // from 0.
  task automatic check_scenario(input int index, input logic [7:0] alpha_old, input logic [7:0] alpha_new);
    kind_t       kind;
    bit          good;
    logic [31:0] expected [2];
    logic [31:0] other [2];

    kind = KINDS[index];
    check(data_count == DATA_JOBS, $sformatf("scenario %0d: %0d data jobs, %0d expected", index, data_count,
                                             DATA_JOBS));

    for (int finger = 0; finger < FINGERS_USED; finger++) begin
      int  slot;
      int  alpha;
      bit  cleared;
      bit  dropped;

      check(pilot_count[finger] == 1, $sformatf("scenario %0d: finger %0d gave %0d pilot jobs", index, finger,
                                                pilot_count[finger]));
      slot    = int'(pilot_issue[finger] - 1 - following_start);
      alpha   = (kind == ALPHA && slot >= ALPHA_FROM) ? alpha_new : alpha_old;
      cleared = (kind == CLEAR && finger == LAST_FINGER);
      dropped = cleared && slot <= DROPPED_UNTIL;
      if (finger == LAST_FINGER)
        scenario_slot[index] = slot;

      good = 1'b1;
      for (int antenna = 0; antenna < 2; antenna++) begin
        logic [31:0] start;

        start = cleared ? 32'd0 : estimate_before[finger][antenna];
        expected[antenna] = dropped ? 32'd0 : filter_word(start, pilot_word[finger][24*antenna +: 24], alpha);
        good = good && (estimate_after[finger][antenna] === expected[antenna]);

        // The other outcome, which the scenario must tell apart
        if (kind == ALPHA)
          other[antenna] = filter_word(start, pilot_word[finger][24*antenna +: 24],
                                       (alpha == alpha_new) ? alpha_old : alpha_new);
        else if (dropped)
          other[antenna] = filter_word(estimate_before[finger][antenna], pilot_word[finger][24*antenna +: 24],
                                       alpha);
        else
          other[antenna] = 32'd0;
      end
      check(good, $sformatf("scenario %0d: EST of finger %0d %08h %08h, expected %08h %08h", index, finger,
                            estimate_after[finger][0], estimate_after[finger][1], expected[0], expected[1]));

      if (finger == LAST_FINGER) begin
        if (kind != PLAIN) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            check(other[antenna][31:16] != expected[antenna][31:16]
                  && other[antenna][15:0] != expected[antenna][15:0],
                  $sformatf("scenario %0d: EST%0d[%0d] does not tell the outcomes apart", index, antenna, finger));
          end
        end
        $display("%s  gap %0d  slot %s  alpha %3d  %s  EST0[5] %08h (%08h)  EST1[5] %08h (%08h)  %s",
                 kind.name(), GAPS[index], slot_name(slot), alpha,
                 padded(dropped ? "dropped" : (cleared ? "from 0" : "updated"), 7),
                 estimate_after[finger][0], expected[0], estimate_after[finger][1], expected[1],
                 good ? "ok" : "wrong");
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int         seed;
    int         strobes;
    int         dump;
    int         index;
    int         gap;
    logic [7:0] alpha_now;
    logic [7:0] alpha_old;
    bit         covered [2][1:8];

    seed = SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    errors        = 0;
    checks        = 0;
    recording     = 1'b0;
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

    // Channel c at L = 8 with index c + 1, all fingers at one offset
    alpha_now = ALPHA_LOW;
    write_okay(ADDRESS_FILTER_ALPHA, 32'(alpha_now));
    for (int channel = 0; channel < 4; channel++)
      write_okay(ADDRESS_CH_CFG + 12'(4 * channel), 32'(1 | (channel + 1) << 4 | 2 << 12));
    for (int finger = 0; finger < FINGERS_USED; finger++) begin
      write_okay(finger_address(finger, FINGER_OFFSET), OFFSET);
      write_okay(finger_address(finger, FINGER_ENABLE), 32'd1);
    end
    repeat (8) @(posedge core_clk);

    strobes    = FIRST_DUMP + DUMP_PERIOD * (SCENARIOS - 1) + READ_AFTER + 1;
    next_start = cycle + 4;
    alpha_old  = alpha_now;
    for (int side = 0; side < 2; side++)
      for (int slot = 1; slot <= 8; slot++)
        covered[side][slot] = 1'b0;

    for (int strobe = 0; strobe < strobes; strobe++) begin
      send_strobe(strobe, next_start);
      gap   = NOMINAL_GAPS[strobe % 3];
      dump  = strobe + READ_BEFORE - FIRST_DUMP;
      index = (dump >= 0 && dump % DUMP_PERIOD == 0) ? dump / DUMP_PERIOD : -1;

      // Estimates before the dump, with the clear scenarios' ALPHA set first
      if (index >= 0 && index < SCENARIOS) begin
        if (KINDS[index] == CLEAR && alpha_now != ALPHA_CLEAR) begin
          alpha_now = ALPHA_CLEAR;
          write_okay(ADDRESS_FILTER_ALPHA, 32'(alpha_now));
        end
        read_estimates(estimate_before);
      end

      // Dump strobe: the scenario's writes land between it and the next strobe
      dump  = strobe - FIRST_DUMP;
      index = (dump >= 0 && dump % DUMP_PERIOD == 0) ? dump / DUMP_PERIOD : -1;
      if (index >= 0) begin
        start_recording();
        gap       = GAPS[index];
        alpha_old = alpha_now;
        repeat (WRITE_DELAY) @(negedge core_clk);
        case (KINDS[index])
          ALPHA: begin
            alpha_now = (alpha_now == ALPHA_LOW) ? ALPHA_HIGH : ALPHA_LOW;
            write_okay(ADDRESS_FILTER_ALPHA, 32'(alpha_now));
          end
          CLEAR: begin
            write_okay(finger_address(LAST_FINGER, FINGER_ENABLE), 32'd0);
            write_okay(finger_address(LAST_FINGER, FINGER_ENABLE), 32'd1);
          end
          default: ;
        endcase
        check(cycle + 1 < strobe_start + gap, $sformatf("scenario %0d: writes not answered before the next strobe",
                                                       index));
      end

      // Estimates after every job of the dump strobe
      dump  = strobe - READ_AFTER - FIRST_DUMP;
      index = (dump >= 0 && dump % DUMP_PERIOD == 0) ? dump / DUMP_PERIOD : -1;
      if (index >= 0) begin
        recording = 1'b0;
        read_estimates(estimate_after);
        check_scenario(index, alpha_old, alpha_now);
        if (KINDS[index] != PLAIN && scenario_slot[index] >= 1 && scenario_slot[index] <= 8)
          covered[KINDS[index] == CLEAR][scenario_slot[index]] = 1'b1;
      end

      // The dump strobe keeps its gap, and any other strobe waits for the reads
      if (strobe >= FIRST_DUMP && (strobe - FIRST_DUMP) % DUMP_PERIOD == 0) begin
        next_start      = strobe_start + gap;
        following_start = next_start;
      end else begin
        next_start = (cycle + 8 > strobe_start + gap) ? cycle + 8 : strobe_start + gap;
      end
    end
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    // Every slot start from t1 to t8 seen in both sweeps
    for (int side = 0; side < 2; side++)
      for (int slot = 1; slot <= 8; slot++)
        check(covered[side][slot], $sformatf("%s sweep: no pilot job with its slot in t%0d",
                                             side ? "clear" : "alpha", slot));

    $display("filter timing: %0d scenarios, %0d checks, %0d errors, %0d cycles", SCENARIOS, checks, errors, cycle);
    if (errors == 0)
      $display("FILTER TIMING PASS");
    else
      $display("FILTER TIMING FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(5.0e6);
    $error("watchdog: run did not end");
    $display("FILTER TIMING FAIL");
    $finish;
  end

endmodule
