.. ============================================================================
.. 49_full_drc.rst  DRC deck's extra rules on the release 2.1 GDS
.. ============================================================================

##################################################
Run 49: extra DRC rules on the 2.1 GDS
##################################################

The release run leaves the DRC deck's extra rules out, as at every release of over
10,000 cells, and its DRC passed on both GDS with the other rules (run 48). make
drc-full runs the extra rules on the routed GDS of each grade (signoff/td_rake_full_drc.toml
and signoff/td_rake_160_full_drc.toml, two threads each). Both ran on the GDS of run 45,
which the release run wrote again from the same DEFs, started at 07:39 and 07:44, beside
the record runs of run 45, the release run and two CI runs.

Neither finished. KLayout's run of the extra rules, which uses one core, had not ended
after the three hours that sign-off allows a tool, and the check ended with an error:

::

   ERROR drc          2 of 3 items passed, 11116 s   (td_rake)
   ERROR drc          2 of 3 items passed, 11104 s   (td_rake_160)
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The two items that passed compare the GDS with the database (0 shapes missing, 0 cells
differing). On release 2.0 the same rules took 157 minutes on an idle machine and found
no marker (run 37). A run that cannot finish is no pass, so the extra rules are not
checked on the GDS of release 2.1. Both configurations were set to patience = 2, and both
runs were started again at 10:58 at commit ba933ba on a machine with nothing else to do.
That machine was shut down before they ended, and no result of them was kept, so the
extra rules stay unchecked on the GDS of release 2.1.

The message of the first runs shows that sign-off had used a patience of 3 of its own
accord, so a setting of 2 would have shortened the time-out to two hours. The
configurations now set patience = 6, a six-hour time-out, and run 54 gives the extra
rules on the GDS of release 2.2.
