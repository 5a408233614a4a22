rbc_bank-05: datapath channels kept for wires
=============================================

A global route of the first tree (rbc_bank-04) overflowed on 6,594 gcell edges. The congestion
lay almost all in the east datapath channel, between ``u_data_sram2`` and ``u_data_sram3``, and at
its two ends, on the vertical layers::

  Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
  M3      472056    208624  44.19%     0 /  5 / 2479
  M5      460288    145263  31.56%     0 /  4 / 2389

The placer had put logic into that channel, beside the wires of 534 SRAM pins that leave it through
its ends. It had left the west channel empty, and that channel did not overflow. Both channels now
carry soft placement blockages, which keep logic out and admit buffers (84 cells stayed, most of
them small gates and buffers). The blockages are soft because the rows' end caps lie inside them,
and a hard blockage over fixed end caps fails the legality check (``DPL-0033``).

================================ ============== ==============
Figure                           Open channels  Blocked
================================ ============== ==============
Congested edges, M3 and M5       4,868          55
Congested edges, M2 and M4       1,726          2,051
Congested edges in all           6,594          2,106
WNS after the tree, SS           +32.0 ps       +49.6 ps
Hold after the tree, SS          +10.1 ps       +45.6 ps
WNS at placement, after repair   +54.4 ps       +46.3 ps
================================ ============== ==============

The bank RTL moved from 525da70 to 9368e5f between the two runs, a change of comments only.

What is left lies in the bands above and below ``u_data_sram3`` and the check column (x 60 to
90 um), on M4 and M2, where the wires of both pairs pass on their way east. Not tried yet: lower
cell density in those bands, or a wider band by moving the east pair. Detailed routing was not run.
