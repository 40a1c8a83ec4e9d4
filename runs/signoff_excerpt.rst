.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 08, the whole sign-off run on the layout
of run 06 (commit 73fa6c8, with the scan-output buffer, the frozen outline and the deck
settings of the later commits), as the sign-off command printed them. mutants failed
in that run because its copy of the tree had no pending list yet; with the list it is
open, as the CI run of the same RTL shows.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  placement    3 of 3 items passed, 46 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  bench        15 of 15 items passed, 74 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  macros       7 of 7 items passed, 140 s
   PASS  crossings    6 of 6 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 267 s
   PASS  corners      12 of 12 items passed, 300 s
   PASS  slack        39 of 39 items passed, 305 s
   PASS  exceptions   3 of 3 items passed, 515 s
   PASS  clocks       16 of 16 items passed, 517 s
   PASS  constrained  19 of 19 items passed, 518 s
   PASS  sdc          21 of 21 items passed, 518 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  gatesim      22 of 22 items passed, 996 s
   PASS  rtl          7 of 7 items passed, 1067 s
   PASS  ir           2 of 2 items passed, 1180 s
           note: static, with ideal supplies: VDD at the 340 points of power.sources; VSS at the 340 points of power.sources
   PASS  lvs          10 of 10 items passed, 1187 s
   PASS  routing      6 of 6 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 1358 s
   FAIL  mutants      1 of 2 items passed, 1382 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL td_rake (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record
