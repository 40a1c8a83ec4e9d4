.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 20, the release run (``make signoff`` on a
clean checkout of commit 7fdf4a3), as the sign-off command printed them. Notes are left
out except those on what a check did not cover, and long notes are cut at 150
characters.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  antenna      1 of 1 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 305 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        16 of 16 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   19 of 19 items passed, 383 s
   PASS  corners      12 of 12 items passed, 397 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 404 s
   PASS  grid         7 of 7 items passed, 438 s
   PASS  crossings    6 of 6 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 461 s
           note: lines: 99.7% by the design's own bench alone, which is what binds at a release
           note: branches: 98.2% by the design's own bench alone, which is what binds at a release
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  constrained  19 of 19 items passed, 697 s
   PASS  clocks       16 of 16 items passed, 697 s
   PASS  sdc          21 of 21 items passed, 701 s
   PASS  macros       7 of 7 items passed, 721 s
   PASS  power        4 of 4 items passed, 1182 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          10 of 10 items passed, 1273 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  gatesim      24 of 24 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 1525 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 1530 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1560 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 340 points of power.sources
   PASS  rtl          7 of 7 items passed, 1703 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 173 of 34170 compare points rest on 20000 random cycles (u_code.g_code[0].value[0], u_code.g_code[0].value[1], u_code.g_code[0
   PASS  mutants      2 of 2 items passed, 2032 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 9 (all): rtl/rake_clock_gate.sv:12: u_outq.g_queue[0].g_entry[0].u_entry_gate.clk inverted at pin CLK of u_outq.g_queue[2].g_entry[1].u
           note: survivor 13 (all): rtl/rake_mrc.sv:538: u_mrc[3].u_mrc.arrive_finger[2] stuck at 0 in 'arrive_finger == FW'(f)', in the logic of u_mrc[3].u_mrc.
           note: control: 75.0% by the design's own bench alone, which is what binds at a release
           note: survivor 92 (control): rtl/rake_mrc.sv:271: 'pointer_row[arrive_finger]' stuck at 1, in the logic of u_mrc[0].u_mrc.replace
           note: survivor 100 (control): rtl/rake_mrc.sv:440: the value after 'end else if (|scan_left) begin' inverted, in the logic of u_mrc[1].u_mrc.limit_val
           note: survivor 112 (control): rtl/rake_mrc.sv:776: u_mrc[3].u_mrc.drop_enable is never reset
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults
