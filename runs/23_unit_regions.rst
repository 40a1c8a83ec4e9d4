.. ============================================================================
.. 23_unit_regions.rst  Trial layouts of the unit regions
.. ============================================================================

####################################################
Run 23: trial layouts of the unit regions
####################################################

Release 1.0 left four of its six finger regions free, because their boxes were too
small (fill 1.55 and 1.15 against a limit of 0.85), so fingers 0, 1, 3 and 4 lay in two
or three patches each. Run 23 is the series of trial layouts that led to the floorplan
of the td_rake Rake Demodulator Specification, sections 14.2 to 14.4, each built from
the synthesized netlist of the release RTL at four threads (eight for detailed
routing). Trials 1 to 4 are judged at placement, and trials 5 and 6 were routed to
GDS, about 6 minutes a layout. Every figure below is the placement
step's or the router's own, except where the sign-off command is named. Release 1.0
(run 20) is the baseline.

Each trial changed one thing, from what the one before showed.

1. Fingers in a row of six about a root column at the die centre, combiner and filter
   between the upper SRAMs. The legalized placement wire grew from 3.79 m to 3.98 m,
   most of it on nets inside the fingers and on their way to the combiner.
2. The combiner as a column between the fingers. Wire 4.04 m and placed slack
   -0.239 ns. The slot values of the fingers (u_finger[N].u_finger.g_slot_half) took
   0.52 m of wire against 0.24 m. The cause was the labelling of logic: each
   finger's job-word multiplexer was walked back from the combiner's flops and placed
   in the combiner's region, so 240 slot bits of every finger crossed to it, where 48
   job-word bits would do.
3. Logic driven by one unit alone moved to that unit. Wire 3.67 m, placed slack
   +0.446 ns. The rule also moved the decode of the register block's write enables to
   u_regs, and an inverter there then drove its loads in finger 4 over 1.4 mm. With the
   spare cells added, placed slack fell to -1.131 ns.
4. The narrower cut decides between the two units, and logic that feeds several units
   goes with its driver. Placed slack -1.039 ns, with a largest legalization move of
   1.65 mm. Positions written before and after legalization showed the cause: repair
   had moved group members out of their regions, toward their loads, and legalization
   put them back into their region, far from the buffers that repair had sized for the
   new place.
5. Ahead of each legalization an unnamed cell leaves a group whose region does not hold
   it and joins the one that does. Placed slack +0.900 ns, largest move 144 um, wire
   3.63 m. Routed: router slack +0.740 ns and hold +0.077 ns, 4.65 m of signal wire,
   and sign-off timing +0.735 ns setup and +0.066 ns hold with all 39 slack items
   passed. Power at full load fell to 4.768 mW, but idle rose to 0.700 mW (14.68%).
6. A power report by instance on the idle run of trial 5 and of release 1.0 put the
   rise in the buffers of the gated trees (106 uW against 95 uW) and in other logic.
   The ungated core_clk root buffers drew 127 uW (134 uW) and the root flops' trees
   and delay cells 74 uW in both. The clock wire explained the rise. It came to 557 mm
   routed against 454 mm in release 1.0, with the single-load nets behind the finger
   bank gates at 17.8 mm
   against 4.8 mm. The tree builder placed its buffers on legal sites outside every
   region, so the buffer below each bank gate stood in a channel at the edge of its
   finger, about 300 um from gate and flops. The regions are now lifted while the tree
   is built. A first try moved the unit clock gates out of the root region (up to
   1.38 mm) and skew rose to 1.19 ns, so the members are now locked meanwhile. A second
   left sg13g2_buf_16 buffers in 10 um channels, from which legalization moved them up
   to 238 um, so a cell within a channel's width of a region now joins it.

The last trial is the layout of the committed flow (commit 1fdc2cf). Its figures
against release 1.0 are listed below.

======================================  ================  ================
Figure                                  Release 1.0       Trial 6
======================================  ================  ================
Legalized placement wire (m)            3.79              3.63
Placed slack (ns)                       +0.286            +0.714
Slack after the clock tree (ns)         +0.276            +0.107
core_clk skew after the tree (ns)       0.492             0.288
Router slack, setup / hold (ns)         +0.519 / +0.066   +1.063 / +0.076
Routed signal wire (m)                  4.73              4.31
Routed clock wire (mm)                  454               359
Placed standard cells                   55,226            53,543
Spare cells among them                  0                 432
Full-load power (mW)                    4.794             4.575
Partial-load power (mW)                 1.699             1.572
Idle power (mW)                         0.695             0.669
Idle / partial share of full load       14.49% / 35.43%   14.63% / 34.35%
======================================  ================  ================

The floorplan check (make check-floorplan) passed on the placement of trial 5 and, in CI
at commit d802836, on that of trial 6. It was not run on trials 1 to 4. On the
placement of release 1.0 it fails with five misses: no region for fingers 0, 1, 3
and 4, and finger regions of two sizes (248.64 x 461.16 um and 332.16 x 461.16 um).

Power is ``make power-final`` at the typical corner on the routed netlist with its
extracted parasitics. The trial layouts were not taken through the whole sign-off; run 24
does that for the release layout.
