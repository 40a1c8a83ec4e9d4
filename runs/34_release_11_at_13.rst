.. ============================================================================
.. 34_release_11_at_13.rst  Release 1.1 signed off from the release 1.3 commit
.. ============================================================================

#####################################################
Run 34: release 1.1 signed off from the 1.3 commit
#####################################################

Run 34 ran ``make signoff-base`` at commit 76b3c3e, at ten sign-off threads, on the build
folder of the release run 32, whose release 1.1 layout is that of run 26 byte for byte
(SHA-256 9bb7e036...c5e7ed), so no stage of the layout was run again. The run wrote the
release 1.1 views, ran the sign-off of ``signoff/td_rake.toml`` at the release bars and
the own checks on the release 1.1 netlists, in 32 minutes 45 seconds, with exit 0.

::

   SIGNOFF PASS td_rake: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of runs 26 and 30: setup +1.199 ns func at the slow corner, hold
+0.077 ns at the fast one, IR drop 0.55%, 0 DRC markers, mutants 90% and 75% at the
release bars, and the record check passed against the td_rake rows of
runs/signoff.csv. The own checks passed: scan shift through all eight chains, the
four-state run, gating 99.64%, power (idle 14.63%, partial 34.35%), and the views read
back (worst difference 1.8 ps).
