Partition implementation: rbc_bank
==================================

``rbc_bank`` is one bank of Crieff-RBC with its nine SRAMs. It is hardened once and placed four
times around the spine: ``u_bank0`` and ``u_bank1`` at R0 west of the spine, ``u_bank2`` and
``u_bank3`` mirrored (MY) east of it. Its only data interface is the bank link to the spine, so
every signal pin lies on the spine-facing edge, which is the east edge of the R0 master. The
partition is built in ASAP7 for 888 ps at SS, 0.63 V, 100 C, and routes on M1 to M5 with its supply
pins on M5.

Outline
-------

The outline is 157.032 um by 132.84 um: 2908 sites of 0.054 um by 492 rows of 0.27 um, with the
core equal to the die. The height stays within the top's die height. The top places the four
copies with their origins on its own row and site grid.

The width follows from the utilization target of the specification (Budgets): cells, taps and
SRAMs fill 54% of the core, counted on the scan-inserted synthesized netlist at the floorplan. The
outline was set from the netlist of the first complete RTL (7,335 flops). The RTL has grown since,
and the netlist of the latest run gives 55.1% (table below). The outline is fixed again at RTL
freeze from the netlist of that day.

================ ======= ============ ==========================================
Cell type        Count   Area (um2)   Note
================ ======= ============ ==========================================
Scan flops       7,882   2,873        SDFHx1 at 0.3645 um2 after the swap
Clock gates      79      22           ICGx2 behind ``rbc_clock_gate``
Logic gates      12,360  1,700
Inverters        2,873   129
Ties             8       0.3
Taps             3,115   91           end caps and taps at most 25 um apart
SRAMs            9       6,671        four 256x128, one 256x64, four 64x28
Total                    11,485       55.1% of 20,860 um2
================ ======= ============ ==========================================

Placement then adds port buffers, repair buffers and resized cells, and the placed design fills
56.1% of the core.

SRAM placement
--------------

The SRAMs stand upright (R0 or MY), so that their M4 supply bars cross the M5 straps. They fill the
west part of the outline, away from the spine, and leave the east part to the pipeline logic. Every
SRAM has its pins on one long edge, on M4, and no signal can cross an SRAM on M1 to M4. Wires from
the SRAMs to the pipeline therefore run through the north and south bands (24.3 um each) above and
below the data SRAMs.

The four data SRAMs form two facing pairs. In each pair the west SRAM is mirrored and the east one
is not, so both pin edges face a shared datapath channel of 9.74 um between the pin edges. The pair
of ``u_data_sram0`` and ``u_data_sram1`` holds line bits 255:0, which is beat 0 of the bank link,
and the pair of ``u_data_sram2`` and ``u_data_sram3`` holds beat 1. The two pairs stand back to
back. The check SRAM stands above the four tag SRAMs in one column, back to back with the second
pair and with its pins facing the pipeline logic. The column is centered on the middle of the
outline, where the clock pin and the pipeline's stages T, K and S meet the SRAMs.

================ ================= ======= ======= ===========
Instance         Master            x (um)  y (um)  Orientation
================ ================= ======= ======= ===========
u_data_sram0     fakeram_256x128   0.000   24.3    MY
u_data_sram1     fakeram_256x128   26.460  24.3    R0
u_data_sram2     fakeram_256x128   43.200  24.3    MY
u_data_sram3     fakeram_256x128   69.660  24.3    R0
u_tag_sram3      fakeram7_64x28    86.400  33.48   MY
u_tag_sram2      fakeram7_64x28    86.400  39.48   MY
u_tag_sram1      fakeram7_64x28    86.400  45.48   MY
u_tag_sram0      fakeram7_64x28    86.400  51.48   MY
u_check_sram     fakeram_256x64    86.400  57.48   MY
================ ================= ======= ======= ===========

The placer puts the macros on the M4 track grid, which moves them up to 0.036 um from these
figures. ``flow/rbc_bank/floorplan.py`` computes the places from the SRAM sizes, the channel width
and the outline, and writes them as ``place_macro`` commands that find each SRAM by its instance
name.

Every SRAM keeps a halo of 1.08 um in which no row is cut, so no cell sits against an SRAM edge and
its pins can be reached. Rows end at the halos and each row segment gets an end cap at both ends,
so the short rows in the datapath channels keep their taps.

The datapath channels carry the wires of 534 SRAM pins each to the bands at their ends. The placer
did not use the west channel for logic, and the logic that it put into the east channel overflowed
that channel's ends in global routing (2,479 congested edges on M3 and 2,389 on M5). Both channels
are therefore covered by soft placement blockages, which keep logic out and leave room for
buffers. The decode of each pair then sits at the channel's ends in the bands, next to the pins.

Pin plan
--------

All 700 signal pins lie on the east edge on M4, as 0.192 um by 0.024 um shapes on the M4 tracks.
Mirroring about the spine axis keeps a pin's height, so one order from north to south serves all
four placements. ``clk`` sits at the middle of the edge (66.444 um). The return lane and the credits
lie north of it, towards the host's read and writeback ports, and the write lane lies south of it,
towards the ingress port. The command lane sits next to the clock, on the north side.

=========================== ====== ======================= =========
Group, north to south       Pins   y (um)                  Pitch (um)
=========================== ====== ======================= =========
bank_return_valid, _last,   5      121.836 to 121.260      0.144
_writeback, _status
bank_return_tag, _address   46     121.068 to 114.588      0.144
bank_return_data            256    114.396 to 77.676       0.144
bank_writeback_pending,     12     77.484 to 75.900        0.144
bank_event, credits
spine_command_*             48     75.708 to 68.940        0.144
spine_return_credit,        3      68.748 to 68.460        0.144
spine_writeback_grant, _sent
reset, scan_enable,         11     68.268 to 66.828        0.144
test_mode, scan_in
clk                         1      66.444
scan_out                    8      66.060 to 64.716        0.192
spine_error_clear,          22     64.524 to 60.492        0.192
spine_inject_*
spine_write_valid, _last,   32     60.300 to 54.348        0.192
_clean, _inject, _address
spine_write_data            256    54.156 to 5.196         0.192
=========================== ====== ======================= =========

Buses run from their highest bit at the north end. Groups are 0.192 um apart and the clock has
0.384 um free on each side.

Port budgets
------------

Every partition port is registered on both sides of the boundary, so a port's budget splits one
cycle between the spine's register and the partition's register. Budgets count from the mean clock
arrival at the partition's registers (``at_mean_arrival clk``). The cycle less the setup uncertainty
leaves 861 ps for launch, wire and setup.

The longest link is that of an outer partition. Its pins face the inner partition's west edge across
a 10 um channel, so its wires run over the inner partition (157 um), through two channels (20 um)
and into the spine to its registers (about 15 um), about 190 um in all. The inner partitions' wires
run about 25 um. Mirroring leaves every length as it is, so the east pair sees the same lengths as
the west pair.

The top's share is estimated with the platform's wire values (M6, 11.9 ohm and 0.176 fF per um)
and a buffer in the spine: 80 ps from clock to output of the spine's register, 80 ps for 190 um of
M6 driven from the spine's edge with its load, 20 ps for the wire inside the spine, all with the 5%
derate. No repeater can stand over the inner partition, since it owns every row there. The
partition's share was measured on the placed design of rbc_bank-03.

==================== ======== ======================= ========================= ==============
Direction            Budget   Top, outer (estimate)   Top, inner (estimate)     Partition
==================== ======== ======================= ========================= ==============
Input max            440 ps   180 ps                  105 ps                    421 ps left,
                                                                                190 ps used
Output max           440 ps   150 ps (wire, setup)    70 ps                     421 ps left,
                                                                                329 ps used
Input min            0 ps     at least 0 ps           at least 0 ps             hold met by 45 ps
Output min           0 ps     top pads its hold       top pads its hold         hold met by 132 ps
==================== ======== ======================= ========================= ==============

One set of budgets therefore holds in all four placements: the outer placement leaves the top
about 260 ps on inputs and 290 ps on outputs, the inner about 335 ps and 370 ps, and the partition
keeps 233 ps on inputs and 92 ps on outputs at placement. The minimum budgets of 0 ps leave the
hold of short inner links to the top, which can pad them in its channels.

Test ports have 40% of the period in functional mode (355 ps), and every port has 40% of the 10 ns
period in shift mode (4,000 ps). Every port is driven by ``BUFx4_ASAP7_75t_R`` and loads 10 fF.

Constraints
-----------

``constraints/rbc_bank_func.sdc`` and ``constraints/rbc_bank_shift.sdc`` are in ps and fF. Both set
the clock with 27 ps of setup and 8 ps of hold uncertainty, derates of 5% early and late on cells
and nets, and 10% on the SRAMs, whose views are typical only. Functional mode holds
``scan_enable`` and ``test_mode`` at 0 by case analysis. Shift mode holds ``test_mode`` at 1 and
times ``scan_enable`` like any other input. Neither file holds a false path, multicycle path or
clock group.

The abstract views leave out the ``set_driving_cell`` lines, since the timing model would otherwise
count the clock port's driver into every arc.

Power grid
----------

M1 and M2 carry the cell rails at 0.54 um pitch. M5 carries straps of 0.12 um, VDD and VSS
0.072 um apart, at a pitch of 2.7 um, which are also the partition's supply pins. The rails reach
the straps through via stacks at every crossing, and each SRAM's M4 supply bars are joined to every
strap that crosses them. Nothing lies above M5, since M6 and M7 belong to the top's signals.

The specification gives the partition 1% of static drop per rail. At placement, with every input
toggling 0.2 times a cycle and the SRAMs at their views' full access power, the partition draws an
estimated 52 mW (SRAMs 29 mW), and the grid fed over its M5 straps drops at worst 2.83 mV (0.45%) on
VDD and 2.81 mV on VSS, on average 0.11 mV. The first grid had straps at 5.4 um and dropped 1.47%
in a cluster of repair buffers between two straps, where the M1 and M2 rails carry the current
alone. These figures rest on typical-only SRAM views and an assumed activity, and are estimates.

Clocking
--------

``clk`` enters at the middle of the east edge. The tree is built from that pin over the whole
partition, with the 79 clock gates as branch points. The SRAMs' clock pins hang on the register
tree, so that the SRAMs are clocked with the registers that feed and read them. The tree builder
took the nine SRAMs as sinks of the one tree with the 7,882 flops, so no step of the flow has to
move them there. After the tree the constraints are read again with ``clock_tree_built`` set, so
that port budgets count from the tree's mean arrival, and timing is repaired once more
(``flow/rbc_bank/post_cts.tcl``).

The first tree has 515 buffers in 9 levels, a latency of 311 to 345 ps and 35 ps of skew at the
registers. The SRAMs' clock pins are reached at 358 to 387 ps with the late derate, some 40 ps after
the registers around them. That lateness costs the E-stage paths, which start at the SRAMs, and is
to be trimmed when the tree is tuned.

Scan
----

Scan is full. Synthesis maps every register to ``DFFHQNx1`` to ``x3`` and never to ``DFFHQx4``,
which has no scan twin. After the floorplan, ``flow/rbc_bank/scan_swap.tcl`` replaces each plain
flop by ``SDFH`` of the same size and threshold under the same instance name, and ties its scan
enable to ``scan_enable``. Both flops store the true value and drive only ``QN``, so the stored
polarity is unchanged, and each stage of a chain inverts.

After a first untimed global placement, ``flow/rbc_bank/scan_stitch.tcl`` orders the flops by place
into eight chains of 985 or 986 flops. Each chain takes a band of rows, north to south, and runs
through it in an even number of strips, east to west and back, so that it starts and ends near the
scan ports in the middle of the east edge. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``,
where the last flop's ``QN`` replaces the RTL's tie cell. The timed global placement then places the
stitched netlist, and placement builds a buffer tree on ``scan_enable`` (428 buffered nets at the
latest run). The clock gates take ``scan_enable`` on their test enable in the RTL.

Flow
----

The root ``Makefile`` builds the partition under ``build/rbc_bank`` in stages. Each stage is redone
when the content of its inputs changes, through a hash stamp, whatever their dates. Every tool runs
on 6 threads.

======================== ======================================================================
Target                   Work
======================== ======================================================================
rbc_bank-synth           synthesis, slow corner, registers kept by name and polarity
rbc_bank-floorplan       outline, pins, SRAMs, rows and taps, grid, scan swap
rbc_bank-global-place    first placement, chain stitching, timed global placement
rbc_bank-place           legalization, repair of slew and load, detailed placement, setup repair
rbc_bank-cts             clock tree with the post-tree constraints and repair
rbc_bank-route           global and detailed routing
rbc_bank-views           LEF of the placed partition and Liberty per corner, one session each
ci-flow                  flow checks through global placement, equivalence, floorplan check
check-floorplan          ``scripts/check_floorplan.py`` on the legal placement
ci-early-rbc_bank        the sign-off's early run on the global placement's DEF
======================== ======================================================================

The flow checks fail on an endpoint or port that the constraints leave untimed, on a constraint that
matches nothing, on an SRAM that is not fixed, upright, inside the die, on the grid and apart from
the others, and on a supply pin that is not on its net or a grid that is not connected.
``check_floorplan.py`` holds the legal placement to the plan: outline, SRAM places and orientations,
facing pin edges, no row or cell inside a halo, at most 5% of a datapath channel under cells,
utilization between 45% and 60%, every signal pin on the east edge on M4 in the plan's order with
``clk`` in the middle, supply pins on M5, nothing above M5, no plain flop left, eight balanced
chains through every scan flop and every scan enable driven from ``scan_enable`` through buffers.

Runs
----

The runs are recorded in ``runs/``. The latest run is on the bank RTL of 9368e5f.

=========================== =============== ==========================================
Item                        Figure          Note
=========================== =============== ==========================================
Cells at synthesis          23,202          23,194 without buffers and ties
Flops, clock gates          7,882, 79
SLVT share, placed          6.9%            at most 32% in the specification
WNS before setup repair     +68.7 ps        detailed placement, ideal clock
WNS, TNS after repair       +46.3 ps, 0     placement, ideal clock, estimated wires
Hold, ideal clock           +41.0 ps
WNS, TNS after the tree     +49.6 ps, 0     propagated clock, estimated wires, SS
Hold after the tree         +45.6 ps        SS only
Static drop, VDD and VSS    0.45%           estimate on rbc_bank-03, see Power grid
Equivalence                 proven          global placement netlist against the RTL,
                                            ``scan_enable`` held at 0
ci-flow from an empty build 96 s            6 threads
=========================== =============== ==========================================

Setup repair after placement resizes cells down where slack allows, which is why the WNS after it
is lower than before it on this RTL.

Global routing of the latest tree leaves 1,349 congested edges on M4 and 702 on M2, all horizontal
and all in the bands above and below ``u_data_sram3`` and the check column, where the wires of both
pairs pass on their way east. Detailed routing has not been tried on it.

Not run yet: detailed routing, extraction, the shift mode's timing in the flow, timing and hold at
the fast corner, and the views from a routed database. The views in ``build/rbc_bank/views`` come
from the placement with an ideal clock, so their clock-to-output arcs lack the insertion delay.
