.. ============================================================================
.. 07_first_signoff.rst  Whole sign-off run on the pre-lean layout
.. ============================================================================

##########################################
Run 07: whole sign-off of the first layout
##########################################

The back-end scripts were developed on a frozen copy of the RTL of commit 9ca941b, from
before the unit restructuring of run 03, built at FINGERS = 6 with the vectors
generated for six fingers. That netlist held 67,395 synthesized and 79,411 placed
cells, on a die of 2260.32 x 1130.22 um. The layout was taken through the clock tree,
routing, GDS and views, and the whole sign-off ran on it twice.

The first run failed structure, crossings, electrical, slack and drc. The table below
gives each failure and its fix.

=============  ===================================================  ===========================================
Check          Failure                                              Fix
=============  ===================================================  ===========================================
structure      constant s_axi_bresp[0], s_axi_rresp[0]; unread      [[allow]] entries with the specified reason
               byte-address and AxPROT bits
crossings      resets unlisted in func; 10,166 crossings from the   [[crossing]] reset (func) and other (shift)
               bypassed resets in shift
electrical     a scan_en buffer at 313.4 fF against 300 fF; 116     case analysis lifted for the design-rule
               ports with no buffer                                 repair; port buffers
slack          shift hold from scan_in (-0.08 ns) and to            hold repair in the shift mode (shift.tcl)
               scan_out[2] (-1.145 ns)
drc            two NW.b1 markers at the inner corners of the        a 5 um blockage at each such corner
               north SRAMs
=============  ===================================================  ===========================================

The second run, with the extra rules of the DRC deck, passed 28 checks and failed
two: mutants (22 of 30 drawn) and record, because runs/signoff.csv did not exist yet.
Its main figures are below.

==========================  =====================
Figure                      Value
==========================  =====================
Setup slack, func, slow     +0.334 ns
Hold slack, func, fast      +0.095 ns
Hold slack, shift, fast     +0.087 ns
Static IR drop              1.09% (VDD), 1.03% (VSS)
DRC markers                 0, extra rules included
Router violations           0
Power (workload, typical)   4.33 mW, clock 1.87 mW
Utilization                 64.5%
==========================  =====================

The DRC check took 5,960 s of the 100-minute run, nearly all of it in the extra rules
on one core. Later runs leave the extra rules out, as a release of over 10,000 cells
does.
