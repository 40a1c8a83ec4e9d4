.. ============================================================================
.. 02_filter_front_end.rst  Filter estimate write read differently by synthesis
.. ============================================================================

##########################################
Run 02: mutation check reference failure
##########################################

The first mutation run (sign-off check mutants, on the RTL of commit 27c4cb1)
stopped before drawing any mutant, because the unmutated design, as the synthesis front
end reads it, failed the workload run:

.. code-block:: text

   error run: with no mutant on, run test=workload of tb_td_rake does not pass on the
   RTL as Yosys reads it: BENCH FAIL transfer mismatch on channel 0 index 62:
   expected 28ff got 06f7 at cycle 29946 (dump strobe 260)

Each unit was then replaced in turn by its front-end reading, in the simulator build
of the testbench. Only rake_filter failed. A unit harness that drove the RTL and its
reading side by side showed the estimate store diverging at the first pilot update:
the RTL wrote all four 12-bit components, and the reading wrote only the first. The
store's write used a variable part-select on the left of a flop assignment
(entry[12*write_part +: 12] <= value).

The write now selects one of four fixed slices with a case statement. With that
change, the filter's front-end reading passes the partial and workload runs, and the
whole bench passes. Synthesis reads the same front end, so without the change the
netlist would have lost three of the four estimate components. The rule was passed to
every RTL author: no variable part-select on the left of a flop assignment.
