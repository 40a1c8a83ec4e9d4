.. ============================================================================
.. 11_function_checks.rst  Function checks on the final testbench
.. ============================================================================

###########################################
Run 11: function checks on the final bench
###########################################

Commit c297b08 added two bench segments after run 10 (saturation and collide, for
review findings V7 and V6) and changed no RTL, constraint or flow file, so the layout
of run 09 and the layout checks of run 10 stand. The checks that run the testbench
were run again at that commit with --record, at ten threads: lock, design, bench,
coverage, mutants and gatesim. All six passed, and the recorded bench figures did not
change.

==================================  =======================================
Figure                              Value
==================================  =======================================
Bench runs                          11, all BENCH PASS
pair_cycles / latency_cycles        4 / 26
Bench simulation time               19.9 s (rtl_simulation_s)
Line / branch coverage              99.6% / 98.1%
Mutants, all / control              27 of 30 (90%) / 14 of 20 (70%)
Gate simulation                     22 of 22 runs, synthesized and final netlists
==================================  =======================================

The survivors are the same as in run 10: an output-queue entry gate with its clock
inverted, the MRC's stored-pair collision path and a finger wake term in the drawn set,
and a restart applied with reads in flight, two lost resets, two wake terms and a
limit-valid flag in the control set.

The CI run at this commit (.ci/run with an empty HOME, four sign-off threads) passed in
1,159 s.

The simulation time depends on the machine's load: the same bench gave 21.2 s in run 10
at twelve threads, alongside the layout checks.
