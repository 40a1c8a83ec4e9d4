.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 59, the release run of release 2.3
(``make signoff`` on a clean checkout of commit 675780f, with the sign-off of
``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at their release bars), as the
sign-off command printed them. Notes other than those of the failed check are left out,
and lines are cut at 150 characters.

td_rake, 140 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  macros       7 of 7 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  corners      12 of 12 items passed, 245 s
   PASS  slack        39 of 39 items passed, 253 s
   PASS  crossings    7 of 7 items passed, 297 s
   PASS  bench        16 of 16 items passed, 345 s
   PASS  routing      6 of 6 items passed, 433 s
   PASS  power        4 of 4 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  exceptions   3 of 3 items passed, 605 s
   PASS  constrained  19 of 19 items passed, 605 s
   PASS  sdc          21 of 21 items passed, 605 s
   PASS  lvs          10 of 10 items passed, 610 s
   PASS  coverage     3 of 3 items passed, 615 s
   PASS  ir           2 of 2 items passed, 817 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  rtl          7 of 7 items passed, 936 s
   PASS  gatesim      24 of 24 items passed, 1284 s
   FAIL  mutants      1 of 2 items passed, 1800 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/rel23b/signoff/td_rake/mutants/mutants.csv
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_en
           note: survivor 10 (all): rtl/td_rake.sv:376: '|finger_enabled' stuck at 0 in 'ch_cfg_next[15*c] & (|finger_enabled)', in the logic of u_mrc[3]
           note: survivor 18 (all): rtl/rake_finger.sv:153: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.read_hit_pre
           note: survivor 25 (all): rtl/rake_mrc.sv:319: u_mrc[2].u_mrc.flag_finger is never reset
           note: survivor 27 (all): rtl/rake_mrc.sv:886: '~limit_stale' inverted, in the logic of u_mrc[1].u_mrc.strobe_quiet
           note: survivor 92 (control): rtl/rake_mrc.sv:295: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 96 (control): rtl/rake_mrc.sv:106: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 97 (control): rtl/rake_mrc.sv:851: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mrc.busy
           note: survivor 112 (control): rtl/rake_mrc.sv:812: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=4 bench_latency_cycles=26 synth_cells=43321 die_area_um2=2.1457e+06 core_area_um2=2.0783e+06 cell_area_um2=1.1389e+06 wire_
   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

td_rake_160, 160 MHz:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  macros       7 of 7 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  crossings    7 of 7 items passed, 293 s
   PASS  parasitics   3 of 3 items passed, 374 s
   PASS  electrical   19 of 19 items passed, 374 s
   PASS  corners      12 of 12 items passed, 374 s
   PASS  slack        39 of 39 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  lvs          10 of 10 items passed, 510 s
   PASS  power        4 of 4 items passed, 701 s
   PASS  exceptions   3 of 3 items passed, 796 s
   PASS  clocks       16 of 16 items passed, 796 s
   PASS  constrained  19 of 19 items passed, 796 s
   PASS  sdc          21 of 21 items passed, 796 s
   PASS  drc          3 of 3 items passed, 798 s
   PASS  routing      6 of 6 items passed, 935 s
   PASS  bench        16 of 16 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  rtl          7 of 7 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1315 s
   FAIL  mutants      1 of 2 items passed, 1856 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/rel23b/signoff/td_rake_160/mutants/mutants.csv
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_en
           note: survivor 10 (all): rtl/td_rake.sv:376: '|finger_enabled' stuck at 0 in 'ch_cfg_next[15*c] & (|finger_enabled)', in the logic of u_mrc[3]
           note: survivor 18 (all): rtl/rake_finger.sv:153: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.read_hit_pre
           note: survivor 25 (all): rtl/rake_mrc.sv:319: u_mrc[2].u_mrc.flag_finger is never reset
           note: survivor 27 (all): rtl/rake_mrc.sv:886: '~limit_stale' inverted, in the logic of u_mrc[1].u_mrc.strobe_quiet
           note: survivor 92 (control): rtl/rake_mrc.sv:295: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 96 (control): rtl/rake_mrc.sv:106: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 97 (control): rtl/rake_mrc.sv:851: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mrc.busy
           note: survivor 112 (control): rtl/rake_mrc.sv:812: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=4 bench_latency_cycles=26 synth_cells=43396 die_area_um2=2.1457e+06 core_area_um2=2.0783e+06 cell_area_um2=1.1428e+06 wire_
   SIGNOFF FAIL td_rake_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
