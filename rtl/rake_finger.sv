// ============================================================================
// rake_finger.sv  One demodulation finger
// ============================================================================

module rake_finger #(
  parameter int INDEX = 0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          chip_strobe_early,
  input  logic          chip_strobe,
  input  logic [14:0]   chip_number,
  input  logic [63:0]   chip_window,
  input  logic [2:0]    chip_code,
  output logic [7:0]    delay,

  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [14:11] of each channel word belong to the combiner output stage
  input  logic [59:0]   ch_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]    ch_restart,

  output logic [3:0]    run,
  output logic [59:0]   pos,
  output logic [3:0]    pending,
  output logic          enabled,

  output logic          job_wake,
  output logic          job_valid,
  output logic          job_pilot,
  output logic [1:0]    job_channel,
  output logic [47:0]   job_word,
  output logic [14:0]   job_symbol,
  input  logic          job_ack,
  output logic          estimate_clear,

  input  logic [11:2]   rb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only F_ENABLE and F_OFFSET are writable
  input  logic [31:0]   rb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          rb_write_pre,
  input  logic          rb_write,
  input  logic          rb_read_pre,
  input  logic          rb_read,
  output logic [31:0]   rb_rdata
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // One part of a descrambled chip, +-v with v the sum or the difference of
  // the sample parts, kept as v ^ negate and the carry negate. sat_9 only
  // changes -(-256), which becomes 255, so that v is taken as -255.
  function automatic logic [10:0] chip_part(input logic [9:0] value, input logic negate);
    logic [9:0] limited;
    limited = {value[9:1], value[0] | (negate & (value == 10'h300))};
    return {negate, limited ^ {10{negate}}};
  endfunction

  // Sum in the accumulator plus the term, or the rounding bias plus the term
  // at a period start. The term is part ^ negate with the carry part[10].
  // Carries are selected, not rippled: bits [9:5] are added for both carries
  // from bits [4:0], and the upper bits only move by one.
  function automatic logic [17:0] accumulate(input logic [17:0] base, input logic [10:0] part, input logic negate);
    logic [9:0] addend;
    logic [5:0] low;
    logic [5:0] middle_0;
    logic [5:0] middle_1;
    logic [5:0] middle;
    logic [7:0] upper;
    addend   = part[9:0] ^ {10{negate}};
    low      = {1'b0, base[4:0]} + {1'b0, addend[4:0]} + 6'(part[10] ^ negate);
    middle_0 = {1'b0, base[9:5]} + {1'b0, addend[9:5]};
    middle_1 = {1'b0, base[9:5]} + {1'b0, addend[9:5]} + 6'd1;
    middle   = low[5] ? middle_1 : middle_0;
    upper    = base[17:10];
    if (addend[9] & ~middle[5]) begin
      upper = base[17:10] - 8'd1;
    end else if (~addend[9] & middle[5]) begin
      upper = base[17:10] + 8'd1;
    end
    return {upper, middle[4:0], low[4:0]};
  endfunction

  // The rounding bias is already in the sum, so narrowing is a shift and a
  // clamp. A negated set clamps at -2047, the negation of -2048 saturated.
  function automatic logic [11:0] narrow(input logic [17:0] value, input logic [5:0] shift, input logic negated);
    logic [11:0] window;
    logic [17:11] same;
    logic         fits;
    // same[j]: bits j to 17 all equal the sign
    same[17] = 1'b1;
    for (int j = 16; j >= 11; j--) begin
      same[j] = same[j+1] & (value[j] == value[17]);
    end
    window = '0;
    fits   = 1'b0;
    for (int k = 0; k < 6; k++) begin
      window = window | ({12{shift[k]}} & value[k +: 12]);
      fits   = fits | (shift[k] & same[11 + k]);
    end
    if (!fits) begin
      return value[17] ? {11'h400, negated} : 12'h7FF;
    end
    return {window[11:1], window[0] | (negated & (window == 12'h800))};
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
  // Register bus decode
  // ==========================================================================

  localparam logic [6:0] BANK = 7'(8 + INDEX);

  logic       bank_hit;
  logic [2:0] word;
  logic       write_hit_pre;
  logic       read_hit_pre;
  logic       read_hit;
  logic       enable_write;
  logic       offset_write;
  logic [7:0] write_delay;

  assign bank_hit      = rb_addr[11:5] == BANK;
  assign word          = rb_addr[4:2];
  assign write_hit_pre = rb_write_pre & bank_hit & (word <= 3'd1);
  assign read_hit_pre  = rb_read_pre & bank_hit & (word <= 3'd4);
  assign read_hit      = rb_read & bank_hit & (word <= 3'd4);
  assign enable_write  = rb_write & bank_hit & (word == 3'd0);
  assign offset_write  = rb_write & bank_hit & (word == 3'd1) & (rb_wdata[8:0] != 9'h1FF);
  assign write_delay   = 8'((10'(rb_wdata[8:0]) + 10'd1) >> 1);

  // ==========================================================================
  // Step sequence
  // ==========================================================================

  // The control of a strobe is updated at the end of t3. token[s] is high
  // in cycle t4 + s: steps 0 to 7 accumulate A and B of channels 0 to 3,
  // steps 8 to 11 the pilot, diversity, early and late sums. The sum of step
  // s is narrowed in the next cycle.
  logic        stage_3;
  logic [12:0] token;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_3 <= 1'b0;
      token   <= '0;
    end else begin
      stage_3 <= chip_strobe;
      token   <= {token[11:0], stage_3};
    end
  end

  // ==========================================================================
  // Input bank, loaded at the end of t2
  // ==========================================================================

  // The bank gate is left open while the unit is idle, so the first unit
  // edge of a strobe (the end of t2) loads it. It closes at that edge and
  // opens again in t1 of a strobe that finds the unit awake.
  logic        input_open;
  logic        input_clk;
  logic [14:0] chip;
  logic [4:0]  set_enable;
  logic [3:0]  restart;
  logic        window_odd;
  logic        sample_odd;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_open <= 1'b1;
    end else begin
      input_open <= chip_strobe_early | ~unit_wake;
    end
  end

  rake_clock_gate u_input_gate (
    .clk         (unit_clk),
    .enable      (input_open),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  logic enable;

  assign enabled = enable;

  // The channel lengths and Walsh rows come from the register block at the west edge,
  // so they are registered here with the strobe rather than decoded across the die.
  logic [2:0] config_length [4];
  logic [6:0] config_row [4];

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip       <= '0;
      set_enable <= '0;
      restart    <= '0;
      window_odd <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        config_length[c] <= '0;
        config_row[c]    <= '0;
      end
    end else begin
      chip       <= chip_number - 15'(delay);
      set_enable <= {enable, {4{enable}} & {ch_cfg[45], ch_cfg[30], ch_cfg[15], ch_cfg[0]}};
      restart    <= ch_restart;
      window_odd <= sample_odd;
      for (int c = 0; c < 4; c++) begin
        config_length[c] <= ch_cfg[15*c+3 -: 3];
        config_row[c]    <= ch_cfg[15*c+4 +: 7];
      end
    end
  end

  // ==========================================================================
  // Term register
  // ==========================================================================

  // Holds the descrambled on-time chip from the end of t3, the early one
  // from the end of t13 and the late one from the end of t14, as the code of
  // the strobe is only certain from t3. Each part is +-(i + q) or +-(i - q).
  logic        term_open;
  logic        term_clk;
  logic [15:0] sample;
  logic [9:0]  sample_sum;
  logic [9:0]  sample_difference;
  logic        code_odd;
  logic [21:0] term;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_open <= 1'b0;
    end else begin
      term_open <= chip_strobe | token[8] | token[9];
    end
  end

  rake_clock_gate u_term_gate (
    .clk         (unit_clk),
    .enable      (term_open),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  // The sample taken from the window, one-hot over current sample 0 and 1
  // and previous sample 0 and 1, registered with the gate enable
  logic [3:0] sample_pick;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pick <= '0;
    end else begin
      sample_pick <= '0;
      if (chip_strobe) begin
        sample_pick <= sample_odd ? 4'b1000 : 4'b0001;
      end else if (token[8]) begin
        sample_pick <= window_odd ? 4'b0100 : 4'b1000;
      end else if (token[9]) begin
        sample_pick <= window_odd ? 4'b0001 : 4'b0010;
      end
    end
  end

  always_comb begin
    sample = '0;
    for (int w = 0; w < 4; w++) begin
      sample = sample | ({16{sample_pick[w]}} & chip_window[16*w +: 16]);
    end
  end

  assign sample_sum        = 10'(signed'(sample[7:0])) + 10'(signed'(sample[15:8]));
  assign sample_difference = 10'(signed'(sample[7:0])) - 10'(signed'(sample[15:8]));
  assign code_odd          = chip_code[0] ^ chip_code[1];

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term[10:0]  <= chip_part(code_odd ? sample_difference : sample_sum, chip_code[0]);
      term[21:11] <= chip_part(code_odd ? sample_sum : sample_difference, ~chip_code[1]);
    end
  end

  // ==========================================================================
  // Configuration and offset in use
  // ==========================================================================

  logic       enable_active;
  logic       clear_request;
  logic [7:0] offset_delay;
  logic       offset_odd;
  logic [7:0] active_delay;
  logic       active_odd;
  logic       offset_pending;
  logic       pilot_enable;
  logic       pilot_last;
  logic       apply_offset;
  logic       delay_change;
  logic       starting;
  logic       takes_part;
  logic       delay_hold;
  logic       offset_late;

  // A disabled finger uses the written offset from its next strobe on, so the
  // delay in use follows the register at once. It is kept in a register of
  // its own, loaded with the next values of the three it is chosen from.
  logic       enable_active_next;
  logic [7:0] offset_delay_next;
  logic       offset_odd_next;
  logic [7:0] active_delay_next;
  logic       active_odd_next;

  assign enable_active_next = stage_3 ? pilot_enable : enable_active;
  assign offset_delay_next  = offset_write ? write_delay : offset_delay;
  assign offset_odd_next    = offset_write ? rb_wdata[0] : offset_odd;
  assign active_delay_next  = starting ? delay : (apply_offset ? offset_delay : active_delay);
  assign active_odd_next    = starting ? sample_odd : (apply_offset ? offset_odd : active_odd);

  // An enabled finger waits for the end of its pilot period
  assign pilot_enable = set_enable[4];
  assign pilot_last   = chip[6:0] == 7'h7F;
  assign starting     = stage_3 & pilot_enable & ~enable_active;
  assign apply_offset = stage_3 & (~enable_active | ~pilot_enable | (offset_pending & pilot_last));
  assign delay_change = stage_3 & enable_active & pilot_enable & offset_pending & pilot_last
                      & (offset_delay != active_delay);

  // The strobe takes the chip number and the code with the delay of t1, so
  // the delay is held through t1 and t2 of a strobe in which the finger takes
  // part, and the unit clock then runs on to t3. An offset written in that
  // time is left pending for a finger that starts at this strobe.
  assign delay_hold = (chip_strobe_early & takes_part) | chip_strobe;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      enable_active  <= 1'b0;
      delay          <= '0;
      sample_odd     <= 1'b0;
      clear_request  <= 1'b0;
      offset_delay   <= '0;
      offset_odd     <= 1'b0;
      offset_pending <= 1'b0;
      offset_late    <= 1'b0;
      active_delay   <= '0;
      active_odd     <= 1'b0;
    end else begin
      if (enable_write) begin
        enable <= rb_wdata[0];
      end
      enable_active <= enable_active_next;
      if (!delay_hold) begin
        delay      <= enable_active_next ? active_delay_next : offset_delay_next;
        sample_odd <= enable_active_next ? active_odd_next : offset_odd_next;
      end

      // Estimates clear at the next strobe after F_ENABLE is written 1 from 0
      if (enable_write & rb_wdata[0] & ~enable) begin
        clear_request <= 1'b1;
      end else if (stage_3) begin
        clear_request <= 1'b0;
      end

      offset_delay <= offset_delay_next;
      offset_odd   <= offset_odd_next;
      active_delay <= active_delay_next;
      active_odd   <= active_odd_next;

      if (offset_write) begin
        offset_pending <= 1'b1;
      end else if (starting) begin
        offset_pending <= offset_late;
      end else if (apply_offset) begin
        offset_pending <= 1'b0;
      end

      if (offset_write & delay_hold) begin
        offset_late <= 1'b1;
      end else if (stage_3) begin
        offset_late <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Period positions
  // ==========================================================================

  logic [2:0] length_code [4];
  logic [7:0] period_mask [4];
  logic       pilot_run;
  logic       pilot_start;
  logic       pilot_dump;
  logic [3:0] period_start;
  logic [3:0] period_end;
  logic [3:0] running;
  logic [3:0] data_dump;

  // Lengths coded 6 and 7 act as 256
  for (genvar c = 0; c < 4; c++) begin : g_period
    assign length_code[c]  = (config_length[c] > 3'd5) ? 3'd5 : config_length[c];
    assign period_mask[c]  = 8'((16'd8 << length_code[c]) - 16'd1);
    assign period_start[c] = set_enable[c] & ((chip[7:0] & period_mask[c]) == 8'd0);
    assign period_end[c]   = (chip[7:0] & period_mask[c]) == period_mask[c];
    assign data_dump[c]    = stage_3 & set_enable[c] & running[c] & ~restart[c] & period_end[c];
  end

  assign pilot_start = pilot_enable & (chip[6:0] == 7'd0);
  assign pilot_dump  = stage_3 & pilot_enable & pilot_run & pilot_last;

  // ==========================================================================
  // Run flags, guards and pending pairs
  // ==========================================================================

  logic        enable_rising;
  logic [3:0]  guard;
  logic [3:0]  guard_active;
  logic [3:0]  guard_next;
  logic [3:0]  keep_running;
  logic [3:0]  behind;
  logic [3:0]  data_start;
  logic [11:0] position [4];
  logic [3:0]  long_sign;
  logic [4:0]  dump_plan;
  logic [4:0]  job_ready;
  logic [4:0]  job_head;

  assign enable_rising = pilot_enable & ~enable_active;

  // After a delay change a set restarts only at a symbol it has not dumped.
  // Only a set that was running is guarded, because the position of any
  // other set is left from before its last start.
  for (genvar c = 0; c < 4; c++) begin : g_start
    assign guard_active[c] = guard[c] & ~restart[c] & ~enable_rising;
    assign behind[c]       = 12'(chip[14:3] - position[c]) >= 12'd2048;
    assign data_start[c]   = period_start[c] & ~(guard_active[c] & behind[c]);
    assign keep_running[c] = set_enable[c] & ((running[c] & ~restart[c]) | data_start[c]);
    assign guard_next[c]   = (guard_active[c] & ~data_start[c]) | (delay_change & keep_running[c]);
  end

  // A guarded set of an enabled channel is shown to the MRC as running at its
  // first undelivered symbol, so that the close pointer waits there for it.
  // A guarded set never runs, so the set's own flag is run without guard.
  assign running = run & ~guard;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_run <= 1'b0;
      run       <= '0;
      guard     <= '0;
      pending   <= '0;
      dump_plan <= '0;
    end else begin
      if (stage_3) begin
        pilot_run <= pilot_enable & (pilot_run | pilot_start) & ~delay_change;
        for (int c = 0; c < 4; c++) begin
          run[c]   <= (keep_running[c] & ~delay_change) | (set_enable[c] & guard_next[c]);
          guard[c] <= guard_next[c];
        end
        dump_plan <= {pilot_dump, data_dump};
      end
      pending <= (pending & ~({4{job_ack}} & job_head[3:0])) | data_dump;
    end
  end

  // Positions load at the end of t3 in a bank opened for enabled channels.
  // Symbol starts are multiples of 8 chips, so only bits [14:3] are kept.
  logic [3:0]  position_open;
  logic [11:0] chip_after;

  assign chip_after = chip[14:3] + 12'd1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_open <= '0;
    end else begin
      position_open <= {4{chip_strobe & enable}} & {ch_cfg[45], ch_cfg[30], ch_cfg[15], ch_cfg[0]};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_position
    logic        position_clk;
    logic [11:0] start_chip;
    logic        sign;

    rake_clock_gate u_position_gate (
      .clk         (unit_clk),
      .enable      (position_open[c]),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_chip <= '0;
        sign       <= 1'b0;
      end else begin
        if (data_start[c]) begin
          start_chip <= chip[14:3];
          sign       <= chip_code[2];
        end else if (data_dump[c]) begin
          start_chip <= chip_after;
        end
      end
    end

    assign position[c]     = start_chip;
    assign long_sign[c]    = sign;
    assign pos[15*c +: 15] = {start_chip, 3'b000};
  end

  // ==========================================================================
  // Step controls
  // ==========================================================================

  // The controls of step s + 1 are registered in step s, those of step 0 in
  // t3: whether the set loads, the sign of the term and the bias. A negated
  // set accumulates -x + h - 1, whose shift is -rnd(x) exactly, and any other
  // x + h, with h half the last step of the shift.
  logic [3:0] next_channel;
  logic       next_b;
  logic       next_pilot;
  logic       next_start;
  logic [2:0] next_length;
  logic [6:0] next_row;
  logic       next_stored;
  logic       next_negated;
  logic       next_walsh;
  logic [4:0] next_bias;
  logic       step_start;
  logic       step_sign;
  logic [4:0] step_bias;

  assign next_channel = {token[5] | token[6], token[3] | token[4], token[1] | token[2], stage_3 | token[0]};
  assign next_b       = token[0] | token[2] | token[4] | token[6];
  assign next_pilot   = |token[10:7];

  always_comb begin
    next_length = '0;
    next_row    = '0;
    next_stored = 1'b0;
    next_start  = pilot_start & next_pilot;
    for (int c = 0; c < 4; c++) begin
      if (next_channel[c]) begin
        next_length = next_length | length_code[c];
        next_row    = next_row | config_row[c];
        next_stored = next_stored | long_sign[c];
        next_start  = next_start | period_start[c];
      end
    end
  end

  // A data set that starts takes the long code of its start chip
  assign next_negated = ~next_pilot & (next_start ? chip_code[2] : next_stored);

  // The row is taken modulo L/2, and the half bit of j splits A from B
  always_comb begin
    logic [6:0] row_mask;
    row_mask   = 7'((16'd4 << next_length) - 16'd1);
    next_walsh = ^(next_row & row_mask & chip[6:0]) ^ (next_b & chip[4'd2 + 4'(next_length)]);
    if (next_pilot) begin
      next_walsh = token[8] & chip[4];
    end
  end

  always_comb begin
    next_bias = '0;
    if (next_pilot) begin
      next_bias = 5'd8;
    end else if (next_length != 3'd0) begin
      next_bias = 5'((6'd1 << (next_length - 3'd1)) - 6'(next_negated));
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      step_sign  <= 1'b0;
      step_bias  <= '0;
    end else begin
      step_start <= next_start;
      step_sign  <= next_walsh ^ next_negated;
      step_bias  <= next_bias;
    end
  end

  // ==========================================================================
  // Accumulator file and shared adder
  // ==========================================================================

  // Twelve entries, each with its own bank gate so that it is clocked once
  // per chip. Data entries are 18 bits a part and pilot entries 17, so the
  // bias and a full-scale negated sum both fit. Step s adds in cycle t4 + s
  // into the sum register, which writes entry s in the next cycle and is
  // narrowed there, so the adder drives one register.
  logic [11:0] entry_open;
  logic [11:0] entry_clk;
  logic [35:0] entry [12];
  logic [35:0] entry_read;
  logic [35:0] base;
  logic [35:0] sum;
  logic        total_open;
  logic        total_clk;
  logic [35:0] total;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open <= '0;
      total_open <= 1'b0;
    end else begin
      for (int s = 0; s < 12; s++) begin
        entry_open[s] <= token[s] & set_enable[(s < 8) ? s / 2 : 4];
      end
      total_open <= stage_3 | (|token[10:0]);
    end
  end

  for (genvar s = 0; s < 12; s++) begin : g_entry
    localparam int WIDTH = (s < 8) ? 18 : 17;

    logic [WIDTH-1:0] entry_re;
    logic [WIDTH-1:0] entry_im;

    rake_clock_gate u_entry_gate (
      .clk         (unit_clk),
      .enable      (entry_open[s]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[s])
    );

    always_ff @(posedge entry_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        entry_re <= '0;
        entry_im <= '0;
      end else begin
        entry_re <= total[WIDTH-1:0];
        entry_im <= total[18 +: WIDTH];
      end
    end

    assign entry[s] = {18'(signed'(entry_im)), 18'(signed'(entry_re))};
  end

  // A set that loads reads no entry, only its bias. The read select is a
  // copy of the token without the loading steps.
  logic [11:0] read_token;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_token <= '0;
    end else begin
      read_token <= {token[10:0], stage_3} & {12{~next_start}};
    end
  end

  always_comb begin
    entry_read = '0;
    for (int s = 0; s < 12; s++) begin
      entry_read = entry_read | ({36{read_token[s]}} & entry[s]);
    end
  end

  assign base = entry_read | {13'd0, step_start ? step_bias : 5'd0, 13'd0, step_start ? step_bias : 5'd0};

  assign sum[17:0]  = accumulate(base[17:0], term[10:0], step_sign);
  assign sum[35:18] = accumulate(base[35:18], term[21:11], step_sign);

  rake_clock_gate u_total_gate (
    .clk         (unit_clk),
    .enable      (total_open),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= sum;
    end
  end

  // ==========================================================================
  // Narrowing
  // ==========================================================================

  logic [2:0]  round_length;
  logic        round_negated;
  logic [23:0] rounded;

  // Length and sign of the set of each step, registered for its narrowing
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_length  <= '0;
      round_negated <= 1'b0;
    end else begin
      round_length  <= (|token[11:8]) ? 3'd4 : 3'd0;
      round_negated <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (token[2*c] | token[2*c+1]) begin
          round_length  <= length_code[c];
          round_negated <= long_sign[c];
        end
      end
    end
  end

  assign rounded = {narrow(total[35:18], 6'(6'd1 << round_length), round_negated),
                    narrow(total[17:0], 6'(6'd1 << round_length), round_negated)};

  // ==========================================================================
  // Job slots and early and late status
  // ==========================================================================

  // Half h of the slots takes the narrowed sum of step h. Slots 0 to 3 hold
  // the pairs of channels 0 to 3 with their symbol start, slot 4 the pilot
  // pair, and the status the early and late values.
  logic [11:0] half_open;
  logic [11:0] half_clk;
  logic [47:0] slot [5];
  logic [2:0]  slot_length [4];
  logic [47:0] early_late;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_open <= '0;
    end else begin
      for (int h = 0; h < 12; h++) begin
        half_open[h] <= token[h] & dump_plan[(h < 8) ? h / 2 : 4];
      end
    end
  end

  for (genvar h = 0; h < 12; h++) begin : g_half
    rake_clock_gate u_half_gate (
      .clk         (unit_clk),
      .enable      (half_open[h]),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );
  end

  for (genvar h = 0; h < 10; h++) begin : g_slot_half
    logic [23:0] value;

    always_ff @(posedge half_clk[h] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= rounded;
      end
    end

    assign slot[h / 2][24*(h % 2) +: 24] = value;
  end

  // The data jobs of a burst share their dump chip n, and the symbol start
  // of each is n with the low m bits cleared, so a slot keeps only m - 3.
  logic        dump_open;
  logic        dump_clk;
  logic [11:0] dump_chip;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_open <= 1'b0;
    end else begin
      dump_open <= |data_dump;
    end
  end

  rake_clock_gate u_dump_gate (
    .clk         (unit_clk),
    .enable      (dump_open),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_chip <= '0;
    end else begin
      dump_chip <= chip[14:3];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_slot_length
    logic [2:0] value;

    always_ff @(posedge half_clk[2*c+1] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= length_code[c];
      end
    end

    assign slot_length[c] = value;
  end

  for (genvar h = 10; h < 12; h++) begin : g_status
    logic [23:0] value;

    always_ff @(posedge half_clk[h] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= rounded;
      end
    end

    assign early_late[24*(h-10) +: 24] = value;
  end

  // ==========================================================================
  // Job queue head
  // ==========================================================================

  // Slots fill in job order, so the head is the lowest ready slot. A finger
  // dumps at most once in 8 strobes, and all fingers together give the
  // combiner at most 5 x FINGERS jobs in that time, so the queue is empty
  // before it dumps again. A slot is offered while its second half is
  // written, as the combiner reads the word only in the cycle of its
  // acknowledge. job_wake warns the combiner one cycle ahead.
  logic [4:0] half_first;
  logic [2:0] head_length;

  assign half_first = {half_open[8], half_open[6], half_open[4], half_open[2], half_open[0]};
  assign job_wake   = |half_first;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready      <= '0;
      estimate_clear <= 1'b0;
    end else begin
      job_ready      <= (job_ready & ~({5{job_ack}} & job_head)) | half_first;
      estimate_clear <= stage_3 & clear_request;
    end
  end

  assign job_head    = job_ready & (~job_ready + 5'd1);
  assign job_valid   = |job_ready;
  assign job_pilot   = job_head[4];
  assign job_channel = {job_head[2] | job_head[3], job_head[1] | job_head[3]};

  always_comb begin
    job_word    = '0;
    head_length = '0;
    for (int i = 0; i < 5; i++) begin
      job_word = job_word | ({48{job_head[i]}} & slot[i]);
    end
    for (int c = 0; c < 4; c++) begin
      head_length = head_length | ({3{job_head[c]}} & slot_length[c]);
    end
  end

  assign job_symbol = {dump_chip & ~12'((13'd1 << head_length) - 13'd1), 3'b000};

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [4:0]  read_select;
  logic [8:0]  offset_written;
  logic [8:0]  offset_in_use;
  logic [11:0] early_re;
  logic [11:0] early_im;
  logic [11:0] late_re;
  logic [11:0] late_im;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= read_hit ? 5'(5'd1 << word) : 5'd0;
    end
  end

  assign offset_written = {offset_delay, 1'b0} - 9'(offset_odd);
  assign offset_in_use  = {active_delay, 1'b0} - 9'(active_odd);
  assign early_re       = early_late[11:0];
  assign early_im       = early_late[23:12];
  assign late_re        = early_late[35:24];
  assign late_im        = early_late[47:36];

  assign rb_rdata = ({32{read_select[0]}} & {31'd0, enable})
                  | ({32{read_select[1]}} & {23'd0, offset_written})
                  | ({32{read_select[2]}} & {14'd0, offset_pending & enable_active, pilot_run, 7'd0, offset_in_use})
                  | ({32{read_select[3]}} & {{4{early_im[11]}}, early_im, {4{early_re[11]}}, early_re})
                  | ({32{read_select[4]}} & {{4{late_im[11]}}, late_im, {4{late_re[11]}}, late_re});

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  assign takes_part = enable | enable_active | offset_pending | clear_request;

  assign unit_wake = (chip_strobe_early & takes_part)
                   | (chip_strobe & unit_enable)
                   | stage_3
                   | (|token[11:0])
                   | (|job_ready)
                   | write_hit_pre
                   | read_hit_pre
                   | read_hit;

endmodule
