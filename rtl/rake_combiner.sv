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

  input  logic                    chip_strobe,
  input  logic                    ctrl_td_mode,

  input  logic [FINGERS-1:0]      job_wake,
  input  logic [FINGERS-1:0]      job_valid,
  input  logic [FINGERS-1:0]      job_pilot,
  input  logic [2*FINGERS-1:0]    job_channel,
  input  logic [48*FINGERS-1:0]   job_word,
  /* verilator lint_off UNUSEDSIGNAL */
  // Symbol starts are multiples of 8 chips
  input  logic [15*FINGERS-1:0]   job_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [FINGERS-1:0]      job_ack,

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

  // Each finger offers the head of its own queue, in which its data jobs of
  // a strobe come before its pilot job.
  logic [1:0]         age [FINGERS];
  logic [FINGERS-1:0] older [FINGERS];
  logic [FINGERS-1:0] eligible;
  logic [FINGERS-1:0] chosen;
  logic               grant;
  logic [FW-1:0]      grant_finger;
  logic               grant_pilot;
  logic [1:0]         grant_channel;
  logic [1:0]         slot_count;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      for (int g = 0; g < FINGERS; g++) begin
        older[f][g] = age[g] > age[f];
      end
    end
  end

  // Oldest dump strobe first, then lowest finger index
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      eligible[f] = job_valid[f] & ~|(job_valid & older[f]);
    end
    for (int f = 0; f < FINGERS; f++) begin
      chosen[f] = eligible[f];
      for (int g = 0; g < f; g++) begin
        chosen[f] = chosen[f] & ~eligible[g];
      end
    end
  end

  always_comb begin
    grant_finger  = '0;
    grant_pilot   = 1'b0;
    grant_channel = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (chosen[f]) begin
        grant_finger  = grant_finger | FW'(f);
        grant_pilot   = grant_pilot | job_pilot[f];
        grant_channel = grant_channel | job_channel[2*f +: 2];
      end
    end
  end

  assign grant = (slot_count == 2'd0) & (|job_valid);

  // A finger still waiting at a strobe holds an older dump than any of it
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < FINGERS; f++) begin
        age[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (!job_valid[f]) begin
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

  // A slot starts in the cycle after its grant, in which the acknowledged
  // head is read, with data_start for a data job or pilot_start for a pilot
  // job. Each also opens the bank that takes the job.
  logic               start;
  logic               data_start;
  logic               pilot_start;
  logic [FW-1:0]      start_finger;
  logic [1:0]         start_channel;

  assign start = data_start | pilot_start;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count      <= '0;
      job_ack         <= '0;
      data_start      <= 1'b0;
      pilot_start     <= 1'b0;
      start_finger    <= '0;
      start_channel   <= '0;
      estimate_read   <= 1'b0;
      estimate_finger <= '0;
    end else begin
      data_start    <= grant & ~grant_pilot;
      pilot_start   <= grant & grant_pilot;
      estimate_read <= grant & ~grant_pilot;
      job_ack       <= {FINGERS{grant}} & chosen;
      if (grant) begin
        slot_count    <= 2'd3;
        start_finger  <= grant_finger;
        start_channel <= grant_channel;
        if (!grant_pilot) begin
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

  logic [47:0]   fetch_word;
  logic [14:0]   fetch_symbol;
  logic [23:0]   operand_a;
  logic [23:0]   operand_b;
  logic          operand_sts;
  logic          operand_valid;
  logic [1:0]    operand_channel;
  logic [FW-1:0] operand_finger;
  logic [14:0]   operand_symbol;

  // The acknowledged head stays in place until the end of the start cycle
  always_comb begin
    fetch_word   = '0;
    fetch_symbol = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (job_ack[f]) begin
        fetch_word          = fetch_word | job_word[48*f +: 48];
        fetch_symbol[14:3]  = fetch_symbol[14:3] | job_symbol[15*f + 3 +: 12];
      end
    end
  end

  // Loaded only with a job
  logic operand_clk;
  logic pilot_clk;

  rake_clock_gate u_operand_gate (
    .clk         (unit_clk),
    .enable      (data_start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  rake_clock_gate u_pilot_gate (
    .clk         (unit_clk),
    .enable      (pilot_start),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a       <= '0;
      operand_b       <= '0;
      operand_sts     <= 1'b0;
      operand_channel <= '0;
      operand_finger  <= '0;
      operand_symbol  <= '0;
    end else begin
      operand_a       <= fetch_word[23:0];
      operand_b       <= fetch_word[47:24];
      operand_sts     <= ctrl_td_mode;
      operand_channel <= start_channel;
      operand_finger  <= start_finger;
      operand_symbol  <= fetch_symbol;
    end
  end

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_pair   <= '0;
      pilot_finger <= '0;
    end else begin
      pilot_pair   <= fetch_word;
      pilot_finger <= start_finger;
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
      phase       <= {phase[4:0], data_start};
      pilot_valid <= pilot_start;

      if (data_start) begin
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
      inflight[c] = (data_start & (start_channel == 2'(c)))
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

  assign filter_wake = (|job_valid) | busy;

  // A finger warns one cycle before it offers a job, so the first grant
  // after idle is not delayed. Ages only change while fingers wait.
  assign unit_wake = (|job_wake)
                   | (|job_valid)
                   | busy;

endmodule
