.. ============================================================================
.. 48_release.rst  Release run of release 2.1
.. ============================================================================

###############################
Run 48: release run of 2.1
###############################

Run 48 is the release run of release 2.1: ``make signoff`` with SIGNOFF_CORES=5 on a
clean checkout of commit c7f3ff7 with an empty build folder, in 69 min 5 s. CI ran beside
it on the same commit, and the runs of the DRC deck's extra rules (run 49) on the
layouts of run 45. For each grade side by side, the run synthesized the RTL at the
grade's clock, built the layout, wrote the hand-off views, ran the whole sign-off at the
release bars and then the project's own checks on the routed netlist.

Both routed DEFs are those of run 45 byte for byte, so the figures, classes and
comparisons of run 45 hold for the release.

::

   f8087fca13afb8b88ced7b5f817251078f665b1020a36684f01204927accd6b8  build/td_rake/final.def
   aa89eb5984517ff25c5633130d8a33fe961b1d02b2ccd9ec6151ca5038687ea5  build/td_rake_160/final.def

td_rake passed with 30 checks, record among them against the figures of run 45:

::

   PASS  coverage     3 of 3 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 3476 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are setup +0.905 ns func and +4.053 ns shift at the slow corner, hold +0.089
ns at the fast corner in both modes, IR drop 0.39%, 0 DRC markers and LVS passed, mutants
90.0% and 85% at the release bars with survivors 9, 17, 30, 92, 97 and 98, and line and
branch coverage 99.7% and 98.9%. The twelve bench runs took 31.9 s one after another
when run again from the release build, beside the two DRC runs.

td_rake_160 failed on the items that signoff/pending lists, and passed the 26 other
checks, record among them:

::

   FAIL  bench        15 of 16 items passed, 848 s
           fail run/test=resets: BENCH FAIL bench held core_rst_n low for 50.000 ns only at 502740.626 ns
   FAIL  gatesim      22 of 24 items passed, 3065 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL td_rake_160 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim

The coverage and mutation checks stopped on the same resets run. At the release bars an
open item fails, so the grade reads SIGNOFF FAIL, and it is not signed off. Its figures
are setup +0.292 ns func and +4.222 ns shift, hold +0.096 ns, IR drop 0.49%, 0 DRC
markers and LVS passed. Its twelve bench runs took 31.7 s.

The own checks passed on both routed netlists, with one miss at 160 MHz: scan shift
through all eight chains, the four-state idle run, gating 99.59% (18 ungated axi_clk
flops, budget 18), check-views (4.5 ps and 3.2 ps), the LEF's 192 pins equal to release
1.1 by name, shape, layer, direction, use and order (antenna areas differ on 172 and 178
pins), the reset sweep and the power-on bench on the routed netlist, the symbol port's
clear (+3.416 ns and +2.096 ns at the second edge), the path classes, the clock trace,
and the grade bench on the RTL and the routed netlist. Power passed at 140 MHz (idle
14.61%, partial 34.50% of 4.561 mW) and failed at 160 MHz on idle, 15.73% of 4.658 mW
(partial 34.96%), as run 45 measured. make exited with status 2, from the sign-off of
td_rake_160 and its power check.

CI (.ci/run on a fresh clone with an empty HOME, three sign-off threads) passed at the
same commit in 2,329 s beside the release run, with the load of the machine at about 15
on 15 cores.
