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
view (144.504 x 147.42 um). The channels are 9.990 um wide, which
is 185 sites of 0.054 um and the widest channel on the site grid that stays
within the 10 um of the specification. The spine is as wide as its
scan-inserted cells and its taps need at 54% utilization. The floorplan
script counts the synthesized netlist's cell area from the kit's LEF with
every plain flop taken as its scan flop, adds the taps that the platform's
tap rule places at that width (an end cap at each end of a row and an inner
tap about every 50 um along it), and divides the sum by 54% and by the height
of the spine's rows. Before crieff_rbc-11 the taps were left out, and the
spine of crieff_rbc-10 came to 54.5% with them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Spine cells with scan flops (crieff_rbc-11)
     - 9,468 um\ :sup:`2`
   * - Taps at that width
     - about 63 um\ :sup:`2`
   * - Spine rows (540 rows of 0.27 um)
     - 145.8 um high
   * - Spine width at 54%
     - 121.068 um (2,242 sites)
   * - Die
     - 739.044 x 147.42 um (108,950 um\ :sup:`2`), 5.01 to 1

The height of 147.42 um (546 rows) is the one at which the partitions,
channels and spine, at the area of RTL freeze, give a die of about 5 to 1, as
the requirements ask (specification, section "Floorplan"). Run crieff_rbc-07
kept the 132.84 um of the early plan, with partitions of 160.92 um and a spine
of 133.488 um, and its die came to 817.128 um, 6.15 to 1. The partition was
then laid out again at 144.504 um for the same area (Partition
implementation, section Outline), and the top of crieff_rbc-08 follows from
it.

The specification's first plan estimated a spine of 89 um and a die of 729 um.
The synthesized spine has 16,733 flops against the 15,600 estimated, and its
logic is larger than the estimate, so the spine is wider.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Region, west to east (crieff_rbc-11)
     - Orientation
     - x from (um)
     - x to (um)
   * - ``u_bank0``
     - R0
     - 0
     - 144.504
   * - Channel
     -
     - 144.504
     - 154.494
   * - ``u_bank1``
     - R0
     - 154.494
     - 298.998
   * - Channel
     -
     - 298.998
     - 308.988
   * - Spine
     -
     - 308.988
     - 430.056
   * - Channel
     -
     - 430.056
     - 440.046
   * - ``u_bank2``
     - MY
     - 440.046
     - 584.550
   * - Channel
     -
     - 584.550
     - 594.540
   * - ``u_bank3``
     - MY
     - 594.540
     - 739.044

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
inside the middle third of the edge (246.042 to 492.084 um). Above the spine
and its two channels the pins use M5 and M7. The band reaches over an inner
partition, on M7 alone, only when the spine cannot hold every pin at every
third track. At the present spine width it does not, so every pin lies above
the spine and its channels. The pins are spread as far apart as the span
allows, every fourth track on the north edge and every seventh on the south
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
     - 304.716 to 433.424
   * - South
     - ``scan_in``, ``ingress_data``, ``ingress_sideband``, ``ingress_valid``, ``ingress_ready``, ``rst_n``, ``scan_enable``, ``test_mode``, ``config_response_*``, ``scan_out``
     - 663
     - 305.244 to 432.592
   * - South
     - ``clk`` on M7 at the spine axis
     - 1
     - 369.040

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
     - 165.8
     - 178.4
   * - ``u_bank1``
     - 632
     - 38.4
     - 156.6
   * - ``u_bank2``
     - 603
     - 60.1
     - 156.6
   * - ``u_bank3``
     - 698
     - 165.2
     - 169.5

Lengths are half-perimeters of the placed nets of crieff_rbc-08 from the
partition's pin to the spine cell that the pin drives or is driven by. Nets
that reach several partitions (``scan_enable``, ``test_mode``) are left out.
By the platform's M6 figures (11.9 ohm and 0.176 fF per um), a 178 um wire is
2.1 kohm and 31 fF, which delays a signal by about 33 ps (R x C / 2), about 4%
of the 888 ps cycle. The wire itself is therefore no timing problem. Its load
is a problem for the partition's output drivers (see "Known problems").

Supply grid
===========

The top carries power on M8 and M9 over the whole die and joins it to the
partitions' M5 straps by via stacks. The spine has its own cell rails and M5
straps. The M9 straps are the top's supply pins. The grid was designed for
the chip's bump feed (see "IR drop") and first laid out in crieff_rbc-08.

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
     - spine straps, VDD and VSS 1.35 apart
     - 0.12
     - 2.7
     - spine
   * - M8
     - horizontal straps in VDD and VSS pairs, 0.5 apart
     - 0.8
     - 5.4
     - die
   * - M9
     - vertical straps and supply pins, VDD and VSS 5.4 apart
     - 4.0
     - 10.8
     - die

Pitches are those of one net. The sign-off's IR analysis takes a partition's
current at the middle of each of its M5 supply pins, which is the partitions'
centre line (y = 73.71 um). One pair of M8 straps straddles that line, so the
current enters the top's grid beside a via stack and not up to 5 um away along
a 0.12 um strap. The 136 M9 straps are centred on the die, the outermost
centres 4.563 um inside its edges. The spine's M5 straps stand at 2.7 um, half
the pitch of crieff_rbc-07, which lowered the spine's drop at placement (see
"IR drop").

Vias join M1 to M2, M2 to M5 and M5 to M8 in the spine, and M8 to M9
everywhere. Over each partition a via stack from M8 down to M5 stands at
every crossing of an M8 strap with a partition strap of the same net. The
vias above M6 get a cut pitch of 0.078 um (M5 to M8) and 0.114 um (M8 to
M9), since the stock via arrays break the kit's V6 and V8 spacing. The
stacks from M5 to M8 keep to seven rows of cuts. Ten rows under a whole M8
strap leave M6 pads 0.756 um tall, and the kit allows 0.640 um at most
(M6.W.2). The M8 straps take 30% of M8 and block about 30% of the M6
tracks over a partition with their via stacks, twice the share of the grid
of crieff_rbc-07. The outer links need about a third of the M6 tracks there,
so about a third stays free. The top of crieff_rbc-08 routed with no
violation on this grid.

IR drop
-------

The specification gives each rail 3% of static drop, 1% in a partition and
2% at the top, because the drops add. At the typical corner (0.7 V) the top's
share is 14 mV.

The chip feeds the block from bumps with 16 um pads, VDD and VSS alternating
every 25 um along rows 50 um apart, with the middle row on the partitions'
centre line (specification, section "Power"). ``flow/crieff_rbc/supply.py``
lays these pads over the top's floorplan and takes points on the M9 straps
under each pad as the sources of the sign-off's IR analysis (235 for VDD and
245 for VSS), which it writes to ``signoff/crieff_rbc_sources.toml``. From
the same floorplans it writes the partition's sources, the 1,458 points per
rail where the top's via stacks land on the partition's M5 straps
(``signoff/rbc_bank_sources.toml``). ``make supply-sources`` writes both.

``make top-grid-drop`` analyses the grid on the placed top
(``TOP_GRID_STAGE`` names another stage). It runs the open tool's static
analysis on the DEF with the kit's sheet and via resistances, which the
platform leaves out for M8 and M9, with each partition at 60.5 mW (the power
of its own sign-off run in rbc_bank-08, TT, workload) and the spine's cells at
an activity of 0.1. The layout tool's own analysis joins no partition to the
grid, since it reads their M5 pins as unconnected, so it is not used for this.
The grid was chosen by this analysis, on the placed top of the new outline:

.. list-table:: Worst static drop at placement (mV, VDD and VSS)
   :header-rows: 1
   :widths: 40 14 16 15 15

   * - Grid
     - Sources
     - Partitions
     - Spine
     - Worst
   * - M8 0.8 um at 10.8 um, M9 1.6 um, spine M5 at 5.4 um (crieff_rbc-07)
     - bumps
     - 18 and 19.5
     - 20 and 24
     - 2.82% and 3.46%
   * - the same
     - every M9 strap
     - 10.7
     -
     - 2.31% and 3.01%
   * - M8 0.8 um at 5.4 um, M9 3.2 um
     - bumps
     - 12.7 and 13.2
     - 15 and 19
     -
   * - the same, spine M5 at 2.7 um
     - bumps
     - 12.4 and 12.9
     - 9.0 and 10.9
     -
   * - M8 pairs at 5.4 um, M9 4.0 um, spine M5 at 2.7 um (crieff_rbc-08)
     - bumps
     - 12.3 and 14.0
     - 10.3 and 10.6
     - 1.76% and 2.00%

Feeding the old grid at every M9 strap, as the sign-off run of crieff_rbc-07
did, hid the drop along M9 between the bumps. Halving the pitch of M8 and
then of the spine's M5 straps, and widening M9, brought the worst drop on
VDD from 2.82% to 1.76%. A wider M8 strap (1.0 um, with the 1.0 um spacing
that the kit's spacing table demands above 1 um) was worse, 2.06% on VSS,
because its straps sit further from the centre line. The last row is ``make
top-grid-drop`` on crieff_rbc-08. In it the partitions' worst drops lie
between 11.3 and 12.3 mV on VDD and between 12.1 and 14.0 mV on VSS. These
figures rest on the partitions' power of rbc_bank-08 and an assumed spine
activity, so they are estimates. The sign-off run's own IR figures are in
the section "Sign-off".

Clock
=====

``clk`` enters on the south edge at the spine axis on M7. The tree builder
roots the tree in the spine above the pin and drives the 16,733 spine
registers, the 64 clock gates and the four partitions' ``clk`` pins, with
1,484 clock buffers in the spine's rows (crieff_rbc-08). Each partition pin
has a driver of its own at the spine's edge that faces it. The builder
balances each partition pin against the partition's insertion delay, which it
reads from the ``max_clock_tree_path`` arcs of the partition's slow view (274
to 293 ps at the slow corner for the routed partition of rbc_bank-09). A
partition's registers therefore see the edge at about the time the spine's
registers do. Skew among the spine's registers is bounded to 30 ps, since the
builder otherwise spends skew on timing.

The outer partitions' clock nets run about 165 um over the inner partitions.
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

.. list-table:: Clock arrival on extracted wires, crieff_rbc-08 (ps, latest edge)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sinks
     - Slow, min to max
     - Slow, mean
     - Fast, min to max
   * - Spine registers (16,733)
     - 508.0 to 525.3
     - 514.5
     - 261.7 to 278.4
   * - ``u_bank0/clk``
     - 222.7
     -
     - 116.9
   * - ``u_bank1/clk``
     - 220.5
     -
     - 111.2
   * - ``u_bank2/clk``
     - 215.5
     -
     - 109.9
   * - ``u_bank3/clk``
     - 223.1
     -
     - 117.2

The skew among the spine's registers is 17.3 ps at the slow corner and
16.7 ps at the fast one. The partitions' pins lie within 7.6 ps of each
other. Two delay buffers went in ahead of each outer driver. With the
partition's insertion delay added (274 to 293 ps at the slow corner), its
registers see the edge at about 490 to 516 ps, against 508 to 525 ps in the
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
after detailed routing. Hold is repaired at both corners with the
partitions' outputs changing as early as their budgets allow (see "Hold
against the partition budgets"), with 3 ps to spare at the tree and on global
routes and 18 ps after detailed routing (10 ps in crieff_rbc-08). From the clock tree on the layout times
functional mode with ``scan_enable`` free, so that the shift mode's hold
paths are repaired too, and gives ``rst_n`` a minimum input delay in place of
its hold exception. Neither reached the hold misses that the sign-off
command finds in shift mode (see "Known problems").

In crieff_rbc-08 the global routes fill 30% of the M2 to M7 tracks (M4 62%,
M3 42%, M2 41%, M6 33%). 2,941 gcell edges exceed the adjusted capacity, none
the real one, and the tightest spot (407 um, 106 um) is 107% of what detailed
routing can fill. The detailed router ends with no violation, on 1,050 mm of
wire.

Fill cells of the three thresholds fill the spine's rows after routing.
Decaps are left out, because decaps placed after routing can break spacing to
wires.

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
   margin and hold with 18 ps (``ROUTED_HOLD_MARGIN``; 10 ps in
   crieff_rbc-08), in rounds of repair, routing and extraction with the
   platform's rules. In crieff_rbc-09 it added 632 hold buffers, and the
   sign-off still read seven shift-mode hold paths from ``scan_enable`` 3.9 ps
   short, because that mode's port budgets count from another register than
   the functional timing that the repair reads.

``top-eco`` is a scripted ECO stage on the routed and filled database
(``flow/crieff_rbc/eco.tcl``), in a session of its own. It reads the SPEF
that ``top-route`` extracted ahead of the layout's constraints, so that the
port budgets count from the routed tree's mean arrival, and times the top at
the slow and fast corners. Where setup is short of
``TOP_ECO_SETUP_MARGIN`` (0 ps) or hold of ``TOP_ECO_HOLD_MARGIN`` (12 ps),
it removes the fill cells, repairs to the margins, and gives each group of
hold ends that the repair leaves on one net a ``BUFx2_ASAP7_75t_R`` of its
own. Cells that kept their master are locked while the new and resized ones
are legalized, the wires of every touched net are destroyed and routed again
by incremental global and detailed routing, and the fill cells go back in.
Nets whose pins changed are routed again too, because the repair swaps pins
and clones or removes gates without renaming a cell. The stage stops on any
router violation after the rerouting, and on negative setup or hold in its
timing on the new extraction. The stage writes ``5_4_eco.odb``, which
becomes ``5_route.odb``.

The fallback for the hold ends that the repair leaves looks at no more than
200 hold paths in each path group (``-group_path_count 200``, one path an
endpoint). Ends beyond those keep what the repair gave them, and only a
negative slack among them stops the stage, so ends between 0 and the 12 ps
margin can pass.

In crieff_rbc-08 the stage took the top from the global routes to its routed
figures. The record has no report between detailed routing and the repair,
so the change below is that of both together, on estimated wires before and
on the flow's extraction after.

=========================== =============== ===============
Figure (crieff_rbc-08)      Global route    Routed
=========================== =============== ===============
WNS, SS                     +24.7 ps        +31.7 ps
TNS                         0               0
Hold, FF                    +12.4 ps        +11.9 ps
Cells                       62,969          62,973
Cell area                   10,963.7 um2    10,964.2 um2
Slew violations             0               0
Router violations                           0
=========================== =============== ===============

The net gain of four cells matches the two delay buffers that went in ahead
of each outer partition's clock driver (see "Clock"). The repair's own
insertions and removals are not recorded apart. In crieff_rbc-08 the
repair's first round on the tree was taken back, since it left hold at
-4.2 ps, and the layout tool reported the routed tree's skew at 60.9 ps
against the 30 ps bound. The spine's registers lie within 17.3 ps of each
other (see "Clock"). The sign-off run on the result found +31.7 ps of
setup at SS and +11.8 ps of hold at FF in ``func``, and -3.8 ps of hold at FF
in ``shift`` on six paths from ``scan_enable``.

Hold against the partition budgets
==================================

The partition's budgets let each link output (``bank_*``) change 60 ps after
the partition's mean clock arrival and each scan output at that arrival,
through minimum output delays of -60 and 0 ps (Partition implementation,
section "Port budgets"), and the partition's own constraints check both with
8 ps of hold uncertainty. The partition's views give each output's earliest
change from its own layout instead, which in the hold ECO of 293a56d (below)
is 112 to 239 ps later at SS and 37 to 100 ps later at FF. A hold repair
against the views alone therefore leaves the spine's capture registers short
of what the budgets ask of them. On crieff_rbc-11 the own flat check listed
116 port paths of the inner partitions' return lane up to 4.9 ps outside the
budget at SS, although flat hold was met.

Every hold repair of the top therefore counts each partition output as
changing as early as its budget allows. These are the repair after the tree
(``post_cts.tcl``), the repair on the global routes (``pre_global_route.tcl``
and ``post_global_route.tcl``), the routed repair (``post_route.tcl``) and
the hold ECO (``eco.tcl``), all in ``flow/crieff_rbc``. Ahead of each repair,
``bank_budget.tcl`` gives the early clock-to-output arc of every output that
the view has later than its budget the delay at which the output changes at
the budget time, at each corner (``set_assigned_delay -cell -min``). The late
arcs stay the view's, so setup repair is not affected. The assigned delays
are removed after the repair. The ECO stage keeps them for its whole session,
so its log reports hold against the budgets. An assigned delay is never
written to an SDC file, so the stages' SDC files and the committed
constraints stay as they were and carry no exception for it.

The budget time of an output at a corner is the clock's arrival at the
partition's ``clk`` pin, midway between early and late, plus the mean
arrival at the partition's registers after that pin, plus the output's hold
time (``TOP_BANK_OUTPUT_HOLD``) and the uncertainty
(``TOP_BANK_HOLD_UNCERTAINTY``), both set in ``rules.mk``. The partition's
mean arrival is measured by make in a session of its own
(``flow/crieff_rbc/bank_clock.tcl``, written to
``build/crieff_rbc/bank_views/rbc_bank_clock.txt``) on the layout and
extraction that the views were written from. It is measured for several
slews at the pin, because the top's clock reaches the outer partitions' pins
slower than the inner ones' (46 to 49 ps against 22 to 31 ps at SS in
crieff_rbc-11). The repair interpolates at each pin's own slew.

.. list-table:: Mean register arrival after the partition's clk pin, rbc_bank-10 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - Slew 0 ps
     - 20 ps
     - 40 ps
     - 80 ps
   * - SS
     - 243.8
     - 248.4
     - 251.4
     - 255.3
   * - FF
     - 160.1
     - 163.0
     - 164.8
     - 166.8

The early cell derate of 5% scales an assigned delay as it scales the view's
arcs, so the script reads the factor back from the first output and divides
by it. Before the assigned delays are removed, the first output is checked
to still change at its budget, so a repair that lost them stops the stage.
Each stage's timing report after the tree writes ``hold_budget`` to
``summary.txt``, the worst hold slack through the partitions' outputs with
the budgets assigned, and the paths to ``hold_budget.txt``. ``top-eco`` stops
when that slack is negative after its repair, as it does for setup and hold.

The flow's extraction puts the outer partitions' mean clock arrival 5 to
11 ps earlier than the sign-off extraction does, and the inner ones' within
1 ps. The outer partitions' budget times are therefore a few ps early, which
errs on the safe side.

The top was built again with this repair at commit 293a56d on the views of
rbc_bank-10 by ``make top-final``, and timed by the sign-off command's slack
check (``--only slack``) and by ``make check-flat`` with the sign-off
extraction of both levels. Its floorplan and placement figures equal those of
crieff_rbc-11. The first column is crieff_rbc-11, whose figures the same
commands gave again on the flow of fc17ba1. Its hold against the budgets is
the report of 293a56d on that hold ECO database.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - crieff_rbc-11
     - 293a56d
   * - Hold buffers inserted after the tree, on global routes, after routing
     - 1,468, 1,533, 745
     - 1,956, 3,648, 764
   * - Hold ECO: ends below 12 ps (worst), cells placed
     - 18 (-7.7 ps), 191
     - 18 (-12.4 ps), 267
   * - Cells and cell area after the hold ECO
     - 63,795, 10,979 um\ :sup:`2`
     - 66,644, 11,216 um\ :sup:`2`
   * - Setup and hold after the hold ECO, flow extraction
     - +7.6 ps, +20.6 ps
     - +18.6 ps, +20.6 ps
   * - Hold through the partitions' outputs against the budgets, flow extraction (``hold_budget``)
     - -30.4 ps
     - +31.6 ps
   * - Sign-off slack: setup func SS, hold func FF, hold shift FF
     - +16.2 ps, +19.9 ps, +19.6 ps
     - +28.8 ps, +19.5 ps, +19.5 ps
   * - Flat setup and hold at SS and FF (func and shift alike)
     - +0.6 / +33.5 ps, +204.3 / +13.2 ps
     - +0.6 / +33.5 ps, +204.3 / +13.2 ps
   * - Port paths outside the budgets, flat, SS and FF
     - 116 and 0 in each mode
     - 0

A hold buffer at SS delays by about 46 ps, so each return-lane end that
needed any at SS now holds far more than its budget asks.

Setup against the partition input budgets
-----------------------------------------

The partition is signed off with every functional input arriving 480 ps
after its mean register clock arrival (Partition implementation, section
"Port budgets"). The views' setup checks of the inputs come from the
partition's own layout instead, and leave the spine more time than the
budget, so the spine's setup repairs can spend the difference. In the release
run at 0041f55 (crieff_rbc-13) the own flat check found one input 12.8 ps past
its budget at SS, ``u_bank2/spine_write_data[179]``, whose driver in the
spine is an ``INVxp33`` behind the lane's data register with two buffers on
the way to the pin. Sign-off passed, since the partition's own paths from
that pin had the time.

The hold ECO (``eco.tcl``) therefore also repairs setup into the partitions
against their input budgets. ``bank_input_budget.tcl`` assigns each
functional input's setup check at SS (``set_assigned_check -setup``) the
value at which its required time is the budget (``TOP_BANK_INPUT_SETUP``)
after the partition's mean clock arrival, measured as for the output budgets
above. It assigns a check of 0 first and reads back each pin's required time,
so that the uncertainty and the clock path's pessimism are taken out of the
value, and stops if a pin's required time then differs from its budget by
more than 0.5 ps. The scan and test inputs are left out. In functional mode
no path from them reaches a register, and the shift clock leaves them far
more than their budget. The repair's setup margin (``TOP_ECO_SETUP_MARGIN``)
is 10 ps, so that the repair also keeps the paths near the margin that it
would otherwise downsize: with a margin of 0 it downsized the input buffer of
``config_response_ready``, and the spine's worst setup fell from +21.2 to
+2.0 ps. The earlier stages are unchanged.

On the routed top of crieff_rbc-13 the ECO stage of 5b5f1b9 checked 1,448
partition inputs, of which 15 were up to 42.3 ps past their budgets with the
flow's extraction. It resized 40 cells and met the budgets with 11.5 ps to
spare, and placed 142 cells and routed 255 nets again with its hold repair.
The flow's worst setup stayed at +21.2 ps and hold at +20.4 ps.

GDS
===

The stock flow streams the final DEF with KLayout and merges the standard
cells' GDS and the partition's (``build/rbc_bank/final/rbc_bank.gds``) into it.
Every GDS file is read into the same layout with the reader's default rule
for a cell that is already there, which adds the new cell's shapes to the old
ones. The standard cells are already defined by the kit's GDS, and the vias by
the DEF, when the partition's GDS brings its own copies of them, so every such
cell holds each shape twice. In the routed top of crieff_rbc-09, 204 of the
212 cells below ``rbc_bank`` did. The other eight are the three SRAMs and five
vias that only the partition uses.

``scripts/merge_gds.py`` therefore runs after the stock stream. It reads the
partition's GDS again with the rule that a cell read replaces the cell of the
same name, so each cell that the partition defines holds its shapes once and
every other cell is left as the stock flow wrote it. It stops when a cell
below the partition is in the stock GDS with shapes or placements that are
neither once nor exactly twice the partition's, because two different cells
under one name cannot be merged. The stage's stamp holds the script, so a
change to it runs ``top-final`` again.

On copies of the routed top of crieff_rbc-09, its stock merge's GDS and the
partition's GDS that went into it, the script took 66 s and 1.5 GB. The check
is the hand-off GDS check against the final DEF (Crieff-RBC integration,
section "Checks of the views").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stock merge
     - ``merge_gds.py``
   * - File size
     - 210,107,998 bytes
     - 208,560,576 bytes
   * - Cells, top cells
     - 286, one
     - 286, one
   * - Shapes of all cells, texts among them
     - 1,518,615 (6,293)
     - 1,494,989 (4,716)
   * - Cells below ``rbc_bank`` with each shape twice
     - 204 of 212
     - 0
   * - Hand-off GDS check
     - fails
     - passes

Both files hold the same cells with the same placements on the same 49
layers, and a KLayout script that is not kept in the repository compared
them. In each of the 286 cells the XOR of the two files' shapes was empty on
every layer, and the texts were the same or doubled. Flattened over
``u_bank0`` (0 to 144.504 um), the XOR was also empty on the well, gate, gate
cut, active, M1, V1, M2, M3 and M4 layers. ``make top-final`` has not been run
with the script, and the sign-off command has not read its output.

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

From the clock tree on, the layout reads ``build/crieff_rbc/flow.sdc``, which
the make rule derives from the functional constraints. It leaves
``scan_enable`` free and times the hold of ``rst_n`` as shift mode does, so
that hold is repaired on the shift paths too. Setup from ``scan_enable``
counts only in shift mode, at ten times the period, so the layout drops it.
Timed at the functional period it missed by 2.1 ns in crieff_rbc-09, the
repair strung the net into a chain of 20 buffers, and the hold of seven
shift paths from ``scan_enable`` went unrepaired (-3.9 ps at FF in sign-off).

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
     - detailed routing, the outer partitions' clock pins balanced and the tree and timing repaired on extracted wires, fill cells, ``5_3_fillcell.odb``, reports in ``build/crieff_rbc/reports/route``
   * - ``top-eco``
     - hold repair by ECO on the routed database, the touched nets routed again, ``5_route.odb``, log in ``build/crieff_rbc/eco``, reports in ``build/crieff_rbc/reports/eco``
   * - ``top-final``
     - final database and report, ``build/crieff_rbc/final/crieff_rbc.def``, ``.v`` and ``.gds`` with the partition's GDS merged by ``scripts/merge_gds.py``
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
(rbc_bank-15). The routed figures use the top's own extraction. The run is
crieff_rbc-16, release 1.2, built by ``make signoff`` in a clean clone of
1ae4c0e with an empty build folder. Since the partition's views rest on the
typical-only SRAM models, every timing figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure (crieff_rbc-16)
     - Placement
     - Clock tree
     - Global route
     - Routed
     - ECO
   * - Cells, taps and fill aside
     - 58,155
     - 60,966
     - 63,965
     - 64,673
     - 64,761
   * - Cell area
     - 10,350 um\ :sup:`2`
     - 10,761 um\ :sup:`2`
     - 11,050 um\ :sup:`2`
     - 11,090 um\ :sup:`2`
     - 11,097 um\ :sup:`2`
   * - SLVT cells
     - 3.8%
     - 3.9%
     - 4.7%
     - 4.6%
     - 4.6%
   * - Worst setup slack
     - +57.4 ps
     - +7.7 ps
     - +31.0 ps
     - +41.6 ps
     - +26.8 ps
   * - Worst hold slack
     - +32.4 ps
     - +9.7 ps
     - +13.4 ps
     - +20.6 ps
     - +20.6 ps
   * - Worst hold against the partitions' budgets
     -
     - +26.5 ps
     - +8.9 ps
     - +29.6 ps
     - +29.5 ps
   * - Router violations
     -
     -
     -
     - 0
     - 0

Setup is met at every stage. The repairs against the partitions' budgets
inserted 1,566 hold buffers after the tree, 2,811 on the global routes and
704 after routing. The global routes exceed the adjusted capacity on 915
gcell edges by 943 tracks, none over the real one. The ECO stage found
partition inputs up to 31.0 ps past their budgets, repaired them to +11.6 ps
with estimated wires, placed 116 cells and routed 215 nets again with no
router violation. The synthesized netlist has 49,318 cells (16,757
registers).

Sign-off
========

``make top-signoff`` runs the sign-off command on ``signoff/crieff_rbc.toml``
with eight jobs. In ``make signoff`` it starts once the partition's run has
written its report, which the top's power and drop checks read. The whole run
on crieff_rbc-16 (``--record``) took about 40 minutes and ended SIGNOFF PASS
with 29 checks. The mutants check and the DRC deck, which checks 222 of the
die's 1,110 windows, take most of the time. The constraint audit behind
clocks, sdc, constrained and exceptions once ran past its time-out, which is
why the configuration doubles every time-out (``patience = 6``).

.. list-table:: Sign-off checks on crieff_rbc-16
   :header-rows: 1
   :widths: 30 14 56

   * - Checks
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, placement, grid, routing, power, drc, lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions, levels, goals
     - pass
     - no slew, capacitance or router violation; power 274.3 mW at TT on the workload; mutants 29 of 30 and 18 of 20 in control; read and write goals 1000
   * - slack
     - pass
     - setup +30.0 ps (func SS, ``read_response_ready`` into ``u_response_merge.age``), hold +19.9 ps (func and shift FF)
   * - ir
     - pass
     - drop 1.69% (11.8 mV) on VDD and 1.78% (12.5 mV) on VSS from the bumps, within the top's 2%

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

- The top has 49,426 cells after synthesis and 63,795 after routing
  (crieff_rbc-11), against 16,000 in the requirements' estimate. The limits
  plan 49,000 and allow 98,000. The spine holds 16,733 flops; the
  specification itemizes them.
- The static drop at the top is 1.79% on VSS in crieff_rbc-11, close to the
  top's share of 2%. The drop rests on a bump plan that the chip has not yet
  confirmed and on the partitions' typical-only SRAM power.
- In crieff_rbc-11 the top's hold repair counted the partitions' outputs from
  their views, so 116 port paths of the inner partitions' return lane lay up
  to 4.9 ps outside the partition's written hold budget in the flat check
  (``flat_timing`` in ``signoff/pending``). The repair now counts them from
  the budgets, and the top built with it at 293a56d left none outside, but no
  whole sign-off run has been made on such a top. The repair costs about
  2,800 cells (see "Hold against the partition budgets").
- The supply sources in ``signoff/crieff_rbc_sources.toml`` follow the die's
  width and are written by ``make supply-sources``; nothing in the flow
  writes them again when the spine's width changes, and sign-off's drop check
  stops with an error on stale ones, as in the first run on crieff_rbc-11.
