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

  logic        strobe_clk;
  logic        started;
  logic [14:0] next_chip;
  logic        last_chip;
  logic [14:0] short_i;
  logic [14:0] short_q;
  logic [1:0]  pn_now;
  logic [14:0] short_i_next;
  logic [14:0] short_q_next;
  logic [1:0]  pn_ahead;

  rake_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (chip_strobe_early),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  assign next_chip = started ? chip_number + 15'd1 : 15'd0;
  assign last_chip = started & (chip_number == 15'h7FFE);

  assign short_i_next = last_chip ? short_i : {short_i[13:0], pn_ahead[0]};
  assign short_q_next = last_chip ? short_q : {short_q[13:0], pn_ahead[1]};

  // The short codes are worked out one chip ahead, for the generators and
  // for the read port between strobes. The reset value is that of chip 0,
  // and the extra zero after the 14-zero run is the one of chip 32767.
  always_ff @(posedge strobe_clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      chip_number <= '0;
      short_i     <= SHORT_SEED;
      short_q     <= SHORT_SEED;
      pn_now      <= '0;
      pn_ahead    <= 2'b11;
    end else begin
      started     <= 1'b1;
      chip_number <= next_chip;
      short_i     <= short_i_next;
      short_q     <= short_q_next;
      pn_now      <= pn_ahead;
      pn_ahead    <= {2{~started | (chip_number != 15'h7FFD)}} & {^(short_q_next & SHORT_TAPS_Q), ^(short_i_next & SHORT_TAPS_I)};
    end
  end

  // ==========================================================================
  // Long code and history, loaded at the end of t2
  // ==========================================================================

  logic                 long_clk;
  logic [41:0]          long_state;
  logic                 lc_now;
  logic [2*DEPTH-1:0]   pn_history;
  logic [DEPTH-1:0]     lc_history;

  // The mask registers switch at the end of t1, so the long code bit is taken
  // in t2. Both histories shift together at the end of t2.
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
      pn_history <= '0;
    end else begin
      long_state <= {long_state[40:0], ^(long_state & LONG_TAPS)};
      lc_history <= {lc_history[DEPTH-2:0], lc_now};
      pn_history <= {pn_history[2*DEPTH-3:0], pn_now};
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // One port serves every finger between strobes. A finger uses its code in
  // t3 to t14, so after the histories shift at the end of t2 each finger is
  // read once more from t15 on for its next strobe, and again after each
  // F_OFFSET write to it. Entry 0 of the taps is the chip of the next strobe,
  // not yet in the history. Its long code bit is only known in t2 and stays
  // in lc_history[0] after it, so a finger at delay 0 takes it there.
  localparam logic [3:0] QUIET = 4'd12;

  logic                 port_open;
  logic                 port_clk;
  logic [3:0]           quiet;
  logic [FINGERS-1:0]   offset_hit;
  logic [FINGERS-1:0]   waiting;
  logic [FINGERS-1:0]   pick;
  logic [FINGERS-1:0]   reading;
  logic [3*DEPTH+2:0]   taps;
  logic [7:0]           address;
  logic [2:0]           word;
  logic [3*FINGERS-1:0] code_read;
  logic [FINGERS-1:0]   zero_delay;

  // F_OFFSET of finger f is word 1 of bank 8 + f
  for (genvar f = 0; f < FINGERS; f++) begin : g_offset_hit
    assign offset_hit[f] = rb_addr == {7'(8 + f), 3'd1};
  end

  // Ungated, as it opens the port again after a strobe or a write. The gate
  // is also open in the cycle after an F_OFFSET write, so a write that lands
  // in t0 is read again in t1 and t2, before the strobe takes the code.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b1;
    end else begin
      port_open <= chip_strobe_early
                 | (quiet != 4'd0)
                 | (|waiting)
                 | (|reading)
                 | ((rb_write_pre | rb_write) & (|offset_hit));
    end
  end

  rake_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_open),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  assign pick = (chip_strobe | (quiet != 4'd0)) ? '0 : waiting & (~waiting + FINGERS'(1));

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet   <= '0;
      waiting <= '1;
      reading <= '0;
    end else begin
      if (chip_strobe) begin
        quiet   <= QUIET;
        waiting <= '1;
      end else begin
        if (quiet != 4'd0) begin
          quiet <= quiet - 4'd1;
        end
        waiting <= (waiting & ~pick) | ({FINGERS{rb_write}} & offset_hit);
      end
      reading <= pick;
    end
  end

  always_comb begin
    taps[2:0] = {1'b0, chip_strobe ? pn_now : pn_ahead};
    for (int d = 1; d <= DEPTH; d++) begin
      taps[3*d +: 3] = {lc_history[d-1], pn_history[2*(d-1) +: 2]};
    end
  end

  always_comb begin
    address = '0;
    for (int f = 0; f < FINGERS; f++) begin
      address = address | ({8{reading[f]}} & delay[8*f +: 8]);
    end
  end

  assign word = taps[3*address +: 3];

  for (genvar f = 0; f < FINGERS; f++) begin : g_code
    logic       code_clk;
    logic [2:0] value;
    logic       zero;

    rake_clock_gate u_code_gate (
      .clk         (port_clk),
      .enable      (reading[f]),
      .test_enable (scan_en),
      .gated_clk   (code_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
        zero  <= 1'b0;
      end else begin
        value <= word;
        zero  <= address == 8'd0;
      end
    end

    assign code_read[3*f +: 3] = value;
    assign zero_delay[f]       = zero;
  end

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      chip_code[3*f +: 3] = {zero_delay[f] ? lc_history[0] : code_read[3*f + 2], code_read[3*f +: 2]};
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
