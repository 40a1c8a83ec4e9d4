.. ============================================================================
.. 24_regions_signoff.rst  Whole sign-off of the unit-region layout
.. ============================================================================

##########################################################
Run 24: whole sign-off of the unit-region layout
##########################################################

Run 24 is ``make signoff`` on a clean checkout of commit d802836, the flow of run 23's
last trial, with an empty build folder and eight sign-off threads, at the release bars
(``signoff run --release``, which leaves the gate bench out and allows nothing open). The
layout came out identical to that trial: the same routed DEF, byte for byte. It took 46
minutes. The verdict line was:

::

   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but record passed. The record check compares the main figures with
runs/signoff.csv, which run 19 wrote for the layout of release 1.0, and three of them
moved by more than their 2% because of the new floorplan:

.. code-block:: text

   FAIL  record       14 of 17 items passed, 0 s
           fail power_mw: 5.9381, recorded as 6.1469 (within 0.123)
           fail setup_slack_ns: 1.1992, recorded as 0.54431 (within 0.143)
           fail wire_length_um: 4.3113e+06, recorded as 4.7233e+06 (within 9.45e+04)

The figures of those three checks were recorded again from this layout with
``signoff run --record --only power,slack,routing`` (12 minutes), which wrote five of
them to runs/signoff.csv: the three above, the hold slack (0.0768 ns against 0.0787 ns)
and the period. The project's own
checks in the same run all passed: scan shift through all eight chains, the four-state
idle run, clock gating at 99.64% (the 432 spare cells left out), power-final and the
read-back of the views (worst model difference 1.8 ps of 20 ps). The mutation check at
the release bars caught 90% of all mutants and 75% of the control set (bars 85% and 70%)
with the design's own bench alone. The rtl check rests 182 of its 34,173 compare points
on random cycles.

The table below compares the routed layout with extracted parasitics against release
1.0 (run 20). Timing, clock and wire figures are the sign-off command's, power is
``make power-final`` at the typical corner, and cells are scripts/cell_classes.py on the
routed DEF without fill cells.

=============================================  ===================  ===================
Figure                                         Run 20 (1.0)         Run 24
=============================================  ===================  ===================
Routed signal wire (m)                         4.735                4.311 (-8.9%)
Wire capacitance at the slow corner (pF)       903                  774
Vias                                           483,066              473,430
Placed standard cells                          55,226               53,543
Spare cells among them                         0                    432
Logic gates from synthesis                     28,919               29,266
Timing repair buffers                          4,044                4,181
Slew, load and fanout buffers                  1,324                820
Reset-tree buffers                             2,814                2,010
scan_en tree buffers                           2,420                1,640
Hold buffers into the SRAMs                    338                  417
Hold buffers, other paths                      1,239                505
Clock-tree buffers and delay cells             2,432                2,578
Routed clock wire (mm)                         454                  359
core_clk skew (ns)                             0.570                0.331
core_clk insertion delay, mean, slow (ns)      2.269                2.021
Port skew (ns)                                 0.349                0.175
Clock slew at register pins (ps)               125                  102
Setup slack, func, slow / fast (ns)            +0.569 / +2.631      +1.199 / +2.431
Setup slack, shift, slow (ns)                  +2.712               +4.991
Hold slack, func, slow / fast (ns)             +0.262 / +0.066      +0.298 / +0.077
Full-load power (mW)                           4.794                4.575 (-4.6%)
Partial-load power (mW)                        1.699                1.572 (-7.5%)
Idle power (mW)                                0.695                0.669 (-3.7%)
Partial share of full load                     35.43%               34.35%
Idle share of full load                        14.49%               14.63%
Static IR drop                                 0.38%                0.55%
=============================================  ===================  ===================

The regions shortened the signal wire by 9% and the clock wire by 21%, and halved the
skew, so 734 fewer hold buffers were needed on ordinary paths and the trees lost 1,584
buffers. Full-load power fell by 4.6% and idle power by 3.7%, but idle fell less than
full load, so the idle share rose from 14.49% to 14.63%, still within its 15%. Some
figures gained nothing. The clock tree has 146 more cells, the logic class 347 more
cells that repair rebuilt or split, timing repair 137 more buffers, and the SRAM
inputs 79 more hold buffers. Setup slack at the fast corner fell by 0.2 ns, where it
does not bind. Static IR drop rose from 0.38% to 0.55%, since the cells now stand
denser inside their regions, and stays far below 3%.

The DRC deck's extra rules and density were left out of this run, as a release run of
over 10,000 cells does. Run 25 runs the extra rules on this layout's GDS.
