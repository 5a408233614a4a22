crieff_rbc-15: the top of the third release run of 1.1
======================================================

The top was built from RTL by ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of 3108a52 with an empty build folder, on the views and GDS of
rbc_bank-14, four threads. Its layout stages repeated crieff_rbc-13 with the
ECO stage of crieff_rbc-14 (run table), at 739.044 x 147.42 um as released:
64,557 routed cells, setup +21.2 ps and hold +20.4 ps at the flow's end.

The top's whole run ended ``SIGNOFF PASS crieff_rbc: 29 passed`` (slack
after 444 s, ir 1,052 s, sdc 2,043 s, drc 2,148 s, mutants 2,323 s; levels
and goals 7 of 7 passed). The own checks that followed all passed:
utilization 54.3% and 54.1%, channels 9.990 um, SLVT 15.3% (partition) and
11.1% (block), drop sums 2.36% (VDD) and 2.46% (VSS), latency 12 cycles at
each bank, all scan chains of both levels, four-state on the RTL and the
netlists, and the flat check (func SS setup +32.5 ps, hold +35.1 ps; FF
+261.2 / +14.0 ps; no partition port path outside the budgets). ``make
signoff`` ended with exit status 0. The workload check then passed on a
missed goal, since its summary set no status for one (the figures stood in
``signoff/pending``).

Not recorded: the per-corner slack of the top's report and its power and
mutant figures, and ``make handoff``, which had not been run when the
machine was replaced and the build folder was lost. Release 1.2 replaces
this run (rbc_bank-15, crieff_rbc-16).
