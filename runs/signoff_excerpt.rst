.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 40, the release run of release 2.0
(``make signoff`` on a clean checkout of commit e99c56d, with the sign-off of
``signoff/td_rake.toml`` at its release bars), as the sign-off command printed them.
Notes are left out except those on what a check did not cover and the mutation
survivors, and long notes are cut at 150 characters.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  placement    3 of 3 items passed, 144 s
   PASS  antenna      1 of 1 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 197 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        16 of 16 items passed, 213 s
   PASS  macros       7 of 7 items passed, 215 s
   PASS  parasitics   3 of 3 items passed, 380 s
   PASS  electrical   19 of 19 items passed, 381 s
   PASS  corners      12 of 12 items passed, 386 s
   PASS  slack        39 of 39 items passed, 389 s
   PASS  exceptions   3 of 3 items passed, 615 s
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  constrained  19 of 19 items passed, 615 s
   PASS  sdc          21 of 21 items passed, 615 s
   PASS  coverage     3 of 3 items passed, 616 s
   PASS  crossings    7 of 7 items passed, 671 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
   PASS  lvs          10 of 10 items passed, 1065 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  routing      6 of 6 items passed, 1206 s
   PASS  power        4 of 4 items passed, 1354 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  drc          3 of 3 items passed, 1447 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 1589 s
   PASS  rtl          7 of 7 items passed, 1659 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 175 of 34170 compare points rest on 20000 random cycles (u_code.g_code[0].value[0], u_code.g_code[0].value[1], u_code.
   PASS  ir           2 of 2 items passed, 1700 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 340 points of power.sources
   PASS  mutants      2 of 2 items passed, 1839 s
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_en
           note: survivor 17 (all): rtl/rake_finger.sv:152: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.read_hit_pre
           note: survivor 30 (all): rtl/rake_mrc.sv:440: the value after 'limit_blocked <= 1'b1;' stuck at 1 in 'end else if (|scan_left) begin', in the
           note: survivor 92 (control): rtl/rake_mrc.sv:271: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 97 (control): rtl/rake_mrc.sv:102: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 98 (control): rtl/rake_mrc.sv:815: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mrc.busy
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
