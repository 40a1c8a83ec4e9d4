.. ============================================================================
.. 41_reset_clear.rst  Clear of the symbol port by core_rst_n, timed
.. ============================================================================

##################################################
Run 41: the symbol port's clear on core_rst_n
##################################################

Section 21.4 of the specification estimated that the asynchronous clear of the symbol
port reaches the pins some 2 ns after core_rst_n, and said that no check timed it,
because timing leaves the flops' reset-to-output arcs out. Run 41 timed it on the
routed database of run 37, whose DEF is that of the release run 40, with the router's
extraction and 5% on-chip variation, one corner a session (scripts/reset_clear.tcl,
make reset-clear, after the release run). The session turns the reset-to-output arcs
on and asks for the cleared value at the symbol pins, with their 2.9 ns output delay, at
the second core_clk edge after the axi_clk edge from which core_rst_n falls at its
latest, 4.0 ns.

::

   corner  edge  worst_port      arrival_ns  slack_ns
   slow    2     sym_channel[1]  10.360      2.667
   fast    2     sym_channel[1]  6.695       5.238
   RESET CLEAR PASS

The path runs from the pin through ten slew buffers to the core-side synchronizer, its
reset-to-output arc, the mux of the test bypass, the reset tree and the reset-to-output
arc of the output flop: 5.3 ns from the pin at the slow corner, not 2 ns. Asked for the
first edge (CLEAR_EDGE=1), the same check fails, as it must.

::

   slow    1     sym_channel[1]  10.360      -4.475
   fast    1     sym_channel[1]  6.695       -1.904
   RESET CLEAR FAIL

So the port can change at the first core_clk edge after the fall for any fall time in
the window, and is a clean 0 from the second edge on. The specification (section 21.4),
the interface specification (section 9) and the integration notes (section 6) now say
so, and the requirement that the deinterleaver be reset with core_rst_n, or ignore that
first edge, stands. make signoff now runs make reset-clear among the own checks. The
release run 40 did not run it; it ran here on the same layout.
