=========================
Project sign-off checks
=========================

Crieff-RBC is signed off level by level by the sign-off command, configured in
``signoff/`` for the partition ``rbc_bank`` and for the top ``crieff_rbc``.
That command times each level alone, with the partitions as macros at the top,
and it does not judge several targets of the specification. The project's own
scripts cover these: the targets of the specification's budgets that the
command does not measure, timing flat across both levels against the
partition's written budgets, a scan shift through every chain, and a
four-state start from reset. They are run from ``flow/common/signoff.mk``, on
at most three threads, and write under ``build/checks``.

Every script prints one line per figure, starting with ``PASS`` or ``FAIL``,
and exits non-zero when any line fails. A missing input, report section or
tool is a failure, never a pass.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Make target
     - Script
     - Reads
     - Passes when
   * - ``check-utilization``
     - ``scripts/targets/utilization.py``
     - each level's floorplan DEF, the cell and SRAM LEFs
     - the figure rounds to the specification's 54%
   * - ``check-channels``
     - ``scripts/targets/channels.py``
     - the top's final DEF, the partition's LEF
     - every channel between neighbouring regions is at most 10 um wide and holds no cell
   * - ``check-slvt``
     - ``scripts/targets/slvt.py``
     - both levels' final DEFs
     - SLVT cells are at most 32% of the partition's cells and of the block's, the partition counted four times
   * - ``check-ir``
     - ``scripts/targets/ir_drop.py``
     - ``report.json`` of both levels' sign-off runs
     - the partition's and the top's static drop add up to at most 3% on each rail
   * - ``check-latency``
     - ``scripts/targets/latency.py``
     - the output of the top testbench's ``latency`` run
     - the worst read-hit latency of every bank is at most 13 cycles
   * - ``check-cells``
     - ``scripts/targets/cells.py``
     - both levels' final DEFs, both limits files
     - each level keeps within the ``cells`` ceiling of its limits file, and the block within their sum
   * - ``check-flat``
     - ``scripts/flat_timing.tcl``
     - both levels' final netlists and extracted parasitics, the constraints of both levels
     - setup and hold are met in both modes at SS and FF, and no partition port path leaves its budget
   * - ``check-scan``
     - ``scripts/scan_shift/chains.py``, ``shift_tb.sv``
     - both levels' final netlists, the slow Liberty files
     - every chain of both levels shifts a random pattern through in exactly its traced length
   * - ``check-xprop``
     - ``scripts/xprop/xprop_tb.sv``
     - the RTL, both synthesized netlists, the kit's cell models
     - no control output of ``crieff_rbc`` is unknown once the reset has reached it

``check-targets`` runs the first six and fails if any of them fails. By default
they read the final layouts in ``build/rbc_bank/final`` and
``build/crieff_rbc/final`` and the sign-off output in ``build/rbc_bank/signoff``
and ``build/crieff_rbc/signoff``. ``CHECK_STAGE`` names a saved stage of the
flow instead (``CHECK_STAGE=3_place``), and ``CHECK_BANK_SIGNOFF``,
``CHECK_TOP_SIGNOFF``, ``CHECK_BANK_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_BANK_SPEF`` and ``CHECK_TOP_SPEF`` point the checks at other files.

Target figures
==============

Utilization
   The specification fixes the outline from the scan-inserted synthesized
   netlist, so utilization is measured on the floorplan DEF, after the scan
   swap and before placement adds buffers. A partition counts its cells, taps
   and SRAMs over its core, the box of its rows, which is its die. The top
   counts its own cells and taps over the spine's rows, which are its only
   rows. Fill and decap cells are left out. The target is a whole percent, so
   the figure passes from 53.5% up to 54.5%.

Channels
   The regions across the die are the four partitions, sized from their LEF,
   and the spine, which is the span of the top's rows. Each gap between
   neighbouring regions is a channel, which must be at most 10 um wide. A
   standard cell that overlaps a channel fails it, because the channels carry
   only wires and power.

SLVT share and cells
   Cells are counted as placed: standard cells without taps, fill and decap.
   SRAMs and partitions are not counted. The block's figures count the
   partition four times. The cell ceilings are the ``cells`` keys of the two
   limits files.

Static IR drop
   The specification shares its 3% per rail between the levels, 1% in the
   partition and 2% at the top, and each level's sign-off configuration holds
   its own share. Since the drops add, the script sums each rail's drops of
   the two sign-off reports. It reads them from the ``ir`` check's items
   (``drop/VDD``, ``drop/VSS``), and where a report has none it takes the
   worst net's ``ir_drop_pct`` for every rail and notes it. A report without
   the ``ir`` check fails.

Read-hit latency
   The top testbench's ``latency`` run reads lone lines that hit in each bank
   and prints ``read-hit latency at bank N: L cycles`` for each, then
   ``FIGURE read_hit_latency_cycles``, the worst of all banks. The script
   takes the worst line of every bank. A bank without a line fails, and so
   does an output without the ``FIGURE`` line, which marks a run that did not
   finish.

Flat timing
===========

``scripts/flat_timing.tcl`` runs in the layout tool, one session for each mode
(``func``, ``shift``) and corner (SS, FF). It reads the cell libraries of the
corner and the SRAMs' typical views, the partition's netlist and the top's
netlist, and links the top, so that each of ``u_bank0`` to ``u_bank3`` is the
partition's own netlist. The top's constraints of the mode are read, the top's
parasitics are read for the top and the partition's for each instance (with
``-path``), and clocks are propagated.

Before the top is linked, the session links the partition alone, reads its
constraints of the same mode and writes them out, which lists every port's
budget as written (``rbc_bank_budgets.sdc``). Each port pin of each instance is
then held to its budget. The flat external delay counts from ``T``, the mean
clock arrival at that instance's registers, as the budgets do. ``T`` is the
mean of the capture clock delay of the latest and earliest path into each of
its registers.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Port side
     - Flat external delay
     - Disagrees when
   * - input, late
     - latest arrival at the pin, less ``T``
     - above the input's maximum budget
   * - input, early
     - earliest arrival at the pin, less ``T``
     - below the input's minimum budget
   * - output, late
     - period plus ``T``, less the setup uncertainty and the latest required time at the pin
     - above the output's maximum budget
   * - output, early
     - ``T`` plus the hold uncertainty, less the earliest required time at the pin
     - below the output's minimum budget

A session fails on negative setup or hold slack, on any port path that
disagrees with its budget, and on a driver with loads but no parasitics. In
sign-off use (``check-flat``) it also fails unless the parasitics are extracted
and the clocks propagated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Report in ``build/checks/flat/MODE/CORNER``
     - Contents
   * - ``summary.txt``
     - slack, total negative slack, disagreements, drivers without parasitics
   * - ``setup.txt``, ``hold.txt``
     - the 40 worst paths of each path group
   * - ``port_budgets.txt``
     - every disagreeing port path with its flat delay, budget and excess
   * - ``electrical.txt``
     - slew, capacitance and fanout violators
   * - ``annotation.txt``
     - drivers that the parasitics do not reach
   * - ``rbc_bank_budgets.sdc``
     - the partition's constraints as the timer read them

Note that the top's port budgets count from ``at_mean_arrival clk``, which in a
flat session averages over every register of the block, the partitions'
included, while the top's own sign-off sees only the spine's registers. Flat
port paths of the top are therefore measured from a different reference.

Until both levels are routed and extracted, ``check-placed-levels`` writes the
netlist and the placement's estimated parasitics of each level's
``3_place.odb`` into ``build/checks/placed``, and ``check-flat-placed`` runs
the same sessions on them with ideal clocks. Its results are estimates, and
``check-flat`` does not accept them.

Scan shift
==========

``scripts/scan_shift/chains.py`` traces every chain in the netlists: from
``scan_in[n]`` through buffers and inverters to the ``SI`` pin of the next scan
flop, from its ``QN`` onwards, and at the top through each partition's
``scan_in`` and ``scan_out`` bits, to ``scan_out[n]``. It fails when a net
leads to no scan input or to more than one, or when a chain ends at the wrong
port. Every scan flop inverts, because the chains are stitched through ``QN``,
so the script also records each chain's polarity.

``scripts/scan_shift/shift_tb.sv`` then holds ``scan_enable`` and ``test_mode``
at 1, shifts an independent random bit into every chain at every rising edge,
and compares 512 bits at each ``scan_out`` after exactly the traced length,
with the traced polarity. A wrong length, a broken link or a stuck flop
changes about half of these bits. The partition runs alone, and the top runs
with its four partitions, so its chains pass through all of them.

The simulation is compiled by Verilator. The cell models are written from the
slow Liberty files by Yosys's ``read_liberty``. Clock gates and physical
cells, which have no function there, get small models from the chain script,
and the SRAMs use the project's models. ``CHECK_SCAN_CUT=N`` ties the scan
input of chain N's middle flop low in a copy of the netlist, while the
expected lengths come from the intact netlist.

Four-state start
================

``scripts/xprop/xprop_tb.sv`` runs in the simulator in four states, with every
register starting unknown. It holds ``rst_n`` low for 16 cycles, then sends a
register read, one line, a read of that line and a consumer update that
releases its slot, and idles for 100 cycles. Every data input is unknown
whenever its valid is low, and ``scan_in`` is unknown throughout. From the
eighth cycle of the reset onwards it checks after every rising edge that none
of these outputs is unknown: ``ingress_ready``, ``config_response_valid``,
``read_request_ready``, ``read_response_valid``, ``read_response_status``,
``consumer_update_ready``, ``writeback_valid`` and ``writeback_restart``. The
top has no credit output. The run fails on any unknown value and lists each
output's unknown cycles.

The RTL runs with the project's SRAM and clock gate models. The synthesized
netlists of both levels run with the kit's cell models, with their timing
checks off. The kit has those models for the RVT cells alone, so the build
copies them for LVT and SLVT under their names. Note that an ``if`` on an
unknown condition takes the ``else`` branch in RTL, so the netlist run is the
stricter of the two.

Results
=======

These runs were made on the layouts in ``build/`` while both levels were
still being closed, so they record the state of the design rather than a
sign-off. The routed partition is that of run ``rbc_bank-07`` (bank RTL of
e358460), with the sign-off command's own extraction at SS and FF. The top has
no run record for its routed layouts yet. Two of them were read: the first one
(called top A below) and the one that replaced it (top B), each with the
extraction that its flow wrote after routing. Top A was built against older
partition views, and top B against the views of ``rbc_bank-07``. The views
set the clock arrivals that the top's tree balances to, while the netlists of
all three have the same partition ports.

Targets
-------

``make check-targets`` on the final layouts, the partition of ``rbc_bank-07``
and top B:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Figure
     - Measured
     - Target
     - Result
   * - Utilization, ``rbc_bank`` floorplan
     - 55.1%
     - 54%
     - FAIL
   * - Utilization, ``crieff_rbc`` floorplan
     - 54.5%
     - 54%
     - PASS
   * - Channels
     - 9.990 um each, no cell inside
     - at most 10 um
     - PASS
   * - SLVT, partition
     - 17.4% (5,217 of 29,917)
     - at most 32%
     - PASS
   * - SLVT, block
     - 13.0% (23,177 of 178,150)
     - at most 32%
     - PASS
   * - Cells, partition
     - 29,917
     - at most 50,000
     - PASS
   * - Cells, top
     - 58,482
     - at most 32,000
     - FAIL
   * - Cells, block
     - 178,150
     - at most 232,000
     - PASS
   * - Static IR drop
     - partition 0.354% on VDD and on VSS, no report of the top yet
     - at most 3% per rail
     - FAIL
   * - Read-hit latency, sign-off bench output
     - 12 cycles at each bank (3 reads each)
     - at most 13 cycles
     - PASS
   * - Read-hit latency, ``make check-latency-bench``
     - 12 cycles at each bank (3 reads each)
     - at most 13 cycles
     - PASS

The partition's drop comes from its sign-off run on ``rbc_bank-07``, which
ended OPEN and passed its own ``ir`` check (at most 1%). The top's sign-off run
had not reached its ``ir`` check, so the sum fails for want of the top's
share. The bench output is that of the top's sign-off run on the testbench
and RTL of the working tree.

The partition's outline was sized for 54% on an earlier netlist, and the
netlist has grown since. The top's own cells at the floorplan fill 54.5% of
the spine's rows, and the top's cell count is above the ceiling of its limits
file. On the placed layouts of ``rbc_bank-05`` and ``crieff_rbc-03`` the same
scripts gave 6.9% SLVT in the partition, 5.6% over the block, and 25,761 and
55,192 cells. The latency bench ran on the RTL of e358460 with the
testbench as it stood in the working tree, which held uncommitted edits.

Flat timing
-----------

Worst slack in ps, and port paths outside the partition's budgets, with
``make check-flat`` on the routed files and ``make check-flat-placed`` on the
placements of ``rbc_bank-05`` and ``crieff_rbc-03``:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Inputs
     - ``func`` SS
     - ``func`` FF
     - ``shift`` SS
     - ``shift`` FF
   * - Placed, estimated wires, ideal clocks (estimate)
     - setup 46.3, hold 38.2, 70 ports
     - 232.2, 15.5, 8 ports
     - 1,523.0, 38.2, 12 ports
     - 1,732.9, 12.6, 12 ports
   * - ``rbc_bank-07`` and top A, extracted, propagated
     - setup -51.1, hold -82.7, 1,858 ports
     - 198.1, -32.8, 540 ports
     - 1,513.8, -159.6, 1,064 ports
     - 1,728.1, -75.4, 544 ports
   * - ``rbc_bank-07`` and top B, extracted, propagated
     - setup 45.8, hold 26.6, 503 ports
     - 211.6, 9.5, 10 ports
     - 1,498.9, -56.2, 372 ports
     - 1,740.7, -26.8, 12 ports

Every session therefore fails. With top B the mean clock arrival at the
partitions' registers is 462 to 487 ps. Its port paths outside the budgets in
``func`` at SS fall into four groups:

- Early outputs (207 of ``u_bank1``, 139 of ``u_bank2``, 13 of ``u_bank0``
  and one of ``u_bank3``): the outputs reach the spine's registers up to 50 ps
  earlier than the budget's minimum of 0 allows. Flat hold is met there, so
  the top has padded these paths, but the budget does not hold.
- Late link inputs (85 of ``u_bank0``, 27 of ``u_bank3``, 5 of the inner
  pair): they arrive up to 77 ps after the budget of 440 ps.
- Late scan inputs (8 of ``u_bank0``, 12 of the inner pair): ``scan_in``
  arrives up to 189 ps after its budget of 355 ps, at ``u_bank0`` from the
  top's port and at the others from the previous partition's ``scan_out``.
- Late outputs (6 of ``u_bank3``): ``bank_return_data`` needs up to 108 ps
  more than the budget of 440 ps on the outer link.

The worst hold path of ``shift`` at SS runs from the ``scan_enable`` port to a
spine register (``u_config.g_ring[14].base[37]``). The port's delay counts
from the flat mean arrival of 455.9 ps, and that register's clock arrives at
531.5 ps. The same shift of reference gave top A its setup and hold failures
at the top's ports in ``func``.

Scan shift
----------

``make check-scan`` on the sign-off command's final netlists of
``rbc_bank-07`` and top B, and before that on the flows' routed netlists of
``rbc_bank-07`` and top A: every
chain of the partition (985 or 986 flops) and every chain of the top (5,976
or 5,981 flops, through the four partitions and 2,036 or 2,037 of the spine's
own) shifts 512 random bits through with its traced length and polarity.
PASS at both levels. The build of the top's simulation takes about 15 minutes
on three threads, and the partition's about 2 minutes. ``make
check-scan-placed`` passed on the placements of ``rbc_bank-05`` and
``crieff_rbc-03`` as well.

Four-state start
----------------

``make check-xprop`` on the RTL of e358460 and on the synthesized netlists of
both levels from the same RTL:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Design
     - Unknown control outputs
     - Result
   * - RTL
     - none in 151 cycles
     - PASS
   * - Synthesized netlists
     - ``read_response_status[1:0]`` from the reset to the first read response (61 cycles)
     - FAIL

``read_response_status`` is a register without reset behind the response
clock gate in ``rbc_response_merge``. In the RTL, the first unknown edge of
the gated clock loads the default of 0, because an ``if`` on an unknown grant
takes the ``else`` branch. The netlist keeps the register unknown until the
first response loads it, so the status is unknown while
``read_response_valid`` is low. It becomes known with the first response
(status 0, a hit).

Bad inputs
----------

Each script was run once on a bad input and failed as shown. The made-up
inputs are in ``tests/cases/targets``.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Script
     - Input
     - Output
   * - ``utilization.py``
     - ``partition_crowded.def``
     - ``FAIL utilization rbc_bank 40.0% (target 54%, ...)``
   * - ``utilization.py``
     - a DEF that does not exist
     - ``FAIL utilization: DEF .../missing.def is missing``
   * - ``channels.py``
     - ``top_wide_channel.def``
     - ``FAIL channel u_bank0-u_bank1 12.978 um (at most 10 um, 1 cells inside)``
   * - ``slvt.py``
     - ``partition_crowded.def`` for both levels
     - ``FAIL slvt partition 75.0% (3 of 4 cells, at most 32%, ...)``
   * - ``ir_drop.py``
     - ``report_without_ir.json``
     - ``FAIL ir: .../report_without_ir.json has no ir check (not run)``
   * - ``ir_drop.py``
     - ``partition_ir.json`` and ``top_ir.json``
     - ``FAIL ir VDD 3.20% (partition 1.20% + top 2.00%, at most 3%)``, VSS passes at 2.80%
   * - ``latency.py``
     - ``latency_slow_bank.log``
     - ``FAIL latency bank 2 14 cycles ...`` and ``FAIL latency bank 3: no read-hit latency line``
   * - ``cells.py``
     - ``partition_crowded.def`` with ``small.limits.toml``
     - ``FAIL cells partition 4 (at most 2, ...)``
   * - ``flat_timing.tcl``
     - ``make check-flat`` before any sign-off run
     - ``FAIL flat func SS: .../layout/final.v is missing; ...``
   * - ``flat_timing.tcl``
     - the placed files in sign-off use
     - ``FAIL flat func SS: ...; parasitics are estimated, not extracted; clocks are ideal, not propagated``
   * - ``chains.py``, ``shift_tb.sv``
     - ``CHECK_SCAN_CUT=5`` on the partition of ``rbc_bank-07``
     - ``chain 5: 986 flops, 265 of 512 bits wrong at the output``, ``FAIL scan rbc_bank``
   * - ``xprop_tb.sv``
     - the synthesized netlists
     - the real failure above

Not run yet
-----------

- ``check-ir``: the top's sign-off run had not reached its ``ir`` check, so
  the sum of the two levels' drops is not known.
- ``check-flat`` on the sign-off command's extraction of the top, which that
  run had not written yet. The flat results above use the flows' own
  extraction of the top.
- The top's scan shift with a cut chain. The cut was shown at the partition.
- The four-state run on the final netlists.
