.. ============================================================================
.. README.rst  Patches of a metal-only fix
.. ============================================================================

===================
Metal-only patches
===================

A logic fix of a released layout is made in the metal layers alone. Its RTL, model,
test and constraint changes go into this folder as patches (``NN_name.patch``), which
``make eco-tree`` applies in name order with ``patch -p1`` to a copy of the sources in
``build/td_rake_eco/tree``. The ECO stage then builds the fix from spare cells on the
routed layout in ``build/td_rake`` (td_rake Rake Demodulator Specification, sections 19
to 21), and ``signoff/td_rake_eco.toml`` signs it off. The folder holds no patch for
release 2.0. The patches of ECO 1 and ECO 2, which made releases 1.2 and 1.3, are in the
tree at commit 76b3c3e.
