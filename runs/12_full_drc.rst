.. ============================================================================
.. 12_full_drc.rst  DRC with the deck's extra rules on the run 09 layout
.. ============================================================================

##################################################
Run 12: DRC with the extra rules, run 09 layout
##################################################

The configuration leaves the kit deck's extra rules out, as the sign-off command does
by default for a design of over 10,000 cells, so run 10 checked the main rules only.
The drc check was run once more on the same GDS, from an uncommitted copy of
signoff/td_rake.toml that differs only in ``extra_rules = true`` under [decks]
(``signoff run COPY --only drc``, four threads). It passed in 69 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4136 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist (the kit's)
           note: density was not checked

   gds/wires  pass  0 shapes of the database are missing from the GDS
   gds/cells  pass  0 cells differ between the GDS and the database
   deck       pass  ran 862 KLayout rules

Density was not checked. The block carries no metal fill, which the modem's top level
adds, so the density rules would only report the missing fill.
