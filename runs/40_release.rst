.. ============================================================================
.. 40_release.rst  Release run of release 2.0
.. ============================================================================

###############################
Run 40: release run of 2.0
###############################

Run 40 is the release run of release 2.0: ``make signoff`` with SIGNOFF_CORES=8 on a
clean checkout of commit e99c56d with an empty build folder, in 39 min 49 s with exit 0.
CI ran beside it on the same commit (1,031 s, passed). The run synthesized the folded
RTL, built the layout, wrote the hand-off views, ran the whole sign-off of
``signoff/td_rake.toml`` at the release bars and then the project's own checks on the
routed netlist.

The routed DEF is that of run 37 byte for byte
(f77fbff75c86b50eab477350333d2127fd04f630d47aa1be6fa0d0c16f56f922), and its GDS has the
same content as that of run 37 (KLayout's layout comparison; the files differ only in
their header), so the picture, the comparison with release 1.3 and the run of the DRC
deck's extra rules on the GDS of run 37 hold for the release. The
sign-off passed with 30 checks, record among them against the figures that run 37
recorded.

::

   PASS  mutants      2 of 2 items passed, 1839 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are setup +0.702 ns func and +2.947 ns shift at the slow corner, hold
+0.101 ns at the fast corner in both modes, IR drop 0.52%, 0 DRC markers and LVS passed,
mutants 90.0% and 85% at the release bars with survivors 9, 17, 30, 92, 97 and 98 (run
39), line and branch coverage 99.7% and 98.9%, and 27.9 s of bench simulation. The own
checks passed: scan shift through all eight chains, the four-state idle run, gating
99.59% (18 ungated axi_clk flops, budget 18), power (idle 14.46%, partial 34.30% of
4.721 mW), the views read back (worst difference 3.7 ps), the LEF's 192 pins equal to
release 1.1 by name, shape, layer, direction, use and order (antenna areas differ on 171
pins, listed by make check-lef), the reset sweep and the power-on bench on the routed
netlist. signoff/pending is empty. runs/signoff_excerpt.rst holds the check verdicts.
