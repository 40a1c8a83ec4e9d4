.. ============================================================================
.. 30_release_11_at_12.rst  Release 1.1 signed off from the release 1.2 commit
.. ============================================================================

#####################################################
Run 30: release 1.1 signed off from the 1.2 commit
#####################################################

Release 1.2 keeps the frozen RTL and scripts of release 1.1 in the tree, so the same
commit builds and signs off both. Run 30 ran ``make signoff-base`` at commit 4ffc997, at
four sign-off threads beside runs 29 and the ECO's extra-rule DRC, on the build folder
of the first release attempt at fc613cf. The frozen files are the same at both
commits, so no stage of the layout was run again: the routed DEF is that of run 26,
byte for byte (SHA-256 9bb7e036...c5e7ed). The run wrote the release 1.1 views, ran
the sign-off of ``signoff/td_rake.toml`` at the release bars and the own checks on the
release 1.1 netlists, in 63 minutes 53 seconds, with exit 0.

::

   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of run 26: setup +1.199 ns func at the slow corner, hold
+0.077 ns at the fast one, IR drop 0.55%, 0 DRC markers, mutants 90% and 75% at the
release bars, and the record check passed against the td_rake rows of
runs/signoff.csv. The own checks passed: scan shift through all eight chains, the
four-state run, gating 99.64%, power (idle 14.63%, partial 34.35%), and the views read
back.
