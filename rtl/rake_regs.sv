// ============================================================================
// rake_regs.sv  Register bus master and global registers
// ============================================================================

module rake_regs #(
  parameter int FINGERS = 8,
  parameter int UNITS   = 14
) (
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                axi_rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                request,
  input  logic                request_write,
  input  logic [11:2]         request_address,
  input  logic [31:0]         request_wdata,
  output logic                acknowledge,
  output logic [31:0]         acknowledge_rdata,

  input  logic                chip_strobe_early,
  input  logic                chip_strobe,

  output logic [11:2]         rb_addr,
  output logic [31:0]         rb_wdata,
  output logic                rb_write_pre,
  output logic                rb_write,
  output logic                rb_read_pre,
  output logic                rb_read,
  input  logic [32*UNITS-1:0] bank_rdata,

  output logic                ctrl_td_mode,
  output logic [7:0]          filter_alpha,
  output logic [41:0]         lc_mask,
  output logic [59:0]         ch_cfg,
  output logic [3:0]          ch_restart,
  output logic [3:0]          ch_restart_next,
  output logic [59:0]         ch_cfg_next,
  output logic                strobe_clk
);

  // ==========================================================================
  // Addresses
  // ==========================================================================

  localparam logic [11:2] ADDRESS_ID         = 10'h000;
  localparam logic [11:2] ADDRESS_CTRL       = 10'h001;
  localparam logic [11:2] ADDRESS_ALPHA      = 10'h002;
  localparam logic [11:2] ADDRESS_LC_MASK_LO = 10'h003;
  localparam logic [11:2] ADDRESS_LC_MASK_HI = 10'h004;
  localparam logic [11:2] ADDRESS_CH_CFG_0   = 10'h008;
  localparam logic [11:2] ADDRESS_CH_CFG_1   = 10'h009;
  localparam logic [11:2] ADDRESS_CH_CFG_2   = 10'h00A;
  localparam logic [11:2] ADDRESS_CH_CFG_3   = 10'h00B;

  localparam logic [15:0] ID_CODE            = 16'h7D4A;
  localparam logic [7:0]  ID_REVISION        = 8'h03;
  localparam logic [7:0]  ID_FINGERS         = 8'(FINGERS);

  localparam int          BANKS              = 8;
  localparam int          BANK_CTRL          = 0;
  localparam int          BANK_ALPHA         = 1;
  localparam int          BANK_LC_MASK_LO    = 2;
  localparam int          BANK_LC_MASK_HI    = 3;
  localparam int          BANK_CH_CFG        = 4;

  // ==========================================================================
  // Crossing, core side
  // ==========================================================================

  logic axi_alive;
  logic armed;
  logic unit_open;
  logic capture_read;
  logic capture_write;
  logic capture;
  logic accept;
  logic unit_clk;

  // AXI reset seen on core_clk, both edges synchronized
  rake_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_alive)
  );

  assign capture = capture_read | capture_write;
  assign accept  = unit_open & ~rb_write_pre & ~rb_read_pre & ~rb_write & ~rb_read & ~capture;

  // A new request is taken only after the level was seen low, so a request
  // left high by an AXI reset is never run twice.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      armed       <= 1'b0;
      unit_open   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed       <= axi_alive & (~request | (armed & ~accept));
      unit_open   <= (axi_alive & request & armed & ~acknowledge & ~unit_open) | (unit_open & ~capture);
      acknowledge <= axi_alive & (capture | (acknowledge & request));
    end
  end

  // ==========================================================================
  // Register bus sequence
  // ==========================================================================

  rake_clock_gate u_gate_unit (
    .clk         (core_clk),
    .enable      (unit_open),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Accept, then A (pre strobes), A+1 (strobes), A+2 (read data capture)
  always_ff @(posedge unit_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_write_pre  <= 1'b0;
      rb_read_pre   <= 1'b0;
      rb_write      <= 1'b0;
      rb_read       <= 1'b0;
      capture_write <= 1'b0;
      capture_read  <= 1'b0;
    end else begin
      rb_write_pre  <= accept & request_write;
      rb_read_pre   <= accept & ~request_write;
      rb_write      <= rb_write_pre;
      rb_read       <= rb_read_pre;
      capture_write <= rb_write;
      capture_read  <= rb_read;
    end
  end

  always_ff @(posedge unit_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rb_addr  <= '0;
      rb_wdata <= '0;
    end else if (accept) begin
      rb_addr  <= request_address;
      rb_wdata <= request_wdata;
    end
  end

  // ==========================================================================
  // Global registers, written values
  // ==========================================================================

  logic [BANKS-1:0]      bank_hit;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0]      bank_clk;
  logic                  td_mode_written;
  logic [7:0]            alpha_written;
  logic [31:0]           lc_mask_lo_written;
  logic [9:0]            lc_mask_hi_written;
  logic [3:0][13:0]      ch_cfg_written;
  logic [3:0]            restart_request;
  logic [3:0]            restart_applied;

  assign bank_hit[BANK_CTRL]       = rb_addr == ADDRESS_CTRL;
  assign bank_hit[BANK_ALPHA]      = rb_addr == ADDRESS_ALPHA;
  assign bank_hit[BANK_LC_MASK_LO] = rb_addr == ADDRESS_LC_MASK_LO;
  assign bank_hit[BANK_LC_MASK_HI] = rb_addr == ADDRESS_LC_MASK_HI;
  for (genvar channel = 0; channel < 4; channel++) begin : g_ch_cfg_hit
    assign bank_hit[BANK_CH_CFG + channel] = rb_addr == ADDRESS_CH_CFG_0 + 10'(channel);
  end

  // Bank gate enables, registered at the end of cycle A
  always_ff @(posedge unit_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bank_write <= '0;
    end else begin
      bank_write <= bank_hit & {BANKS{rb_write_pre}};
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    rake_clock_gate u_gate_bank (
      .clk         (unit_clk),
      .enable      (bank_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );
  end

  always_ff @(posedge bank_clk[BANK_CTRL] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      td_mode_written <= 1'b0;
    end else begin
      td_mode_written <= rb_wdata[0];
    end
  end

  always_ff @(posedge bank_clk[BANK_ALPHA] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      alpha_written <= 8'h40;
    end else begin
      alpha_written <= rb_wdata[7:0];
    end
  end

  always_ff @(posedge bank_clk[BANK_LC_MASK_LO] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lc_mask_lo_written <= '0;
    end else begin
      lc_mask_lo_written <= rb_wdata;
    end
  end

  always_ff @(posedge bank_clk[BANK_LC_MASK_HI] or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lc_mask_hi_written <= '0;
    end else begin
      lc_mask_hi_written <= rb_wdata[9:0];
    end
  end

  // Channel configuration. A write with enable set marks a restart by making
  // restart_request differ from restart_applied, so two such writes before
  // one strobe still give one restart.
  for (genvar channel = 0; channel < 4; channel++) begin : g_ch_cfg
    logic [13:0] written;
    logic        restart;

    always_ff @(posedge bank_clk[BANK_CH_CFG + channel] or negedge core_reset_n) begin
      if (!core_reset_n) begin
        written <= '0;
        restart <= 1'b0;
      end else begin
        written <= {rb_wdata[14:12], rb_wdata[10:0]};
        restart <= rb_wdata[0] ? ~restart_applied[channel] : restart;
      end
    end

    assign ch_cfg_written[channel]  = written;
    assign restart_request[channel] = restart;
  end

  // Register layout, bit 11 unused
  logic [3:0][31:0] ch_cfg_rdata;

  for (genvar channel = 0; channel < 4; channel++) begin : g_ch_cfg_rdata
    assign ch_cfg_rdata[channel]         = {17'd0, ch_cfg_written[channel][13:11], 1'b0, ch_cfg_written[channel][10:0]};
    assign ch_cfg_next[15*channel +: 15] = ch_cfg_rdata[channel][14:0];
  end

  // ==========================================================================
  // Global registers, values in use
  // ==========================================================================

  logic strobe_enable;

  // A restart still to be taken, seen by the MRCs in t1
  assign ch_restart_next = restart_request ^ restart_applied;

  // Open in t1 to load the values in use and in t2 to end the restart pulse.
  // The configuration copies in the MRCs load on the same clock.
  assign strobe_enable = chip_strobe_early | chip_strobe;

  rake_clock_gate u_gate_strobe (
    .clk         (core_clk),
    .enable      (strobe_enable),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctrl_td_mode    <= 1'b0;
      filter_alpha    <= 8'h40;
      lc_mask         <= '0;
      ch_cfg          <= '0;
      ch_restart      <= '0;
      restart_applied <= '0;
    end else if (chip_strobe_early) begin
      ctrl_td_mode    <= td_mode_written;
      filter_alpha    <= alpha_written;
      lc_mask         <= {lc_mask_hi_written, lc_mask_lo_written};
      for (int channel = 0; channel < 4; channel++) begin
        ch_cfg[15*channel +: 15] <= ch_cfg_rdata[channel][14:0];
      end
      ch_restart      <= ch_restart_next;
      restart_applied <= restart_request;
    end else begin
      ch_restart      <= '0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] own_rdata;
  logic [31:0] any_rdata;

  // rb_addr holds from the accept until the next one, so the own registers are
  // read without a holding register in cycle A+2.
  always_comb begin
    own_rdata = '0;
    if (capture_read) begin
      case (rb_addr)
        ADDRESS_ID:         own_rdata = {ID_CODE, ID_REVISION, ID_FINGERS};
        ADDRESS_CTRL:       own_rdata = {31'd0, td_mode_written};
        ADDRESS_ALPHA:      own_rdata = {24'd0, alpha_written};
        ADDRESS_LC_MASK_LO: own_rdata = lc_mask_lo_written;
        ADDRESS_LC_MASK_HI: own_rdata = {22'd0, lc_mask_hi_written};
        ADDRESS_CH_CFG_0:   own_rdata = ch_cfg_rdata[0];
        ADDRESS_CH_CFG_1:   own_rdata = ch_cfg_rdata[1];
        ADDRESS_CH_CFG_2:   own_rdata = ch_cfg_rdata[2];
        ADDRESS_CH_CFG_3:   own_rdata = ch_cfg_rdata[3];
        default:            own_rdata = '0;
      endcase
    end
  end

  // AND-OR bus
  always_comb begin
    any_rdata = own_rdata;
    for (int unit = 0; unit < UNITS; unit++) begin
      any_rdata = any_rdata | bank_rdata[32*unit +: 32];
    end
  end

  always_ff @(posedge unit_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge_rdata <= '0;
    end else if (capture) begin
      acknowledge_rdata <= any_rdata;
    end
  end

endmodule
