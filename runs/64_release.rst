.. ============================================================================
.. 64_release.rst  Release run of release 2.4 without the second route
.. ============================================================================

###########################################################
Run 64: release run of 2.4, with no net routed again
###########################################################

Release 2.3 routed the spare tie net spare_axi_2_tie_4_net of the 160 MHz layout a
second time, because sign-off's extraction split it (run 58). A clean copy of 68e5e61
with that entry taken out of flow/reroute.txt built the 160 MHz layout and passed
sign-off's structure, antenna, parasitics, LVS and routing checks (signoff run --only,
five checks). The layout no longer needs the step, so commit 6d34c23 keeps the entry as
a comment, and the route stage routes no net again. The 140 MHz layout never had one.

Release run
===========

``make signoff`` on a clean checkout of commit 6d34c23 with an empty build folder
(SIGNOFF_CORES=5, 2,245 s). The 140 MHz DEF is that of runs 61 to 63, and the 160 MHz
DEF is that of the copy above:

::

   0b4c9b69a6ccf38b25ec4c93f2530d9c845901615b7af857ce1d065f5b65f661  td_rake/final.def
   ea0a0222d17d0600e0268bcaae6f822a05456ccd58d259409a597a07814e59aa  td_rake_160/final.def

Both grades printed the verdict of run 63 (``runs/signoff_excerpt.rst``): 29 checks
passed, and mutants failed with 24 of 30 caught and the survivors of run 62. The record
check passed. Against run 63 the figures of the 160 MHz grade differ only by the wire of
the tie net: 0.3 um less wire, two more vias, and changes below 1e-7 in relative terms in
wire capacitance, clock arrivals and power. Every own check passed in both grades; the
reports of make reset-fall-axi, reset-clear and reset-clear-axi equal those of run 63
byte for byte, as do the power figures, the pin buffers (10.4 and 10.0 um), the views'
worst difference (4.2 and 3.0 ps) and the LEF pin check. On the 160 MHz layout of this
run, in the working checkout, make port-margins, the clock pins' capacitances in the
Liberty views and the router's clock arrivals gave the figures of run 61 that the
Integration Notes list.

DRC deck's extra rules
======================

make GRADE=160 drc-full ran the deck with its extra rules on the new 160 MHz GDS of the
working checkout, whose DEF is that of the release run and whose GDS differs from the
release run's only in the dates of the library and cell records (BGNLIB and BGNSTR, all
8,643,876 records compared), with two sign-off threads beside the release run: no
marker, in 4,131 s. The 140 MHz GDS is that of run 63, where the rules found no marker.
Density was not checked.

CI
==

``.ci/run`` in a fresh clone of 6d34c23 with an empty HOME (SIGNOFF_CORES=4, beside the
release run) passed in 1,128 s, and in a fresh clone of 1d0bcea, whose commits after
6d34c23 change documents and run records alone, with the machine to itself
(SIGNOFF_CORES=8) in 803 s.
