# Crieff-RBC

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's host interface. Received
64-byte lines enter from the receive packet pipeline on the south edge and stay on the device until the
host reads them through the host-interface controller on the north edge. Consumer-index updates
invalidate consumed lines without writeback, and lines evicted before consumption are written back to
device memory. The cache holds 1024 lines in four 4-way banks with tree pseudo-LRU and SEC-DED on data
and tags. It is built in ASAP7 for one clock of 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, as a spine
(`crieff_rbc`) and four hardened partitions (`rbc_bank`, nine SRAMs each, the east pair mirrored).

![The top: four partitions (grey cells, blue SRAMs), channels, the spine and its pin bands (red)](doc/images/crieff_rbc.png)

The design is **not signed off**. Both levels were laid out at an outline of about 5:1 from the RTL of
21d086f (the RTL frozen at bd4ccae, with the bank change b523385 made after freeze for the workload's
rate) with the flow of 0b59463 and 8c4ad63. The partition `rbc_bank` passed its whole sign-off run
(rbc_bank-09: SIGNOFF PASS, 28 checks). The top `crieff_rbc` has not had a whole run at this outline:
its run crieff_rbc-09 (every check but `drc` and `mutants`, layout of 8c4ad63) fails `slack` on the hold
of seven paths from `scan_enable` in shift mode (-3.9 ps at FF), and had not finished its last checks
when this README was written. The figures below come from the runs that each row names; the README was
last updated in the commit that adds the record of crieff_rbc-09.

## Targets

Timing and power rest on the typical-only SRAM views, so they are estimates.

| Target (requirements item 11 and the locked goals) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Outline, partition / top | die area <= 21,400 / 109,300 um2; aspect 4.5 to 5.5 | 144.504 x 147.42 um (21,302.8 um2) / 738.126 x 147.42 um (108,815.5 um2), 5.01:1 | rbc_bank-09, crieff_rbc-09 | met |
| Setup, partition, sign-off extraction | >= 0 | func +21.6 ps SS, +153.5 TT, +201.0 FF | rbc_bank-09 sign-off | met |
| Hold, partition, func and shift | >= 0 | +36.2 ps SS, +23.4 TT, +14.0 FF | rbc_bank-09 sign-off | met |
| Setup and hold, top, sign-off extraction | >= 0 | func setup +33.1 ps SS, +151.8 TT, +208.2 FF; func hold +20.0 ps (FF); shift hold -3.9 ps (FF), -0.1 ps (TT) on 7 paths from `scan_enable` | crieff_rbc-09 sign-off | shift hold open |
| Setup and hold flat across both levels, sign-off extraction | >= 0 | func SS +21.5 / +36.2 ps, FF +227.8 / +14.0 ps; shift hold +36.2 (SS) / +14.0 (FF) ps | own flat check on rbc_bank-09 and crieff_rbc-09 | met; 545 partition port paths lie outside the written budgets (open) |
| Read-hit latency, every bank | <= 13 cycles | 12 at each bank | crieff_rbc-09 bench, own latency check | met |
| Write lines per 1000 cycles | >= 1000 | 1000 (994 to 1000 over eight seeds at depth 2, 996 to 1000 at depth 4) | bench `test=workload`, `make check-workload` (b523385) | met in the sign-off seed, not on every seed |
| Read lines per 1000 cycles | >= 1000 | 999 (999 to 1000 over eight seeds at depths 2 and 4) | bench `test=workload`, `make check-workload` (b523385) | open |
| Consumer-update stall cycles | 0 | 0 on every seed at depths 2 and 4 | bench `test=workload` (b523385) | met |
| Utilization at the floorplan | 54% | partition 54.0%, spine 54.4% | own check, rbc_bank-09, crieff_rbc-09 | met |
| Channels between partitions | <= 10 um | 9.990 um | own check, crieff_rbc-09 | met |
| SLVT share | <= 32% | partition 16.0%, top alone 4.6%, block 12.1% | own check, rbc_bank-09, crieff_rbc-09 | met |
| Static IR drop per rail | partition 1%, top 2%, sum 3% | partition 0.66% VDD, 0.68% VSS (fed at the top's via stacks); top 1.69% VDD, 1.94% VSS (fed at the bumps); sum 2.35% and 2.62% | sign-off ir, rbc_bank-09 and crieff_rbc-09 | met |
| Mutants caught, top / partition | 85% of 30, 70% of 20 in control | 26 and 15 / 26 and 16 | function runs at fd58bd5 (top), rbc_bank-09 (partition) | met |
| Coverage, lines and branches | 90% at both levels | passed at both levels | rbc_bank-09, crieff_rbc-09, CI | met |
| Cells, partition / top | 50,000 / 98,000 | 23,448 / 49,184 synthesized (30,635 / 63,605 routed) | sign-off size, own check | met |
| Scan shift through every chain | all chains | 8 chains per level pass (987 to 988 flops a chain in the partition, 6,039 to 6,044 at the top) | own check on rbc_bank-09 and crieff_rbc-09 | met |

The outline's area was fixed at RTL freeze for 54% utilization of the scan-inserted netlists, and its
height of 147.42 um is the one at which the die is about 5:1 (specification, sections "Floorplan" and
"RTL freeze"). The chip is assumed to feed the block from bumps 50 um apart on each rail; the top's grid
and the partition's sources follow from that (specification, section "Power").

## What is closed and what is open

Closed:
- Specification, interface, review record and protocol models (`doc/`, `murphi/`); the models pass
  `make model`. The third review of the specification (design review, section "Third review") led to no
  RTL change; every port-level finding has a directed test or assertion (`make check-review`).
- RTL of both levels, frozen at bd4ccae and changed in the bank after freeze for the rate goals; the
  self-checking testbench's runs pass in the sign-off command at both levels, including a writeback
  receiver with a credit latency of 1 to 4 cycles.
- `rbc_bank` at 144.504 x 147.42 um to GDS and views (slow, fast and typical, each written in a session
  of its own), with a whole sign-off run that ended SIGNOFF PASS (rbc_bank-09), its IR fed at the top's
  via stacks.
- `crieff_rbc` at 738.126 x 147.42 um (5.01:1) to GDS with the partitions merged; in crieff_rbc-09 the
  checks lock, design, bench, coverage, size, placement, structure, crossings, grid, equiv, rtl, lvs,
  electrical, parasitics, corners, macros, routing, gatesim, power and ir (from the bumps) passed.
- The top's supply grid, designed from the drop analysis at placement (`make top-grid-drop`): M8 pairs
  at 5.4 um straddling the partitions' centre line, M9 straps of 4.0 um, spine M5 at 2.7 um.
- The outer partitions' clock nets carry a non-default rule on M6 and M7 (five times the least width,
  which the kit allows where twice is barred, and twice the spacing).
- The functional path from `scan_in[0]` into `u_bank0`, the worst of crieff_rbc-07 (+5.1 ps), is no longer
  among the worst paths: the worst functional setup path of crieff_rbc-09 has +33.1 ps, so no exception
  was needed.
- The hand-off views (`make handoff`) and the integration notes, built and checked on the previous
  outline (doc/integration.rst); their tables are to be generated again from the new layouts.

Open (the first two stand in `signoff/pending` with their figures):
- The read goal: 999 lines per 1000 cycles in the sign-off bench, 999 to 1000 over eight seeds
  (`crieff_rbc:goals:bench_read_lines_per_kilocycle`); writes reach 1000 in the sign-off seed but 994
  to 1000 over eight seeds. The lost cycles come from bursts of evictions and bursts of reads to one bank
  (run record workload-02).
- 545 partition port paths outside the partition's written budgets in the flat check at SS, although
  flat setup and hold are met (`flat_timing`); they lie on the inner partitions, whose registers are
  clocked 13 to 18 ps before the outer ones', on the hold side of the return lane and credits.
- The top's hold in shift mode: seven paths from `scan_enable` to `u_config` registers miss by up to
  3.9 ps at FF (crieff_rbc-09, `crieff_rbc:slack:hold/shift/FF`). Sign-off counts shift mode's port budgets
  from another register than the layout's functional timing does, and the layout repairs hold in
  functional mode only; a routed repair in shift mode is the next step.
- A whole top sign-off run at this outline (its DRC deck alone took about 1.5 hours in crieff_rbc-07).
- The response merge can hold one bank's response while the other banks owe more (`+test=review_merge`
  fails as a listed miss), and the wait of a granted writeback for the return lane has no proven bound
  (design review, section "Third review").

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the partition's flow through global placement
with an equivalence proof of its netlist, the early constraint checks of both levels, the floorplan
check and the hand-off checks' bad inputs, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, about 27 minutes on 15 cores beside other runs (clean clone at 16a3feb: 7 passed, 0 failed) |
| `make signoff` | every level from RTL to GDS, its whole sign-off run and the project's own checks (about three hours) |
| `make rbc_bank-final rbc_bank-views` | the partition to GDS and its timing views |
| `make top-final` | the top to GDS with the partitions merged |
| `make check-targets check-flat check-scan check-xprop check-workload` | the project's own sign-off checks |
| `make check-review check-review-bad` | the third review's directed runs under their assertions, and the faults that each check must report |
| `make handoff` | the views for chip integration in `build/handoff`, from the final layouts, with their checks (integration notes) |
| `make handoff-checks-bad` | the hand-off GDS and LEF checks and the top's GDS merge on small bad inputs, which must fail, and on a good one, which must pass (also in CI) |
| `make integration-figures` | the integration notes' tables in `doc/integration/`, from `build/handoff` |
| `make model` | the message and pipeline models (about 9 minutes, outside CI) |
| `signoff run signoff/NAME.toml` | the whole sign-off run of one level |

Runs repeat exactly at a fixed thread count: the stages record `THREADS` (6 by default, 4 for the top)
among their inputs. The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Verilator, rumur (for `make model`) and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions. `build/` may be a link to a folder on a large disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `bank/`, `spine/`, and the top |
| `models/` | simulation models of the three SRAMs with the kit's pins, and of the clock gate cell |
| `tb/` | the top-level testbench and its reference model |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, scan, clock tree and routing scripts of each level |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI runner, floorplan check, the target checks, flat timing, scan shift, workload table, the top's GDS merge, hand-off checks |
| `murphi/` | protocol and pipeline models |
| `doc/` | specification, interface, design review, implementation notes of each level, sign-off checks, integration notes |
| `runs/` | the run table, run records and the sign-off figures |
