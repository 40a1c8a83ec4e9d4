.. ============================================================================
.. interface.rst  Ports, registers and behavior seen at them
.. ============================================================================

#####################################
td_rake Interface Specification
#####################################

=============
1. Design
=============

td_rake takes one chip strobe with two half-chip complex samples from the RX front end
at the chip rate of 1.2288 Mcps, and returns soft-symbol pairs to the deinterleaver
through a valid/ready port. It is configured and observed through an AXI4-Lite slave. The
sample and symbol ports run on core_clk and the AXI4-Lite port on axi_clk, which is
core_clk divided by two with coincident rising edges.

The block comes in two speed grades with the same function, ports, registers and ID, as
the next table shows. Every figure of this document that is given in cycles holds in both
grades, and every port budget in nanoseconds is the same in both.

==============  ============  ============  ============================
Grade           core_clk      axi_clk       Cycles between chip strobes
==============  ============  ============  ============================
td_rake         140 MHz       70 MHz        113 or 114
td_rake_160     160 MHz       80 MHz        130 or 131
==============  ============  ============  ============================

This document specifies what is seen at the ports and registers. The arithmetic that
gives the soft-symbol values is specified in the td_rake Rake Demodulator
Specification, sections 4 to 9, and is bit-exact.

============
2. Ports
============

The ports are listed below in the order of the top module. Budgets are those of the
func mode. They count from the clock edge as it reaches the block's registers, which is
the mean arrival of each clock's tree (td_rake Integration Notes, section 5), so the
modem's registers that drive or take a port must be clocked by a tree balanced to that
arrival. Inputs are assumed to be driven by sg13g2_buf_4, and outputs to carry 10 fF, or
20 fF on the AXI outputs. The minimum input and output delay is 0 ns on all ports. In
shift mode every port budget is 5.0 ns at the 50 MHz test clock.

================  ====  =====  ========  ==================================================
Name              Dir   Width  Clock     Timing budget
================  ====  =====  ========  ==================================================
core_clk          in    1                140 MHz, 7.142 ns (td_rake_160: 160 MHz, 6.25 ns)
axi_clk           in    1                core_clk divided by two, rising edges
                                         coincident with every other core_clk edge
core_rst_n        in    1      axi_clk   active low, input delay 4.0 ns, at power-on also
                                         asynchronous (section 9)
axi_rst_n         in    1                active low, asynchronous assertion
rx_valid          in    1      core_clk  input delay 3.2 ns
rx_chip_phase     in    3      core_clk  input delay 3.2 ns
rx_sample0_i      in    8      core_clk  input delay 3.2 ns
rx_sample0_q      in    8      core_clk  input delay 3.2 ns
rx_sample1_i      in    8      core_clk  input delay 3.2 ns
rx_sample1_q      in    8      core_clk  input delay 3.2 ns
sym_valid         out   1      core_clk  output delay 2.9 ns
sym_ready         in    1      core_clk  input delay 2.9 ns
sym_channel       out   2      core_clk  output delay 2.9 ns
sym_data          out   16     core_clk  output delay 2.9 ns
s_axi_awaddr      in    12     axi_clk   input delay 7.1 ns
s_axi_awprot      in    3      axi_clk   input delay 7.1 ns, not used
s_axi_awvalid     in    1      axi_clk   input delay 7.1 ns
s_axi_awready     out   1      axi_clk   output delay 7.1 ns
s_axi_wdata       in    32     axi_clk   input delay 7.1 ns
s_axi_wstrb       in    4      axi_clk   input delay 7.1 ns
s_axi_wvalid      in    1      axi_clk   input delay 7.1 ns
s_axi_wready      out   1      axi_clk   output delay 7.1 ns
s_axi_bresp       out   2      axi_clk   output delay 7.1 ns
s_axi_bvalid      out   1      axi_clk   output delay 7.1 ns
s_axi_bready      in    1      axi_clk   input delay 7.1 ns
s_axi_araddr      in    12     axi_clk   input delay 7.1 ns
s_axi_arprot      in    3      axi_clk   input delay 7.1 ns, not used
s_axi_arvalid     in    1      axi_clk   input delay 7.1 ns
s_axi_arready     out   1      axi_clk   output delay 7.1 ns
s_axi_rdata       out   32     axi_clk   output delay 7.1 ns
s_axi_rresp       out   2      axi_clk   output delay 7.1 ns
s_axi_rvalid      out   1      axi_clk   output delay 7.1 ns
s_axi_rready      in    1      axi_clk   input delay 7.1 ns
test_mode         in    1                held at 0 in func and at 1 in shift
scan_en           in    1      shift     held at 0 in func, input delay 5.0 ns in shift
scan_in           in    8      shift     input delay 5.0 ns in shift
scan_out          out   8      shift     output delay 5.0 ns in shift
================  ====  =====  ========  ==================================================

In shift mode both clock ports carry the 50 MHz test clock. In the RTL scan_out is 0.
In the scan-inserted netlist each scan_out is the last flop of its chain ANDed with
test_mode, so it reads 0 in functional mode as well.

===============================
3. Neighbor port lists
===============================

The RX front end and the deinterleaver both abut the south edge, and their ports meet
the block in one stretch. The pins are placed west to east in the order below, with
bit 0 of each bus westmost.

=========  ================  =====  ======================  ===========================
Pins       Port              Width  Neighbor                Direction at the neighbor
=========  ================  =====  ======================  ===========================
1          rx_valid          1      RX front end            out
2 to 4     rx_chip_phase     3      RX front end            out
5 to 12    rx_sample0_i      8      RX front end            out
13 to 20   rx_sample0_q      8      RX front end            out
21 to 28   rx_sample1_i      8      RX front end            out
29 to 36   rx_sample1_q      8      RX front end            out
37         sym_valid         1      deinterleaver           in
38         sym_ready         1      deinterleaver           out
39 to 40   sym_channel       2      deinterleaver           in
41 to 56   sym_data          16     deinterleaver           in
=========  ================  =====  ======================  ===========================

=================
4. Sample input
=================

A chip strobe is one core_clk cycle with rx_valid = 1. Strobes must be at least 64
cycles apart, and are nominally 113 or 114 cycles apart at 140 MHz and 130 or 131 at
160 MHz (section 1). The samples and
rx_chip_phase are taken only in the strobe cycle, and the front end may change them
in the next cycle. Each sample is a signed 8-bit complex value. rx_sample0 is the
sample at the start of the chip and rx_sample1 the one half a chip later.

The k-th strobe after the core reset is released carries chip number k, counted modulo
32768 from 0. At each strobe rx_chip_phase is compared with k mod 8, and a mismatch
increments PHASE_ERR. rx_valid is ignored while the core is in reset (section 9).

=======================
5. Soft-symbol output
=======================

A transfer takes place in a cycle with sym_valid = 1 and sym_ready = 1. Once sym_valid
is high it stays high, with sym_channel and sym_data stable, until the transfer. All
three outputs come from registers. The fields of a transfer are listed below.

===============  ==========================================================================
Field            Meaning
===============  ==========================================================================
sym_channel      data channel, 0 to 3
sym_data[7:0]    I, the real part of the soft symbol, signed 8 bits
sym_data[15:8]   Q, the imaginary part of the soft symbol, signed 8 bits
===============  ==========================================================================

Each summed symbol slot gives two transfers on its channel, first the soft symbol u and
then v, the first and second symbol of the transmit-diversity pair. Both are queued
when the slot is closed, v in the cycle after u. Within one channel the transfers
leave in the order in which the symbols were closed, which follows the close pointer
(section 9.3 of the td_rake Rake Demodulator Specification). A channel that has
nothing written for a symbol produces no transfer for it.

The channels are served round robin. Whenever the output register is free, it takes
the next transfer of the first channel that has one waiting, searching from the
channel after the one served last. The two transfers of one slot therefore need not
be adjacent at the port. Because v is already waiting when u leaves, each other
channel is served at most once between them, in the order of that search.

sym_ready may stay low for any time. No soft symbol is ever dropped at the output,
because a closed slot waits in the SRAM until its channel has room. Long back-pressure
therefore shows as dropped pairs (section 11). sym_valid is 0 while the core is in
reset.

======================
6. Register access
======================

The AXI4-Lite slave serves one transaction at a time, with 12-bit byte addresses and
32-bit data. Address bits [1:0] and AxPROT are not used. The slave behaves as follows.

* In idle, s_axi_awready and s_axi_wready rise together, and only when s_axi_awvalid and
  s_axi_wvalid are both high. s_axi_arready rises when s_axi_arvalid is high.
* BVALID and RVALID are held, with their response, until BREADY or RREADY. The next
  transaction is accepted after the response has been taken.
* BRESP and RRESP are OKAY (2'b00) or SLVERR (2'b10).
* An address is mapped when it holds a register of the map in section 7. The registers
  of a finger index at or above FINGERS are unmapped.

A write is judged by the rules below, in this order, and the first that applies gives
its outcome. Only a write that reaches the last rule is accepted, and only an accepted
write clears a counter, clears a guard or restarts a channel (sections 8 and 11).

1. A write with WSTRB other than 4'hF is ignored and answered with SLVERR, at a mapped
   or an unmapped address.
2. A write to an unmapped address is ignored and answered with SLVERR.
3. A write to a read-only register (access RO) is ignored with OKAY. A write to a
   counter (access RC) clears it, with OKAY. A write of 511 to F_OFFSET is ignored with
   OKAY (section 8.2). Any other write is applied, with OKAY.

A read of an unmapped address returns 0 with SLVERR, and a read of a mapped address
returns the register with OKAY. No transfer is accepted at a rising edge of axi_clk at
which core_rst_n is low, and one in flight when core_rst_n falls is answered with SLVERR
whatever its address (section 9).

An access to an unmapped address passes to the core and back like any other, so it
takes as long as a mapped one. It reaches no register, and the registers around it in
the map read as before.

A write has reached its register before BVALID rises. When it takes effect in the
demodulator is given in section 8. A read returns the register as written, even
before the write has taken effect.

6.1 Revisions
-------------

The revision field of the ID register tells the behaviors apart. The table below
lists each revision with the releases of the block that carry it.

==========  ==========  ==========  ==============================  ===============================
Revision    ID          Releases    Access to an unmapped address,  Readies after core_rst_n falls
                                    WSTRB = 4'hF
==========  ==========  ==========  ==============================  ===============================
1           0x7D4A0106  1.0, 1.1    read returns 0 with OKAY,       can still rise at the next two
                                    write ignored with OKAY         or three edges of axi_clk
2           0x7D4A0206  1.2         read returns 0 with SLVERR,     as revision 1
                                    write ignored with SLVERR
3           0x7D4A0306  1.3, 2.0,   as revision 2                   0 from within the cycle in
                        2.1, 2.2,                                   which core_rst_n falls
                        2.3, 2.4
==========  ==========  ==========  ==============================  ===============================

The ID values are those of six fingers. A write with a partial WSTRB is answered with
SLVERR in every revision. Every other behavior at the ports and registers is the same
in all revisions. The SLVERR of revision 2 lets a software fault that addresses no
register reach the master as an error response, where revision 1 gave a silent zero.
Revision 3 accepts no transfer while the core is in reset, and needs the timing of
core_rst_n given in section 9. Revisions 1 and 2 need only its minimum width. Releases
1.3 to 2.2 behave alike at every port and register and read the same ID, because 2.0 to
2.2 lay out the RTL of revision 3 again, 2.1 and 2.2 in both speed grades, and the MRC
sleep rule of 2.2 shows at no port. Release 2.3 reads the same ID and mends five cases
in which earlier releases broke this specification: a stop that writes a new LENGTH or
SHIFT (section 8.3), a close that finishes as a new SHIFT is taken, a pilot update that
starts just after an estimate clear or across a new ALPHA (sections 8.1 and 8.2), and
axi_rst_n falling just before an accept edge (section 9). Release 2.4 reads the same ID
and mends a write that release 2.3 took and applied after a fall of axi_rst_n although
the port showed no ready at its edge (section 9). The release number tells the layouts
apart, and the grade is the clock that the modem gives.

===================
7. Register map
===================

Registers are 32 bits wide, and bits that are not listed read 0. The access codes
are RW (read and write), RO (read only, writes ignored) and RC (read only, an accepted
write clears the register). The registers are listed below, one row per field, with c the
channel (0 to 3) and f the finger (0 to FINGERS - 1).

===========  =============  =======  =========  ======  =======  ======================================
Address      Register       Bits     Field      Access  Reset    Description
===========  =============  =======  =========  ======  =======  ======================================
0x000        ID             [31:16]             RO      0x7D4A   constant 0x7D4A
0x000        ID             [15:8]   REVISION   RO      0x03     revision 3 (section 6.1)
0x000        ID             [7:0]    FINGERS    RO      FINGERS  number of fingers
0x004        CTRL           [0]      TD_MODE    RW      0        0 OTD, 1 STS
0x008        FILTER_ALPHA   [7:0]    ALPHA      RW      0x40     filter gain alpha/256, unsigned
0x00C        LC_MASK_LO     [31:0]   MASK       RW      0        long-code mask bits 31 to 0
0x010        LC_MASK_HI     [9:0]    MASK       RW      0        long-code mask bits 41 to 32
0x014        CHIP_COUNT     [14:0]   CHIP       RO      0        chip number of the last strobe, 0
                                                                 before the first
0x018        PHASE_ERR      [15:0]   COUNT      RC      0        chip-phase mismatches, saturating
0x020 + 4c   CH_CFG[c]      [0]      ENABLE     RW      0        channel enabled
0x020 + 4c   CH_CFG[c]      [3:1]    LENGTH     RW      0        m - 3, so L = 8 << LENGTH, and 6 or 7
                                                                 read back as written and act as 5
0x020 + 4c   CH_CFG[c]      [10:4]   INDEX      RW      0        Walsh index i, taken modulo L/2
0x020 + 4c   CH_CFG[c]      [14:12]  SHIFT      RW      0        soft-symbol shift sh
0x040 + 4c   MRC_STATUS[c]  [15:0]   PAIR_DROP  RC      0        dropped pairs, saturating
0x100 + 32f  F_ENABLE[f]    [0]      ENABLE     RW      0        finger enabled
0x104 + 32f  F_OFFSET[f]    [8:0]    OFFSET     RW      0        last accepted offset, half chips
0x108 + 32f  F_STATUS[f]    [8:0]    IN_USE     RO      0        offset in use
0x108 + 32f  F_STATUS[f]    [16]     PILOT_RUN  RO      0        pilot set running
0x108 + 32f  F_STATUS[f]    [17]     PENDING    RO      0        offset change pending
0x10C + 32f  F_EARLY[f]     [15:0]   RE         RO      0        early pilot, real part
0x10C + 32f  F_EARLY[f]     [31:16]  IM         RO      0        early pilot, imaginary part
0x110 + 32f  F_LATE[f]      [15:0]   RE         RO      0        late pilot, real part
0x110 + 32f  F_LATE[f]      [31:16]  IM         RO      0        late pilot, imaginary part
0x600 + 8f   EST0[f]        [15:0]   RE         RO      0        estimate h1 of antenna 0, real part
0x600 + 8f   EST0[f]        [31:16]  IM         RO      0        estimate h1, imaginary part
0x604 + 8f   EST1[f]        [15:0]   RE         RO      0        estimate h2 of antenna 1, real part
0x604 + 8f   EST1[f]        [31:16]  IM         RO      0        estimate h2, imaginary part
===========  =============  =======  =========  ======  =======  ======================================

Every word address not listed in the table is unmapped. With six fingers, 57 of the
1,024 words are mapped. They are listed below as byte addresses.

=====================  =====  =========================================================
Byte addresses         Words  Registers
=====================  =====  =========================================================
0x000 to 0x018         7      ID, CTRL, FILTER_ALPHA, LC_MASK_LO, LC_MASK_HI,
                              CHIP_COUNT, PHASE_ERR
0x020 to 0x02C         4      CH_CFG[0] to CH_CFG[3]
0x040 to 0x04C         4      MRC_STATUS[0] to MRC_STATUS[3]
0x100 + 32f to + 0x10  30     F_ENABLE, F_OFFSET, F_STATUS, F_EARLY and F_LATE of
                              fingers 0 to 5
0x600 to 0x62C         12     EST0 and EST1 of fingers 0 to 5
=====================  =====  =========================================================

The block has six fingers, so the ID register reads 0x7D4A0306. F_EARLY, F_LATE,
EST0 and EST1 hold 12-bit values, each sign-extended to 16 bits. F_EARLY and F_LATE
take the values of each pilot dump of the finger, F_EARLY from the 16th core_clk cycle
after the rx_valid cycle of the dump strobe and F_LATE from the 17th. EST0 and EST1
change at each pilot job of the finger, which follows its data jobs of the same
strobe, and at each clear.

A clear writes all four parts of the two estimates in one cycle. A pilot job writes
them in four consecutive core_clk cycles, in the order EST0 real, EST0 imaginary, EST1
real and EST1 imaginary. A read that takes its value in the one cycle between the two
writes of a register returns the new real part with the old imaginary part. Every
other read returns both parts of one estimate, so reads are stable whenever no pilot
job of the finger is in progress. Software that needs both parts of one update and
cannot avoid the pilot jobs reads the register again until two reads agree.

=====================================
8. When register writes take effect
=====================================

8.1 Strobe rule
---------------

The writes that change demodulation take effect at a strobe. A write is applied at a
strobe if it has reached its register by the end of the rx_valid cycle of that strobe,
and at the next strobe if it reaches its register three or more cycles after the
rx_valid cycle. The strobe at which a write that arrives in between applies is not
specified. A write reaches its register in the fourth core_clk cycle after the rising
edge of axi_clk at which AWVALID, AWREADY, WVALID and WREADY are all high. BVALID follows
the write into its register, so a write answered before the rx_valid cycle is applied
at that strobe. The table lists the effect of each register.

=============  ========================================================================
Register       Effect
=============  ========================================================================
CTRL           TD_MODE applies to all jobs that the combiner starts from that strobe
               on, including jobs still queued from an earlier strobe.
FILTER_ALPHA   ALPHA applies to every pilot job that the combiner starts from the second
               cycle after the rx_valid cycle of that strobe on, including jobs still
               queued from an earlier strobe. A job uses one ALPHA for all four
               components.
LC_MASK_*      The new mask gives the lc bit of the chip of that strobe.
CH_CFG[c]      A write with ENABLE = 1 restarts the channel, and one with ENABLE = 0
               stops it (section 8.3).
F_ENABLE[f]    Section 8.2.
F_OFFSET[f]    Section 8.2.
Counters       A write to PHASE_ERR or MRC_STATUS[c] clears the counter at once,
               without waiting for a strobe.
=============  ========================================================================

8.2 Finger enable and offset
----------------------------

A write of F_ENABLE from 1 to 0 stops the finger at that strobe. All run flags of the
finger are cleared, the chip of that strobe is not accumulated, and nothing more is
dumped. Partial sums are discarded without a count.

A write of F_ENABLE from 0 to 1 clears both estimates of the finger at that strobe,
before any job of the strobe. Each accumulator set of the finger then starts at its
next period start, counting that strobe if its period starts there. A write that
leaves F_ENABLE unchanged has no effect.

F_OFFSET accepts 0 to 510. A write of 511 is ignored, with OKAY, and the register keeps
its value. An accepted write is put in use as follows.

* While the finger is disabled, the new offset is in use from the next strobe.
* While the finger is enabled, the change is pending (F_STATUS.PENDING = 1) until the
  strobe at which the finger processes a chip with n mod 128 = 127, the end of its
  pilot period under the old offset. From the fourth cycle after the rx_valid cycle of
  that strobe F_STATUS shows the new offset with PENDING = 0, and the finger uses it
  from the next strobe on. A write that reaches the register by the rx_valid cycle of
  that strobe is the one taken. A write that reaches it three or more cycles later is
  pending until the end of the next pilot period.
* A finger that F_ENABLE switches on at a strobe counts as enabled from that strobe.
  A write that reaches the register in the rx_valid cycle of that strobe or earlier is
  in use at it. A write that reaches it in any later cycle, including the two cycles
  that section 8.1 leaves open, is pending from that strobe on. If the chip of that
  strobe has n mod 128 = 127, the pending offset waits for the next chip with n mod 128
  = 127. The strobe processes the chip and the code of one offset, never the chip of
  one with the code of the other.
* If the new offset changes the code delay (section 6.1 of the td_rake Rake Demodulator
  Specification), all run flags of the finger are cleared at that point, and each set
  restarts at its next period start under the new offset. If the code delay is
  unchanged, all sets keep running.
* When the code delay changes, each data-channel set of the finger that was running
  is also guarded. A guarded set starts at a period start only if that chip is at or
  after the start of the first symbol that the set has not yet dumped. A finger moved
  to a larger code delay therefore never dumps a symbol twice, and it rejoins each
  channel at the first symbol that it has not delivered. While it waits, the set
  holds the close pointer of its channel at that symbol as a running set does, so
  that symbol and the ones after it are summed with the pair of the finger and not
  closed without it. A change of F_ENABLE from 0 to 1 applied at a strobe, and any
  CH_CFG write, clear the guards. The pilot set is not guarded.
* A newer write replaces a pending one.
* If the finger is disabled while a change is pending, the pending offset is put in
  use at the first strobe at which the finger is disabled.

A finger that is disabled and enabled again at a larger code delay has no guard, so
it can dump a symbol that it delivered before it was disabled. If that symbol is not
yet summed, the new pair replaces the old one, and the soft symbol is formed with the
new pair only. If it is already summed, the pair is dropped (section 11).

8.3 Channel configuration
-------------------------

A CH_CFG[c] write with ENABLE = 1 restarts channel c at the next strobe, whether or
not the channel was running. All fingers clear their run flag of the channel, and each
finger starts the channel at its next period start with the new length and index. The
MRC of the channel clears all written bits and sets its close pointer to
floor_L((k - 255) mod 32768), with k the chip of that strobe. Pairs that were stored
and not yet summed are thus discarded without a count.

A pair dumped before the restart strobe is never summed under the new configuration.
The MRC judges a pair in the cycle after the pair enters the MRC input register. When
the combiner is idle at the dump, the n-th job of a strobe, counted from 0 in the order
of section 10, is judged 11 + 4n cycles after the dump cycle (section 12). Jobs of
earlier strobes that still wait in the combiner make it later by their slots of 4
cycles. A restart takes effect
in the MRC in the third cycle after the rx_valid cycle of the restart strobe. A pair of
the old configuration is handled as follows.

* A pair judged before that cycle is handled with the old length and the old close
  pointer. It is dropped and counted as in section 11, or it is stored and then
  discarded with the other stored pairs.
* A pair judged in that cycle or later is discarded without a count, whether or not
  the restart changed the length, and whatever its symbol.

A CH_CFG[c] write with ENABLE = 0 stops the channel. All fingers clear their run flag
of the channel, and the MRC goes on closing the symbols already stored, with the length
and shift in force before the stop. A write with ENABLE = 0 changes neither in the MRC,
and the next restart applies the written values. The two components of a soft-symbol
pair are always formed with one shift, the one in force when the close finishes.

============
9. Resets
============

Either reset can be asserted alone. Both are released through two-flop synchronizers.
axi_rst_n asserts asynchronously and must be held low for at least two axi_clk periods
(28.6 ns at 70 MHz, 25.0 ns at 80 MHz) in functional mode, with axi_clk running, because
the AXI handshake registers take the reset only at its edges. A shorter pulse can fall between two edges of the
synchronizers that sample it, and the core would then lose its part of the handshake
while the AXI side carries on. A pulse of one period plus the setup and hold window of
the first stage is always sampled, and the second period leaves one more edge for a
first stage that does not settle.

core_rst_n must come from a register of the modem's reset controller clocked by axi_clk,
or by core_clk on the edges that coincide with rising edges of axi_clk. Both of its
edges arrive between 0 ns and 4.0 ns after a rising edge of axi_clk, counted like every
other budget (section 2), and it must be held low for at least four axi_clk periods
(57.1 ns at 70 MHz, 50.0 ns at 80 MHz). It cuts the three AXI readies directly, as described below, so its timing is
part of the handshake and STA times both of its edges as an axi_clk input, except at the
core-side synchronizer (below). The only exception is a core_rst_n that falls while
axi_rst_n is low, or together with it, such as at power-on. It may then fall at any
time, with or without running clocks, because the AXI port and its master are in reset.
Together means that axi_rst_n arrives no later than core_rst_n. axi_rst_n must reset the
AXI4-Lite master as well as the block, since it is the reset of both ends of the port,
and a master that stayed out of reset could see a ready that the slave's reset clears
between edges.

Each of s_axi_awready, s_axi_wready and s_axi_arready is its registered ready ANDed with
core_rst_n and with the AXI reset, and the slave takes a transfer only on the ready that
the port shows. When
core_rst_n falls, the readies fall in the same axi_clk cycle, at most the 4.0 ns input
delay plus the block's own delay after the edge. STA holds that path, with the 7.1 ns
output budget of the readies, inside one period, so the master samples a fallen ready
low at the next edge, as the slave does. At the edge from which core_rst_n falls, both
sides still see the ready high, because the fall comes after that edge and STA holds the
delay to the ready pins and to the slave's own flops above their hold times, with the 0
ns minimum input and output delays. Master and slave therefore agree at every edge on
whether a transfer took place, and no transfer completes at a rising edge at which
core_rst_n is low. The registered readies are 0 from the third edge after the fall, so
the release of core_rst_n, at least four periods later, never reaches a ready port.

A fall of axi_rst_n is the other case in which a ready falls between edges. The slave
sees it before the port does: the flops that take a transfer sample the readies cut by
the reset, and the ready outputs take the same cut through a fixed delay, so a fall that
has reached a ready output by an edge has also reached the slave by that edge, and the
slave takes no transfer at an edge at which the port shows no ready. A fall that comes
3.0 ns or more before a rising edge of axi_clk, counted like every budget (section 2),
is always seen by the slave at that edge, and the ready outputs are 0 from 6.0 ns after
the fall at the latest, in both grades. In between, the port can still show a ready that
the slave no longer takes, and a transfer that the master completes there is dropped
whole, as an AXI reset drops every transfer in flight. The slave loads the address, the
data and the strobes of a write at the edge at which its ready rises, a period before it
can take the write, from the offer that AXI4 has the master hold until the transfer. A
master reset by the same axi_rst_n may change its outputs at any time after the fall:
a change that reaches that load came before its edge, and the slave sees such a fall at
the next edge, so it never takes a payload that mixes values from before and after the
master's reset, and no bound on the master's outputs is needed. make reset-fall-axi
times the block's side of this in make signoff (td_rake Integration Notes, section 6).

A synchronizer passes a change of its reset input at the second rising edge of its
clock after the change, which is always the case in simulation, or at the third when
the change comes so close to the first edge that the first stage settles only at the
second. The releases of both resets, the assertion of core_rst_n on the AXI side and
the assertion of axi_rst_n on the core side and at the AXI request pass such a
synchronizer. On the AXI side a change of core_rst_n within its timing is timed like
any axi_clk input and is taken at the first edge. The core-side synchronizer runs on
core_clk, whose tree reaches it about 1 ns after the axi_clk registers, and takes
core_rst_n as an asynchronous input. The outcomes are listed below.

+--------------------------+------------------------------------------------------------------+
| Event                    | Outcome                                                          |
+==========================+==================================================================+
| core_rst_n asserted      | Every core register, counter, generator, accumulator, estimate,  |
|                          | MRC state and FIFO returns to reset. sym_valid is 0 and rx_valid |
|                          | is ignored. sym_valid, sym_channel and sym_data clear            |
|                          | asynchronously and can change at the first rising edge of        |
|                          | core_clk after the fall. They are 0, within their output budget, |
|                          | from the second edge on, so the deinterleaver must be reset by   |
|                          | the same core_rst_n or ignore the first edge. s_axi_awready,     |
|                          | s_axi_wready and s_axi_arready fall                              |
|                          | within the axi_clk cycle in which core_rst_n falls, or stay 0,   |
|                          | and stay 0 until the AXI side has seen the release. No transfer  |
|                          | completes at a rising edge of axi_clk at which core_rst_n is     |
|                          | low. A master that holds a valid high keeps it, and the transfer |
|                          | is accepted after the release (row below).                       |
+--------------------------+------------------------------------------------------------------+
| Transfer in flight when  | A transfer accepted at the edge from which core_rst_n falls, or  |
| core_rst_n falls         | earlier, that the core has not completed completes with SLVERR   |
|                          | (RDATA 0 for a read) once the AXI side has seen the reset at the |
|                          | second edge after the fall. A read accepted at the edge from     |
|                          | which core_rst_n falls, and a write accepted at that edge or the |
|                          | edge before, have never completed in the core (section 8.1). An  |
|                          | earlier transfer may have, and is then answered as usual. The    |
|                          | register effect of an uncompleted transfer is lost with the core |
|                          | reset. A response already waiting for BREADY or                  |
|                          | RREADY is kept, and a write with a partial WSTRB keeps its       |
|                          | SLVERR. The AXI-side outstanding flags and response registers    |
|                          | are reset only by axi_rst_n.                                     |
+--------------------------+------------------------------------------------------------------+
| core_rst_n released      | The readies stay 0 until the AXI side has seen the release. A    |
|                          | transfer offered during the reset, or in the first axi_clk cycle |
|                          | after the release, is accepted at the fourth rising edge of      |
|                          | axi_clk after the release, or at the fifth when the first        |
|                          | synchronizer stage settles late, and is then served normally,    |
|                          | if no response of an earlier transfer still waits for BREADY or  |
|                          | RREADY. Otherwise it is accepted once that response is taken.    |
+--------------------------+------------------------------------------------------------------+
| First strobe after       | A strobe sampled at the first rising edge of core_clk after      |
| core_rst_n is released   | core_rst_n rises, or earlier, is always ignored. One at the      |
|                          | second or third edge is accepted and carries chip 0, or is       |
|                          | ignored and the next strobe carries chip 0, as the core-side     |
|                          | synchronizer takes the release at the edge of its arrival or at  |
|                          | a later one. A strobe at the fourth edge or later is always      |
|                          | accepted.                                                        |
+--------------------------+------------------------------------------------------------------+
| axi_rst_n asserted       | The core keeps demodulating with its current registers. The AXI  |
|                          | valid outputs are 0 from the fall and the ready outputs within   |
|                          | 6.0 ns of it, also with the clocks stopped, and RDATA, BRESP and |
|                          | RRESP are 0. No transfer is taken at an edge at which the port   |
|                          | shows no ready. A write that the port still shows as accepted at |
|                          | an edge after the fall is applied whole, with its response lost, |
|                          | or not at all, and not at all when the fall came 3.0 ns or more  |
|                          | before that edge. The slave's handshake registers take the reset |
|                          | at a rising edge of axi_clk, through a synchronizer, and are 0   |
|                          | from the third edge after the fall, or the fourth when the first |
|                          | synchronizer stage settles late. The core stops accepting        |
|                          | requests two core_clk cycles after axi_rst_n falls, or three     |
|                          | when the first synchronizer stage settles late. A write whose    |
|                          | request reached the core before that is applied whole, and its   |
|                          | response is lost. No partial or phantom write reaches a          |
|                          | register, whenever the master's outputs change after the fall.   |
+--------------------------+------------------------------------------------------------------+
| axi_rst_n released       | A transfer offered in the first axi_clk cycle after axi_rst_n    |
|                          | rises is accepted at the fourth rising edge of axi_clk after the |
|                          | release, or at the fifth when the first synchronizer stage       |
|                          | settles late. The master waits on ready.                         |
+--------------------------+------------------------------------------------------------------+
| core_rst_n and axi_rst_n | The AXI port is in reset, so its valid and ready outputs are 0.  |
| asserted together, or    | core_rst_n may fall at any time here, also before the clocks     |
| core_rst_n while         | run, and the core is reset as in the first row. If axi_rst_n is  |
| axi_rst_n is low         | released first, the readies stay 0 until the AXI side has also   |
|                          | seen the release of core_rst_n. If core_rst_n is released first, |
|                          | the row of the axi_rst_n release applies.                        |
+--------------------------+------------------------------------------------------------------+
| axi_rst_n asserted while | Both rows of the assertions apply, each to its own side. The     |
| core_rst_n is low        | readies are already 0.                                           |
+--------------------------+------------------------------------------------------------------+

test_mode = 1 bypasses both synchronizers, so each reset input acts on its flops at
once, on assertion and on release. It is a test setting and not a functional one.
The outcomes that differ from those above are listed below.

+--------------------------+------------------------------------------------------------------+
| Event in test mode       | Outcome                                                          |
+==========================+==================================================================+
| core_rst_n asserted      | No ready rises at a rising edge of axi_clk at which core_rst_n   |
|                          | is low, and a ready that rose at the edge before falls with      |
|                          | core_rst_n, so no transfer completes at such an edge.            |
+--------------------------+------------------------------------------------------------------+
| core_rst_n released      | A transfer offered during the reset is accepted at the second    |
|                          | rising edge of axi_clk after the release at the latest, and one  |
|                          | offered in the first cycle after the release at the third.       |
+--------------------------+------------------------------------------------------------------+
| First strobe after       | A strobe sampled at the first rising edge of core_clk after      |
| core_rst_n is released   | core_rst_n rises is accepted and carries chip 0.                 |
+--------------------------+------------------------------------------------------------------+
| axi_rst_n asserted       | The core stops accepting requests at once. A write that was      |
|                          | answered before the reset stays applied, and a write that the    |
|                          | reset cuts after its acceptance is applied whole or not at all.  |
+--------------------------+------------------------------------------------------------------+
| axi_rst_n released       | A transfer offered from the first rising edge of axi_clk after   |
|                          | the release is accepted at the third edge at the latest.         |
+--------------------------+------------------------------------------------------------------+

=========================
10. Requests that meet
=========================

The outcome wherever two requests meet on one address or resource is listed below.
Writes that meet a running finger or channel are covered in section 8.

+------------------------------------+--------------------------------------------------------+
| Case                               | Outcome                                                |
+====================================+========================================================+
| Write (AW and W) and read offered  | The write is taken first, and the read after its       |
| in the same axi_clk cycle          | response.                                              |
+------------------------------------+--------------------------------------------------------+
| Read offered while only one of AW  | The read is taken, because no write is offered until   |
| and W is valid                     | both are valid.                                        |
+------------------------------------+--------------------------------------------------------+
| Write and read of the same address | The one taken first completes first. A write followed  |
|                                    | by a read returns the new value.                       |
+------------------------------------+--------------------------------------------------------+
| Counter write and hardware         | The write wins, and the counter becomes 0.             |
| increment in the same cycle        |                                                        |
+------------------------------------+--------------------------------------------------------+
| Two writes to CTRL, FILTER_ALPHA,  | The last value is applied at the strobe.               |
| LC_MASK_* or F_OFFSET between      |                                                        |
| strobes                            |                                                        |
+------------------------------------+--------------------------------------------------------+
| Two writes to CH_CFG[c] between    | The last value is applied at the strobe. If any of the |
| strobes                            | writes has ENABLE = 1, the channel is restarted once   |
|                                    | at that strobe (section 8.3). When the last write has  |
|                                    | ENABLE = 0, the restart still discards the stored      |
|                                    | pairs, the MRC keeps the length and shift in force     |
|                                    | before the writes, and the channel then stays stopped. |
|                                    | If no write has ENABLE = 1, the channel is stopped.    |
+------------------------------------+--------------------------------------------------------+
| Two writes to F_ENABLE[f] between  | The last value is applied at the strobe, and a value   |
| strobes                            | in between has no effect on the run flags. A finger    |
|                                    | that is enabled before and after keeps running, and    |
|                                    | keeps its guards. Both estimates of the finger are     |
|                                    | cleared at the strobe if any of the writes wrote 1     |
|                                    | while F_ENABLE held 0, even when the last write        |
|                                    | returns it to 0.                                       |
+------------------------------------+--------------------------------------------------------+
| Several fingers dump on one strobe | Jobs are served by finger index, channels 0 to 3 and   |
|                                    | then the pilot. The values do not depend on the order. |
+------------------------------------+--------------------------------------------------------+
| Dumps of several strobes queue in  | Jobs are served oldest strobe first. Each pair uses    |
| the combiner                       | the estimates in force before the update of its own    |
|                                    | strobe.                                                |
+------------------------------------+--------------------------------------------------------+
| Unmapped access between mapped     | The unmapped access is answered with SLVERR and        |
| ones                               | changes nothing. Each transfer before and after it is  |
|                                    | answered as it would be alone, in the order taken.     |
+------------------------------------+--------------------------------------------------------+
| Several channels hold transfers    | The output serves them round robin, starting after the |
|                                    | channel served last (section 5).                       |
|                                    |                                                        |
+------------------------------------+--------------------------------------------------------+

===========================
11. Drops and counters
===========================

A pair is dropped by the MRC of its channel, and counted in PAIR_DROP of that channel,
in two cases. The close pointer P and the distance dist are defined in the td_rake Rake
Demodulator Specification, section 9.1.

* The symbol of the pair is before P and is therefore already summed. This happens
  when a finger joins with a larger code delay than the fingers that closed the symbol.
  It also happens when several fingers are enabled at the same strobe: P follows the
  fingers that run, so the fingers with larger code delays, whose first period starts
  later, lose the symbols that the earlier fingers have already closed. Software that
  wants every symbol from the start enables the finger with the largest code delay
  one period before the others.

  How many cycles each close takes is not specified. A pair judged while P passes
  several symbols can therefore be dropped or stored, and a symbol completed shortly
  before a restart takes effect can come out or be discarded.
* dist(S, P) >= SLOTS * L, and the pair would overwrite a slot that is not yet read.
  This happens under long back-pressure, which holds P, and when the code delays of
  the running fingers spread beyond the deskew window.

PAIR_DROP and PHASE_ERR are 16-bit counters that saturate at 0xFFFF. An accepted write
to the counter's own address clears it (section 6). Nothing else is counted. A finger that is stopped or restarted discards its
partial sums, a restart discards the stored pairs of its channel and those of the old
configuration that are still on their way (section 8.3), and none of these is counted.
No soft symbol is dropped at the output.

=================================
12. Latency and throughput
=================================

The latency of a symbol is counted from the dump cycle of the strobe that carries the
last chip of its latest participating finger. The dump cycle is the rx_valid cycle of
that strobe plus 4. The latency is the cycle in which sym_valid is first high for the
first transfer of the symbol minus the dump cycle. It is at most 28 cycles on each
channel when no other finger dumps on the same strobe, no job of an earlier strobe
waits in the combiner at the dump, and sym_ready is high at that strobe and the one
before. The limit applies to a symbol that is closed after that
dump, before the next strobe, as the next close of its channel. It does not apply when
earlier symbols of the channel are closed first, as after the latest finger is
stopped, or when a pair of the symbol replaced an earlier pair of the same finger
(section 8.2), because the sum is then taken again from the SRAM. The testbench checks
the limit on every such symbol of every run, and the latency run prints the largest
value as FIGURE latency_cycles.

The combiner takes one finger symbol pair every 4 cycles. The workload run measures
this at the ports as FIGURE pair_cycles, at most 4.0. A burst is the set of transfers
that follow one strobe. Within each burst of at least four symbols, the mean spacing
in cycles between the first transfers of successive symbols of any channel is taken,
and the figure is the largest of these means, to one decimal.
