.. ============================================================================
.. 27_release_10_rebuild.rst  Release 1.0 rebuilt from its commit
.. ============================================================================

#############################################
Run 27: release 1.0 rebuilt from its commit
#############################################

Run 27 checks that release 1.0 stays buildable. It is ``make signoff`` on a clean
checkout of commit 7fdf4a3 with an empty build folder, at ten sign-off threads, on the
same machine and tools as run 26. It took 46 minutes.

The layout came out the same as that of run 20: the routed DEF is the same file, byte
for byte. The project's own checks all passed with the figures of run 20 (scan shift
through eight chains, four-state run, gating, idle 14.49% and partial 35.43% of
4.794 mW, views within 1.9 ps). The sign-off passed 29 checks, the record check against
run 19's figures among them, and failed one:

.. code-block:: text

   SIGNOFF FAIL td_rake (not signed off): 29 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults

   files  fail  5 of 31 locked files are missing or changed: tb/tb_symbol_scoreboard.sv,
                tests/cases/backpressure/expect.hex, tests/cases/partial/expect.hex,
                tests/cases/reassign/expect.hex, tests/cases/saturation/expect.hex

The lock check compares the checkout with the testbench and test cases that are locked
today, and these five files changed after release 1.0, with the latency check of run 21
(commit c773ba3). A rebuild of release 1.0 therefore gives its layout,
views and figures unchanged, but no longer reads SIGNOFF PASS, because the testbench it
was signed off with is not the locked one. Nothing in release 1.0 was changed for it.
