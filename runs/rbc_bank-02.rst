rbc_bank-02: static drop of the first grid
==========================================

The first grid had M5 straps of 0.12 um at a pitch of 5.4 um, as the platform's. An estimate at
placement (every input toggling 0.2 times a cycle, 52 mW of which 29 mW in the SRAMs, grid fed over
its M5 straps) found a worst drop of 1.47% of the supply on VDD and 0.99% on VSS, against the
partition's 1% in the specification. The average was 0.05%::

  Worstcase IR drop: 9.26e-03 V
  Percentage drop  : 1.47 %

The worst nodes sat in one row at 18.63 um, between the straps at 119.3 and 124.7 um, under a
cluster of repair buffers. Both straps had their via stacks to the rails, so the drop lay in the
M1 and M2 rails between them. The strap pitch was halved to 2.7 um, which halves the length of
rail that carries a cell's current.

=============== =========== ===========
Figure          5.4 um      2.7 um
=============== =========== ===========
Worst drop VDD  1.47%       0.43%
Worst drop VSS  0.99%       not run
=============== =========== ===========

The same netlist was placed again. The placer counts the straps against M5's routing room, and the
new placement had a WNS of -68.1 ps (TNS -221.3 ps) against -8.5 ps (TNS -16.2 ps) before, with a
different worst path (``u_return.second_beat`` to ``u_return.return_data[175]``, a select of 256
bits behind weak gates). The bank RTL was under edit at 4eb8163 in this run, so these figures stand
for the grid change alone. Whether M5 routes with the denser straps is unchecked until routing.
