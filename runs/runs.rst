.. ============================================================================
.. runs.rst  Table of td_rake implementation runs
.. ============================================================================

#################
td_rake Run Table
#################

Each run that decided something has a record in this folder. The table below lists
every run with the stage it reached and its main figures. Slack is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.2 ns setup uncertainty. Area is the standard-cell
area of the netlist at that stage, without the four SRAMs (283,400 um2).

=====  =======================  ========  ===========  ==========  =========  ========  =========  ==========  ===============
Run    Commit (RTL)             FINGERS   Stage        WNS (ns)    TNS (ns)   Hold      Overflow   DRC         Cells / area
=====  =======================  ========  ===========  ==========  =========  ========  =========  ==========  ===============
01     27c4cb1                  8         placement    -2.583      -292.5     n/a       n/a        n/a         84,400 cells
=====  =======================  ========  ===========  ==========  =========  ========  =========  ==========  ===============

Records:

* 01_first_synthesis.rst: first synthesis and placement of the whole RTL, and the
  decision to slim the finger, code unit, combiner, filter and MRC.
* 02_filter_front_end.rst: the mutation check's reference simulation failed, which
  exposed a front-end reading of the filter's estimate write.
