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
  output logic [4:0]    job_ready,
  output logic [191:0]  job_pair,
  output logic [59:0]   job_symbol,
  output logic [47:0]   pilot_pair,
  input  logic [4:0]    job_ack,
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

  function automatic logic [8:0] saturate_9(input logic signed [9:0] value);
    if (value > 10'sd255) begin
      return 9'h0FF;
    end
    if (value < -10'sd256) begin
      return 9'h100;
    end
    return value[8:0];
  endfunction

  // Descrambled chip: sat_9 of the QPSK product
  function automatic logic [17:0] descramble(input logic [15:0] sample, input logic pn_i, input logic pn_q);
    logic signed [9:0] in_i;
    logic signed [9:0] in_q;
    logic signed [9:0] sum_i;
    logic signed [9:0] sum_q;
    in_i  = 10'(signed'(sample[7:0]));
    in_q  = 10'(signed'(sample[15:8]));
    sum_i = (pn_i ? -in_i : in_i) + (pn_q ? -in_q : in_q);
    sum_q = (pn_i ? -in_q : in_q) - (pn_q ? -in_i : in_i);
    return {saturate_9(sum_q), saturate_9(sum_i)};
  endfunction

  // sat_12(rnd_s(value)), then negated and saturated again when asked
  function automatic logic [11:0] round_lane(input logic [16:0] value, input logic [2:0] amount, input logic negate);
    logic signed [17:0] shifted;
    logic        [7:0]  below;
    logic signed [17:0] rounded;
    shifted = 18'(signed'(value)) >>> amount;
    below   = {value[6:0], 1'b0};
    // below[amount] is the half bit, 0 when nothing is shifted out.
    // -(x + h) = ~x + (1 - h), so the negation shares the rounding adder.
    rounded = (negate ? ~shifted : shifted) + 18'(below[amount] ^ negate);
    // Saturating before the negation makes -2047 the negated floor
    if (rounded > 18'sd2047) begin
      return 12'h7FF;
    end
    if (negate && rounded < -18'sd2047) begin
      return 12'h801;
    end
    if (rounded < -18'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Accumulate, or load at a period start
  function automatic logic [15:0] pilot_sum(input logic [15:0] total, input logic [8:0] term, input logic negate, input logic start);
    logic [15:0] base;
    logic [15:0] addend;
    base   = start ? 16'd0 : total;
    addend = 16'(signed'(term)) ^ {16{negate}};
    return base + addend + 16'(negate);
  endfunction

  function automatic logic [16:0] data_sum(input logic [16:0] total, input logic [8:0] term, input logic negate, input logic start);
    logic [16:0] base;
    logic [16:0] addend;
    base   = start ? 17'd0 : total;
    addend = 17'(signed'(term)) ^ {17{negate}};
    return base + addend + 17'(negate);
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
  // Input stage, loaded at every unit clock edge
  // ==========================================================================

  // These registers follow the code unit buses and ch_cfg on every unit edge.
  // Only the copy taken at the end of t2 is used in t3, and the buses hold
  // until the next strobe. Descrambling sits before the register to keep the
  // accumulate path of t3 short.
  logic        stage_3;
  logic [17:0] chip_on;
  logic [17:0] chip_early;
  logic [17:0] chip_late;
  logic        long_code;
  logic [14:0] chip;
  logic [3:0]  restart;
  logic        sample_odd;
  logic [2:0]  shift [4];
  logic [6:0]  walsh_row [4];
  logic [15:0] on_sample;
  logic [15:0] early_sample;
  logic [15:0] late_sample;

  assign on_sample    = sample_odd ? chip_window[63:48] : chip_window[15:0];
  assign early_sample = sample_odd ? chip_window[47:32] : chip_window[63:48];
  assign late_sample  = sample_odd ? chip_window[15:0]  : chip_window[31:16];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_3    <= 1'b0;
      chip_on    <= '0;
      chip_early <= '0;
      chip_late  <= '0;
      long_code  <= 1'b0;
      chip       <= '0;
      restart    <= '0;
    end else begin
      stage_3    <= chip_strobe;
      chip_on    <= descramble(on_sample, chip_code[0], chip_code[1]);
      chip_early <= descramble(early_sample, chip_code[0], chip_code[1]);
      chip_late  <= descramble(late_sample, chip_code[0], chip_code[1]);
      long_code  <= chip_code[2];
      chip       <= chip_number - 15'(delay);
      restart    <= ch_restart;
    end
  end

  // Walsh length and row of each channel; lengths coded 6 and 7 act as 256
  for (genvar c = 0; c < 4; c++) begin : g_config
    logic [2:0] length_code;
    logic [6:0] half_mask;

    assign length_code = (ch_cfg[15*c+3 -: 3] > 3'd5) ? 3'd5 : ch_cfg[15*c+3 -: 3];
    assign half_mask   = 7'((16'd4 << length_code) - 16'd1);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift[c]     <= '0;
        walsh_row[c] <= '0;
      end else begin
        shift[c]     <= length_code;
        walsh_row[c] <= ch_cfg[15*c+10 -: 7] & half_mask;
      end
    end
  end

  // ==========================================================================
  // Configuration and offset in use
  // ==========================================================================

  logic       enable;
  logic       enable_active;
  logic       clear_request;
  logic [7:0] offset_delay;
  logic       offset_odd;
  logic [7:0] active_delay;
  logic       active_odd;
  logic       offset_pending;
  logic [3:0] bank_enable;
  logic       pilot_enable;
  logic       pilot_last;
  logic       apply_offset;
  logic       delay_change;

  // A disabled finger uses the written offset from its next strobe on, so its
  // code read in t1 already follows the register.
  assign delay      = enable_active ? active_delay : offset_delay;
  assign sample_odd = enable_active ? active_odd : offset_odd;

  // An enabled finger waits for the end of its pilot period
  assign pilot_last   = chip[6:0] == 7'h7F;
  assign apply_offset = stage_3 & (~enable_active | ~pilot_enable | (offset_pending & pilot_last));
  assign delay_change = stage_3 & enable_active & pilot_enable & offset_pending & pilot_last
                      & (offset_delay != active_delay);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      enable_active  <= 1'b0;
      clear_request  <= 1'b0;
      offset_delay   <= '0;
      offset_odd     <= 1'b0;
      offset_pending <= 1'b0;
      active_delay   <= '0;
      active_odd     <= 1'b0;
    end else begin
      if (enable_write) begin
        enable <= rb_wdata[0];
      end
      if (stage_3) begin
        enable_active <= pilot_enable;
      end

      // Estimates clear at the next strobe after F_ENABLE is written 1 from 0
      if (enable_write & rb_wdata[0] & ~enable) begin
        clear_request <= 1'b1;
      end else if (stage_3) begin
        clear_request <= 1'b0;
      end

      if (offset_write) begin
        offset_delay <= write_delay;
        offset_odd   <= rb_wdata[0];
      end
      if (apply_offset) begin
        active_delay <= offset_delay;
        active_odd   <= offset_odd;
      end

      if (offset_write) begin
        offset_pending <= 1'b1;
      end else if (apply_offset) begin
        offset_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Accumulator bank enables
  // ==========================================================================

  // Registered at the end of t2, so each is also "this set is enabled" in t3
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_enable <= 1'b0;
      bank_enable  <= '0;
    end else begin
      pilot_enable <= chip_strobe & enable;
      for (int c = 0; c < 4; c++) begin
        bank_enable[c] <= chip_strobe & enable & ch_cfg[15*c];
      end
    end
  end

  // ==========================================================================
  // Pilot set
  // ==========================================================================

  logic        pilot_clk;
  logic        pilot_run;
  logic        pilot_start;
  logic        pilot_dump;
  logic [15:0] pilot_re;
  logic [15:0] pilot_im;
  logic [15:0] diversity_re;
  logic [15:0] diversity_im;
  logic [15:0] early_re;
  logic [15:0] early_im;
  logic [15:0] late_re;
  logic [15:0] late_im;

  assign pilot_start = pilot_enable & (chip[6:0] == 7'd0);
  assign pilot_dump  = pilot_enable & pilot_run & pilot_last;

  rake_clock_gate u_pilot_gate (
    .clk         (unit_clk),
    .enable      (pilot_enable),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_re     <= '0;
      pilot_im     <= '0;
      diversity_re <= '0;
      diversity_im <= '0;
      early_re     <= '0;
      early_im     <= '0;
      late_re      <= '0;
      late_im      <= '0;
    end else begin
      pilot_re     <= pilot_sum(pilot_re, chip_on[8:0], 1'b0, pilot_start);
      pilot_im     <= pilot_sum(pilot_im, chip_on[17:9], 1'b0, pilot_start);
      diversity_re <= pilot_sum(diversity_re, chip_on[8:0], chip[4], pilot_start);
      diversity_im <= pilot_sum(diversity_im, chip_on[17:9], chip[4], pilot_start);
      early_re     <= pilot_sum(early_re, chip_early[8:0], 1'b0, pilot_start);
      early_im     <= pilot_sum(early_im, chip_early[17:9], 1'b0, pilot_start);
      late_re      <= pilot_sum(late_re, chip_late[8:0], 1'b0, pilot_start);
      late_im      <= pilot_sum(late_im, chip_late[17:9], 1'b0, pilot_start);
    end
  end

  // ==========================================================================
  // Data channels
  // ==========================================================================

  logic [3:0]  channel_clk;
  logic [7:0]  period_mask [4];
  logic [3:0]  guard;
  logic [3:0]  guard_active;
  logic        enable_rising;
  logic [3:0]  period_start;
  logic [3:0]  data_start;
  logic [3:0]  data_dump;
  logic [3:0]  sign_a;
  logic [3:0]  sign_b;
  logic [67:0] channel_sums [4];
  logic [11:0] channel_position [4];
  logic [3:0]  long_sign;

  assign enable_rising = pilot_enable & ~enable_active;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0]  phase;
    logic        behind;
    logic [16:0] a_re;
    logic [16:0] a_im;
    logic [16:0] b_re;
    logic [16:0] b_im;
    logic [11:0] position;
    logic        sign;

    assign period_mask[c]  = 8'((16'd8 << shift[c]) - 16'd1);
    assign phase           = chip[7:0] & period_mask[c];
    // The row is below L/2, so it needs no masking by the period
    assign sign_a[c]       = ^(walsh_row[c] & chip[6:0]);
    assign sign_b[c]       = sign_a[c] ^ (|(phase & ~{1'b0, period_mask[c][7:1]}));
    assign period_start[c] = bank_enable[c] & (phase == 8'd0);
    assign data_dump[c]    = bank_enable[c] & run[c] & ~restart[c] & (phase == period_mask[c]);

    // After a delay change a set restarts only at a symbol it has not dumped
    assign guard_active[c] = guard[c] & ~restart[c] & ~enable_rising;
    assign behind          = 12'(chip[14:3] - position) >= 12'd2048;
    assign data_start[c]   = period_start[c] & ~(guard_active[c] & behind);

    rake_clock_gate u_channel_gate (
      .clk         (unit_clk),
      .enable      (bank_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (channel_clk[c])
    );

    always_ff @(posedge channel_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        a_re     <= '0;
        a_im     <= '0;
        b_re     <= '0;
        b_im     <= '0;
        position <= '0;
        sign     <= 1'b0;
      end else begin
        // A set held back by its guard loads too; its run flag stays 0
        a_re <= data_sum(a_re, chip_on[8:0], sign_a[c], period_start[c]);
        a_im <= data_sum(a_im, chip_on[17:9], sign_a[c], period_start[c]);
        b_re <= data_sum(b_re, chip_on[8:0], sign_b[c], period_start[c]);
        b_im <= data_sum(b_im, chip_on[17:9], sign_b[c], period_start[c]);
        // Symbol starts are multiples of 8 chips, so only bits [14:3] are kept
        if (data_start[c]) begin
          position <= chip[14:3];
          sign     <= long_code;
        end else if (data_dump[c]) begin
          position <= chip[14:3] + 12'd1;
        end
      end
    end

    assign channel_sums[c]     = {b_im, b_re, a_im, a_re};
    assign channel_position[c] = position;
    assign long_sign[c]        = sign;
    assign pos[15*c +: 15]     = {position, 3'b000};
  end

  // ==========================================================================
  // Run flags and pending pairs
  // ==========================================================================

  logic pilot_run_next;

  assign pilot_run_next = pilot_enable & (pilot_run | pilot_start);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_run <= 1'b0;
      run       <= '0;
      guard     <= '0;
      pending   <= '0;
    end else begin
      if (stage_3) begin
        pilot_run <= pilot_run_next & ~delay_change;
        for (int c = 0; c < 4; c++) begin
          run[c]   <= bank_enable[c] & ((run[c] & ~restart[c]) | data_start[c]) & ~delay_change;
          guard[c] <= (guard_active[c] & ~data_start[c]) | delay_change;
        end
      end
      pending <= (pending & ~job_ack[3:0]) | (stage_3 ? data_dump : 4'd0);
    end
  end

  // ==========================================================================
  // Dump rounding
  // ==========================================================================

  // One rounding unit serves the dumps in turn: channels 0 to 3, then the
  // pilot pair, then early and late. round_select doubles as the gate enable
  // of the holding bank loaded in that cycle.
  logic [5:0]  dump_queue;
  logic [5:0]  round_select;
  logic [2:0]  round_shift;
  logic        round_negate;
  logic [2:0]  next_shift;
  logic        next_negate;
  logic [5:0]  queue_next;
  logic [5:0]  queue_first;
  logic [16:0] lane [4];
  logic [11:0] symbol_start;
  logic [47:0] rounded;

  assign queue_next  = stage_3 ? {pilot_dump, pilot_dump, data_dump} : dump_queue;
  assign queue_first = queue_next & (~queue_next + 6'd1);

  // Shift and sign of the next dump, registered beside round_select
  always_comb begin
    next_shift  = (|queue_first[5:4]) ? 3'd4 : 3'd0;
    next_negate = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (queue_first[c]) begin
        next_shift  = next_shift | shift[c];
        next_negate = next_negate | long_sign[c];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_queue   <= '0;
      round_select <= '0;
      round_shift  <= '0;
      round_negate <= 1'b0;
    end else begin
      dump_queue   <= queue_next & ~queue_first;
      round_select <= queue_first;
      round_shift  <= next_shift;
      round_negate <= next_negate;
    end
  end

  always_comb begin
    lane[0]      = '0;
    lane[1]      = '0;
    lane[2]      = '0;
    lane[3]      = '0;
    symbol_start = '0;
    for (int c = 0; c < 4; c++) begin
      if (round_select[c]) begin
        lane[0]      = lane[0] | channel_sums[c][16:0];
        lane[1]      = lane[1] | channel_sums[c][33:17];
        lane[2]      = lane[2] | channel_sums[c][50:34];
        lane[3]      = lane[3] | channel_sums[c][67:51];
        symbol_start = symbol_start | (channel_position[c] - (12'd1 << shift[c]));
      end
    end
    if (round_select[4]) begin
      lane[0]    = lane[0] | 17'(signed'(pilot_re));
      lane[1]    = lane[1] | 17'(signed'(pilot_im));
      lane[2]    = lane[2] | 17'(signed'(diversity_re));
      lane[3]    = lane[3] | 17'(signed'(diversity_im));
    end
    if (round_select[5]) begin
      lane[0]    = lane[0] | 17'(signed'(early_re));
      lane[1]    = lane[1] | 17'(signed'(early_im));
      lane[2]    = lane[2] | 17'(signed'(late_re));
      lane[3]    = lane[3] | 17'(signed'(late_im));
    end
  end

  assign rounded = {round_lane(lane[3], round_shift, round_negate),
                    round_lane(lane[2], round_shift, round_negate),
                    round_lane(lane[1], round_shift, round_negate),
                    round_lane(lane[0], round_shift, round_negate)};

  // ==========================================================================
  // Holding registers
  // ==========================================================================

  logic [5:0]  hold_clk;
  logic [47:0] early_late;

  for (genvar h = 0; h < 6; h++) begin : g_hold_gate
    rake_clock_gate u_hold_gate (
      .clk         (unit_clk),
      .enable      (round_select[h]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[h])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_hold
    logic [47:0] pair;
    logic [11:0] symbol;

    always_ff @(posedge hold_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        pair   <= '0;
        symbol <= '0;
      end else begin
        pair   <= rounded;
        symbol <= symbol_start;
      end
    end

    assign job_pair[48*c +: 48]   = pair;
    assign job_symbol[15*c +: 15] = {symbol, 3'b000};
  end

  always_ff @(posedge hold_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      pilot_pair <= '0;
    end else begin
      pilot_pair <= rounded;
    end
  end

  always_ff @(posedge hold_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      early_late <= '0;
    end else begin
      early_late <= rounded;
    end
  end

  // ==========================================================================
  // Job handshake and estimate clear
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_ready      <= '0;
      estimate_clear <= 1'b0;
    end else begin
      job_ready      <= (job_ready & ~job_ack) | round_select[4:0];
      estimate_clear <= stage_3 & clear_request;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [4:0]  read_select;
  logic [8:0]  offset_written;
  logic [8:0]  offset_in_use;
  logic [11:0] early_re_out;
  logic [11:0] early_im_out;
  logic [11:0] late_re_out;
  logic [11:0] late_im_out;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= read_hit ? 5'(5'd1 << word) : 5'd0;
    end
  end

  assign offset_written = {offset_delay, 1'b0} - 9'(offset_odd);
  assign offset_in_use  = {active_delay, 1'b0} - 9'(active_odd);
  assign early_re_out   = early_late[11:0];
  assign early_im_out   = early_late[23:12];
  assign late_re_out    = early_late[35:24];
  assign late_im_out    = early_late[47:36];

  assign rb_rdata = ({32{read_select[0]}} & {31'd0, enable})
                  | ({32{read_select[1]}} & {23'd0, offset_written})
                  | ({32{read_select[2]}} & {14'd0, offset_pending & enable_active, pilot_run, 7'd0, offset_in_use})
                  | ({32{read_select[3]}} & {{4{early_im_out[11]}}, early_im_out, {4{early_re_out[11]}}, early_re_out})
                  | ({32{read_select[4]}} & {{4{late_im_out[11]}}, late_im_out, {4{late_re_out[11]}}, late_re_out});

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  logic takes_part;

  assign takes_part = enable | enable_active | offset_pending | clear_request;

  assign unit_wake = (chip_strobe_early & takes_part)
                   | (chip_strobe & unit_enable)
                   | stage_3
                   | (|dump_queue)
                   | (|round_select)
                   | (|job_ready)
                   | write_hit_pre
                   | read_hit_pre
                   | read_hit;

endmodule
