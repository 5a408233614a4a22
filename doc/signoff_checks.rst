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
   * - ``check-workload``
     - ``scripts/workload/summary.py``
     - the testbench's workload runs (seeds 1 to 1000, six at a time) and eviction-regime run at write-queue depths 2 and 4
     - every run passes its own checks, prints its figures and meets the rate, stall and latency goals; the table of runs marks each goal met or missed, the summary gives each goal's worst figure per depth and the runs that miss it, and a missed goal fails the check
   * - ``check-review``
     - ``tb/rbc_review_checks.sv``, ``flow/common/review.mk``
     - the RTL and the testbench's review run and the twelve runs of the sign-off list
     - every run passes under the assertions of the third review (Design review, section Third review)
   * - ``check-review-bad``
     - ``flow/common/review.mk``
     - twelve copies of the RTL, each with one fault
     - every fault is reported by the check meant for it

``check-targets`` runs the first six and fails if any of them fails. By default
they read the final layouts in ``build/rbc_bank/final`` and
``build/crieff_rbc/final`` and the sign-off output in ``build/rbc_bank/signoff``
and ``build/crieff_rbc/signoff``. ``CHECK_STAGE`` names a saved stage of the
flow instead (``CHECK_STAGE=3_place``), and ``CHECK_BANK_SIGNOFF``,
``CHECK_TOP_SIGNOFF``, ``CHECK_BANK_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_BANK_SPEF`` and ``CHECK_TOP_SPEF`` point the checks at other files.
``check-workload`` with ``WORKLOAD_TRACE=1`` runs the same tests through a
wrapper of the testbench (``tb/rbc_workload_trace.sv``) that reads the banks'
internals and charges every lost ingress and response cycle of the window to a
stall. The table then ends with the lost cycles by depth and cause. The
wrapper is not part of the sign-off bench, which must not reach inside the
design. ``check-review`` uses a wrapper of its own in the same way.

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

The top's own ports are left out of the flat figures (a false path from every
input but the clock and to every output). Their budgets count from
``at_mean_arrival clk``, which in a flat session would average over every
register of the block, the partitions' included, while the top's own sign-off
run, which judges them, sees only the spine's registers. With the top's ports
left in, the flat session read hold misses of up to 17.9 ps at FF on
``writeback_data``, whose reference register sat in a partition 84 ps after
the spine's clock. The flat figures therefore cover the paths between
registers and SRAMs, across the partitions' pins, at both levels.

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

The figures below are those of release 1.2, from one ``make signoff`` in a
clean clone of the release commit: the partition's whole run rbc_bank-15, the
top's crieff_rbc-16 and the project's own checks after them. Earlier results
are in the run record of each run.

Partition
---------

The partition of rbc_bank-15 ended its whole sign-off run ``SIGNOFF PASS``,
with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record
not applicable (the record was written with ``--record``).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure (rbc_bank-15)
     - Value
     - Limit
   * - Setup, ``func`` SS
     - +34.9 ps
     - 0
   * - Setup, ``func`` TT / FF
     - +135.8 / +185.1 ps
     - 0
   * - Hold, SS / TT / FF
     - +32.6 / +22.4 / +13.8 ps
     - 0
   * - Static drop, VDD / VSS
     - 0.66% / 0.68% (4.74 mV)
     - 1%
   * - Power, TT, workload
     - 60.5 mW
     -
   * - Cells, synthesis / routed
     - 23,608 / 31,255
     - 50,000
   * - Mutants caught, all / control
     - 100% / 95%
     - 85% / 70%

The mutant figures count the extra bench. The sign-off bench alone catches
25 of 30 (83.3%), which is below the bar that a run with ``--release``
applies. Not checked in rbc_bank-15: the DRC deck ran on 45 of the die's 225
windows, and 25,139 markers in rules that stock blocks break too were not
judged.

Top
---

The top of crieff_rbc-16 (on the partition of rbc_bank-15) ended its whole
sign-off run ``SIGNOFF PASS``, with 29 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Figure (crieff_rbc-16)
     - Value
     - Limit
   * - Setup, ``func`` SS / TT / FF
     - +30.0 / +156.0 / +217.4 ps
     - 0
   * - Hold, ``func`` and ``shift``, SS / TT / FF
     - +43.9 / +30.2 / +19.9 ps
     - 0
   * - Static drop, VDD / VSS, from the bumps
     - 1.69% / 1.78%
     - 2%
   * - Power, TT, workload
     - 274.3 mW
     -
   * - Cells, synthesis / routed
     - 49,318 / 64,761
     - 98,000
   * - Die
     - 739.044 x 147.42 um (108,950 um\ :sup:`2`, 5.01 to 1), as released
     - 109,300 um\ :sup:`2`, 4.5 to 5.5
   * - Mutants caught, all / control
     - 96.7% / 90%
     - 85% / 70%
   * - Goals, sign-off seed
     - 1000 lines written and 1000 read per 1000 cycles, no update stall, 12 cycles
     - 1000, 1000, 0, 13

The project's own checks on rbc_bank-15 and crieff_rbc-16: utilization
54.1% and 54.1% at the floorplan, channels 9.990 um, SLVT 17.2%, 4.6% and
12.9% (partition, top alone, block), cells, read-hit latency 12 cycles, the
drop sums 2.36% (VDD) and 2.46% (VSS) against 3%, and flat timing, which
meets setup and hold in both modes at SS and FF with no partition port path
outside the written budgets. The scan shift through all eight chains of both
levels and the four-state check on the RTL and the synthesized netlists pass.
``make check-workload`` fails (``workload`` in ``signoff/pending``), so
``make signoff`` ended with exit status 2: in the release run four of its
sixteen workload runs (seeds 1 to 8) missed 1000 lines per 1000 cycles, and
over seeds 1 to 1000 (run workload-05, same RTL) 507 runs at depth 2 and 474
at depth 4 miss a rate goal or the update-stall goal. Not checked in crieff_rbc-16: the DRC deck
ran on 222 of the die's 1,110 windows and 233,924 markers in stock rules were
not judged.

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
     - the synthesized netlists of e358460, before the response status register had a reset
     - ``FAIL xprop netlist``: ``read_response_status[1:0]`` unknown from the reset to the first read response
   * - ``summary.py`` (workload)
     - a folder with one workload log that has a write figure but no ``BENCH PASS`` line and no other figures
     - ``FAIL workload: 1 of 1 runs failed or lack their figures: ...``
   * - ``summary.py`` (workload)
     - ``tests/cases/workload/missed``: a passing workload log with 993 written, 990 read, 57 stall cycles and a latency of 40; ``make check-workload-cases`` runs it and its good twin (``met``) in every CI run
     - ``FAIL workload: depth2: 1 of 1 workload runs missed a goal: ...``, exit status 1; the twin passes

Not run yet
-----------

- The top's scan shift with a cut chain. The cut was shown at the partition.
- The four-state run on the final (routed) netlists; it ran on the
  synthesized ones.
