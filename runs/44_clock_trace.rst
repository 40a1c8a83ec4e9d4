.. ============================================================================
.. 44_clock_trace.rst  core_clk trees of releases 1.3 and 2.0 traced
.. ============================================================================

##################################################
Run 44: the clock trees of releases 1.3 and 2.0
##################################################

Release 2.0 came out with 0.17 ns more core_clk insertion delay and 3.2% more full-load
power than release 1.3, mostly clock power, and the cause was not traced (run 37). Both
routed databases were read at the slow corner with their own parasitics, one corner a
session, and every clock net was walked from its port (scripts/clock_levels.tcl and
scripts/clock_tables.py, now make clock-trace). Arrivals are the mean of early and late
rise. The power of the tree cells comes from a report without activity, so every clock
net toggles at its clock's rate, behind the gates too: it compares the two layouts and is
no sign-off figure. Release 1.3 has the tree of release 1.1, because its ECOs were in
metal only.

=====================================  ==============  ==============  ========
Stretch of the path                    1.3 (ns)        2.0 (ns)        Change
=====================================  ==============  ==============  ========
Port to the unit gates' clock pins     0.560           0.691           +0.131
Unit gate to its registers, mean       1.404           1.440           +0.036
Mean arrival at the registers          1.964           2.131           +0.167
Latest arrival at the registers        2.098           2.300           +0.202
=====================================  ==============  ==============  ========

The first 0.13 ns come from the first buffer of core_clk. In release 1.3 it stood beside
the pin (113.76, 514.08); in release 2.0 the tree step left it at the west edge of the
root region, 1.03 mm away, already in the tree step's database. The port's own net then
carried 1,425 um of wire (116 um in 1.3), driven by the port's modelled driver, and the
arrival at the second root buffer rose from 0.243 to 0.436 ns. Why the builder put it
there was not traced. The other 0.04 ns come from the deepest gated branch, to which the
root rebuild pads every other (u_mrc[2] at 1.471 ns in 1.3, u_code's sample gate at
1.506 ns in 2.0), so that the delay behind the unit gates grew from 29 to 41 cells.

The tree cells' power rose from 11.83 to 14.25 mW at full toggle rate, 1.38 mW of it in
the leaf buffers. Their count barely changed (1,638 and 1,663) and their wire fell
(183.5 mm and 175.1 mm), but the builder chose larger cells: 704 buf_8 leaves against
194, with fewer buf_4 (525 against 817) and buf_2 (432 against 624). The builder's own
report before any repair shows the same shift, and its cause was not found. The spare
flops add three core_clk sinks and no core_clk tree cell. On axi_clk the six spare flops
of the port clusters took the tree from 26 to 35 cells and its mean arrival from 0.903 to
0.954 ns.

The port registers sat near the mean arrival in release 2.0: the 19 output registers of
u_outq at -0.067 ns, the 65 sym_ready capture registers at -0.062 ns and the 37 rx_*
capture registers of u_code at +0.071 ns.

The tree step now places the first buffer of each clock beside its pin (flow/cts.tcl).
Its effect on the layouts of release 2.1 is given in run 45. The larger leaves are left
as they are.
