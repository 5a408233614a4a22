========================
Top-level implementation
========================

The top level ``crieff_rbc`` is a spine of standard cells at the center of the
die with four ``rbc_bank`` partitions placed as hard macros, two on each side.
The west pair is placed in R0 and the east pair is mirrored about the spine
axis (MY), so every partition faces the spine with its link pins.
``make top-place`` runs the top from synthesis through detailed placement.

Floorplan
=========

Derivation
----------

The height is the partition's, since the partitions span the die from the
south edge to the north edge. The partition's outline is read from its LEF
view (157.032 x 132.84 um at present). The channels are 9.990 um wide, which
is 185 sites of 0.054 um and the widest channel on the site grid that stays
within the 10 um of the specification. The spine is as wide as its
scan-inserted cells need at 54% utilization. The floorplan script counts the
synthesized netlist's cell area from the kit's LEF with every plain flop taken
as its scan flop, and divides it by 54% and by the height of the spine's rows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Spine cells with scan flops
     - 8,978 um\ :sup:`2`
   * - Spine rows (486 rows of 0.27 um)
     - 131.22 um high
   * - Spine width at 54%
     - 126.684 um (2,346 sites)
   * - Die
     - 794.772 x 132.84 um, 5.98 to 1

The specification estimated a spine of 89 um and a die of 729 um (5.5 to 1).
The synthesized spine has 16,300 flops against the 15,600 estimated, and its
logic is larger than the estimate, so the spine and the die are wider.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Region, west to east
     - Orientation
     - x from (um)
     - x to (um)
   * - ``u_bank0``
     - R0
     - 0
     - 157.032
   * - Channel
     -
     - 157.032
     - 167.022
   * - ``u_bank1``
     - R0
     - 167.022
     - 324.054
   * - Channel
     -
     - 324.054
     - 334.044
   * - Spine
     -
     - 334.044
     - 460.728
   * - Channel
     -
     - 460.728
     - 470.718
   * - ``u_bank2``
     - MY
     - 470.718
     - 627.750
   * - Channel
     -
     - 627.750
     - 637.740
   * - ``u_bank3``
     - MY
     - 637.740
     - 794.772

Rows and blockages
------------------

Rows exist only in the spine, so the placer and the legalizer can put a
top-level cell nowhere else. Each channel also carries a hard placement
blockage, which keeps global placement out of it. The channels hold only
top-level wires. No repeater is placed in them, which puts the whole drive of
an outer partition's link on the partition's own output driver (see "Bank
links").

The spine's rows stop three rows (0.81 um) short of the north and south
edges. The pins on M5 cut the spine's M5 straps near those edges, and a cell
rail beside them would have no via to a strap.

The partitions are placed by instance name at the positions above and are
marked firm, so the macro placer leaves them alone. A partition's M4 pins lie
on the top's M4 tracks in both orientations, because the partition is placed
at y = 0 and its pins sit on the 48 nm track grid of its own outline.

Pins
====

The ports lie in one band on each long edge, centered on the spine axis and
inside the middle third of the edge (264.924 to 529.848 um). Above the spine
and its two channels the pins use M5 and M7. The band reaches over an inner
partition, on M7 alone, only when the spine cannot hold every pin at every
third track. At the present spine width it does not, so every pin lies above
the spine and its channels. The pins are spread as far apart as the span
allows, every fourth track on the north edge and every eighth on the south
edge. Each pin is 0.3 um long.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - Edge
     - Groups, west to east
     - Pins
     - Span (um)
   * - North
     - ``read_response_data``, the rest of ``read_response_*``, ``read_request_*``, ``consumer_update_*``, ``writeback_credit``, ``writeback_valid``, ``writeback_error``, ``writeback_restart``, ``writeback_address``, ``writeback_data``
     - 1,174
     - 333.008 to 461.676
   * - South
     - ``scan_in``, ``ingress_data``, ``ingress_sideband``, ``ingress_valid``, ``ingress_ready``, ``rst_n``, ``scan_enable``, ``test_mode``, ``config_response_*``, ``scan_out``
     - 663
     - 324.560 to 470.124
   * - South
     - ``clk`` on M7 at the spine axis
     - 1
     - 397.392

Bits of a bus are placed in index order from west to east. The scan inputs
sit at the west end of the south band because they feed ``u_bank0``.

Bank links
==========

A partition's link pins are on M4 along its spine-facing edge, with ``clk``
at the middle of that edge. An inner partition's links cross one channel. An
outer partition's links cross its channel, the inner partition and the
inner partition's channel, on M6 with M7 for jogs, because the partitions
block M1 to M5. They drop to the outer partition's pins in the channel
between the two partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Partition
     - Point-to-point link nets
     - Mean length (um)
     - Longest (um)
   * - ``u_bank0``
     - 698
     - 178.4
     - 190.6
   * - ``u_bank1``
     - 677
     - 29.7
     - 169.1
   * - ``u_bank2``
     - 626
     - 36.3
     - 98.2
   * - ``u_bank3``
     - 698
     - 177.9
     - 188.7

Lengths are half-perimeters of the placed nets from the partition's pin to
the spine cell that the pin drives or is driven by. Nets that reach several
partitions (``scan_enable``, ``test_mode``) are left out. By the platform's
M6 figures (11.9 ohm and 0.176 fF per um), a 191 um wire is 2.3 kohm and
34 fF, which delays a signal by about 38 ps (R x C / 2), about 4% of the
888 ps cycle. The wire itself is therefore no timing problem. Its load is a
problem for the partition's output drivers (see "Known problems").

Supply grid
===========

The top carries power on M8 and M9 over the whole die and joins it to the
partitions' M5 straps by via stacks. The spine has its own cell rails and M5
straps. The M9 straps are the top's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 18 22

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
     - spine rows
   * - M5
     - spine straps, VDD and VSS 2.7 apart
     - 0.12
     - 5.4
     - spine
   * - M8
     - horizontal straps, VDD and VSS 5.4 apart
     - 0.8
     - 10.8
     - die
   * - M9
     - vertical straps and supply pins
     - 1.6
     - 10.8
     - die

Vias join M1 to M2, M2 to M5 and M5 to M8 in the spine, and M8 to M9
everywhere. Over each partition a via stack from M8 down to M5 stands at
every crossing of an M8 strap with a partition strap of the same net. The
vias above M6 get a cut pitch of 0.078 um (M5 to M8) and 0.114 um (M8 to
M9), since the stock via arrays break the kit's V6 and V8 spacing. The M8
straps take 15% of M8 and block 15% of the M6 tracks over a partition with
their via stacks. The outer links need about a third of the M6 tracks there,
so about half stays free.

IR budget
---------

The specification gives each rail 3% of static drop, 1% in a partition and
2% at the top, because the drops add. At the typical corner (0.7 V) the top's
share is 14 mV. The drop at the top is mostly along the M9 straps between the
package's supply bumps. As an estimate, with M9 at 0.4 ohm a square (0.25 ohm
per um of a 1.6 um strap), a power density of 1.6 W/mm\ :sup:`2` and a bump of
each rail every 50 um along a strap, a strap carries about 25 uA per um and
drops about 2 mV (0.3%) midway between bumps. The via stacks and the M8
straps add to that. The grid has not been analysed: the flow stops at
placement and the supply bumps are not yet given as sources.

Clock
=====

``clk`` enters on the south edge at the spine axis. The tree is rooted at the
center of the spine and drives the spine's registers, its 64 clock gates and
the four partitions' ``clk`` pins. The inner partitions' clock pins are one
channel from the spine. The outer partitions' clock branches run about 177 um
over the inner partitions on M6 and M7 and are routed with a non-default rule
of double width and spacing. The tree balances the spine's registers to the
partitions' insertion delay, which their timing views include in their
clock-to-output and setup arcs. The tree has not been built yet.

Scan
====

After the floorplan every plain flop is swapped for the scan flop of the same
size and threshold by the partition's swap script. The two flops of the
reset synchronizer (``u_reset_sync.stage1`` and ``stage2``) are then
returned to plain flops, since they stay out of scan. After a first untimed
global placement the partition's stitch script orders the 16,298 scan flops
into eight chains by place. The top's own hook then moves each chain's head
from the ``scan_in`` port to ``u_bank3``'s ``scan_out``. Each chain therefore
runs from ``scan_in`` through ``u_bank0``, ``u_bank1``, ``u_bank2`` and
``u_bank3`` and then through the spine's flops to ``scan_out``. The chains
hold 2,037 or 2,038 of the spine's flops each.

Constraints
===========

``constraints/crieff_rbc_func.sdc`` and ``constraints/crieff_rbc_shift.sdc``
hold the two modes. Port delays count from the mean clock arrival at the
registers, in ps. In ``func``, ``scan_enable`` and ``test_mode`` are held at 0.
In ``shift``, ``test_mode`` is held at 1 and every port has 40% of the 10 ns
period. ``rst_n`` has no port delay in ``func``. Its path to the first flop of
the synchronizer is bounded to one period, and its hold check is dropped,
because it has no clock. The partitions' views hold a slow and a fast corner,
so they get the common 5% derate alone. Setting ``bank_view_corners`` to 1
adds 10% for views of one corner.

Flow
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Steps and saved results
   * - ``top-synth``
     - synthesis of the spine with ``rbc_bank`` as a cell of its slow view, ``build/crieff_rbc/synth/crieff_rbc.v``
   * - ``top-floorplan``
     - floorplan scripts, die, partitions, rows, blockages, pins, scan swap, taps and grid, ``2_floorplan.odb`` and ``.def``
   * - ``top-global-place``
     - first placement, scan stitch, timing-driven global placement with port buffers, ``3_3_place_gp.odb`` and ``.def``
   * - ``top-place``
     - repair of slew and load, detailed placement, setup repair and a second legalization, ``3_place.odb`` and ``.def``, timing and link reports in ``build/crieff_rbc/reports/place``
   * - ``top-early``
     - the sign-off's early checks on the placed DEF
   * - ``top-images``
     - pictures of the floorplan and the placed spine

The top works on a copy of the partition's views in
``build/crieff_rbc/bank_views``. Until the partition has written its views a
stand-in from ``flow/crieff_rbc/standin.py`` takes their place. It has the
partition's outline and ports, pins on the east edge, M5 supply straps and
estimated arcs, so figures from it are estimates.

Results
=======

Figures are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and
placement parasitics, against the partitions' views written from their
placed layout. The spine RTL was that of 9368e5f with edits then in progress,
so the figures show the state of the design rather than a frozen build. Since those views rest on the typical-only SRAM models, every
timing figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 46,634 (16,300 flops, 64 clock gates)
   * - Synthesized area
     - 7,789 um\ :sup:`2`
   * - Placed cells, taps aside
     - 55,192
   * - Placed area
     - 9,837 um\ :sup:`2`, 59.2% of the spine's rows
   * - SLVT cells
     - 3.0%
   * - Worst setup slack
     - +71.3 ps
   * - Total negative setup slack
     - 0
   * - Worst hold slack (ideal clocks)
     - +38.2 ps
   * - Slew violations
     - 1,042
   * - Setup slack in ``shift``
     - +1,523.0 ps

The worst setup path runs from ``read_request_data[0]``, with its 400 ps of
input delay, through the bank select to ``u_read_issue.read_request_ready``.
The next paths run from the release engine's entries
(``u_release_engine.entry_slot[46]``) through the read-issue ordering compare
to the command lane's launch registers
(``u_read_issue.spine_command_address``), with about 15 levels of logic. A
trial global routing of this placement (not part of the flow) used 26% of the
M2 to M7 resources, 54% on M4, and left 23 overfull gcell edges.

Known problems
==============

- The top has 46,634 cells after synthesis, against 16,000 in the
  requirements' estimate and the ceiling of 32,000 in the specification's
  limits.
- Every slew violation is on a net driven by an outer partition's output
  (``bank_return_*`` of ``u_bank0`` and ``u_bank3``). The partition's output
  driver sees the whole link wire, about 40 fF, and gives up to 552 ps of
  slew against a limit of 320 ps. A stronger driver on the partition's link
  outputs cures this in all four placements. The alternative is a column of
  top-level repeaters in the channel next to each outer partition.
- The sign-off configuration names a typical view of the partition, which
  the partition's flow does not write, so the sign-off's early checks stop
  at their first timing corner.
- The clock tree, routing, hold repair, the ``shift`` mode's timing after
  placement and the IR analysis have not been run.
