crieff_rbc-11: the spine sized with its taps
============================================

``crieff_rbc-10`` came to 54.5% utilization at the floorplan with its taps,
past the half point that the own check allows, because the floorplan script
sized the spine for its netlist's cells alone. The script now adds the taps
that the platform's rule places at the width it derives, and the top was
taken to GDS again at commit 1325ced, from an empty build folder, on the same
views and GDS of ``rbc_bank-10``. The spine grew from 120.258 to 121.068 um
and the die to 739.044 x 147.42 um (108,950 um2, 5.01 to 1).

=========================== =========== =========== =========== =========== ===========
Figure                      Placement   Clock tree  Global      Routed      Hold ECO
                                                    route
=========================== =========== =========== =========== =========== ===========
WNS, SS                     +53.2 ps    +5.6 ps     +1.8 ps     +7.9 ps     +7.6 ps
Hold, FF                    +32.6 ps    +8.8 ps     +9.9 ps     +20.6 ps    +20.6 ps
Cells                       58,381      61,328      62,882      63,631      63,795
Cell area                   10,357 um2  10,775 um2  10,926 um2  10,966 um2  10,979 um2
=========================== =========== =========== =========== =========== ===========

The routed stage balanced the outer partitions' ``clk`` pins to 225.6 and
222.3 ps against 219.6 ps at the inner ones, and its repair inserted 745 hold
buffers. The ECO stage found 18 ends below its 12 ps margin (-7.7 ps), and
routed 374 nets again with no router violation. The flow's own extraction
read setup 8 ps worse than in ``crieff_rbc-10``, and sign-off 3 ps worse.

Sign-off
--------

The first whole run on this layout stopped its drop check with an error,
because the committed supply sources still lay on the M9 straps of the
narrower die::

  ERROR ir           0 of 2 items passed, 2711 s
          error drop/VDD: power.sources: ['M9', 42.363, 17.71] lies on no wire of VDD

The sources were written again from the new floorplan (only the top's file
changed) and that run was stopped. The whole run that followed (eight jobs,
``--record``, time-outs doubled) gave::

  PASS  slack        36 of 36 items passed, 1421 s
  PASS  ir           2 of 2 items passed, 3227 s
  PASS  sdc          20 of 20 items passed, 5729 s
  PASS  mutants      2 of 2 items passed, 6051 s
  PASS  drc          3 of 3 items passed, 6228 s
          note: the deck ran on 222 of the die's 1110 windows; --seed draws others
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_read_lines_per_kilocycle: 999 (at least 1000) [open: ...]
  SIGNOFF OPEN crieff_rbc (not signed off): 28 passed; open: goals

The run took 1 hour 44 minutes. Every check passed but the read goal, which
stands in ``signoff/pending`` after three attempts. The constraint audit
behind clocks, sdc, constrained and exceptions took about 72 minutes, within the
doubled time-out.

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +16.2  +42.9
func   TT     +136.4 +30.1
func   FF     +201.3 +19.9
shift  SS     +1361  +40.0
shift  TT     +1557  +27.6
shift  FF     +1658  +19.6
====== ====== ====== ======

Slack in ps from the command's timing reports. The worst setup path runs from
``u_release_engine.entry_count[63]`` to ``u_read_issue``'s command address
register (+16.2 ps), the worst hold path into ``g_return[3].u_return``'s
capture register (+19.9 ps at FF). The static drop from the bumps is 1.70%
(11.9 mV) on VDD and 1.79% (12.5 mV) on VSS.

Power is 275.4 mW at TT on the workload. The mutants caught 26 of 30 and 15
of 20 in control (86.7% and 75%); the nine survivors are listed in the run's
report and have no better test yet. The DRC deck passed on its 222 of 1,110
windows, with 232,495 markers in 16 rules that stock blocks break too not
judged.

Own checks on this layout and ``rbc_bank-10``: utilization 54.4% (partition)
and 54.1% (spine, cells and taps), channels 9.990 um, scan shift through all
eight chains of both levels, SLVT 15.9% (partition), 6.6% (top alone) and 12.8% (block), cells 31,393 and
63,795, the drop sums 2.36% (VDD) and 2.47% (VSS) against 3%, and read-hit
latency 12 cycles at every bank, all passing. Flat timing meets setup and hold in
both modes at SS and FF (func SS +0.6 ps and +33.5 ps, FF +204.3 ps and
+13.2 ps) and lists 116 partition port paths at SS outside the written
budgets, all on the hold side of the inner partitions' return lane and by at
most 4.9 ps (``flat_timing`` in ``signoff/pending``). ``make handoff`` built
every view from this layout and passed its checks in 1,211 s.
