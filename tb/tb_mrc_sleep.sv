// ============================================================================
// tb_mrc_sleep.sv  MRC wake and sleep at each strobe
// ============================================================================
`timescale 1ns/1ps

// Two rules of the MRC's unit gate at a strobe, from the register values alone:
// an MRC whose channel is written as enabled while some finger has F_ENABLE set
// in t1 takes t2 of that strobe, and in the idle run an MRC takes at most one
// strobe in four. The counts are printed at the end for the make target.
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
