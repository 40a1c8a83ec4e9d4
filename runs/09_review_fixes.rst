.. ============================================================================
.. 09_review_fixes.rst  Placed slack, review fixes and the idle clock tree
.. ============================================================================

######################################################
Run 09: placed slack, review fixes and idle clock tree
######################################################

Run 09 is the flow from synthesis to GDS on commit 369470a, after four changes to the
RTL frozen at commit 9b75c23. Each change had a reason from a run or a review, and
every bench run passed bit-exactly after each.

* 5398cb3 and d42a038: each MRC takes a decoded copy of its channel length and soft
  shift at the end of t2. Run 06 placed at -1.473 ns because u_regs.ch_cfg crossed the
  die from the west edge straight into the close and rounding logic of the MRCs.
* b21c884: the AXI readies change only on axi_clk edges (review V3).
* 369470a: the close limit counts guarded sets, and no close runs from t2 until the
  limit scan ends (review V2 and V5).

1. Placed slack
===============

The first form of the copy, 5398cb3, loaded it at the end of t1 from the written
values, behind a clock gate of its own on the free-running clock. It placed at +0.579
ns, but its four gates joined the root of the clock tree, and the tree builder delayed
them with buffer chains to balance them against the units. Idle power rose to 20.0% of
full load. The copy was moved onto the MRC's unit clock at t2 (d42a038), which the
unit takes anyway at every strobe, so the MRC holds the old length and shift for one
more cycle, and a restart is applied in t3 at the earliest, as before.

The table below gives the flow's own figures, at the slow corner for setup and the fast
corner for hold, with 5% derates and 0.2 ns of setup uncertainty.

=====================  ===========  ===========  ===========  ===========
Figure                 run 06       5398cb3      d42a038      369470a
=====================  ===========  ===========  ===========  ===========
Synthesized cells      41,750       41,864       42,243       42,355
Placed WNS (ns)        -1.473       +0.579       +0.549       +0.520
After the tree (ns)    n/a          +0.561       +0.056       +0.605
Routed WNS (ns)        +0.725       +0.762       +0.303       +0.527
Routed hold (ns)       +0.078       +0.078       +0.078       +0.077
Router violations      0            0            0            0
=====================  ===========  ===========  ===========  ===========

The placed slack of 369470a meets the -0.36 ns target with scan flops, clock gates,
derates and uncertainty in. Its worst placed path runs from the combiner's estimate
read into the filter's difference register.

2. Idle power and the root of the clock tree
============================================

Power is at the typical corner on the routed netlist with its SPEF, with the activity of
the idle, partial and workload bench runs simulated on it (make power-final).

==========================  ===========  ===========  ===========  ===========
Figure                      run 06       5398cb3      d42a038      369470a
==========================  ===========  ===========  ===========  ===========
Buffers on the core_clk     n/a          58           34           17
root, ahead of the gates
Idle cell power (mW)        0.791        1.030        1.029        0.759
Idle share of full load     16.4%        20.0%        19.4%        15.7%
Partial share of full load  35.7%        38.4%        37.9%        35.6%
Full-load cell power (mW)   4.817        5.138        5.300        4.831
==========================  ===========  ===========  ===========  ===========

The idle figure follows the ungated root of the core_clk tree. The 28 flops on the root
(unit gate enables, the strobe flops and the reset synchronizers) must reach the mean
clock arrival of the leaves behind the unit gates, because in shift mode every scan
flop is a port register and sign-off holds it within 0.6 ns of that mean. The tree
builder builds that delay from buffers that toggle in every cycle. How many it used
changed from 17 to 34 between layouts whose root sinks were the same, and was 58 with
four more gates there. The idle power of 369470a splits as below.

================================================  ==========
Part                                              Power (mW)
================================================  ==========
core_clk root, 17 buffers (port buffer 0.060)     0.272
Gated parts of both trees                         0.091
Code unit (histories 0.040, sample window 0.006)  0.078
axi_clk root, 9 buffers                           0.067
MRCs                                              0.067
Fingers                                           0.027
Register block and AXI slave                      0.037
Clock gate cells, reset synchronizers, the rest   0.120
================================================  ==========

Five trials did not lower it.

* Moving the 24 root flops that are not synchronizers to a short branch of their own
  freed only 3 buffers, since the chains also served the shallow gates, and idle power
  rose to 20.5%. It would also break the shift-mode port skew.
* Letting the tree builder ignore the delay behind the gates left 9 buffers on the root,
  but the flops' clock arrivals then spread from 0.64 to 2.75 ns, which the port-skew
  check refuses.
* Delay cells in the tree's cell list gave 30 root buffers and 16.6%.

* A circular code history, written one entry per strobe behind 32 bank gates in place
  of the shifting one, lowered the code unit's idle power from 0.078 to 0.044 mW and
  passed every bench run. Its layout (43,245 synthesized cells, +890 for the write
  enables; placed +0.153 ns, routed +0.494 ns) had 25 root buffers, and idle power came
  out at 0.826 mW, 16.8% of 4.904 mW. It was not kept.

* A flow step that rebuilt the root below the trunk as one line of small buffers with
  taps, each sink on the tap nearest the arrival that the builder had given it, was
  tried on the placement of 369470a. It needed 9 line stages and 11 leaf buffers where
  the builder had 15 buffers, and moved sink arrivals by up to 0.155 ns. It was not
  routed, and not kept.

Idle power stays 0.7 points over its target. The tree's variation between layouts is
larger than any of these gains, and the layout of 369470a already has the leanest root
seen.

3. Not run
==========

The flow's figures above are estimates by the router. The whole sign-off of this
layout is run 10.
