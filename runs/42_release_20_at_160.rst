.. ============================================================================
.. 42_release_20_at_160.rst  Release 2.0 layout timed at 160 MHz
.. ============================================================================

##################################################
Run 42: the release 2.0 layout at 160 MHz
##################################################

Before any change for the 160 MHz grade, the routed layout of release 2.0 (the DEF of
run 40) was timed at 6.25 ns and 12.5 ns by sign-off's timing checks with the grade's
configuration (signoff run signoff/td_rake_160.toml --only timing). Setup, hold, clock,
constrained and sdc checks passed. The exceptions check failed: it found no reason
comment for the set_max_delay at line 111 of the functional constraints. That file was
edited while the run read it (the reset bounds of section 22.4), so the line that the
check read may not be the one that timing read; the cause was not shown. With the
finished constraints the check passes on both layouts of release 2.1 (runs 45 and 48).

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=6.25 setup_slack_ns=0.050886 hold_slack_ns=0.1006
   setup_slack_func_slow_1p08V_125C_ns 0.050886   setup_slack_shift_slow_1p08V_125C_ns 2.947291
   clock_latency_ns 2.1898  clock_skew_ns 0.3244  port_skew_ns 0.1880

The worst func path at the slow corner runs into MRC 0's unit gate enable
(u_mrc[0].u_mrc.unit_enable, +0.051 ns); the core_rst_n bound into the core-side
synchronizer, then still 7.5 ns, kept +0.702 ns, and the release of the core reset
+0.829 ns of recovery at MRC 3.

The worst path of each class was then timed with make path-classes
(scripts/path_classes.txt) on the same database and sign-off's parasitics, at each
corner in a session of its own. These figures come from the kit's cell Liberty
(libs.ref, revision 0.1.4), which the flow and the project's own checks read. Sign-off
reads the copy of the flow platform (revision 0.1.3), and the kit's copy is up to 3%
slower per cell: on MRC 0's unit enable it gives -0.140 ns where sign-off gives +0.051
ns. The core_rst_n row is timed against the new bound of one core_clk period
(specification, section 22.4).

======================  ===========  ==========  ===========  ==========
Class                   Setup slow   Hold slow   Setup fast   Hold fast
======================  ===========  ==========  ===========  ==========
rx_inputs               +0.679       +0.317      +1.955       +0.089
sym_ready               +0.262       +0.416      +1.947       +0.133
sym_outputs             +1.936       +0.369      +2.693       +0.077
s_axi_inputs            +2.874       +0.351      +4.317       +0.094
s_axi_outputs           +0.255       +0.352      +0.806       +0.108
ready_cut               +0.255       +0.384      +0.806       +0.119
core_sync_bound         -0.577       none        +1.104       none
axi_rst_n_bound         +2.166       none        +2.756       none
core_to_axi             +0.840       +1.567      +1.919       +0.534
gate_enables            +6.137       +1.253      +7.431       +0.470
sram_read               +0.278       +4.721      +3.949       +1.677
mrc                     -0.141       +0.464      +3.534       +0.135
combiner                -0.193       +0.525      +3.545       +0.151
filter                  -0.040       +0.478      +3.574       +0.160
fingers                 +0.082       +0.324      +3.686       +0.114
code                    -0.015       +0.317      +2.270       +0.089
output_queue            +0.262       +0.416      +1.947       +0.133
core_reset_release      +0.749       +2.022      +3.956       +0.736
axi_reset_release       +9.933       +1.325      +11.421      +0.439
======================  ===========  ==========  ===========  ==========

gate_enables are the GATE pins of the clock gates, whose enable registers sit beside
them (section 13.3), so their paths are short; the binding enable paths end at the
enable registers and count among the MRC, filter and finger classes.

So the RTL of revision 3 fits 160 MHz without a pipeline stage. Against the kit's
Liberty the MRC, combiner, filter and code classes miss by up to 0.19 ns, which the
flow's repair at 6.25 ns is expected to close, and the core_rst_n path into the
synchronizer misses the new bound by 0.58 ns through its ten slew buffers. The first
synthesis of the grade at 6.25 ns (before the changes of run 44) gave 42,784 cells, 273
more than at 7.142 ns, and a trial layout of it routed with +0.190 ns of setup and
+0.081 ns of hold by the router's extraction in 3.5 minutes.

Not run here: the function, logic, layout and deck checks, which do not depend on the
period, and the power of the grade (run 44).
