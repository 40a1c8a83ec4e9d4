.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 26, the release run of release 1.1
(``make signoff`` on a clean checkout of commit 691a0fa, with the sign-off at its release
bars), as the sign-off command printed them. Notes are left out except those on what a
check did not cover and the mutation survivors, and long notes are cut at 150
characters.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 133 s
   PASS  grid         7 of 7 items passed, 134 s
   PASS  crossings    6 of 6 items passed, 185 s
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
   PASS  macros       7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 214 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 269 s
   PASS  electrical   19 of 19 items passed, 269 s
   PASS  corners      12 of 12 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 302 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  slack        39 of 39 items passed, 310 s
   PASS  exceptions   3 of 3 items passed, 569 s
   PASS  clocks       16 of 16 items passed, 574 s
   PASS  constrained  19 of 19 items passed, 574 s
   PASS  sdc          21 of 21 items passed, 577 s
   PASS  power        4 of 4 items passed, 899 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 1410 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1835 s
   PASS  drc          3 of 3 items passed, 1931 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1979 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 340 points of power.sources
   PASS  lvs          10 of 10 items passed, 2125 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  rtl          7 of 7 items passed, 2308 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 182 of 34173 compare points rest on 20000 random cycles (u_code.g_code[0].value[0], u_code.g_code[0].value[1], u_code.g_code[0
   PASS  mutants      2 of 2 items passed, 2551 s
           note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_entry[1].u
           note: survivor 13 (all): rtl/rake_mrc.sv:538: u_mrc[3].u_mrc.arrive_finger[2] stuck at 0 in 'arrive_finger == FW'(f)', in the logic of u_mrc[3].u_mrc.
           note: survivor 17 (all): rtl/rake_finger.sv:152: 'rb_read_pre & bank_hit' stuck at 1, in the logic of u_finger[2].u_finger.read_hit_pre
           note: control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 92 (control): rtl/rake_mrc.sv:271: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 97 (control): rtl/rake_mrc.sv:102: u_mrc[0].u_mrc.unit_enable is never reset
           note: survivor 98 (control): rtl/rake_mrc.sv:815: 'assign busy = (state != SUMMING)' stuck at 1, in the logic of u_mrc[0].u_mrc.busy
           note: survivor 100 (control): rtl/rake_mrc.sv:440: the value after 'end else if (|scan_left) begin' inverted, in the logic of u_mrc[1].u_mrc.limit_val
           note: survivor 112 (control): rtl/rake_mrc.sv:776: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
