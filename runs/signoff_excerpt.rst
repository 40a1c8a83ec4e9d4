.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 10, the whole sign-off run on the layout
of run 09 (commit 369470a) at commit 9cae226, with --record, as the sign-off command
printed them. Notes are left out except those on what a check did not cover.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  bench        15 of 15 items passed, 121 s
   PASS  macros       7 of 7 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  crossings    6 of 6 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 211 s
           note: 5 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 212 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  electrical   19 of 19 items passed, 253 s
   PASS  corners      12 of 12 items passed, 294 s
   PASS  slack        39 of 39 items passed, 306 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  clocks       16 of 16 items passed, 518 s
   PASS  sdc          21 of 21 items passed, 519 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  gatesim      22 of 22 items passed, 937 s
   PASS  ir           2 of 2 items passed, 1103 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 340 points of power.sources
   PASS  rtl          7 of 7 items passed, 1135 s
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
           note: not a full proof: 180 of 34095 compare points rest on 20000 random cycles (u_code.g_code[0].value[0], u_code.g_code[0].value[1], u_code.g_code[0].value[2] and 177 more)
   PASS  lvs          10 of 10 items passed, 1212 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
   PASS  routing      6 of 6 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1408 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1436 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS td_rake: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
