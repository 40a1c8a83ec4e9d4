.. ============================================================================
.. 16_closure_layout.rst  Closure layout: clock root, ties, trees, final RTL
.. ============================================================================

########################################################
Run 16: closure layout on the final RTL
########################################################

Run 16 is the flow from synthesis to GDS at commit ffcb2b2, on the RTL with the fixes
for review findings V6 and V14, the MRCs' own copy of the channel configuration and the
MRC pair replacement (runs 14 and 15, doc/design_review.rst). It also carries four flow
changes, each with its reason from a run on this layout's way. The flow took 7 minutes
(four threads, eight for routing). Its base for comparison is the layout of run 09,
built again here from the same commit (369470a) with the same result: placed +0.520 ns,
routed +0.527 ns, 17 root buffers and idle power 15.71% of full load.

1. Idle power and the clock root
================================

Idle power depends on the ungated part of the core_clk tree. The tree builder balances
the gated branches, which differ in depth by about 1 ns, by delaying the shallow ones
ahead of their gates, on the root. With the tie change of section 2 alone the same RTL
placed with 30 root buffers in place of 17, which would have put idle power near 16.5%.
The count followed the placement, not the design.

The CTS step now rebuilds the root after the tree (flow/clock_root.tcl). The root is
built again without regard to the delay behind the gates, each gated branch takes the
delay it lacks as delay cells right after its gate, and the 28 root flops share one
small tree behind one line of delay cells, so that their clock arrival stays at the
mean of the leaves that the shift-mode port skew check measures from. Four forms were
run before the one kept.

==========================================  =========  =========  ==============================
Form                                        Idle       Full load  Outcome
==========================================  =========  =========  ==============================
Run 09 flow (base)                          15.71%     4.831 mW   idle misses
Root rebuilt by the builder alone           13.15%     6.553 mW   every standing tree buffer
                                                                  resized to buf_16, rejected
Standing trees held during the rebuild      14.49%     4.792 mW   setup -0.517 ns, port skew
                                                                  0.635 ns in shift (sign-off)
Held trees, setup repaired 0.5 ns ahead     14.50%     4.811 mW   clocks, slack, electrical pass
Same, final RTL and trees (run 16)          14.49%     4.864 mW   kept
==========================================  =========  =========  ==============================

The second form only met the share by raising full-load power by a third, and was not
taken. Its builder run, given only the root net, sized the buffers of every standing
gated tree to its root cell. Holding those trees (dont_touch during the rebuild) kept
their cells. The sign-off run of the third form then failed setup on a path from
finger 5 into the filter's unit enable flop at the root, which sign-off's maximum RC read
0.52 ns slower than the router's estimate, and port skew in shift by 0.035 ns inside
finger 3. Setup is now repaired with 0.5 ns in hand after the tree and on global routes.
On that layout sign-off passed clocks, slack and electrical (setup +0.797 ns, hold
+0.086 ns).

On the final layout the root holds 9 buffers (29 before the rebuild), 26 delay cells and
buffers sit behind the gates, and the root flops' tree has 9 cells. Its idle power
splits as below (make power-final, typical corner).

==========================  ==============  ==============
Figure                      Run 09          Run 16
==========================  ==============  ==============
Idle power                  0.759 mW        0.705 mW
Partial-load power          1.720 mW        1.716 mW
Full-load power             4.831 mW        4.864 mW
Idle share of full load     15.71%          14.49%
Partial share of full load  35.60%          35.28%
==========================  ==============  ==============

Two other placements of the root were tried and not kept. With the root gates and flops
beside the clock pins on the west edge, the rebuilt root had the same 9 buffers, and
the strobe flop then fed fingers 2 mm away through weak inverters, so placement ended
at -1.077 ns. Moving the SRAM clock pins 0.8 ns ahead of the flops took the SRAM hold
buffers from 371 to 25, but the builder delayed every other branch by 0.28 ns and the
root grew to 44 buffers.

2. Cell classes
===============

scripts/cell_classes.py counts the placed cells by class from the DEF. Two classes came
from the flow rather than the function. Repair gave each of the 632 constant SRAM pins
its own tie cell, and the flow now places one tie cell for every eight of them
(flow/ties.tcl, 84 in all). Repair strung the reset and scan_en nets into about 2,900
and 2,300 buffers, and the flow now builds them as trees of eight-pin groups by
recursive bisection (flow/signal_trees.tcl, about 1,600 buffers each). Repair after the
tree then adds about 1,800 buffers to the two together, on nets that it finds exposed
to switching neighbours. Placement without the buffers that timing-driven placement
keeps saved 470 cells but placed at -0.381 ns, and was not kept.

======================================  ===========  ===========
Class                                   Run 09       Run 16
======================================  ===========  ===========
Synthesized cells                       42,355       42,658
Logic gates                             28,755       28,995
Flops and lockup latches                11,057       11,083
Clock-tree buffers and delay cells      2,499        2,615
Reset-tree buffers                      2,575        2,848
scan_en tree buffers                    2,272        2,162
Timing repair buffers                   3,893        4,072
Slew, load and fanout buffers           692          1,184
Hold buffers (SRAM inputs / others)     358 / 1,290  402 / 1,177
Tie cells                               637          88
Placed standard cells                   54,553       55,153
======================================  ===========  ===========

The count rose by 600. Synthesis gave 303 more cells for the RTL fixes, and the slew and
load margins of the route step added about 500 buffers. The planned size follows from
this table (td_rake Rake Demodulator Specification, section 18.1).

3. Timing
=========

The flow's own figures, at the slow corner for setup and the fast corner for hold, are
below. The far MRC's configuration copy, which run 13 placed at -1.035 ns from the
register block, has 3.985 ns at placement, since the copy now loads from the written
value at the end of t1 beside the MRC.

=====================  ===========  ===========
Figure                 Run 09       Run 16
=====================  ===========  ===========
Placed WNS (ns)        +0.520       +0.281
Routed WNS (ns)        +0.527       +0.881
Routed hold (ns)       +0.077       +0.075
Router violations      0            0
Core_clk skew (ns)     0.607        0.548
=====================  ===========  ===========

The route step also keeps 10% of each slew and load limit in hand, after a layout on the
way had left one output at exactly 300 fF. The whole sign-off of this layout is run 17.
