======================
Crieff-RBC integration
======================

Crieff-RBC is placed in the chip as one hard block, ``crieff_rbc``, between
the receive packet pipeline to the south and the host-interface controller to
the north. The block is a spine of standard cells with four copies of the
partition ``rbc_bank`` inside it, two on each side, each with nine SRAMs.
Signals are routed on M1 to M7, and the supply is carried on M8 and M9. Every
port is synchronous to the one clock ``clk``, 888 ps (1.125 GHz) at SS,
0.63 V, 100 C. The ports, their protocols and the reset sequence are
specified in the interface, and the floorplan and the budgets in the
specification.

Figures that follow the layout are kept in the tables under
``doc/integration/``. ``make integration-figures`` writes them after
``make handoff``, from the hand-off views in ``build/handoff`` and from the
floorplan script's output, and each table names the layout it was written
from in its first line.

Outline and placement
=====================

The block's origin is the lower-left corner of its die, and the LEF has no
offset. The views describe the block in R0, with the ingress and test ports
on the south edge and the host ports on the north edge. The partitions span
the die from the south edge to the north edge, and the spine sits between
the inner pair. The GDS reaches up to 0.023 um beyond the south and north
edges of the die on several layers, so the neighbours keep that much clear
(the GDS check prints the extent).

.. include:: integration/outline.rst

The outline is the specification's (section "Floorplan"): partitions of
144.504 x 147.42 um, channels of 9.990 um and a spine sized for its cells at
54% utilization with its taps, which came to a die of 739.044 x 147.42 um
(5.01 to 1) in crieff_rbc-11. The spine's width is held at that figure
(121.068 um) from release 1.1 on, whatever the synthesized netlist's area; the
floorplan script sizes it from the netlist only when no width is given. The partitions'
orientations are as the DEF gives them, R0 for the west pair and MY for the
east pair.

Pins
====

Every signal pin lies on one of the long edges, in a band centred on the
spine inside the middle third of the edge. The pins are 0.3 um long shapes
at the die edge, 0.024 um wide on M5 and 0.032 um wide on M7, on the
routing tracks of their layer. Neighbouring pins alternate between M5 and
M7, so each layer has its own pitch. Bits of a bus run from west to east in
index order. The table is written from the floorplan script's ``pins.tcl``.

.. include:: integration/pins.rst

``clk`` is on M7 at the spine axis, where the root of the clock tree stands.
The scan inputs sit at the west end of the south band because they feed
``u_bank0``, and the scan outputs at its east end.

Port budgets
============

Port budgets are input and output delays counted from the mean clock arrival
at the level's registers. The constraints take that reference from the
sign-off command's SDC procedure ``at_mean_arrival clk``, which names the
register clock pin nearest the mean arrival as the reference pin. Every
input is driven by ``BUFx4_ASAP7_75t_R``, and every port is loaded with
10 fF.

At the top the minimum external delay of every port is 0. ``rst_n`` has no
budget, because it is asynchronous (see "Reset"). In ``shift`` every port
has 40% of the 10 ns period (4,000 ps) as its maximum and 0 as its minimum.
The top's budgets of ``func``, from ``constraints/crieff_rbc_func.sdc``:

.. include:: integration/budgets_crieff_rbc.rst

The partition's budgets are the link's, between the spine's registers and
the partition's, from ``constraints/rbc_bank_func.sdc``. They matter to the
chip only where the partition is timed on its own views or flat (see "Flat
timing"). They were derived from the four placed contexts of rbc_bank-09 in
crieff_rbc-09 (Partition implementation, section "Port budgets"). In
``func`` the inputs ``spine_*`` and ``reset`` have a maximum of 480 ps and a
minimum of -10 ps, and the outputs ``bank_*`` a maximum of 440 ps and a
minimum of -60 ps. The test inputs (``scan_in``, ``scan_enable``,
``test_mode``) have 480 ps and ``scan_out`` 500 ps, since a chain runs from
one partition straight into the next, all with a minimum of 0. The negative
minimums let an input change 10 ps before the partition's mean clock arrival
and make every output hold for 60 ps after it, because the spine's link
registers are clocked up to 44 ps after that arrival at SS. In ``shift``
every port of the partition has 4,000 ps as its maximum and 0 as its
minimum, except that the link keeps its minimums of ``func``. The table is
written from the same file:

.. include:: integration/budgets_rbc_bank.rst

The SDC files of both modes are handed off with the reference pin written
out, and their port delays are the budgets above (see "Hand-off views").

Clock
=====

``clk`` is the only clock. The block's tree is rooted in the spine above the
pin and drives the spine's registers, the spine's clock gates and each
partition's ``clk`` pin at the middle of its spine-facing edge. The tree
balances each partition pin against the partition's own insertion delay, so
that the partition's registers see the edge at about the time the spine's
registers do. The outer partitions' clock wires run over the inner
partitions on M6 and M7 with twice the spacing and a width of 0.160 um, and
delay buffers (``BUFx4f``, at most eight) ahead of each outer pin bring its
arrival to that of the inner partitions' pins.

The constraints assume a clock uncertainty of 27 ps for setup and 8 ps for
hold, derates of 5% early and late on cells and nets, and 10% on the SRAMs,
whose views are typical only. Arrivals below are at the latest edge, on the
hand-off extraction, with the clock ideal at the ``clk`` port, in ps.

.. include:: integration/clock.rst

Inside the partition is the rising ``max_clock_tree_path`` of the
partition's view at a sharp edge on its ``clk`` pin. The real edge there is
slower, so the partition registers' figure is a few ps low. The last column
is the minimum period in the block's own timing model at that corner,
against the 888 ps period.

The timing models count the clock tree from the ``clk`` port. Their delay
arcs carry no derate, so the chip's own cell derate applies to them, while
their setup and hold checks already hold the block's 5%. Uncertainty is not
in the models.

Reset
=====

``rst_n`` is active low and asynchronous to ``clk``. It enters a two-flop
synchronizer in the spine, so both its assertion and its release reach the
design on a clock edge. Its wire to the first flop is bounded to one period,
and its hold check is dropped, because it has no clock. The timing models
still carry a setup and hold check on ``rst_n``, since the model writer
leaves out exceptions that name their endpoints. The chip must treat
``rst_n`` as asynchronous and ignore that hold check.

``rst_n`` must stay low for at least 8 cycles and for at least L + 1
cycles, where L is the credit latency of the writeback receiver (interface,
sections "Reset" and "Writeback credits"). With A the first edge at which
``rst_n`` is sampled low and B the first at which it is sampled high again,
the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edges
     - Ports
   * - up to A + 1
     - normal operation, and transfers up to A + 1 are accepted and then lost
   * - A + 1 to B + 1
     - in reset, with every ready and valid output low and ``writeback_restart`` high
   * - B + 1 to B + 2
     - first cycle after reset, with ready outputs high, valid outputs low and ``writeback_restart`` high
   * - from B + 2
     - normal operation, ``writeback_restart`` low

``writeback_restart`` tells the writeback receiver to void its grants and
grant its free entries again, and credits that arrive while it is high are
ignored. ``rst_n`` must be asserted whenever the receiver is reset, because a
reset of the receiver alone leaves the block holding credits that the
receiver no longer grants. A transfer at B + 2 is handled normally,
but the spine launches nothing to the partitions before B + 6, so a read in
the first cycles after reset takes longer than 12 cycles. With ``test_mode``
at 1 the synchronizer is bypassed, for scan only.

Power
=====

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V in the slow corner
and 0.7 V in the typical one. Its grid is laid out to be fed from bumps
directly above it. Its supply pins are the straps of its M8 and M9 grid,
which run the length or the height of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 34 16

   * - Layer
     - Use
     - Width (um)
     - Pitch and placement
     - Extent
   * - M9
     - vertical straps, supply pins
     - 4.0
     - 10.8 um on each net, VDD and VSS alternating every 5.4 um, the set centred on the die's width
     - die height
   * - M8
     - horizontal straps, supply pins
     - 0.8
     - a VDD and a VSS strap 0.5 um apart form a pair, pairs every 5.4 um, one pair straddling the partitions' centre line (73.71 um)
     - die width
   * - M5
     - spine straps
     - 0.12
     - 2.7 um on each net, VDD and VSS alternating every 1.35 um
     - spine rows
   * - M5
     - the partitions' straps and supply pins
     - 0.12
     - a VDD and a VSS strap 0.072 um apart form a pair, pairs every 2.7 um
     - partitions
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
     - rows

Via stacks join M5 to M8 wherever an M8 strap crosses an M5 strap of its
net, over the spine and over the partitions, and M8 to M9 at every crossing.
A partition's current enters the top's grid near the middle of its M5
supply pins, which is why one M8 pair straddles that line.

.. include:: integration/supply_pins.rst

The chip's grid joins the block at its M9 straps. M8 and M9 carry nothing of
the block but its supply, and the LEF obstructs neither.

The top's drop is computed with the chip's bumps as sources, on a plan that
the specification assumes (section "Power") until the chip's is known. Its
pads are 16 um wide, VDD and VSS alternate every 25 um along rows 50 um
apart, and the alternation shifts by one pad from each row to the next, so
the middle row's pad at the die's centre is VDD and those above and below it
are VSS. The middle row lies on the partitions' centre line. Only pads that
lie whole on the die are counted, which on this outline are three rows of
29, centred on the die. Each pad feeds the M9 straps of its net that lie
whole under it, at five points 3 um apart along each strap. The partition's
sources are the points where the top's via stacks land on its M5 straps, at
each crossing with an M8 strap of the same net. ``make supply-sources``
writes both lists into the sign-off configuration
(``signoff/crieff_rbc_sources.toml``, ``signoff/rbc_bank_sources.toml``)
from the floorplans of both levels.

The specification allows 3% of static drop on each rail, 1% inside a
partition and 2% at the top, because the two drops add. The sign-off
command measures each level's share on its own run. The table below is
written from the sign-off reports of the build, where there are any.

.. include:: integration/signoff.rst

The last recorded runs give these figures. Power is the sign-off command's,
at TT on the testbench's workload, with the SRAMs' power assumed
(specification, section "Power").

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Figure
     - Value
     - Share
     - Run
   * - Static drop, partition
     - VSS 0.68% (4.74 mV), from the top's via stacks
     - 1%
     - rbc_bank-10
   * - Static drop, top
     - VDD 1.69%, VSS 1.94%, from the bumps
     - 2%
     - crieff_rbc-09, on the partition of rbc_bank-09
   * - Power, partition
     - 60.7 mW
     -
     - rbc_bank-10
   * - Power, block
     - 274.5 mW
     -
     - crieff_rbc-07

On VSS, the worse rail at both levels, the two drops add to 2.62% of the 3%.
No top has yet been signed off on the partition of rbc_bank-10, whose drop
and power equal those of rbc_bank-09 to the tenth. The block's power has not
been recorded since crieff_rbc-07, which was laid out on the frozen RTL and
the earlier outline, before the bank change of b523385.

Test
====

Scan is full except the two flops of the reset synchronizer. Each level has
eight chains. The top's chain ``n`` runs from ``scan_in[n]`` through
``u_bank0``, ``u_bank1``, ``u_bank2`` and ``u_bank3`` and then through the
spine's flops to ``scan_out[n]``. The kit's scan flop drives only ``QN``, so
every stage of a chain inverts. The clock gates of both levels take
``scan_enable`` as their test enable.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Mode
     - Use
   * - ``scan_enable``
     - timed in ``shift``, 0 in ``func``
     - shift enable of every chain and test enable of the clock gates
   * - ``test_mode``
     - 1 in ``shift``, 0 in ``func``
     - bypasses the reset synchronizer, so that ``rst_n`` resets the block directly
   * - ``scan_in[7:0]``
     - ``shift``
     - chain inputs, south edge, west end of the band
   * - ``scan_out[7:0]``
     - ``shift``
     - chain outputs, south edge, east end of the band

Shift runs at 100 MHz (``constraints/crieff_rbc_shift.sdc``, period 10 ns,
40% of it for every port). In ``func``, ``scan_enable`` and ``test_mode``
must be held at 0. The timing models are of ``func`` alone, so neither has an
arc in them and no model of ``shift`` is handed off. The partition's views
are written with ``scan_enable`` free, so the top's own timing of ``shift``
reaches through them. In crieff_rbc-11, on the partition of rbc_bank-10, the
sign-off timing of ``shift`` met hold at every corner (+19.6 ps at FF, from
the top's hold ECO stage). The project's own scan check shifted a pattern
through all eight chains of both levels on the netlists of rbc_bank-10 and
crieff_rbc-11. No test patterns exist.

Hand-off views
==============

``make handoff`` writes every view into ``build/handoff`` from the final
layouts that ``make signoff`` leaves in ``build/rbc_bank/final`` and
``build/crieff_rbc/final``, with the partition's views from
``build/rbc_bank/views``. It rebuilds none of them, and stops when one is
missing. It runs on three threads, and its layout-tool sessions start
through ``pnr_script`` of ``tools/tools.mk``. The SDC sessions run in
OpenROAD, as the sign-off command's timing does (Tools, section "Steps").
Each part is also a make target
of its own. The rules are in ``flow/handoff/rules.mk``, the sessions in
``flow/handoff`` and the checks in ``scripts/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 22 10 16

   * - View
     - Files
     - Target
     - Script
     - Corner
     - SRAM views
   * - GDS of the partition and of the top with the partitions merged
     - ``rbc_bank.gds``, ``crieff_rbc.gds``
     - ``handoff-gds``
     - copies of the flow's; ``check_gds.py``
     -
     - SRAMs are empty cells
   * - LEF of the top
     - ``crieff_rbc.lef``
     - ``handoff-lef``
     - ``abstract.tcl``, ``check_lef.py``
     -
     - no
   * - Liberty of the top, functional mode only
     - ``crieff_rbc_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``handoff-liberty``
     - ``liberty.tcl``, ``port_timing.tcl``, ``correct_liberty.py``, ``check_liberty.py``
     - SS, FF, TT
     - rests on the typical-only SRAM views inside the partitions, so every figure is an estimate
   * - Netlists
     - ``crieff_rbc_hier.v`` (top and partition), ``crieff_rbc_flat.v``
     - ``handoff-netlists``
     - ``flat_netlist.tcl``, ``check_netlists.py``
     -
     - no
   * - SPEF of each level
     - ``rbc_bank_SS.spef``, ``_TT``, ``_FF``; ``crieff_rbc_SS.spef``, ``_TT``, ``_FF``
     - ``handoff-spef``
     - copies of the sign-off run's extraction
     - SS, TT, FF
     - no
   * - SDC of each mode
     - ``crieff_rbc_func.sdc``, ``crieff_rbc_shift.sdc``
     - ``handoff-sdc``
     - ``resolve_sdc.tcl``, ``sdc_ports.tcl``, ``check_sdc.py``
     - SS
     - no
   * - Sizes and sources
     - ``manifest.txt``, ``spef_source.txt``
     - ``handoff-manifest``
     -
     -
     -

The Liberty of each corner is written in a session of its own, because with
several corners loaded a view's fast arcs can take the slow clock-to-output,
which hides hold misses in the parent. It is written from the functional
constraints without ``set_driving_cell``, since the model would otherwise
count the clock port's driver into every arc, and with the clock propagated
through the routed tree. Each level's SPEF files are copies of the extraction
that the level's whole sign-off run left in ``build/<level>/signoff/parasitics``
(``CHECK_BANK_SIGNOFF`` and ``CHECK_TOP_SIGNOFF`` name other folders), and
``spef_source.txt`` names the folder. Where a corner is missing,
``handoff-spef`` fails and names the file and the run that writes it
(``make signoff-rbc_bank`` or ``make top-signoff``). No other extraction
stands in for it.

The model writer leaves out paths that pass through an arc from one output of
a cell to another, such as a full adder's ``CON`` to ``SN``, which static
timing of the routed top follows. Where such a path is the worst from a port,
the written model is more lenient than the routed top, by 6.3 ps at the table
origin on the setup of ``config_response_ready`` at SS in crieff_rbc-12, and
at larger input transitions by up to 11 ps on the setup of about 190 data
inputs, whose worst paths change to paths of that kind. A few arcs come out
more pessimistic, such as the hold of ``read_response_ready`` by 2.3 ps at SS
in crieff_rbc-13. ``handoff-liberty`` therefore times every port of the
routed top at each input transition of the models' constrained axis (0, 5,
10, 20, 40, 80, 160 and 320 ps, the clock at 0), and ``correct_liberty.py``
shifts each column of a setup or hold table whose model value differs from
the routed value by more than 0.5 ps, over every clock transition, to the
routed value. The last column of each table, at the port's own largest
transition, takes the routed value interpolated between 160 and 320 ps.
Output arcs are shifted as a whole where they differ at the origin. The
shifts are listed in ``liberty_shifts_<corner>.txt`` of the hand-off, and a
comment at the top of each model gives their number. ``rst_n`` keeps the
writer's arcs (see "Reset").

The top has no Liberty view of ``shift``. Its models are of ``func`` alone, at
the slow, fast and typical corners.

The SDC files need nothing outside themselves. Each is the committed file of
its mode with two lines changed. The line that sources the sign-off
command's SDC procedures is dropped, and ``set outside [at_mean_arrival
clk]`` becomes a literal list of ``-clock``, ``-reference_pin`` and the
register clock pin that the procedure picks, for example::

  set outside [list -clock [get_clocks clk] -reference_pin [get_pins {u_x/y/CLK}]]

The pin is picked in a session of each mode on the top's final layout (DEF
and LEF), with the slow cell libraries, the partition's slow view, the clock
propagated through the routed tree, and the SS extraction that
``handoff-spef`` hands off (the sign-off run's, ``CHECK_TOP_SIGNOFF``). The
extraction is read before the constraints, as sign-off reads it. The modes
are resolved apart because their case analysis can move the pick. A new
layout needs ``make handoff-sdc`` again. The
SRAM views of the kit are typical only. Every timing figure rests on them
inside the partition, through its Liberty, and is an estimate, as is all
power.

Checks of the views
-------------------

Every check prints one line per figure with ``PASS`` or ``FAIL``, keeps its
output in ``build/handoff/logs``, and fails the target on any ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Passes when
   * - GDS
     - the top GDS has one top cell, ``crieff_rbc``, the DEF's extent, four placements of ``rbc_bank``, and a ``rbc_bank`` with the shapes and cells of the partition's own GDS, every cell below it with the same shapes as there, none of them twice
   * - LEF
     - the outline is the DEF's, every port of the DEF is a pin on its DEF layer, ``VDD`` and ``VSS`` are power and ground pins on M8 and M9, M1 to M7 are obstructed over the whole outline, and M8 and M9 are not obstructed
   * - Liberty
     - for every port but ``rst_n``, the corrected model's setup and hold, and its late and early clock-to-output at 10 fF with the constraints' derates applied, are within 2 ps of the routed top timed in its own session at the same corner, with port delays of 0 and no uncertainty, at clock and input transitions of 0 ps (the table origin) and of 30 and 120 ps, which lie between the table's points
   * - Netlists
     - the hierarchical netlist holds the two modules as their levels wrote them, and the flat one holds one module with the top's cells and four copies of the partition's, master by master
   * - SDC
     - each mode's file is the committed one with the two lines above replaced, and the worst setup and hold slack from all inputs and to all outputs, timed at SS with the committed file and with the written one, agree within 0.1 ps

``make handoff`` on crieff_rbc-11 (die 739.044 x 147.42 um) and rbc_bank-10
took 1,211 s on three threads, with a sign-off run on the machine, and every
check passed. Most of the time goes to ``handoff-sdc``, whose four sessions
take about 5 minutes each. The GDS check found each of the 222 cells below
``rbc_bank`` as in the partition's own GDS and none with its shapes twice::

  PASS gds crieff_rbc extent 739.044 x 147.466 um, (0.000, -0.023) to (739.044, 147.443) (layout 739.044 x 147.420 um)
  PASS gds cells below rbc_bank: 222 as in its own GDS, 0 with each of those shapes twice
  PASS lef signal pins 1838 (1050 on M5, 788 on M7)

The Liberty check passed 36 of 36 lines at each corner. The stock merge
gives every standard cell and via of the partition its shapes twice, so the
top's final stage merges the partition's GDS once more with
``scripts/merge_gds.py`` (Top-level implementation, section "GDS"), and the
GDS check fails on a cell that holds each shape twice. On copies of the
routed top of crieff_rbc-09 it failed on the stock merge's GDS and passed on
the script's output::

  FAIL gds cells below rbc_bank: 8 as in its own GDS, 204 with each of those shapes twice (AND2x2_ASAP7_75t_L, AND2x2_ASAP7_75t_R, AND2x2_ASAP7_75t_SL)
  PASS gds cells below rbc_bank: 212 as in its own GDS, 0 with each of those shapes twice

In ``handoff-sdc`` on crieff_rbc-11 both modes picked
``u_writeback.data_low[182]$_DFF_P_/CLK`` at SS, and the written files time
as the committed ones to 0.000 ps:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Inputs, setup (ps)
     - Inputs, hold (ps)
     - Outputs, setup (ps)
     - Outputs, hold (ps)
   * - ``func``
     - +17.052
     - +42.880
     - +102.261
     - +135.431
   * - ``shift``
     - +1,360.841
     - +40.017
     - +1,360.841
     - +135.431

On the layout of crieff_rbc-10 (die 738.234 um) the same sessions picked
``u_ingress.g_lane[0].u_lane.spine_write_data[177]$_DFF_P_/CLK``, and the
layout tool's own ``at_mean_arrival`` picked another register 0.4 ps away,
which the check failed (see the bad inputs below).

Each check was run once on a bad input and failed. ``make
handoff-checks-bad`` runs the bad inputs marked below on small layouts, and
the merge and the GDS check on a good one, which must pass.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Script
     - Input
     - Output
   * - ``check_lef.py``
     - ``tests/cases/handoff/small_open_m7.lef`` with ``small.def`` (``make handoff-checks-bad``)
     - ``FAIL lef signal pins 2 (1 on M6): 1 missing (data_out); 1 on another layer (data_in)``, ``FAIL lef supply pin VSS use GROUND on M9 (needs GROUND on M8 M9)``, ``FAIL lef supply layers M8 M9 free of obstructions: blocked on M8``, ``FAIL lef obstruction M7 does not cover the outline (1 shape)``
   * - ``check_lef.py``
     - a LEF that does not exist
     - ``FAIL lef: LEF .../missing.lef is missing``
   * - ``check_liberty.py``
     - the fast model against the slow report
     - 36 of 36 lines fail, such as ``FAIL liberty crieff_rbc_fast.lib ingress_valid hold 190.3 ps, routed 334.8 ps (within 2 ps)``
   * - ``check_liberty.py``
     - ``tests/cases/handoff/small_model.lib`` against a report 6 ps less lenient on one setup arc and 3 ps on one output (``make handoff-checks-bad``)
     - ``FAIL liberty small_model.lib data_in setup -50.0 ps, routed -44.0 ps (within 2 ps)``, ``FAIL liberty small_model.lib data_out late 114.9 ps, routed 118.0 ps (within 2 ps)``
   * - ``check_liberty.py``
     - the writer's models of crieff_rbc-12, before correction, at transitions of 30 and 120 ps
     - 184 and 173 lines fail at SS, 210 and 174 at FF, 215 and 173 at TT, such as ``FAIL liberty crieff_rbc_slow.model.lib ingress_data[501] setup``; at 0 ps the setup of ``config_response_ready`` fails at SS (-82.3 ps against -76.0 ps) and TT
   * - ``correct_liberty.py``
     - the small model with reports at 0 and 40 ps (``make handoff-checks-bad``, a good input)
     - five points shifted (``data_in`` setup at 0 and 40 ps by 6 ps, its hold by -1.5 and -1.3 ps, ``data_out`` late by 3.05 ps), after which the check passes at 0 ps and at 20 ps
   * - ``check_netlists.py``
     - the hierarchical netlist as the flat one
     - ``FAIL netlists flat: 63640 instances in 2 module(s), 184952 expected ...``
   * - ``check_gds.py``
     - the partition's GDS as the top's
     - ``FAIL gds top cells rbc_bank (one, crieff_rbc)``
   * - ``check_gds.py``
     - a small top with a small partition merged as the stock flow merges it (``make handoff-checks-bad``)
     - ``FAIL gds cells below rbc_bank: 2 as in its own GDS, 2 with each of those shapes twice (INVx1_ASAP7_75t_R, VIA_VIA12)``
   * - ``check_sdc.py``
     - the written ``func`` file with ``u_config.g_ring[12].base[16]$_DFF_P_/CLK``, the layout tool's pick, as reference pin
     - four lines fail, such as ``FAIL sdc func inputs setup: worst slack 19.268 ps committed, 18.857 ps resolved, -0.411 ps (tolerance 0.1 ps)``
   * - ``merge_gds.py``
     - that top with a partition whose inverter has other shapes (``make handoff-checks-bad``)
     - ``merge_gds: 1 cells differ between .../small_doubled.gds and .../small_partition_other.gds: INVx1_ASAP7_75t_R``

Not checked: the flat netlist's connections beyond its cells (flat timing
reads the hierarchical netlists) and the LEF's pin shapes against the DEF's beyond their layers.

Flat timing
===========

The partitions' budgets are checked flat across both levels by
``make check-flat`` (``scripts/flat_timing.tcl``), in one session for each
mode (``func``, ``shift``) and corner (SS, FF). After ``make signoff`` it
reads the sign-off command's final netlists and extraction. From the
hand-off views it reads the level netlists and SPEF files named on the
command line, where ``CORNER`` stands for the corner::

  make check-flat \
    CHECK_TOP_NETLIST=$PWD/build/crieff_rbc/final/crieff_rbc.v \
    CHECK_BANK_NETLIST=$PWD/build/rbc_bank/final/rbc_bank.v \
    CHECK_TOP_SPEF=$PWD/build/handoff/crieff_rbc_CORNER.spef \
    CHECK_BANK_SPEF=$PWD/build/handoff/rbc_bank_CORNER.spef

Each session writes ``build/checks/flat/MODE/CORNER/``: ``setup.txt`` and
``hold.txt`` with the worst paths, ``summary.txt`` with the slacks and
counts, ``rbc_bank_budgets.sdc`` with the partition's budgets as read, and
``port_budgets.txt``, which lists every partition port path outside its
written budget with the flat figure, the budget and the excess. The top's
own ports are left to the top's sign-off run.

On the sign-off files of rbc_bank-15 and crieff_rbc-16 (release 1.2) every
loaded driver had parasitics, setup and hold were met, and no partition port
path lay outside its written budget, so all four sessions passed. The 32
partition port paths that have no timing in the flat netlist (``scan_enable``
and ``test_mode`` at every partition, held by case analysis, and
``u_bank0``'s eight ``scan_in`` pins) are counted in ``summary.txt`` and not
judged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Port paths outside the budgets
   * - ``func`` SS
     - +44.8
     - +32.6
     - 0
   * - ``func`` FF
     - +259.5
     - +13.8
     - 0
   * - ``shift`` SS
     - +9,156.8
     - +32.6
     - 0
   * - ``shift`` FF
     - +9,371.5
     - +13.8
     - 0

In release 1.0 (rbc_bank-10 and crieff_rbc-11) the listing at SS held 116
paths of the inner partitions' return lane, up to 4.9 ps short of the hold
budget, because the top's hold repair counted the partitions' outputs from
their views' own earliest change, which is later than the 60 ps that the
budget promises. The top's repairs now count every partition output from its
budget (Top-level implementation, section "Hold against the partition
budgets"), and the listing is empty at both corners. On rbc_bank-09 and
crieff_rbc-09, before the budgets were derived again, 545 paths were listed.

Open items
==========

- The hand-off SDC files carry the reference pin picked at SS. The sign-off
  command picks the register nearest the mean arrival at each corner apart,
  so at FF and TT it counts the budgets from other registers. How far the FF
  and TT port slacks move with the SS pin has not been timed.
- The bump plan is the specification's assumption. The top's drop must be
  computed again on the chip's own bumps once they are known.
- The timing models carry a hold check on ``rst_n``, which the constraints
  drop.
- The partition's own views, which the top's flow and sign-off read, come
  from the same model writer and are not corrected. The flat timing of both
  levels' netlists, which the project's own checks run after each sign-off,
  stands in for them at the partition's ports.
- The top has no timing model of ``shift``.
- Every timing figure rests on the typical-only SRAM views.
