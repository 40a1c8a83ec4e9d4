.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 29, the release run of release 1.2
(``make signoff`` on a clean checkout of commit 4ffc997, with the sign-off of the ECO
configuration at its release bars), as the sign-off command printed them. Notes are
left out except those on what a check did not cover, the rerouted nets and the mutation
survivors, and long notes are cut at 150 characters.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  grid         7 of 7 items passed, 184 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  antenna      1 of 1 items passed, 215 s
   PASS  macros       7 of 7 items passed, 258 s
   PASS  crossings    6 of 6 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 319 s
   PASS  corners      12 of 12 items passed, 327 s
   PASS  slack        39 of 39 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 343 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 545 s
   PASS  exceptions   3 of 3 items passed, 653 s
   PASS  clocks       16 of 16 items passed, 655 s
   PASS  constrained  19 of 19 items passed, 656 s
   PASS  sdc          21 of 21 items passed, 658 s
   PASS  frozen       11 of 11 items passed, 747 s
   PASS  power        4 of 4 items passed, 1065 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 1418 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  routing      6 of 6 items passed, 1523 s
   PASS  gatesim      24 of 24 items passed, 1595 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 1782 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1878 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 2121 s
           note: survivor 9 (all): build/td_rake_eco1/tree/rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq
           note: survivor 13 (all): build/td_rake_eco1/tree/rtl/rake_mrc.sv:538: u_mrc[3].u_mrc.arrive_finger[2] stuck at 0 in 'arrive_finger == FW'(f)', in the 
           note: survivor 17 (all): build/td_rake_eco1/tree/rtl/rake_finger.sv:152: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.rea
           note: survivor 92 (control): build/td_rake_eco1/tree/rtl/rake_mrc.sv:271: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.repl
           note: survivor 97 (control): build/td_rake_eco1/tree/rtl/rake_mrc.sv:102: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 98 (control): build/td_rake_eco1/tree/rtl/rake_mrc.sv:815: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mr
           note: survivor 100 (control): build/td_rake_eco1/tree/rtl/rake_mrc.sv:440: the value after 'end else if (|scan_left) begin' inverted, in the logic of 
           note: survivor 112 (control): build/td_rake_eco1/tree/rtl/rake_mrc.sv:776: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 77, with no bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake-eco1: 31 passed; not applicable: rebuilt, levels, faults
