.. ============================================================================
.. 47_eco_no_change.rst  ECO stage on the release 2.1 layout with no patch
.. ============================================================================

###############################################
Run 47: ECO stage on release 2.1, no RTL change
###############################################

The ECO stage starts from the routed 140 MHz layout in build/td_rake, which release 2.1
changed (run 45), so it was run once more with no patch in eco/ (make eco, 39 s). The
copy of the sources equals the sources, and no end point changed.

::

   end points: 23754 in the frozen synthesis, 46046 in the start layout, 23754 in the patched synthesis
   start layout against the frozen synthesis: every shared end point agrees
   changed end points: 0
   patch logic: 0 gates
   spares used: 0

The layout step touched no net and wrote the routed DEF of the 2.1 layout byte for byte.

::

   f8087fca13afb8b88ced7b5f817251078f665b1020a36684f01204927accd6b8  build/td_rake/final.def
   f8087fca13afb8b88ced7b5f817251078f665b1020a36684f01204927accd6b8  build/td_rake_eco/final.def

The ECO configuration (signoff/td_rake_eco.toml) was not run, because nothing changed. A
metal fix of the 160 MHz grade would need an ECO stage and configuration of its own,
which this release does not have.
