.. ============================================================================
.. 37_release_20_layout.rst  Release 2.0 laid out from RTL
.. ============================================================================

############################################
Run 37: release 2.0 laid out from the RTL
############################################

Run 37 built the release 2.0 layout with make final at commit 8a6b06c, from the folded
RTL of run 35, and ran the sign-off at the working bars with ``--record`` and without
the lock, design, coverage, mutation, DRC and rebuilt checks (``--only``, eight
threads, 26 minutes). The own checks ran on the routed netlist. The layout took 1 min 8 s
to place and 1 min 15 s to route, at the flow's four threads.

Three trial placements came first, each judged at placement.

* Trial 1 (commit 0a483d6 plus the new spares) derived the unit regions from the
  synthesized area of the folded RTL, as section 14.3 of the specification does. The
  fingers came out 266.88 x 472.50 um against 267.84 x 468.72 um in release 1.1, so the
  region boxes of release 1.1 are now kept as settings (frozen_regions), like the
  outline. Trial 2 gave the regions of release 1.1 exactly, and the same pins.
* Trial 2 had every port-cluster flop on axi_clk. The review (finding S1) showed that
  the register block needs a core_clk register, so trial 3 adds a second flop to each
  regs cluster on the output of the register block's unit clock gate.
* Trial 3 is the layout of this run. Its clock tree step took the nine port-cluster
  flops as sinks: axi_clk has 99 flop sinks (93 in release 1.1, plus six spares) and its
  root 19 ungated flops.

The floorplan and scan check passed on trial 3 (28 clusters, 564 spare cells, 54.69%
utilization with the spares, no spare on a chain, every port-cluster flop on its planned
clock, every cluster inside its region, regions and pins equal to release 1.1). Run on
the placed DEF of release 1.1, the same check fails six times (one cluster in axi and
in regs, their kinds, the clocks of their flops). make spare-reach passes on trial 3 and
fails on the release 1.1 layout, where ECO 1's flag fix finds two a21oi and two o21ai
within 100 um and several ECO 2 end points at the north of the axi region find no AND.

The sign-off run passed all 24 checks that it ran.

::

   SIGNOFF PARTIAL td_rake (not signed off): 24 passed; not applicable: levels, faults, record;
   not run: lock, design, coverage, mutants, frozen, drc, rebuilt
   figures: ... setup_slack_ns=0.7023 hold_slack_ns=0.1006 power_mw=6.0946 wire_length_um=4.318e+06

The own checks passed: scan shift through all eight chains (1,385 and 1,384 flops), the
four-state idle run, gating 99.59% (axi_clk 18 ungated of budget 18, core_clk 28 of 40),
power (idle 14.46%, partial 34.30% of 4.721 mW), the views read back (VIEWS PASS, the
core_rst_n setup and hold now equal to the flat block within 0.1 ps), the LEF's 192 pins
equal to release 1.1 in names, shapes, layers, direction, use and order (the antenna
areas of 171 pins differ, as make check-lef lists them, since every wire is new), and
the reset sweep on the routed netlist (SWEEP PASS).

The table below compares the layout with that of release 1.3 (run 32). Slack is from
sign-off with extracted parasitics and 5% OCV, the ready cut from scripts/eco_paths.tcl
with the same parasitics, power from make power-final.

=========================================  ===================  ===================
Figure                                     Release 1.3, run 32  Release 2.0, run 37
=========================================  ===================  ===================
Setup func, slow / fast (ns)               +1.140 / +2.295      +0.702 / +2.371
Setup shift, slow / fast (ns)              +3.156 / +4.311      +2.947 / +7.195
Hold func, fast / slow (ns)                +0.077 / +0.267      +0.101 / +0.345
Hold shift, fast / slow (ns)               +0.077 / +0.298      +0.101 / +0.318
Worst core_clk register path, slow (ns)    +1.199 (SRAM read)   +0.943 (MRC 0 gate
                                                                enable)
Worst axi_clk path, slow (ns)              +1.140 (ready cut)   +1.325 (lockup latch
                                                                to request)
core_rst_n to core-side synchronizer (ns)  +1.926               +0.702
core_rst_n cut of s_axi_wready, slow (ns)  +0.976               +2.039
Same, hold at fast (worst ready) (ns)      +0.134               +0.119
core_clk skew / insertion, slow (ns)       0.331 / 2.023        0.324 / 2.190
axi_clk insertion, slow (ns)               0.916                0.968
Placed utilization                         67.98%               68.64%
Starting utilization with spares           54.68% (432)         54.69% (564)
Signal wire length (m)                     4.317                4.318
IR drop, worst rail                        0.55%                0.52%
Full / partial / idle power                4.575 mW / 34.36% /  4.721 mW / 34.30% /
                                           14.64%               14.46%
Placed standard cells                      53,543               54,182
Spare cells                                432                  564
=========================================  ===================  ===================

The cells by class are given below (scripts/cell_classes.py on the routed DEFs).

=================================  =========  =========
Class                              Run 32     Run 37
=================================  =========  =========
Logic gates from synthesis         29,266     28,949
Flops and lockup latches           11,085     11,085
Clock gates                        330        330
Clock-tree buffers                 2,578      2,652
Reset-tree buffers                 2,010      2,127
scan_en tree buffers               1,640      1,644
Timing repair buffers              4,181      4,361
Slew, load and fanout buffers      820        1,197
Hold buffers into the SRAMs        417        412
Hold buffers, other paths          505        579
Port, tie, scan path, antenna      279        282
Spare cells and their tie cells    432        564
=================================  =========  =========

Three figures are worse than in release 1.3, and the causes are these. The worst func
setup path is now the core_rst_n bound into the core-side synchronizer (7.5 ns from the
axi_clk edge), +0.702 ns against +1.926 ns. The synchronizer stands in the root region,
1.2 mm from the west-edge pin, and repair drew that wire through ten slew buffers (1.58
ns), stopping once the bound was met. In release 1.3 that wire had been built under the
3.5 ns bound of release 1.1 and ECO 2 only redrew it. The worst core_clk register path,
an MRC clock-gate enable, is 0.26 ns worse, from a placement and repair of a different
netlist. Full-load power is 3.2% higher, most of it clock power (1.748 against 1.627 mW
in sign-off): 74 more clock buffers and 0.17 ns more insertion on core_clk, for which no
single cause was traced; the ratios of idle and partial load are lower. The cut of the
readies by core_rst_n gains a full nanosecond, since it is now an AND beside the ready
flops, and hold improves at every corner.

Not run here, and run in the release run: lock, design, coverage, mutants and DRC. The
DRC deck's extra rules ran on this GDS with make drc-full (signoff/td_rake_full_drc.toml,
drc alone, two threads, 165 min 45 s, beside the other runs) and found no marker.

::

   PASS  drc          3 of 3 items passed, 9937 s
           note: density was not checked
