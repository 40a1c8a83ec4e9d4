.. ============================================================================
.. 01_first_synthesis.rst  First synthesis and placement at FINGERS = 8
.. ============================================================================

###################################
Run 01: first synthesis and sizing
###################################

The whole RTL at commit 27c4cb1 was synthesized at the slow corner with FINGERS = 8
and taken through floorplan, scan swap and stitching, and placement. Every bench run
passed on that RTL. The netlist held 84,400 cells and 12,605 flops, against about
30,000 cells and 8,500 to 9,500 flops in the plan.

Each unit was then synthesized on its own to find where the cells went. The table
below gives the counts.

===============  ========  ========  =================
Unit             Cells     Flops     Plan (cells)
===============  ========  ========  =================
rake_code        8,912     973       3,500
rake_finger      5,652     966       3,200 each
rake_combiner    7,527     515       2,500
rake_filter      3,855     526       1,200
rake_mrc         3,959     523       600 each
rake_outq        1,466     306       400
rake_regs        1,103     319       800
rake_axi         260       86        400
===============  ========  ========  =================

The finger had one adder for each of its twelve accumulators and muxed every holding
register into the combiner. The code unit's eight 256-to-1 read ports took about 3,100
AND-OR cells. The combiner's job selector muxed 48-bit pairs from every channel of
every finger, and the filter had three separate FINGERS-to-1 read ports on its
estimate store.

Placement at 54% starting utilization gave a die of 2464.80 x 1232.28 um. No finger
region could hold its finger, so all fingers were placed freely. The slow-corner WNS
was -2.583 ns with TNS -292.5 ns. The worst path ran from u_combiner.pair_symbol to
the summer of u_mrc[1] with no register between the die centre and the SRAM corner,
which breaks the plan's rule of a register at each end of a long bus.

The following changes were decided.

* Finger: one shared complex adder over the twelve accumulations of a chip, and an
  in-order job queue, so that the combiner selects one head job per finger.
* Code unit: smaller read ports.
* Filter: one estimate read port.
* MRC and output queue: leaner close logic, and a destination register on the
  combiner-to-MRC bus.

FINGERS is chosen after these changes, from the new counts.
