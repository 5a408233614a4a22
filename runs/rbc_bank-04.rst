rbc_bank-04: first clock tree
=============================

The stock tree step ran on the bank RTL of 525da70 with the partition's hook after it: the
constraints are read again with ``clock_tree_built`` set, so that port budgets count from the
tree's mean arrival, and timing is repaired. The tree builder took the nine SRAMs as sinks of the
register tree::

  [INFO CTS-0010]  Clock net "clk" has 7891 sinks.
  [INFO CTS-0901]  Latency 310.9 - 345.4 ps, skew 34.6 ps, largest slew at a register 38.4 ps, wire 23407 um

The repair after the tree removed 316 buffers, inserted 227 and resized 6,825 cells. Timed with the
propagated clock and wires estimated from the placement, at SS only:

=================== ============== ===============
Figure              Placement      After the tree
=================== ============== ===============
WNS                 +54.4 ps       +32.0 ps
TNS                 0              0
Hold                +41.5 ps       +10.1 ps
Cell area           4,937.5 um2    5,079.1 um2
SLVT share          8.0%           9.3%
=================== ============== ===============

The worst setup paths run from ``command_address_q[1]`` into the release queue's ordering compare
(``u_release_queue.tail[1]``, ``entry_older_writes``). The worst hold paths run between return
slots and the writeback buffer, with 10 ps to spare.

The SRAMs' clock pins are reached at 358 to 387 ps with the late derate, about 40 ps after the
registers around them, which costs the E-stage paths that start at the SRAMs. Not checked: the fast
corner, the shift mode, extracted parasitics and routing.
