crieff_rbc-08: the top at 5.01 to 1 with a grid for the bump feed
=================================================================

The top of the RTL of 21d086f (the frozen RTL of bd4ccae with the bank change
of b523385) was taken from synthesis to GDS at commit 0b59463, against the
views and GDS of ``rbc_bank-09``, and the sign-off command ran on it with
every check but ``drc`` and ``mutants`` until it was stopped. Against
``crieff_rbc-07`` the run changes:

- the outline. The die is 738.126 x 147.42 um (5.01 to 1) in place of
  817.128 x 132.84 um (6.15 to 1), with partitions of 144.504 um, a spine of
  120.150 um and channels of 9.990 um. The spine's cells (9,458 um2 with scan
  flops) fill 54.0% of its rows;
- the supply grid. M8 carries 0.8 um straps in VDD and VSS pairs 0.5 um apart
  at a pitch of 5.4 um, one pair straddling the partitions' centre line at
  y = 73.71 um, because the sign-off's IR analysis injects a partition's
  current at the middle of each of its M5 pins. M9 carries 4.0 um straps at
  10.8 um a rail, centred on the die. The spine's M5 straps stand at 2.7 um
  in place of 5.4 um. ``crieff_rbc-07`` had M8 0.8 um at 10.8 um and M9
  1.6 um;
- the sign-off's IR sources, now at the chip's bumps: 16 um pads, VDD and VSS
  alternating every 25 um in rows 50 um apart, the middle row on the centre
  line, with points on the M9 straps under each pad
  (``signoff/crieff_rbc_sources.toml``, 235 for VDD and 245 for VSS).
  ``crieff_rbc-07`` was fed at every M9 strap.

The grid was chosen at placement with the open tool's static analysis of the
placed DEF (``make top-grid-drop``), each partition at 60.5 mW. The layout
tool's own analysis joins no partition to the grid, so it was not used.

=============================================== ================ ================ ==================
Grid at placement                               Partitions (mV)  Spine (mV)       Worst, VDD and VSS
=============================================== ================ ================ ==================
Old grid, bump sources                          18 and 19.5      20 and 24        2.82% and 3.46%
Old grid, fed at every M9 strap                 10.7                              2.31% and 3.01%
M8 at 5.4 um, M9 3.2 um                         12.7 and 13.2    15 and 19
The same, spine M5 at 2.7 um                    12.4 and 12.9    9.0 and 10.9
M8 pairs at 5.4 um, M9 4.0 um, spine M5 2.7 um  12.3 and 14.0    10.3 and 10.6    1.76% and 2.00%
=============================================== ================ ================ ==================

Each cell gives the worst drop on VDD and then on VSS. A wider M8 (1.0 um with
the 1.0 um spacing that the kit's spacing table demands above 1 um) was worse,
2.06% on VSS, because its straps sit further from the centre line. The last
row is ``make top-grid-drop`` on the placed top of this run::

  Net              : VDD
  Worstcase IR drop: 1.23e-02 V
  Percentage drop  : 1.76 %
  Net              : VSS
  Worstcase IR drop: 1.40e-02 V
  Percentage drop  : 2.00 %

Its partitions' worst drops lie between 11.3 and 12.3 mV on VDD and between
12.1 and 14.0 mV on VSS (from the analysis's voltage files).

=========================== =============== =============== =============== ===============
Figure                      Placement       Clock tree      Global route    Routed
=========================== =============== =============== =============== ===============
WNS, SS                     +60.9 ps        +21.2 ps        +24.7 ps        +31.7 ps
Hold, FF                    +35.5 ps        +7.1 ps         +12.4 ps        +11.9 ps
Cells                       58,136          61,439          62,969          62,973
Cell area                   10,333 um2      10,796 um2      10,964 um2      10,964 um2
SLVT share                  4.9%            4.7%            4.6%            4.6%
Slew violations             0               0               0               0
=========================== =============== =============== =============== ===============

Each column is the stage's report before the repairs of the next stage; the
routed column is the flow's own extraction after the last repair. Against
``crieff_rbc-07`` (-30.2, -79.2, -61.2 and +6.9 ps) setup is met at every
stage. An outer partition's links now cross 144.504 um of the inner partition
in place of 160.92 um, and the longest placed link is 178.4 um. The first
global routes left 2,941 gcell edges over the adjusted capacity and none over
the real one, and the router left no violation on 1,050 mm of wire. Two delay
buffers went in ahead of each outer partition's clock driver::

  clock: inner partitions' clk pins at 220.7 ps
  clock: u_bank0/clk at 223.5 ps after 2 delay buffers
  clock: u_bank3/clk at 223.1 ps after 2 delay buffers

The routed repair's first round on the tree was taken back, since it left
hold at -4.2 ps, and the layout tool reported the routed tree's skew at
60.9 ps against the 30 ps bound. On the extraction the spine's registers lie
within 17.3 ps of each other at SS, and the partitions' pins within 7.6 ps.

Sign-off
--------

The run had every check but ``drc`` and ``mutants`` (``--only``). It has no
verdict: it was stopped by hand at 09:55 after 2,970 s, and its log has no
``SIGNOFF`` line. Excerpt::

  PASS  size         2 of 2 items passed, 81 s
  PASS  grid         7 of 7 items passed, 342 s
  PASS  equiv        6 of 6 items passed, 989 s
  PASS  lvs          7 of 7 items passed, 1430 s
  PASS  rtl          6 of 6 items passed, 1479 s
  PASS  bench        15 of 15 items passed, 1625 s
  PASS  electrical   13 of 13 items passed, 1946 s
  FAIL  slack        35 of 36 items passed, 1954 s
          fail hold/shift/FF: -0.003827 ns (at least 0), scan_enable to u_config.delay_data[94]$_DFFE_PP_/SE; 6 of 51798 endpoints miss, by 0.01369 ns in all
  PASS  routing      6 of 6 items passed, 2148 s
  PASS  power        3 of 3 items passed, 2556 s
  FAIL  ir           2 of 3 items passed, 2817 s
          fail pending/drop/VDD: nothing fails under the pending row crieff_rbc:ir:drop/VDD: remove the row
          note: static, with ideal supplies: VDD at the 235 points of power.sources; VSS at the 245 points of power.sources
  PASS  gatesim      24 of 24 items passed, 2970 s
  stopped by hand at 09:55 after the layout was repaired; the remaining checks (sdc, constrained, exceptions, clocks, goals) ran on the repaired layout in crieff_rbc-09

The last line was added to the log when the run was stopped. The checks
``sdc``, ``constrained``, ``exceptions``, ``clocks``, ``levels`` and
``goals`` did not report on this layout.

=========================== ============================ ============================
Sign-off figure             crieff_rbc-07                crieff_rbc-08
=========================== ============================ ============================
Static drop, VDD            2.64% (18.5 mV) at u_bank3,  1.69% (11.9 mV) at u_bank3,
                            fed at every M9 strap        fed at the bumps
Static drop, VSS            1.51%                        1.94% (13.6 mV) at u_bank0
Setup, func SS              +5.1 ps                      +31.7 ps
Hold, func FF               +10.8 ps                     +11.8 ps
Hold, shift FF              +7.3 ps                      -3.8 ps (6 endpoints)
Size                        fail (49,302 against 48,000) pass (ceiling now 98,000)
=========================== ============================ ============================

Both ``drop`` items of the IR check pass against the top's 2%. The check
fails only on the pending row of the VDD drop, which nothing fails under any
longer. The partitions' worst points lie on the centre line (y = 72.9 um),
and the spine's cells drop at most 4.1 mV on VDD and 3.5 mV on VSS (from the
analysis's voltage files). With the partition's own 0.66% and 0.68% from
``rbc_bank-09`` the two levels add to 2.35% on VDD and 2.62% on VSS, within
the 3% of each rail. The analysis ran at 276 mW, each partition at the
60.74 mW of its own run. The size check passes because the limits were
corrected after ``crieff_rbc-07`` (planned 49,000 cells, ceiling 98,000), not
because of this layout.

Worst slack per mode and corner, in ps, from the command's timing data
(``setup`` and ``hold`` between registers and from ports into registers,
``output`` at the top's outputs):

====== ====== ====== ====== ============= ============
Mode   Corner Setup  Hold   Output setup  Output hold
====== ====== ====== ====== ============= ============
func   SS     +31.7  +30.7  +89.9         +135.2
func   TT     +152.4 +18.6  +205.8        +85.3
func   FF     +208.2 +11.8  +269.7        +56.4
shift  SS     +3407  +5.2   +1540         +135.2
shift  TT     +4261  +0.5   +1687         +85.3
shift  FF     +4726  -3.8   +1763         +56.4
====== ====== ====== ====== ============= ============

The worst functional setup path runs from the port ``read_response_ready``
to the response merge's ``owed[9]``, and the worst between registers from
the release engine's ``entry_slot`` to its ``credits`` (+42.7 ps). The six
hold misses run from the port ``scan_enable`` to the scan enables of
``u_config`` registers, at FF in shift mode, while the layout's own report
after the routed repair read +11.9 ps of hold with ``scan_enable`` free. The
routed repair's hold margin was raised from 10 to 18 ps after this run
(commit 8c4ad63) for the next layout.

Not checked on this layout: ``drc`` (about 1.5 hours at the top) and
``mutants`` were left out of the run, and the six checks above did not
report. The mutants of the top passed in separate function runs on the same
RTL (26 of 30 and 15 of 20 in control, at commit fd58bd5, design review). The
partitions are timed by their Liberty views, not flat, and LVS traced metal
and vias to the cells' and the partitions' pins without extracting devices.
The pending list's flat row (commit 82415de) records the project's flat
check on ``rbc_bank-09`` and this layout: setup and hold met in both modes
at SS and FF, with 545 partition port paths at SS outside the partition's
written budgets.
