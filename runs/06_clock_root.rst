.. ============================================================================
.. 06_clock_root.rst  Root clock gates at the centre
.. ============================================================================

##################################
Run 06: root clock gates at centre
##################################

Two layouts tested the clock-root region. In the first, only the unit clock gates and
their enable flops of both clocks were held at the centre. In the second, every flop
on the core_clk root net joined them, and the axi_clk gates stayed beside the AXI slave.
The enable logic of each gate was left out of the unit regions, so the placer could
put it between its sources and the centre. A first attempt that moved the gates after
global placement, with the enable logic still in the units, gave -3.57 ns at placement,
because each enable path then crossed the die twice.

The table below compares the routed blocks. Power is at the typical corner on the
routed netlist with SPEF, with the activity of the bench runs simulated on it.

==================================  ==========  ==========  ==========
Figure                              Run 05      Gates only  All root
==================================  ==========  ==========  ==========
Placed WNS (ns)                     -0.947      +0.660      -1.473
Routed WNS, router estimate (ns)    +0.684      +0.358      +0.725
Routed hold, router estimate (ns)   +0.062      +0.032      +0.078
Idle cell power (mW)                1.452       1.064       0.791
Idle share of full load             26.3%       20.8%       16.4%
Partial share of full load          43.9%       39.6%       35.7%
Full-load cell power (mW)           5.525       5.121       4.817
==================================  ==========  ==========  ==========

Partial load now meets its target. Idle misses 15% by 1.4 points. The placed slack of
the last layout is negative again on one path, u_regs.ch_cfg into the soft-symbol
rounding of u_mrc[1], which the MRC reads straight from the register block; setup
repair after the clock tree closes it. The MRC should register the shift from the
strobe, as the finger now does.

A trial that registered only the soft shift in each MRC from the strobe moved the worst
placed path to the length decode of the same bus (-1.835 ns, u_regs.ch_cfg[18] to
u_mrc[1].command_address). The trial was not kept. Each MRC needs its whole channel
configuration registered at the strobe, and its restart then applies a cycle later.
