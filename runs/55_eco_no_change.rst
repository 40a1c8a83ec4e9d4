.. ============================================================================
.. 55_eco_no_change.rst  ECO stage on the release 2.2 layout with no patch
.. ============================================================================

###############################################
Run 55: ECO stage on release 2.2, no RTL change
###############################################

The ECO stage starts from the routed 140 MHz layout in build/td_rake, which release 2.2
changed (run 51), so it was run once with no patch in eco/ (make eco, 50 s at commit
a5c4cc6 with the layout of run 51). The copy of the sources equals the sources, and no
end point changed.

::

   end points: 23762 in the frozen synthesis, 46062 in the start layout, 23762 in the patched synthesis
   start layout against the frozen synthesis: every shared end point agrees
   changed end points: 0
   patch logic: 0 gates
   spares used: 0

The layout step touched no net and wrote the routed DEF of the 2.2 layout byte for byte.

::

   f4299c1d1fe3e5737402d2504b0eb890fe5abb3fab505a7f9bcfb1099b598ac9  build/td_rake/final.def
   f4299c1d1fe3e5737402d2504b0eb890fe5abb3fab505a7f9bcfb1099b598ac9  build/td_rake_eco/final.def

The ECO configuration (signoff/td_rake_eco.toml) was not run, because nothing changed.
The 160 MHz grade still has no ECO stage or configuration of its own.
