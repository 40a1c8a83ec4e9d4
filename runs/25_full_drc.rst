.. ============================================================================
.. 25_full_drc.rst  DRC with the deck's extra rules on the release 1.1 layout
.. ============================================================================

###########################################################
Run 25: DRC with the extra rules, release 1.1 layout
###########################################################

The whole sign-off leaves the kit deck's extra rules out, as every release of over
10,000 cells does, and they had not run on any layout since run 09 (run 12). Run 25 ran
them on the GDS of the unit-region layout, the one built by run 24 at commit d802836,
whose routed DEF is the same, byte for byte, as that of the release run 26. The command
was that of ``make drc-full``:

::

   signoff run signoff/td_rake_full_drc.toml --only drc --out build/signoff/td_rake_full_drc -j 4

signoff/td_rake_full_drc.toml includes the block's configuration and adds
``extra_rules = true`` under [decks]. The run started beside the sign-off of run 24 and
took 78 minutes, 70 of them in one part of the extra rules that runs on a single core.
It passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4666 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked

   gds/wires  pass  0 shapes of the database are missing from the GDS
   gds/cells  pass  0 cells differ between the GDS and the database
   deck       pass  ran 862 KLayout rules

The deck ran 862 rules, against the 590 of the whole run without the extra rules (run
24). No marker was found, so nothing needed a fix. The SRAMs are the kit's black boxes and
were not checked inside. Density was not checked: the block carries no fill, which the
modem's top level adds, so the density rules would only report the missing fill. The
td_rake Integration Notes, section 10, leave the fill and its density check to the chip
level.
