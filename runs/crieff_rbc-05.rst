crieff_rbc-05: the outer partitions' clock pins
================================================

The first routed top on the partition's routed views (e9ea45a, the views of
the partition's run rbc_bank-07) met setup and hold, but its outer partitions
took the edge early. At the tree, on placement estimates, the four ``clk``
pins arrived within 5 ps of each other. On extracted wires the two outer pins
came about 50 ps before the inner ones::

  slow registers 16297   524.3  533.0  543.0
  slow u_bank0/clk       153.8 - 174.7
  slow u_bank1/clk       205.9 - 234.0
  slow u_bank2/clk       202.9 - 230.8
  slow u_bank3/clk       156.4 - 177.5

The outer clock nets run 178 um on M6 at 0.160 um with twice the spacing. The
tree builder prices them as plain wires, and its placement estimate does not
change when the rule and the layers are set after the tree. The repair of the
routed tree did not help: its only round raised the skew from 118 to 137 ps
and was undone.

The first cure measured the pins on global routes after the tree and added
``BUFx4f`` buffers ahead of each outer driver until its pin met the inner
pins (ad6df04). It worked in that run (two and three buffers), but in the next
one the global route priced ``u_bank3``'s net 70 ps too slow, added no buffer,
and the routed pin came 51 ps early again (151 to 171 ps against 198 to
228 ps). The buffers are now added after detailed routing, on extracted wires,
with the touched nets routed again after each one (0c48a08). Both outer pins
took two buffers.

==================================== =========== ============= =============
Figure (extracted, slow unless fast) e9ea45a     ad6df04       c7de259
==================================== =========== ============= =============
Spine registers                      524 to 543  521 to 539    517 to 533
Outer ``clk`` pins, latest           175, 178    219, 245      220, 222
Inner ``clk`` pins, latest           234, 231    232, 229      228, 224
Worst setup slack                    +32.1 ps    +47.0 ps      +48.3 ps
Worst hold slack, fast               +10.0 ps    +10.2 ps      +12.4 ps
Slew violations                      520         515           477
Cells, taps and fill aside           58,974      58,482        58,053
Cell area                            10,432 um2  10,380 um2    10,422 um2
==================================== =========== ============= =============

The last column also holds the grid's shorter via stacks and the hold
changes of crieff_rbc-06. With the partition's insertion delay (271 to 291 ps
at the slow corner), its registers now see the edge at about 491 to 519 ps,
against 517 to 533 ps in the spine.

Every slew violation is on a net that a partition's output drives. After
the first cure, 495 pins were on the nets of
``u_bank0`` and ``u_bank3``, which cross the inner partition, and 20 on five
``bank_return_data`` nets of each inner partition (bits 86, 87, 95, 106 and
122), whose spine loads lie far from the pins. The global route of the last
run left 2,121 gcell edges over the adjusted capacity (three quarters of the
tracks) and none over the real one, and the router ended with no violation.
