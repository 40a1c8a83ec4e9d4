.. ============================================================================
.. 59_release.rst  Release run of release 2.3
.. ============================================================================

##############################
Run 59: release run of 2.3
##############################

The release run is ``make signoff`` on a clean checkout of commit 675780f with an empty
build folder (SIGNOFF_CORES=5, 2,163 s). It built both grades from RTL, ran the sign-off
of ``signoff/td_rake.toml`` and ``signoff/td_rake_160.toml`` at the release bars, and
then the own checks on each routed netlist. The routed DEFs are those of run 58 byte
for byte:

::

   6df33604b0dc7d64877aef641b3a8a0018b36be60afc3412ae5db537f49d49a1  td_rake/final.def
   25ae0c60823d2278e842d3ec5ceace18fd989d9bb1c2ed6589ce247b4576d970  td_rake_160/final.def

Sign-off
========

Both grades printed the same verdict:

::

   FAIL  mutants      1 of 2 items passed, 1800 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL td_rake_160 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The draw over all modules left survivors 9, 10, 18, 25 and 27, and the draw of control
logic 92, 96, 97 and 112 (80%, bar 70%). Survivor 7 of the first layouts (run 58) is now
caught by the resets run. Survivor 25 is the missing reset of flag_finger in MRC 2.
flag_finger enters the flags only through row_set, which is gated by flag_set, and
flag_set resets to 0 and is high only in the cycle after a pair is kept, the edge that
also loads flag_finger. The reset value of flag_finger therefore reaches no output.
Sign-off replaces such a mutant when its analysis shows that the change spreads to no
output. That analysis proved it in 10.2 s on the RTL of commit 4109fef (run 58), and on
the RTL of the release it ran out of its 28 s CPU limit in both release runs, so the
mutant counts as a survivor. The change between the two RTLs is the test-mode clear of
the AXI handshake flops (commit ebb7d0b); why it lengthens that proof was not traced.

The project's equivalence check was tried as a stand-in: synthesis of the RTL with
flag_finger unreset in every MRC, against the release synthesis (make equiv-synth). It
ended INCONCLUSIVE, a difference of u_mrc[1].u_mrc.flag_finger[0] under a pairing that
the names do not give, so it proves nothing either way. A port trace of every bench run
(make port-trace) on that RTL equals the release's, as it also does with flag_set left
unreset, so the trace cannot tell such mutants apart and does not stand in either.
Release 2.3 is therefore not signed off. The mutants check passes at the working bars,
where the gate bench counts too (CI). The miss stands in signoff/pending as a row whose
reason starts with 'tool:'. With such a row (key td_rake:mutants:all) a mutants run of
the 140 MHz layout at the working bars passed and only noted that nothing failed under
the row, with exit 0, so the row does not fail CI. CI itself was not run again with the
row in place.

An earlier release run on commit a9c9037, the same RTL and layouts, gave the same
verdict with the same survivors.

Own checks
==========

Every own check passed in both grades. Their figures follow.

======================================  =========================  =========================
Check                                   td_rake, 140 MHz           td_rake_160, 160 MHz
======================================  =========================  =========================
Power, idle / partial of full           12.51% / 32.46%            13.49% / 32.98%
Power, full load                        4.566 mW                   4.623 mW
Flops behind clock gates                99.59%                     99.59%
Clock pin buffers (core_clk, axi_clk)   16.4 um, 9.8 um            21.1 um, 24.7 um
Views, worst model difference           2.7 ps                     2.4 ps
Pin capacitance, core_clk slow / fast   11.6 / 13.0 fF             12.1 / 13.5 fF
Symbol port clear, slow, second edge    +2.348 ns                  +1.590 ns
Acknowledge clear, setup slow           +3.192 ns, rdata[18]       +2.073 ns, write_ready
Acknowledge clear, hold fast            +1.671 ns, rdata[25]       +1.605 ns, rdata[25]
AXI-reset samplers, routed netlist      0                          0
Reset sweep on the routed netlist       2,790 points, no fault     2,790 points, no fault
LEF pins against release 1.1            192, 0 differences         192, 0 differences
======================================  =========================  =========================

make reset-clear-axi found 36 AXI end points in both grades (request, error, rdata,
write_ready and read_ready). The 160 MHz axi_clk pin buffer stands 0.3 um inside the 25
um of make pin-buffers.

Other runs of this release
==========================

CI (``.ci/run`` on a clean clone, empty HOME) passed at commit 675780f in 1,360 s beside
this run, at three sign-off threads, and at commit 7d2ac7d, with the signoff/pending row,
in 883 s with the machine to itself at eight threads. At commit a9c9037 it had failed one item, the start
utilization with spares at 160 MHz (55.09%, over the waiver's 55.05%), which commit
675780f answers.

The DRC deck's extra rules (make drc-full, two threads each) found no marker on the GDS
of both grades, in 4,604 s at 140 MHz and 4,226 s at 160 MHz. They ran on the GDS of the
working checkout, whose DEFs are those above (140 MHz at commit ebb7d0b, 160 MHz at
9ebc763).

make spare-reach, which CI runs at 140 MHz only, was run by hand on the 160 MHz placed
layout of the working checkout: the five fixes of ECO 1 and ECO 2 fit, with 437 spare
gates and flops within 100 um.

The sign-off's patience setting was tried as a way to give the analysis of survivor 25
more time: with patience = 6 in a scratch copy of the configuration, the proof commands
of the mutants check kept their limits of 20 and 28 s of CPU, so that run was stopped
and the setting was not adopted.

The ECO stage with no patch (make eco, 21 s, on the 140 MHz layout above) found 23,802
end points in the frozen and the patched synthesis and 46,142 in the start layout, no
changed end point and an empty patch, and wrote the routed DEF byte for byte.
