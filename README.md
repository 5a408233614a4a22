# Crieff-RBC

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's host interface. Received
64-byte lines enter from the receive packet pipeline on the south edge and stay on the device until the
host reads them through the host-interface controller on the north edge. Consumer-index updates
invalidate consumed lines without writeback, and lines evicted before consumption are written back to
device memory. The cache holds 1024 lines in four 4-way banks with tree pseudo-LRU and SEC-DED on data
and tags. It is built in ASAP7 for one clock of 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, as a spine
(`crieff_rbc`) and four hardened partitions (`rbc_bank`, nine SRAMs each, the east pair mirrored).

![The top: four partitions (grey, SRAMs in blue), the channels between them, the spine and its pin bands (red)](doc/images/crieff_rbc.png)

**Release 1.0.** The partition `rbc_bank` is signed off: its whole sign-off run rbc_bank-10 ended
SIGNOFF PASS (28 checks). The top `crieff_rbc` is not signed off: its whole run crieff_rbc-11 ended
SIGNOFF OPEN, with 28 checks passed and only the read goal open (999 lines per 1000 cycles against
1000), which stands in `signoff/pending` after three attempts. The flat check across both levels also
stands open there: flat setup and hold are met, but 116 partition port paths lie outside the
partition's written hold budget, by at most 4.9 ps. Release 1.0 is commit fb789b0;
the commit after it names the release in this paragraph and changes nothing else. Its layouts were built from an empty build folder, the partition at b7c726c (RTL 21d086f,
flow 9505fff) and the top at 1325ced, and the sign-off runs, own checks and `make handoff` ran on them at
f9bae13 to 5457283; the commits after those change only documents, the hand-off tables' generator and
the top's sign-off job count, not what the flow or the sign-off reads. The figures below are from those
runs.

## Targets

Timing and power rest on the typical-only SRAM views, so they are estimates. Partition figures are
from rbc_bank-10, top figures from crieff_rbc-11 (run records in `runs/`).

| Target (requirements item 11 and the locked goals) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Outline, partition / top | die area <= 21,400 / 109,300 um2; aspect 4.5 to 5.5 | 144.504 x 147.42 um (21,302.8 um2) / 739.044 x 147.42 um (108,950 um2), 5.01:1 | rbc_bank-10, crieff_rbc-11 | met |
| Setup, partition, sign-off extraction | >= 0 | func +0.8 ps SS, +135.3 TT, +200.7 FF | rbc_bank-10 sign-off | met, thin at SS |
| Hold, partition, func and shift | >= 0 | +33.5 ps SS, +21.1 TT, +13.2 FF | rbc_bank-10 sign-off | met |
| Setup and hold, top, sign-off extraction | >= 0 | func setup +16.2 ps SS, +136.4 TT, +201.3 FF; hold func +42.9 / +30.1 / +19.9 ps, shift +40.0 / +27.6 / +19.6 ps (SS / TT / FF) | crieff_rbc-11 sign-off | met |
| Setup and hold flat across both levels, sign-off extraction | >= 0, and partition port paths within the written budgets | func SS +0.6 / +33.5 ps, FF +204.3 / +13.2 ps, the same hold in shift; 116 port paths outside the budgets at SS, by at most 4.9 ps | own flat check on rbc_bank-10 and crieff_rbc-11 | timing met; budgets open (`flat_timing`) |
| Read-hit latency, every bank | <= 13 cycles | 12 at each bank | crieff_rbc-11 bench, own latency check | met |
| Write lines per 1000 cycles | >= 1000 | 1000 on the sign-off seed; 994 to 1000 over eight seeds at depth 2, 996 to 1000 at depth 4 | sign-off bench, `make check-workload` (RTL b523385) | met on the sign-off seed, not on every seed |
| Read lines per 1000 cycles | >= 1000 | 999 (999 to 1000 over eight seeds at depths 2 and 4) | sign-off bench, `make check-workload` | open (`goals`) |
| Consumer-update stall cycles | 0 | 0 on every seed at depths 2 and 4 | sign-off bench, `make check-workload` | met |
| Utilization at the floorplan, cells and taps | 54% | partition 54.4%, spine 54.1% | own check, rbc_bank-10, crieff_rbc-11 | met |
| Channels between partitions | <= 10 um | 9.990 um | own check, crieff_rbc-11 | met |
| SLVT share | <= 32% | partition 15.9%, top alone 6.6%, block 12.8% | own check, rbc_bank-10, crieff_rbc-11 | met |
| Static IR drop per rail | partition 1%, top 2%, sum 3% | partition 0.66% VDD, 0.68% VSS (fed at the top's via stacks); top 1.70% VDD, 1.79% VSS (fed at the bumps); sums 2.36% and 2.47% | sign-off ir, rbc_bank-10 and crieff_rbc-11; own IR-sum check | met |
| Mutants caught, top / partition | 85% of 30, 70% of 20 in control | 26 of 30 and 15 of 20 / 26 of 30 and 16 of 20; nine survivors at the top have no better test yet | sign-off mutants, crieff_rbc-11 and rbc_bank-10 | met |
| Coverage, lines and branches | 90% at both levels | passed at both levels | rbc_bank-10, crieff_rbc-11, CI | met |
| Cells, partition / top | 50,000 / 98,000 | 24,325 / 49,426 synthesized (31,393 / 63,795 routed) | sign-off size, own check | met |
| Scan shift through every chain | all chains | 8 chains per level pass (987 to 988 flops a chain in the partition, 6,039 to 6,044 at the top) | own check on rbc_bank-10 and crieff_rbc-11 | met |
| Four-state outputs after reset | no unknown control output | none, RTL and synthesized netlists | own check (`make check-xprop`) | met |

The outline's area was fixed at RTL freeze for 54% utilization of the scan-inserted netlists, and its
height of 147.42 um is the one at which the die is about 5:1 (specification, sections "Floorplan" and
"RTL freeze"). The chip is assumed to feed the block from bumps 50 um apart on each rail; the top's grid
and the partition's supply sources follow from that (specification, section "Power"; integration notes,
section "Power").

## What is closed and what is open

Closed:
- Specification, interface, review record and protocol models (`doc/`, `murphi/`); the models pass
  `make model`. The third review of the specification (design review, section "Third review") led to no
  RTL change; every port-level finding has a directed test or assertion (`make check-review`).
- RTL of both levels, frozen at bd4ccae and changed in the bank after freeze for the rate goals; the
  self-checking testbench's runs pass in the sign-off command at both levels, including a writeback
  receiver with a credit latency of 1 to 4 cycles.
- `rbc_bank` at 144.504 x 147.42 um to GDS and views (slow, fast and typical, each written in a session
  of its own, with `scan_enable` free), signed off: rbc_bank-10 ended SIGNOFF PASS, and the partition
  rebuilt from an empty build folder gave the same figures and passed again, its record check included.
- `crieff_rbc` at 739.044 x 147.42 um (5.01:1) to GDS with the partitions merged once (the GDS check
  finds no cell below `rbc_bank` with its shapes twice), whose whole sign-off run crieff_rbc-11 passed 28 checks (slack in both modes at every corner, drop from the bumps, DRC, LVS, the constraint audit, mutants) with only the read goal open.
- The top's hold in shift mode from `scan_enable`, short by 3.9 ps in crieff_rbc-09, is met at every
  corner since the scripted hold ECO stage on the routed database (+19.6 ps at FF in crieff_rbc-11).
- The partition's port budgets, derived again from the four placed contexts: the flat check's listing
  fell from 545 port paths to 116, by at most 4.9 ps.
- The top's supply grid, designed from the drop analysis at placement (`make top-grid-drop`): M8 pairs
  at 5.4 um straddling the partitions' centre line, M9 straps of 4.0 um, spine M5 at 2.7 um; the outer
  partitions' clock nets carry a non-default rule on M6 and M7.
- The hand-off views (`make handoff` on rbc_bank-10 and crieff_rbc-11, 1,211 s, every check passed),
  among them SDC of both modes that no longer need the sign-off command's procedures, and the integration
  notes with their tables written from those views.
- The scripted ECO stages of both levels (`rbc_bank-eco`, two rounds with useful skew; `top-eco`, hold),
  and the procedure for a functional ECO (top-level implementation, section "Functional ECO").

Open (the first two stand in `signoff/pending` with their figures and causes):
- The read goal: 999 lines per 1000 cycles on the sign-off seed, 999 to 1000 over eight seeds, after three
  attempts (`crieff_rbc:goals:bench_read_lines_per_kilocycle`); writes reach 1000 on the sign-off seed
  but 994 to 1000 over eight seeds (run records workload-01 to workload-03).
- 116 port paths of the inner partitions' return lane outside the partition's written hold budget at
  SS, by at most 4.9 ps, although flat setup and hold are met (`flat_timing`). The top's hold repair
  counts the partitions' outputs from their views, not from the budget.
- The response merge can hold one bank's response while the other banks owe more (`+test=review_merge`
  fails as a listed miss), and the wait of a granted writeback for the return lane has no proven bound
  (design review, section "Third review"). The eviction regime runs at 163 lines per 1000 cycles (one-line
  writeback buffer); it is not a target.
- Nine mutants survive at the top (four of 30, five of 20 in control) and eight in the partition (four and four); the
  scores pass their bars, but the survivors have no better test yet (run records crieff_rbc-11 and
  rbc_bank-10).
- Checked only in part: the DRC deck runs on a share of each die's windows (45 of 225 in the partition),
  and markers of the rules that stock blocks break are counted, not judged (25,935 in rbc_bank-10); the
  partition's rtl check took 2,980 of 24,822 compare points from 20,000 random cycles rather than a
  proof. The partition's setup margin at SS is 0.8 ps.
- Weaknesses that the pre-release review found and that are written down rather than fixed: the
  partition's ECO finds changed nets by cell name and master only and does not stop on router violations
  after its reroute, and the top ECO's last hold pass looks at 200 paths a group (implementation notes);
  the hand-off SDC carries the SS reference pin only, and the top has no timing model of `shift`
  (integration notes, "Open items"); the comparison of the merged GDS with the stock one was made by a
  script that is not kept; `make signoff` has not been run as one command from a clean checkout, but its
  stages ran one by one from an empty build folder in this release's runs.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the partition's flow through global placement
with an equivalence proof of its netlist, the early constraint checks of both levels, the floorplan
check and the hand-off checks' bad inputs, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (clean clone at df5c86f: 8 passed, 0 failed, in 39 minutes beside a sign-off run) |
| `make signoff` | every level from RTL to GDS, its whole sign-off run and the project's own checks (about three and a half hours, most of it in the two sign-off runs) |
| `make rbc_bank-final rbc_bank-views` | the partition to GDS and its timing views (about 15 minutes) |
| `make top-final` | the top to GDS with the partitions merged (about 15 minutes) |
| `make check-targets check-flat check-scan check-xprop check-workload` | the project's own sign-off checks |
| `make check-review check-review-bad` | the third review's directed runs under their assertions, and the faults that each check must report |
| `make handoff` | the views for chip integration in `build/handoff`, from the final layouts and both levels' sign-off runs, with their checks (integration notes) |
| `make handoff-checks-bad` | the hand-off GDS and LEF checks and the top's GDS merge on small bad inputs, which must fail, and on a good one, which must pass (also in CI) |
| `make integration-figures` | the integration notes' tables in `doc/integration/`, from `build/handoff` |
| `make model` | the message and pipeline models (about 9 minutes, outside CI) |
| `signoff run signoff/NAME.toml` | the whole sign-off run of one level |

Runs repeat exactly at a fixed thread count: the stages record `THREADS` (6 by default, 4 for the top)
among their inputs. The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, KLayout, Verilator, rumur (for
`make model`) and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
with their versions and the steps they run. `build/` may be a link to a folder on a large disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/`, `bank/`, `spine/`, and the top |
| `models/` | simulation models of the three SRAMs with the kit's pins, and of the clock gate cell |
| `tb/` | the top-level testbench and its reference model |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and hand-off scripts of each level |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | CI runner, floorplan check, the target checks, flat timing, scan shift, workload table, the top's GDS merge, hand-off checks |
| `murphi/` | protocol and pipeline models |
| `doc/` | specification, interface, design review, implementation notes of each level, sign-off checks, integration notes |
| `runs/` | the run table, run records and the sign-off figures |
