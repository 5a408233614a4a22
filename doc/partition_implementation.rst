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

The outline is 144.504 um by 147.42 um: 2676 sites of 0.054 um by 546 rows of 0.27 um, with the
core equal to the die. The height is the top's die height, since the partitions span the die. The
top places the four copies with their origins on its own row and site grid.

The area follows from the utilization target of the specification (Budgets): cells, taps and
SRAMs fill 54% of the core, counted on the scan-inserted synthesized netlist at the floorplan. The
outline was first set from the netlist of the first complete RTL (7,335 flops) at 157.032 um, with
the height of 132.84 um of the early plan. At RTL freeze (commit bd4ccae) the netlist filled 55.1%
of that outline, and the outline was widened to 160.92 um (run rbc_bank-08). At that width the top
came to 817.128 um, 6.15 to 1 against the requirements' 5 to 1. The height was therefore raised to
147.42 um, at which the top comes to 5.01 to 1, and the width set to 144.504 um for the same area
(specification, section Floorplan). The frozen netlist fills 54.0% of it. Run rbc_bank-09 laid out
the RTL with the bank change of b523385, whose netlist fills the same share (table below).

================ ======= ============ ==========================================
Cell type        Count   Area (um2)   Note
================ ======= ============ ==========================================
Scan flops       7,901   2,880        SDFHx1 at 0.3645 um2 after the swap
Clock gates      79      22           ICGx2 behind ``rbc_clock_gate``
Logic gates      12,170  1,682
Inverters        3,290   147
Ties             8       0.3
Taps             3,137   91           end caps and taps at most 25 um apart
SRAMs            9       6,671        four 256x128, one 256x64, four 64x28
Total                    11,494       54.0% of 21,303 um2
================ ======= ============ ==========================================

Placement then adds port buffers, repair buffers and resized cells, and the placed design of
rbc_bank-09 fills 55.5% of the core.

SRAM placement
--------------

The SRAMs stand upright (R0 or MY), so that their M4 supply bars cross the M5 straps. They fill the
west part of the outline, away from the spine, and leave the east part to the pipeline logic. Every
SRAM has its pins on one long edge, on M4, and no signal can cross an SRAM on M1 to M4. Wires from
the SRAMs to the pipeline therefore run through the north and south bands above and below the data
SRAMs. The south band is 33.75 um and the north band 29.43 um high. The south band carries the write
data from the south half of the pin edge to both pairs, which is more than the read data that the
north band carries, so the data SRAMs stand 2.16 um (8 rows) north of the middle.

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
u_data_sram0     fakeram_256x128   0.000   33.75   MY
u_data_sram1     fakeram_256x128   26.460  33.75   R0
u_data_sram2     fakeram_256x128   43.740  33.75   MY
u_data_sram3     fakeram_256x128   70.200  33.75   R0
u_tag_sram3      fakeram7_64x28    87.480  39.69   MY
u_tag_sram2      fakeram7_64x28    87.480  46.44   MY
u_tag_sram1      fakeram7_64x28    87.480  53.19   MY
u_tag_sram0      fakeram7_64x28    87.480  59.94   MY
u_check_sram     fakeram_256x64    87.480  66.69   MY
================ ================= ======= ======= ===========

The placer puts the macros on the M4 track grid, which moves them up to 0.036 um from these
figures. ``flow/rbc_bank/floorplan.py`` computes the places from the SRAM sizes, the channel width
and the outline, and writes them as ``place_macro`` commands that find each SRAM by its instance
name.

SRAMs that stand back to back or one above the other keep a gap of at least 0.54 um. The SRAMs'
LEFs cover M1 to M4 with obstructions, and two SRAMs 0.02 um apart broke the M4 spacing rule in
detailed routing, as did the access to tag SRAM pins next to the seam between two tag SRAMs.

Every SRAM keeps a halo of 1.08 um in which no row is cut, so no cell sits against an SRAM edge and
its pins can be reached. Rows end at the halos and each row segment gets an end cap at both ends,
so the short rows in the datapath channels keep their taps.

The datapath channels carry the wires of 534 SRAM pins each to the bands at their ends. The placer
did not use the west channel for logic, and the logic that it put into the east channel overflowed
that channel's ends in global routing (2,479 congested edges on M3 and 2,389 on M5). Both channels
are therefore covered by soft placement blockages, which keep logic out and leave room for
buffers. The decode of each pair then sits at the channel's ends in the bands, next to the pins.

East of the first pair, every wire of both pairs passes through the bands on its way to the
pipeline. The placer filled the bands above and below the second pair and the check column with
datapath logic at about 60%, whose own wires left too few M2 and M4 tracks for the wires passing
through. Partial placement blockages cap the cell density there at 45%, and the rest of the logic
moves east into the pipeline region. The bands above and below the first pair keep their logic: a
cap there moved it east as well and raised the overflow over the second pair from 235 to 1,172
edges (run ``rbc_bank-06``). The caps steer global placement only, and the DEFs leave them out,
since DEF has no blockage that is both soft and partial.

=========================== ============ =========================================
Band                        Cell density Reason
=========================== ============ =========================================
First pair (x 0 to 43.7)    free         a cap there raised the overflow
Second pair and column      at most 45%  wires of both pairs pass east
(x 43.7 to 104.2)
Datapath channels           soft block   wires of 534 pins leave at the ends
=========================== ============ =========================================

The cap was 30% from ``rbc_bank-06`` to ``rbc_bank-08``, in outlines 132.84 um high. It was raised
to 45% with the taller outline, so that the SEC-DED and return logic can sit near the SRAMs while
the lanes keep their tracks. Two trials on the frozen RTL (bd4ccae) gave these worst setup slacks at
SS:

=========================== ============ ============
Stage                       Cap at 30%   Cap at 45%
=========================== ============ ============
Placement, before repair    -349.3 ps    -103.6 ps
Placement, after repair     +3.9 ps      +12.4 ps
Clock tree                  +6.0 ps      +28.9 ps
=========================== ============ ============

At 45% the first global routes of ``rbc_bank-09`` left 359 gcell edges over the adjusted
capacity (391 after the repairs at global route), none over the real one, and the router ended
with no violation.

Pin plan
--------

All 700 signal pins lie on the east edge on M4, as 0.192 um by 0.024 um shapes on the M4 tracks.
Mirroring about the spine axis keeps a pin's height, so one order from north to south serves all
four placements. ``clk`` sits at the middle of the edge (73.692 um). The return lane and the credits
lie north of it, towards the host's read and writeback ports, and the write lane lies south of it,
towards the ingress port. The command lane sits next to the clock, on the north side.

=========================== ====== ======================= =========
Group, north to south       Pins   y (um)                  Pitch (um)
=========================== ====== ======================= =========
bank_return_valid, _last,   5      129.084 to 128.508      0.144
_writeback, _status
bank_return_tag, _address   46     128.316 to 121.836      0.144
bank_return_data            256    121.644 to 84.924       0.144
bank_writeback_pending,     12     84.732 to 83.148        0.144
bank_event, credits
spine_command_*             48     82.956 to 76.188        0.144
spine_return_credit,        3      75.996 to 75.708        0.144
spine_writeback_grant,
spine_writeback_sent
reset, scan_enable,         11     75.516 to 74.076        0.144
test_mode, scan_in
clk                         1      73.692
scan_out                    8      73.308 to 71.964        0.192
spine_error_clear,          22     71.772 to 67.740        0.192
spine_inject_*
spine_write_valid, _last,   32     67.548 to 61.596        0.192
_clean, _inject, _address
spine_write_data            256    61.404 to 12.444        0.192
=========================== ====== ======================= =========

Buses run from their highest bit at the north end. Groups are 0.192 um apart and the clock has
0.384 um free on each side.

Port budgets
------------

Every partition port is registered on both sides of the boundary, so a port's budget splits one
cycle between the spine's register and the partition's register. The one exception is
``spine_return_credit``, which the return lane counts in the cycle in which it arrives. Its input
budget is that of every input, so the partition has the same 381 ps for the credit's select into
the lane's registers that other inputs leave for the port register. Budgets count from the mean clock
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
partition's share was measured on the placed design of rbc_bank-03. The lengths are those of the
outline of 157.032 um. At 144.504 um the outer links are about 12 um shorter (178 um at most on the
placed top of crieff_rbc-08), so the estimates err on the safe side.

==================== ======== ======================= ========================= ==============
Direction            Budget   Top, outer (estimate)   Top, inner (estimate)     Partition
==================== ======== ======================= ========================= ==============
Input max            480 ps   180 ps                  105 ps                    381 ps left,
                                                                                190 ps used
Output max           440 ps   150 ps (wire, setup)    70 ps                     421 ps left,
                                                                                329 ps used
Input min            -10 ps   at least 5 ps (FF)      at least 6 ps (FF)        holds data that
                                                                                comes 10 ps early
Output min           -60 ps   needs up to 3 ps (SS)   needs up to 44 ps (SS)    holds its outputs
                                                                                60 ps
==================== ======== ======================= ========================= ==============

The budgets were first 440 ps on the late side and 0 ps on the early side of every link port,
from the estimates above. The own flat check of rbc_bank-09 in crieff_rbc-09 then found 545 port
paths at SS outside them, and the set was derived again from the four placed contexts, at SS and
FF, with the figures of that check:

- ``spine_command_address`` of the outer partitions arrived up to 451.6 ps after the partition's
  mean clock arrival, over the long wire across the inner partition. Every input is registered at
  its pin, so the input budget became 480 ps, which leaves the partition 381 ps.
- On the hold side of the outputs the top needed them to hold for up to 44.2 ps after the
  partition's mean arrival (``u_bank2`` at SS), because the spine's link registers sit at the end
  of a 500 ps tree whose late derate of 5% they do not share with the partition. On the hold side
  of the inputs the top's data came at least 5.1 ps after the mean (``u_bank0`` at FF). A later
  clock at the partition pin would serve the outputs and cost the inputs. For ``u_bank2`` the
  outputs need at least 44 ps at SS and the inputs allow at most 10 ps at FF, about 18 ps at SS,
  so no clock offset at the top serves both corners. The output budget became -60 ps and the
  input budget -10 ps, each with at least 10 ps over the worst context, and the partition repairs
  its own hold against them.
- ``scan_in`` of ``u_bank2`` arrived 435.1 ps after the mean, from ``u_bank1``'s ``scan_out``
  across the spine, against 355 ps.

The minimum budgets in shift mode are the same as in functional mode.

Each chain runs from one partition straight into the next, so in functional mode a ``scan_out``
budget and the next partition's ``scan_in`` budget share one cycle with the link between them.
``scan_in`` has 480 ps and ``scan_out`` 500 ps, so a partition's own share of at most 361 ps and
the longest link of about 100 ps (``u_bank1`` to ``u_bank2``, across the spine) fit within the next
partition's 480 ps. ``scan_enable`` and ``test_mode`` are held at 0 in functional mode, and every
port has 40% of the 10 ns period in shift mode (4,000 ps). Every port is driven by
``BUFx4_ASAP7_75t_R`` and loads 10 fF.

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

The specification gives the partition 1% of static drop per rail. The top feeds the straps only
through via stacks from its M8 straps, which run in VDD and VSS pairs at a pitch of 5.4 um, one pair
straddling the partition's centre line (Top-level implementation, section Supply grid). The
sign-off's static analysis therefore takes the partition's sources at the 1,458 points per rail
where an M8 strap of the top crosses an M5 strap of the same net. ``flow/crieff_rbc/supply.py``
writes them from the two floorplans into ``signoff/rbc_bank_sources.toml``, which the partition's
sign-off configuration includes. Up to ``rbc_bank-08`` each net was fed over all of its M5 pin
shapes, and the routed partition dropped 2.48 mV (0.35%) at the power of the top-level testbench's
workload (60 mW, SRAMs 49.6 mW at the specification's per-macro figures). With the sources at the
stacks the routed partition of ``rbc_bank-09`` drops 4.64 mV (0.66%) on VDD and 4.74 mV (0.68%) on
VSS at 60.7 mW, both worst points on tag SRAMs in the check column. The first grid had straps at
5.4 um and dropped 1.47% at placement in a cluster of repair buffers between two straps, where the
M1 and M2 rails carry the current alone. These figures rest on typical-only SRAM views and are
estimates.

Clocking
--------

``clk`` enters at the middle of the east edge. The tree is built from that pin over the whole
partition, with the 79 clock gates as branch points. The SRAMs' clock pins hang on the register
tree, so that the SRAMs are clocked with the registers that feed and read them. The tree builder
took the nine SRAMs as sinks of the one tree with the 7,882 flops, so no step of the flow has to
move them there. After the tree the constraints are read again with ``clock_tree_built`` set, so
that port budgets count from the tree's mean arrival, and timing is repaired once more
(``flow/rbc_bank/post_cts.tcl``).

The tree is built of SLVT buffers (``BUFx12f``, ``BUFx8``, ``BUFx4f`` and ``BUFx2``). The
builder's own RVT buffers gave a latency of 369 to 391 ps at the slow corner before routing, and the
5% derates on the part of the tree that two registers do not share took about 40 ps from the worst
setup path. The SLVT tree of ``rbc_bank-07`` has 739 buffers in 11 levels. On the routed and
extracted partition its latency is 280 ps at the slow corner, 211 ps at the typical and 174 ps at the
fast one, with 35 ps of skew and a slew of 30 ps at the registers (typical). The SRAMs' clock pins
lie within the registers' range.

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
stitched netlist, and placement builds a buffer tree on ``scan_enable``. The clock gates take
``scan_enable`` on their test enable in the RTL.

After the clock tree, ``flow/rbc_bank/scan_order.tcl`` orders each chain again, leaf by leaf of the
tree. A chain keeps its flops, its first and its last flop, and takes the leaves nearest first, and
the flops of a leaf nearest first. Two neighbours on one leaf buffer share their whole clock path, so
their shift path meets hold at the fast corner without a hold buffer. On an earlier RTL, in the
order by place, about 2,400 shift paths fell short of the 5 ps hold margin at the fast corner
(1,400 below zero), and repair stopped at its limit of 5,994 hold buffers. In the order by leaf,
about 110 fell short (50 below zero), and the chains are about 31 mm long against 18.7 mm by place.

Flow
----

The root ``Makefile`` builds the partition under ``build/rbc_bank`` in stages. Each stage is redone
when the content of its inputs changes, through a hash stamp, whatever their dates. Every tool runs
on 6 threads. ``RBC_BANK`` moves the stages to another folder and ``RBC_BANK_RTL`` names other RTL
files, while ``RBC_BANK_FINAL`` and ``RBC_BANK_VIEWS`` keep the final files and views where the
sign-off configuration and the top's flow read them.

Every step after synthesis times and repairs both the slow and the fast corner. The layout reads
functional mode with ``scan_enable`` free (``build/rbc_bank/flow.sdc``), so that hold is repaired on
the shift paths too. Setup from ``scan_enable`` counts only in shift mode, at ten times the period,
so the layout leaves it out with a false path. Hold is repaired 5 ps beyond zero.

======================== ======================================================================
Target                   Work
======================== ======================================================================
rbc_bank-synth           synthesis, slow corner, registers kept by name and polarity
rbc_bank-floorplan       outline, pins, SRAMs, band caps, rows and taps, grid, scan swap
rbc_bank-global-place    first placement, chain stitching, timed global placement
rbc_bank-place           legalization, repair of slew and load, detailed placement, setup repair
rbc_bank-cts             clock tree, chains by leaf, post-tree constraints and repair
rbc_bank-route           global routing with repair, detailed routing, fill cells, extraction
rbc_bank-eco             scripted ECO: setup and hold repair on the routed, extracted database
                         where it misses the margins, with the touched nets routed again
rbc_bank-final           final database, DEF, netlist and GDS in ``build/rbc_bank/final``
rbc_bank-views           LEF, SPEF and Liberty per corner of the final database, one session each
rbc_bank-picture         ``doc/images/rbc_bank.png`` of the routed partition
ci-flow                  flow checks through global placement, equivalence, floorplan check
check-floorplan          ``scripts/check_floorplan.py`` on the legal placement
ci-early-rbc_bank        the sign-off's early run on the global placement's DEF
======================== ======================================================================

Each stage from the placement on writes ``summary.txt`` and timing reports under
``build/rbc_bank/reports``: functional mode at both corners, with the propagated clock after the
tree, and with extracted wires after routing. The routed stages also write the SPEF that the ECO
reads. The ECO reads that SPEF rather than extracting, since an extraction in the session that writes
the database would drop the router's patches from it.

The flow checks fail on an endpoint or port that the constraints leave untimed, on a constraint that
matches nothing, on an SRAM that is not fixed, upright, inside the die, on the grid and apart from
the others, and on a supply pin that is not on its net or a grid that is not connected.
``check_floorplan.py`` holds the legal placement to the plan: outline, SRAM places and orientations,
facing pin edges, no row or cell inside a halo, at most 5% of a datapath channel under cells,
utilization between 45% and 60%, every signal pin on the east edge on M4 in the plan's order with
``clk`` in the middle, supply pins on M5, nothing above M5, no plain flop left, eight balanced
chains through every scan flop and every scan enable driven from ``scan_enable`` through buffers.

Routed repair
-------------

``rbc_bank-eco`` is a scripted ECO stage on the routed database
(``flow/rbc_bank/eco.tcl``). It reads the routed and filled database of
``rbc_bank-route`` with the SPEF that stage extracted, and times it at the
slow and fast corners with the propagated clock. When setup is at least
``RBC_BANK_ECO_SETUP_MARGIN`` (20 ps) and hold at least
``RBC_BANK_ECO_HOLD_MARGIN`` (8 ps), it writes the database unchanged.
Otherwise the repair runs in one session:

#. The fill cells are removed and incremental global routing is opened.
#. Registers at the end of the worst 100 setup paths that are short of the
   margin, grouped by their clock net, take their clock through one more
   ``BUFx4f_ASAP7_75t_SL`` (about 20 ps at SS), where the paths that they
   launch have at least 40 ps over the setup margin and the hold of their
   inputs at least 20 ps over the hold margin. The buffers are
   ``dont_touch``.
#. Setup and hold are repaired to the margins, on the extraction for the
   nets as routed and on estimates for the nets that the repair makes.
#. Every cell that kept its master is locked, so legalization moves only new
   and resized cells, and the lock is lifted afterwards.
#. The wires of every net on a new or changed cell are destroyed, and those
   nets are routed again by incremental global routing and detailed routing.
#. The fill cells are placed again and the supply pins reconnected.

The margins cover the estimated wires of the touched nets and the sign-off
command's own extraction, which differs from the flow's. A second round
starts from the first one's result and a new extraction, and writes the
database unchanged where the first round met both margins. The useful skew
skips registers that the first round has already delayed. The stage writes
``5_5_eco.odb``, which becomes ``5_route.odb``, and its reports go to
``build/rbc_bank/eco`` and ``build/rbc_bank/reports/eco``. In
``rbc_bank-09`` the stage repaired the partition of the RTL of 21d086f as
follows.

=========================== =============== ===============
Figure (rbc_bank-09)        Detailed route  Routed repair
=========================== =============== ===============
WNS, SS                     -0.6 ps         +19.6 ps
TNS                         -0.6 ps         0
Hold, FF                    +4.9 ps         +14.3 ps
Cells                       29,798          30,635
Cell area                   5,381 um2       5,450 um2
Utilization                 57.0%           57.3%
SLVT share                  16.4%           16.0%
Router violations           0               0
=========================== =============== ===============

Both columns are on the flow's own extraction. The repair placed 1,074
cells, new or resized, and routed 1,845 nets again. In ``rbc_bank-08`` it
had placed 878 cells and routed 1,713 nets. The sign-off run on the result
of ``rbc_bank-09`` found +21.6 ps of setup at SS and +14.0 ps of hold at FF.

The script has three known weaknesses:

- It finds the cells that the repair changed by their name and master alone.
  A pin swap on a cell that keeps both is not seen, so the nets of the
  swapped pins keep their old wires. The top's ECO compares the pins of
  every net as well.
- It reads the constraints before the SPEF, so the register that the port
  budgets count from (``at_mean_arrival``) is chosen before the routed
  parasitics are loaded. The top's ECO reads the SPEF first.
- It does not stop on router violations after its rerouting. The router
  writes them to ``build/rbc_bank/eco/eco_route_drc.rpt``, which no rule
  reads. In ``rbc_bank-10`` the rerouting ended with no violation, and the
  layout was judged by the sign-off DRC and LVS of that run, which passed
  (the DRC on 45 of the die's 225 windows).

A functional change follows the procedure in the top-level implementation,
section "Functional ECO".

Runs
----

The runs are recorded in ``runs/``. The latest run, ``rbc_bank-15``, is release 1.2: the bank RTL
with the issue control of release 1.2 (specification, section "RTL freeze"), the flow and budgets of
release 1.1 in the same outline, built by ``make signoff`` in a clean clone of the release commit with
an empty build folder. Its slacks, drop and clock figures are the sign-off's, on its own extraction of
the routed partition. A build of the same inputs in the working tree gave the same figures at every
stage.

=========================== =============== ==========================================
Item                        Figure          Note
=========================== =============== ==========================================
Cells at synthesis          23,608          7,906 registers
Cells after routing         31,255          taps and fill cells aside
Cell area, utilization      5,522 um2, 58%  cells, taps and SRAMs over the core
Utilization at floorplan    54.1%           cells and taps of the scan netlist and SRAMs
SLVT share, routed          17.2%           at most 32% in the specification
WNS after placement         +47.7 ps        ideal clock, estimated wires
WNS after the tree          +8.2 ps         propagated clock, estimated wires, SS
WNS after routing           +6.6 ps         the flow's extraction, before the ECO stage
WNS after the ECO stage     +20.9 ps        the flow's extraction; the second round had
                                            nothing left to repair
Router violations           0
Setup slack, SS             +34.9 ps        functional; TT +135.8 ps, FF +185.1 ps
Hold slack, FF              +13.8 ps        both modes; TT +22.4 ps, SS +32.6 ps
Static drop                 0.68%           fed at the top's via stacks
Power                       60.5 mW         the workload at TT
DRC, LVS                    passed          the sign-off's deck on a share of the
                                            windows; SRAMs are black boxes
=========================== =============== ==========================================

The worst setup path at every corner now ends at the return lane's credit count
(``spine_return_credit`` into ``u_return.credits[1]``, +34.9 ps at SS), an input path whose budget the
partition's constraints set (section "Port budgets"). The worst path of release 1.0, from
``u_data_sram3`` through the SEC-DED decoder into the return's status registers, is no longer the
worst. The worst hold path is a scan shift path into ``u_return.return_address[8]``.

Before ``rbc_bank-07`` the timing reports after the tree used an ideal clock, so the figures of ``rbc_bank-04`` and
``rbc_bank-05`` after the tree are those of an ideal clock.

The whole sign-off run of ``rbc_bank-15`` ended ``SIGNOFF PASS`` (28 checks, its record written
with ``--record``), with the top's testbench and an extra bench that runs it with request tags near the
top of their range and adds directed sequences. Mutants: 30 of 30 caught and 19 of 20 in control, 25 of
30 by the sign-off bench alone. Lines 99.7% and branches 99.6%. Flat timing across both levels and the
scan shift are checked with the top. The SRAMs' timing and power rest on typical-only views.
