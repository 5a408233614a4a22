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
``doc/integration/``. ``make integration-figures`` writes them from the
hand-off views in ``build/handoff`` and from the floorplan script's output,
and each table names the layout it was written from. The committed tables are
of the layout with a die of 817.074 x 132.84 um and partitions of
160.92 x 132.84 um. The partition outline in the present flow settings
(144.504 x 147.42 um) changes every one of them, so they must be written
again from the routed build of that outline before they are used.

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

The height is set by the neighbours, and the width by the partition's
outline and the spine's cells at 54% utilization (specification, section
"Floorplan"). The partitions' orientations are as the DEF gives them, R0 for
the west pair and MY for the east pair.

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
at the block's registers (``at_mean_arrival clk`` in the constraints). The
minimum external delay of every port is 0. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. ``rst_n`` has no
budget, because it is asynchronous (see "Reset"). In ``shift`` every port
has 40% of the 10 ns period. The top's budgets of ``func``, from
``constraints/crieff_rbc_func.sdc``:

.. include:: integration/budgets_crieff_rbc.rst

The partition's written budgets are the link's, between the spine's
registers and the partition's, from ``constraints/rbc_bank_func.sdc``. They
matter to the chip only where the partition is timed on its own views or
flat (see "Flat timing").

.. include:: integration/budgets_rbc_bank.rst

The SDC files of both modes are handed off as committed. Their port delays
are the budgets above. They source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which the chip's timing
set-up must provide, or replace by the block's mean clock arrival from the
clock table below.

Clock
=====

``clk`` is the only clock. The block's tree is rooted in the spine above the
pin and drives the spine's registers, the spine's clock gates and each
partition's ``clk`` pin at the middle of its spine-facing edge. The tree
balances each partition pin against the partition's own insertion delay, so
that the partition's registers see the edge at about the time the spine's
registers do. The outer partitions' clock wires run over the inner
partitions on M6 and M7 with twice the spacing and a width of 0.160 um.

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
and 0.7 V in the typical one. Its supply pins are the straps of its top
grid, which run the length or the height of the die.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Extent
   * - M9
     - vertical straps, supply pins
     - 1.6
     - 10.8
     - die
   * - M8
     - horizontal straps, supply pins
     - 0.8
     - 10.8
     - die
   * - M5
     - spine straps and the partitions' straps
     - 0.12
     - 5.4 (spine), 2.7 (partition)
     - spine, partitions
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
     - rows

.. include:: integration/supply_pins.rst

The chip's grid joins the block at its M9 straps. M8 and M9 carry nothing of
the block but its supply, and the LEF obstructs neither.

The specification allows 3% of static drop on each rail, 1% inside a
partition and 2% at the top, because the two drops add. The sign-off
command measures each level's share on its own run. The table below is
written from the sign-off reports of the build, where there are any.

.. include:: integration/signoff.rst

The last whole runs give these figures. The partition's drop was computed
with its supplies fed over every M5 pin shape, and the top's with every M9
strap as a source, because the chip's bumps are not yet known. Power is the
sign-off command's, at TT on the testbench's workload, with the SRAMs'
power assumed (specification, section "Power").

.. list-table::
   :header-rows: 1
   :widths: 28 22 20 30

   * - Figure
     - Value
     - Share
     - Run
   * - Static drop, partition
     - 0.35% on each rail
     - 1%
     - rbc_bank-08
   * - Static drop, top
     - VDD 2.64%, VSS 1.51%
     - 2%
     - crieff_rbc-07 (VDD open)
   * - Sum of both levels
     - VDD 2.99%, VSS 1.86%
     - 3%
     - own check on both runs
   * - Power, partition
     - 60.5 mW
     -
     - rbc_bank-08
   * - Power, block
     - 274.5 mW
     -
     - crieff_rbc-07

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
must be held at 0, and the timing models are of ``func``, so neither has an
arc in them. The project's own scan check shifted a pattern through every
chain of both levels on the netlists of rbc_bank-08 and crieff_rbc-07 (6,039
to 6,044 flops a chain at the top). No test patterns exist.

Hand-off views
==============

``make handoff`` writes every view into ``build/handoff`` from the final
layouts that ``make signoff`` leaves in ``build/rbc_bank/final`` and
``build/crieff_rbc/final``, with the partition's views from
``build/rbc_bank/views``. It rebuilds none of them, and stops when one is
missing. It runs on three threads, and its layout-tool sessions start
through ``pnr_script`` of ``tools/tools.mk``. Each part is also a make target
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
   * - Liberty of the top
     - ``crieff_rbc_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``handoff-liberty``
     - ``liberty.tcl``, ``port_timing.tcl``, ``check_liberty.py``
     - SS, FF, TT
     - estimate, through the partition's views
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
     - copies of ``constraints/``
     -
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
stands in for it. Every timing figure rests
on the typical-only SRAM views inside the partition, through its Liberty, and
is an estimate, as is all power.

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
     - for 9 inputs and 9 outputs, the model's setup and hold, and its late and early clock-to-output at 10 fF with the constraints' derates applied, are within 2 ps of the routed top timed in its own session at the same corner, with the clock ideal at the port, port delays of 0 and no uncertainty
   * - Netlists
     - the hierarchical netlist holds the two modules as their levels wrote them, and the flat one holds one module with the top's cells and four copies of the partition's, master by master
   * - SDC
     - the copies equal the committed files

The last two runs of ``make handoff`` on the layout of the committed tables
took 194 and 197 s on three threads, with other work on the machine, and
wrote the same tables. Every check passed.
The largest difference of the Liberty check was 1.5 ps (SS,
``read_response_valid``, late). The GDS check of those runs still passed a
cell that held each shape twice, and 211 of the 219 cells below ``rbc_bank``
did. The copies lay exactly on each other, and crieff_rbc-07's GDS, merged by
the same rules, passed the sign-off DRC and LVS.

The stock merge gave every standard cell and via of the partition its shapes
twice, and the top's final stage now merges the partition's GDS once more
with ``scripts/merge_gds.py`` (Top-level implementation, section "GDS").
Since then the GDS check fails on a cell that holds each shape twice. On
copies of the routed top of crieff_rbc-09 it failed on the stock merge's GDS
and passed on the script's output::

  FAIL gds cells below rbc_bank: 8 as in its own GDS, 204 with each of those shapes twice (AND2x2_ASAP7_75t_L, AND2x2_ASAP7_75t_R, AND2x2_ASAP7_75t_SL)
  PASS gds cells below rbc_bank: 212 as in its own GDS, 0 with each of those shapes twice

``make handoff`` has not been run on a top built with the script.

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
   * - ``check_netlists.py``
     - the hierarchical netlist as the flat one
     - ``FAIL netlists flat: 63640 instances in 2 module(s), 184952 expected ...``
   * - ``check_gds.py``
     - the partition's GDS as the top's
     - ``FAIL gds top cells rbc_bank (one, crieff_rbc)``
   * - ``check_gds.py``
     - a small top with a small partition merged as the stock flow merges it (``make handoff-checks-bad``)
     - ``FAIL gds cells below rbc_bank: 2 as in its own GDS, 2 with each of those shapes twice (INVx1_ASAP7_75t_R, VIA_VIA12)``
   * - ``merge_gds.py``
     - that top with a partition whose inverter has other shapes (``make handoff-checks-bad``)
     - ``merge_gds: 1 cells differ between .../small_doubled.gds and .../small_partition_other.gds: INVx1_ASAP7_75t_R``

Not checked: the flat netlist's connections beyond its cells (flat timing
reads the hierarchical netlists), the shift-mode SDC in a timing session, and
the LEF's pin shapes against the DEF's beyond their layers.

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

On the hand-off views of the layout of the committed tables the command
took 1 minute 40 seconds. Every loaded driver had parasitics and setup and
hold were met, but the port listing was not empty, so every session failed.
On the sign-off files of crieff_rbc-07 the SS sessions failed in the same
way and the FF sessions passed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Port paths outside the budgets
   * - ``func`` SS
     - +4.6
     - +29.3
     - 593, of them 518 the hold side of ``bank_return_data``, ``_address`` and ``_tag``
   * - ``func`` FF
     - +243.0
     - +11.0
     - 1
   * - ``shift`` SS
     - +9,116.6
     - +29.3
     - 543
   * - ``shift`` FF
     - +9,355.0
     - +11.0
     - 1

Open items
==========

- The tables of ``doc/integration/`` are of the layout of the previous
  partition outline and must be written again from the routed build of the
  present one.
- The SDC files read ``/opt/signoff/sdc.tcl``, which the chip's tools do not
  have.
- The top's static drop on VDD is over its 2% share (crieff_rbc-07), and no
  drop has been computed with the chip's bumps as sources.
- The partition port paths outside the written budgets in the flat check,
  while flat setup and hold are met.
- The timing models carry a hold check on ``rst_n``, which the constraints
  drop.
- The final stage has not been run with the GDS merge script, so the sign-off
  DRC and LVS have not yet read a top GDS with each cell once.
- Every timing figure rests on the typical-only SRAM views.
