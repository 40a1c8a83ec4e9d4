// ============================================================================
// td_rake.sv  Transmit-diversity rake demodulator, top level
// ============================================================================

module td_rake #(
  parameter int FINGERS = 6
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  /* verilator lint_off SYNCASYNCNET */
  // Also sampled on both edges by the synchronizers of the crossing handshake
  input  logic        axi_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        rx_valid,
  input  logic [2:0]  rx_chip_phase,
  input  logic [7:0]  rx_sample0_i,
  input  logic [7:0]  rx_sample0_q,
  input  logic [7:0]  rx_sample1_i,
  input  logic [7:0]  rx_sample1_q,

  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [1:0]  sym_channel,
  output logic [15:0] sym_data,

  /* verilator lint_off UNUSEDSIGNAL */
  // Byte offsets and protection attributes are accepted and ignored
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int FW    = (FINGERS <= 8) ? 3 : 4;
  localparam int UNITS = FINGERS + 6;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic axi_reset_n;

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rake_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================

  logic                request;
  logic                request_write;
  logic [11:2]         request_address;
  logic [31:0]         request_wdata;
  logic                acknowledge;
  logic [31:0]         acknowledge_rdata;

  logic [11:2]         rb_addr;
  logic [31:0]         rb_wdata;
  logic                rb_write_pre;
  logic                rb_write;
  logic                rb_read_pre;
  logic                rb_read;
  logic [32*UNITS-1:0] bank_rdata;

  logic                ctrl_td_mode;
  logic [7:0]          filter_alpha;
  logic [41:0]         lc_mask;
  logic [59:0]         ch_cfg;
  logic [3:0]          ch_restart;
  logic [3:0]          ch_restart_next;
  logic [59:0]         ch_cfg_next;
  logic                config_clk;

  rake_axi #(
    .FINGERS (FINGERS)
  ) u_axi (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .axi_reset_n       (axi_reset_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr[11:2]),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr[11:2]),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  logic chip_strobe_early;
  logic chip_strobe;

  rake_regs #(
    .FINGERS (FINGERS),
    .UNITS   (UNITS)
  ) u_regs (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .axi_rst_n         (axi_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .chip_strobe_early (chip_strobe_early),
    .chip_strobe       (chip_strobe),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_write_pre      (rb_write_pre),
    .rb_write          (rb_write),
    .rb_read_pre       (rb_read_pre),
    .rb_read           (rb_read),
    .bank_rdata        (bank_rdata),
    .ctrl_td_mode      (ctrl_td_mode),
    .filter_alpha      (filter_alpha),
    .lc_mask           (lc_mask),
    .ch_cfg            (ch_cfg),
    .ch_restart        (ch_restart),
    .ch_restart_next   (ch_restart_next),
    .ch_cfg_next       (ch_cfg_next),
    .strobe_clk        (config_clk)
  );

  // ==========================================================================
  // Code unit
  // ==========================================================================

  logic [14:0]          chip_number;
  logic [63:0]          chip_window;
  logic [3*FINGERS-1:0] chip_code;
  logic [8*FINGERS-1:0] finger_delay;

  rake_code #(
    .FINGERS (FINGERS)
  ) u_code (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .rx_valid          (rx_valid),
    .rx_chip_phase     (rx_chip_phase),
    .rx_sample0_i      (rx_sample0_i),
    .rx_sample0_q      (rx_sample0_q),
    .rx_sample1_i      (rx_sample1_i),
    .rx_sample1_q      (rx_sample1_q),
    .delay             (finger_delay),
    .lc_mask           (lc_mask),
    .rb_addr           (rb_addr),
    .rb_wdata          (rb_wdata),
    .rb_write_pre      (rb_write_pre),
    .rb_write          (rb_write),
    .rb_read_pre       (rb_read_pre),
    .rb_read           (rb_read),
    .rb_rdata          (bank_rdata[0 +: 32]),
    .chip_strobe_early (chip_strobe_early),
    .chip_strobe       (chip_strobe),
    .chip_number       (chip_number),
    .chip_window       (chip_window),
    .chip_code         (chip_code)
  );

  // ==========================================================================
  // Fingers
  // ==========================================================================

  logic [4*FINGERS-1:0]   finger_run;
  logic [60*FINGERS-1:0]  finger_pos;
  logic [4*FINGERS-1:0]   finger_pending;
  logic [FINGERS-1:0]     finger_enabled;
  logic [FINGERS-1:0]     job_wake;
  logic [FINGERS-1:0]     job_valid;
  logic [FINGERS-1:0]     job_pilot;
  logic [2*FINGERS-1:0]   job_channel;
  logic [48*FINGERS-1:0]  job_word;
  logic [15*FINGERS-1:0]  job_symbol;
  logic [FINGERS-1:0]     job_ack;
  logic [FINGERS-1:0]     estimate_clear;

  for (genvar f = 0; f < FINGERS; f++) begin : u_finger
    rake_finger #(
      .INDEX (f)
    ) u_finger (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .chip_strobe_early (chip_strobe_early),
      .chip_strobe       (chip_strobe),
      .chip_number       (chip_number),
      .chip_window       (chip_window),
      .chip_code         (chip_code[3*f +: 3]),
      .delay             (finger_delay[8*f +: 8]),
      .ch_cfg            (ch_cfg),
      .ch_restart        (ch_restart),
      .run               (finger_run[4*f +: 4]),
      .pos               (finger_pos[60*f +: 60]),
      .pending           (finger_pending[4*f +: 4]),
      .enabled           (finger_enabled[f]),
      .job_wake          (job_wake[f]),
      .job_valid         (job_valid[f]),
      .job_pilot         (job_pilot[f]),
      .job_channel       (job_channel[2*f +: 2]),
      .job_word          (job_word[48*f +: 48]),
      .job_symbol        (job_symbol[15*f +: 15]),
      .job_ack           (job_ack[f]),
      .estimate_clear    (estimate_clear[f]),
      .rb_addr           (rb_addr),
      .rb_wdata          (rb_wdata),
      .rb_write_pre      (rb_write_pre),
      .rb_write          (rb_write),
      .rb_read_pre       (rb_read_pre),
      .rb_read           (rb_read),
      .rb_rdata          (bank_rdata[32*(1+f) +: 32])
    );
  end

  // ==========================================================================
  // Combiner and pilot filter
  // ==========================================================================

  logic          filter_wake;
  logic          estimate_read;
  logic [FW-1:0] estimate_finger;
  logic [47:0]   estimate_pair;
  logic          pilot_valid;
  logic [FW-1:0] pilot_finger;
  logic [47:0]   pilot_pair;
  logic          pair_valid;
  logic [1:0]    pair_channel;
  logic [FW-1:0] pair_finger;
  logic [14:0]   pair_symbol;
  logic [47:0]   pair_word;
  logic [3:0]    inflight;

  rake_combiner #(
    .FINGERS (FINGERS)
  ) u_combiner (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .chip_strobe       (chip_strobe),
    .ctrl_td_mode      (ctrl_td_mode),
    .job_wake          (job_wake),
    .job_valid         (job_valid),
    .job_pilot         (job_pilot),
    .job_channel       (job_channel),
    .job_word          (job_word),
    .job_symbol        (job_symbol),
    .job_ack           (job_ack),
    .filter_wake       (filter_wake),
    .estimate_read     (estimate_read),
    .estimate_finger   (estimate_finger),
    .estimate_pair     (estimate_pair),
    .pilot_valid       (pilot_valid),
    .pilot_finger      (pilot_finger),
    .pilot_pair        (pilot_pair),
    .pair_valid        (pair_valid),
    .pair_channel      (pair_channel),
    .pair_finger       (pair_finger),
    .pair_symbol       (pair_symbol),
    .pair_word         (pair_word),
    .inflight          (inflight)
  );

  rake_filter #(
    .FINGERS (FINGERS)
  ) u_filter (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .chip_strobe_early (chip_strobe_early),
    .chip_strobe       (chip_strobe),
    .filter_alpha      (filter_alpha),
    .filter_wake       (filter_wake),
    .estimate_read     (estimate_read),
    .estimate_finger   (estimate_finger),
    .estimate_pair     (estimate_pair),
    .pilot_valid       (pilot_valid),
    .pilot_finger      (pilot_finger),
    .pilot_pair        (pilot_pair),
    .estimate_clear    (estimate_clear),
    .register_request  (request),
    .rb_addr           (rb_addr),
    .rb_write_pre      (rb_write_pre),
    .rb_write          (rb_write),
    .rb_read_pre       (rb_read_pre),
    .rb_read           (rb_read),
    .rb_rdata          (bank_rdata[32*(1+FINGERS) +: 32])
  );

  // ==========================================================================
  // Deskew and MRC, one per data channel
  // ==========================================================================

  logic [3:0]  push;
  logic [3:0]  push_next;
  logic [63:0] push_word;
  logic [11:0] fifo_free;

  for (genvar c = 0; c < 4; c++) begin : u_mrc
    logic [FINGERS-1:0]    channel_run;
    logic [15*FINGERS-1:0] channel_pos;
    logic [FINGERS-1:0]    channel_pending;
    logic                  channel_assigned;

    for (genvar f = 0; f < FINGERS; f++) begin : g_finger
      assign channel_run[f]            = finger_run[4*f + c];
      assign channel_pos[15*f +: 15]   = finger_pos[60*f + 15*c +: 15];
      assign channel_pending[f]        = finger_pending[4*f + c];
    end

    // A finger may run the channel from the next strobe
    assign channel_assigned = ch_cfg_next[15*c] & (|finger_enabled);

    rake_mrc #(
      .FINGERS (FINGERS),
      .CHANNEL (c)
    ) u_mrc (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .chip_strobe_early (chip_strobe_early),
      .chip_strobe       (chip_strobe),
      .chip_number       (chip_number),
      .config_clk        (config_clk),
      .ch_cfg_next       (ch_cfg_next[15*c +: 15]),
      .ch_restart        (ch_restart[c]),
      .ch_restart_next   (ch_restart_next[c]),
      .run               (channel_run),
      .pos               (channel_pos),
      .pending           (channel_pending),
      .assigned          (channel_assigned),
      .pair_valid        (pair_valid),
      .pair_channel      (pair_channel),
      .pair_finger       (pair_finger),
      .pair_symbol       (pair_symbol),
      .pair_word         (pair_word),
      .inflight          (inflight[c]),
      .fifo_free         (fifo_free[3*c +: 3]),
      .push              (push[c]),
      .push_next         (push_next[c]),
      .push_word         (push_word[16*c +: 16]),
      .rb_addr           (rb_addr),
      .rb_write_pre      (rb_write_pre),
      .rb_write          (rb_write),
      .rb_read_pre       (rb_read_pre),
      .rb_read           (rb_read),
      .rb_rdata          (bank_rdata[32*(2+FINGERS+c) +: 32])
    );
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  rake_outq u_outq (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_next   (push_next),
    .push_word   (push_word),
    .fifo_free   (fifo_free),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_channel (sym_channel),
    .sym_data    (sym_data)
  );

  assign scan_out = 8'd0;

endmodule
