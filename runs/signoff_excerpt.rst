.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 64, the release run of release 2.4
(``make signoff`` on a clean checkout of commit 6d34c23, with the sign-off of
``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at their release bars), as the
sign-off command printed them. Notes other than those of the failed check are left out,
as is the reason of the pending row that a failed line repeats, and lines are cut at 150
characters. ``scripts/signoff_excerpt.py`` wrote this file from the run's logs.

td_rake, 140 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  crossings    7 of 7 items passed, 347 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  corners      12 of 12 items passed, 387 s
   PASS  slack        39 of 39 items passed, 388 s
   PASS  bench        16 of 16 items passed, 443 s
   PASS  macros       7 of 7 items passed, 464 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  lvs          10 of 10 items passed, 633 s
   PASS  exceptions   3 of 3 items passed, 648 s
   PASS  clocks       16 of 16 items passed, 648 s
   PASS  constrained  19 of 19 items passed, 648 s
   PASS  sdc          21 of 21 items passed, 648 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  power        4 of 4 items passed, 797 s
   PASS  ir           2 of 2 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1110 s
   PASS  gatesim      24 of 24 items passed, 1447 s
   PASS  rtl          7 of 7 items passed, 1688 s
   FAIL  mutants      1 of 2 items passed, 1982 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/rel64/signoff/td_rake/mutants/mutants.csv
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_en
           note: survivor 10 (all): rtl/td_rake.sv:376: '|finger_enabled' stuck at 0 in 'ch_cfg_next[15*c] & (|finger_enabled)', in the logic of u_mrc[3]
           note: survivor 12 (all): rtl/rake_delay.sv:20: u_axi.u_ready_cut.chain[1] stuck at 1 at pin A of u_axi.u_ready_cut.g_stage[1].u_cell
           note: survivor 19 (all): rtl/rake_finger.sv:153: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.read_hit_pre
           note: survivor 26 (all): rtl/rake_mrc.sv:319: u_mrc[2].u_mrc.flag_finger is never reset
           note: survivor 28 (all): rtl/rake_mrc.sv:886: '~limit_stale' inverted, in the logic of u_mrc[1].u_mrc.strobe_quiet
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or sca
           note: survivor 92 (control): rtl/rake_mrc.sv:295: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 96 (control): rtl/rake_mrc.sv:106: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 97 (control): rtl/rake_mrc.sv:851: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mrc.busy
           note: survivor 112 (control): rtl/rake_mrc.sv:812: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=4 bench_latency_cycles=26 synth_cells=43319 die_area_um2=2.1457e+06 core_area_um2=2.0783e+06 cell_area_um2=1.138e+06 wire_l
   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

td_rake_160, 160 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  grid         7 of 7 items passed, 260 s
   PASS  crossings    7 of 7 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  macros       7 of 7 items passed, 371 s
   PASS  lvs          10 of 10 items passed, 608 s
   PASS  coverage     3 of 3 items passed, 609 s
   PASS  bench        16 of 16 items passed, 626 s
   PASS  electrical   19 of 19 items passed, 700 s
   PASS  parasitics   3 of 3 items passed, 702 s
   PASS  corners      12 of 12 items passed, 702 s
   PASS  slack        39 of 39 items passed, 702 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  exceptions   3 of 3 items passed, 951 s
   PASS  clocks       16 of 16 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 953 s
   PASS  sdc          21 of 21 items passed, 953 s
   PASS  power        4 of 4 items passed, 960 s
   PASS  routing      6 of 6 items passed, 1139 s
   PASS  rtl          7 of 7 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  gatesim      24 of 24 items passed, 1428 s
   FAIL  mutants      1 of 2 items passed, 1948 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/rel64/signoff/td_rake_160/mutants/mutants.csv
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_en
           note: survivor 10 (all): rtl/td_rake.sv:376: '|finger_enabled' stuck at 0 in 'ch_cfg_next[15*c] & (|finger_enabled)', in the logic of u_mrc[3]
           note: survivor 12 (all): rtl/rake_delay.sv:20: u_axi.u_ready_cut.chain[1] stuck at 1 at pin A of u_axi.u_ready_cut.g_stage[1].u_cell
           note: survivor 19 (all): rtl/rake_finger.sv:153: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.read_hit_pre
           note: survivor 26 (all): rtl/rake_mrc.sv:319: u_mrc[2].u_mrc.flag_finger is never reset
           note: survivor 28 (all): rtl/rake_mrc.sv:886: '~limit_stale' inverted, in the logic of u_mrc[1].u_mrc.strobe_quiet
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or sca
           note: survivor 92 (control): rtl/rake_mrc.sv:295: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 96 (control): rtl/rake_mrc.sv:106: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 97 (control): rtl/rake_mrc.sv:851: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mrc.busy
           note: survivor 112 (control): rtl/rake_mrc.sv:812: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=4 bench_latency_cycles=26 synth_cells=43493 die_area_um2=2.1457e+06 core_area_um2=2.0783e+06 cell_area_um2=1.1546e+06 wire_
   SIGNOFF FAIL td_rake_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
