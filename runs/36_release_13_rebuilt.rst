.. ============================================================================
.. 36_release_13_rebuilt.rst  Release 1.3 rebuilt from its commit
.. ============================================================================

##############################################
Run 36: release 1.3 rebuilt from its commit
##############################################

Once revision 3 is folded into the sources, the locked testbench is that of revision 3,
and the tree of release 1.3 (commit 76b3c3e) keeps the revision 1 testbench with the
revision 3 one only in its patches. Run 36 checked that release 1.3 is still built from
its commit as released. It ran ``make signoff`` with SIGNOFF_CORES=4 on a clean checkout
of 76b3c3e with an empty build folder, beside the release 2.0 runs, in 1 h 11 min 44 s
with exit 2.

The three routed DEFs are those of the release run 32 byte for byte.

::

   9bb7e036b50b7771ca9736374c2ab5971bfa11eb48ad4114c069a99414c5e7ed  td_rake/final.def       (release 1.1)
   5fd73ab4ebc7ef1bedbd3fd86fe6074545394d98358523348dd2f507f57fee20  td_rake_eco1/final.def  (release 1.2)
   5656491c63723e38aca0fd34c0278d578ad41c3db617e05673092d69a2698760  td_rake_eco2/final.def  (release 1.3)

The sign-off of the ECO 2 configuration failed on the lock check alone.

::

   FAIL  lock         1 of 2 items passed, 1 s
           fail files: 7 of 31 locked files are missing or changed: tb/tb_gate_checks.sv,
           tb/tb_port_checks.sv, tb/tb_reset_sweep.sv, tb/tb_td_rake.sv, tb/tb_td_rake_pkg.sv and 2 more
   SIGNOFF FAIL td_rake-eco2 (not signed off): 30 passed; failed: lock; not applicable: rebuilt, levels, faults

The seven files are the five testbench files and two test inputs that the patches of
ECO 1 and ECO 2 change, which the lock now holds in their revision 3 form. Every other
check passed, the frozen check against release 1.2 among them, and so did every own
check on the ECO 2 layout: scan shift through all eight chains, the four-state run,
gating 99.64%, power (idle 14.64%, partial 34.36% of 4.575 mW), the views read back, the
LEF's pins against release 1.1 and the reset sweep on the routed netlist. These are the
figures of run 32. This run rebuilt the layouts of releases 1.2 and 1.1 byte for byte on
the way. Their own commits (4ffc997 and 691a0fa) were not signed off again here; their
lock check compares the same revision 3 testbench with their revision 1 tree, as that of
release 1.0 does (run 27).
