.. ============================================================================
.. 33_release_12_at_13.rst  Release 1.2 signed off from the release 1.3 commit
.. ============================================================================

#####################################################
Run 33: release 1.2 signed off from the 1.3 commit
#####################################################

Release 1.3 keeps the frozen RTL and layout scripts of release 1.1 and the patches of
ECO 1 in the tree, and its ECO stage writes the ECO'd layout of release 1.2 byte for
byte, so the same commit builds and signs off release 1.2. Run 33 ran
``make signoff-eco1`` at commit 76b3c3e, at ten sign-off threads, on the build folder of
the release run 32, whose layouts of releases 1.1 and 1.2 are those of runs 26 and 29 byte
for byte, so no stage of the layout was run again. The run wrote the release 1.2 views,
ran the sign-off of ``signoff/td_rake_eco1.toml`` at the release bars and the own checks
on the ECO 1 netlists, in 34 minutes 31 seconds, with exit 0.

::

   SIGNOFF PASS td_rake-eco1: 31 passed; not applicable: rebuilt, levels, faults

The figures are those of run 29: setup +0.596 ns func at the slow corner, hold +0.077 ns
at the fast one, IR drop 0.55%, 0 DRC markers, mutants 90% and 75% at the release bars,
77 nets rerouted against release 1.1, and
the record check passed against the td_rake-eco1 rows of runs/signoff.csv. The own checks
passed: scan shift through all eight chains, the four-state run, gating 99.64%, power
(idle 14.63%, partial 34.36%), the views read back (worst difference 4.9 ps) and the
LEF's pins against release 1.1.
