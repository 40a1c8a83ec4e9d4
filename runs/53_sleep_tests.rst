.. ============================================================================
.. 53_sleep_tests.rst  Tests of the MRC sleep rule and of the clock pin buffers
.. ============================================================================

###################################################
Run 53: tests of the MRC sleep rule and pin buffers
###################################################

The MRC sleep rule of release 2.2 (specification, section 13.1) lets each MRC keep its
unit gate closed through a strobe that cannot change it. A wrong rule would lose a
restart, a length change, a finger start or a close, so the rule has benches of its own
beside the locked testbench. The review of the change (findings J1 and J2) found them too
weak, and this run records the stronger versions.

make mrc-sleep
==============

tb/tb_mrc_sleep.sv is bound into the block and runs with the idle, partial, workload,
reassign and sleep/reassign runs. Its first checker fails when an MRC sleeps through a
strobe at which its channel is written as enabled and some finger has F_ENABLE set in t1,
or takes more than one idle strobe in four. Its second checker is bound into each MRC and
checks, at t2 of every strobe whose unit gate stays closed, that the unit is at rest, that
no finger runs or has a pair pending on the channel, that no restart is due, that the
length, its decoded forms and the shift equal the register block's values in use, that
the idle limit equals floor_L((k - 255) mod 32768) for the strobe's chip k, and that no
close is due under that limit. Until the next strobe no finger may start on the channel,
and a pair of the channel must never meet a closed gate.

The run sleep/reassign (model/gen_sleep_cases.py, the cases of gen_cases.py unchanged)
sets the channels to lengths 8, 16, 64 and 256, leaves every finger off for 420 chips,
drops all fingers while pairs of channel 3 wait, restarts channels 2 and 0, changes
channel 1 to length 32 and shift 2 and channel 3 to shift 3 while they are disabled, and
brings the fingers back, the latest by an F_ENABLE write that reaches its register in t1
of a strobe at which it starts a channel 0 symbol. It checks 791 to 900 slept strobes in
each MRC.

Each of the one-line changes of the rule below passed the bench of commit 63b779b and
make port-trace, and fails the bench of commit 8cedcaf at 140 MHz, with these first
lines:

==================================  ===============  =======================================
Change in rtl/rake_mrc.sv           Run              First failure
==================================  ===============  =======================================
~step_next removed                  idle             MRC 0 slept through the strobe of chip
                                                     7: idle limit fe0 held, fe1 due
step test one strobe early          idle             the same
~ch_restart_next removed            sleep/reassign   MRC 2, chip 710: restart due
~config_moves removed               sleep/reassign   MRC 1, chip 740: length 1 held, 2 in use
~rb_write removed                   sleep/reassign   MRC 0, chip 1195: a finger started on
                                                     the channel
==================================  ===============  =======================================

The first checker alone already caught the two survivors of the sign-off draw in the new
logic (commit 63b779b): survivor 10 (the finger-enable term of channel_assigned stuck at
0, MRC 0 to 3 slept through the strobe at 130,016.539 ns of reassign) and survivor 27
(~limit_stale inverted, 239 of 239 idle strobes taken). The sign-off draw does not run
this bench, so both stay survivors there (run 56).

The catch of the ~rb_write change rests on a choice that the Interface Specification
leaves open: an F_ENABLE write that lands in t1 takes effect at the same strobe only
when the finger's unit clock runs, so sleep/reassign writes the same offset just before,
and the model is told the same-strobe outcome. If the RTL changes that choice, the run's
expected output changes with it. The close pointer and the idle limit count 8-chip steps
in 12 bits and are compared over half their range (2,048 steps, 16,384 chips). No run
reaches that: sleep/reassign holds 1,803 chips, and the longest run of the bench,
resets, about 2,200.

On the release RTL (commit a5c4cc6) make mrc-sleep passes at both grades, with the
counts below at 140 MHz (at 160 MHz the idle window holds 237 strobes and reassign takes
1,127 of 1,244), and make port-trace gives every one of its 15 runs the same as release
2.1, cycle by cycle, at both grades.

===============  ===========================  ===================================
Run              Strobes slept through, each  Strobes taken
===============  ===========================  ===================================
idle             262                          30 of 239 in the idle window
partial          0 (MRC 0), 437 (MRC 1 to 3)  428 of 428 (MRC 0), 53 (MRC 1 to 3)
workload         0                            428 of 428
reassign         244                          1,130 of 1,263
sleep/reassign   791 to 900                   902 to 1,002 of 1,731
===============  ===========================  ===================================

::

   idle: mrc sleep: MRC 0 slept through 262 strobes, 0 faults
   idle: mrc sleep: MRC 0 took 30 of 239 strobes, 0 missed
   sleep/reassign: mrc sleep: MRC 0 slept through 791 strobes, 0 faults
   MRC SLEEP PASS
   sleep_reassign: same, 207261 cycles

make pin-buffers
================

make pin-buffers reads the routed DEF and requires each clock pin's net to reach one cell
pin, a buf_8 within 25 um of the pin (finding J8). It passes on both layouts of run 51
(core_clk 15.9 and 15.5 um, axi_clk 14.7 and 14.6 um). With the core_clk buffer moved to
the root region in a copy of the 140 MHz DEF it fails:

::

   core_clk   core_clk_pin_buffer      sg13g2_buf_8        973.5 um
   FAIL: core_clk: core_clk_pin_buffer stands 973.5 um from the pin, over 25 um
   PIN BUFFERS FAIL

The script's tests in CI also cover a shared net, a smaller buffer and a missing pin.
