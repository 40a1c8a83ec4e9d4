.. ============================================================================
.. 63_release.rst  Release run of release 2.4
.. ============================================================================

##############################
Run 63: release run of 2.4
##############################

The release run is ``make signoff`` on a clean checkout of commit 1cdfdb9 with an empty
build folder (SIGNOFF_CORES=4, 2,695 s). It built both grades from RTL, ran the
sign-off of ``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at the release
bars, and then the own checks on each routed netlist. The routed DEFs are those of runs
61 and 62 byte for byte:

::

   0b4c9b69a6ccf38b25ec4c93f2530d9c845901615b7af857ce1d065f5b65f661  td_rake/final.def
   b5a9788efc0b9b397a04fa226dd48d806ffedf1493ee1c0e04f2eb55112df653  td_rake_160/final.def

Against run 62 the commit adds the two-step equivalence proof, the fall bench as an
extra bench of sign-off, and the reason of the pending row.

Sign-off
========

Both grades printed the same verdict (``runs/signoff_excerpt.rst``):

::

   FAIL  mutants      1 of 2 items passed, 2394 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL td_rake_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The survivors are those of run 62: 9, 10, 12, 19, 26 and 28 over all modules, 92, 96,
97 and 112 in control logic. The fall bench, an extra bench, does not count at the
release bars. At the working bars, where it counts with the gate bench, the draw of the
140 MHz configuration in the working checkout of 3b40661 caught 26 of 30 and the check
passed (survivors 9, 10, 26 and 28; 564 s at eight threads), noting that nothing fails
under the pending row. The record check compared the figures of run 61 and passed.

Own checks
==========

Every own check passed in both grades. The reports of make reset-fall-axi, reset-clear
and reset-clear-axi equal those of run 61 byte for byte, and the power, gating, pin
buffer, view and LEF figures are those of run 61. make axi-reset-fall ran at each
grade's period.

DRC deck's extra rules
======================

make drc-full ran the deck with its extra rules on the GDS of the working checkout,
whose routed DEFs are those of the release run, with three sign-off threads for each
grade side by side. Its GDS differ from those of the release run only in the dates of
the library and cell records (BGNLIB and BGNSTR; all 8,655,944 records compared, 140
MHz). The result: no marker on either GDS, in 2,115 s (140 MHz) and 2,119 s (160 MHz).
Density was not checked, since the block carries no fill.

CI
==

``.ci/run`` in a fresh clone of 1cdfdb9 with an empty HOME (SIGNOFF_CORES=6, beside the
DRC runs) passed in 924 s. Its mutants run at the working bars passed (2 of 2 items),
make equiv proved both steps in both grades, and the floorplan check of both grades
passed with the waiver of the start utilization (55.06% and 55.11% against 55.15%).
