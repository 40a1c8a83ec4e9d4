// ============================================================================
// rake_mrc.sv  Deskew store and maximum-ratio sum of one channel
// ============================================================================

module rake_mrc #(
  parameter int FINGERS = 8,
  parameter int CHANNEL = 0,
  localparam int FW     = (FINGERS <= 8) ? 3 : 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   chip_strobe_early,
  input  logic                   chip_strobe,
  input  logic [14:0]            chip_number,
  /* verilator lint_off UNUSEDSIGNAL */
  // Enable and Walsh index belong to the fingers
  input  logic [14:0]            ch_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ch_restart,

  input  logic [FINGERS-1:0]     run,
  input  logic [15*FINGERS-1:0]  pos,
  input  logic [FINGERS-1:0]     pending,

  input  logic                   pair_valid,
  input  logic [1:0]             pair_channel,
  input  logic [FW-1:0]          pair_finger,
  input  logic [14:0]            pair_symbol,
  input  logic [47:0]            pair_word,
  input  logic                   inflight,

  input  logic [2:0]             fifo_free,
  output logic                   push,
  output logic                   push_next,
  output logic [15:0]            push_word,

  input  logic [11:2]            rb_addr,
  input  logic                   rb_write_pre,
  input  logic                   rb_write,
  input  logic                   rb_read_pre,
  input  logic                   rb_read,
  output logic [31:0]            rb_rdata
);

  localparam int          SLOTS       = 256 >> FW;
  localparam int          SLOT_WIDTH  = 8 - FW;
  localparam int          SUM_WIDTH   = 12 + FW;
  localparam int          SHIFT_INDEX = $clog2(SUM_WIDTH + 1);
  localparam int          BANK_SLOTS  = 4;
  localparam int          BANKS       = SLOTS / BANK_SLOTS;
  localparam logic [11:2] STATUS      = 10'(10'h010 + CHANNEL);
  localparam logic [14:0] HALF_RANGE  = 15'h4000;

  typedef enum logic [1:0] {
    IDLE,
    SUMMING,
    PUSH_FIRST,
    PUSH_SECOND
  } state_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // sat_8(rnd_shift(value)), range checked beside the increment
  function automatic logic [7:0] soft_symbol(input logic [SUM_WIDTH-1:0] value, input logic [2:0] shift);
    logic [SUM_WIDTH-1:0] shifted;
    logic [SUM_WIDTH:0]   extended;
    logic                 round_up;
    shifted  = SUM_WIDTH'(signed'(value) >>> shift);
    extended = {value, 1'b0};
    round_up = extended[SHIFT_INDEX'(shift)];
    if (shifted[SUM_WIDTH-1:7] != {(SUM_WIDTH-7){shifted[SUM_WIDTH-1]}}) begin
      return shifted[SUM_WIDTH-1] ? 8'h80 : 8'h7F;
    end
    if (shifted[7:0] == 8'h7F) begin
      return 8'h7F;
    end
    return shifted[7:0] + 8'(round_up);
  endfunction

  function automatic logic [SUM_WIDTH-1:0] widen(input logic [11:0] value);
    return SUM_WIDTH'(signed'(value));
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
  // Channel configuration
  // ==========================================================================

  logic [2:0]  length_code;
  logic [2:0]  length_written;
  logic [3:0]  length_log;
  logic [14:0] length;
  logic [14:0] length_mask;
  logic [2:0]  free_entries;

  // Lengths coded 6 and 7 act as 256. The length is copied at each strobe,
  // when a new CH_CFG value can take effect.
  assign length_written = (ch_cfg[3:1] > 3'd5) ? 3'd5 : ch_cfg[3:1];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_code <= '0;
    end else if (chip_strobe) begin
      length_code <= length_written;
    end
  end

  assign length_log   = 4'(length_code) + 4'd3;
  assign length       = 15'd8 << length_code;
  assign length_mask  = length - 15'd1;
  assign free_entries = fifo_free;

  // ==========================================================================
  // Close pointer and close condition
  // ==========================================================================

  logic [14:0]        pointer;
  logic [FINGERS-1:0] running;
  logic [FINGERS-1:0] blocking;
  logic [FINGERS-1:0] near;
  logic [14:0]        idle_limit;
  logic [14:0]        idle_distance;
  logic               close_wanted;

  // A running finger blocks when its earliest open symbol is before P or less
  // than one symbol after it; otherwise the nearest one bounds the close.
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      logic [14:0] distance;
      distance    = pos[15*f +: 15] - pointer;
      running[f]  = run[f];
      blocking[f] = (distance[14] & (|distance[13:0])) | ((distance & ~length_mask) == 15'd0);
      near[f]     = ~distance[14];
    end
  end

  assign idle_limit    = (chip_number - 15'd255) & ~length_mask;
  assign idle_distance = idle_limit - pointer;

  always_comb begin
    if (|running) begin
      close_wanted = ~|(running & blocking) & (|(running & near));
    end else begin
      close_wanted = (idle_distance >= length) & (idle_distance < HALF_RANGE);
    end
  end

  // ==========================================================================
  // Pair arrival
  // ==========================================================================

  state_t                state;
  logic                  arrive;
  logic [14:0]           symbol_distance;
  logic                  summing;
  logic                  direct;
  logic                  late;
  logic                  beyond;
  logic                  store_pair;
  logic                  drop;
  logic                  start;
  logic [SLOT_WIDTH-1:0] symbol_slot;
  logic [SLOT_WIDTH-1:0] pointer_slot;

  assign arrive          = pair_valid & (pair_channel == 2'(CHANNEL));
  assign symbol_distance = pair_symbol - pointer;
  assign summing         = state == SUMMING;
  assign direct          = arrive & summing & (pair_symbol == pointer);
  assign late            = symbol_distance > HALF_RANGE;
  assign beyond          = (symbol_distance >> (length_log + 4'(SLOT_WIDTH))) != 15'd0;
  assign store_pair      = arrive & ~direct & ~late & ~beyond;
  assign drop            = arrive & ~direct & (late | beyond);
  assign symbol_slot     = SLOT_WIDTH'(pair_symbol >> length_log);
  assign pointer_slot    = SLOT_WIDTH'(pointer >> length_log);

  // ==========================================================================
  // Written flags
  // ==========================================================================

  logic [SLOTS*FINGERS-1:0] written;
  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0]         bank_clk;
  logic                     clear_all;
  logic                     command_valid;
  logic                     command_write;
  logic [7:0]               command_address;

  for (genvar b = 0; b < BANKS; b++) begin : g_written
    logic [BANK_SLOTS*FINGERS-1:0] flags;

    rake_clock_gate u_bank_gate (
      .clk         (unit_clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    // A row is set by the SRAM write and cleared when its symbol closes
    always_ff @(posedge bank_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        for (int s = 0; s < BANK_SLOTS; s++) begin
          for (int f = 0; f < FINGERS; f++) begin
            if (clear_all) begin
              flags[s*FINGERS + f] <= 1'b0;
            end else if (state == PUSH_SECOND && pointer_slot == SLOT_WIDTH'(b*BANK_SLOTS + s)) begin
              flags[s*FINGERS + f] <= 1'b0;
            end else if (command_valid && command_write
                         && command_address == {SLOT_WIDTH'(b*BANK_SLOTS + s), FW'(f)}) begin
              flags[s*FINGERS + f] <= 1'b1;
            end
          end
        end
      end
    end

    assign written[b*BANK_SLOTS*FINGERS +: BANK_SLOTS*FINGERS] = flags;
  end

  // The pair whose write is still in the command register counts as written
  logic [FINGERS-1:0] pointer_row;
  logic [FINGERS-1:0] pending_write;
  logic [FINGERS-1:0] arriving_write;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      pending_write[f] = command_valid & command_write
                       & (command_address == {pointer_slot, FW'(f)});
    end
  end

  // So does a pair of symbol P arriving as the close starts
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      arriving_write[f] = store_pair & (symbol_slot == pointer_slot) & (pair_finger == FW'(f));
    end
  end

  assign pointer_row = written[FINGERS*pointer_slot +: FINGERS] | pending_write | arriving_write;

  // ==========================================================================
  // Close sequence
  // ==========================================================================

  logic               waiting;
  logic               close_allowed;
  logic               fresh;
  logic [1:0]         strobe_count;
  logic               restart_seen;
  logic               restart_now;
  logic               restart_pending;
  logic [14:0]        restart_pointer;
  logic [14:0]        restart_target;
  logic               restart_apply;
  logic               close_ready;
  logic               empty_close;
  logic [FINGERS-1:0] to_read;
  logic [FINGERS-1:0] remaining;
  logic [FINGERS-1:0] next_read;
  logic [FW-1:0]      read_finger;
  logic               read_issue;
  logic               read_stage;
  logic               read_valid;
  logic               reads_done;
  logic               finish;
  logic               added;
  logic               sum_taken;
  logic               pointer_step;

  // A pair is pending from its dump until the combiner presents it
  assign waiting = (|pending) | inflight;

  // New closes wait from t2 to t4, until the fingers' new positions are in
  // the registered condition; a restart waits for a close in progress.
  assign restart_now    = restart_seen;
  assign restart_target = restart_now ? idle_limit : restart_pointer;
  assign restart_apply  = (restart_now | restart_pending) & (state == IDLE);
  assign close_ready    = close_allowed & fresh & (free_entries >= 3'd2)
                        & ~chip_strobe & (strobe_count == 2'd0);
  assign start          = (state == IDLE) & close_ready & ~restart_now & ~restart_pending;
  assign empty_close    = start & (pointer_row == '0) & ~waiting;

  // Reads of the stored pairs, lowest finger first; a write takes the port
  assign remaining  = start ? pointer_row : to_read;
  assign next_read  = remaining & (~remaining + FINGERS'(1));
  assign read_issue = ((start & ~empty_close) | (state == SUMMING)) & (|remaining) & ~store_pair;

  always_comb begin
    read_finger = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (next_read[f]) begin
        read_finger = FW'(f);
      end
    end
  end

  assign reads_done   = (to_read == '0) & ~(command_valid & ~command_write) & ~read_stage;
  assign finish       = (state == SUMMING) & reads_done & ~waiting;
  assign sum_taken    = added | read_valid | direct;
  assign pointer_step = empty_close | (finish & ~sum_taken) | (state == PUSH_SECOND);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_allowed   <= 1'b0;
      fresh           <= 1'b0;
      restart_seen    <= 1'b0;
      strobe_count    <= '0;
      restart_pending <= 1'b0;
      restart_pointer <= '0;
      clear_all       <= 1'b0;
    end else begin
      close_allowed <= close_wanted;
      fresh         <= ~pointer_step & ~restart_apply;
      restart_seen  <= ch_restart;
      clear_all     <= restart_apply;

      if (chip_strobe) begin
        strobe_count <= 2'd2;
      end else if (strobe_count != 2'd0) begin
        strobe_count <= strobe_count - 2'd1;
      end

      if (restart_apply) begin
        restart_pending <= 1'b0;
      end else if (restart_now) begin
        restart_pending <= 1'b1;
        restart_pointer <= idle_limit;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pointer <= '0;
      to_read <= '0;
    end else begin
      to_read <= remaining & ~(read_issue ? next_read : '0);

      case (state)
        IDLE: begin
          if (restart_apply) begin
            pointer <= restart_target;
          end else if (empty_close) begin
            pointer <= pointer + length;
          end else if (start) begin
            state <= SUMMING;
          end
        end
        SUMMING: begin
          if (finish && sum_taken) begin
            state <= PUSH_FIRST;
          end else if (finish) begin
            state   <= IDLE;
            pointer <= pointer + length;
          end
        end
        PUSH_FIRST: begin
          state <= PUSH_SECOND;
        end
        default: begin
          state   <= IDLE;
          pointer <= pointer + length;
        end
      endcase
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  logic [47:0] ram_read_data;
  logic [47:0] read_capture;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid   <= 1'b0;
      command_write   <= 1'b0;
      command_address <= '0;
    end else begin
      command_valid <= store_pair | read_issue;
      if (store_pair) begin
        command_write   <= 1'b1;
        command_address <= {symbol_slot, pair_finger};
      end else if (read_issue) begin
        command_write   <= 1'b0;
        command_address <= {pointer_slot, read_finger};
      end
    end
  end

  // The combiner holds pair_word for at least four cycles, so the write
  // data is taken from it directly in the cycle after the pair arrives.
  rake_deskew_ram u_ram (
    .clk        (unit_clk),
    .enable     (command_valid),
    .write      (command_write),
    .address    (command_address),
    .write_data (pair_word),
    .read_data  (ram_read_data)
  );

  logic capture_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_stage <= command_valid & ~command_write & (state == SUMMING);
      read_valid <= read_stage;
    end
  end

  // Read data arrives late in the cycle after the read edge, so it is taken
  // with no logic in front of the register, on a clock that runs only then.
  rake_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else begin
      read_capture <= ram_read_data;
    end
  end

  // ==========================================================================
  // Summer
  // ==========================================================================

  logic [SUM_WIDTH-1:0] sum [4];
  logic [SUM_WIDTH-1:0] stored [4];
  logic [SUM_WIDTH-1:0] incoming [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stored[i]   = read_valid ? widen(read_capture[12*i +: 12]) : '0;
      incoming[i] = direct ? widen(pair_word[12*i +: 12]) : '0;
    end
  end

  // Cleared as each close ends, so the bank opens only while summing
  logic sum_enable;
  logic sum_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_enable <= 1'b0;
    end else begin
      sum_enable <= (start & ~empty_close) | (summing & ~finish) | (state == PUSH_FIRST);
    end
  end

  rake_clock_gate u_sum_gate (
    .clk         (unit_clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        sum[i] <= '0;
      end
      added <= 1'b0;
    end else if (state == PUSH_SECOND) begin
      for (int i = 0; i < 4; i++) begin
        sum[i] <= '0;
      end
      added <= 1'b0;
    end else if (summing) begin
      for (int i = 0; i < 4; i++) begin
        sum[i] <= sum[i] + stored[i] + incoming[i];
      end
      added <= added | read_valid | direct;
    end
  end

  // ==========================================================================
  // Output pushes
  // ==========================================================================

  // Shift taken at the close start
  logic [2:0]           soft_shift;
  logic [SUM_WIDTH-1:0] push_re;
  logic [SUM_WIDTH-1:0] push_im;

  assign push_re = (state == PUSH_FIRST) ? sum[0] : sum[2];
  assign push_im = (state == PUSH_FIRST) ? sum[1] : sum[3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_shift <= '0;
      push       <= 1'b0;
      push_word  <= '0;
    end else begin
      if (start) begin
        soft_shift <= ch_cfg[14:12];
      end
      push <= (state == PUSH_FIRST) | (state == PUSH_SECOND);
      if (push_next) begin
        push_word <= {soft_symbol(push_im, soft_shift), soft_symbol(push_re, soft_shift)};
      end
    end
  end

  assign push_next = (state == PUSH_FIRST) | (state == PUSH_SECOND);

  // ==========================================================================
  // Written-flag bank enables
  // ==========================================================================

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= restart_apply
                        | (store_pair & (symbol_slot[SLOT_WIDTH-1:2] == (SLOT_WIDTH-2)'(b)))
                        | ((state == PUSH_FIRST) & (pointer_slot[SLOT_WIDTH-1:2] == (SLOT_WIDTH-2)'(b)));
      end
    end
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  logic        status_hit;
  logic [15:0] pair_drops;
  logic [15:0] status_read;

  assign status_hit = rb_addr == STATUS;

  // A clearing write wins over a drop in the same cycle
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_drops  <= '0;
      status_read <= '0;
    end else begin
      if (rb_write & status_hit) begin
        pair_drops <= '0;
      end else if (drop & ~&pair_drops) begin
        pair_drops <= pair_drops + 16'd1;
      end
      status_read <= (rb_read & status_hit) ? pair_drops : 16'd0;
    end
  end

  assign rb_rdata = {16'd0, status_read};

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  logic busy;

  assign busy = (state != IDLE)
              | command_valid
              | read_stage
              | read_valid
              | push
              | restart_pending
              | clear_all
              | (|bank_enable)
              | ~fresh
              | (|status_read);

  // Opened at each strobe for a restart and the new positions, and kept
  // open while a close can start.
  assign unit_wake = chip_strobe_early
                   | chip_strobe
                   | (strobe_count != 2'd0)
                   | inflight
                   | arrive
                   | busy
                   | (close_allowed & (free_entries >= 3'd2))
                   | ((rb_write_pre | rb_read_pre | rb_read) & status_hit);

endmodule
