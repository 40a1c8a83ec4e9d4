.. ============================================================================
.. 05_first_route.rst  First routed block at FINGERS = 6 and its power
.. ============================================================================

#########################################
Run 05: first routed block and its power
#########################################

The lean RTL at FINGERS = 6 (commit bdb7b3d, with the back-end scripts of commit
e482bab) went from synthesis to GDS in six minutes (four threads, eight for routing). Routing left no
violation, and the router's slow-corner estimate was +0.684 ns setup and +0.062 ns
hold. The placed slack, before any repair at placement, was -0.947 ns. The worst paths
ran from u_regs.ch_cfg at the west edge into the fingers' step logic, and from
u_code.chip_number and u_outq into the MRCs in the corners.

Power on the routed netlist with the router's SPEF, at the typical corner, from the
bench runs simulated on that netlist, missed both targets:

==========  ===========  ==============  ========
Load        Cells (mW)   Share of full   Target
==========  ===========  ==============  ========
idle        1.452        26.3%           15%
partial     2.424        43.9%           40%
full        5.525
==========  ===========  ==============  ========

Power per instance in the idle run showed the cause. The 30 buffers of the ungated
core_clk tree drew 0.968 mW of the 1.453 mW. The unit clock gates had been placed in
their units, so the ungated tree reached every corner of the die.

The full sign-off run on this block was stopped after about 25 minutes, once the next
layout was ready. Up to then every check passed except two. electrical failed
port_buffers, because the scan_out pins were driven by their test_mode gates with no
buffer. clocks failed port_skew in the shift mode, with 20 registers 0.620 ns after the
mean arrival against 0.600 ns.

The following fixes went into run 06.

* The unit clock gates, their enable flops and the other root flops of core_clk are
  held in a small region at the core centre (commits 8f67a36 and the one after).
* Each finger registers the channel lengths and Walsh rows from the strobe, and setup
  is repaired at placement after the reset nets are rebuilt as trees.
* A buffer drives each scan_out pin.
