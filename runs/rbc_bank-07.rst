rbc_bank-07: first routed partition and sign-off run
====================================================

The bank RTL of e358460 was taken from the floorplan to GDS with the bands of ``rbc_bank-06`` and the
changes below, and the whole sign-off command ran on the final DEF and GDS.

Clock tree and hold
-------------------

The timing reports after the tree in ``rbc_bank-04`` and ``rbc_bank-05`` used an ideal clock, since
``RBC_TREE`` was set for the ``mkdir`` of the recipe and not for the timer. On one tree built on the
bank RTL of 9368e5f, the report read +30.5 ps with the ideal clock and +3.6 ps with the clock
propagated. The builder's RVT buffers gave a latency of 369 to 391 ps at the slow corner, and the 5% derates on
the unshared part of the tree cost about 40 ps on the worst paths. SLVT buffers
(``CTS_BUF_LIST``) cut the latency to 254 to 274 ps before routing.

The layout now times functional mode with ``scan_enable`` free, so that the shift paths get their
hold repair at the fast corner. In the chain order by place, neighbours hung on different clock
leaves, and the repair at a 5 ps margin found 2,852 endpoints and stopped at its limit of 5,994 hold
buffers, 23% of the cells. ``flow/rbc_bank/scan_order.tcl`` now orders each chain leaf by leaf after
the tree. The repair after the tree then inserted 935 hold buffers.

Routing
-------

The first detailed route left nine M4 spacing violations, all between SRAMs that stood back to back
0.02 um apart or at the seams of the stacked tag SRAMs::

  violation type: Metal Spacing
    srcs: inst:u_data_sram1.u_macro inst:u_data_sram2.u_macro
    bbox = (43.1800, 26.4960) - (43.2000, 110.4960) on Layer M4

SRAMs now keep a gap of at least 0.54 um. The global route of the next run overflowed on 60 edges by
one track each, and on 162 after the repairs at global route (820 buffers for 607 setup endpoints,
1,121 hold buffers). Detailed routing ended with no violation. The repair on the routed database
found setup met by 37.1 ps and hold by 3.5 ps on the flow's extraction, and left it unchanged. Its
repair path was tried on a copy with a hold margin of 20 ps: 1,756 hold buffers, 3,473 nets routed
again, no router violation, hold at the fast corner 15.2 ps on a new extraction.

=========================== =============== =============== ===============
Figure                      Placement       Clock tree      Routed
=========================== =============== =============== ===============
WNS, SS                     +23.6 ps        +8.3 ps         +37.1 ps
TNS                         0               0               0
Hold, FF                    +12.2 ps        +6.8 ps         +3.5 ps
Cells                       26,724          28,169          29,917
Cell area                   4,975 um2       5,186 um2       5,342 um2
Utilization                 56.3%           57.3%           58.0%
SLVT share                  11.3%           11.3%           17.4%
=========================== =============== =============== ===============

The placement column has an ideal clock and the clock tree column estimated wires. Routed figures
are the flow's own extraction.

Sign-off
--------

The sign-off run took 28 minutes on 8 jobs. Every check on the layout passed::

  PASS  slack        36 of 36 items passed, 516 s
  PASS  routing      6 of 6 items passed, 1038 s
  PASS  drc          3 of 3 items passed, 1548 s
  PASS  ir           2 of 2 items passed, 1620 s
  SIGNOFF FAIL rbc_bank (not signed off): 26 passed; failed: record; open: mutants

=========================== ===============
Sign-off figure             Value
=========================== ===============
Setup slack, func SS        +46.0 ps
Hold slack, func and shift  +8.6 ps (FF)
Clock latency, SS           280 ps
Clock skew                  35 ps
Port skew                   21.9 ps
Static drop                 2.48 mV (0.35%)
Router violations           0
DRC violations              0
Wire length                 405.6 mm
Power                       60.0 mW
=========================== ===============

``record`` failed because ``runs/signoff.csv`` had no row for the partition. A second whole run with
``--record`` on the same files (31 minutes) wrote it and ended open::

  SIGNOFF OPEN rbc_bank (not signed off): 26 passed; open: mutants

``mutants`` is open on its pending row: 22 of 30 mutants were caught (73%, at least 85%), in the
top's testbench. The drop was computed with each net fed over all of its M5 pin shapes, which
is kinder than the top's M8 straps, and the SRAMs' timing and power rest on typical-only views, so
both are estimates.

The project's scan shift simulation ran on the sign-off's final netlist and shifted 512 bits through
each of the eight chains (985 or 986 flops) with no wrong bit, so the chains ordered by clock leaf
are whole.

Not checked here: flat timing with the top, and the drop with the top's M8 straps as the feed.
