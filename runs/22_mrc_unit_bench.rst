.. ============================================================================
.. 22_mrc_unit_bench.rst  MRC unit bench and the pair replacement fault
.. ============================================================================

############################################
Run 22: MRC unit bench and pair replacement
############################################

An earlier unit-bench scenario of the MRC that moves fingers had given two transfers
that differed from the model, and its cause had not been found. That bench was not kept,
so a new one was written (tb/unit/, ``make mrc-unit``): the four MRCs and the output
queue, driven at their ports from a trace of the model (model/rake_model.py) with the
top level's timing of strobes, positions, job queues and the combiner. It checks every
push and every MRC_STATUS read. All testbench runs pass through it, and on 80 random
seeds it gave the same pass or fail as the top-level bench. These runs were made on the
RTL just before the fix and on the fix, before the layout of run 16.

============================================  ================  ================
Random finger moves, seeds 1 to 3000          RTL before fix    RTL with fix
============================================  ================  ================
Refused by the model as timing-dependent      9                 9
Simulated                                     2,991             2,991
Seeds that pass                               2,728             2,991
Wrong transfers                               4,722             0
============================================  ================  ================

Every wrong transfer was at a symbol where the model replaces a finger's pair. A finger
that is disabled and enabled again at a larger code delay has no guard, and can dump a
symbol whose first pair still waits. A stored pair was overwritten in the SRAM, as the
model does, but a second pair that met the sum of the close pointer P was added to it.
In seed 31, on channel 0 with P = 384, finger 2's first pair (12, -3) was already in the
sum (3, -8) when its new pair (0, 0) arrived at cycle 39059 and was added, so the RTL
pushed fe01 against the model's fffe. The top-level bench failed the same way on that
stimulus.

The fix (commit db64868) writes every pair that is not dropped, including one added
directly, and makes a pair of P whose finger is already flagged re-read the sum from the
SRAM once its reads are in. The reassign run gained a phase in which finger 3 leaves and
returns later than the latest finger. It stops at the error limit on the RTL before the
fix (24 of its 1,024 transfers wrong in the unit bench) and passes with it, and the
latency (26 cycles) and pair interval (4.0) are unchanged. The unit bench covers six
fingers only, and its random seeds hold no CH_CFG restarts, which the collide run covers.
