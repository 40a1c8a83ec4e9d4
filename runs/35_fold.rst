.. ============================================================================
.. 35_fold.rst  Revision 3 folded into the sources
.. ============================================================================

#######################################
Run 35: revision 3 folded into the RTL
#######################################

Release 2.0 starts from sources that carry revision 3 themselves. The seven patches of
ECO 1 and ECO 2 were applied to the tree of commit 3b796dc and the results became the
project's files (commit 0a483d6): rtl/ (patches 01 and 04), the model and its tests (02
and 06), tb/ and tests/cases/ (03 and 07) and the constraints (05). tb/ and
tests/cases/ then equal the locked testbench of revision 3 file for file. The only edit
after the patches wrapped one long line of rake_axi.sv.

The synthesis of the folded RTL was compared with the synthesis of the patched copy at
commit 76b3c3e, which make eco-synth wrote there (the build of run 32), with the equivalence
check of one netlist against another.

.. code-block:: text

   make synth
   make equiv-synth EQUIV_BEFORE=<build of 76b3c3e>/td_rake_eco2/synth.v

::

   0c71a1e20460d184535448bafc8411ccb6984d8e6a39a0c29c0a7ab71662c241  build/td_rake/synth_equiv/in/reference.v
   0c71a1e20460d184535448bafc8411ccb6984d8e6a39a0c29c0a7ab71662c241  build/td_rake/synth_equiv/in/netlist.v
   Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4
   equivalence exit 0

The two netlists are the same file, and the proof passes with the four SRAMs compared at
their pins. The same target with the synthesis of revision 2 (the ECO 1 copy of run 32)
as EQUIV_BEFORE fails, as it must, and names the 87 end points that ECO 2 changed.

::

   Verdict: NOT-EQUIVALENT (exit 1)
   Found difference for PO: s_axi_arready (index 0)
   diagnosis: points that differ, with registers paired by name or behaviour (87): s_axi_arready,
   s_axi_awready, s_axi_wready, u_axi.u_gate_response.u_cell:input and 83 more

The synthesis reports 42,511 cells, 11,079 registers and 1,129,772 um2 with the SRAMs,
as for the ECO 2 copy. The lock check passed on the folded tree (3 of 3 items).

The first CI run of the fold commit 0a483d6 was not valid: a run started before a
rewrite of the commit kept running in a folder that was deleted and cloned again under
it, so two runs wrote into one build folder and the sign-off step stopped with files
that it had not written (SIGNOFF ERROR). Both were stopped, and .ci/run on a fresh clone
of 0a483d6 then passed in 837 s at eight threads.
