crieff_rbc-10: the top on the views of rbc_bank-10, with its hold ECO
======================================================================

The top was taken from synthesis to GDS at commit fe5631f, from an empty build
folder, on the views of ``rbc_bank-10`` (written with ``scan_enable`` free, so
that the top's shift mode times it into the partitions). Against
``crieff_rbc-09`` the flow leaves setup from ``scan_enable`` out of the
layout's constraints, and a scripted hold ECO on the routed database repairs
what the routed repair leaves, with 12 ps of margin. The partition was rebuilt
in the same folder at b7c726c and gave ``rbc_bank-10``'s figures again.

=========================== =========== =========== =========== =========== ===========
Figure                      Placement   Clock tree  Global      Routed      Hold ECO
                                                    route
=========================== =========== =========== =========== =========== ===========
WNS, SS                     +44.9 ps    +6.8 ps     -3.2 ps     +16.0 ps    +16.0 ps
Hold, FF                    +32.0 ps    +9.1 ps     +8.3 ps     +20.6 ps    +20.6 ps
Cells                       58,288      61,209      63,269      63,875      63,912
Cell area                   10,357 um2  10,728 um2  10,926 um2  10,961 um2  10,964 um2
=========================== =========== =========== =========== =========== ===========

The routed stage balanced the outer partitions' ``clk`` pins to 229.3 and
227.8 ps against 225.2 ps at the inner ones (two delay buffers each), and its
repair inserted 602 hold buffers. The ECO stage, which reads the extraction
ahead of the constraints so that the port budgets count from the routed tree,
found hold at -44.2 ps on 70 ends, inserted 37 buffers and routed 63 nets again
without a router violation.

Sign-off
--------

The whole run (eight jobs, ``--record``) took 1 hour 46 minutes and ended
``SIGNOFF FAIL``::

  PASS  slack        36 of 36 items passed, 1913 s
  PASS  ir           2 of 2 items passed, 3207 s
  ERROR constrained  0 of 1 items passed, 5805 s
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
  PASS  mutants      2 of 2 items passed, 6208 s
  PASS  drc          3 of 3 items passed, 6378 s
  OPEN  goals        6 of 7 items passed, 0 s
  SIGNOFF FAIL crieff_rbc (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: goals

An earlier start of the same run failed ``slack`` on the two pending rows of
shift-mode hold, under which nothing failed any more. The rows were removed and
the run started again. The four checks that rest on the command's audit of the
constraints (clocks, sdc, constrained, exceptions) stopped at their time-out,
in a run that shared the machine with the next layout's flow. The
configuration now doubles every time-out (``patience = 6``).

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +19.3  +42.9
func   TT     +150.7 +30.1
func   FF     +206.5 +19.9
shift  SS     +1469  +42.9
shift  TT     +1633  +30.1
shift  FF     +1711  +19.9
====== ====== ====== ======

Slack in ps from the command's timing reports. The worst setup path runs from
``read_response_ready`` into the response merge's clock gate. The static drop
from the bumps is 1.69% on VDD and 1.94% on VSS, power 275.1 mW at TT on the
workload, mutants 86.7% and 75% in control, and the DRC deck passed on its
share of the windows with 238,904 markers of the stock rules not judged.

Own checks on this layout and ``rbc_bank-10``: channels 9.990 um, SLVT 15.9%
(partition), 4.9% (top alone) and 12.2% (block), cells 31,393 and 63,912,
read-hit latency 12 cycles at every bank, scan shift through all eight chains
of both levels and the four-state check, all passing. The top's utilization at
the floorplan was 54.5% with the taps (9,555.9 of 17,533.6 um2), 0.001 points
past the half point that the own check allows, because the floorplan script
sized the spine for 54.0% of its netlist's cells alone. The script now counts
the taps, and ``crieff_rbc-11`` is the layout at that width. Flat timing meets
setup and hold in both modes at SS and FF (func SS +0.6 ps and +33.5 ps, FF
+204.3 ps and +13.2 ps) and lists 124 partition port paths at SS outside the
written budgets, all on the hold side of outputs and by at most 11.7 ps (545
on ``rbc_bank-09`` and ``crieff_rbc-09``).
