// ============================================================================
// rake_combiner.sv  Job order and transmit-diversity combiner
// ============================================================================

module rake_combiner #(
  parameter int FINGERS = 8,
  localparam int FW     = (FINGERS <= 8) ? 3 : 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    chip_strobe_early,
  input  logic                    chip_strobe,
  input  logic                    ctrl_td_mode,

  input  logic [5*FINGERS-1:0]    job_ready,
  input  logic [192*FINGERS-1:0]  job_pair,
  input  logic [60*FINGERS-1:0]   job_symbol,
  input  logic [48*FINGERS-1:0]   job_pilot,
  output logic [5*FINGERS-1:0]    job_ack,

  output logic                    filter_wake,
  output logic                    estimate_read,
  output logic [FW-1:0]           estimate_finger,
  input  logic [47:0]             estimate_pair,
  output logic                    pilot_valid,
  output logic [FW-1:0]           pilot_finger,
  output logic [47:0]             pilot_pair,

  output logic                    pair_valid,
  output logic [1:0]              pair_channel,
  output logic [FW-1:0]           pair_finger,
  output logic [14:0]             pair_symbol,
  output logic [47:0]             pair_word,
  output logic [3:0]              inflight
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // sat_12(rnd_11(value))
  function automatic logic [11:0] round_product(input logic [25:0] value);
    logic signed [26:0] shifted;
    shifted = (27'(signed'(value)) + 27'sd1024) >>> 11;
    if (shifted > 27'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -27'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic unit_enable;
  logic unit_wake;
  logic unit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= unit_wake;
    end
  end

  rake_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Job order
  // ==========================================================================

  logic [FINGERS-1:0] waiting;
  logic [1:0]         age [FINGERS];
  logic [FINGERS-1:0] older [FINGERS];
  logic [FINGERS-1:0] eligible;
  logic [FINGERS-1:0] chosen;
  logic [4:0]         first_job [FINGERS];
  logic [4:0]         grant_jobs;
  logic               grant;
  logic [FW-1:0]      grant_finger;
  logic [2:0]         grant_job;
  logic [1:0]         slot_count;
  logic [1:0]         strobe_count;

  // Kept flat (one-hot terms, ages compared ahead) so that the finger's
  // ready flags reach the acknowledge registers through few gates.
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      waiting[f]   = |job_ready[5*f +: 5];
      first_job[f] = job_ready[5*f +: 5] & (~job_ready[5*f +: 5] + 5'd1);
      for (int g = 0; g < FINGERS; g++) begin
        older[f][g] = age[g] > age[f];
      end
    end
  end

  // Oldest dump strobe first, then lowest finger index; channels 0 to 3 of a
  // finger go before its pilot job.
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      eligible[f] = waiting[f] & ~|(waiting & older[f]);
    end
    for (int f = 0; f < FINGERS; f++) begin
      chosen[f] = eligible[f];
      for (int g = 0; g < f; g++) begin
        chosen[f] = chosen[f] & ~eligible[g];
      end
    end
  end

  always_comb begin
    grant_finger = '0;
    grant_jobs   = '0;
    for (int f = 0; f < FINGERS; f++) begin
      grant_finger = grant_finger | (chosen[f] ? FW'(f) : FW'(0));
      grant_jobs   = grant_jobs | (chosen[f] ? first_job[f] : 5'd0);
    end
    grant_job = 3'd0;
    for (int j = 0; j < 5; j++) begin
      grant_job = grant_job | (grant_jobs[j] ? 3'(j) : 3'd0);
    end
  end

  assign grant = (slot_count == 2'd0) & (|waiting);

  // A finger still waiting at a strobe holds an older dump than any of it
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FINGERS; f++) begin
        age[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (!waiting[f]) begin
          age[f] <= 2'd0;
        end else if (chip_strobe && age[f] != 2'd3) begin
          age[f] <= age[f] + 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Slot start
  // ==========================================================================

  logic          start;
  logic          start_data;
  logic [FW-1:0] start_finger;
  logic [1:0]    start_channel;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count      <= '0;
      strobe_count    <= '0;
      job_ack         <= '0;
      start           <= 1'b0;
      start_data      <= 1'b0;
      start_finger    <= '0;
      start_channel   <= '0;
      estimate_read   <= 1'b0;
      estimate_finger <= '0;
    end else begin
      if (chip_strobe) begin
        strobe_count <= 2'd2;
      end else if (strobe_count != 2'd0) begin
        strobe_count <= strobe_count - 2'd1;
      end

      start         <= grant;
      estimate_read <= grant & ~grant_jobs[4];
      for (int f = 0; f < FINGERS; f++) begin
        job_ack[5*f +: 5] <= (grant & chosen[f]) ? first_job[f] : 5'd0;
      end
      if (grant) begin
        slot_count    <= 2'd3;
        start_data    <= ~grant_jobs[4];
        start_finger  <= grant_finger;
        start_channel <= grant_job[1:0];
        if (!grant_jobs[4]) begin
          estimate_finger <= grant_finger;
        end
      end else if (slot_count != 2'd0) begin
        slot_count <= slot_count - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Datapath bank
  // ==========================================================================

  // Open from the grant to the result register
  logic [5:0] phase;
  logic       datapath_enable;
  logic       datapath_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b0;
    end else begin
      datapath_enable <= grant | start | (|phase[4:0]);
    end
  end

  rake_clock_gate u_datapath_gate (
    .clk         (unit_clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Operands and pilot hand-off
  // ==========================================================================

  logic [47:0]   fetch_pair;
  logic [14:0]   fetch_symbol;
  logic [47:0]   fetch_pilot;
  logic [23:0]   operand_a;
  logic [23:0]   operand_b;
  logic          operand_sts;
  logic          operand_valid;
  logic [1:0]    operand_channel;
  logic [FW-1:0] operand_finger;
  logic [14:0]   operand_symbol;

  assign fetch_pair   = job_pair[192*start_finger + 48*start_channel +: 48];
  assign fetch_symbol = job_symbol[60*start_finger + 15*start_channel +: 15];
  assign fetch_pilot  = job_pilot[48*start_finger +: 48];

  // Loaded only with a job
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a       <= '0;
      operand_b       <= '0;
      operand_sts     <= 1'b0;
      operand_channel <= '0;
      operand_finger  <= '0;
      operand_symbol  <= '0;
      pilot_pair      <= '0;
      pilot_finger    <= '0;
    end else if (start) begin
      if (start_data) begin
        operand_a       <= fetch_pair[23:0];
        operand_b       <= fetch_pair[47:24];
        operand_sts     <= ctrl_td_mode;
        operand_channel <= start_channel;
        operand_finger  <= start_finger;
        operand_symbol  <= fetch_symbol;
      end else begin
        pilot_pair   <= fetch_pilot;
        pilot_finger <= start_finger;
      end
    end
  end

  // ==========================================================================
  // Product schedule
  // ==========================================================================

  // phase[i] is high i+1 cycles after the slot start. Products are issued in
  // phases 0 to 3, u is rounded in phase 3 and v in phase 5. Jobs are four
  // cycles apart, so two jobs share the register without meeting.
  logic          middle_valid;
  logic [1:0]    middle_channel;
  logic [FW-1:0] middle_finger;
  logic [14:0]   middle_symbol;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= '0;
      operand_valid  <= 1'b0;
      pilot_valid    <= 1'b0;
      middle_valid   <= 1'b0;
      middle_channel <= '0;
      middle_finger  <= '0;
      middle_symbol  <= '0;
    end else begin
      phase       <= {phase[4:0], start & start_data};
      pilot_valid <= start & ~start_data;

      if (start & start_data) begin
        operand_valid <= 1'b1;
      end else if (phase[1]) begin
        operand_valid <= 1'b0;
      end

      if (phase[1]) begin
        middle_valid   <= 1'b1;
        middle_channel <= operand_channel;
        middle_finger  <= operand_finger;
        middle_symbol  <= operand_symbol;
      end else if (phase[5]) begin
        middle_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Multiplier operands
  // ==========================================================================

  // Every product is conj(x) y, so h2 conj(b) is taken as conj(b) h2 and the
  // subtracted STS term as conj(b) (-h1). The first product reads the operand
  // and estimate registers; the others use factors loaded a cycle ahead.
  logic [11:0] estimate_1_re;
  logic [11:0] estimate_1_im;
  logic [23:0] factor_x;
  logic [25:0] factor_y;
  logic [23:0] next_x;
  logic [25:0] next_y;
  logic        factor_load;
  logic        product_issue;

  assign estimate_1_re = estimate_pair[11:0];
  assign estimate_1_im = estimate_pair[23:12];

  function automatic logic [25:0] widen_factor(input logic [23:0] value);
    return {13'(signed'(value[23:12])), 13'(signed'(value[11:0]))};
  endfunction

  always_comb begin
    next_x      = operand_b;
    next_y      = widen_factor(estimate_pair[47:24]);
    factor_load = phase[0] & operand_sts;
    if (phase[1]) begin
      next_x      = estimate_pair[47:24];
      next_y      = widen_factor(operand_sts ? operand_a : operand_b);
      factor_load = 1'b1;
    end else if (phase[2]) begin
      next_y      = {-13'(signed'(estimate_1_im)), -13'(signed'(estimate_1_re))};
      factor_load = operand_sts;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_x <= '0;
      factor_y <= '0;
    end else if (factor_load) begin
      factor_x <= next_x;
      factor_y <= next_y;
    end
  end

  assign product_issue = phase[0] | phase[2] | ((phase[1] | phase[3]) & operand_sts);

  // ==========================================================================
  // Complex multiplier, stage 1
  // ==========================================================================

  // y is split into a signed high part and an unsigned low six bits, so each
  // stage-1 product is 12 x 7 and the halves are summed in stage 2.
  logic [23:0]        multiplier_x;
  logic [25:0]        multiplier_y;
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
  logic signed [6:0]  y_re_low;
  logic signed [6:0]  y_re_high;
  logic signed [6:0]  y_im_low;
  logic signed [6:0]  y_im_high;
  logic signed [18:0] partial [8];
  logic               product_valid;
  logic               product_first;

  assign multiplier_x = phase[0] ? estimate_pair[23:0] : factor_x;
  assign multiplier_y = phase[0] ? widen_factor(operand_a) : factor_y;
  assign x_re         = signed'(multiplier_x[11:0]);
  assign x_im         = signed'(multiplier_x[23:12]);
  assign y_re_low     = signed'({1'b0, multiplier_y[5:0]});
  assign y_re_high    = signed'(multiplier_y[12:6]);
  assign y_im_low     = signed'({1'b0, multiplier_y[18:13]});
  assign y_im_high    = signed'(multiplier_y[25:19]);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        partial[i] <= '0;
      end
      product_first <= 1'b0;
    end else if (product_issue) begin
      partial[0]    <= x_re * y_re_high;
      partial[1]    <= x_re * y_re_low;
      partial[2]    <= x_im * y_im_high;
      partial[3]    <= x_im * y_im_low;
      partial[4]    <= x_re * y_im_high;
      partial[5]    <= x_re * y_im_low;
      partial[6]    <= x_im * y_re_high;
      partial[7]    <= x_im * y_re_low;
      product_first <= phase[0] | phase[2];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= product_issue;
    end
  end

  // ==========================================================================
  // Complex multiplier, stage 2 and accumulator
  // ==========================================================================

  // Halves 0, 1: xr yr; 2, 3: xi yi; 4, 5: xr yi; 6, 7: xi yr
  logic [25:0] term [8];
  logic [25:0] accumulator_re;
  logic [25:0] accumulator_im;
  logic [25:0] base_re;
  logic [25:0] base_im;

  always_comb begin
    for (int i = 0; i < 8; i += 2) begin
      term[i]     = 26'(partial[i]) << 6;
      term[i + 1] = 26'(partial[i + 1]);
    end
  end

  assign base_re = product_first ? 26'd0 : accumulator_re;
  assign base_im = product_first ? 26'd0 : accumulator_im;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_re <= '0;
      accumulator_im <= '0;
    end else if (product_valid) begin
      accumulator_re <= base_re + term[0] + term[1] + term[2] + term[3];
      accumulator_im <= base_im + term[4] + term[5] + ~term[6] + ~term[7] + 26'd2;
    end
  end

  // ==========================================================================
  // Rounding and output
  // ==========================================================================

  logic [23:0] first_symbol;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol <= '0;
    end else if (phase[3]) begin
      first_symbol <= {round_product(accumulator_im), round_product(accumulator_re)};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= phase[5];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_channel <= '0;
      pair_finger  <= '0;
      pair_symbol  <= '0;
      pair_word    <= '0;
    end else if (phase[5]) begin
      pair_channel <= middle_channel;
      pair_finger  <= middle_finger;
      pair_symbol  <= middle_symbol;
      pair_word    <= {round_product(accumulator_im), round_product(accumulator_re), first_symbol};
    end
  end

  // A pair counts as in flight from its acknowledge until it is presented
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      inflight[c] = (start & start_data & (start_channel == 2'(c)))
                  | (operand_valid & (operand_channel == 2'(c)))
                  | (middle_valid & (middle_channel == 2'(c)));
    end
  end

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  logic busy;

  assign busy = (slot_count != 2'd0)
              | start
              | (|job_ack)
              | (|phase)
              | product_valid
              | pilot_valid
              | pair_valid;

  assign filter_wake = (|waiting) | busy;

  // Opened around each strobe for the age update and the first grant
  assign unit_wake = chip_strobe_early
                   | chip_strobe
                   | (strobe_count != 2'd0)
                   | (|waiting)
                   | busy;

endmodule
