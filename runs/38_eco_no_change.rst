.. ============================================================================
.. 38_eco_no_change.rst  ECO stage on the release 2.0 layout with no patch
.. ============================================================================

###############################################
Run 38: ECO stage on release 2.0, no RTL change
###############################################

The ECO stage now starts from the routed layout in build/td_rake and applies the patches
in eco/, of which there are none. Run 38 ran ``make eco`` on the layout of run 37 at
commit 8a6b06c with one change that the run itself called for: scripts/eco_patch.py
stopped with an error when no end point changed, and now writes an empty patch instead.
The copy of the sources equals the sources, so its synthesis equals the layout's.

::

   end points: 23754 in the frozen synthesis, 46046 in the start layout, 23754 in the patched synthesis
   start layout against the frozen synthesis: every shared end point agrees
   changed end points: 0
   patch logic: 0 gates
   spares used: 0

The layout step read the empty patch, touched no net (eco_nets.rpt is empty), ran the
detailed router on the routed database, and wrote a DEF that is the routed DEF of run 37
byte for byte.

::

   f77fbff75c86b50eab477350333d2127fd04f630d47aa1be6fa0d0c16f56f922  build/td_rake/final.def
   f77fbff75c86b50eab477350333d2127fd04f630d47aa1be6fa0d0c16f56f922  build/td_rake_eco/final.def

The stage took 47 s. The next metal fix puts its patch into eco/ and runs the same
targets, with signoff/td_rake_eco.toml for its sign-off. That configuration was not run
here, because nothing changed.
