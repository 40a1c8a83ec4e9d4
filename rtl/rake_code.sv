// ============================================================================
// rake_code.sv  Sample input, code generators and code history
// ============================================================================

module rake_code #(
  parameter int FINGERS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   rx_valid,
  input  logic [2:0]             rx_chip_phase,
  input  logic [7:0]             rx_sample0_i,
  input  logic [7:0]             rx_sample0_q,
  input  logic [7:0]             rx_sample1_i,
  input  logic [7:0]             rx_sample1_q,

  input  logic [8*FINGERS-1:0]   delay,
  input  logic [41:0]            lc_mask,

  input  logic [11:2]            rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Both registers of this bank are read-only counters
  input  logic [31:0]            rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   rb_write_pre,
  input  logic                   rb_write,
  input  logic                   rb_read_pre,
  input  logic                   rb_read,
  output logic [31:0]            rb_rdata,

  output logic                   chip_strobe_early,
  output logic                   chip_strobe,
  output logic [14:0]            chip_number,
  output logic [63:0]            chip_window,
  output logic [3*FINGERS-1:0]   chip_code
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          DEPTH        = 255;
  localparam logic [14:0] SHORT_TAPS_I = 15'h42E2;
  localparam logic [14:0] SHORT_TAPS_Q = 15'h4F1C;
  localparam logic [14:0] SHORT_SEED   = 15'h4000;
  localparam logic [41:0] LONG_TAPS    = 42'h3DC_83D9_C540;
  localparam logic [9:0]  WORD_COUNT   = 10'h005;
  localparam logic [9:0]  WORD_PHASE   = 10'h006;

  // ==========================================================================
  // Strobe pipeline
  // ==========================================================================

  // Ungated: rx_valid has no earlier warning, and these two flops open the
  // strobe gates of this unit and of every finger.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_strobe_early <= 1'b0;
      chip_strobe       <= 1'b0;
    end else begin
      chip_strobe_early <= rx_valid;
      chip_strobe       <= chip_strobe_early;
    end
  end

  // ==========================================================================
  // Sample input register
  // ==========================================================================

  logic       sample_clk;
  logic [2:0] chip_phase;

  // The one gate enabled straight from a port, because samples come with no
  // warning. The enable path is rx_valid input delay plus the gate setup.
  rake_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_window <= '0;
      chip_phase  <= '0;
    end else begin
      chip_window <= {chip_window[31:0], rx_sample1_q, rx_sample1_i, rx_sample0_q, rx_sample0_i};
      chip_phase  <= rx_chip_phase;
    end
  end

  // ==========================================================================
  // Chip number and short codes, loaded at the end of t1
  // ==========================================================================

  logic                 strobe_clk;
  logic                 started;
  logic [14:0]          next_chip;
  logic                 last_chip;
  logic [14:0]          short_i;
  logic [14:0]          short_q;
  logic                 pn_i;
  logic                 pn_q;
  logic [2*DEPTH-1:0]   pn_history;
  logic [2*DEPTH+1:0]   pn_taps;
  logic [DEPTH-1:0]     lc_history;
  logic [DEPTH:0]       lc_taps;
  logic [2*FINGERS-1:0] pn_read;
  logic [FINGERS-1:0]   lc_read;
  logic [FINGERS-1:0]   zero_delay;

  rake_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (chip_strobe_early),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  assign next_chip = started ? chip_number + 15'd1 : 15'd0;
  assign last_chip = next_chip == 15'h7FFF;

  // Extra zero after the 14-zero run
  assign pn_i = ~last_chip & ^(short_i & SHORT_TAPS_I);
  assign pn_q = ~last_chip & ^(short_q & SHORT_TAPS_Q);

  assign pn_taps = {pn_history, pn_q, pn_i};
  assign lc_taps = {lc_history, 1'b0};

  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      chip_number <= '0;
      short_i     <= SHORT_SEED;
      short_q     <= SHORT_SEED;
      pn_history  <= '0;
    end else begin
      started     <= 1'b1;
      chip_number <= next_chip;
      if (!last_chip) begin
        short_i <= {short_i[13:0], pn_i};
        short_q <= {short_q[13:0], pn_q};
      end
      pn_history <= {pn_history[2*DEPTH-3:0], pn_q, pn_i};
    end
  end

  // Read ports at each finger's delay
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_read    <= '0;
      lc_read    <= '0;
      zero_delay <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        pn_read[2*f +: 2] <= pn_taps[2*delay[8*f +: 8] +: 2];
        lc_read[f]        <= lc_taps[delay[8*f +: 8]];
        zero_delay[f]     <= delay[8*f +: 8] == 8'd0;
      end
    end
  end

  // ==========================================================================
  // Long code, loaded at the end of t2
  // ==========================================================================

  logic        long_clk;
  logic [41:0] long_state;
  logic        lc_now;

  // The mask registers switch at the end of t1, so the long code bit is taken
  // in t2 and passed straight through to fingers at delay 0.
  rake_clock_gate u_long_gate (
    .clk         (clk),
    .enable      (chip_strobe),
    .test_enable (scan_en),
    .gated_clk   (long_clk)
  );

  assign lc_now = ^(long_state & lc_mask);

  always_ff @(posedge long_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_state <= 42'd1;
      lc_history <= '0;
    end else begin
      long_state <= {long_state[40:0], ^(long_state & LONG_TAPS)};
      lc_history <= {lc_history[DEPTH-2:0], lc_now};
    end
  end

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      chip_code[3*f +: 3] = {zero_delay[f] ? lc_now : lc_read[f], pn_read[2*f +: 2]};
    end
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  logic        bank_clk;
  logic        bank_enable;
  logic        count_hit;
  logic        phase_hit;
  logic        read_hit;
  logic        read_count;
  logic        read_phase;
  logic [15:0] phase_errors;
  logic        phase_mismatch;

  assign count_hit      = rb_addr == WORD_COUNT;
  assign phase_hit      = rb_addr == WORD_PHASE;
  assign read_hit       = count_hit | phase_hit;
  assign phase_mismatch = chip_phase != next_chip[2:0];

  // Open on every strobe for the phase check and around each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= rx_valid
                   | (rb_write_pre & phase_hit)
                   | ((rb_read_pre | rb_read) & read_hit);
    end
  end

  rake_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_errors <= '0;
      read_count   <= 1'b0;
      read_phase   <= 1'b0;
    end else begin
      if (rb_write & phase_hit) begin
        phase_errors <= '0;
      end else if (chip_strobe_early & phase_mismatch & ~&phase_errors) begin
        phase_errors <= phase_errors + 16'd1;
      end
      read_count <= rb_read & count_hit;
      read_phase <= rb_read & phase_hit;
    end
  end

  assign rb_rdata = ({32{read_count}} & {17'd0, chip_number})
                  | ({32{read_phase}} & {16'd0, phase_errors});

endmodule
