.. ============================================================================
.. plan.rst  Rake demodulator specification and physical plan
.. ============================================================================

#######################################
td_rake Rake Demodulator Specification
#######################################

==========
1. Design
==========

td_rake is the cdma2000 1x rake demodulator of the handset modem, with transmit
diversity in both forms, OTD and STS. It is one flat block on IHP SG13G2 that runs
at 140 MHz. It has six fingers, 53,543 placed standard cells and four
RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs, and the modem contains one instance. The
specification's about 30,000 cells was an estimate, and section 18.1 derives the
planned size from the final layout.

Chips arrive at 1.2288 Mcps, which gives one chip strobe every 113 or 114 cycles of
core_clk. The block is specified for any strobe spacing of 64 cycles or more. At each
strobe the code unit advances the short PN and long-code generators and pushes the
three code bits of the chip into a 256-chip history. Each enabled finger then takes
one chip. It picks its on-time, early and late samples from the half-chip sample
window, descrambles them and accumulates the pilots and up to four data channels.

A finger dumps its pilot sums every 128 chips to the pilot filter, which keeps one
channel estimate per transmit antenna for each finger. Data sums are dumped at the
end of each extended Walsh period as a pair of complex values. The combiner weights
the pair with the two estimates of its finger, which undoes OTD or STS, and hands
the weighted pair to the deskew and MRC unit of its channel. There the pair waits in
the SRAM, addressed by symbol slot and finger, until every finger that runs the
channel has passed the symbol. The pairs of the symbol are then summed across
fingers and rounded to two complex 8-bit soft symbols, which leave through the output
queue to the deinterleaver. An AXI4-Lite slave gives access to the registers.

The ports, the register map and every behavior seen at them are specified in the
td_rake Interface Specification. This document gives the function, the
micro-architecture, the floorplan and the clocking.

1.1 Finger count
----------------

The number of fingers is the parameter FINGERS of the RTL. The block is built with
six, and two widths follow from that, as the table below gives.

=========  ==================================  =========================================
Name       Value                               Use
=========  ==================================  =========================================
FINGERS    6, chosen from 6 to 10              number of fingers
FW         3 (it would be 4 above 8 fingers)   finger index width (SRAM address, sums)
SLOTS      256 >> FW = 32                      symbol slots in each SRAM
=========  ==================================  =========================================

Section 18 gives the rule that chose six. Every figure in this document that depends
on the finger count is given for six fingers.

1.2 Chip numbering
------------------

The k-th strobe after the core reset is released carries chip number k, counted
modulo 32768 from 0. A finger at code delay d works on transmit chip
n = (k - d) mod 32768 at strobe k. All period positions below (pilot period, Walsh
period, symbol start) are taken from n.

=================================
2. Clocks, resets and modes
=================================

Both clocks come from one source. The crossing between them is therefore synchronous
and is timed by static timing analysis, with no synchronizer. The clocks and resets
are listed below for the 140 MHz block. The 160 MHz grade td_rake_160 runs core_clk at
6.25 ns and axi_clk at 12.5 ns with everything else the same (section 22).

==========  =========  ===========  =====================================================
Port        Frequency  Period       Use
==========  =========  ===========  =====================================================
core_clk    140 MHz    7.142 ns     all units except the AXI port and its handshake
axi_clk     70 MHz     14.284 ns    AXI4-Lite port registers and handshake flops
core_rst_n                          core_clk domain, asynchronous assertion
axi_rst_n                           axi_clk domain, asynchronous assertion
==========  =========  ===========  =====================================================

axi_clk is core_clk divided by two, and its rising edges coincide with every other
rising edge of core_clk. A path between the two domains therefore gets one core_clk
period in either direction. The AXI side raises a level request with the address,
write data and write flag held stable. The core side (rake_regs) performs one
register bus access and answers with an acknowledge level and the read data, in a
four-phase handshake.

Each reset is released through its own rake_reset_sync, a two-flop synchronizer with
asynchronous assertion that test_mode bypasses. The handshake flops of the crossing
are cleared by the AXI reset, and the AXI side sees the core reset, through
synchronizers that also assert on a clock edge, so that no registered ready or level
request is cleared between edges. In functional mode the AXI response data and the cut
of the valid and ready outputs take the AXI reset asynchronously: the valid outputs read
0 from its fall and the ready outputs within 6.0 ns. The flops that take a transfer
(busy, the write response and the request) sample the readies cut by the same reset,
which reaches them before a delay line passes it to the ready outputs, so no transfer is
taken at an edge at which the port shows no ready. The request's payload is loaded at
the edge at which the ready rises, a period before the request can take it, so nothing
that it holds changes with a fall that the request does not see (section 24). In test
mode, where the synchronizers are bypassed, the handshake flops take it at once too.
A transfer accepted while the core is in reset is answered with SLVERR. A reset of
one domain alone leaves the other running. Its outcome at the ports is specified in
the td_rake Interface Specification, section 9.

The timing modes are func and shift, as the next table shows.

=====  =====================  ================  =================================================
Mode   Held by case analysis  Clock periods     Notes
=====  =====================  ================  =================================================
func   test_mode = 0,         7.142 ns and      functional operation
       scan_en = 0            14.284 ns
shift  test_mode = 1          20 ns on both     scan_en is free, with its 5 ns budget and buffer
                              clock ports       tree, so shift, capture and the tree are timed
=====  =====================  ================  =================================================

Shift timing also covers capture, which runs at the shift clock. No input is held at one
value in both modes. Setup is signed off at the slow corner (1.08 V, 125 C) with 5%
OCV and 0.2 ns setup uncertainty. Hold is signed off at the slow and the fast corner
with 50 ps hold uncertainty.

=========================
3. Units and pipeline
=========================

3.1 Units
---------

Each unit is one module in one file. The table below lists the units with their flop
counts in the RTL at six fingers.

================  ===============  ==================================================  =======
Module            Instance         Function                                            Flops
================  ===============  ==================================================  =======
rake_code         u_code           sample input register, PN and long-code             986
                                   generators, 255-entry code history in 765 flops,
                                   one read port shared by all fingers with a code
                                   register per finger, chip counter, strobe
                                   pipeline, CHIP_COUNT and PHASE_ERR
rake_finger       u_finger[0] to   sample selection, descrambling, one shared          1,005
                  u_finger[5]      complex adder, register file of twelve              each
                                   accumulators, narrowing, job queue of five slots,
                                   per-finger registers
rake_filter       u_filter         one 8 x 13 multiplier, one estimate read port,      510
                                   store of 2 x FINGERS complex 12-bit estimates
rake_combiner     u_combiner       choice among one head job per finger, one complex   531
                                   multiplier in two stages, OTD and STS decoding,
                                   rounding
rake_mrc          u_mrc[0] to      input register, SRAM wrapper, written flags,        494
                  u_mrc[3]         close-limit scan, summer, soft-symbol rounding,     each
                                   PAIR_DROP
rake_outq         u_outq           four output FIFOs and the valid/ready port          322
rake_axi          u_axi            AXI4-Lite port registers on axi_clk, handshake      86
rake_regs         u_regs           core side of the handshake, register bus master,    323
                                   global registers
================  ===============  ==================================================  =======

With the four flops of the two reset synchronizers at the top level, the RTL holds
10,768 flops, and section 18 gives the cell counts of synthesis. A finger holds 424
accumulator bits, 288 bits of job slots and early and late status, and its control
and registers. The generate loops name the fingers u_finger[i] and the MRCs u_mrc[c].

The SRAM, the clock gate and the reset synchronizer sit behind wrappers. The wrappers
and their fixed settings are listed below.

================  ================================  ==========================================
Wrapper           Wraps                             Fixed settings
================  ================================  ==========================================
rake_deskew_ram   RM_IHPSG13_1P_256x48_c2_bm_bist   instance u_ram in each MRC, macro instance
                                                    u_macro, A_BM all ones, A_DLY = 1, BIST
                                                    inputs inactive
rake_clock_gate   sg13g2_slgcp_1                    ports clk, enable, test_enable (scan_en),
                                                    gated_clk
rake_reset_sync   two flops                         asynchronous assertion, or assertion on
                                                    the clock for the crossing handshake,
                                                    test_mode bypass
================  ================================  ==========================================

3.2 Register bus
----------------

Configuration is distributed. u_regs drives one register bus to banks inside the
units. The per-finger registers thus stay in the fingers and are not routed from the
west edge. All bus signals are registered in u_regs. An access takes the cycles
below.

=========  ==================================================================================
Cycle      Action
=========  ==================================================================================
A          rb_addr[11:2] and rb_wdata valid, rb_write_pre or rb_read_pre asserted. A bank
           registers its address hit at the end of the cycle as its gate enable.
A+1        rb_addr and rb_wdata held, rb_write or rb_read asserted. A written bank captures
           rb_wdata at the end of the cycle.
A+2        the read bank drives its registered rb_rdata, all other banks drive 0, and u_regs
           captures the OR of all banks.
=========  ==================================================================================

Each unit with a bank has its own rb_rdata[31:0] output, and u_regs decodes no address
of another unit. A counter that hardware also updates is cleared by a write in cycle
A+1, and the write wins over an increment in the same cycle.

3.3 Strobe pipeline
-------------------

The per-strobe pipeline is short, because strobes are at least 64 cycles apart. The
cycles are named after t0, the cycle in which rx_valid = 1 is at the port. The table
gives the work of each cycle.

=========  ================================================================================
Cycle      Action
=========  ================================================================================
t0         The sample register loads through its gate, which rx_valid enables directly.
           chip_window holds the new samples from t1 on.
t1         chip_strobe_early (registered rx_valid) is high. Register values written before
           the strobe become active at the end of t1, and the chip number and short codes
           advance.
t2         chip_strobe and chip_number are valid, and ch_restart is high for a restarted
           channel. The long-code bit is taken with the mask now in force, and the history
           shifts at the end of t2. Each finger registers its chip n, its set enables and
           the restart flags. Its code is already in its code register.
t3         Each finger works out its run, dump and offset controls and descrambles the
           on-time chip into its term register.
t4         Run flags, pos and pending hold their new values. This is the dump cycle of any
           period that ended on the strobe. The shared adder of each finger takes step 0.
t4 to t15  The twelve accumulation steps of each finger (section 6.6). A set that dumps is
           narrowed into its job slot in the cycle after its step.
t15        The code unit starts to read the code of every finger for the next strobe.
=========  ================================================================================

Each long bus from the south port stretch has a register at its source and one at its
destination. The window, chip number and code registers sit in u_code, and each finger
ends them in its input bank and term register. The code unit keeps the history and its
one read port, so only the three code bits of each finger leave it. The pair bus from
the combiner ends in an input register of each MRC, and the chip number ends in the
idle-limit register and the step flag of each MRC (section 13.1). The written length and
shift of each channel cross the die from the register block into a copy in its MRC,
loaded at the end of t1 with the register block's own ch_cfg, when the written value
has ENABLE set, and on the same gated clock, because the MRC's unit clock first runs in t2. No path in the core_clk domain is
a multicycle path.

3.4 Unit interfaces
-------------------

The main signals between units are listed below. A complex 12-bit value is packed
with the real part in [11:0] and the imaginary part in [23:12]. A 48-bit pair holds
its first value in [23:0] and its second in [47:24].

======================================  ========================  ======================================
Signal                                  From, to                  Meaning
======================================  ========================  ======================================
chip_strobe_early                       u_code, units             t1 of each strobe
chip_strobe, chip_number                u_code, units             t2 of each strobe, chip k (15 bits)
chip_window[63:0]                       u_code, fingers           {prev1_q, prev1_i, prev0_q, prev0_i,
                                                                  cur1_q, cur1_i, cur0_q, cur0_i}
chip_code[3F-1:0]                       u_code, fingers           {lc, pnq, pni} of finger f at [3f+2:3f]
delay[7:0]                              each finger, u_code       code delay in use, read by the code
                                                                  port between strobes
run, pos, pending                       each finger, MRCs         per channel, section 6.5
job_wake                                each finger, u_combiner   a job is offered in the next cycle
job_valid, job_pilot, job_channel,      each finger, u_combiner   head job of the finger's queue
job_word, job_symbol                                              (section 6.7)
job_ack                                 u_combiner, each finger   one-cycle acknowledge of the head job
estimate_read, estimate_finger          u_combiner, u_filter      estimate fetch of a data job
estimate_pair                           u_filter, u_combiner      {h2, h1}, registered, one cycle later
pilot_valid, pilot_finger, pilot_pair   u_combiner, u_filter      pilot job in its slot
estimate_clear                          each finger, u_filter     clears both estimates before any job
                                                                  of the strobe
pair_valid and pair_*                   u_combiner, all MRCs      weighted pair with its channel, finger
                                                                  and symbol, at most one per cycle
inflight[3:0]                           u_combiner, all MRCs      a pair of channel c is inside
push, push_word[15:0]                   each MRC, u_outq          one soft-symbol transfer
push_next                               each MRC, u_outq          a push may come in the next cycle
fifo_free[2:0]                          u_outq, each MRC          free FIFO entries, 0 to 4
ctrl_td_mode, filter_alpha              u_regs, units             active values, updated at the end of
                                                                  t1 of the next strobe
lc_mask[41:0], ch_cfg                   u_regs, units             as ctrl_td_mode
ch_cfg_next, strobe clock               u_regs, MRCs              written CH_CFG values and the clock
                                                                  that loads ch_cfg, for the MRC copies
ch_restart[3:0]                         u_regs, fingers, MRCs     high in t2 of the strobe that applies
                                                                  a CH_CFG write with enable = 1
ch_restart_next[3:0]                    u_regs, MRCs              the ch_restart of the next strobe,
                                                                  known before its t1 ends
enabled                                 each finger, top level    F_ENABLE as written
assigned                                top level, each MRC       CH_CFG[c].enable written as 1 and
                                                                  F_ENABLE set in some finger
======================================  ========================  ======================================

=====================
4. Number formats
=====================

The word lengths follow the fixed-point study in "Reducing dynamic power consumption
in next generation DS-CDMA mobile communication receivers" (Chandrasekhar,
Livingston and Cavallaro, section 4.2). Each narrowing rounds half up and then
saturates, and the model is bit-exact with the RTL. The two operators are defined as
follows::

    rnd_s(x) = floor((x + 2^(s-1)) / 2^s)    for s > 0,   rnd_0(x) = x
    sat_N(x) = x clamped to [-2^(N-1), 2^(N-1) - 1]

A narrowing to N bits with shift s is sat_N(rnd_s(x)), in that order. The formats of
the data path are listed below.

==================================  ============  ===========================================
Signal                              Bits          Origin
==================================  ============  ===========================================
Input samples                       8             two's complement, from the front end
Descrambled chip                    9             sat_9 of the sum of two products
Pilot accumulators P, D, E, T       17 complex    128 terms and the rounding bias
Data accumulators A, B              18 complex    up to 256 signed terms and the bias
Dumped pilot, early, late values    12            sat_12(rnd_4(x))
Dumped data values                  12            sat_12(rnd_s(x)), s = m - 3
Channel estimates                   12            filter update, section 7
Weighted pair                       4 x 12        sat_12(rnd_11(x)) of full-precision sums
Finger sum                          12 + FW = 15  exact, no saturation needed
Soft symbols                        8             sat_8(rnd_sh(x)), sh from CH_CFG
Chip number                         15            modulo 32768
Finger offset                       9             half chips, 0 to 510
==================================  ============  ===========================================

A finger adds the long-code sign and the rounding bias into its sums as it
accumulates (section 6.6). A data sum is thus bounded by 256 x 256 + 16 = 65,552 in
magnitude. Walsh row 0 with lcs = 1 and every on-time chip of a 256-chip period at
-256 would give +65,536 before the bias, which 17 bits cannot hold, so the data
accumulators take 18 bits. The pilot sums carry no long-code sign and are bounded by
128 x 256 + 8 = 32,776, which takes 17 bits.

=====================
5. Code generators
=====================

The code of chip k is three bits {lc, pnq, pni}. The generators follow the
polynomials of the Physical Layer Standard for cdma2000 Spread Spectrum Systems, and
they advance once per strobe. The state bit [0] is the newest. The table gives the
three generators.

===========  ===========  ===========  ==============================================
Generator    State        Reset        Output and update at strobe k
===========  ===========  ===========  ==============================================
Short PN I   SI, 15 bits  15'h4000     pni = SI[1]^SI[5]^SI[6]^SI[7]^SI[9]^SI[14],
                                       then SI <= {SI[13:0], pni}
Short PN Q   SQ, 15 bits  15'h4000     pnq = SQ[2]^SQ[3]^SQ[4]^SQ[8]^SQ[9]^SQ[10]^
                                       SQ[11]^SQ[14], then SQ <= {SQ[13:0], pnq}
Long code    LS, 42 bits  42'h1        lc = parity(LS & MASK), then
                                       LS <= {LS[40:0], fb}
===========  ===========  ===========  ==============================================

At chip 32767 both short generators give 0 and hold their state. This is the extra
zero of the standard, which makes the period 32768 chips with 16384 ones. Chip 0 gives
pni = pnq = 1, chip 32752 gives 1 on both, and chips 32753 to 32767 are the 15-zero
run. The long-code feedback fb is the XOR of the LS bits 6, 8, 10, 14, 15, 16, 19, 20,
22, 23, 24, 25, 31, 34, 35, 36, 38, 39, 40 and 41. MASK is {LC_MASK_HI[9:0],
LC_MASK_LO[31:0]} as in force at the strobe.

The history holds hist[j] = code(k - j) for j = 0 to 255 once strobe k is processed.
It is all zero after reset, which gives a chip before chip 0 the code {0, 0, 0}. A
finger at code delay d uses hist[d] at strobe k.

The code unit stores the codes of the last 255 chips in 765 flops and works out the
short-code bits of the coming chip one chip ahead. One read port serves every finger. From t15
of each strobe it reads the code of each finger for the next strobe, one finger per
cycle in finger order, into a 3-bit code register of that finger. A finger at delay
d > 0 thus reads the entry that becomes hist[d] when the next chip is pushed. A
finger at delay 0 reads the short-code bits of the coming chip, and takes its lc bit
from the newest history entry once the history shifts at the end of t2. An F_OFFSET
write to a finger makes the port read that finger again, from the cycle after the
write. The port starts no read from t2 to t14, while the fingers use their codes, so a
finger holds the delay that it exports through t1 and t2 of a strobe in which it takes
part. A write that lands in t0 is then read again in t1, and one that lands in t1 or t2
waits for the next strobe, so the chip and the code of a strobe always come from one
offset.

=============
6. Finger
=============

6.1 Samples and descrambling
----------------------------

The sample window at strobe k holds cur0 and cur1 (sample0 and sample1 of this strobe)
and prev0 and prev1 (those of the previous strobe, 0 after reset). The 9-bit offset o
of a finger (0 to 510 half chips) selects its code delay and its three samples, as the
table shows.

========  =================  ========  ========  ========
Offset o  Code delay d       On-time   Early     Late
========  =================  ========  ========  ========
even      o >> 1             cur0      prev1     cur1
odd       (o + 1) >> 1       prev1     prev0     cur0
========  =================  ========  ========  ========

Both forms reach at most 255 chips back, the depth of the history, and 511 is not a
valid offset. With ci = 1 - 2*pni and cq = 1 - 2*pnq of code(n), each complex sample
x = (xi, xq) is descrambled to::

    yi = sat_9(xi*ci + xq*cq)
    yq = sat_9(xq*ci - xi*cq)

This gives y_on, y_e and y_l from the on-time, early and late samples.

6.2 Despreading and accumulation
--------------------------------

The Walsh chip of row r at position j is w(r, j) = 1 - 2*parity(r & j). The pilot set
has a period of 128 chips with j = n mod 128, and accumulates::

    P += y_on          common pilot
    D += w(16, j)*y_on diversity pilot
    E += y_e           early
    T += y_l           late

Data channel c (0 to 3) uses L = 2^m chips with m = 3 to 8, an index i < L/2 and
j = n mod L. Its codes are rows i and i + L/2 of the Hadamard matrix of size L::

    A_c += w(i, j)*y_on
    B_c += w(i + L/2, j)*y_on

The accumulators are complex, 17 bits for the pilot set and 18 bits for data
(section 4).

6.3 Run rules
-------------

The pilot set and each data channel have one run flag each. The flags follow the rules
below.

* At a strobe with j = 0 for the set, the set starts if the finger is enabled (and,
  for a data channel, the channel is enabled). The accumulator is loaded with the term
  of this chip, run is set, and a data channel captures its symbol start S = n and
  lcs, the lc bit of code(n). Otherwise run is cleared.
* At other strobes a running set accumulates.
* At a strobe with j = period - 1 and run = 1, the set has run the whole period. It
  dumps (section 6.4) and stays running, because the next chip starts the next period.
* run is cleared, and the partial sums are discarded, when the finger is disabled,
  when the offset in use changes its code delay, and, for a data channel, when the
  channel is restarted. These events are applied at strobes as the td_rake Interface
  Specification, section 8, states.

6.4 Dumps
---------

A pilot dump at j = 127 gives p0 from P and p1 from D, each component as
sat_12(rnd_4(x)). E and T are narrowed the same way into the F_EARLY and F_LATE status
registers. A data dump of channel c at j = L - 1 uses the shift s = m - 3 and gives::

    a = sat_12(rnd_s(A)),  b = sat_12(rnd_s(B))        per component
    a = sat_12(-a),        b = sat_12(-b)              only if lcs = 1

The pair (a, b) and its symbol start S go to the combiner as one job. A finger can dump
its pilot set and all four channels on one strobe. Its sets are narrowed in the order
of the steps of section 6.6, channel 0 first, then 1, 2 and 3, then the pilot set, so
that the combiner is not delayed.

6.5 State seen by the MRCs
--------------------------

For each data channel the finger exports run_c and pos_c. pos_c is the start chip of
the earliest symbol that the finger has not dumped yet. It equals S while the channel
accumulates and becomes S + L (mod 32768) with the dump on chip S + L - 1. Both change
only at strobes and are stable between them.

A set that waits under its guard after a change of code delay (td_rake Interface
Specification, section 8.2) is exported with run_c = 1 while its channel and finger
are enabled, and its pos_c stays at the first symbol that it has not dumped. The close
pointer therefore waits for the finger there, as for a running set. Only a set that
was running when the code delay changed is guarded, because the pos_c of any other set
is left from before its last start.

pending_c is set in t4 of a dump, in the same cycle in which pos_c moves past S, and is
cleared when the combiner acknowledges the job. An MRC must never see pos_c advanced
without the pending flag, or it could close a sum without that pair.

6.6 Shared adder and accumulator file
-------------------------------------

A finger adds the terms of a chip on one complex adder in twelve steps, one per cycle
from t4 to t15. Steps 0 to 7 take A and B of channels 0 to 3 in turn, and steps 8 to
11 take P, D, E and T. A term register feeds the adder. It takes the on-time chip at
the end of t3, the early chip at the end of t13 and the late chip at the end of t14,
each descrambled with the code of the strobe. Each step reads its accumulator entry,
adds the term with its Walsh and long-code sign, and writes the entry in the next
cycle. The twelve entries form a register file in which every entry has its own bank
gate, so an entry is clocked once per chip and only while its set is enabled.

Rounding is folded into the sums. At a period start a set loads its first term plus a
bias instead of its old sum. The bias is 8 for the pilot set and h = 2^(s-1) for a
data set with s > 0, and 0 for s = 0. A data set with lcs = 1 adds negated terms, and
for s > 0 its bias is h - 1, because floor((h - 1 - x) / 2^s) = -rnd_s(x). The
narrowing at a dump is then a shift and a clamp, to [-2048, 2047], or to
[-2047, 2047] for a negated set, which gives sat_12(-sat_12(rnd_s(x))) exactly. Each
set is narrowed in the cycle after its step. E and T reach the F_EARLY and F_LATE
registers at the end of t15 and t16.

6.7 Job queue
-------------

Each finger has five job slots, one for the pair of each data channel and one for the
pilot pair, which fill in job order. The head of the queue is the lowest slot that is
ready, and the finger offers it to the combiner with its channel, pair and symbol
start. A slot is offered from the cycle in which its second half is written, because
the combiner reads the pair only in the cycle of its acknowledge. job_wake warns the
combiner one cycle ahead. The pair of channel 0 of a dump is offered from t6.

A finger dumps at most once in eight strobes. In that time all six fingers give the
combiner at most 30 jobs, which take 120 cycles, so the queue of a finger is empty
before it dumps again.

===================
7. Pilot filter
===================

The filter keeps two complex 12-bit estimates per finger, h1 = est[f][0] for antenna 0
(updated from p0) and h2 = est[f][1] for antenna 1 (updated from p1). A pilot job
updates both with alpha = FILTER_ALPHA[7:0], an unsigned fraction alpha/256. Per
component::

    dlt = p_t - h                       13 bits
    h  <= sat_12(h + rnd_8(alpha*dlt))

A pilot job updates the four components in store order (p0.re, p0.im, p1.re, p1.im),
one per cycle, through one 8 x 13 multiplier. The first stage forms dlt, the second
the product alpha*dlt with the rounding half of 128 added, and the third adds the
shifted product to the estimate, saturates and writes the component. Every 12-bit
component of the store has its own gated register.

One FINGERS-to-1 read port serves the estimate fetch of a data job, the first
component of a pilot update and the EST register reads, in that order of priority.
The other three components of an update come from a copy taken with the first. Jobs
start at least four cycles apart, so a fetch and an update never meet, and an EST
read finds the port free in one of its two cycles.

The estimates are 0 after core reset. Both estimates of finger f are cleared when
F_ENABLE of that finger is written from 0 to 1, at the next strobe and before any job
of that strobe. The finger pulses estimate_clear in t4, the store is cleared at the
end of t5, and an update of that finger still in progress is dropped. An update whose
first component issues in t5 has read the store before the clear and is dropped too.

A pilot job takes alpha once, at its first component, and uses it for all four. The
filter's copy of FILTER_ALPHA loads at the end of t3, so a job whose first component
issues in t3 or later, that is, whose combiner slot starts in t2 or later, takes the
new value.

================
8. Combiner
================

Each dump strobe gives, per finger, its data jobs in channel order 0 to 3 and then its
pilot job, queued in the finger (section 6.7). The combiner sees the head job of each
finger and picks among the heads, oldest dump strobe first and by finger index within
one strobe. The age of a head is a 2-bit count, saturating at 3, of the strobes that
its finger has waited. A job starts at most every 4 cycles (one slot), for data and
pilot jobs alike. A data job reads h1 and h2 of its finger at the start of its slot.
The pilot job of the finger follows its data jobs of the same strobe, so a pair is
weighted with the estimates in force before the update of its dump strobe. The result
therefore does not depend on how jobs of different fingers interleave.

CTRL.TD_MODE selects OTD (0) or STS (1). With a = (ar, ai), b = (br, bi) and
h = (hr, hi), the two products and the outputs are::

    conj(h)*z = (hr*zr + hi*zi,  hr*zi - hi*zr)
    h*conj(z) = (hr*zr + hi*zi,  hi*zr - hr*zi)

    OTD   u = conj(h1)*a                 v = conj(h2)*b
    STS   u = conj(h1)*a + h2*conj(b)    v = conj(h2)*a - h1*conj(b)

Each of u.re, u.im, v.re and v.im is taken as sat_12(rnd_11(x)) of the full-precision
sum. The weighted pair word holds u.re in [11:0], u.im in [23:12], v.re in [35:24] and
v.im in [47:36].

One complex multiplier serves both modes. A slot starts in the cycle after its grant,
in which the head job is acknowledged, its pair loads into the operand registers and
the filter reads the estimates of the finger. Products issue in the next four cycles,
two in OTD and four in STS. Each is conj(x)*y, with h2*conj(b) taken as conj(b)*h2 and
the subtracted STS term as conj(b)*(-h1), so y is widened to 13 bits. A product is
formed in two stages, with 12 x 7 partial products of the two halves of y in the first
and their sum with the running total in the second. u is rounded four cycles after the
slot start and v six cycles after it, and the weighted pair is on the pair bus eight
cycles after the grant. The multiplier registers load only in cycles with a product,
so its inputs hold still otherwise.

========================
9. Deskew and MRC
========================

9.1 Storage
-----------

Each data channel has one rake_mrc and one SRAM of 256 words of 48 bits. A pair of
finger f with symbol start S is stored at address {(S / L) mod SLOTS, f}, with f in
FW = 3 bits. Each SRAM thus holds 32 slots of eight finger entries, of which entries
6 and 7 are never used. The MRC keeps the 192 flags written[SLOTS][FINGERS] in banks
of four slots, each bank behind its own gate. It also keeps a close pointer P (the start
chip of the next symbol to sum, 15 bits, a multiple of L), the summer and the
PAIR_DROP counter. After core reset P = 0 and no flag is set.

Chip distances are taken modulo the chip count, dist(a, b) = (a - b) mod 32768. A
symbol start x is before P if dist(P, x) lies in [1, 16384), and at or after P
otherwise.

9.2 Pairs leaving the combiner
------------------------------

The pair bus from the combiner is registered at the input of every MRC before any
rule is applied. While the channel flushes the pairs of its old configuration after a
restart (section 9.3), every pair is discarded without a count. Otherwise a pair (f, S)
of the channel is handled by the first rule below that applies.

#. If S is before P, the pair is dropped and counted, because its symbol is already
   summed.
#. If dist(S, P) >= SLOTS * L, the pair is dropped and counted, because it would
   overwrite a slot that is not yet read.
#. Otherwise the pair is written at its address and written[slot][f] is set. If the
   summer is summing P and S = P, the pair is also added directly to the running sum.
   If read data of a stored pair meets it at the adder in that cycle, it is read back
   within the same close instead.

A finger that is enabled again at a larger code delay has no guard and can deliver a
symbol a second time, and its new pair must replace the old one. A write at the same
address does this for a stored symbol. For P the sum may already hold the old pair, so
a pair of P whose flag is already set makes the summer take the sum again. Once the
reads in progress are in, the sum is cleared and every finger flagged for P is read
again, the new pair included. Pairs of P that arrive until then are read back and not
added directly, and the close waits for all of these reads.

9.3 Closing a symbol
--------------------

The close pointer moves with M, the limit set by the fingers that run the channel. A
finger whose set waits under its guard counts as running (section 6.5). M is
the pos_c of the running finger that is earliest relative to P, that is, the smallest
dist(pos_c, P) among fingers at or after P. A running finger whose pos_c is before P
gives M = P, which blocks. When no finger runs the channel,
M = floor_L((k - 255) mod 32768), where k is the current chip number and floor_L rounds
down to a multiple of L.

The MRC finds M by a scan over the running fingers, one finger per cycle, from t4 of
each strobe and again whenever P moves during a scan. Closes move P only up to M, so M
stays valid until the positions change at the next strobe. The idle limit is
registered from the chip number in t2 and used from t3, because the chip number
crosses the die from the code unit.

From t2 of each strobe until its scan has ended, M counts as P and no close finishes.
A finger that starts at the strobe can lower M, and room in the FIFO can appear in
those cycles, so a close there would otherwise depend on the cycle.

The summer begins the sum of P as soon as P becomes the pointer, so the stored pairs
are normally read long before the close is allowed. Closing P takes these steps:

#. Read every finger with written[slot(P)][f] = 1, lowest finger first, and add its
   pair. Pairs of P that arrive meanwhile are handled by rule 3 of section 9.2.
#. Wait until the close is allowed. It is allowed when dist(M, P) lies in
   [L, 16384), the FIFO of the channel has at least two free entries and no pair of
   the channel is pending. A pair is pending while pending_c of its finger or
   inflight[c] of the combiner is set, and while it is in the input register.
#. If at least one pair was added, push two transfers to the channel FIFO, first u
   and then v. A close with nothing added pushes nothing.
#. Clear written[slot(P)][*] and advance P by L.

At most one close is in progress per channel. The finger sums are 12 + FW = 15 bits
wide and exact. Each component of a soft symbol is sat_8(rnd_sh(sum)) with
sh = CH_CFG[c].shift, taken once when the close finishes, so that u and v share it.
The MRC takes the length and shift only from a written value with ENABLE set, so a
stopped channel closes its stored symbols at their slots and with their scale, and the
next restart applies the written values. A restart of the channel clears all written bits and sets
P = floor_L((k - 255) mod 32768), and a sum in progress is dropped once its reads are
in.

The MRC flushes from t3 of the restart strobe, when the new length is in force, until
no pair of the channel is pending. Every pair that reaches the input register in that
time was dumped under the old configuration, so it is discarded, and the outcome does
not depend on whether the restart has yet been applied to P. The first pair under the
new configuration is dumped at least seven strobes after the restart, and the jobs
queued at the restart take at most 120 cycles of the combiner (section 6.7), so the
flush never takes one of its pairs.

A closed slot never drops at the output. It waits in the SRAM until its FIFO has room,
so long back-pressure shows as pairs dropped by rule 2, never as half a soft-symbol
pair.

9.4 Deskew window
-----------------

A pair is stored only while its symbol lies less than SLOTS * L chips after P. The
code delays of the fingers that run a channel must therefore spread by less than
(SLOTS - 1) * L chips, with one symbol kept for the close in progress. With 32 slots
the limit is 248 chips at L = 8, and the full code-delay range of 255 chips is held
from L = 16 on.

The SRAM read data comes 5.26 ns after the clock at the slow corner. It goes straight
into a capture register, whose gate opens only in the cycle after a read, and is
added in the next cycle. A pair write from the combiner has priority over a summer
read, and the read then waits one cycle.

======================
10. Output queue
======================

rake_outq holds one FIFO of four 16-bit transfers per channel. Each entry has its own
gate, which push_next opens a cycle ahead of the push. The queue serves the channels
that hold data round robin, starting after the channel served last, and drives
sym_valid, sym_channel and sym_data from registers. A push into an empty FIFO goes
straight to the port register when that is free. The two transfers of one symbol
pair need not be adjacent at the port.

======================
11. Latency budget
======================

The latency is counted from the dump cycle t4 of the latest participating finger to the
first cycle in which sym_valid is high for the first transfer of the symbol. The limit
is 28 cycles without contention from other fingers. The worst case is the latest
finger dumping all four channels on one strobe, because its pair of channel c then
waits c slots for the combiner. The stages of channel c are given below.

==========================================================  =======  ================
Stage                                                       Cycles   Ends in cycle
==========================================================  =======  ================
Last chip added to A and B of channel 0, narrowing          2        t4 + 1
Slots of the earlier channels of the same finger            4c       t4 + 1 + 4c
Grant, then acknowledge with operand and estimate fetch     2        t4 + 3 + 4c
Products, accumulation, rounding of u and v                 6        t4 + 9 + 4c
Pair bus into the MRC input register                        1        t4 + 10 + 4c
Direct add of the latest pair, end of the close             1        t4 + 11 + 4c
Soft-symbol rounding and saturation                         1        t4 + 12 + 4c
Push through the empty FIFO into the port register          1        t4 + 13 + 4c
sym_valid high                                                       t4 + 14 + 4c
==========================================================  =======  ================

The latency of channel c is thus 14 + 4c cycles. The latency run of the testbench
measures 14, 18, 22 and 26 cycles on channels 0 to 3 and gives FIGURE latency_cycles
26, which leaves a margin of 2 cycles against the limit of 28. Every run of the
testbench fails on a symbol above the limit among those to which the td_rake Interface
Specification, section 12, applies it. A close that first takes the sum again after a
replaced pair (section 9.2) is outside the limit, and took 36 cycles on channel 3 in the
reassign run.

The stored pairs of the other fingers are not on this path. They are read when P
becomes the pointer, after the close of the symbol before, and only the latest pair is
left to add. The limit scan over six running fingers gives M from t4 + 7, before the
latest pair reaches the MRC in t4 + 11.

The combiner takes one finger pair every 4 cycles, and this interval is the
throughput goal. The workload run gives FIGURE pair_cycles 4.0 against the limit of
4.

=========================================
12. Timing budgets and binding paths
=========================================

Placed timing is taken at the slow corner with scan flops, clock gates, 5% OCV and
0.2 ns setup uncertainty. Logic between registers should stay near 5.5 ns, because a
scan flop adds about 0.18 ns to each path. The budgets of the paths expected to bind
are derived below.

======================================  ==========================================  =========
Path                                    Derivation                                  Budget
======================================  ==========================================  =========
SRAM read to its capture register       7.142 - 0.2 - 5.26 * 1.05                   1.42 ns
rx_valid to the sample gate enable      7.142 - 3.2 - 0.2                           3.74 ns
Port registers to the sym_* outputs     7.142 - 2.9 - 0.2                           4.04 ns
sym_ready to FIFO and port registers    7.142 - 2.9 - 0.2                           4.04 ns
AXI pins to and from port registers     14.284 - 7.1 - 0.2                          6.98 ns
Crossing between axi_clk and core_clk   7.142 - 0.35                                6.79 ns
Scan ports in shift                     20 - 5.0 - 0.2                              14.8 ns
======================================  ==========================================  =========

The capture registers are placed beside the SRAM pins, because the SRAM budget must
cover the wire to them and their setup. The sample register and its gate sit in u_code
just north of the port stretch, because the budget of the gate enable must also cover
the wire from the south pins and the setup of the gate.

The other binding paths are internal. A complex product of the combiner does not fit
one cycle at the slow corner, so its partial products are registered and summed in
the next cycle (section 8). The shared adder of a finger reads its entry through a
twelve-way select and selects the carry into its middle bits instead of rippling it,
so that the read, the add and the sign fit one cycle. The strobe and the clock-gate
enables fan out to gates in all fingers, and each enable has a full cycle from its
register to the gate. The sample, window and code buses cross the die from the south
edge to the fingers, over up to about 1.9 mm of Manhattan distance (section 14), and
each gets a register at its source and one at its destination.

The SRAM inputs need delay cells for hold. The slow-corner Liberty gives 0.85 ns of
hold on A_ADDR and 1.08 ns on A_DIN, against about 0.3 ns clock-to-output from a
register beside the pins. About 500 delay cells are budgeted on the SRAM inputs, and
the bit-mask pins are tied.

=============================
13. Clock gating and power
=============================

13.1 Gating structure
---------------------

The clock is gated at two levels. A unit gate near the clock root serves each finger,
the combiner, the filter, each MRC, the output queue and the register banks. Its
enable is computed one cycle early and registered beside the gate, and it may also be
held open while the unit has work. Bank gates inside each unit then select the banks
that load, down to single registers. Each accumulator entry and job-slot half of a
finger, each estimate component and each output FIFO entry has its own gate, so it
needs no load enable. An unassigned finger keeps its unit gate closed, except for
register accesses to it.

The unit gate enables reset to 0, so every unit gate is closed while core_rst_n is low.
A finger that is disabled, and that has had no register write since the strobe before
the last, has its unit gate closed outside its register accesses. When every finger is
in that state and no register access or transfer at the output has taken place in the
last 16 cycles, the combiner, the filter, the MRCs and the output queue have their unit
gates closed from the 16th cycle after each strobe until the next strobe. The gate of
the register banks opens only for register accesses. An access opens a gate for a few
cycles inside its AXI transfer, and these rules allow 16 cycles after the transfer ends.

An MRC also keeps its unit gate closed through a strobe that cannot change its
registers. It decides in t1, from its own registers and the written values, and sleeps
through the strobe when all of the following hold in t1:

#. The unit gate is closed, and no close, scan, read, push, drop count, flush or restart
   is in progress or wanted.
#. No pair of the channel is pending or in flight, and no finger runs the channel.
#. No finger can start on the channel at this strobe. CH_CFG[c].enable is written as
   0 or F_ENABLE is clear in every finger, and no register write is in t1.
#. No restart is due, and a written value with ENABLE set has the length and shift in
   use. A value with ENABLE = 0 is never loaded.
#. The idle limit stays where it is. It moves only at the strobe of chip L - 1
   (mod L), which a flag on the register block's strobe clock marks from t2 of the
   strobe before. The flag is set after reset, so the first strobe is always taken.

A unit that takes t2 of a strobe also takes t3 and t4. A register access in a strobe
that is slept through opens the gate only for the cycles of the access. The strobe
counter and the stale flag of the limit then read as after the strobe, which changes no
decision, because no finger can start and no close is due. In the idle load at L = 8 an
MRC therefore opens at one strobe in eight, for seven cycles, to move its close pointer.

The sample input register is the one exception to the registered enable. Samples come
with no warning, so rx_valid enables its gate directly. rx_valid itself is registered
without a gate. The combiner and filter multiplier operands load only with a job, so
their inputs hold still otherwise. All gates pass the clock while scan_en is high.

13.2 Power targets and loads
----------------------------

The power targets and the flop budgets are listed below. Power is standard-cell power,
taken on the final netlist with extracted parasitics and the activity of the bench run
named for each load.

==================================================  ===================================
Target                                              Limit
==================================================  ===================================
Flops behind clock gates                            at least 85%
Ungated flops                                       at most 40 (core_clk), 18 (axi_clk)
Idle power                                          at most 15% of full load
Partial-load power                                  at most 40% of full load
==================================================  ===================================

The axi_clk budget holds the 12 flops of the AXI slave that have no gate and, from
release 2.0 on, the six spare flops on its tree (section 21.2). The loads are defined in
the next table.

=========  =================================================================  =========
Load       Definition                                                         Bench run
=========  =================================================================  =========
Full       all six fingers enabled at distinct offsets, four channels at      workload
           L = 8, STS, sym_ready always high
Partial    two fingers, channel 0 alone at L = 8                              partial
Idle       no finger enabled, strobes and both clocks running                 idle
=========  =================================================================  =========

A finger works about once in 114 cycles, so full load is itself light and idle power
must be close to nothing. An ungated flop is clocked about 114 times as often as an
accumulator bit, which loads once per strobe. The ungated count and the root-level
gates are therefore measured from the first placement on.

13.3 Ungated clock root
-----------------------

In idle only the ungated part of each clock tree toggles in every cycle, so that part is
kept short. The unit gates, the flops that register their enables and the other flops
on the root net sit together in the root region, between the code unit and the finger
band next to the combiner (section 14.3), and the long branches to the units lie behind
the gates. The gated branches differ in depth, by up to about 1 ns from the
strobe gates to a finger. The tree builder balances them by delaying the shallow ones
ahead of their gates, on the ungated root, and the number of buffers it put there
changed between layouts with the same root sinks, 17 in run 09 and 32 in the placement
of run 18.

The flow therefore builds the root again after the tree, without regard to the delay
behind the gates. From release 2.2 on each clock pin drives exactly one buffer (buf_8),
placed beside the pin at the place that the database gives for it, so the pin's load
is that buffer's input and the trunk to the root region is the block's own wire and
power. The trunk reaches one level of buf_2 leaves in the root region, each serving a
compact group of at most eight gate clock pins or the root flops' top buffer. A leaf
whose group spans more than 150 um of half perimeter takes a buf_4, which from release
2.3 on serves the widest groups of axi_clk root flops along the port edges. Each
gated branch gets the delay it lacks as a line of delay cells right after its gate,
where it toggles only while its unit works. The 28 root flops share one such line,
because their clock arrival must stay near the mean of the leaves. In shift mode every
scan flop is a port register, and sign-off holds port registers within 0.6 ns of the
mean arrival. The registers behind each gate keep the mean arrival that the builder
gave them. On the release 1.1 layout the rebuilt core_clk root held 9 buffers and idle
power was 14.6% of full load (run 24). The root of release 2.2 holds the pin buffer and
three leaves for core_clk and the pin buffer and two leaves for axi_clk in both grades
(run 51).

==================
14. Floorplan
==================

14.1 Outline
------------

The outline is a 2:1 rectangle with its long edge south. Utilization is counted as
standard-cell plus SRAM area over core area on the synthesized netlist, and starts at
54%. The floorplan script computes the outline from the cell areas of the synthesized
netlist. The die is the 2:1 rectangle, and the core keeps margins of 10.08 um east and
west and 11.34 um north and south inside it. The core height is snapped to the
3.78 um rows and the die width to the 0.48 um sites. The outline is frozen at RTL
freeze.

The RTL was frozen at commit 9b75c23, and the outline with it. Synthesis of that RTL at
the slow corner with six fingers gives 836,482 um2 of standard cells. The four SRAMs
take 4 x 596.48 x 118.78 = 283,400 um2, so the netlist holds 1,119,882 um2, and at 54%
the core takes 2.074 mm2. The rule then gives the outline below, which the flow now
takes as fixed (frozen_die in the flow settings). Scan flops, hold cells and repair
added after synthesis raise the utilization of the placed design above the start value.
After the freeze an RTL change needs a reason from a report, a review or a failing test.
The MRC sleep rule of release 2.2 (section 13.1), whose reason is the idle report of run
50, adds 7,033 um2 to the synthesized netlist inside the frozen outline. The start is
then 54.7%, and 55.03% with the spare cells of section 21.2, 0.03 points over the band
of one point that the floorplan check allows (run 51). With the mends of releases 2.3 and
2.4 the start with the spare cells is 55.06% at 140 MHz and 55.11% at 160 MHz (run 60),
and the check reports such a figure as waived up to 55.15%.

=====================================  =====================
Quantity                               FINGERS = 6
=====================================  =====================
Die (um)                               2071.68 x 1035.72
Die area (um2)                         2,145,680
Core (um)                              2051.52 x 1013.04
Utilization of the synthesized area    53.9%
SRAM share of the core                 13.6%
=====================================  =====================

14.2 Placement
--------------

The four SRAMs (596.48 x 118.78 um, pins on one long edge) sit in the four corners,
flush with the core edges, with their pins facing the core. Channels 0 and 1 are in the
south-west and south-east corners with their pins north, and channels 2 and 3 in the
north-west and north-east corners with their pins south. The port stretch is centred on
the south edge between the two lower SRAMs, with the rx pins to the west and the sym
pins to the east. The AXI, clock, reset and test pins are on the west edge, with the
clocks and resets at mid-height.

Every unit is placed in a region of its own, and the regions follow the data flow.
Samples and code bits enter at the port stretch, the code unit just north of it fans
them out to the fingers, the fingers hand their symbol pairs to the combiner, and the
combiner writes each pair into the MRC of its channel. The code unit and the output
queue take the strip between the lower SRAMs. The fingers stand side by side in the
band between the two rows of channel regions, three west and three east of the
combiner, which is a column from the code unit up to the top of the band. The pilot
filter sits between the upper SRAMs, over the combiner. Each rake_mrc lies along the
pin edge of its SRAM, and the AXI slave and u_regs lie against the west edge beside
their pins. The free edge lengths and the pin pitch are listed below.

=============================================  ===========
Quantity                                       FINGERS = 6
=============================================  ===========
South edge between the lower SRAMs (um)        858.56
West edge between the west SRAMs (um)          775.48
Mean pitch of the 134 west-edge pins (um)      5.8
=============================================  ===========

The free edge lengths are W - 2 x 596.48 and H - 2 x 118.78, with W and H the core
width and height. The 56 pins of the south stretch take 211 um at a pitch of 3.84 um,
the 36 rx pins the western 134 um of it. The pin order is given in the td_rake
Integration Notes, section 3.

14.3 Unit regions
-----------------

A region is sized from the cell area of its unit at global placement, at a fill of
70%, and the placement step derives every box from these areas and the outline. The
cell area there is that of the scan-inserted netlist with the shared tie cells and the
buffers kept by timing-driven placement, 1,009,808 um2 in the units against 847,795 um2
for the whole synthesized netlist from which the outline was computed (section 14.1).
Scan flops alone add about 15 um2 to each of the 10,768 flops.

Flops and SRAMs carry their unit in their names, and every other cell takes a unit by
three rules, in this order.

* Logic that feeds the cells of one unit alone belongs to that unit.
* Logic that feeds several units goes with the unit that drives it, if one unit does.
  The 115 cells that lie between several units on both sides are placed freely.
* Logic that one unit drives and another reads moves to the unit that drives it when
  fewer nets leave it than enter it, counted over all such logic of the pair. A
  finger's job-word multiplexer (240 slot bits in, 48 out) therefore lies in the finger,
  while the decode of a finger's write enables, which widens a few register-bus nets
  into many enables, stays in the finger that it feeds. The code-history read is one
  port that the fingers take in turn. It mixes the history with the delay of the finger
  being served and loads that finger's code register in the code unit, so it stays in
  the code unit, eight delay bits a finger enter it and three code bits a finger leave
  it.

The unit clock gates and their enable flops form the root region (section 13.3).

The boxes follow from four rules. Neighbouring regions keep channels of 10 um, 9.6 to
10.1 um once the boxes are snapped to sites and rows, and two units that share a strip
(the code unit and the output queue, the AXI slave and u_regs) abut.

* An MRC region spans the width of its SRAM. Its depth is the largest MRC area over
  0.70 x 596.48 um, 128.5 um.
* The code unit and the output queue share the 838 um between the lower SRAMs' keep-outs
  in proportion to their areas, 173.9 um deep.
* The finger band runs between the channel regions, 468.7 um high. A finger region is
  as high as the band and as wide as the largest finger's area needs, in whole sites,
  so the six are identical. The combiner column reaches from the code unit to the top
  of the band, 555.7 um high. The six fingers, their channels and the combiner need
  6 x (267.84 + 10) + 213.6 = 1,880.6 um, which leaves about 51 um of the 1,931 um east
  of the register block, split evenly west and east.
* The AXI slave and u_regs are as high as the band. The filter fills the height between
  the upper SRAMs over the centre of the combiner. The root region fills the channel
  between the code unit and the band, west of the combiner, at a fill of 40%.

The placement step writes the table below for each build, here from the netlist of the
release RTL. Snapping the boxes to rows raises some fills to 0.71.

==========  ==================================  ===========  ===========  =====
Region      Box, left bottom to right top (um)  Box (um2)    Cells (um2)  Fill
==========  ==================================  ===========  ===========  =====
finger_0    155.52 283.50 to 423.36 752.22      125,542      87,960       0.70
finger_1    433.44 283.50 to 701.28 752.22      125,542      87,933       0.70
finger_2    711.36 283.50 to 979.20 752.22      125,542      87,792       0.70
finger_3    1212.96 283.50 to 1480.80 752.22    125,542      87,888       0.70
finger_4    1490.40 283.50 to 1758.24 752.22    125,542      87,973       0.70
finger_5    1768.32 283.50 to 2036.16 752.22    125,542      87,877       0.70
combiner    989.28 196.56 to 1202.88 752.22     118,689      83,070       0.70
filter      972.96 763.56 to 1218.72 1024.38    64,099       45,017       0.70
code        616.80 11.34 to 1240.32 185.22      108,418      76,669       0.71
outq        1240.32 11.34 to 1454.88 185.22     37,308       26,409       0.71
mrc_0       10.08 143.64 to 606.72 272.16       76,680       53,180       0.69
mrc_1       1464.96 143.64 to 2061.60 272.16    76,680       52,915       0.69
mrc_2       10.08 763.56 to 606.72 892.08       76,680       53,151       0.69
mrc_3       1464.96 763.56 to 2061.60 892.08    76,680       53,334       0.70
axi         10.08 283.50 to 31.20 752.22        9,899        7,024        0.71
regs        31.20 283.50 to 120.00 752.22       41,622       29,250       0.70
clock_root  901.44 196.56 to 979.20 272.16      5,879        2,366        0.40
==========  ==================================  ===========  ===========  =====

From release 2.4 the AXI region is 10.08 283.50 to 33.60 752.22 (11,024 um2) and the
regs region 33.60 283.50 to 120.00 752.22 (40,497 um2), with fills of 0.68 and 0.73 at
140 MHz (run 60), since the AXI region also holds the AXI reset synchronizer and the
delay line of the readies (section 24).

The regions take 1,445,886 um2, 82% of the 1,754,008 um2 of core outside the SRAMs and
their keep-outs, and hold 1,009,808 um2 of cells. The 308,122 um2 outside them (the
channels, the corners of the north strip beside the filter, the strip west of the root
region and 25 um along the east edge) take the freely placed logic. Repair and the
trees add about 12% to the cell area (1,129,317 um2 of cells in the routed layout of
run 24), so the regions end near 78% full, an estimate that assumes the growth
spreads evenly over them.

Legalization keeps every cell that belongs to no group out of all regions, and moves
every member of a group back into its region. Ahead of each legalization the flow
therefore updates the groups. A cell without a unit's name that stands inside a region,
or in a channel within 10 um of one, joins that region's group, and one that repair has
moved out of its region leaves it. A new buffer is then legalized next to the place
that repair chose for it, and the port buffers of the south edge join the code unit and
the output queue. Cells with a unit's name keep their group.

The clock tree builder places its buffers outside every region, so the regions are
lifted while it builds the tree, with every member locked in place, and set up again
afterwards. The tree's buffers then join the regions that they stand in, next to the
flops that they drive.

The longest paths between regions are listed below as Manhattan distances, between
the nearest edges and between the farthest corners. Every such path runs from a
register to a register, and at about 0.5 ns per mm of buffered wire the longest takes
1.3 ns of the 7.14 ns period. Port budgets count from the mean clock arrival at the
registers (section 12), so the clock insertion delay does not enter them.

=========================================  ============  ===============
Path                                       Nearest (um)  Farthest (um)
=========================================  ============  ===============
rx pins to finger 5                        990           1,860
Code unit to finger 5                      630           2,160
Finger 0 or 5 to the combiner              570           1,600
Combiner to MRC 0 or 2                     380           1,890
MRC 2 to the output queue                  1,210         2,330
u_regs to finger 5                         1,650         2,470
core_clk pin to the root region            1,140         1,300
Root region centre to the farthest flop                  1,780
=========================================  ============  ===============

The axi_clk root stays beside the AXI slave at the west edge (section 13.3), and the
constraints reserve 0.15 ns between the two clocks on every path that crosses between
them.

The floorplan check fails when a unit has no region or when more than 1% of a unit's
named cells lie outside its region, and it holds the finger regions to one size. The
cells of the root region are not counted against their units.

14.4 Spare cells
----------------

Spare cells allow a later fix in metal alone. They are added after global placement, in
clusters of 18 cells, one cluster for each 60,000 um2 of region and at least one in
every unit region but the root region, spread along the region's long side. The 24
clusters hold 432 cells. A cluster holds the kinds below, with every input on one of its
own four tie-low cells.

=====================  =====  ========================================
Cell                   Count  Use
=====================  =====  ========================================
sg13g2_inv_2           2      inversion, a weak buffer
sg13g2_buf_2           1      buffering, delay
sg13g2_nand2_1         2      any two-input function with inverters
sg13g2_nor2_1          2      any two-input function with inverters
sg13g2_and2_1          1      gating of an enable
sg13g2_or2_1           1      merging of a condition
sg13g2_xor2_1          1      parity, a comparison bit
sg13g2_mux2_1          1      a selection, a hold loop
sg13g2_a21oi_1         1      and-or of a next-state term
sg13g2_o21ai_1         1      or-and of a next-state term
sg13g2_sdfrbpq_1       1      one bit of state, with reset
sg13g2_tielo           4      inputs of the cluster, eight pins each
=====================  =====  ========================================

The gates and the tie nets are dont_touch, so repair leaves them alone. The flop is not
marked, because the clock tree builder stops on a dont_touch flop, but every pin of it
is tied. Its clock and reset are tied low, so it stays off the tree, out of the scan
chains and in reset.

14.5 Routing layers
-------------------

Signals route on Metal1 to Metal5. The power grid uses the Metal1 rails of the rows and
straps on Metal5 and TopMetal1, and TopMetal2 belongs to the modem.

===================
15. Power grid
===================

The grid has Metal1 rails along the rows, horizontal Metal5 straps and vertical
TopMetal1 straps. The Metal5 straps also cross the Metal4 supply pins of the SRAMs
(VDD!, VDDARRAY! and VSS!) and connect them. The TopMetal1 straps are the supply pins
of the block. The block draws nothing on TopMetal2.

Static IR drop must be at most 3% per rail at full-load activity. The drop is computed
with the supply fed at the crossings of the TopMetal1 straps with the horizontal
TopMetal2 straps of the modem, whose pitch the td_rake Integration Notes give in
section 4.

==============
16. Test
==============

The design has eight scan chains of equal length within one flop, stitched by location
after global placement. At six fingers the netlist holds 11,083 flops (section 18.2).
Four of them belong to the reset synchronizers with asynchronous assertion and are not
scanned, so a chain holds 1,384 or 1,385 flops. Chain i runs from scan_in[i] to
scan_out[i]. The scan rules are listed below.

* test_mode = 1 bypasses the reset synchronizers, and the reset inputs then reach the
  flops directly. No chain ends on the first stage of a synchronizer.
* scan_en opens all clock gates through the SCE pin of sg13g2_slgcp_1, and has its
  own buffer tree.
* A chain that passes between axi_clk and core_clk flops does so through a lockup
  latch.
* The last flop of each chain drives scan_out through an AND with test_mode, so
  scan_out reads 0 in functional mode as in the RTL. The last flop may be unknown
  after reset, for one an SRAM capture register.
* The SRAMs are not scanned. Their BIST inputs are tied inactive, A_DLY is tied to 1
  and A_BM to all ones.

At 50 MHz one chain load takes about 27 us.

==================
17. Sign-off
==================

Sign-off runs at the one level td_rake, with the configuration signoff/td_rake.toml,
which includes the locked limits signoff/td_rake.limits.toml. The ECO'd layout of
release 1.2 is signed off against the same limits with signoff/td_rake_eco1.toml
(section 19.5). The block has no
partition, no hierarchical timing and no split of the IR-drop budget inside it. The
limits hold the items below.

====================================  ================================================
Item                                  Value
====================================  ================================================
Modes                                 func and shift, each clock and port budget with
                                      its mode
Cell count setting                    60,000
Static IR drop                        3% per rail
Top signal layer                      Metal5
Top supply layer                      TopMetal1
bench_pair_cycles                     at most 4.0, from FIGURE pair_cycles of the
                                      workload run
bench_latency_cycles                  at most 28, from FIGURE latency_cycles of the
                                      latency run
====================================  ================================================

The definitions of both figures are given in the td_rake Interface Specification,
section 12. A second testbench configuration, with probes on the unit clock gates,
holds the gates to the closed cycles of section 13.1 in the idle and AXI runs. Its
probes sit inside the design, so it serves the mutation and coverage checks only and
does not count at a release. The targets that the sign-off command does not measure
are covered by project scripts, listed below.

====================================  ==================================================
Target                                Check
====================================  ==================================================
Floorplan and scan targets            floorplan check on the placed design (utilization,
                                      keep-outs, pin sides, macro orientation, routing
                                      layers, chains)
Clock-gating share, ungated flops     clock-gating report on the netlist
Idle and partial power ratios         power of the three bench runs (section 13)
Clock skew and insertion delay        report after the clock tree
Scan chains shift end to end          scan shift simulation through all chains
No control output unknown             short four-state simulation after reset
Idle power by clock-tree group        make power-groups, whose groups must sum to the
                                      power report
Clock pins                            make pin-buffers: one buf_8 within 25 um of each
                                      clock pin
MRC sleep rule (section 13.1)         make mrc-sleep: the state of each MRC at every
                                      strobe that it sleeps through
Reset widths of the testbench         make reset-width at the grade's axi_clk period
====================================  ==================================================

The MRC unit bench drives the unit at its ports, and the two inputs that the sleep rule
adds (ch_restart_next and assigned) keep their default of 1 there, so that bench never
sees the unit sleep. The rule is checked at the top level only, by make mrc-sleep, which
also fails when an MRC takes more than one idle strobe in four, as a unit that never
sleeps would. make port-trace compares the output ports of every testbench run, cycle by cycle,
with an earlier revision. It runs neither in CI nor in make signoff, and is run by hand
after a change of the RTL.

Until sign-off passes, each miss stands in signoff/pending with its figure.

======================
18. Finger count
======================

FINGERS is set once, to the value from 6 to 10 whose estimated placed cell count comes
nearest 30,000. The count includes synthesis, scan insertion, hold cells and placement
growth. No unit is reduced for a trial.

Synthesis of the RTL at the slow corner gives the counts below, and the placed counts
are estimated from them with scan, hold cells and repair growth.

=======================================  ===========  ===========  ===========
Quantity                                 FINGERS = 6  FINGERS = 7  FINGERS = 8
=======================================  ===========  ===========  ===========
Cells after synthesis                    41,252       45,182       49,283
Standard-cell and SRAM area (um2)        1,107,528    1,193,064    1,280,970
Placed cells, estimate                   46,000       51,000       55,000
=======================================  ===========  ===========  ===========

Six fingers come nearest 30,000, so FINGERS = 6. The block is still larger than the
specification's about 30,000 cells, which is a known deviation. Its cause is mostly
the storage that the units must hold. Each finger holds about 1,000 flops
(section 3.1), the MRCs hold 32 written flags per finger and channel, and the code
history and estimate store take another 1,050. The 10,768 flops of the RTL are a
quarter of the cells and, at about 49 um2 each, about two thirds of the standard-cell
area. Each finger adds about 4,000 cells, and at six fingers, the smallest count
allowed, the estimate is still about 16,000 cells above the target.

The finger count sets FW and SLOTS (section 1.1), the finger-sum width, the deskew
window (section 9.4), the limit scan (section 9.3), the outline (section 14), the chain
length (section 16) and the ID register. Each of these is given for six fingers in
this document.

18.1 Planned size
-----------------

The 30,000 cells of the specification were an estimate made before the units were
designed. The planned size is the measured one, 53,543 placed standard cells at
FINGERS = 6, the lowest count that the architecture accepts, with the 432 spare cells
of section 14.4 among them. Synthesis gives 42,658 cells, and the layout adds the
clock, reset and scan_en trees, port buffers, timing repair and the spares. The placed
cells of the release 1.1 layout (run 24, fill cells left out) fall into the classes
below, with those of release 1.0 (run 20) beside them.

====================================  ==========  ==========  ======  ==============================
Class                                 Run 20      Run 24      Share   Source
====================================  ==========  ==========  ======  ==============================
Logic gates from synthesis            28,919      29,266      54.7%   function
Flops, scan, and lockup latches       11,083      11,085      20.7%   function (10,768 in the RTL)
Clock gates                           330         330         0.6%    function
Clock-tree buffers and delay cells    2,432       2,578       4.8%    clock tree
Reset-tree buffers                    2,814       2,010       3.8%    fanout limit of 8 on 11,083
                                                                      pins
scan_en tree buffers                  2,420       1,640       3.1%    fanout limit of 8 on 11,405
                                                                      pins
Timing repair buffers                 4,044       4,181       7.8%    placement and repair
Slew, load and fanout buffers         1,324       820         1.5%    repair
Hold buffers into the SRAMs           338         417         0.8%    SRAM hold time of 0.85 to
                                                                      1.08 ns
Hold buffers, other paths             1,239       505         0.9%    clock skew, scan paths
Port buffers                          167         167         0.3%    a buffer at each switching port
Tie cells                             88          92          0.2%    SRAM constant pins, lockups
Antenna diodes and scan-out gates     28          20          0.0%    routing, scan
Spare cells and their tie cells       0           432         0.8%    later fixes in metal
Total                                 55,226      53,543      100%
====================================  ==========  ==========  ======  ==============================

The unit regions (section 14.3) took 2,115 cells out of the count before the spares
were added. With each tree buffer and repair buffer kept inside the region where it was
placed, the reset and scan_en trees need 1,584 fewer buffers, and the lower clock skew
(0.31 ns against 0.50 ns) 734 fewer hold buffers on ordinary paths. The clock tree has
146 more cells but 21% less wire. The logic class grew by 347 cells, which timing
repair rebuilt or split.

Three classes came from the flow rather than the function, and were taken back into
the flow.

* Repair gave each of the 632 constant SRAM pins (BIST port, bit mask, delay select)
  its own tie cell. They now share one tie cell for every eight pins on nets that repair
  leaves alone, 84 in all.
* The reset and scan_en nets were strung by repair into about 2,900 and 2,300 buffers.
  The flow now builds them as trees of eight-pin groups by position, about 1,600 buffers
  each. Later repair added about 2,000 to both together in release 1.0, on nets that it
  found exposed to switching neighbours, and adds about 440 in release 1.1, whose tree
  buffers stay next to their pins inside the unit regions.
* The tree builder delayed the shallow gated branches ahead of their gates. That delay
  now sits behind the gates (section 13), which changes power more than the count.

Two more were tried and not kept. Placement without the buffers that timing-driven
placement keeps saved 470 cells but placed at -0.381 ns against the target of -0.36 ns.
Clocking the SRAMs 0.8 ns ahead of the flops took the SRAM hold buffers from 371 to 25,
but the tree builder then delayed every other branch and the ungated root grew from 30
to 44 buffers, against the idle power target. The rest of the count follows from
storage. Flops and the logic around them are three quarters of the cells, and each
finger adds about 4,000.

18.2 Flops by unit
------------------

The release 2.0 netlist (run 40) holds 11,116 sequential cells. They are 11,075 scan
flops on the eight chains, the four flops of the two reset synchronizers at the top
level, 31 spare flops and six lockup latches. The 330 clock gates are integrated cells
(sg13g2_slgcp_1) with their latch inside, and the netlist has no other latch.
scripts/flop_counts.py prints these counts from the netlist and the chain report, and
fails when they do not add up.

The table below follows each unit from the count of section 3.1 to the netlist. The RTL
column counts the register bits of the release 2.0 RTL, and synthesis removes the bits
that no logic reads.

==========================  ======  =======  =======  ======  =========  =====
Unit                        Plan    RTL 2.0  Removed  Flops   On chains  Spare
==========================  ======  =======  =======  ======  =========  =====
u_code                      986     986      0        986     986        2
u_finger[0] to [5], each    1,005   1,046    1        1,045   1,045      2
u_filter                    510     510      8        502     502        1
u_combiner                  531     531      9        522     522        2
u_mrc[0] to [3], each       494     520      0        520     520        1
u_outq                      322     322      0        322     322        1
u_axi                       86      86       0        86      86         3
u_regs                      323     323      16       307     307        6
Reset synchronizers         4       4        0        4       0          0
Total                       10,768  11,118   39       11,079  11,075     31
==========================  ======  =======  =======  ======  =========  =====

The count of section 3.1 is that of the RTL at six fingers before the changes below.
Revisions 2 and 3 of the register port add no register (sections 19.1 and 20.1). Every later bit comes from a change of the function,
listed below for one finger and one MRC.

===========  ==================================================  ====  =====
Unit         Registers                                           Bits  Total
===========  ==================================================  ====  =====
Each finger  channel lengths and Walsh rows, registered at the   40    240
             strobe (config_length, config_row)
Each finger  written offset that arrives in t1 or t2             1     6
             (offset_late)
Each MRC     decoded channel configuration, loaded at the        17    68
             strobe (length_log, length_code, mask_code,
             soft_shift)
Each MRC     copy of the written length and shift on the         6     24
             register block's strobe clock (config_length,
             config_shift)
Each MRC     stale close limit (limit_stale)                     1     4
Each MRC     flush of old-configuration pairs after a restart    1     4
             (flushing)
Each MRC     second pair of a finger for the symbol being        1     4
             summed (replace_waiting)
Each MRC     step of the idle limit at the next strobe, from     1     4
             release 2.2 (step_next, section 13.1)
Total                                                                  354
===========  ==================================================  ====  =====

Synthesis keeps every other bit under its own name and duplicates none. The bits that
it removes are listed below.

==================  ===========================================================  ====
Unit                Removed bits                                                 Bits
==================  ===========================================================  ====
u_combiner          operand_symbol, middle_symbol and pair_symbol bits 2 to 0,   9
                    because the MRCs read pair_symbol bits 14 to 3
u_filter            product bits 7 to 0, below the shift of the update           8
u_finger[0] to [5]  token[12], the last stage of the strobe token, which         6
                    nothing reads
u_regs              ch_cfg bits 11 to 14 of each channel, because bit 11 is      16
                    always 0 and no unit reads the shift once the MRCs keep
                    their own copy
Total                                                                            39
==================  ===========================================================  ====

Release 2.2 adds the step flag of each MRC, so its netlist holds 11,083 flops and 11,120
sequential cells (run 51), with 521 flops in each MRC and the other units as in the
table above. Scan insertion leaves four of the 11,083 flops out of the chains, those of
u_core_reset_sync and u_axi_reset_sync, which assert asynchronously. The two
synchronizers inside the AXI slave assert on axi_clk and are scanned with the slave. The
layout adds the spare flops (sg13g2_sdfrbpq_1) of section 21.2, which are held in reset
and stay off the chains, and one lockup latch (sg13g2_dllrq_1) on each chain that passes
between axi_clk and core_clk flops. The chains of release 2.2 are listed below.

======  ======  ==============
Chain   Flops   Lockup latches
======  ======  ==============
0       1,385   0
1       1,385   1
2       1,385   1
3       1,385   1
4       1,385   1
5       1,385   1
6       1,385   1
7       1,384   0
Total   11,079  6
======  ======  ==============

=========================
19. ECO 1: revision 2
=========================

Revision 2 of the register port (td_rake Interface Specification, section 6.1) is made
as an ECO on the routed layout of release 1.1, in the metal layers alone. The base
layers of release 1.1 are taken as being in fabrication, so no cell is added, removed,
moved or resized, and the ports, pins, outline and clock tree stay as they are.

19.1 Change in the RTL
----------------------

The AXI slave decodes the held request address into a mapped flag, and the response
flag takes SLVERR when the address is unmapped. The request address stays unchanged
from the accept until the request drops, so the last load of the response flag, on
the edge at which the request drops, sees the decode of the address of its own
transfer. Read data of an unmapped address is zero already, because no register drives
the register bus for it, and a write to it already reaches no register. The ID
register's revision constant changes from 0x01 to 0x02 in the register block. Nothing
else changes: no register, port or clock is added.

The frozen RTL and scripts stay in the tree, so make rebuilds the release 1.1 layout.
The RTL, model and testbench changes are patches in eco/, which make applies to a copy
of the sources. The copy is synthesized with the script of the release.

19.2 Method
-----------

The ECO stage compares the patched synthesis with the netlist of the release 1.1 layout
at every register input, macro input and output port. Both are simulated on the same
32,768 random patterns of register outputs and input ports, with scan_en at 0 as in the
equivalence check and test_mode free. Some pattern segments are sparse or dense in
ones, so that a decode of one address in a thousand is reached. The end points that
differ form the change, apart from the scan outputs, which the RTL ties low. Before
that, the same comparison between the layout and the synthesis of the frozen RTL must
find no difference.

Each changed end point is fixed in one of two ways, tried in this order.

* One net of its cone in the layout is replaced by an existing net, or by one gate of
  the old net and an existing net (AND, OR or XOR, either polarity). The fix must give
  the new value at the changed end point and the old value at every other end point
  that the net reaches, on the patterns and on a second independent set.
* The cone of the patched synthesis is traced back from the end point until each net
  has an equal or complementary net in the layout. The logic in between is
  synthesized into the functions of the spare kinds, with the logic of inputs that
  the old cone did not read mapped on its own, so the late inputs of the old cone
  pass few gates.

Each gate goes to a free spare of a kind that can take it, in a region near its pins.
Then gates move to other spares, or swap theirs, while the length of the patch's
wires falls, with wires on the late inputs counted three times. A spare used in
another form than its own keeps the unused input on its tie net (an and2 built from
a mux2 with A0 tied low, for example). The patched layout netlist is then simulated on
a third pattern set and must agree with the patched synthesis at every end point.

The layout step connects the spares, takes the connected pins off their tie nets,
rewires the changed end points, removes the wires of the touched nets and routes them
again incrementally. Antennas are checked, and no diode may be added.

19.3 Cones and spares
---------------------

Three end points change, listed below with their fixes (run 28).

========================================  ================================================
End point                                 Fix
========================================  ================================================
u_axi.error, D                            new cone on 14 existing nets: request address
                                          bits 2 to 11, s_axi_wready, the inverted
                                          core-alive net after the test-mode bypass, and
                                          two nets of the old cone
u_regs.acknowledge_rdata[8], D            one net of the read-data cone replaced by its
                                          XOR with the ID-select net (one gate)
u_regs.acknowledge_rdata[9], D            one net of the read-data cone replaced by its
                                          AND with an existing net (one gate)
========================================  ================================================

The spares in reach are those of the regions named to the ECO stage: the clusters of
the AXI slave and the register block at the west edge, and those of the neighbouring
regions, finger 0 and MRCs 0 and 2. The stage lists them with their distances from the
nearest changed end point, given below (run 28).

============  ==================  ========  ==========
Cluster       Centre x, y (um)    Distance  Free gates
============  ==================  ========  ==========
axi_0         18.2, 517.6         26 um     13
regs_0        78.7, 515.8         54 um     13
finger_0_1    287.7, 635.3        274 um    13
finger_0_0    288.6, 401.0        365 um    13
mrc_2_0       308.6, 826.9        487 um    13
mrc_0_0       308.3, 204.4        582 um    13
============  ==================  ========  ==========

The patch needs 21 gates, fewer than the AXI and register clusters hold in all, but
more a21oi and o21ai than they have, so some come from finger 0 and MRC 0. The table below gives
the gates that the patch needs against the spares in reach.

============  ======  ==============  ===============  ===============================
Function      Gates   Own kind        Spares in reach  Taken from
============  ======  ==============  ===============  ===============================
NOT           1       inv_2           12               axi
BUF           0       buf_2           6
NAND          5       nand2_1         12               axi (2), regs (2), finger_0_0
NOR           5       nor2_1          12               axi (2), regs (2), finger_0_0
AND           2       and2_1, mux2_1  6 and 6          regs (and2), finger_0_0 (mux2)
OR            0       or2_1           6
AOI3          4       a21oi_1         6                axi, regs, finger_0_0, mrc_0_0
OAI3          3       o21ai_1         6                axi, regs, finger_0_0
XOR           1       xor2_1          6                regs
Total         21                      78
============  ======  ==============  ===============  ===============================

No spare flop is used. After the ECO, 411 of the 432 spares stay free.

19.4 Timing of the changed paths
--------------------------------

The decode runs at axi_clk (14.28 ns) from the request address flops to the response
flag, through up to six spare gates. Its inputs change only at an accept, but the path
is timed as one cycle, with no exception. The acknowledge from the core reaches the
response flag on a core_clk edge that can fall between two axi_clk edges, so that
crossing has one core_clk period (7.14 ns) and passes two spare gates at the AXI
cluster. The two ID fixes add one gate each to the read-data path into
acknowledge_rdata at core_clk (7.14 ns).

The table below gives the worst slack through each changed end point, and of the
crossing, at both corners, with the parasitics that sign-off extracted and 5% on-chip
variation (scripts/eco_paths.tcl). Release 1.1 is run 26 and the ECO is run 28.

=========================  ======  ==============  ==============  =============  =============
Path                       Corner  Setup 1.1 (ns)  Setup ECO (ns)  Hold 1.1 (ns)  Hold ECO (ns)
=========================  ======  ==============  ==============  =============  =============
Response flag (any start)  slow    3.776           3.392           0.373          0.593
Response flag (any start)  fast    5.566           5.424           0.103          0.177
Acknowledge to response    slow    3.776           3.392           2.080          2.289
Acknowledge to response    fast    5.566           5.424           0.717          0.797
acknowledge_rdata[8]       slow    1.347           0.482           0.835          0.835
acknowledge_rdata[8]       fast    4.847           4.648           0.295          0.295
acknowledge_rdata[9]       slow    2.540           2.068           0.688          0.688
acknowledge_rdata[9]       fast    5.290           5.132           0.247          0.247
=========================  ======  ==============  ==============  =============  =============

The XOR on read-data bit 8 costs 0.87 ns at the slow corner, its own delay and the
slower edge that its small output gives the gate after it, and that path now sets the
block's worst setup slack. No hold buffer is needed, since every changed path keeps
its hold slack or gains.

19.5 Frozen items
-----------------

The ECO configuration, signoff/td_rake_eco1.toml, includes the locked limits unchanged
and compares the ECO'd layout with the release 1.1 layout in a [frozen] table. The
items below are kept, with the reason for each.

=============  ==================================================================
Item           Reason
=============  ==================================================================
ports          the modem's connection to the block is unchanged
placement      no cell of release 1.1 is moved or removed
base_layers    the same cells in the same places, fill included: the base masks
               are in fabrication
pins           the pin shapes of the LEF stay those of release 1.1
pin_order      the edge and order of the pins stay those of release 1.1
outline        die and core are those of release 1.1
clock_tree     the tree's cells, places and sinks are unchanged, so insertion delay
               and skew carry over
=============  ==================================================================

The netlist and logic items are not kept, because the patch connects spares into the
logic. Goals hold cells added, removed, moved and resized at zero, and record the
number of rerouted nets. The equivalence check proves the ECO'd netlist equal to the
patched RTL's synthesis, and the rtl check compares it with the patched RTL.

=========================
20. ECO 2: revision 3
=========================

Revision 3 (td_rake Interface Specification, sections 6.1 and 9) is made as a second ECO
on the routed layout of release 1.2, again in the metal layers alone. The base layers
are taken as being in fabrication and the metal masks of release 1.2 as released, so the
rules of section 19 hold unchanged: no cell is added, removed, moved or resized, and the
ports, pins, outline and clock tree stay as they are.

20.1 Change in the RTL
----------------------

In release 1.2 the AXI readies follow the core reset only through the synchronizer on
axi_clk, so a ready can still rise at the first two or three edges after core_rst_n
falls and a transfer is accepted while the core is in reset. In revision 3 each ready is
its registered ready ANDed with the raw core_rst_n, and every use of a ready in the slave
(the handshake, the idle term, the payload select and the enables of the payload and
response clock gates, the response load and the three ready ports) takes the cut ready.
A ready therefore falls in the cycle in which core_rst_n falls, and the slave never takes
a handshake that the master did not see. The registered readies and the synchronizer stay
as they are, so the release behaves as before. The ID register's revision constant
changes from 0x02 to 0x03, which gives read-data bit 8 back its release 1.1 function.

Since core_rst_n now reaches the AXI handshake within a cycle, its timing becomes part of
the interface. The modem drives it from a register of its reset controller clocked by
axi_clk, and both edges arrive 0 to 4.0 ns after a rising edge of axi_clk, counted from
the clock's arrival at the block's registers like every port budget. The functional
constraints time it as an axi_clk input with those delays, where release 1.2 bounded it
as an asynchronous input. One exception stays: the reset pins of the core-side
synchronizer, whose core_clk tree arrives about 1 ns after the axi_clk registers, take
it as an asynchronous input, with the bound of release 1.2 after the input delay (7.5 ns
from the edge) and no removal check there. Timed as a clocked input, that removal missed
by 0.95 ns on the first trial of the stage. The shift constraints
keep the asynchronous bound of 10 ns, which also covers the new paths (5 ns to the ready
pins after their 5 ns output budget), because in test the tester changes core_rst_n only
between bursts. The minimum low time rises from two to four axi_clk periods, so that the
registered readies, which the synchronized reset clears from the third edge after the
fall, are 0 before core_rst_n rises and its release never reaches a ready pin.

20.2 Method
-----------

The ECO stage of section 19.2 runs again, with the release 1.2 layout as its start and the
synthesis of the RTL with both patches as its target. Its comparison covers every input
of a register, clock gate and macro, the reset pins among them, and every output port, so
a changed ready port or clock-gate enable is found like a changed D input. The steps that
differ from ECO 1 are listed below.

* A one-point fix may cover several changed end points, and the stage takes the fix that
  covers the most. It is judged on the layout with the fixes found so far, so that two
  fixes that each set right part of an end point, such as the two readies that meet in
  the idle term, are found one after the other. The final check on fresh patterns then
  holds the whole patch to the target at every end point.
* A fix leaves the scan data input of the next flop in the chain on its old net, so the
  chains keep their order and content.
* Input ports are used through their input buffers, never on the port net.
* A register whose name synthesis changed is paired with the layout's register that
  drives the same output net (request_write in this patch).
* The logic is mapped onto the spare kinds by the project's synthesis tool, restricted to
  those cells, instead of the open tool of ECO 1.
* A spare of ECO 1 whose output the patch leaves unloaded is put back on the tie nets
  that its inputs had in release 1.1, and marked dont_touch again.

The layout step is that of ECO 1. It now lifts dont_touch only from spares, and gives it
back to a released spare. Rerun on the ECO 1 patch, it gives the ECO'd DEF of release 1.2
byte for byte.

20.3 Cones and spares
---------------------

Eighty-seven end points change: 81 register inputs of the AXI slave, the enables of its
payload and response clock gates, the three ready ports, and read-data bit 8 of the
register block. The table below gives the three fixes that the stage finds, each with
the changed end points that it sets right.

====================================  =================================================
Net replaced                          Fix and end points set right
====================================  =================================================
registered write ready                AND with the buffered core_rst_n, one spare, at
                                      every load but the chain's scan input; 80 end
                                      points, s_axi_awready and s_axi_wready among them
buffered registered read ready        AND with the buffered core_rst_n, one spare; 6
                                      end points, s_axi_arready among them
ECO 1's XOR on read-data bit 8        its first input again, no gate; the XOR is put
                                      back on its tie nets; 1 end point
====================================  =================================================

Both gates are taken from the AXI cluster axi_0, whose and2 and mux2 (used as an AND with
A0 tied low) lie within 10 um of the ready flops. No spare of another region is needed.
The table below gives the spares of the two west-edge clusters before and after.

============  ==================================================  ==================================
Cluster       Taken by ECO 1                                      After ECO 2, free
============  ==================================================  ==================================
axi_0         a21oi, inv, nand2 (two), nor2 (two), o21ai          inv, buf, or2, xor2
              ECO 2 adds and2 and mux2
regs_0        a21oi, and2, nand2 (two), nor2 (two), o21ai, xor2   inv (two), buf, or2, mux2, xor2
              ECO 2 frees the xor2
============  ==================================================  ==================================

After ECO 2, 22 spare gates are in use and 410 of the 432 spare cells are free. The axi
cluster has no two-input gate of its own kind left but or2 and xor2, and neither west
cluster has an a21oi, o21ai, nand2 or nor2. A further fix of the slave would reach into
finger 0 or MRC 0 again, 270 um and more away, as ECO 1 had to.

20.4 Spares for the next base-layer revision
--------------------------------------------

The two ECOs show that the AXI slave and the register block, which hold the block's only
software-visible logic and most of its late changes, have too few spares. The area rule
of section 14.4 gives each of their small regions one cluster. ECO 1 ran out of a21oi,
o21ai, nand2 and nor2 there and took six gates from finger_0_0 and mrc_0_0, 365 and 582
um from the nearest changed end point (section 19.3), and its bit-8 XOR, though taken
from the register cluster, cost 0.87 ns. Nothing is moved now. The next revision of the base layers should change the spare distribution as
follows.

* Give every region that holds port or register logic (axi, regs) at least three
  clusters, one of them beside the west-edge port buffers, whatever its area.
* Double the and2, nand2, nor2, a21oi and o21ai cells in those clusters, which are the
  kinds that both ECOs used first.
* Keep one spare flop in each of those clusters on the axi_clk tree, held in reset, so a
  fix that needs a register does not need a base-layer change.

20.5 Timing of the changed and new paths
----------------------------------------

The new paths start at core_rst_n, whose input delay is 4.0 ns at most from the mean
arrival of axi_clk at the registers, and end at the ready pins, with their output budget
of 7.1 ns, or at the AXI slave's registers and clock gates. The ready path must therefore fit in 14.284 - 4.0 - 7.1 - 0.2 = 2.98 ns, the
uncertainty included: the input buffer, one spare gate and the output buffer. The register
paths have the rest of the axi_clk period. Hold at the edge from which core_rst_n falls is
checked with its 0 ns minimum delay, which counts from the same mean arrival, so the
input buffer and the spare gate stand between the pin and the slave's flops, whose clock
arrives within 0.1 ns of that mean. The paths through the registered readies gain one
gate. Read-data bit 8 loses the XOR of ECO 1.

The table below gives the worst slack of each changed or new path in func, at both
corners, with the parasitics that sign-off extracted and 5% on-chip variation
(scripts/eco_paths.tcl with scripts/eco2_paths.txt). Release 1.2 is run 29, timed with
the constraints of revision 3, and the ECO is run 31. A dash marks a path that release
1.2 does not have.

============================  ======  ==============  ==============  =============  =============
Path                          Corner  Setup 1.2 (ns)  Setup ECO (ns)  Hold 1.2 (ns)  Hold ECO (ns)
============================  ======  ==============  ==============  =============  =============
core_rst_n to s_axi_awready   slow    -               1.247           -              1.150
core_rst_n to s_axi_wready    slow    -               0.976           -              1.368
core_rst_n to s_axi_arready   slow    -               2.028           -              0.496
core_rst_n to s_axi_wready    fast    -               2.220           -              0.466
core_rst_n to s_axi_arready   fast    -               2.624           -              0.134
core_rst_n to busy, D         slow    -               7.148           -              0.953
core_rst_n to busy, D         fast    -               8.955           -              0.317
core_rst_n to payload gate    fast    -               8.929           -              0.466
write ready to s_axi_awready  slow    5.361           4.887           1.080          1.505
read ready to s_axi_arready   fast    6.598           6.501           0.197          0.269
write ready to busy, D        slow    11.342          10.872          2.167          2.588
core-side synchronizer reset  slow    1.938           1.904           -              -
AXI-side synchronizer input   fast    9.821           9.817           0.066          0.068
acknowledge_rdata[8], D       slow    0.482           1.355           0.835          0.835
acknowledge_rdata[8], D       fast    4.648           4.850           0.295          0.295
============================  ======  ==============  ==============  =============  =============

The cut of the readies leaves 0.98 ns of its 2.98 ns budget at the slow corner by the
project's script, through the input buffer of core_rst_n, the mux2 or and2 spare and
the output buffer of the ready. Sign-off, which times each corner with its own derates,
gives that path +1.140 ns, and it is now the block's worst func setup path at the slow
corner, against +0.596 ns for bit 8 in release 1.2. Read-data bit 8 returns to its
release 1.1 slack (1.347 ns in run 26), next to the SRAM read path of release 1.1
(+1.199 ns). The core-side synchronizer keeps the bound of release 1.2, measured here
from the axi_clk edge.

20.6 Frozen items
-----------------

The configuration of ECO 2, signoff/td_rake_eco2.toml, includes the locked limits
unchanged and compares the ECO'd layout with the release 1.2 layout in a [frozen] table
with the items and reasons of section 19.5. The start is the ECO'd DEF of release 1.2,
which make rebuilds from the frozen RTL, scripts and the patches and stage of ECO 1. The
equivalence check proves the ECO'd netlist equal to the synthesis of the RTL with both
patches, and the rtl check compares it with that RTL.

=================================
21. Release 2.0: base layers
=================================

Release 2.0 lays the block out again from RTL, with revision 3 in the sources and a new
spare distribution. The modem's floorplan does not change, so the outline (2071.68 x
1035.72 um), the power grid, the SRAM places and orientations, the 190 signal pins and
two supply pins with their order and the unit regions of release 1.1 stay as they are.
The region boxes no longer follow the units' synthesized area (section 14.3) but are
those of release 1.1, kept in the flow's settings like the outline. Software sees revision 3 on
both layouts (ID 0x7D4A0306, td_rake Interface Specification, section 6.1), and the
release number tells the layouts apart.

21.1 Folded sources
-------------------

The RTL, model, testbench, test inputs and constraints of revision 3 were patches on the
release 1.1 sources (sections 19 and 20). They are now the project's own files, in the
form that the release 1.3 sign-off ran on. The RTL changes are those of sections 19.1 and
20.1: the register-map decode and its SLVERR in the AXI slave, each ready cut by
core_rst_n, and the ID revision 0x03. The fold changes no function. The synthesis of the
folded RTL was proved equal by the equivalence check to the synthesis of the patched copy
of release 1.3 (make eco-synth at commit 76b3c3e), with the command below (run 35).

.. code-block:: text

   make equiv-synth EQUIV_BEFORE=<build of 76b3c3e>/td_rake_eco2/synth.v

The proof passes (EQUIVALENT), and both netlists are the same file byte for byte. Against
the synthesis of revision 2 the same command fails at 87 points, the end points that ECO
2 changed. Any later RTL change of this release is made for a stated report, review
finding or failing test, and section 21.6 lists them.

21.2 Spare cells
----------------

The two ECOs used the west-edge clusters first and ran out of a21oi, o21ai, nand2 and
nor2 there (section 20.4). The regions that hold the block's port and register logic,
axi and regs, therefore get three port clusters each, whatever their area. A port
cluster carries twice the and2, nand2, nor2, a21oi and o21ai cells of the others, and
spare flops on the clocks of its region's registers. Every other unit region keeps its
clusters of section 14.4, one for each 60,000 um2. The counts are given below.

=====================  ==============  ==============
Cell                   Port cluster    Other cluster
=====================  ==============  ==============
sg13g2_inv_2           2               2
sg13g2_buf_2           1               1
sg13g2_nand2_1         4               2
sg13g2_nor2_1          4               2
sg13g2_and2_1          2               1
sg13g2_or2_1           1               1
sg13g2_xor2_1          1               1
sg13g2_mux2_1          1               1
sg13g2_a21oi_1         2               1
sg13g2_o21ai_1         2               1
sg13g2_sdfrbpq_1       1 (axi),        1, clock tied
                       2 (regs)
sg13g2_tielo           6 (axi),        4
                       7 (regs)
Cells                  27 (axi),       18
                       29 (regs)
=====================  ==============  ==============

The axi region is a strip 21 um wide along the west edge, from y = 283.5 to 752.2 um, and
the regs region lies beside it, 89 um wide. Each region's three clusters stand on the
middle of its width at one sixth, one half and five sixths of its height (y = 361.6, 517.9
and 674.1 um), so each axi cluster lies beside the west-edge port buffers of the AXI pins
(y = 300 to 665 um). Every point of either region has a port cluster within 90 um and a
second one within 127 um in a straight line. In wire length, which a fix pays, the
figures are 123 um and 178 um at the east corners of the regs region. The block then
holds 6 port clusters and 22 other clusters, 564 spare cells in all.

Every port cluster has a flop on axi_clk, for the AXI slave. The register block runs on
core_clk behind its unit clock gate (section 13.1), so each regs cluster has a second
flop on that gate's output. The clock pins are joined to these nets before the clock
tree is built, so the tree builder takes the flops as sinks with the registers they
serve, and a fix that needs a register needs no change of the tree. A flop on the
ungated core_clk root was not chosen, because its branch to the west edge would toggle
in idle. Reset, data, scan data and scan enable pins are on the cluster's tie-low cells,
so each spare flop is held in reset and its output is 0. A flop held in reset can
neither shift nor capture, so no spare flop is stitched into a scan chain, and a
register that a fix takes stays out of the chains unless the fix also stitches it. The
floorplan and scan check fails on a spare flop on a chain, on a port-cluster flop whose
clock does not come from its planned source or whose reset, data or scan pins are not
tied low, on a cluster outside its region and on a region with fewer clusters than
planned. The spare flops of the other clusters keep a tied clock, as in section 14.4.

The six flops on axi_clk are counted in the gating figure as ungated axi_clk flops,
because they load its tree in every cycle. The budget of ungated axi_clk flops of section
13.2 rises from 12 to 18 for them. The three flops behind the register block's gate
count as gated core_clk flops. The other spare flops and every spare gate stay out of
the figure, since they have no clock. The six clock pins on axi_clk add some 4 to 10 uW
to idle power by the library's figures, and the power check measures it on the layout.

21.3 Spare reach
----------------

The spares are sized from the cones of ECO 1 and ECO 2, taken as fixes to be made again
on the 2.0 layout. For each changed end point the table below gives the gates that its
fix took, by function (sections 19.3 and 20.3), against the free spares of that kind
within 100 um of the end point in a straight line on the 2.0 layout. An AND can take an
and2 or a mux2. ECO 2's 86 end points that a ready fix sets right share one row, with
the fewest spares that any of them has in reach. make spare-reach prints the table from
the placed DEF with scripts/spare_reach.py and scripts/spare_needs.txt, and fails when a
fix finds too few, so CI holds every later placement to it.

The table below gives the reach on the placed layout of release 2.0 (run 37, make
spare-reach).

============  ==========  ==============================  ==============================  ====
Fix           End points  Gates needed                    Fewest spares within 100 um     Fits
============  ==========  ==============================  ==============================  ====
ECO 1, flag   1           inv 1, nand2 5, nor2 5, AND 1,  inv 4, nand2 8, nor2 8, AND 6,  yes
                          a21oi 4, o21ai 3                a21oi 4, o21ai 4
ECO 1, bit 8  1           xor2 1                          xor2 2                          yes
ECO 1, bit 9  1           AND 1                           AND 8                           yes
ECO 2, ready  86          AND 1 at each                   AND 5                           yes
ECO 2, bit 8  1           none (a rewire)                 -                               yes
============  ==========  ==============================  ==============================  ====

On the release 1.1 layout the same script fails twice: the flag fix finds two a21oi and
two o21ai within 100 um, and the slave's read-data registers at the north of the axi
region find no AND.

One port cluster holds two a21oi, two o21ai, four nand2 and four nor2, so ECO 1's
19-gate fix of the response flag needs two clusters. Every point of the two regions has a
second port cluster within 127 um, but not within 100 um everywhere: near the ends of
the regions only one lies within 100 um. The table shows the reach at the end points of
this layout, not a bound for any point.

21.4 Symbol port at core reset
------------------------------

sym_valid, sym_channel and sym_data come from registers that the core reset clears
asynchronously, through the core-side synchronizer and the reset tree. core_rst_n may
fall up to 4.0 ns after a rising edge of axi_clk, and so of core_clk. On the 2.0 layout
the clear takes 5.3 ns from the core_rst_n pin to the symbol pins at the slow corner
(run 41), so it always reaches the pins later than the 4.24 ns that the 2.9 ns output
delay of the symbol port leaves in the period. The deinterleaver can therefore sample
sym_valid, sym_channel and sym_data at 1, at 0 or while they change at the first core_clk
edge after the fall, whatever the time of the fall. The review of release 1.3 listed
this (finding R5).

The port is a clean 0 at the second core_clk edge after the fall. make reset-clear times
the clear through the reset-to-output arcs of the flops, which timing leaves out by
default, against that edge with the output delay of the port, at both corners, and
fails on a negative slack. On the 2.0 layout it passes with +2.667 ns at the slow corner
and +5.238 ns at the fast one, and against the first edge it fails with -4.475 ns
(run 41).

Two base-layer changes were weighed and not taken. Cutting sym_valid with the raw
core_rst_n, as the readies are cut, leaves the 4.0 ns input delay and the 2.9 ns output
delay in one 7.14 ns period with 0.35 ns of uncertainty between the clocks, so -0.11 ns
for the block's own path, which no layout meets. A clear through a core_clk register
would make the port change only at clock edges and be timed, but the port would show
the old sym_valid at the first core_clk edge at which core_rst_n is low. The deinterleaver
would then have to ignore that cycle just as now, and the RTL and the locked testbench's
view of the reset would change. Neither
removes the requirement on the modem, so it stays: the deinterleaver is reset by the
same core_rst_n, or ignores the core_clk cycle in which it falls (td_rake Integration
Notes, section 6). The locked testbench checks the port against that requirement and
passes.

21.5 core_rst_n in scan shift
-----------------------------

In shift and capture the tester holds core_rst_n high through every burst and changes it
only between bursts, so scan shift needs two things of it. Through the synchronizer bypass
it reaches the reset pin of every flop, and an assertion or release between bursts must
arrive within half a test clock period, 10 ns from the pin, so that the next burst starts
from settled flops. Counted from the edge, after the 5.0 ns input delay, that bound is
15 ns. Its cut of the AXI readies and its paths into the AXI slave's registers are timed
like every other tester input, with the 5.0 ns input delay and the 5.0 ns output delay of
the AXI port against the 20 ns test clock, which leaves 9.8 ns to the ready pins and
about 14.8 ns to the slave's registers. The shift constraints give core_rst_n that input
delay and keep the bound and the missing removal check only for the paths to reset pins. axi_rst_n keeps its 10 ns bound on all paths, because it changes only between
bursts and reaches the AXI request register through the bypass too.

21.6 Changes from release 1.3
-----------------------------

The RTL is the folded RTL of section 21.1, unchanged. The flow changes are the spare
distribution of section 21.2, the budget of ungated axi_clk flops, the region boxes of
release 1.1 kept as settings, the shift constraints of section 21.5, and the ECO stage, which now starts from the routed layout of this
release, searches every unit region for spares and maps its logic with the project's
synthesis tool alone.

21.7 Spares for the modem's next metal fix
------------------------------------------

Every one of the 564 spare cells of release 2.0 is free. The next metal fix starts from
the routed layout of release 2.0 (make eco with a patch in eco/, signoff/td_rake_eco.toml).

=================================
22. Speed grade td_rake_160
=================================

The modem's faster product runs the block at 160 MHz. The speed grade td_rake_160 is the
same block with core_clk at 6.25 ns and axi_clk at 12.5 ns, still divided by two from the
same source, and scan shift at 50 MHz on eight chains as before. Both grades come from
one RTL and one flow, and release 2.1 signs off both. Function, ports, registers, the ID
(0x7D4A0306), the latency in cycles, the outline, the power grid, the SRAM places, the
pins and their order, the spare plan of section 21.2 and the unit regions are those of
release 2.0 in both grades. The port budgets keep their nanoseconds, because the
neighbors drive and sample the ports as before.

22.1 Grades
-----------

The make variable GRADE selects a grade, as the next table shows. A grade's period is
written once, in the func mode of its sign-off configuration (CORE_PERIOD_NS), from which
the Makefile and the functional constraints take it. No flow setting differs between
the grades.

=====================  ==========================  ==========================
Item                   GRADE=140                   GRADE=160
=====================  ==========================  ==========================
Name                   td_rake                     td_rake_160
core_clk               140 MHz, 7.142 ns           160 MHz, 6.25 ns
axi_clk                70 MHz, 14.284 ns           80 MHz, 12.5 ns
Scan shift             50 MHz, 20 ns               50 MHz, 20 ns
Build folder           build/td_rake               build/td_rake_160
Sign-off               signoff/td_rake.toml        signoff/td_rake_160.toml
Limits                 td_rake.limits.toml         td_rake_160.limits.toml
=====================  ==========================  ==========================

22.2 Release 2.0 at 160 MHz
---------------------------

The routed layout of release 2.0 was timed at 6.25 ns and 12.5 ns before any change
(run 42). Sign-off's timing checks pass on it: setup at the slow corner +0.051 ns in
func (MRC 0's unit gate enable), hold +0.101 ns at the fast corner, 0.188 ns of skew at
the port registers. The next table gives the worst path of each class, timed by make
path-classes with the sign-off parasitics and the kit's cell Liberty (revision 0.1.4),
which the flow and the project's own checks read. Sign-off reads the flow platform's copy
(revision 0.1.3), which is faster by 0.19 ns on MRC 0's unit enable and by at least 0.24
ns on the combiner's worst path (run 42), so the table is the stricter of the two.

====================================  ===============  ===============
Class                                 Setup, slow      Hold, fast
====================================  ===============  ===============
rx_* inputs                           +0.679 ns        +0.089 ns
sym_ready input                       +0.262 ns        +0.133 ns
sym_* outputs                         +1.936 ns        +0.077 ns
s_axi_* inputs                        +2.874 ns        +0.094 ns
s_axi_* outputs and ready cut         +0.255 ns        +0.108 ns
core_rst_n into the synchronizer      -0.577 ns        none
core_clk to axi_clk                   +0.840 ns        +0.534 ns
SRAM read                             +0.278 ns        +1.677 ns
MRC                                   -0.141 ns        +0.135 ns
Combiner                              -0.193 ns        +0.151 ns
Filter                                -0.040 ns        +0.160 ns
Fingers                               +0.082 ns        +0.114 ns
Code generators                       -0.015 ns        +0.089 ns
Release of the core reset             +0.749 ns        +0.736 ns
====================================  ===============  ===============

The core_rst_n row is timed against the bound of section 22.4. The flow at 6.25 ns
repaired the classes that miss with the kit's Liberty, with the same RTL. On the 160 MHz
layout of release 2.1 every class passes in the same timing: the closest are the SRAM
read and the MRC at +0.272 ns, the unit gate enables at +0.396 ns, the combiner at
+0.379 ns, the ready cut at +0.417 ns and the bound into the synchronizer at +0.460 ns,
with hold +0.087 ns or more at the fast corner (run 45). Sign-off gives +0.292 ns on the
SRAM read of MRC 2. On the 160 MHz layout of release 2.2 every class passes as well, the
combiner at +0.071 ns, the MRC at +0.074 ns, the unit gate enables at +0.127 ns and the
bound into the synchronizer at +0.266 ns, with hold +0.091 ns or more at the fast
corner, and sign-off gives +0.280 ns on that bound (run 51).

22.3 Budgets
------------

Each budget below is the period less the port delays and uncertainty, the same rule as
in section 12, for both grades. The SRAM read takes the macro's access time of 5.26 ns
at the slow corner with the 5% derate.

======================================  ==============================  =========  =========
Path                                    Derivation at 160 MHz           160 MHz    140 MHz
======================================  ==============================  =========  =========
Register to register                    6.25 - 0.2                      6.05 ns    6.94 ns
SRAM read to its capture register       6.25 - 0.2 - 5.26 * 1.05        0.53 ns    1.42 ns
rx_valid to the sample gate enable      6.25 - 3.2 - 0.2                2.85 ns    3.74 ns
Port registers to the sym_* outputs     6.25 - 2.9 - 0.2                3.15 ns    4.04 ns
sym_ready to FIFO and port registers    6.25 - 2.9 - 0.2                3.15 ns    4.04 ns
AXI pins to and from port registers     12.5 - 7.1 - 0.2                5.20 ns    6.98 ns
core_rst_n cut of the readies           12.5 - 4.0 - 7.1 - 0.2          1.20 ns    2.98 ns
core_clk to axi_clk crossing            6.25 - 0.35 - 1.2               4.70 ns    5.59 ns
axi_clk to core_clk crossing            6.25 - 0.35 + 1.2               7.10 ns    7.99 ns
core_rst_n into the synchronizer        6.25 - 4.0 - 1.0 - 0.2          1.05 ns    1.94 ns
Scan ports in shift                     20 - 5.0 - 0.2                  14.8 ns    14.8 ns
======================================  ==============================  =========  =========

Port budgets count from the mean clock arrival at the block's registers, because the
modem balances its tree to the block's (td_rake Integration Notes, section 5). The
insertion delay of core_clk (2.19 ns at the slow corner in release 2.0) is therefore not
spent from the 3.15 ns of the symbol outputs. What is spent is the offset of the port
registers from the mean, which sign-off holds within 0.3 ns, and the 5% derate on their
clock branch below the point that they share with the mean. On release 2.0 the output
registers are 0.067 ns early and the sym_* outputs keep +1.936 ns at 160 MHz. The
binding port paths are the sym_ready input and the core_rst_n cut of the readies, with
0.945 ns of path against 1.20 ns in release 2.0.

The crossings keep the 0.35 ns of uncertainty, which holds the 0.15 ns allowed between
the two clock pins, and have one core_clk period in either direction because the rising
edges coincide. core_clk reaches its registers about 1.2 ns after axi_clk reaches the
slave's (2.29 against 0.97 ns at 140 MHz and 2.20 against 1.01 ns at 160 MHz in release
2.1, at sign-off's slow corner), so a path from core_clk to axi_clk has that much less
and a path the other way that much more, and needs as much of minimum delay for hold.
The synchronizer row counts the mean axi_clk arrival of about 1.0 ns, from which the 4.0
ns input delay of core_rst_n runs, and the synchronizer's recovery time of 0.2 ns.

The enables of the unit clock gates are registered beside their gates in the root region
(section 13.3), so each has a full period from its register, and the paths that bind are
those into the enable registers, such as MRC 0's unit enable above. The bank gates'
enables (the set_enable registers of each finger, the bank enables of each MRC) are
registered in their own unit, whose region holds both the register and its gates, so
none of them crosses to another finger. Run 45 gives the worst path into each kind.

22.4 Reset bounds
-----------------

core_rst_n clears the core-side synchronizer asynchronously. Its bound runs from the
axi_clk edge, the 4.0 ns input delay included, to the synchronizer's reset pins, and is
one core_clk period in both grades: the synchronizer is then clear by the first core_clk
edge after the fall, and the reset tree has the next period to clear the symbol port by
the second edge, which make reset-clear checks (section 21.4). After the 4.0 ns, the mean
axi_clk arrival (about 1.0 ns) and the recovery time (0.2 ns), about 1.05 ns remain from
the pin at 160 MHz and 1.94 ns at 140 MHz. Release 2.0 had 7.5 ns for both grades, and
its path from the pin took 1.58 ns through ten slew buffers, so it misses the new bound
at 160 MHz (-0.577 ns above). The flow's repair now builds that wire of 1.2 mm from
three buffers of 8 and 16 drive, 0.48 ns from the pin in both grades, which leaves
+1.438 ns at 140 MHz and +0.502 ns at 160 MHz (run 45, router's extraction). Setup
repair does not work on recovery ends, and on the first layouts of release 2.4 slew
repair strung eight buffers along the wire, a buf_1 last, for -0.11 ns at 160 MHz (run
60), so from release 2.4 the tree stage rebuilds it (flow/reset_bound.tcl): the buffers
behind its last branch are taken out and three buf_16 stages stand at even steps, for
+1.16 ns at 140 MHz and +0.37 ns at 160 MHz (run 61, router's extraction).

The synchronizer stays in the root region, 1.2 mm from its pin. Its two flops are root
flops, clocked in every cycle from the padded line of section 13.3, so that the release
that they launch into the reset tree of every core flop arrives as from any other
register. By the pin they would need either a clock branch of their own from that line,
about 1 mm of ungated wire and 0.04 mW more idle power at 160 MHz, where idle already
misses its target (section 22.6), or a clock tapped from the trunk at the pin, 1.9 ns
before the core flops, which takes the removal margin of the release (+1.989 ns at the
slow corner on the 160 MHz layout) to about 0.1 ns. The release's recovery, +1.354 ns at
160 MHz, would stand the repaired wire's 0.48 ns either way.

axi_rst_n has no clock relation and keeps its assertion within half a core_clk period,
3.571 ns at 140 MHz and 3.125 ns at 160 MHz.

22.5 Clock tree
---------------

In release 2.0 core_clk's insertion delay rose 0.17 ns and the full-load power 3.2%
against release 1.3. The trees of both layouts were traced by level and region at the
slow corner (make clock-trace, run 44). 0.13 ns came from the first buffer of core_clk,
which the tree step placed at the root region 1.03 mm from the pin, so that the port's
own net carried 1.4 mm of wire, and 0.04 ns from a deeper gated branch (u_code's sample
gate, to which every branch is padded). Most of the extra clock power came from larger
leaf buffers (704 buf_8 against 194) with the same number of leaves and less leaf wire.

In release 2.1 the port's net carried that wire, so the modem's clock driver charged
it, and the block's idle figure left it out. Placed by its pin with the root of release
2.1 behind it, the first buffer took 0.12 ns off the insertion delay of both grades and
raised idle to 15.19% of full load at 140 MHz and 16.34% at 160 MHz (run 45). From
release 2.2 on each clock pin drives one buffer beside it as a step of the tree (section
13.3), and every power figure counts the tree from that buffer on. The root behind it
is one level of buf_2 leaves in place of the builder's three levels of buf_8, which
saves more than the trunk wire costs (run 51). The pin capacitance is given for each
grade in the td_rake Integration Notes, section 5.

The port registers stay on the gated branches of their units. The output registers of
u_outq were 0.067 ns early on release 2.0, the sym_ready and rx_* capture registers 0.062
ns early and 0.071 ns late, and sign-off holds them within 0.3 ns of the mean. A branch of
their own beside the south pins would shorten the output paths by about 0.4 ns, where
+1.9 ns remain at 160 MHz, and is not built. The next table gives the trees of both
grades at the slow corner.

========================================  ========  =========  =========  =========  =========
Figure, slow corner                       2.0       2.1, 140   2.1, 160   2.2, 140   2.2, 160
========================================  ========  =========  =========  =========  =========
core_clk mean arrival at registers (ns)   2.190     2.289      2.196      2.034      2.024
core_clk skew (ns)                        0.324     0.307      0.345      0.319      0.320
Skew at the port registers (ns)           0.188     0.158      0.171      0.168      0.168
Output registers against the mean (ns)    -0.067    -0.047     +0.003     -0.067     -0.035
axi_clk mean arrival at registers (ns)    0.968     0.966      1.007      0.914      0.940
core_clk tree cells                       2,947     2,916      2,924      2,841      2,884
buf_8 among about 1,650 leaves            704       99         179        59         367
Clock power at the workload (mW)          1.748     1.616      1.862      1.560      1.887
Tree cells at full toggle rate (mW)       14.25     12.40      14.38      11.34      14.01
========================================  ========  =========  =========  =========  =========

The arrivals, skews and clock power at the workload are sign-off's; the cell counts and
the power at full toggle rate come from make clock-trace, which gives every clock net
its clock's rate, behind the gates too, and compares layouts only. Release 2.0 is run
40, release 2.1 run 45 and release 2.2 run 51, at 140 and 160 MHz. The leaf buffers of
release 2.1 are again mostly buf_4 and buf_2, as in release 1.3, and the tree draws 13%
less than in release 2.0 at 140 MHz. The root of release 2.2, from the pin buffer on,
takes 0.25 ns off the mean arrival at 140 MHz and 0.17 ns at 160 MHz. The insertion
delay varies by about 0.1 ns between layouts with the place of the first buffer, which
no budget binds, since the port budgets count from the mean arrival.

22.6 Power, IR drop and size
----------------------------

The work of the block follows the chip rate of 1.2288 Mcps, which does not change with
the grade, while the ungated clock root, the root flops, the unit gates' clock pins and
the axi_clk tree toggle with the clock. The power runs therefore give the chip strobes
at the nominal chip rate of each grade's clock, 113.7 cycles apart at 140 MHz and 130.2
at 160 MHz (make power-final). Idle then rises more than full load at 160 MHz. In release
2.1 its share missed the 15% target at 160 MHz. Release 2.2 counts each tree from the
buffer at its pin (section 13.3) and lets an MRC sleep through strobes that cannot change
it (section 13.1), and both grades meet the targets. The figures are listed below
(typical corner, run 45 for release 2.1 and run 51 for release 2.2).

=======  ==================  ==================  ==================  ==================
Load     2.1, 140 MHz        2.1, 160 MHz        2.2, 140 MHz        2.2, 160 MHz
=======  ==================  ==================  ==================  ==================
Full     4.561 mW            4.658 mW            4.506 mW            4.669 mW
Partial  34.50% of full      34.96% of full      32.62% of full      33.39% of full
Idle     14.61% of full      15.73% of full      12.55% of full      13.42% of full
=======  ==================  ==================  ==================  ==================

make power-groups sums the idle power of every cell into the groups of the clock trees
(run 50 gives releases 1.1 and 2.1). The groups of release 2.2 are listed below in uW.
The trunk now carries the wire from the pin, and the MRC branches open only at the
strobes that move the idle limit.

=================================================  ==============  ==============
Idle group (uW)                                    2.2, 140 MHz    2.2, 160 MHz
=================================================  ==============  ==============
Pin buffer, trunk and root leaves of core_clk      85.1            102.0
Root flops and their delay line                    151.8           173.4
Root-level unit gates                              32.4            37.0
Branches of the four MRCs                          23.7            26.0
Branch of the register banks                       15.9            16.3
Branches of fingers, combiner, filter, queue       5.7             6.0
Code unit (gates, branches, logic)                 114.9           117.4
axi_clk tree, its flops and the AXI slave          70.3            83.6
Spare cells on both trees                          8.7             9.9
Logic gates from synthesis                         14.5            12.1
Repair, port, reset and scan_en buffers, fill      27.7            28.1
Leakage                                            14.5            14.8
Total                                              565.3           626.5
=================================================  ==============  ==============

The root flops, the code unit's history and the trunk are now most of idle, and each
follows the clock or the chip rate by design (run 50). Sign-off's power and IR-drop checks
take the workload of the locked testbench, whose strobes are 113.7 cycles apart in both
grades, so at 160 MHz its work runs at 1.40 Mcps.

The static IR drop at the workload of sign-off is 0.60% at 140 MHz and 0.53% at 160 MHz
against the 3% limit (release 2.1: 0.39% and 0.49%). The worst point at 140 MHz is the
axi_clk pin buffer at the west edge (7.2 mV), which switches in every axi_clk cycle. The 160 MHz layout has 55,306 placed
standard cells against the limit of 60,000 and the 140 MHz layout 54,756, with 564 spare
cells in each (run 51).

=====================================
23. Release 2.3: corrections
=====================================

Release 2.3 mends six faults of release 2.2 against the td_rake Interface Specification
and this specification (design review, section 9, K1 to K6), and lays out both grades
again with the outline, grid, SRAM places, pins, spares and regions of release 2.0. The
register map, the ID and the ports are unchanged.

23.1 Changes
------------

The changes are listed below with the sections that now describe them.

=====  =====================================================================  ==============
Fault  Change                                                                 Section
=====  =====================================================================  ==============
K1     The MRC copies length and shift only from a written value with         3.3, 9.3, 13.1
       ENABLE set.
K2     close_shift holds the shift of a close for both pushes.                9.3
K3     The registered clear of a finger also drops a pilot update whose       7
       first component issues in t5.
K4     job_alpha holds ALPHA for the four components of a pilot job.          7
K5     In functional mode the AXI handshake flops clear from the              2, 24
       synchronized reset. The valid and ready outputs are cut by the
       asynchronously asserted copy, which the flops that take a transfer
       sample from release 2.4 on. In test mode the flops still clear at
       once.
K6     make reset-clear-axi times the core reset's clear of the register      Integration
       acknowledge at the AXI registers, in make signoff.                     Notes, 6
=====  =====================================================================  ==============

The changes add 20 flops, 12 in the four MRCs and 8 in the filter, so synthesis gives
11,103 flops. Two changes of the flow came with the layouts (run 58). A root leaf of the
clock trees whose group spans more than 150 um of half perimeter takes a buf_4 in place
of a buf_2 (section 13.3), because one axi_clk leaf over eight root flops along the port
edges reached 153.97 ps of clock slew at the typical corner at 160 MHz, against the limit
of 150 ps. Only axi_clk leaves are that wide, two in each grade. The route stage routes
again the nets listed for a layout in flow/reroute.txt. Sign-off extracts the DEF with an
older release of the extractor, which split one spare tie net of the 160 MHz layout that
the router's extraction and LVS find whole. Routed again, it passes.

23.2 Results
------------

The figures of both grades are listed below against release 2.2, from sign-off (runs
51 and 58) and the own checks (runs 56 and 59).

=========================================  ============  ============  ============  ============
Figure                                     2.2, 140 MHz  2.3, 140 MHz  2.2, 160 MHz  2.3, 160 MHz
=========================================  ============  ============  ============  ============
Setup, func, slow corner (ns)              +0.620        +0.931        +0.280        +0.284
Setup, shift, slow corner (ns)             +3.313        +2.817        +3.821        +2.621
Hold, func and shift, fast corner (ns)     +0.096        +0.079        +0.057        +0.073
Clock slew, worst (ps)                     not kept      95.7          not kept      101.9
Static IR drop                             0.60%         0.78%         0.53%         0.94%
Synthesized cells                          43,385        43,321        43,357        43,396
Placed standard cells                      54,756        54,457        55,306        55,089
=========================================  ============  ============  ============  ============

The worst func setup path at 140 MHz is still the bound of core_rst_n into the core-side
synchronizer, and at 160 MHz it is an SRAM read into its capture register. The worst
shift path of both grades now runs from axi_rst_n through the cut of the AXI outputs to
s_axi_rvalid, inside the 10 ns bound of the shift constraints with its 5.0 ns output
delay. Why the IR drop rose was not traced. At the release bars the mutation draw
catches 25 of 30 mutants, one short of the bar, so release 2.3 is not signed off (design
review, K7).

=====================================
24. Release 2.4: AXI reset fall
=====================================

Release 2.4 mends fault K8 of release 2.3 (design review, section 10): after a fall of
axi_rst_n the AXI slave took, and the core applied, a write that the port had not
accepted, and its payload could mix values from before and after a master's reset. It
lays out both grades again with the outline, grid, SRAM places, pins, spares and regions
of release 2.0, the AXI region 2.4 um wider (section 14.3). The register map, the ID and
the ports are unchanged.

24.1 Changes
------------

* RTL (rake_axi). The three flops that take a transfer, busy, the write response bvalid
  and the request, sample the registered readies cut by core_rst_n and by axi_reset_n,
  the copy of axi_rst_n that falls at once. The ready outputs take the same cut through
  rake_delay, a line of three sg13g2_dlygate4sd3_1 cells (u_axi.u_ready_cut). The read
  response rvalid follows busy and samples no cut. The payload (request_write, the
  address, the data and strobe_full, a new flop for WSTRB = 4'hF) is loaded at the edge
  at which a ready rises, from the offer that AXI4 has the master hold until its
  transfer, so the request takes it a period later at the earliest.
* Constraints. From the output of u_axi_reset_sync the way to the request's D pin has a
  maximum delay of 2.0 ns and the way to the three ready outputs a minimum delay of 1.0
  ns, both without clock latency. The delay line meets the minimum without repair.
* Flow. The floorplan keeps the delay line's cells (dont_touch). The place stage maps
  u_axi_reset_sync to the AXI region, which takes 2.4 um of the regs region: with the
  region of release 2.0, legalization failed by 47 sites at 140 MHz and 72 at 160 MHz
  (run 60). The tree stage rebuilds the wire of core_rst_n into the core-side
  synchronizer (section 22.4). Each clock pin buffer is snapped to the row and site
  nearest its pin and set FIRM, since the new cells by the west pins had pushed the
  core_clk buffer of the 160 MHz layout 25.3 um from its pin (run 60). The route stage
  routes no net again: the spare tie net that the 160 MHz layout of release 2.3 needed
  routed again passes sign-off's extraction and LVS as first routed (run 64), and its
  entry in flow/reroute.txt stays as a comment.
* Checks. make reset-fall-axi (in make signoff) times, one corner a session, how early
  a fall must come to be seen by the request at an edge (bound 3.0 ns), when the ready
  outputs fall (bound 6.0 ns), their order, and the payload's margin. make
  axi-reset-fall (CI, make signoff, and an extra bench of the sign-off configuration)
  places the port events inside the axi_clk period with a master reset at the edge and
  one reset with axi_rst_n; it fails on release 2.3. make equiv proves the placed
  netlist through the synthesized one (README).
  make async-samplers names the three flops above as the only takers of the cut. The
  floorplan check waives a start utilization with spare cells up to 55.15% (section
  14.1).

24.2 Results
------------

The figures of both grades are listed below against release 2.3, from sign-off (runs
58 and 61) and the own checks (runs 59 and 61). The release runs 62 and 63 built the
same routed DEFs byte for byte. The release run 64 built the same 140 MHz DEF and a 160
MHz DEF without the second route of the spare tie net, and its figures are listed in
its record.

=========================================  ============  ============  ============  ============
Figure                                     2.3, 140 MHz  2.4, 140 MHz  2.3, 160 MHz  2.4, 160 MHz
=========================================  ============  ============  ============  ============
Setup, func, slow corner (ns)              +0.931        +0.841        +0.284        +0.311
Setup, shift, slow corner (ns)             +2.817        +0.685        +2.621        +1.374
Hold, func and shift, fast corner (ns)     +0.079        +0.069        +0.073        +0.074
Clock slew, worst (ps)                     95.7          93.8          101.9         100.5
Static IR drop                             0.78%         0.52%         0.94%         0.89%
Synthesized cells                          43,321        43,319        43,396        43,493
Placed standard cells                      54,457        54,620        55,089        56,610
Fall of axi_rst_n seen, slow (ns)          none          2.061         none          1.907
Ready outputs after the fall (ns)          none          1.692-4.602   none          1.419-3.962
Order of request and readies, fast (ns)    none          +0.704        none          +0.489
=========================================  ============  ============  ============  ============

The worst func setup path at 140 MHz is now the 2.0 ns bound from the AXI reset
synchronizer to the request, and at 160 MHz still an SRAM read into its capture
register. The worst shift path of both grades runs from axi_rst_n through the delay line
to s_axi_awready, inside the 10 ns bound of the shift constraints with its 5.0 ns output
delay: the line's three cells take the shift margin from +2.817 to +0.685 ns at 140 MHz.
At the release bars the mutation draw catches 24 of 30 mutants, two short of the bar, so
release 2.4 is not signed off (design review, K7). The new survivor 12 is the delay
line's middle input stuck at 1: make axi-reset-fall catches it, and sign-off runs that
bench as an extra bench, which counts at the working bars alone (run 62).
The 160 MHz layout has 1,521 more placed cells than that of release 2.3. It holds 3,875
cells of logic that timing repair rebuilt, against 1,102 at 140 MHz; the cause of the
rise was not traced.
