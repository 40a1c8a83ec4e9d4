// ============================================================================
// tb_mrc_sleep.sv  MRC wake and sleep at each strobe
// ============================================================================
`timescale 1ns/1ps

module tb_mrc_sleep (
  input logic        core_clk,
  input logic        rst_n,
  input logic        chip_strobe,
  input logic [59:0] ch_cfg_next,
  input logic [5:0]  finger_enabled,
  input logic [3:0]  unit_enable
);
  import tb_td_rake_pkg::*;

  // Strobes are counted once the registers are written, as for the power runs
  localparam real IDLE_FROM_NS = 60000.0;

  bit  [3:0] assigned;
  int        strobes;
  int        taken [4];
  int        missed [4];
  string     test;

  initial begin
    strobes = 0;
    for (int c = 0; c < 4; c++) begin
      taken[c]  = 0;
      missed[c] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "";
  end

  // t1 is the cycle before chip_strobe, so the values seen there are kept
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && chip_strobe === 1'b1) begin
      if ($realtime > IDLE_FROM_NS)
        strobes++;
      for (int c = 0; c < 4; c++) begin
        if (unit_enable[c] === 1'b1 && $realtime > IDLE_FROM_NS)
          taken[c]++;
        if (assigned[c] && unit_enable[c] !== 1'b1) begin
          missed[c]++;
          fail($sformatf("MRC %0d slept through the strobe at %0.3f ns with a finger that can start", c,
                         $realtime));
        end
      end
    end
    for (int c = 0; c < 4; c++)
      assigned[c] = ch_cfg_next[15 * c] === 1'b1 && (|finger_enabled) === 1'b1;
  end

  final begin
    for (int c = 0; c < 4; c++) begin
      $display("mrc sleep: MRC %0d took %0d of %0d strobes, %0d missed", c, taken[c], strobes, missed[c]);
      if (test == "idle" && 4 * taken[c] > strobes)
        $display("BENCH FAIL MRC %0d took %0d of %0d idle strobes, more than one in four", c, taken[c],
                 strobes);
    end
  end

endmodule

bind td_rake tb_mrc_sleep u_mrc_sleep (
  .core_clk       (core_clk),
  .rst_n          (core_rst_n),
  .chip_strobe    (chip_strobe),
  .ch_cfg_next    (ch_cfg_next),
  .finger_enabled (finger_enabled),
  .unit_enable    ({u_mrc[3].u_mrc.unit_enable, u_mrc[2].u_mrc.unit_enable,
                    u_mrc[1].u_mrc.unit_enable, u_mrc[0].u_mrc.unit_enable})
);

// Registers of each MRC at a slept strobe
module tb_mrc_sleep_state #(
  parameter int FINGERS = 8,
  parameter int CHANNEL = 0,
  parameter int BANKS   = 8
) (
  input logic               clk,
  input logic               rst_n,
  input logic               chip_strobe_early,
  input logic               chip_strobe,
  input logic [14:0]        chip_number,
  input logic [14:0]        config_active,
  input logic               ch_restart,
  input logic [FINGERS-1:0] run,
  input logic [FINGERS-1:0] pending,
  input logic               inflight,
  input logic               pair_valid,
  input logic [1:0]         pair_channel,
  input logic               unit_enable,

  input logic [2:0]         length_log,
  input logic [5:0]         length_code,
  input logic [4:0]         mask_code,
  input logic [2:0]         soft_shift,
  input logic [11:0]        idle_limit,
  input logic [11:0]        pointer,
  input logic [1:0]         state,

  input logic [FINGERS-1:0] scan_left,
  input logic               limit_enable,
  input logic               limit_valid,
  input logic [FINGERS-1:0] to_read,
  input logic               command_valid,
  input logic               read_stage,
  input logic               read_valid,
  input logic               sum_enable,
  input logic               close_allowed,
  input logic               push,
  input logic               word_enable,
  input logic               arrive,
  input logic               inflight_seen,
  input logic               flag_set,
  input logic [BANKS-1:0]   bank_enable,
  input logic               pointer_clear,
  input logic               drop_enable,
  input logic               status_read,
  input logic               flushing,
  input logic               restart_waiting,
  input logic               replace_waiting,
  input logic               clear_all,
  input logic               fresh
);
  import tb_td_rake_pkg::*;

  // Rest state of the summer
  localparam logic [1:0] SUMMING = 2'd1;

  logic [14:0] config_enabled;
  logic [14:0] config_taken;
  logic [2:0]  length_active;
  logic [4:0]  mask_active;
  logic [11:0] limit_taken;
  logic [11:0] close_distance;
  logic [7:0]  at_rest;
  bit          asleep;
  int          slept;
  int          faults;

  // What a taken strobe loads, from the register block's values in use. The
  // MRC takes length and shift only from a value with ENABLE set.
  assign config_taken   = (config_active[0] === 1'b1) ? config_active : config_enabled;
  assign length_active  = (config_taken[3:1] > 3'd5) ? 3'd5 : config_taken[3:1];
  assign mask_active    = 5'((6'd1 << length_active) - 6'd1);
  assign limit_taken    = 12'((chip_number - 15'd255) >> 3) & ~{7'd0, mask_active};
  assign close_distance = limit_taken - pointer;

  // Unit at rest, by group: summer, limit scan, reads, output, pair input,
  // written flags and drop count, restart
  assign at_rest = {state == SUMMING && fresh === 1'b1,
                    scan_left == '0 && !limit_enable && !limit_valid,
                    to_read == '0 && !command_valid && !read_stage && !read_valid && !sum_enable,
                    !close_allowed && !push && !word_enable,
                    !arrive && !inflight_seen && !inflight,
                    !flag_set && bank_enable == '0 && !pointer_clear,
                    !drop_enable && !status_read,
                    !flushing && !restart_waiting && !replace_waiting && !clear_all};

  initial begin
    asleep         = 1'b0;
    slept          = 0;
    faults         = 0;
    config_enabled = '0;
  end

  task automatic fault(input string what);
    faults++;
    if (faults <= 5)
      fail($sformatf("MRC %0d slept through the strobe of chip %0d at %0.3f ns: %s", CHANNEL, chip_number,
                     $realtime, what));
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      asleep         = 1'b0;
      config_enabled = '0;
    end else begin
      if (chip_strobe_early === 1'b1)
        asleep = 1'b0;

      // Slept t2
      if (chip_strobe === 1'b1 && unit_enable !== 1'b1) begin
        slept++;
        asleep = 1'b1;
        if (at_rest !== 8'hFF)
          fault($sformatf("unit not at rest, groups %b", at_rest));
        if (run !== '0 || pending !== '0)
          fault($sformatf("run %b pending %b", run, pending));
        if (ch_restart !== 1'b0)
          fault("restart due");
        if (length_log !== length_active || length_code !== 6'd1 << length_active || mask_code !== mask_active)
          fault($sformatf("length %0d held, %0d in use", length_log, length_active));
        if (soft_shift !== config_taken[14:12])
          fault($sformatf("shift %0d held, %0d in use", soft_shift, config_taken[14:12]));
        if (idle_limit !== limit_taken)
          fault($sformatf("idle limit %03h held, %03h due", idle_limit, limit_taken));
        if (close_distance < 12'd2048 && (close_distance >> length_active) != 12'd0)
          fault($sformatf("close due at P %03h under idle limit %03h", pointer, limit_taken));
      end

      if (chip_strobe === 1'b1)
        config_enabled = config_taken;

      // No finger may start the channel until the next strobe
      if (asleep && (run !== '0 || pending !== '0)) begin
        fault($sformatf("a finger started on the channel, run %b pending %b", run, pending));
        asleep = 1'b0;
      end

      // A pair presented to a closed unit is lost
      if (pair_valid === 1'b1 && pair_channel === 2'(CHANNEL) && unit_enable !== 1'b1)
        fail($sformatf("MRC %0d gate closed for a pair at %0.3f ns", CHANNEL, $realtime));
    end
  end

  final
    $display("mrc sleep: MRC %0d slept through %0d strobes, %0d faults", CHANNEL, slept, faults);

endmodule

bind rake_mrc tb_mrc_sleep_state #(
  .FINGERS (FINGERS),
  .CHANNEL (CHANNEL),
  .BANKS   (BANKS)
) u_mrc_sleep_state (
  .clk               (clk),
  .rst_n             (rst_n),
  .chip_strobe_early (chip_strobe_early),
  .chip_strobe       (chip_strobe),
  .chip_number       (chip_number),
  .config_active     (td_rake.ch_cfg[15*CHANNEL +: 15]),
  .ch_restart        (ch_restart),
  .run               (run),
  .pending           (pending),
  .inflight          (inflight),
  .pair_valid        (pair_valid),
  .pair_channel      (pair_channel),
  .unit_enable       (unit_enable),
  .length_log        (length_log),
  .length_code       (length_code),
  .mask_code         (mask_code),
  .soft_shift        (soft_shift),
  .idle_limit        (idle_limit),
  .pointer           (pointer),
  .state             (state),
  .scan_left         (scan_left),
  .limit_enable      (limit_enable),
  .limit_valid       (limit_valid),
  .to_read           (to_read),
  .command_valid     (command_valid),
  .read_stage        (read_stage),
  .read_valid        (read_valid),
  .sum_enable        (sum_enable),
  .close_allowed     (close_allowed),
  .push              (push),
  .word_enable       (word_enable),
  .arrive            (arrive),
  .inflight_seen     (inflight_seen),
  .flag_set          (flag_set),
  .bank_enable       (bank_enable),
  .pointer_clear     (pointer_clear),
  .drop_enable       (drop_enable),
  .status_read       (status_read),
  .flushing          (flushing),
  .restart_waiting   (restart_waiting),
  .replace_waiting   (replace_waiting),
  .clear_all         (clear_all),
  .fresh             (fresh)
);
