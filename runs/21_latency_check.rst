.. ============================================================================
.. 21_latency_check.rst  Latency limit checked in every testbench run
.. ============================================================================

###########################################
Run 21: latency limit in every bench run
###########################################

Survivor 92 of run 19 holds pointer_row[arrive_finger] at 1 in the MRC's replacement
test, so that every pair that meets the symbol being summed makes the summer read the
sum again from the SRAM. The sum stays the same and only the output comes later. The
bench printed the latency of the latency run but checked the 28-cycle limit nowhere.
Commit c773ba3 checks it on every symbol that it applies to in every run, and the
td_rake Interface Specification, section 12, now states those symbols: the latest
finger dumps alone with sym_ready high at that strobe and the one before, the symbol is
the next close of its channel before the next strobe, and no pair of it replaced an
earlier one. The unchanged RTL meets the limit on all of them. On a copy of the RTL with
the mutant in every MRC, channel 3 took 31 to 36 cycles and the latency, reassign,
backpressure and saturation runs failed, in both simulators.

The checks that run the testbench were repeated at commit d069e81 (lock, design, bench,
coverage and mutants, three threads): all passed, with 28 of 30 drawn and 17 of 20
control mutants, coverage 99.7% / 98.2%, latency 26 and pair interval 4.0 as before, and
24.8 s of bench simulation. Survivor 92 was drawn on MRC 0, whose symbols in the bench
runs did not reach the re-read with the limit in force, and it still survives. The
model's tests (81) pass. No RTL, constraint or flow file changed, so the layout and
sign-off of run 20 stand.
