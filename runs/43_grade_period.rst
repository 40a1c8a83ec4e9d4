.. ============================================================================
.. 43_grade_period.rst  The 140 MHz grade from the grade's period, unchanged
.. ============================================================================

##################################################
Run 43: the grade's period gives the 2.0 layout
##################################################

The functional constraints now take core_clk's period from CORE_PERIOD_NS, which the
Makefile reads from the func mode of the grade's sign-off configuration (commits 15b50da
and 7707047). The constraints file, the Makefile's stage hashes and the sign-off
configurations changed, but nothing that the layout reads at 140 MHz should have. To
show it, a clean clone of commit 7707047 built the 140 MHz grade from RTL to the routed
DEF with an empty build folder (make GRADE=140 route, four threads, 3 min 40 s).

::

   f77fbff75c86b50eab477350333d2127fd04f630d47aa1be6fa0d0c16f56f922  build/td_rake/final.def

The DEF is that of runs 37 and 40 byte for byte. The later changes of release 2.1 (the
reset bounds of section 22.4 and the first clock buffer by its pin, run 45) change the
140 MHz layout, which is therefore laid out and signed off again in release 2.1.
