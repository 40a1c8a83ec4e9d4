.. ============================================================================
.. 54_full_drc.rst  DRC deck's extra rules on the release 2.2 GDS
.. ============================================================================

##################################################
Run 54: extra DRC rules on the 2.2 GDS
##################################################

The release run leaves the DRC deck's extra rules out, as at every release of over
10,000 cells, and on release 2.1 they did not end within the three hours that sign-off
then allowed (run 49). The full DRC configurations now set patience = 6, a six-hour
time-out. make drc-full ran both configurations on the routed GDS of run 51, in a
checkout of commit c9a3cc7 with copies of both build folders, so that no later build
could change a GDS under the check. Both started at 13:14, at the start of the session,
two threads each, beside the sign-off runs of run 51, their record runs and later the
release run and CI.

Both passed. The deck ran 862 rules in place of the 590 of the release run, and found no
marker. The rule set alone took 175 and 178 minutes on one core, so the earlier
three-hour time-out would not have been met with the check's own steps around it.

::

   make drc-full                   (td_rake, 140 MHz)
   PASS  drc          3 of 3 items passed, 10846 s
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 10511.65 seconds

   make GRADE=160 drc-full         (td_rake_160, 160 MHz)
   PASS  drc          3 of 3 items passed, 11001 s
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 10650.33 seconds

The two other items hold the GDS to the database: 0 shapes missing and 0 cells differing
in both grades. The release run wrote each GDS again from the same DEF (run 56). The files
differ from those checked here only in the time stamps of their library and cell
records (1,344 and 1,362 bytes), and KLayout's layout comparison (LayoutDiff) finds the
checked and the released layouts identical in both grades.

::

   checked   4056d4562d971289ffb691962d6d7fe758c3c0e164837f08a363761d69aa0d86  td_rake/final.gds
   released  0078c51b7e123a742fd3cc86c43a96e48fc52caff22849096511a0151c7c0207  td_rake/final.gds
   checked   2e50583e4ae347fff72ac4ab719baf5e0c2cbff564bad238611a323db24a4a63  td_rake_160/final.gds
   released  8d35a989893f74404d2636392feea2717d35de14af0acd568ebee288a3788794  td_rake_160/final.gds
   identical layouts   (both grades)

Density was not checked, since the block carries no fill.
