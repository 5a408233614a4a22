# Crieff-RBC

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's host interface. Received
64-byte lines enter from the receive packet pipeline on the south edge and stay on the device until the
host reads them through the host-interface controller on the north edge. Consumer-index updates
invalidate consumed lines without writeback, and lines evicted before consumption are written back to
device memory. The cache holds 1024 lines in four 4-way banks with tree pseudo-LRU and SEC-DED on data
and tags. It is built in ASAP7 for one clock of 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, as a spine
(`crieff_rbc`) and four hardened partitions (`rbc_bank`, nine SRAMs each, the east pair mirrored).

![The top: four partitions (grey, SRAMs in blue), the channels between them, the spine and its pin bands (red)](doc/images/crieff_rbc.png)

**Release 1.2** is commit 1ae4c0e. Both levels are signed off: in the release run the partition
`rbc_bank` ended SIGNOFF PASS (28 checks, rbc_bank-15) and the top `crieff_rbc` SIGNOFF PASS
(29 checks, crieff_rbc-16). The figures below come from one `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of that commit with an empty build folder (69 minutes), and from `make handoff` after it.
`make signoff` ended with exit status 2: both levels passed, and every own check passed except
`check-workload`, which then ran eight seeds a depth and failed because four of its sixteen runs missed
1000 lines per 1000 cycles. `make handoff` ended with exit status 0.
The commits after 1ae4c0e add the run records, the regenerated integration tables and documents, the
sign-off figures that `--record` renewed (`runs/signoff.csv`, which only the record check reads), and
from 2170d0d a `check-workload` that runs seeds 1 to 1000 at each of write-queue depths 2 and 4; they
change nothing that the layout flow reads. The workload figures below come from run workload-06
at cb1445e, that check with seeds 1 to 20,000 at each depth and seeds 20,001 to 50,000 at depth 2, on the
RTL of release 1.2 (below, and `workload` in `signoff/pending`). `make signoff` (without `--record`) and `make handoff` in a clean
clone of 8cff6f9 (run rebuild-01) gave both levels' sign-off figures of the release run and the
workload figures of workload-05; `make signoff` ended with exit status 2 on `check-workload` alone and
`make handoff` with exit status 0.

Release 1.2 mends two defects of release 1.1 in the RTL of both levels (below, "Changes from release
1.1"). Release 1.1 (3108a52) and release 1.0 (fb789b0) stay buildable from their commits: a clean
tree, an empty `build/`, and `make signoff`.

## Targets

Timing and power rest on the typical-only SRAM views, so they are estimates. Partition figures are
from rbc_bank-15, top figures from crieff_rbc-16, both from the release run (run records in `runs/`).

| Target (requirements item 11 and the locked goals) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Outline, partition / top | die area <= 21,400 / 109,300 um2; aspect 4.5 to 5.5 | 144.504 x 147.42 um (21,302.8 um2) / 739.044 x 147.42 um (108,949.9 um2), 5.01:1, as released in 1.1 | rbc_bank-15, crieff_rbc-16 | met |
| Setup, partition, sign-off extraction | >= 0 | func +34.9 ps SS, +135.8 TT, +185.1 FF | rbc_bank-15 sign-off | met |
| Hold, partition, func and shift | >= 0 | +32.6 ps SS, +22.4 TT, +13.8 FF | rbc_bank-15 sign-off | met |
| Setup and hold, top, sign-off extraction | >= 0 | func setup +30.0 ps SS, +156.0 TT, +217.4 FF; hold (func and shift) +43.9 / +30.2 / +19.9 ps (SS / TT / FF); shift setup +1,463.6 ps SS | crieff_rbc-16 sign-off | met |
| Setup and hold flat across both levels, sign-off extraction | >= 0, and partition port paths within the written budgets | func SS +44.8 / +32.6 ps, FF +259.5 / +13.8 ps, the same hold in shift; no partition port path outside the budgets | own flat check on rbc_bank-15 and crieff_rbc-16 | met |
| Read-hit latency, every bank | <= 13 cycles | 12 at each bank | sign-off bench, own latency check | met |
| Write lines per 1000 cycles | >= 1000 | 1000 on the sign-off seed; 987 to 1000 over seeds 1 to 50,000 at depth 2 (under 1000 on 11,605 seeds), 990 to 1000 over seeds 1 to 20,000 at depth 4 (on 2,419); the worst figures of these samples, not bounds | sign-off bench; `make check-workload` with more seeds, run workload-06 | missed on 11,605 of 50,000 and 2,419 of 20,000 seeds (`workload`) |
| Read lines per 1000 cycles | >= 1000 | 1000 on the sign-off seed; 997 to 1000 over seeds 1 to 50,000 at depth 2 (under 1000 on 19,411 seeds, 997 on 3 seeds), 998 to 1000 over seeds 1 to 20,000 at depth 4 (under 1000 on 7,916, 998 on 13 seeds); the worst figures of these samples, not bounds | sign-off bench; `make check-workload` with more seeds, run workload-06 | missed on 19,411 of 50,000 and 7,916 of 20,000 seeds (`workload`) |
| Consumer-update stall cycles | 0 | 0 on the sign-off seed; 0 to 7 over seeds 1 to 50,000 at depth 2 (over 0 on 203 seeds, 7 on one seed), 0 to 6 over seeds 1 to 20,000 at depth 4 (over 0 on 88, 6 on one seed); the worst figures of these samples, not bounds | sign-off bench; `make check-workload` with more seeds, run workload-06 | missed on 203 of 50,000 and 88 of 20,000 seeds (`workload`) |
| Utilization at the floorplan, cells and taps | 54% | partition 54.1%, spine 54.1% | own check in the release run | met |
| Channels between partitions | <= 10 um | 9.990 um | own check, crieff_rbc-16 | met |
| SLVT share | <= 32% | partition 17.2%, top alone 4.6%, block 12.9% | own check, rbc_bank-15, crieff_rbc-16 | met |
| Static IR drop per rail | partition 1%, top 2%, sum 3% | partition 0.66% VDD, 0.68% VSS (fed at the top's via stacks); top 1.69% VDD, 1.78% VSS (fed at the bumps); sums 2.36% and 2.46% | sign-off ir, rbc_bank-15 and crieff_rbc-16; own IR-sum check | met |
| Mutants caught, top / partition | 85% of 30, 70% of 20 in control | 29 of 30 and 18 of 20 in control (one proved equivalent) / 30 of 30 (one set aside) and 19 of 20 (one equivalent), with the extra bench | sign-off mutants, crieff_rbc-16 and rbc_bank-15 | met, with the extra bench |
| Coverage, lines and branches | 90% at both levels | partition 99.7% and 99.6%, top 99.8% and 99.8% (with the extra bench) | rbc_bank-15, crieff_rbc-16 | met |
| Cells, partition / top | 50,000 / 98,000 | 23,608 / 49,318 synthesized (31,255 / 64,761 routed) | sign-off size, own check | met |
| Scan shift through every chain | all chains | 8 chains per level pass (988 to 989 flops a chain in the partition, 6,046 to 6,051 at the top) | own check on rbc_bank-15 and crieff_rbc-16 | met |
| Four-state outputs after reset | no unknown control output | none, RTL and synthesized netlists | own check (`make check-xprop`) | met |

The outline's area was fixed at RTL freeze for 54% utilization of the scan-inserted netlists, and its
height of 147.42 um is the one at which the die is about 5:1 (specification, sections "Floorplan" and
"RTL freeze"). Releases 1.1 and 1.2 keep the outlines, pin plan and channels of 1.0, the spine held at
its released width. The chip is assumed to feed the block from bumps 50 um apart on each rail; the
top's grid and the partition's supply sources follow from that (specification, section "Power";
integration notes, section "Power").

## Changes from release 1.1

| Change | Reason |
|---|---|
| A bank's write that could issue but for reads on the data SRAM port holds further reads back: an eviction for any read in T or K, an allocation when reads are in both T and K (specification, Pipeline rules 6 and 8) | a host reading other sets of a bank at every second edge kept that bank's evictions off the port, and then all ingress, for as long as the reads went on (design review D1); the victim now leaves 29 cycles after the evicting line |
| The spine's writeback arbiter picks round robin among all requests and waits for a pick that cannot be granted yet (specification, Writeback arbiter) | a write-through lane waited until no bank had a line pending, 333 to 361 cycles behind a stream of evictions (D2); it now leaves within 6 to 19 cycles |
| The workload check fails when a run misses a rate, stall or latency goal | it printed the misses and passed |

Each defect has a sequence in the extra bench (`tests/crieff_rbc_tags_tb.sv`: `evict_under_reads`,
`through_turn`) that the sign-off runs of both levels run, and `make check-sequences-bad` shows both
failing on the RTL without its mend at write-queue depths 2 and 4. A third new sequence,
`partial_updates`, releases part of each slot's lines from all eight update entries; it catches a
release-engine mutant that no run caught on the new RTL (run record mutants-02).

## What is closed and what is open

Closed:
- Specification, interface, review record and protocol models (`doc/`, `murphi/`); the models pass
  `make model` (16 runs, the pipeline model proving the bound of a granted writeback's wait for its own
  limit). The directed runs of the reviews pass `make check-review`, whose bad inputs
  (`make check-review-bad`, 15) are each reported.
- Findings T3 and T13 of the third review and defects D1 and D2 (design review).
- RTL of both levels, frozen at bd4ccae and changed after freeze for releases 1.1 and 1.2
  (specification, section "RTL freeze"); the sign-off bench's runs and the extra bench's sequences pass
  at both levels and at write-queue depths 2 and 4, and the sign-off seed meets both rate goals.
- `rbc_bank` signed off: rbc_bank-15 ended SIGNOFF PASS (28 checks) in the release run.
- `crieff_rbc` signed off: crieff_rbc-16 ended SIGNOFF PASS (29 checks: slack in both modes at every
  corner, drop from the bumps, DRC, LVS, the constraint audit, mutants and the goals) on the partition of
  rbc_bank-15, at 739.044 x 147.42 um (5.01:1) with the partitions merged once into its GDS.
- Flat timing across both levels: setup and hold met in both modes at SS and FF, and no partition port
  path outside the written budgets.
- The hand-off views and their checks (`make handoff` on the release run: 39 check lines passed and none failed, in 8 minutes) and the
  integration notes, whose tables are generated from that run.
- The scripted ECO stages of both levels (`rbc_bank-eco`, two rounds with useful skew; `top-eco`, setup
  repair against the partition input budgets and hold), and the procedure for a functional ECO
  (top-level implementation, section "Functional ECO").

Open (each in `signoff/pending` with its figures and cause where it is a miss):
- The workload goals on every seed (`workload`): `make check-workload` runs seeds 1 to 1000 at
  write-queue depths 2 and 4 and fails, so `make signoff` ends with exit status 2. On the RTL of
  release 1.2 about half the runs at each depth miss a goal; the targets table gives the worst figures
  over seeds 1 to 50,000 at depth 2 and 1 to 20,000 at depth 4 (run workload-06), which are those of
  these samples and not bounds. The sign-off seed meets every goal, and the read-hit latency is 12 on every run. The writes wait mostly
  for the one-line writeback buffers while the spine assembles one writeback line at a time, so the
  eviction regime stays at 163 lines per 1000 cycles; the reads wait at issue behind writes; an update
  is refused while all eight update entries wait for invalidates, which launch only in cycles in which
  their bank launches no read. A second writeback assembly register and invalidates that launch beside
  reads are the next steps.
- Mutant scores by the design's own bench alone: both levels reach the bars only with the extra bench.
  The sign-off command notes 83.3% of all mutants and 80.0% in control by the sign-off bench alone at
  each level, under the 85% that a run with `--release` applies. Survivors without a better test:
  top mutants 10 (bank 2's read-queue entry 0 reloaded at tail 2, which
  only makes an older read wait longer), 94 (bank 3's responses overdue after 8 cycles instead of 16,
  within the port bounds) and 100 (a release command keeping the last read's tag, equivalent at the
  ports), and partition mutant 104 (stage K's term of the pipeline's set-busy compare); run records
  mutants-01 and mutants-02.
- Checked only in part: the DRC deck runs on a share of each die's windows, and markers of the rules that
  stock blocks break are counted, not judged; the partition's rtl check proves part of its compare points
  and simulates the rest.
- Weaknesses written down rather than fixed: the partition's ECO finds changed nets by cell name and
  master only and does not stop on router violations after its reroute, and the top ECO's last hold pass
  looks at 200 paths a group (implementation notes); the hand-off SDC carries the SS reference pin only,
  and the top has no timing model of `shift` (integration notes, "Open items"); the comparison of the
  merged GDS with the stock one was made by a script that is not kept. The top's hold repair against the
  partitions' budgets costs about 2,800 cells of hold buffers (top-level implementation, "Hold against
  the partition budgets"). The allocation's port wait of defect D1 has no directed test of its own; the
  workload runs and the sequences pass with it.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the partition's flow through global placement
with an equivalence proof of its netlist, the early constraint checks of both levels, the floorplan
check, the extra bench's sequences at write-queue depth 4, and the bad inputs of the hand-off checks,
the workload summary and the sequences, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (clean clone at 3fa8945 with an empty HOME: 11 passed, 0 failed, in 19 minutes) |
| `make signoff` | every level from RTL to GDS, its whole sign-off run and the project's own checks (69 minutes in the release run and 161 in rebuild-01, most of it in the top's sign-off run); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make rbc_bank-final rbc_bank-views` | the partition to GDS and its timing views (a few minutes) |
| `make top-final` | the top to GDS with the partitions merged (a few minutes) |
| `make check-targets check-flat check-scan check-xprop check-workload` | the project's own sign-off checks |
| `make check-workload-cases` | the workload summary on a passing log that misses every goal, which must fail, and on one that meets them (also in CI) |
| `make check-sequences`, `check-sequences-bad` | the extra bench's runs and sequences on the RTL (`SEQUENCE_DEPTH=4` for the other write-queue depth), and the sequences of defects D1 and D2 on the RTL without their mends, which must report them |
| `make check-review check-review-bad` | the directed runs of the third and fourth reviews under their assertions, and the faults that each check must report |
| `make handoff` | the views for chip integration in `build/handoff`, from the final layouts and both levels' sign-off runs, with their checks (integration notes) |
| `make handoff-checks-bad` | the hand-off GDS and LEF checks and the top's GDS merge on small bad inputs, which must fail, and on a good one, which must pass (also in CI) |
| `make integration-figures` | the integration notes' tables in `doc/integration/`, from `build/handoff` |
| `make model` | the message and pipeline models (about 9 minutes, outside CI) |
| `make check-workload WORKLOAD_TRACE=1` | the workload at depths 2 and 4 with the loss trace, which charges each lost cycle to its cause (`WORKLOAD_SEED_COUNT` sets the seeds a depth, 1000 by default; about 9 minutes) |
| `signoff run signoff/NAME.toml` | the whole sign-off run of one level |

`make signoff` prints each sign-off check's line and each level's verdict (`SIGNOFF PASS rbc_bank: ...`,
then the top's), and then the project's own checks, a `PASS` or `FAIL` line for each figure. It exits
with status 0 when both runs end `SIGNOFF PASS` or `SIGNOFF OPEN` and every own check passes. A level's
`SIGNOFF FAIL` stops it with status 2 before the own checks. A failing own check ends it with status 2
after the other own checks have run, also when that miss is listed in `signoff/pending`. In the release
run it printed `SIGNOFF PASS` for both levels and `PASS` lines for every own check but
`check-workload`, whose `FAIL workload` line named the four of its sixteen runs that missed a rate goal,
and exited with status 2. With seeds 1 to 1000 a depth, the `FAIL workload` lines give for each depth
the number of runs that miss a goal and how many miss each goal.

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
