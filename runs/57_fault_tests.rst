.. ============================================================================
.. 57_fault_tests.rst  Tests of the six faults of release 2.2
.. ============================================================================

##############################################
Run 57: tests of the six faults of release 2.2
##############################################

Release 2.2 held six faults against the td_rake Interface Specification and the
specification (design review, section 9, K1 to K6). Four show at the ports in simulation,
one is a race between two clears of the AXI reset, and one is a clear that timing never
checked. Each fault got a test of its own, which was run on the RTL of release 2.2
(commit cab64f8) with the tests, model and scripts of commit 0e95d02, and on the RTL of
commit 0e95d02. All runs are at 140 MHz; make mrc-config also ran at 160 MHz.

Results
=======

The table below gives each test with its result on both RTLs.

=====================  ======  ==============================================  ==========
Test                   Fault   Release 2.2 RTL                                 0e95d02
=====================  ======  ==============================================  ==========
mrc-config,            K1      FAIL: symbol 464 of channel 2 repeated where    PASS
stop_length                    480 was due (got edf1, expected 071f at dump
                               strobe 495)
mrc-config,            K1      FAIL: symbol 464 rounded with SHIFT 0 (got      PASS
stop_zero                      b2c4, expected edf1)
mrc-config,            K2      FAIL at gap 105, after a restart and after a    PASS
tb_mrc_shift                   stop: u equal, v 0000 against 00ff and ffff
                               against faf7
filter-timing          K3, K4  FAIL, 4 errors: one job with a mixed ALPHA at   PASS
                               slots t-1, t0 and t1, and the clear at slot t4
                               written over (00610004 ffb40022, expected 0)
axi-reset-race         K5      FAIL: with the request path held past the       PASS
                               accept edge, the earlier payload (0x00C =
                               0x11111111) is written again
async-samplers         K5      FAIL: 46 pins of 46 registers sample a net      PASS
(synthesized netlist)          that axi_rst_n clears asynchronously (request,
                               the whole payload, both gate latches)
reset-clear-axi        K6      passes on the 2.2 layouts: +3.105 ns (140       run 58
                               MHz), +1.132 ns (160 MHz) slow setup
=====================  ======  ==============================================  ==========

make mrc-config runs model/gen_config_cases.py, which writes the stop cases of K1 with
the model, through the testbench, whose scoreboard compares every transfer, and then
tb/tb_mrc_shift.sv, which drives two copies of the block whose CH_CFG[3] writes differ
only in SHIFT and compares their transfers cycle by cycle, with the gap to the next
strobe swept from 101 to 110 cycles. With the load condition of the first mend forced
to 1, make mrc-config fails the two stop cases and passes the shift bench; with the
pushes back on soft_shift, it fails the shift bench (1 error) and passes the stop cases.
The model test of the stop (tests/test_model.py) fails for both stop values on the model
of commit cab64f8.

make filter-timing sweeps the gap after a pilot dump strobe of 30 jobs from 113 to 124
cycles, so that finger 5's last pilot job starts from slot t-1 to t10, once under an
ALPHA write and once under an F_ENABLE write of 0 and then 1. After the change:

::

   ALPHA  gap 122  slot t1    alpha  29  updated  EST0[5] fffe0008 (fffe0008)  ok
   ALPHA  gap 121  slot t2    alpha  29  updated  EST0[5] 0003000a (0003000a)  ok
   CLEAR  gap 119  slot t4    alpha 192  dropped  EST0[5] 00000000 (00000000)  ok
   CLEAR  gap 118  slot t5    alpha 192  from 0   EST0[5] 000affc3 (000affc3)  ok
   filter timing: 25 scenarios, 16407 checks, 0 errors, 374878 cycles

The bench uses seed 3, because with seeds 1, 2 and 5 one component gives the same value
with either ALPHA, and the bench then fails instead of passing a case that it cannot
tell apart.

make async-samplers reads a netlist with the cells' Liberty and fails on a register or
clock-gate latch without the AXI reset's own clear that samples a net which axi_rst_n
clears between edges. Its tests in tests/test_checks.py show it failing on such a
register, on an unknown cell and on a cut netlist. After the change it passes on the
synthesized, placed and routed netlists of both grades. make axi-reset-race forces the
request path or the payload gate path to its value before the fall until 0.5 ns after
the accept edge. It shows the race that K5 describes, and not the metastable case.

Regression
==========

On the RTL of commit 0e95d02 the testbench passed every run of the design and the
continued runs, make port-trace gave the ports of all 15 runs cycle by cycle as release
2.1 (the cases do not stop a channel with a new LENGTH, nor meet a clear or an ALPHA
write with a job queued), and make mrc-sleep, mrc-timing, mrc-unit, power-on,
reset-sweep, counter-strobe, reset-width and the model and script tests passed.
tb/tb_mrc_sleep.sv now takes the length and shift that a slept strobe must hold from the
last value with ENABLE set. The term config_moves of the sleep rule can now change only
at a strobe that also has a restart due, which wakes the unit anyway, so no test can
kill a mutant of that term alone.
