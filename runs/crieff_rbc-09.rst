crieff_rbc-09: the top of crieff_rbc-08 with an 18 ps routed hold margin
=========================================================================

``crieff_rbc-08`` failed sign-off's hold in shift mode at FF by 3.8 ps on six
paths from ``scan_enable`` to the SE pins of ``u_config`` registers, after a
routed repair that kept 10 ps of hold in hand. The top was taken to GDS again
at commit 8c4ad63, with the margin of the last routed repair raised to 18 ps
(``ROUTED_HOLD_MARGIN``) and nothing else changed, against the same views and
GDS of ``rbc_bank-09``. The sign-off command ran on it with every check but
``drc`` and ``mutants``, as in ``crieff_rbc-08``.

=========================== ================ ================
Figure                      crieff_rbc-08    crieff_rbc-09
=========================== ================ ================
WNS, SS, routed             +31.7 ps         +31.6 ps
Hold, FF, routed            +11.9 ps         +20.5 ps
Hold buffers, routed repair                  632
Cells                       62,973           63,605
Cell area                   10,964 um2       11,000 um2
=========================== ================ ================

The routed figures are the flow's own extraction. The repair found 51
endpoints under the margin and left none, and yet the sign-off's timing of
shift mode still reads the same paths short::

  FAIL  slack        34 of 36 items passed, 1509 s
          fail hold/shift/TT: -8.5e-05 ns (at least 0), scan_enable to u_config.delay_data[94]$_DFFE_PP_/SE; 1 of 51798 endpoints miss, by 8.5e-05 ns in all
          fail hold/shift/FF: -0.003862 ns (at least 0), scan_enable to u_config.delay_data[94]$_DFFE_PP_/SE; 7 of 51798 endpoints miss, by 0.01391 ns in all

In sign-off's shift mode the input delay of ``scan_enable`` counts from the
clock pin of ``u_config.counter[60]`` (235.4 ps at FF), the register nearest
the mean arrival in that mode, and the capture clock of
``u_config.delay_data[94]`` arrives at 269.7 ps. The layout repairs hold in
functional mode with ``scan_enable`` free, where the port budgets count from
another register, so the path looks 14 ps easier there. A trial that read the
constraints again on the routed clock before the repair changed nothing that
mattered (the same 51 endpoints and 632 buffers) and was not kept. A routed
hold repair in shift mode is the next step; both rows stand in
``signoff/pending``.

Sign-off
--------

Excerpt of the run (six jobs), as far as it had come when this record was
written::

  PASS  size         2 of 2 items passed, 66 s
  PASS  placement    4 of 4 items passed, 73 s
  PASS  design       14 of 14 items passed, 88 s
  PASS  structure    7 of 7 items passed, 89 s
  PASS  crossings    6 of 6 items passed, 438 s
  PASS  grid         7 of 7 items passed, 514 s
  PASS  equiv        6 of 6 items passed, 1029 s
  PASS  rtl          6 of 6 items passed, 1436 s
  PASS  lvs          7 of 7 items passed, 1472 s
  PASS  electrical   13 of 13 items passed, 1496 s
  PASS  parasitics   3 of 3 items passed, 1503 s
  FAIL  slack        34 of 36 items passed, 1509 s
  PASS  corners      11 of 11 items passed, 1509 s
  PASS  bench        15 of 15 items passed, 1557 s
  PASS  macros       7 of 7 items passed, 1645 s
  PASS  coverage     3 of 3 items passed, 1979 s
  PASS  routing      6 of 6 items passed, 2295 s
  PASS  gatesim      24 of 24 items passed, 2455 s
  PASS  power        3 of 3 items passed, 2550 s
  PASS  ir           2 of 2 items passed, 2806 s

The static drop from the bumps is 1.69% on VDD and 1.94% on VSS, within the
top's 2%. Clocks, sdc, constrained, exceptions, levels and goals had not
reported when the record was written, and the run ended with the session, so
it has no verdict. ``levels`` passed in a run of its own on the same partition
(``--only levels``).
The top's ``drc`` and ``mutants`` were not run on this layout; its mutants
passed in the function runs at fd58bd5 (26 of 30, and 15 of 20 in control).

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +33.1  +45.1
func   TT     +151.8 +30.2
func   FF     +208.2 +20.0
shift  SS     +1540  +6.7
shift  TT     +1687  -0.1
shift  FF     +1763  -3.9
====== ====== ====== ======

Slack in ps from the command's timing reports, between registers and from
ports into registers. The worst functional setup path runs from
``read_response_ready`` into the response merge's counts; the path from
``scan_in[0]`` into ``u_bank0`` (+5.1 ps in ``crieff_rbc-07``) is no longer
among the worst.

Own checks on this layout and ``rbc_bank-09``: utilization 54.0% and 54.4%,
channels 9.990 um, SLVT 16.0% (partition), 4.6% (top alone) and 12.1% (block),
cells 30,635 and 63,605 routed, read-hit latency 12 cycles at every bank, scan
shift through all eight chains of both levels, all passing. Flat timing on the
sign-off extraction meets setup and hold in both modes at SS and FF (func SS
+21.5 ps setup and +36.2 ps hold, FF +227.8 and +14.0 ps) and lists 545
partition port paths (func SS) outside the partition's written budgets, 539 of
them on the inner partitions' hold side; the flat check leaves the top's own
ports, ``scan_enable`` among them, to the top's run.
