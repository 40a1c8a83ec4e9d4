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
  input  logic                   config_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // The Walsh index belongs to the fingers
  input  logic [14:0]            ch_cfg_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ch_restart,
  // Left open, ch_restart_next and assigned read 1, and the unit then
  // never sleeps through a strobe.
  input  logic                   ch_restart_next = 1'b1,

  input  logic [FINGERS-1:0]     run,
  /* verilator lint_off UNUSEDSIGNAL */
  // Symbol starts are multiples of 8 chips
  input  logic [15*FINGERS-1:0]  pos,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FINGERS-1:0]     pending,
  input  logic                   assigned = 1'b1,

  input  logic                   pair_valid,
  input  logic [1:0]             pair_channel,
  input  logic [FW-1:0]          pair_finger,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]            pair_symbol,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Chip positions are kept in units of 8 chips, the shortest symbol
  localparam int          SLOTS       = 256 >> FW;
  localparam int          SLOT_WIDTH  = 8 - FW;
  localparam int          SUM_WIDTH   = 12 + FW;
  localparam int          SHIFT_INDEX = $clog2(SUM_WIDTH + 1);
  localparam int          BANK_ROWS   = 4;
  localparam int          BANKS       = SLOTS / BANK_ROWS;
  localparam int          BANK_WIDTH  = SLOT_WIDTH - 2;
  localparam logic [11:2] STATUS      = 10'(10'h010 + CHANNEL);

  typedef enum logic [1:0] {
    IDLE,
    SUMMING,
    PUSH_FIRST,
    PUSH_SECOND
  } state_t;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // sat_8(rnd_shift(value))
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

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  // warm is high when the unit clock ticked at the end of the last cycle,
  // so that the registered copy of inflight is current.
  logic unit_enable;
  logic unit_wake;
  logic unit_clk;
  logic warm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 1'b0;
      warm        <= 1'b0;
    end else begin
      unit_enable <= unit_wake;
      warm        <= unit_enable;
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

  // Copy of the written length and shift, loaded at the end of t1 as the
  // register block's ch_cfg is, so that the wire across the die ends in a flop.
  // The unit clock is stopped in t1, so the copy takes the register block's
  // strobe clock. The decoded copy loads from it at the end of t2, the first
  // unit clock edge of a strobe, so the old length and shift hold through t2
  // and a restart applies in t3 at the earliest. Lengths coded 6 and 7 act as
  // 256.
  //
  // Only a value with ENABLE set is copied. A stop must leave the length and
  // shift alone, because the symbols already stored are still closed at
  // their slots and with their scale.
  logic        config_load;
  logic [2:0]  config_length;
  logic [2:0]  config_shift;
  logic [2:0]  length_next;
  logic [4:0]  mask_next;
  logic [2:0]  length_log;
  logic [5:0]  length_code;
  logic [4:0]  mask_code;
  logic [11:0] length;
  logic [11:0] length_mask;
  logic [2:0]  soft_shift;

  assign config_load = ch_cfg_next[0];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_length <= '0;
      config_shift  <= '0;
    end else if (chip_strobe_early & config_load) begin
      config_length <= ch_cfg_next[3:1];
      config_shift  <= ch_cfg_next[14:12];
    end
  end

  assign length_next = (config_length > 3'd5) ? 3'd5 : config_length;
  assign mask_next   = 5'((6'd1 << length_next) - 6'd1);

  // The idle limit moves at the strobe of chip L - 1 (mod L). Its flag is
  // set in t2 of the strobe before, on the strobe clock, so that it holds
  // for a unit that sleeps. It resets to 1 for the first load after reset.
  logic step_next;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_next <= 1'b1;
    end else if (chip_strobe) begin
      step_next <= ((chip_number[7:0] + 8'd2) & {mask_next, 3'b111}) == 8'd0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_log  <= '0;
      length_code <= 6'd1;
      mask_code   <= '0;
      soft_shift  <= '0;
    end else if (chip_strobe) begin
      length_log  <= length_next;
      length_code <= 6'd1 << length_next;
      mask_code   <= mask_next;
      soft_shift  <= config_shift;
    end
  end

  assign length      = {6'd0, length_code};
  assign length_mask = {7'd0, mask_code};

  // ==========================================================================
  // Close state
  // ==========================================================================

  state_t                state;
  logic [11:0]           pointer;
  logic                  summing;
  logic                  pushing;
  logic [SLOT_WIDTH-1:0] pointer_slot;
  logic                  finish;
  logic                  added;
  logic                  sum_taken;
  logic                  pointer_step;
  logic                  restart_apply;
  logic                  clear_all;
  logic                  read_valid;
  logic                  replace_waiting;
  logic [FINGERS-1:0]    pointer_row;

  assign summing      = state == SUMMING;
  assign pushing      = (state == PUSH_FIRST) | (state == PUSH_SECOND);
  assign pointer_slot = SLOT_WIDTH'(pointer >> length_log);

  // ==========================================================================
  // Pair input register
  // ==========================================================================

  // The bus from the combiner is registered here before any decision. A
  // channel pair is always in flight in the cycle before it is presented, so
  // the bank opens from inflight and needs no load enable.
  logic          arrive;
  logic          inflight_seen;
  logic          pair_bank_enable;
  logic          pair_clk;
  logic [11:0]   arrive_symbol;
  logic [FW-1:0] arrive_finger;
  logic [47:0]   arrive_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive           <= 1'b0;
      inflight_seen    <= 1'b0;
      pair_bank_enable <= 1'b0;
    end else begin
      arrive           <= pair_valid & (pair_channel == 2'(CHANNEL));
      inflight_seen    <= inflight;
      pair_bank_enable <= inflight;
    end
  end

  rake_clock_gate u_pair_gate (
    .clk         (unit_clk),
    .enable      (pair_bank_enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_symbol <= '0;
      arrive_finger <= '0;
      arrive_word   <= '0;
    end else begin
      arrive_symbol <= pair_symbol[14:3];
      arrive_finger <= pair_finger;
      arrive_word   <= pair_word;
    end
  end

  // ==========================================================================
  // Pair decision
  // ==========================================================================

  // Every pair that is not dropped is stored, also one added directly. A
  // pair of symbol P that meets a read at the adder is read back. A finger
  // enabled again at a larger code delay can deliver a symbol twice, and its
  // second pair must replace the first. If that happens at P, whose sum may
  // already hold the first pair, the sum is taken again from the SRAM.
  logic [11:0]           symbol_distance;
  logic                  at_pointer;
  logic                  late;
  logic                  beyond;
  logic                  judged;
  logic                  direct;
  logic                  keep;
  logic                  drop;
  logic                  reread;
  logic                  replace;
  logic [SLOT_WIDTH-1:0] symbol_slot;
  logic                  flushing;

  assign symbol_distance = arrive_symbol - pointer;
  assign at_pointer      = arrive_symbol == pointer;
  assign late            = symbol_distance[11] & (|symbol_distance[10:0]);
  assign beyond          = (symbol_distance >> (4'(length_log) + 4'(SLOT_WIDTH))) != 12'd0;
  assign judged          = arrive & ~flushing;
  assign direct          = judged & summing & at_pointer & ~read_valid & ~replace_waiting;
  assign keep            = judged & ~late & ~beyond;
  assign drop            = judged & (late | beyond);
  assign reread          = keep & ~direct & summing & at_pointer;
  assign replace         = judged & summing & at_pointer & pointer_row[arrive_finger];
  assign symbol_slot     = SLOT_WIDTH'(arrive_symbol >> length_log);

  // ==========================================================================
  // Written flags
  // ==========================================================================

  // The flags sit in banks of four slots behind their own gates, opened
  // only to set or clear a flag there, so every flag takes the same few
  // set and keep signals. A flag is set in the cycle after its SRAM write.
  // The row of P is cleared in the first push cycle without a set, which
  // pairs four cycles apart cannot both have.
  logic                     flag_set;
  logic [1:0]               flag_row;
  logic [FW-1:0]            flag_finger;
  logic                     pointer_clear;
  logic                     pointer_clear_next;
  logic [BANK_ROWS-1:0]     row_keep;
  logic [FINGERS-1:0]       row_set [BANK_ROWS];
  logic [BANKS-1:0]         bank_enable;
  logic [SLOTS*FINGERS-1:0] written;

  assign pointer_clear_next = (finish & sum_taken & ~keep) | ((state == PUSH_FIRST) & ~pointer_clear);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_set      <= 1'b0;
      flag_row      <= '0;
      flag_finger   <= '0;
      pointer_clear <= 1'b0;
      bank_enable   <= '0;
    end else begin
      flag_set      <= keep;
      pointer_clear <= pointer_clear_next;
      if (keep) begin
        flag_row    <= symbol_slot[1:0];
        flag_finger <= arrive_finger;
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= restart_apply
                        | (keep & (symbol_slot[SLOT_WIDTH-1:2] == BANK_WIDTH'(b)))
                        | (pointer_clear_next & (pointer_slot[SLOT_WIDTH-1:2] == BANK_WIDTH'(b)));
      end
    end
  end

  always_comb begin
    for (int r = 0; r < BANK_ROWS; r++) begin
      row_keep[r] = ~clear_all & ~(pointer_clear & (pointer_slot[1:0] == 2'(r)));
      for (int f = 0; f < FINGERS; f++) begin
        row_set[r][f] = flag_set & ~clear_all & (flag_row == 2'(r)) & (flag_finger == FW'(f));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_written
    logic bank_clk;

    rake_clock_gate u_bank_gate (
      .clk         (unit_clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    for (genvar r = 0; r < BANK_ROWS; r++) begin : g_row
      logic [FINGERS-1:0] flags;

      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          flags <= '0;
        end else begin
          flags <= (flags & {FINGERS{row_keep[r]}}) | row_set[r];
        end
      end

      assign written[(b*BANK_ROWS + r)*FINGERS +: FINGERS] = flags;
    end
  end

  assign pointer_row = written[FINGERS*pointer_slot +: FINGERS];

  // ==========================================================================
  // Close limit
  // ==========================================================================

  // The limit M is found by a scan over the running fingers, one a cycle,
  // from t4 of each strobe and again whenever P moves under it. Closes only
  // walk P up to M, so M stays right until the positions change. A running
  // finger before P blocks every close until the next strobe. With no
  // finger running the idle rule is applied as it stands.
  //
  // From t2 of a strobe until its scan ends the limit is held at P, because
  // a finger that starts at that strobe may lower it. The flag is also set
  // at t2 for a unit that slept through t1, which cannot finish in t2.
  logic [1:0]         strobe_count;
  logic               scan_start;
  logic [FINGERS-1:0] scan_left;
  logic [FINGERS-1:0] scan_finger;
  logic [11:0]        scan_position;
  logic [11:0]        scan_distance;
  logic               scan_before;
  logic               scan_better;
  logic               scan_take;
  logic               limit_valid;
  logic               limit_blocked;
  logic               limit_found;
  logic               limit_enable;
  logic               limit_clk;
  logic [11:0]        limit;
  logic [11:0]        idle_limit;
  logic [11:0]        close_limit;
  logic [11:0]        close_distance;
  logic               close_wanted;
  logic               scan_done;
  logic               limit_stale;
  logic               limit_stale_next;

  always_comb begin
    scan_position = '0;
    for (int f = 0; f < FINGERS; f++) begin
      scan_position = scan_position | (pos[15*f + 3 +: 12] & {12{scan_finger[f]}});
    end
  end

  assign scan_start     = (strobe_count == 2'd1) | clear_all | ((|scan_left) & pointer_step);
  assign scan_finger    = scan_left & (~scan_left + FINGERS'(1));
  assign scan_distance  = scan_position - pointer;
  assign scan_before    = scan_distance[11] & (|scan_distance[10:0]);
  assign scan_better    = ~limit_found | (scan_distance < close_distance);
  assign scan_take      = (|scan_left) & ~scan_before & scan_better;
  assign close_limit    = (|run) ? limit : idle_limit;
  assign close_distance = close_limit - pointer;
  assign close_wanted   = ((|run) ? (limit_valid & ~limit_blocked & ~scan_start) : 1'b1)
                        & ~limit_stale & ~close_distance[11] & ((close_distance & ~length_mask) != 12'd0);

  assign scan_done        = (strobe_count[1] == 1'b0) & ~chip_strobe
                          & (scan_start ? ~(|run) : ((|scan_left) & ((scan_left & ~scan_finger) == '0)));
  assign limit_stale_next = chip_strobe_early | chip_strobe | (limit_stale & ~scan_done);

  // The chip number crosses the die from the code unit, so the idle limit is
  // registered here in t2; it is first used in t3. It takes the new length
  // from the configuration copy, since the decoded copy is loaded at the same
  // edge.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_limit <= '0;
    end else if (chip_strobe) begin
      idle_limit <= 12'((chip_number - 15'd255) >> 3) & ~{7'd0, mask_next};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_left     <= '0;
      limit_valid   <= 1'b0;
      limit_blocked <= 1'b0;
      limit_found   <= 1'b0;
      limit_enable  <= 1'b0;
    end else begin
      limit_enable <= (scan_start & (|run)) | ((scan_left & ~scan_finger) != '0);
      if (scan_start) begin
        scan_left     <= run;
        limit_valid   <= 1'b0;
        limit_blocked <= 1'b0;
        limit_found   <= 1'b0;
      end else if (chip_strobe) begin
        scan_left   <= '0;
        limit_valid <= 1'b0;
      end else if (|scan_left) begin
        if (scan_before) begin
          limit_blocked <= 1'b1;
        end else if (scan_better) begin
          limit_found <= 1'b1;
        end
        scan_left   <= scan_left & ~scan_finger;
        limit_valid <= (scan_left & ~scan_finger) == '0;
      end
    end
  end

  rake_clock_gate u_limit_gate (
    .clk         (unit_clk),
    .enable      (limit_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else if (scan_take) begin
      limit <= scan_position;
    end
  end

  // ==========================================================================
  // Close sequence
  // ==========================================================================

  logic               waiting;
  logic               close_allowed;
  logic               fresh;
  logic               restart_waiting;
  logic               room;
  logic               start;
  logic [FINGERS-1:0] to_read;
  logic [FINGERS-1:0] remaining;
  logic [FINGERS-1:0] next_read;
  logic [FINGERS-1:0] reread_row;
  logic [FW-1:0]      read_finger;
  logic               command_valid;
  logic [7:0]         command_address;
  logic               command_free;
  logic               read_issue;
  logic               read_stage;
  logic               reads_idle;
  logic               reads_done;
  logic               rebuild;

  // A pair is pending from its dump until it has left the input register
  assign waiting = (|pending) | inflight_seen | (arrive & ~direct);

  // Every pair judged from t3 of a restart strobe until none is pending was
  // dumped under the old configuration, and is discarded without a count.
  // The new configuration dumps its first pair at least seven strobes later,
  // long after the combiner has drained.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (ch_restart) begin
      flushing <= 1'b1;
    end else if (warm & ~waiting) begin
      flushing <= 1'b0;
    end
  end

  // The sum of P is begun as soon as P is the pointer, so the stored pairs
  // are read long before the close is allowed and only the latest pairs are
  // left to add. A restart drops a sum in progress once its reads are in.
  assign room          = fifo_free >= 3'd2;
  assign reads_idle    = ~command_valid & ~read_stage & ~read_valid;
  assign restart_apply = restart_waiting & ((state == IDLE) | (summing & reads_idle));
  assign start         = (state == IDLE) & ~restart_waiting & ~clear_all & ~arrive & ~flag_set;

  // Reads of the stored pairs, lowest finger first. A pair write takes the
  // port, and the read command then waits in its register. A sum taken
  // again starts when every read and flag of the old one is in.
  assign rebuild      = replace_waiting & reads_done & ~read_valid & ~flag_set;
  assign remaining    = (start | rebuild) ? pointer_row : to_read;
  assign next_read    = remaining & (~remaining + FINGERS'(1));
  assign command_free = ~command_valid | ~keep;
  assign read_issue   = (start | summing) & (|remaining) & command_free;
  assign reads_done   = (to_read == '0) & ~command_valid & ~read_stage;
  assign finish       = summing & warm & close_allowed & fresh & room & reads_done & ~waiting
                      & ~restart_waiting & ~replace_waiting & ~replace;
  assign sum_taken    = added | read_valid | direct;
  assign pointer_step = (finish & ~sum_taken) | (state == PUSH_SECOND);

  always_comb begin
    read_finger = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (next_read[f]) begin
        read_finger = FW'(f);
      end
    end
    for (int f = 0; f < FINGERS; f++) begin
      reread_row[f] = reread & (arrive_finger == FW'(f));
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_allowed   <= 1'b0;
      limit_stale     <= 1'b0;
      fresh           <= 1'b0;
      strobe_count    <= '0;
      restart_waiting <= 1'b0;
      clear_all       <= 1'b0;
      replace_waiting <= 1'b0;
    end else begin
      close_allowed <= close_wanted & ~limit_stale_next;
      limit_stale   <= limit_stale_next;
      fresh         <= ~pointer_step & ~restart_apply;
      clear_all     <= restart_apply;

      if (chip_strobe) begin
        strobe_count <= 2'd2;
      end else if (strobe_count != 2'd0) begin
        strobe_count <= strobe_count - 2'd1;
      end

      if (ch_restart) begin
        restart_waiting <= 1'b1;
      end else if (restart_apply) begin
        restart_waiting <= 1'b0;
      end

      if (restart_apply) begin
        replace_waiting <= 1'b0;
      end else if (replace) begin
        replace_waiting <= 1'b1;
      end else if (rebuild) begin
        replace_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pointer <= '0;
      to_read <= '0;
    end else if (restart_apply) begin
      state   <= IDLE;
      pointer <= idle_limit;
      to_read <= '0;
    end else begin
      to_read <= (remaining & ~(read_issue ? next_read : '0)) | reread_row;

      case (state)
        IDLE: begin
          if (start) begin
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

  logic        ram_enable;
  logic [7:0]  ram_address;
  logic [47:0] ram_read_data;
  logic [47:0] read_capture;
  logic        capture_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid   <= 1'b0;
      command_address <= '0;
      read_stage      <= 1'b0;
      read_valid      <= 1'b0;
    end else begin
      if (command_free) begin
        command_valid <= read_issue;
      end
      if (read_issue) begin
        command_address <= {pointer_slot, read_finger};
      end
      read_stage <= command_valid & ~keep;
      read_valid <= read_stage;
    end
  end

  // A pair is written from the input register in the cycle it is judged
  assign ram_enable  = keep | command_valid;
  assign ram_address = keep ? {symbol_slot, arrive_finger} : command_address;

  rake_deskew_ram u_ram (
    .clk        (unit_clk),
    .enable     (ram_enable),
    .write      (keep),
    .address    (ram_address),
    .write_data (arrive_word),
    .read_data  (ram_read_data)
  );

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

  // The bank opens for read data and for pairs that may arrive. The first
  // pair of a close replaces the previous sum.
  logic [SUM_WIDTH-1:0] sum [4];
  logic [47:0]          addend;
  logic                 sum_enable;
  logic                 sum_clk;

  assign addend = read_valid ? read_capture : (direct ? arrive_word : 48'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_enable <= 1'b0;
      added      <= 1'b0;
    end else begin
      sum_enable <= read_stage | inflight_seen;
      if ((state == PUSH_SECOND) | restart_apply | rebuild) begin
        added <= 1'b0;
      end else if (summing) begin
        added <= sum_taken;
      end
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
    end else begin
      for (int i = 0; i < 4; i++) begin
        sum[i] <= (added ? sum[i] : SUM_WIDTH'(0)) + SUM_WIDTH'(signed'(addend[12*i +: 12]));
      end
    end
  end

  // ==========================================================================
  // Output pushes
  // ==========================================================================

  // push_next warns the queue a cycle ahead of any push, and also while a
  // finish can come, so that its entry gates are set in time.
  logic [SUM_WIDTH-1:0] push_re;
  logic [SUM_WIDTH-1:0] push_im;
  logic [2:0]           close_shift;
  logic                 word_enable;
  logic                 word_clk;

  assign push_next = pushing | (summing & close_allowed & room & ~(|pending) & ~inflight_seen);
  assign push_re   = (state == PUSH_FIRST) ? sum[0] : sum[2];
  assign push_im   = (state == PUSH_FIRST) ? sum[1] : sum[3];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      push        <= 1'b0;
      word_enable <= 1'b0;
    end else begin
      push        <= pushing;
      word_enable <= (finish & sum_taken) | (state == PUSH_FIRST);
    end
  end

  // The shift is taken once, at the finish. A close that finishes in t1
  // pushes v after the end of t2, where soft_shift takes a new SHIFT, and u
  // and v must still share one scale.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_shift <= '0;
    end else if (finish & sum_taken) begin
      close_shift <= soft_shift;
    end
  end

  rake_clock_gate u_word_gate (
    .clk         (unit_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_word <= '0;
    end else begin
      push_word <= {soft_symbol(push_im, close_shift), soft_symbol(push_re, close_shift)};
    end
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  // Drops and the clearing write are applied a cycle late, behind their own
  // gate. The write wins over a drop in the same cycle.
  logic        status_hit;
  logic        drop_seen;
  logic        status_clear;
  logic        status_read;
  logic        drop_enable;
  logic        drop_clk;
  logic [15:0] pair_drops;

  assign status_hit = rb_addr == STATUS;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen    <= 1'b0;
      status_clear <= 1'b0;
      drop_enable  <= 1'b0;
      status_read  <= 1'b0;
    end else begin
      drop_seen    <= drop;
      status_clear <= rb_write & status_hit;
      drop_enable  <= drop | (rb_write & status_hit);
      status_read  <= rb_read & status_hit;
    end
  end

  rake_clock_gate u_drop_gate (
    .clk         (unit_clk),
    .enable      (drop_enable),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_drops <= '0;
    end else if (status_clear) begin
      pair_drops <= '0;
    end else if (drop_seen & ~&pair_drops) begin
      pair_drops <= pair_drops + 16'd1;
    end
  end

  assign rb_rdata = {16'd0, pair_drops & {16{status_read}}};

  // ==========================================================================
  // Unit gate enable
  // ==========================================================================

  logic busy;

  assign busy = (state != SUMMING)
              | (|scan_left)
              | (|to_read)
              | arrive
              | flag_set
              | command_valid
              | read_stage
              | read_valid
              | push
              | word_enable
              | restart_waiting
              | flushing
              | replace_waiting
              | clear_all
              | (|bank_enable)
              | pointer_clear
              | drop_enable
              | status_read
              | ~fresh;

  // A strobe changes nothing in a unit that is closed and quiet in t1, with
  // no finger that can start and no restart, length, shift or idle limit
  // to take, so the unit sleeps through it. A register access in that
  // strobe still opens the gate for its own cycles.
  logic config_moves;
  logic strobe_quiet;

  assign config_moves = config_load
                      & ((((ch_cfg_next[3:1] > 3'd5) ? 3'd5 : ch_cfg_next[3:1]) != length_log)
                         | (ch_cfg_next[14:12] != soft_shift));

  assign strobe_quiet = ~unit_enable
                      & ~busy
                      & ~close_wanted
                      & ~close_allowed
                      & ~limit_stale
                      & (strobe_count == 2'd0)
                      & ~limit_valid
                      & ~limit_blocked
                      & ~limit_found
                      & ~limit_enable
                      & ~sum_enable
                      & ~inflight_seen
                      & ~inflight
                      & ~(|run)
                      & ~(|pending)
                      & ~assigned
                      & ~rb_write
                      & ~ch_restart_next
                      & ~config_moves
                      & ~step_next;

  // Otherwise opened from t2 to t4 of each strobe for a restart and the
  // new positions, and kept open while a pair is on its way or a close can
  // finish. A unit that takes t2 also takes t3 and t4.
  assign unit_wake = (chip_strobe_early & ~strobe_quiet)
                   | (chip_strobe & unit_enable)
                   | (strobe_count == 2'd2)
                   | (scan_start & (|run))
                   | inflight
                   | inflight_seen
                   | busy
                   | (summing & (close_wanted | close_allowed) & room)
                   | ((rb_write_pre | rb_write | rb_read_pre | rb_read) & status_hit);

endmodule
