rbc_bank-06: wires through the bands
=====================================

A global route of the handed-over placement (bank RTL of 9368e5f) overflowed on 1,590 gcell edges,
almost all horizontal and all between x 60 and 93 um, in both bands above and below
``u_data_sram3`` and the check column::

  Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
  M2      326056    107826  33.07%     3 /  0 /  586
  M4      353548    180689  51.11%     2 /  0 / 1055

A cut through the route guides at x = 78 um found 687 nets crossing the north band and 653 the south
band on M2 and M4, against about 850 tracks that a band of 24.3 um offers at the platform's
adjustment of 0.25. Of those nets, 558 and 382 joined logic to logic, and the cells of both bands
between x 43 and 103 um stood at about 60% density, while the north-east and south-east corners of
the pipeline region were empty. The placer had pulled the SEC-DED decode and the datapath registers
towards the SRAM pins, into the bands that every wire of both pairs has to cross, and their own wires
took the tracks that the passing wires needed.

Partial placement blockages now cap the cell density in those bands at 30%, from the west edge of
``u_data_sram2`` to the east edge of the check column. The blockages are also soft, since a partial
blockage over the fixed end caps fails the legality check (``DPL-0033``). On the same placement
input the overflow fell to 34 edges, and the cells moved into the empty corners.

On the bank RTL of c3e85da the overflow after the clock tree rose to 2,830 edges, most of them in
the state array's corner of the pipeline region. The first chain order by clock leaf (see
``rbc_bank-07``) had tripled the scan wire to 52.9 mm. With the leaves taken nearest first it is
30.8 mm, and the overflow after the tree fell to 585 edges. On the bank RTL of e358460 it was 235
edges, almost all in the south band at the mouths of both datapath channels. Three changes were
judged at global route after the tree:

=========================================== ================ ==============================
Change                                      Overflow edges   Note
=========================================== ================ ==============================
Cap at 30% over the second pair (chosen)    235              south band, channel mouths
Cap at 30% over the whole band              1,172            logic of the first pair moved
                                                             east, more wires over the
                                                             second pair
Cap at 20% over the second pair             254              no gain
Cap at 30%, data SRAMs 2.16 um north        85               south band 26.46 um, north
(chosen)                                                     22.14 um
=========================================== ================ ==============================

The south band carries the write data from the south half of the pin edge to both pairs and the
north band the read data, and the north band had no overflow, so the SRAM row moved 8 rows north.
The remaining 85 edges exceed the adjusted capacity by one track each, and every one of them has
free tracks.

Not tried: a wider outline or another pin plan, which the top's floorplan fixes.
