crieff_rbc-01: first placement of the spine
===========================================

The first complete spine RTL (13a47ce) was synthesized against the partition's
views of its placed layout (157.032 um outline) and placed in a spine sized
for 54% (144.018 um, die 812.106 x 132.84 um). The stock flow ends placement
after legalization with slew and load repaired but not setup, and left a WNS
of -111.3 ps and a TNS of -767.9 ps::

  scan_in[0]                                u_bank0/scan_in[0]                 -111.3
  scan_in[2]                                u_bank0/scan_in[2]                  -91.3
  u_writeback.sending_offset[2]             u_writeback.writeback_address[23]   -30.4
  u_writeback.sending_offset[2]             u_writeback.writeback_address[29]   -25.4

The scan inputs carry 40% of the period as input delay in ``func``, and the
partition's view gives its ``scan_in`` pins up to 228 ps of setup. Their pins
sat at the middle of the south band, about 250 um from ``u_bank0``, and the
path took 388 ps of buffers and wire. The writeback address paths are the
40-bit sum of ring base, shifted slot and offset, about 25 cells deep, whose
cells were still at the sizes that synthesis chose.

Setup is now repaired after detailed placement, followed by a second
legalization, and the scan inputs sit at the west end of the south band,
nearest ``u_bank0``. Netlist, views and floorplan were otherwise the same.

=================== ========== ==========
Figure              Before     After
=================== ========== ==========
WNS                 -111.3 ps  +53.7 ps
TNS                 -767.9 ps  0
Hold (ideal clock)  33.5 ps    28.6 ps
Placed cells        60,995     59,175
Cell area           11,351 um2 11,043 um2
Slew violations     1,062      1,023
=================== ========== ==========

The repair of this run used cells that the platform bars (the ``xp``
sizes), because the stage does not read the bars. That was found and mended
in crieff_rbc-02. The slew violations are all on nets
driven by the outer partitions' outputs, which no top-level repair reaches.

Not run: the clock tree, routing and extraction, so these figures rest on an
ideal clock and estimated wires.
