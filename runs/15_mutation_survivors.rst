.. ============================================================================
.. 15_mutation_survivors.rst  Tests for the survivors of the mutation check
.. ============================================================================

#####################################################
Run 15: tests for the survivors of the mutation check
#####################################################

The mutation check of commit 22de203 (same RTL and testbench as run 11) left three
survivors in the drawn set and six in the control set, and one of its catches rested on
a five-cycle window. Commits 441f4d5 and 5f0823c added tests for them, and commit
6d6471f wrote the gate rules that the new tests check into the td_rake Rake
Demodulator Specification, section 13.1. The checks lock, design, bench and mutants
were then run again at four threads. No RTL changed.

===================================  ================  ===============
Figure                               Before (22de203)  After (6d6471f)
===================================  ================  ===============
Mutants, all                         27 of 30 (90%)    28 of 30 (93%)
Mutants, control                     14 of 20 (70%)    17 of 20 (85%)
Main bench alone, all / control      27 / 14           27 / 15
Bench simulation (rtl_simulation_s)  22.2 s            25.6 s
resets run                           129,110 cycles    222,114 cycles
===================================  ================  ===============

The bench simulation time is that of the eleven main runs. The gate bench adds its idle
and AXI runs, about 65,000 cycles, which the mutation check repeats but the bench check
does not time. Both times depend on the machine's load.

1. Restart and core reset in a burst of closes
==============================================

The core reset of the resets run fell 61 cycles after a dump strobe, inside the five
cycles in which channel 0 reads its stored pairs, and it alone caught a lost reset of
the MRC's read stage (mutant 1). A restart applied while reads are in flight (mutant 94)
was never caught, because no run restarted a channel with reads in flight.

The resets run now holds sym_ready low until the output queues of all four channels are
full, with six fingers 16 chips apart, and then releases it. Each MRC closes a symbol
about every 11 cycles and reads the stored pairs of the next one in about six of them,
one cycle later per channel. A restart of every channel, applied in t3 with the fingers
stopped at the same strobe, and a core reset are each placed at 16, 20 and 24 cycles
after the release, so that every MRC meets them with reads in flight at least once,
whatever the phase of its reads. Nothing may leave the port afterwards. Mutant 1 is now
also caught at 20 and 24 cycles, and mutant 94 at 24 cycles, by a transfer after the
restart.

2. Unit clock gates
===================

A finger wake term stuck at 1 (mutant 17), the MRC's busy term stuck at 1 (96) and a
lost reset of the MRC's unit enable (95) change only gate enables, which no port shows.
The specification already required an unassigned finger's gate to stay closed, and its
section 13.1 now also states when the other unit gates must be closed. The testbench
checks these rules in a second configuration (define UNIT_GATE_CHECKS, runs idle and
axi), which binds a probe into every clock gate cell, because the cells keep their
instance names in the RTL, in the flattened design of the mutation check and in the
netlists. The sign-off design check refuses a bench that reaches inside the design, so
this configuration is an extra bench. It counts for the mutation and coverage checks
but not at a release, where the control set stands at 15 of 20 (75%). It passed every
one of the eleven runs in both simulators on the unmutated RTL, and it catches all
three mutants in both of its runs.

3. Survivors
============

No port or specified behaviour shows the five survivors, for the reasons below.

* Mutant 9 inverts the clock of one output-queue entry gate. The entry then loads on
  the falling edge of the cycle in which its enable is set, half a cycle early. The
  push word comes from a register that changes only on rising edges, and the entry is
  read only after the rising edge that counts it in, so it holds the same word from
  then on. In zero-delay simulation only a half-cycle path differs.
* Mutant 13 sends a stored pair of finger 4 or 5 on channel 3 that met a read at the
  adder back as finger 0 or 1. Stored pairs of a symbol are read only after its close
  pointer moves, and a close finishes only when no pair of the channel is pending.
  Closes are held from t2 of a strobe until the limit scan ends, and the pairs dumped
  in t4 are pending by then. Only a close finished by t1 can therefore meet a new pair,
  and its six reads at most present their last pair by t12. A channel-3 pair is
  accumulated in steps 6 and 7 of its finger (t10 and t11) and reached the MRC at t21
  at the earliest, with channel 3 alone and an idle combiner (t27 with all channels).
  At six fingers no input reaches the path.
* Mutant 98 inverts the held value of the MRC's limit-valid flag, which then toggles in
  every unit-clock cycle after a scan. A close that waits only for the flag finishes one
  cycle later. Values and per-channel order are unchanged, the latency run still gives
  26 cycles against the limit of 28, and the exact cycle of a transfer is not
  specified.
* Mutant 110 leaves the MRC's drop-gate enable without a reset. The unit clock is
  stopped during a core reset, and at the first unit-clock edge after it the drop
  counter reloads its own value, because its clear and count inputs are reset to 0,
  while the enable is reloaded at the same edge.
* Mutant 111 ties the register block's armed flag to 1 where it opens the bus unit. The
  flag keeps a request that is still high after an AXI or core reset from being run
  again. With the specified minimum reset pulse of two axi_clk periods, the request is
  cleared no later than the core_clk edge at which the core sees the release, in every
  phase of the reset against the clocks. Only a first synchronizer stage that settles
  late could leave it high, which zero-delay simulation never does.

4. Other checks
===============

The coverage check, run on its own at the same commit, gave 99.6% of lines and 98.1% of
branches, as in run 11, with the same figures from the main bench alone. The resets run
of the main bench and the idle and AXI runs of the gate bench also passed on the routed
netlist of run 09 in the simulator, from X, and every probe found its gate there.

The gatesim check itself was not run, because this working copy holds no netlists. The
lock check fails in this working copy, whose shared lock holds a newer limits file than
the branch, and passed in run 11.
