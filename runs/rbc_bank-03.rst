rbc_bank-03: setup repair at placement, and the platform's bars
===============================================================

The stock flow ends placement after legalization, with slew and load repaired but not setup. On
the bank RTL of 4b12ced that left a WNS of -134.6 ps and a TNS of -7,901.6 ps, again on the E-stage
paths from the data SRAMs through the SEC-DED decode::

  u_data_sram0.u_macro  u_return.return_data[14]            -134.6
  u_data_sram1.u_macro  u_return.gen_slot[3].status[0]      -126.4
  u_data_sram1.u_macro  u_return.return_status[1]           -124.4
  u_data_sram1.u_macro  u_writeback_buffer.error            -112.7

On the worst path a full adder used as a three-input XOR drives 8.5 fF with a 247 ps slew, and the
last gate drives a long wire into the register with a 109 ps slew, which raises its setup time to
63 ps. Both are sizing and buffering faults, so setup is now repaired once the placement is legal.

The stock floorplan step also repairs setup, and neither it nor the post-placement repair sets the
platform's bars. An earlier run had 1,670 barred ``xp`` cells after the floorplan and 881 after
placement. A hook sets the bars again before both steps, and the placed design has none.

=================== ========= ==========
Figure              Before    After
=================== ========= ==========
WNS                 -134.6 ps +35.8 ps
TNS                 -7,901.6  0
Hold (ideal clock)  38.2 ps   38.6 ps
Cell area           4,940.8   4,949.2 um2
SLVT share          10.5%     14.0%
Barred cells        0         0
=================== ========= ==========

Repair removed 576 buffers, inserted 275, and resized 19,706 cells (13,416 of them to another
threshold). The worst paths after repair run from the command lane's input register into the
release queue's ordering compare, with 35.8 ps to spare. The static drop of this placement is
0.45% on VDD and VSS (estimate). ``ci-flow`` took 81 s from an empty build folder, with the flow
checks, the equivalence proof and the floorplan check passing.

Not run: the clock tree, routing and extraction, so these are figures with an ideal clock and
estimated wires.
