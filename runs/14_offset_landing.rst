.. ============================================================================
.. 14_offset_landing.rst  Bench run offset_landing and the fix for V14
.. ============================================================================

###################################################
Run 14: bench run offset_landing and the V14 fix
###################################################

Review finding V14 (doc/design_review.rst, section 2) is an F_OFFSET write to a finger
that F_ENABLE switches on at the next strobe, landing in t0 to t2 of that strobe. The
bench run offset_landing places such a write in every cycle from t-3 to t+3 and was run
on the RTL of commit 3a8dec7 and on the fix of commit 4c668d6, with the same testbench,
stimulus and expected values (commit a1ff5b4).

1. Cause
========

A finger that is not yet running exports the written offset as its delay at once. The
strobe takes its chip number with the delay of t2, and its code from the last read of
the code port before t2. A write in t0 or t1 opened the port gate only for its own
cycle, so the port's new read came in t2 at the earliest, where the strobe blocks it,
and the strobe combined the new chip with the old code. A write in t2 missed the chip,
but at t3 the finger became active with the written offset in place of the one that
its strobe had used, so the new offset was in use from the next strobe without waiting
for the end of the pilot period.

2. Fix
======

The finger holds the delay it exports through t1 and t2 of a strobe in which it takes
part, and a finger that starts at t3 keeps that delay as its offset in use. A write that
landed in t1 or t2 leaves the change pending. The code port's gate also opens in the
cycle after an F_OFFSET write, so a write in t0 is read again in t1 with the delay that
the strobe then takes. The td_rake Interface Specification, section 8.2, now states the
outcome: up to t0 the new offset is in use at that strobe, and from t1 on it is pending.
The model already gave this, once the generator puts a placed write before or after
the strobe in its command order.

3. Results
==========

The run enables one finger per strobe in two rounds, with the new offset at a pilot
period start and the old one in the cleared history, and reads F_STATUS after the
strobe and F_STATUS, F_EARLY, F_LATE, EST0 and EST1 after 130 more strobes. On commit
3a8dec7 it stopped at the bench's limit of 20 errors. Its first lines were:

.. code-block:: text

   BENCH FAIL offset_landing command 51: read of 188 after strobe 9: expected 00030111 got 00010012 at cycle 1020
   BENCH FAIL offset_landing command 56: read of 1a8 after strobe 10: expected 00030114 got 00010013 at cycle 1098
   BENCH FAIL offset_landing command 204: read of 16c after strobe 140: expected fff70052 got fff5004e at cycle 9674
   BENCH FAIL offset_landing command 205: read of 170 after strobe 140: expected ffda0009 got ffd4000a at cycle 9690
   BENCH FAIL offset_landing command 209: read of 18c after strobe 140: expected fffc0032 got ffebfffb at cycle 9754
   BENCH FAIL offset_landing command 245: read of 148 after strobe 145: expected 00020123 got 00010022 at cycle 10324
   BENCH FAIL offset_landing command 383: read of 12c after strobe 275: expected 007cffb2 got 007cffb5 at cycle 18740

Finger 3 took the t0 write and finger 4 the t1 write of the first round, and finger 5
the t2 write. In the second round finger 1 took the t0 write and finger 2 the t1 write.
The outcome of each placement is listed below.

===========  ======  ==========================================  =========  =========
Landing      Round   Checked by                                  3a8dec7    4c668d6
===========  ======  ==========================================  =========  =========
t-3 to t-1   1       pilot sums and estimates                    pass       pass
t0           1, 2    pilot sums and estimates                    fail       pass
t1           1, 2    F_STATUS after the strobe, pilot sums       fail       pass
t2           1       F_STATUS after the strobe, pilot sums       fail       pass
t+3          2       F_STATUS after the strobe, pilot sums       pass       pass
===========  ======  ==========================================  =========  =========

All twelve bench runs pass bit-exactly on commit a1ff5b4 (signoff run --only
lock,design,bench). The new run holds 277 strobes and 397 commands and took 0.72 s.

==============================  ===========  ===========
Figure                          3a8dec7      a1ff5b4
==============================  ===========  ===========
Bench runs                      11           12
Bench simulation time           20.2 s       19.8 s
==============================  ===========  ===========

The simulation time is the sign-off command's rtl_simulation_s at four threads, and it
varies with the machine's load by more than the new run adds (22.7 s for the same RTL
and bench as 3a8dec7 in an earlier run).

4. Not checked
==============

No layout was built with this RTL, and coverage, mutants and the gate-level runs were
not repeated. A write to a running finger in t1 or t2 of the strobe that ends its pilot
period is still applied at that strobe, which section 8.1 of the interface document
leaves open, and no run places one there.
