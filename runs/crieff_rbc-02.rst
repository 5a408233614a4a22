crieff_rbc-02: barred cells from the setup repair at placement
==============================================================

On the spine RTL of 18a4852 and the partition's views then current, the
placed top met setup with +27.0 ps. The working tree then held spine edits
that were not yet committed, and the run after the change read some of them,
so neither run can be rebuilt exactly from a commit. Its DEF held 13,338 cells that the
platform bars, all from the setup repair after detailed placement::

  5104  INVxp33_ASAP7_75t_R
  2236  HB1xp67_ASAP7_75t_R
  1714  OAI22xp33_ASAP7_75t_R
   967  INVxp67_ASAP7_75t_R

The stock detailed placement stage does not set the platform's bars, and the
repair in its hook sized cells to whatever the libraries offered. The hook
now sets the bars before it repairs. Netlist, views and floorplan were the
same in both runs.

=================== ========== ==========
Figure              Before     After
=================== ========== ==========
WNS                 +27.0 ps   +33.1 ps
TNS                 0          0
Hold (ideal clock)  27.5 ps    31.7 ps
Placed cells        54,683     54,702
Cell area           9,669 um2  9,846 um2
Barred cells        13,338     0
SLVT share          3.9%       3.9%
Slew violations     1,050      1,059
=================== ========== ==========

The worst paths after the change run from the ingress pool's and the release
engine's entries (``u_ingress.pool_address[105]``,
``u_release_engine.entry_slot[56]``) through the read-issue ordering compare
to ``u_read_issue.spine_command_address``. All 1,059 slew violations are on
nets driven by ``u_bank0`` and ``u_bank3`` outputs.

Not run: the clock tree, routing and extraction.
