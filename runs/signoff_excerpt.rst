.. ============================================================================
.. signoff_excerpt.rst  Excerpt of the latest whole sign-off run
.. ============================================================================

###########################
Latest sign-off run excerpt
###########################

The lines below are the check verdicts of run 48, the release run of release 2.1
(``make signoff`` on a clean checkout of commit c7f3ff7, with the sign-off of
``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at their release bars), as the
sign-off command printed them. Notes are left out, and failure lines are cut at 150
characters.

td_rake, 140 MHz:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  placement    3 of 3 items passed, 175 s
   PASS  grid         7 of 7 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  macros       7 of 7 items passed, 827 s
   PASS  crossings    7 of 7 items passed, 902 s
   PASS  electrical   19 of 19 items passed, 1073 s
   PASS  parasitics   3 of 3 items passed, 1078 s
   PASS  corners      12 of 12 items passed, 1082 s
   PASS  slack        39 of 39 items passed, 1083 s
   PASS  exceptions   3 of 3 items passed, 1575 s
   PASS  clocks       16 of 16 items passed, 1578 s
   PASS  constrained  19 of 19 items passed, 1578 s
   PASS  sdc          21 of 21 items passed, 1578 s
   PASS  lvs          10 of 10 items passed, 1902 s
   PASS  bench        16 of 16 items passed, 2095 s
   PASS  routing      6 of 6 items passed, 2239 s
   PASS  coverage     3 of 3 items passed, 2345 s
   PASS  power        4 of 4 items passed, 2403 s
   PASS  drc          3 of 3 items passed, 2654 s
   PASS  rtl          7 of 7 items passed, 2734 s
   PASS  gatesim      24 of 24 items passed, 2965 s
   PASS  ir           2 of 2 items passed, 3050 s
   PASS  mutants      2 of 2 items passed, 3476 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

td_rake_160, 160 MHz, whose failures are the items of signoff/pending:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  placement    3 of 3 items passed, 365 s
   PASS  grid         7 of 7 items passed, 396 s
   FAIL  bench        15 of 16 items passed, 848 s
           fail run/test=resets: BENCH FAIL bench held core_rst_n low for 50.000 ns only at 502740.626 ns, after: partial: 513 commands, 500 chips, 122 e
   PASS  macros       7 of 7 items passed, 963 s
   PASS  crossings    7 of 7 items passed, 984 s
   PASS  electrical   19 of 19 items passed, 1472 s
   PASS  parasitics   3 of 3 items passed, 1474 s
   PASS  corners      12 of 12 items passed, 1476 s
   PASS  slack        39 of 39 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 2062 s
           error run: run test=resets of tb_td_rake does not pass: BENCH FAIL bench held core_rst_n low for 50.000 ns only at 502740.626 ns, after: parti
   PASS  power        4 of 4 items passed, 2325 s
   PASS  exceptions   3 of 3 items passed, 2472 s
   PASS  clocks       16 of 16 items passed, 2473 s
   PASS  constrained  19 of 19 items passed, 2473 s
   PASS  sdc          21 of 21 items passed, 2474 s
   PASS  routing      6 of 6 items passed, 2482 s
           error run: with no mutant on, run test=resets of tb_td_rake does not pass on the RTL as Yosys reads it: BENCH FAIL bench held core_rst_n low f
   PASS  lvs          10 of 10 items passed, 2778 s
   PASS  rtl          7 of 7 items passed, 2906 s
   PASS  ir           2 of 2 items passed, 2941 s
   FAIL  gatesim      22 of 24 items passed, 3065 s
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL bench held core_rst_n low for 50.000 ns only at 502740.626 ns, after:
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL bench held core_rst_n low for 50.000 ns only at 502740.626 ns, after:
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL td_rake_160 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   FAIL: idle power is 15.7% of full load, target 15%
   FAIL
