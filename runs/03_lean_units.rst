.. ============================================================================
.. 03_lean_units.rst  Unit restructuring after the first synthesis
.. ============================================================================

############################
Run 03: lean units
############################

Run 01 left the block at 84,400 cells with FINGERS = 8. The finger, the code unit,
the combiner's intake, the filter, the MRC and the output queue were restructured
without any change at the block's ports. Every bench run still passes bit-exactly
against the model, with pair_cycles 4.0 and latency_cycles 26 (24 before).

The table below compares each unit, synthesized alone at the slow corner with
FINGERS = 8, before and after.

===============  ===================  ===================  ==============================================
Unit             Before (cells)       After (cells)        Main change
===============  ===================  ===================  ==============================================
rake_finger      5,829                3,214                one complex adder over twelve steps, job queue
rake_code        8,907                2,444                one read port for every finger, between strobes
rake_combiner    7,826                5,842                one head job per finger at the intake
rake_filter      3,572                2,056                one estimate read port, one 8 x 13 multiplier
rake_mrc         3,853                2,729                close limit by a scan over the fingers
rake_outq        1,472                821                  a gate for each queue entry
===============  ===================  ===================  ==============================================

The new finger folds the rounding bias and the long-code sign into its running sums, so
an accumulator must hold the negated sum plus the bias. Its data accumulators are 18
bits and its pilot accumulators 17 bits (bounds 65,552 and 32,776). The plan's 17 and
16 bits were enough only for its own order of operations, with the sign applied after
rounding.

The latency rose by two cycles. One comes from the MRC's new register on the
combiner bus and one from the finger's steps, which start when every finger's code is
certain. The latest finger's four channels now reach sym_valid 14, 18, 22 and 26
cycles after the dump.

Two hold-outs remain. The MRC stays near 2,700 cells because its 256 written flags per
channel, with their set and clear logic, take about 900 cells. The finger stays near
3,200 cells because about 1,000 of its flops are storage that the function needs.
