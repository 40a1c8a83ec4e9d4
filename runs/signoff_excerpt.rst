.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 56, the release run of release 2.2
(``make signoff`` on a clean checkout of commit b420850, with the sign-off of
``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at their release bars), as the
sign-off command printed them. Notes are left out, and lines are cut at 150 characters.

td_rake, 140 MHz:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  antenna      1 of 1 items passed, 335 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  grid         7 of 7 items passed, 461 s
   PASS  electrical   19 of 19 items passed, 660 s
   PASS  parasitics   3 of 3 items passed, 660 s
   PASS  corners      12 of 12 items passed, 670 s
   PASS  slack        39 of 39 items passed, 677 s
   PASS  macros       7 of 7 items passed, 821 s
   PASS  bench        16 of 16 items passed, 957 s
   PASS  crossings    7 of 7 items passed, 1095 s
   PASS  lvs          10 of 10 items passed, 1680 s
   PASS  coverage     3 of 3 items passed, 2039 s
   PASS  power        4 of 4 items passed, 2076 s
   PASS  drc          3 of 3 items passed, 2199 s
   PASS  routing      6 of 6 items passed, 2213 s
   PASS  exceptions   3 of 3 items passed, 2498 s
   PASS  clocks       16 of 16 items passed, 2499 s
   PASS  constrained  19 of 19 items passed, 2499 s
   PASS  sdc          21 of 21 items passed, 2499 s
   PASS  ir           2 of 2 items passed, 2634 s
   PASS  rtl          7 of 7 items passed, 2667 s
   PASS  gatesim      24 of 24 items passed, 2803 s
   PASS  mutants      2 of 2 items passed, 3609 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=4 bench_latency_cycles=26 synth_cells=43385 die_area_um2=2.1457e+06 core_area_um2=2.0783e+06 cell_area_um2=1.1345e+06 wire_
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

td_rake_160, 160 MHz:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  placement    3 of 3 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  grid         7 of 7 items passed, 403 s
   PASS  macros       7 of 7 items passed, 868 s
   PASS  crossings    7 of 7 items passed, 933 s
   PASS  electrical   19 of 19 items passed, 1343 s
   PASS  parasitics   3 of 3 items passed, 1347 s
   PASS  corners      12 of 12 items passed, 1349 s
   PASS  slack        39 of 39 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  bench        16 of 16 items passed, 1726 s
   PASS  coverage     3 of 3 items passed, 1730 s
   PASS  lvs          10 of 10 items passed, 1919 s
   PASS  exceptions   3 of 3 items passed, 2068 s
   PASS  clocks       16 of 16 items passed, 2070 s
   PASS  constrained  19 of 19 items passed, 2070 s
   PASS  sdc          21 of 21 items passed, 2070 s
   PASS  power        4 of 4 items passed, 2130 s
   PASS  routing      6 of 6 items passed, 2442 s
   PASS  ir           2 of 2 items passed, 2647 s
   PASS  gatesim      24 of 24 items passed, 2897 s
   PASS  rtl          7 of 7 items passed, 3461 s
   PASS  mutants      2 of 2 items passed, 3719 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=4 bench_latency_cycles=26 synth_cells=43357 die_area_um2=2.1457e+06 core_area_um2=2.0783e+06 cell_area_um2=1.1433e+06 wire_
   SIGNOFF PASS td_rake_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules of the DRC deck, which the release run leaves out, passed on both GDS in
run 54 (make drc-full):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10846 s     (td_rake)
   PASS  drc          3 of 3 items passed, 11001 s     (td_rake_160)
