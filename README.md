# Crieff-RBC

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's host interface. Received
64-byte lines enter from the receive packet pipeline on the south edge and stay on the device until the
host reads them through the host-interface controller on the north edge. Consumer-index updates
invalidate consumed lines without writeback, and lines evicted before consumption are written back to
device memory. The cache holds 1024 lines in four 4-way banks with tree pseudo-LRU and SEC-DED on data
and tags. It is built in ASAP7 for one clock of 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, as a spine
(`crieff_rbc`) and four hardened partitions (`rbc_bank`, nine SRAMs each, the east pair mirrored).

![Routed top level: the four partitions and the spine](doc/images/crieff_rbc.png)

The design is **not signed off**. The RTL was frozen at bd4ccae, and the bank's pipeline and return lane
changed after freeze at b523385 for the workload's rate (run record workload-02); no layout has been made
from that RTL yet. The partition `rbc_bank` was signed off on the frozen RTL: its whole sign-off run
(rbc_bank-08, layout of 3767b0d) ended SIGNOFF PASS. The top
`crieff_rbc` (crieff_rbc-07, layout of 3767b0d) went through a whole sign-off run that ended SIGNOFF FAIL:
26 checks passed, and size, ir and goals failed. Those three misses are listed in `signoff/pending`, which
was written while the run went, so the run did not read them; a later run of size and ir alone read both
as open, and no whole run has been made since. Figures
below come from the runs that each row names, all on the frozen RTL; the README was last updated after
that run, in the commit that adds its record (runs/crieff_rbc-07.rst).

## Targets

Timing and power rest on the typical-only SRAM views, so they are estimates.

| Target (requirements item 11 and the locked goals) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, partition, sign-off extraction | >= 0 | func +21.8 ps SS, +159.9 TT, +228.8 FF | rbc_bank-08 sign-off | met |
| Hold, partition, func and shift | >= 0 | +33.8 ps SS, +22.9 TT, +14.3 FF | rbc_bank-08 sign-off | met |
| Setup and hold, top, sign-off extraction | >= 0 | func setup +5.1 ps (SS), hold +10.8 ps (FF); shift hold +7.3 ps (FF) | crieff_rbc-07 sign-off | met |
| Setup and hold flat across both levels, sign-off extraction | >= 0 | func SS +14.7 / +28.6 ps, FF +228.7 / +10.8 ps; shift hold +28.6 (SS) / +10.8 (FF) ps | own flat check on rbc_bank-08 and crieff_rbc-07 | met; 515 partition port paths lie outside the written budgets (open) |
| Read-hit latency, every bank | <= 13 cycles | 12 at each bank | bench `test=latency` and `test=workload` (bd4ccae) | met |
| Write lines per 1000 cycles | >= 1000 | 1000 (994 to 1000 over eight seeds at depth 2, 996 to 1000 at depth 4) | bench `test=workload`, `make check-workload` (b523385) | met in the sign-off seed, not on every seed |
| Read lines per 1000 cycles | >= 1000 | 999 (999 to 1000 over eight seeds at depths 2 and 4) | bench `test=workload`, `make check-workload` (b523385) | open |
| Consumer-update stall cycles | 0 | 0 on every seed at depths 2 and 4 | bench `test=workload` (bd4ccae) | met |
| Utilization at the floorplan | 54% | partition 53.8%, spine 54.4% | own check, rbc_bank-08, crieff_rbc-07 | met |
| Channels between partitions | <= 10 um | 9.990 um | own check, crieff_rbc-07 | met |
| SLVT share | <= 32% | partition 16.1%, top alone 6.7%, block 12.9% | own check, rbc_bank-08, crieff_rbc-07 | met |
| Static IR drop per rail, both levels | <= 3% (partition 1%, top 2%) | partition 0.35%; top VDD 2.64%, VSS 1.51%; sum VDD 2.99%, VSS 1.86% | sign-off ir and own sum | sum met; the top's VDD share (2%) open |
| Mutants caught, top / partition | 85% of 30, 70% of 20 in control | 26 and 17 / 26 and 16 | crieff_rbc-07 and rbc_bank-08 sign-off | met |
| Coverage, lines and branches | 90% at both levels | passed at both levels | sign-off runs and CI | met |
| Cells, partition / top | 50,000 / 32,000 (sign-off allows 1.5 times the plan) | 23,380 / 49,302 synthesized (30,320 / 63,636 routed) | sign-off size, own check | top open |
| Scan shift through every chain | all chains | 8 chains per level pass | own check on both sign-off netlists | met |

The partition's outline is 160.92 x 132.84 um (21,376.6 um2) and the die 817.128 x 132.84 um
(108,547.3 um2), both fixed at RTL freeze for 54% utilization. The die is 6.15:1 against the
requirements' 5:1, because the spine holds 16,733 flops where the plan estimated 6,000 for its own logic
and the neighbours fix the height (specification, sections "Floorplan" and "RTL freeze").

## What is closed and what is open

Closed:
- Specification, interface, review record and protocol models (`doc/`, `murphi/`); the models pass
  `make model`.
- RTL of both levels, frozen at bd4ccae and changed in the bank after freeze for the rate goals; the
  self-checking testbench has twelve runs in the sign-off command (results in the tables below).
- `rbc_bank` to GDS and views (slow, fast and typical, each written in a session of its own), with a
  whole sign-off run that ended SIGNOFF PASS (rbc_bank-08).
- `crieff_rbc` to GDS with the partitions merged, through a whole sign-off run (crieff_rbc-07) in which
  timing, electrical, logic, crossings, power, routing, DRC, LVS, mutants and levels passed.
- Flat timing across both levels on the sign-off extraction (setup and hold met); scan shift through
  every chain of both levels; the target scripts in `make signoff`, of which utilization, channels, SLVT,
  IR sum, latency and the four-state check pass and the cell count fails at the top.
- The reset synchronizer's crossing check (sign-off `crossings` at the top).

Open (the first four stand in `signoff/pending` with their figures):
- The top's cell count: 49,302 synthesized cells against the 48,000 that the sign-off command allows
  over the limits' 32,000 (63,636 routed); the spine holds 16,733 flops (`crieff_rbc:size:cells`, `cells`).
- The top's static drop on VDD: 2.64% at the partitions' supply terminals against its 2% share; the
  sum with the partition's 0.35% is within the 3% per rail (`crieff_rbc:ir:drop/VDD`).
- The read goal: 999 lines per 1000 cycles in the sign-off bench, 999 to 1000 over eight seeds
  (`crieff_rbc:goals:bench_read_lines_per_kilocycle`); writes reach 1000 in the sign-off seed but 994
  to 1000 over eight seeds, and depth 4 does not close either on every seed. The lost cycles come from
  bursts of evictions and bursts of reads to one bank (run record workload-02).
- 515 partition port paths outside the partition's written budgets in the flat check at SS, although
  flat setup and hold are met (`flat_timing`).
- A whole top sign-off run that reads the pending list (expected verdict OPEN), not made.
- Layouts of both levels from the RTL of b523385, and their sign-off runs.
- From the third review of the specification (design review, section "Third review"): the response
  merge can hold one bank's response while the other banks owe more (`+test=review_merge` fails
  as a listed miss), the wait of a granted writeback for the return lane has no proven bound, the
  rate at depths 2 to 4, and a pipeline model that chooses the way at issue.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the partition's flow through global placement
with an equivalence proof of its netlist, the early constraint checks of both levels and the floorplan
check, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, about 19 minutes on 15 cores (clean clone at de9e964: 7 passed, 0 failed) |
| `make signoff` | every level from RTL to GDS, its whole sign-off run and the project's own checks (about three hours) |
| `make rbc_bank-final rbc_bank-views` | the partition to GDS and its timing views |
| `make top-final` | the top to GDS with the partitions merged |
| `make check-targets check-flat check-scan check-xprop check-workload` | the project's own sign-off checks |
| `make check-review check-review-bad` | the third review's directed runs under their assertions, and the faults that each check must report |
| `make handoff` | the views for chip integration in `build/handoff`, from the final layouts, with their checks (integration notes) |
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
| `scripts/` | CI runner, floorplan check, the target checks, flat timing, scan shift, workload table, hand-off checks |
| `murphi/` | protocol and pipeline models |
| `doc/` | specification, interface, design review, implementation notes of each level, sign-off checks, integration notes |
| `runs/` | the run table, run records and the sign-off figures |
