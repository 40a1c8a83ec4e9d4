.. ============================================================================
.. runs.rst  Table of td_rake implementation runs
.. ============================================================================

#################
td_rake Run Table
#################

Each run that decided something has a record in this folder. The table below lists
every run with the stage it reached and its main figures. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.2 ns setup uncertainty. Area is the standard-cell
area of the netlist at that stage, without the four SRAMs (283,400 um2).

=====  ==========  ========  ================  ==========  ========  ========  ==========  =====  ===============
Run    Commit      FINGERS   Stage             WNS (ns)    TNS (ns)  Hold      Overflow    DRC    Cells
=====  ==========  ========  ================  ==========  ========  ========  ==========  =====  ===============
01     27c4cb1     8         placement         -2.583      -292.5    n/a       n/a         n/a    84,400 synth
02     27c4cb1     8         RTL mutants       n/a         n/a       n/a       n/a         n/a    n/a
03     5871532     8         synthesis         n/a         n/a       n/a       n/a         n/a    49,283 synth
04     bdb7b3d     6, 7, 8   synthesis         n/a         n/a       n/a       n/a         n/a    41,252 synth
05     bdb7b3d     6         routing           +0.684      0         +0.062    0           0      53,000 routed
06     73fa6c8     6         routing           +0.725      0         +0.078    0           0      53,276 routed
07     9ca941b     6         whole sign-off    +0.334      0         +0.087    0           0      79,411 placed
08     73fa6c8     6         whole sign-off    +0.849      0         +0.102    0           0      53,276 placed
09     369470a     6         routing           +0.527      0         +0.077    0           0      42,355 synth
10     369470a     6         whole sign-off    +0.761      0         +0.087    0           0      54,553 placed
11     c297b08     6         function checks   n/a         n/a       n/a       n/a         n/a    n/a
12     369470a     6         DRC, extra rules  n/a         n/a       n/a       n/a         0      n/a
13     9895de6+    6         routing (trial)   +0.595      0         +0.059    0           0      n/a
14     a1ff5b4     6         RTL bench         n/a         n/a       n/a       n/a         n/a    n/a
15     6d6471f     6         RTL mutants       n/a         n/a       n/a       n/a         n/a    n/a
16     ffcb2b2     6         routing           +0.881      0         +0.075    0           0      55,153 placed
17     ffcb2b2     6         whole sign-off    +0.870      0         +0.096    0           0      55,153 placed
18     d9ebc88     6         routing           +0.494      0         +0.075    0           0      55,202 placed
19     8c1d2d7     6         whole sign-off    +0.544      0         +0.079    0           0      55,202 placed
20     7fdf4a3     6         release run       +0.569      0         +0.066    0           0      55,226 placed
21     d069e81     6         function checks   n/a         n/a       n/a       n/a         n/a    n/a
22     db64868     6         MRC unit bench    n/a         n/a       n/a       n/a         n/a    n/a
23     1fdc2cf     6         routing (trials)  +1.063      0         +0.076    0           0      53,543 placed
24     d802836     6         whole sign-off    +1.199      0         +0.077    0           0      53,543 placed
25     d802836     6         DRC, extra rules  n/a         n/a       n/a       n/a         0      n/a
26     691a0fa     6         release run       +1.199      0         +0.077    0           0      53,543 placed
27     7fdf4a3     6         1.0 rebuilt       +0.569      0         +0.066    0           0      55,226 placed
28     76fb53b     6         ECO, sign-off     +0.596      0         +0.077    0           0      53,543 placed
29     4ffc997     6         release run       +0.596      0         +0.077    0           0      53,543 placed
30     4ffc997     6         1.1 signed off    +1.199      0         +0.077    0           0      53,543 placed
31     76b3c3e     6         ECO 2, sign-off   +1.140      0         +0.077    0           0      53,543 placed
32     76b3c3e     6         release run       +1.140      0         +0.077    0           0      53,543 placed
33     76b3c3e     6         1.2 signed off    +0.596      0         +0.077    0           0      53,543 placed
34     76b3c3e     6         1.1 signed off    +1.199      0         +0.077    0           0      53,543 placed
35     0a483d6     6         synthesis, fold   n/a         n/a       n/a       n/a         n/a    42,511 synth
36     76b3c3e     6         1.3 rebuilt       +1.140      0         +0.077    0           0      53,543 placed
37     8a6b06c     6         2.0, sign-off     +0.702      0         +0.101    0           n/a    54,182 placed
38     2a1e6ad     6         ECO, no patch     n/a         n/a       n/a       n/a         n/a    54,182 placed
39     e99c56d     6         RTL bench, tests  n/a         n/a       n/a       n/a         n/a    n/a
40     e99c56d     6         release run       +0.702      0         +0.101    0           0      54,182 placed
41     e99c56d+    6         reset clear       +2.667      n/a       n/a       n/a         n/a    54,182 placed
42     0218817+    6         2.0 at 160 MHz    +0.051      0         +0.101    n/a         n/a    54,182 placed
43     7707047     6         140 MHz, routing  +0.734      0         +0.088    0           0      54,182 placed
44     0218817+    6         clock trees       n/a         n/a       n/a       n/a         n/a    n/a
45     4231669     6         140, sign-off     +0.905      0         +0.089    0           0      53,490 placed
45     4231669     6         160, sign-off     +0.292      0         +0.096    0           0      54,271 placed
46     4231669     6         tests             n/a         n/a       n/a       n/a         n/a    n/a
47     4231669     6         ECO, no patch     n/a         n/a       n/a       n/a         n/a    53,490 placed
48     c7f3ff7     6         140, release run  +0.905      0         +0.089    0           0      53,490 placed
48     c7f3ff7     6         160, release run  +0.292      0         +0.096    0           0      54,271 placed
49     4231669     6         DRC, extra rules  n/a         n/a       n/a       n/a         n/a    n/a
50     7662c69     6         idle by group     n/a         n/a       n/a       n/a         n/a    n/a
51     c9a3cc7     6         140, sign-off     +0.620      0         +0.096    0           0      54,756 placed
51     c9a3cc7     6         160, sign-off     +0.280      0         +0.057    0           0      55,306 placed
52     54353df     6         tests             n/a         n/a       n/a       n/a         n/a    n/a
53     8cedcaf     6         tests             n/a         n/a       n/a       n/a         n/a    n/a
54     c9a3cc7     6         DRC, extra rules  n/a         n/a       n/a       n/a         0      n/a
55     a5c4cc6     6         ECO, no patch     n/a         n/a       n/a       n/a         n/a    54,756 placed
56     b420850     6         140, release run  +0.620      0         +0.096    0           0      54,756 placed
56     b420850     6         160, release run  +0.280      0         +0.057    0           0      55,306 placed
57     0e95d02     6         tests             n/a         n/a       n/a       n/a         n/a    n/a
58     9ebc763     6         140, sign-off     +0.931      0         +0.079    0           0      54,457 placed
58     9ebc763     6         160, sign-off     +0.284      0         +0.073    0           0      55,089 placed
59     675780f     6         140, release run  +0.931      0         +0.079    0           0      54,457 placed
59     675780f     6         160, release run  +0.284      0         +0.073    0           0      55,089 placed
59     ebb7d0b     6         DRC, extra rules  n/a         n/a       n/a       n/a         0      n/a
60     7c5700f     6         140, sign-off     +0.580      0         +0.065    0           0      n/a
60     7c5700f     6         160, sign-off     +0.308      0         +0.105    0           0      n/a
61     2790f58     6         140, sign-off     +0.685      0         +0.069    0           0      54,620 placed
61     2790f58     6         160, sign-off     +0.311      0         +0.074    0           0      56,610 placed
62     9a44ebd     6         140, release run  +0.685      0         +0.069    0           0      54,620 placed
62     9a44ebd     6         160, release run  +0.311      0         +0.074    0           0      56,610 placed
63     1cdfdb9     6         140, release run  +0.685      0         +0.069    0           0      54,620 placed
63     1cdfdb9     6         160, release run  +0.311      0         +0.074    0           0      56,610 placed
63     1cdfdb9     6         DRC, extra rules  n/a         n/a       n/a       n/a         0      n/a
64     6d34c23     6         140, release run  +0.685      0         +0.069    0           0      54,620 placed
64     6d34c23     6         160, release run  +0.311      0         +0.074    0           0      56,610 placed
64     6d34c23     6         DRC, extra rules  n/a         n/a       n/a       n/a         0      n/a
=====  ==========  ========  ================  ==========  ========  ========  ==========  =====  ===============

Routing slack and hold are the router's own slow- and fast-corner figures after
extraction, except for runs 07, 08, 10, 17, 19, 20, 24, 26 and 27, whose figures are the
sign-off command's, and except for runs 42, 45 to 48, 51, 56, 58 and 59, whose figures
are also the sign-off command's. The hold figure of runs 51, 56, 58 and 59 is the worse
of func and shift. Rows of the 160 MHz grade say 160 in the stage. Overflow is the global router's
overflow left after its passes, and DRC the detailed router's violation count, which
sign-off's own decks repeat in runs 07, 08 and 10.

Records:

* 01_first_synthesis.rst: first synthesis and placement of the whole RTL, and the
  decision to slim the finger, code unit, combiner, filter and MRC.
* 02_filter_front_end.rst: the mutation check's reference simulation failed, which
  exposed a front-end reading of the filter's estimate write.
* 03_lean_units.rst: restructuring of the finger, code unit, combiner intake, filter,
  MRC and output queue.
* 04_finger_count.rst: synthesis at six, seven and eight fingers, and the choice of six.
* 05_first_route.rst: the first routed lean block, its power, and the ungated clock tree.
* 06_clock_root.rst: the root clock gates and flops held at the core centre.
* 07_first_signoff.rst: two whole sign-off runs on the first layout, with their fixes.
* 08_signoff.rst: the whole sign-off run on the lean layout.
* 09_review_fixes.rst: the MRC's configuration copy that closes the placed slack, the
  review fixes V2, V3 and V5, and the root of the clock tree in idle power.
* 10_signoff.rst: the whole sign-off run on the layout of run 09 (excerpt in
  signoff_excerpt.rst; its figures in signoff.csv).
* 11_function_checks.rst: the checks that run the testbench, on its final form.
* 12_full_drc.rst: the drc check with the deck's extra rules on the run 09 layout.
* 13_offset_write_trial.rst: a trial layout with the fix for V14, not kept.
* 14_offset_landing.rst: the bench run offset_landing, which fails at t0 to t2 before
  the fix for V14 and passes with it.
* 15_mutation_survivors.rst: tests for the survivors of the mutation check, and the
  reasons why no port shows the rest.
* 16_closure_layout.rst: the closure layout on the final RTL, with the clock root rebuilt
  after the tree, shared SRAM tie cells and the reset and scan_en trees.
* 17_signoff.rst: the whole sign-off run on the run 16 layout, which failed rtl, crossings
  and clocks, and the fixes that followed.
* 18_final_layout.rst: the final layout, with those fixes.
* 19_signoff.rst: the whole sign-off run on the final layout, SIGNOFF PASS.
* 20_release.rst: the release run of release 1.0, make signoff from a clean checkout.
* 21_latency_check.rst: the latency limit checked in every bench run, for survivor 92.
* 22_mrc_unit_bench.rst: the MRC unit bench, 3,000 seeds of finger moves, and the pair
  replacement fault that it found.
* 23_unit_regions.rst: trial layouts toward a region for every unit, and the causes
  found on the way (logic labelling, legalization of moved cells, clock buffers in the
  channels).
* 24_regions_signoff.rst: the whole sign-off of the unit-region layout at the release
  bars, the renewed record, and the recovery against release 1.0.
* 25_full_drc.rst: the drc check with the deck's extra rules on the release 1.1 layout.
* 26_release.rst: the release run of release 1.1, make signoff from a clean checkout at
  the release bars.
* 27_release_10_rebuild.rst: release 1.0 rebuilt from its commit, the same layout, and
  the lock check that today's testbench fails it on.
* 28_eco1.rst: ECO 1, revision 2 of the register port in metal on the release 1.1 layout:
  the rebuilt start layout, the three changed cones on 21 spares, what failed on the
  way, and the sign-off and own checks of the ECO'd layout against release 1.1.
* 29_release.rst: the release run of release 1.2, make signoff from a clean checkout:
  the release 1.1 layout rebuilt, ECO 1 applied, the ECO configuration signed off at the
  release bars, and the own checks on the ECO'd layout.
* 30_release_11_at_12.rst: release 1.1 signed off from the release 1.2 commit with make
  signoff-base.
* 31_eco2.rst: ECO 2, revision 3 (core_rst_n cuts the AXI readies) in metal on the
  release 1.2 layout: the revised stage, the patch, sign-off in parts, tests and own checks.
* 32_release.rst: the release run of release 1.3, make signoff from a clean checkout:
  the release 1.1 layout rebuilt, ECO 1 and ECO 2 applied, the ECO 2 configuration signed
  off at the release bars, and the own checks on the ECO 2 layout.
* 33_release_12_at_13.rst: release 1.2 signed off from the release 1.3 commit with make
  signoff-eco1.
* 34_release_11_at_13.rst: release 1.1 signed off from the release 1.3 commit with make
  signoff-base.
* 35_fold.rst: revision 3 folded into the sources; the synthesis proved equal to that of
  release 1.3's patched copy.
* 36_release_13_rebuilt.rst: release 1.3 rebuilt from its commit, the same DEFs, failing
  on lock alone.
* 37_release_20_layout.rst: the release 2.0 layout from RTL, its sign-off figures
  recorded, and the comparison with release 1.3.
* 38_eco_no_change.rst: the ECO stage on the 2.0 layout with no patch, the DEF unchanged.
* 39_tests.rst: the continued runs that catch survivors 13 and 100, the reasons for the
  other six, and the new counter-strobe and power-on benches.
* 40_release.rst: the release run of release 2.0, make signoff from a clean checkout, the
  whole sign-off at the release bars and the own checks.
* 41_reset_clear.rst: the symbol port's clear by core_rst_n timed through the flops'
  reset-to-output arcs on the release layout (make reset-clear).
* 42_release_20_at_160.rst: the release 2.0 layout timed at 160 MHz before any change, and
  its worst path of each class.
* 43_grade_period.rst: the 140 MHz grade built with the period taken from the grade,
  the 2.0 DEF byte for byte.
* 44_clock_trace.rst: the core_clk trees of releases 1.3 and 2.0 traced by level and
  region, the cause of the longer insertion and the larger leaves.
* 45_release_21_layouts.rst: the layouts of both grades of release 2.1, four variants of
  the tree step, sign-off with figures recorded, path classes, the comparison with
  release 2.0 and the own checks.
* 46_tests.rst: the MRC timing bench that catches survivor 92, the reasons for 98, the
  grade bench for the locked bench's reset widths, and chip-rate power stimulus.
* 47_eco_no_change.rst: the ECO stage on the 2.1 layout with no patch, the DEF unchanged.
* 48_release.rst: the release run of release 2.1, make signoff from a clean checkout:
  both grades built, signed off at the release bars and checked; td_rake passes, and
  td_rake_160 fails on its open items.
* 49_full_drc.rst: the DRC deck's extra rules on both GDS of release 2.1, which did not
  finish within the time-out, and their second run.
* 50_idle_groups.rst: idle power of releases 1.1 and 2.1 by clock-tree group, before any
  change of release 2.2.
* 51_release_22_layouts.rst: the layouts of both grades of release 2.2, the variants of the
  clock root and the MRC sleep rule, sign-off, path classes, the comparison with release
  2.1 and the own checks.
* 52_reset_width.rst: the port checks' reset widths from the axi_clk period, and the
  failing three-period run of each grade.
* 53_sleep_tests.rst: the stronger benches of the MRC sleep rule, the changes of the rule
  that they catch, and the pin-buffer check on a moved buffer.
* 54_full_drc.rst: the DRC deck's extra rules on both GDS of release 2.2, which passed
  with no marker.
* 55_eco_no_change.rst: the ECO stage on the 2.2 layout with no patch, the DEF unchanged.
* 56_release.rst: the release run of release 2.2, make signoff from a clean checkout:
  both grades built, signed off at the release bars and checked; both pass.
* 57_fault_tests.rst: the tests of the six faults of release 2.2, each failing on its RTL
  and passing on that of release 2.3.
* 58_release_23_layouts.rst: the layouts of both grades of release 2.3, the clock root's
  wide leaves, the test-mode clear of the AXI handshake flops, sign-off with figures
  recorded, and the own checks.
* 59_release.rst: the release run of release 2.3, make signoff from a clean checkout,
  and the DRC deck's extra rules on both GDS.
* 60_release_24_first_layouts.rst: the first layouts of release 2.4, which did not reach
  a release: the locked bench edited, a clock pin buffer 25.3 um from its pin, a stale
  sampler pattern, and the flow changes found on the way.
* 61_release_24_layouts.rst: the layouts of both grades of release 2.4, sign-off with
  figures recorded, the own checks, the fault's test failing on release 2.3, and make
  reset-fall-axi failing on a layout without the delay line and its bounds.
* 62_release.rst: the first release run of release 2.4, with the new survivor 12, and CI
  beside it, which failed the one-step equivalence proof.
* 63_release.rst: a release run of release 2.4, make signoff from a clean checkout, CI
  on its commit, and the DRC deck's extra rules on both GDS.
* 64_release.rst: the release run of release 2.4 with no net routed again in the 160 MHz
  layout, CI on its commit, and the DRC deck's extra rules on the new 160 MHz GDS.
