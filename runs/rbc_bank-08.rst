rbc_bank-08: frozen RTL, the outline of RTL freeze and strong output drivers
===========================================================================

The bank RTL of bd4ccae (RTL freeze) was taken from synthesis to GDS and its
views at commit 3767b0d, and the whole sign-off command ran on the result
with ``--record``. Against ``rbc_bank-07`` the run changes:

- the partial-tag table of the RTL (the only RTL change since e358460 that
  the partition sees besides the throughput commits 8d2180e to a455636);
- the outline, 160.92 um wide (2980 sites) in place of 157.032 um, so that
  the frozen scan-inserted netlist fills 53.8% of the core;
- each output's port buffer is a BUFx12f (an inverter there an INVx11), kept
  from downsizing and placed within 0.9 um of its pin before legalization.
  In a first pass without the move the view gave some outputs 37.6 fF of
  internal wire and 215 ps of slew at no load, because global placement had
  left their buffers up to 140 um from the pins;
- a typical-corner view, written in a session of its own like the slow and
  fast views;
- the repair on the routed database aims at 20 ps of setup and 8 ps of hold
  on estimated wires. Without the margins a first pass on the new outline
  ended at -3.9 ps of setup on the flow's extraction.

=========================== =============== =============== =============== ===============
Figure                      Placement       Clock tree      Routed          Routed repair
=========================== =============== =============== =============== ===============
WNS, SS                     +43.8 ps        +21.3 ps        +9.2 ps         +20.5 ps
TNS                         0               0               0               0
Hold, FF                    +12.0 ps        +9.7 ps         +10.4 ps        +14.4 ps
Cells                       26,707          28,242          29,728          30,320
Cell area                   5,061 um2       5,278 um2       5,409 um2       5,460 um2
Utilization                 55.3%           56.3%           56.9%           57.2%
SLVT share                  11.7%           13.9%           16.4%           16.1%
=========================== =============== =============== =============== ===============

The placement column has an ideal clock and the clock tree column estimated
wires; routed figures are the flow's own extraction. The run was made twice,
at 8 and at 6 flow threads; every stage's figures and the final database
were the same.

Sign-off
--------

The whole run took 29 minutes on 8 jobs and ended ``SIGNOFF PASS rbc_bank:
27 passed``. Excerpt::

  PASS  slack        36 of 36 items passed, 268 s
  PASS  electrical   13 of 13 items passed, 262 s
  PASS  routing      6 of 6 items passed, 698 s
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed, 1744 s
  PASS  mutants      26 of 30 caught (86.7%), 16 of 20 in control (80%)
  SIGNOFF PASS rbc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== =========================================================
Sign-off figure             Value
=========================== =========================================================
Setup slack, func           +21.8 ps SS, +159.9 ps TT, +228.8 ps FF
Hold slack, func and shift  +33.8 ps SS, +22.9 ps TT, +14.3 ps FF
Output setup, func SS       +66.4 ps against the 440 ps budget
Clock latency, SS           301 ps, skew 33.7 ps, port skew 20.0 ps
Static drop                 2.48 mV (0.35%) on each rail
Router and DRC violations   0 and 0
Wire length                 414.1 mm
Power                       60.5 mW
=========================== =========================================================

The worst setup path runs from the read data of ``u_data_sram3`` through the
SEC-DED syndrome to the event register ``bank_event[5]``; the worst hold
path is the scan path from ``u_pipeline.q_kind[1]`` to the next flop of its
chain. The figures of the run are in ``runs/signoff.csv``.
