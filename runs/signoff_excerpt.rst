.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 32, the release run of release 1.3
(``make signoff`` on a clean checkout of commit 76b3c3e, with the sign-off of the ECO 2
configuration at its release bars), as the sign-off command printed them. Notes are
left out except those on what a check did not cover, the rerouted nets and the mutation
survivors, and long notes are cut at 150 characters.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    3 of 3 items passed, 93 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 137 s
   PASS  macros       7 of 7 items passed, 248 s
   PASS  bench        16 of 16 items passed, 265 s
   PASS  electrical   19 of 19 items passed, 302 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  crossings    7 of 7 items passed, 313 s
              note: scan_en is taken as 0, so paths along the scan chains are not searched
              note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
              note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
              note: listed with a reason, and not verified: other/core_rst_n
   PASS  corners      12 of 12 items passed, 320 s
   PASS  slack        39 of 39 items passed, 332 s
   PASS  equiv        6 of 6 items passed, 338 s
              note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  coverage     3 of 3 items passed, 355 s
              note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  exceptions   3 of 3 items passed, 576 s
   PASS  clocks       16 of 16 items passed, 580 s
   PASS  constrained  19 of 19 items passed, 582 s
              note: timed by set_max_delay alone, with no port budget: axi_rst_n
   PASS  sdc          21 of 21 items passed, 626 s
   PASS  frozen       11 of 11 items passed, 753 s
   PASS  power        4 of 4 items passed, 1033 s
              note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  routing      6 of 6 items passed, 1303 s
              note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed, 1516 s
              note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
              note: not a full proof: 175 of 34170 compare points rest on 20000 random cycles (u_code.g_code[0].value[0], u_code.g_code[0].value[1], u_co
   PASS  ir           2 of 2 items passed, 1579 s
   PASS  lvs          10 of 10 items passed, 1606 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  mutants      2 of 2 items passed, 1747 s
              note: survivor 9 (all): build/td_rake_eco2/tree/rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CL
              note: survivor 13 (all): build/td_rake_eco2/tree/rtl/rake_mrc.sv:538: u_mrc[3].u_mrc.arrive_finger[2] stuck at 0 in 'arrive_finger == FW'(f
              note: survivor 17 (all): build/td_rake_eco2/tree/rtl/rake_finger.sv:152: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u
              note: survivor 30 (all): build/td_rake_eco2/tree/rtl/rake_mrc.sv:440: the value after 'limit_blocked <= 1'b1;' stuck at 1 in 'end else if (
              note: survivor 92 (control): build/td_rake_eco2/tree/rtl/rake_mrc.sv:271: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0]
              note: survivor 97 (control): build/td_rake_eco2/tree/rtl/rake_mrc.sv:102: u_mrc[0].u_mrc.unit_enable is never reset
              note: survivor 98 (control): build/td_rake_eco2/tree/rtl/rake_mrc.sv:815: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_
              note: survivor 100 (control): build/td_rake_eco2/tree/rtl/rake_mrc.sv:440: the value after 'end else if (|scan_left) begin' inverted, in th
   PASS  drc          3 of 3 items passed, 1883 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
              note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
              note: nets_rerouted = 13, with no bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake-eco2: 31 passed; not applicable: rebuilt, levels, faults
