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
view (160.92 x 132.84 um). The channels are 9.990 um wide, which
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
     - 9,458 um\ :sup:`2`
   * - Spine rows (486 rows of 0.27 um)
     - 131.22 um high
   * - Spine width at 54%
     - 133.488 um (2,472 sites)
   * - Die
     - 817.128 x 132.84 um, 6.15 to 1

The specification estimated a spine of 89 um and a die of 729 um (5.5 to 1).
The synthesized spine has 16,733 flops against the 15,600 estimated, and its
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
     - 160.92
   * - Channel
     -
     - 160.92
     - 170.91
   * - ``u_bank1``
     - R0
     - 170.91
     - 331.83
   * - Channel
     -
     - 331.83
     - 341.82
   * - Spine
     -
     - 341.82
     - 475.308
   * - Channel
     -
     - 475.308
     - 485.298
   * - ``u_bank2``
     - MY
     - 485.298
     - 646.218
   * - Channel
     -
     - 646.218
     - 656.208
   * - ``u_bank3``
     - MY
     - 656.208
     - 817.128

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
M9), since the stock via arrays break the kit's V6 and V8 spacing. The
stacks from M5 to M8 keep to seven rows of cuts. Ten rows under a whole M8
strap leave M6 pads 0.756 um tall, and the kit allows 0.640 um at most
(M6.W.2). The M8 straps take 15% of M8 and block 15% of the M6 tracks over a partition with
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

``clk`` enters on the south edge at the spine axis on M7. The tree builder
roots the tree in the spine above the pin and drives 16,297 spine registers,
the 64 clock gates and the four partitions' ``clk`` pins, with 1,354 clock
buffers in the spine's rows. Each partition pin has a driver of its own at
the spine's edge that faces it. The builder balances each partition pin
against the partition's insertion delay, which it reads from the
``max_clock_tree_path`` arcs of the partition's slow view (271 to 291 ps at
the slow corner for the routed partition). A partition's registers therefore
see the edge at about the time the spine's registers do. Skew among the
spine's registers is bounded to 30 ps, since the builder otherwise spends
skew on timing.

The outer partitions' clock nets run about 178 um over the inner partitions.
They are kept to M6 and M7 and carry a non-default rule with twice the
spacing. The specification asks for double width, which the kit does not
allow on M6 and M7. Its DRC deck forbids even multiples of the least width
there (M6.W.3 and M7.W.3), and the technology LEF's width table admits only
0.032, 0.160, 0.288 um and wider. The rule therefore uses 0.160 um, the next
legal width above double.

The builder prices these wide nets as plain wires and takes them to be about
50 ps slower than they are. Left alone, the outer partitions' pins received
the edge 50 ps before the inner ones once routed. Global routes price the
wide nets better on average, but missed one of them by 70 ps in one run.
Once the top is routed and extracted, buffers (``BUFx4f``, about 20 ps each
at the slow corner) are therefore added ahead of each outer driver, with its
nets rerouted and extracted again, while each brings the pin nearer to the
inner pins' mean arrival. They are marked ``dont_touch``. The routed tree is
then evened out again and setup and hold repaired, in rounds of repair,
rerouting and extraction.

.. list-table:: Clock arrival on extracted wires (ps, latest edge)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks
     - Slow, min to max
     - Slow, mean
     - Fast, min to max
   * - Spine registers (16,297)
     - 517.0 to 532.7
     - 523.8
     - 263.6 to 280.9
   * - ``u_bank0/clk``
     - 219.5
     -
     - 115.3
   * - ``u_bank1/clk``
     - 227.7
     -
     - 115.3
   * - ``u_bank2/clk``
     - 224.3
     -
     - 114.3
   * - ``u_bank3/clk``
     - 221.9
     -
     - 116.9

The skew among the spine's registers is 15.7 ps at the slow corner and
17.3 ps at the fast one. The partitions' pins lie within 8.2 ps of each
other. Two delay buffers went in ahead of each outer driver. With the
partition's insertion delay added (271 to 291 ps at the slow corner), its
registers see the edge at about 491 to 519 ps, against 517 to 533 ps in the
spine.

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
hold 2,036 or 2,037 of the spine's flops each.

After the clock tree each chain is ordered again, leaf by leaf of the tree.
A chain keeps its flops and its first and last flop, and the flops between
are grouped by the clock buffer that drives them, the groups in the order of
their mean place in the chain. Neighbours on one leaf share their whole clock
path, so the shift path between them needs no hold buffer. The chains cross
178 to 289 leaves each, and 13,238 scan inputs are moved. On the same
placement the tree's hold repair then needs 829 buffers in place of 1,534.

Routing
=======

Top-level signals use M2 to M7 and clock nets M4 to M7. M8 and M9 carry only
the supply grid. Global routing reserves a quarter of each layer's tracks for
detailed routing. Slew, load, setup and hold are repaired on the global
routes, and then once more, in rounds of repair, rerouting and extraction,
after detailed routing. Hold is repaired at the fast corner against the
partitions' fast view, with 3 ps to spare at the tree and on global routes
and 10 ps after detailed routing. From the clock tree on the layout times
functional mode with ``scan_enable`` free, so that the shift mode's hold
paths are repaired too, and gives ``rst_n`` a minimum input delay in place of
its hold exception. Neither reached two hold misses that the sign-off
command finds in shift mode (see "Known problems").

The global routes fill 30% of the M2 to M7 tracks (M4 64%, M2 43%, M6 35%).
3,021 gcell edges exceed the adjusted capacity, none the real one, and the
tightest spot (392 um, 78 um) is 106% of what detailed routing can fill. The
detailed router ends with no violation, on 1.19 mm of wire.

Fill cells of the three thresholds fill the spine's rows after routing.
Decaps are left out, because decaps placed after routing can break spacing to
wires. The GDS is streamed by KLayout from the final DEF with the cells' and
the partition's GDS merged in (``build/rbc_bank/final/rbc_bank.gds``).

Routed repair
=============

The end of ``top-route`` is a scripted ECO stage on the routed database. The
flow runs ``flow/crieff_rbc/post_route.tcl`` after detailed routing, before
the fill cells, in the same session. It works in two steps, each of which
reroutes what it changes and extracts again:

#. ``flow/crieff_rbc/clock_balance.tcl`` extracts the routed top and
   compares the outer partitions' ``clk`` pins with the mean arrival at the
   inner ones. Ahead of each outer pin's driver it adds ``BUFx4f`` delay
   buffers, one at a time and at most eight, while the pin is early by more
   than half the last buffer's delay. Each buffer is placed beside the
   driver, its nets are routed again by incremental global and detailed
   routing, and the clock is extracted again. The buffers are
   ``dont_touch``.
#. The layout tool's own routed repair (its script is in ``tools/``) evens
   out the routed tree to the 30 ps skew bound and then repairs setup with no
   margin and hold with 10 ps (``ROUTED_HOLD_MARGIN``), in rounds of repair,
   routing and extraction with the platform's rules.

In crieff_rbc-07 the stage took the top from the global routes to its routed
figures. The record has no report between detailed routing and the repair,
so the change below is that of both together, on estimated wires before and
on the flow's extraction after.

=========================== =============== ===============
Figure (crieff_rbc-07)      Global route    Routed
=========================== =============== ===============
WNS, SS                     -61.2 ps        +6.9 ps
TNS                         -61.2 ps        0
Hold, FF                    +10.7 ps        +11.1 ps
Cells                       63,632          63,636
Cell area                   11,011.1 um2    11,011.6 um2
Slew violations             0               0
Router violations                           0
=========================== =============== ===============

The net gain of four cells matches the two delay buffers that went in ahead
of each outer partition's clock driver (see "Clock"). The repair's own
insertions and removals are not recorded apart. The sign-off run on the result
found +5.1 ps of setup at SS and +10.8 ps of hold at FF in ``func``.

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
   * - ``top-cts``
     - clock tree, wide rule and layers for the outer partitions' clock nets, scan order by leaf, setup and hold repair, ``4_cts.odb`` and ``.def``, reports in ``build/crieff_rbc/reports/cts``
   * - ``top-global-route``
     - global routing with repair of slew, load, setup and hold on its wires, ``5_1_grt.odb``, reports in ``build/crieff_rbc/reports/global_route``
   * - ``top-route``
     - detailed routing, the outer partitions' clock pins balanced and the tree and timing repaired on extracted wires, fill cells, ``5_route.odb``, reports in ``build/crieff_rbc/reports/route``
   * - ``top-final``
     - final database and report, ``build/crieff_rbc/final/crieff_rbc.def``, ``.v`` and ``.gds`` with the partition's GDS merged
   * - ``top-signoff``
     - the sign-off command on ``signoff/crieff_rbc.toml``, output in ``build/crieff_rbc/signoff``
   * - ``top-picture``
     - ``doc/images/crieff_rbc.png`` from the final GDS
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

Figures are at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner (FF, 0.77 V, 0 C) for hold, with propagated clocks after the tree,
against the views that the partition wrote from its routed layout
(rbc_bank-08). The routed figures use the top's own extraction. The run is
crieff_rbc-07: the frozen RTL of bd4ccae, the flow of 3767b0d. Since the
partition's views rest on the typical-only SRAM models, every timing figure
here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Placement
     - Clock tree
     - Global route
     - Routed
   * - Cells, taps and fill aside
     - 58,183
     - 61,555
     - 63,632
     - 63,636
   * - Cell area
     - 10,325 um\ :sup:`2`
     - 10,796 um\ :sup:`2`
     - 11,011 um\ :sup:`2`
     - 11,012 um\ :sup:`2`
   * - SLVT cells
     - 3.5%
     - 3.7%
     - 6.7%
     - 6.7%
   * - Worst setup slack
     - -30.2 ps
     - -79.2 ps
     - -61.2 ps
     - +6.9 ps
   * - Worst hold slack
     - +32.0 ps
     - +8.9 ps
     - +10.7 ps
     - +11.1 ps
   * - Slew violations
     - 0
     - 0
     - 0
     - 0
   * - Router violations
     -
     -
     -
     - 0

The placement and tree columns are the reports before the repairs of the
next stage; the repairs on global routes and after detailed routing close
setup. The synthesized netlist has 49,234 cells (16,733 flops, 64 clock
gates) and 8,238 um\ :sup:`2`. The worst setup paths after routing run from
the release engine's entries (``u_release_engine.entry_slot``) to the
ingress's update waits. With the partitions' strong output drivers beside
their pins (Partition implementation, rbc_bank-08), no slew violation is left
on the links; crieff_rbc-06 had 477 on the outer partitions' links.

The whole flow from synthesis to the routed database took about 8 minutes on
four threads, and the final report with the GDS merge a few more.

Sign-off
========

``make top-signoff`` runs the sign-off command on ``signoff/crieff_rbc.toml``
with four jobs. The whole run on crieff_rbc-07 (``--record``) took 2 hours
52 minutes and ended SIGNOFF FAIL on size, ir and goals, which are now in
``signoff/pending`` (see its run record). The DRC deck checks the die in 230
windows and takes half of the time.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Checks
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, structure, crossings, equiv, rtl, gatesim, placement, macros, grid, routing, lvs, power, parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions
     - pass
     - setup +5.1 ps (func SS, ``scan_in[0]`` into ``u_bank0``; +15.5 ps between registers), hold +10.8 ps (func FF) and +7.3 ps (shift FF); no slew, capacitance or router violation
   * - size
     - fail
     - 49,302 synthesized cells, buffers and ties aside, against 48,000 (1.5 times the limits' 32,000)
   * - ir
     - fail on VDD
     - 2.64% (18.5 mV) at the partitions' supply terminals against the top's 2%; VSS 1.51%
   * - goals
     - fail on writes
     - 999 lines written per 1000 cycles against 1000

Functional ECO
==============

No functional ECO has been made on Crieff-RBC, and the layout flow has not
been tried on one. A change of the frozen RTL needs a reason from a report, a
review or a failing test (specification, section "RTL freeze"), and the design
review record lists it. A change is applied to the level that holds the
logic, and a change inside the partition then goes through the top as well,
since the top reads the partition's views and GDS.

#. The change is committed under ``eco/NAME/``: the RTL patch against the
   frozen RTL (``rtl.patch``, for ``patch -p1``), the reason, and the scripts
   that edit the layout. The patched RTL is committed with it.
#. The frozen design is copied before anything is rebuilt: the level's
   final DEF, GDS and netlist into ``build/eco/NAME/start``, and for the
   partition its views as well. The copy is the start that the sign-off
   command compares against.
#. The new RTL is synthesized with the level's synthesis script into
   ``build/eco/NAME``. No tool computes the patch. The fan-in cones of the
   changed registers are copied from the new netlist into a copy of the
   final database (registers keep their names, gates and nets do not), the
   gates left without a load are removed, and the new cells are named
   ``eco_*``. The layout holds no spare cells, so new cells are legalized
   into the free sites of the rows.
#. The patched database is repaired and routed as in the partition's routed
   repair: unchanged cells locked, new cells legalized, wires of the touched
   nets destroyed and routed again, fill placed again. The partition's views
   are then written again with ``rbc_bank-views``.
#. The level's sign-off configuration is copied to ``eco/NAME/LEVEL.toml``,
   so that it keeps the level's name, includes the same limits file, and
   names the ECO's files. ``files.synth`` is the new synthesized netlist. A
   ``[frozen]`` table names the start and what the change may not touch.
#. The whole sign-off run of the configuration must pass, at the partition
   first and at the top after, followed by the project's own checks and
   ``make handoff``.

The ``[frozen]`` table below is an example for a change inside the
partition. ``signoff validate`` accepted a copy of the partition's
configuration with this table added. No ECO has been run with it.

.. code-block:: toml

   # the partition as signed off, copied before the change
   [frozen]
   start = "build/eco/NAME/start/rbc_bank.def"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
   layers = ["M1"]
   except = ["eco_*"]
   reason = "the patch adds cells named eco_* and removes the gates of the old cone"

``keep`` holds the ports, the pin shapes and their order, the outline, the
clock tree and every placed cell of the start, so that the partition's views
and the top around it stay valid. ``layers`` holds the wires on M1, which
carries the cell rails. ``placement`` also counts a removed cell and
``clock_tree`` an added flop, so the gates that the patch removes and any
flop that it adds are listed under ``except`` by the names that the check's
failure prints. At the top the same kinds are kept, and ``layers`` holds M8
and M9, which carry only the supply grid.

Known problems
==============

- The top has 49,234 cells after synthesis and 63,636 after routing, against
  16,000 in the requirements' estimate and the ceiling of 32,000 in the
  specification's limits (the sign-off command allows 48,000 synthesized).
  The spine holds 16,733 flops; the specification itemizes them.
- The static drop on VDD at the partitions' supply terminals is 2.64%, over
  the top's share of 2%. The current of each partition (60.5 mW in its own
  run) enters its M5 straps through the via stacks from the M8 straps, one
  row every 10.8 um, and the split of the drop between M9, M8, the stacks and
  the partition's straps has not been analysed. The supply bumps are not yet
  given as sources, so every M9 strap feeds the grid.
- The outer partitions' clock nets use 0.160 um on M6 and M7, not the double
  width of the specification, which the kit forbids there.
- The hold repair pads ends that meet hold narrowly, so that the routed top
  of crieff_rbc-07 holds 3,697 hold buffers; in crieff_rbc-06 most of them
  stood on scan paths between clock leaves.
- The worst functional setup path starts at the port ``scan_in[0]`` and ends
  at ``u_bank0``'s ``scan_in[0]`` (+5.1 ps). In functional mode the path is
  idle, since ``scan_enable`` is low.
- The flow's own report runs no IR analysis, since the platform gives M8 and
  M9 no resistance.
