# Crieff-RBC

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's host interface. Received
64-byte lines enter from the receive packet pipeline on the south edge and stay on the device until the
host reads them through the host-interface controller on the north edge. Consumer-index updates
invalidate consumed lines without writeback, and lines evicted before consumption are written back to
device memory. The cache holds 1024 lines in four 4-way banks with tree pseudo-LRU and SEC-DED on data
and tags. It is built in ASAP7 for one clock of 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, as a spine
(`crieff_rbc`) and four hardened partitions (`rbc_bank`, nine SRAMs each, the east pair mirrored).

![The top: four partitions (grey, SRAMs in blue), the channels between them, the spine and its pin bands (red)](doc/images/crieff_rbc.png)

**Release 1.1.** Both levels are signed off: in the release run the partition `rbc_bank` ended SIGNOFF PASS (28 checks, rbc_bank-12) and the top `crieff_rbc` SIGNOFF PASS (29 checks, crieff_rbc-12), with the read and write goals met on the sign-off seed. The project's own checks ran after them (see below). Release 1.1 is commit 0b01e71; the commits after it add the run
records, the renewed sign-off figures (`runs/signoff.csv`, which only the record check reads) and
documents, and change nothing that the flow reads. Its figures come from one `make signoff SIGNOFF_FLAGS=--record` in a clean clone of that
commit with an empty build folder (2 hours 34 minutes), and from `make handoff` after it. `make signoff` ended with exit status 0: both levels SIGNOFF PASS and every own check passed. `make handoff` ended with exit status 2 on one model arc (below): 136 of its check lines passed, and the two that failed are that arc at SS and TT.

Release 1.1 changes the read-return and writeback path of both levels (below, "Changes from release
1.0"). Release 1.0 (fb789b0) signed off the partition and left the top open on the read goal.

## Targets

Timing and power rest on the typical-only SRAM views, so they are estimates. Partition figures are
from rbc_bank-12, top figures from crieff_rbc-12, both from the release run (run records in `runs/`).

| Target (requirements item 11 and the locked goals) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Outline, partition / top | die area <= 21,400 / 109,300 um2; aspect 4.5 to 5.5 | 144.504 x 147.42 um (21,302.8 um2) / 739.098 x 147.42 um (108,957.8 um2), 5.01:1; the top is one site (0.054 um) wider than released, see below | rbc_bank-12, crieff_rbc-12 | limits met; the top's outline not kept as released |
| Setup, partition, sign-off extraction | >= 0 | func +33.0 ps SS, +139.7 TT, +190.3 FF | rbc_bank-12 sign-off | met |
| Hold, partition, func and shift | >= 0 | +35.1 ps SS, +21.3 TT, +14.0 FF | rbc_bank-12 sign-off | met |
| Setup and hold, top, sign-off extraction | >= 0 | func setup +16.3 ps SS, +145.0 TT, +204.3 FF; hold (func and shift) +43.6 / +30.3 / +19.6 ps (SS / TT / FF); shift setup +1,500 ps SS | crieff_rbc-12 sign-off | met |
| Setup and hold flat across both levels, sign-off extraction | >= 0, and partition port paths within the written budgets | func SS +21.3 / +35.1 ps, FF +261.2 / +14.0 ps, the same hold in shift; no partition port path outside the budgets (116 at SS in 1.0) | own flat check on rbc_bank-12 and crieff_rbc-12 | met |
| Read-hit latency, every bank | <= 13 cycles | 12 at each bank | sign-off bench, own latency check | met |
| Write lines per 1000 cycles | >= 1000 | 1000 on the sign-off seed; 993 to 1000 over eight seeds at depth 2, 995 to 1000 at depth 4 | sign-off bench, `make check-workload` (workload-04) | met on the sign-off seed, not on every seed (`workload`) |
| Read lines per 1000 cycles | >= 1000 | 1000 on the sign-off seed; 999 to 1000 over eight seeds at depths 2 and 4 | sign-off bench, `make check-workload` (workload-04) | met on the sign-off seed, not on every seed (`workload`) |
| Consumer-update stall cycles | 0 | 0 on every seed at depths 2 and 4 | sign-off bench, `make check-workload` | met |
| Utilization at the floorplan, cells and taps | 54% | partition 54.3%, spine 54.0% (the frozen netlists gave 54.4% and 54.1% in the same outlines) | own check in the release run | met |
| Channels between partitions | <= 10 um | 9.990 um | own check, crieff_rbc-12 | met |
| SLVT share | <= 32% | partition 15.3%, top alone 2.5%, block 11.0% | own check, rbc_bank-12, crieff_rbc-12 | met |
| Static IR drop per rail | partition 1%, top 2%, sum 3% | partition 0.68% (fed at the top's via stacks); top 1.69% VDD, 1.78% VSS (fed at the bumps); sums 2.36% and 2.46% | sign-off ir, rbc_bank-12 and crieff_rbc-12; own IR-sum check | met |
| Mutants caught, top / partition | 85% of 30, 70% of 20 in control | 26 of 30 and 16 of 20 / 26 of 30 and 16 of 20, with the extra bench (the sign-off bench alone: 25 of 30 in the partition) | sign-off mutants, crieff_rbc-12 and rbc_bank-12 | met |
| Coverage, lines and branches | 90% at both levels | partition 99.7% and 99.1%, top 99.8% and 99.6% | rbc_bank-12, crieff_rbc-12 | met |
| Cells, partition / top | 50,000 / 98,000 | 24,487 / 49,214 synthesized (31,657 / 65,201 routed) | sign-off size, own check | met |
| Scan shift through every chain | all chains | 8 chains per level pass (988 to 989 flops a chain in the partition, 6,046 to 6,051 at the top) | own check on rbc_bank-12 and crieff_rbc-12 | met |
| Four-state outputs after reset | no unknown control output | none, RTL and synthesized netlists (151 cycles each) | own check (`make check-xprop`) | met |

The outline's area was fixed at RTL freeze for 54% utilization of the scan-inserted netlists, and its
height of 147.42 um is the one at which the die is about 5:1 (specification, sections "Floorplan" and
"RTL freeze"). Release 1.1 keeps the outlines, pin plan and channels of 1.0. The chip is assumed to feed
the block from bumps 50 um apart on each rail; the top's grid and the partition's supply sources follow
from that (specification, section "Power"; integration notes, section "Power").

## Changes from release 1.0

Release 1.1 changes the read-return and writeback path of both levels after RTL freeze, in the
released outlines (specification, section "RTL freeze"; design review, section "Fourth review"):

| Change | Reason |
|---|---|
| The response merge ages a response at the head of its bank's return buffer: after 16 cycles it is overdue and goes ahead of the owed order, round robin among overdue responses | a bank's response could wait without bound while the others owed more (finding T13); `+test=review_merge` now passes, 28 to 31 cycles against 246 to 332 |
| A granted writeback line that has waited 8 cycles for the return lane takes the next line boundary ahead of the responses | the wait had no proven bound, and the spine's writeback arbiter waits for it (finding T3); the bound is 9 cycles, proven in the pipeline model for its own limit and asserted in `make check-review` |
| The bank counts a return credit at the edge at which it reaches its pin and can spend it at once, so the return loop is 4 cycles; the lane chooses what a line boundary sends without the credit | two credits over 5 cycles could not keep a lane busy, and the loss trace charged most lost response cycles to them (run workload-04) |
| A read is not held behind an older write of its set that takes an invalid way | such a write does not wait for reads, and the trace charged lost response cycles to reads held behind writes |

An independent review of the changed specification found six faults in its text (U1 to U6), none
serious, and each has a directed run or an assertion. The sign-off bench is that of release 1.0; an
extra bench (`tests/crieff_rbc_tags_tb.sv`) runs it with request tags near the top of their range, for
coverage and mutants, because the bench's tags never reach their upper bits.

Release 1.0 stays buildable from its commit: `git checkout fb789b0` into a clean tree, an empty
`build/`, and `make signoff`.

## What is closed and what is open

Closed:
- Specification, interface, review record and protocol models (`doc/`, `murphi/`); the models pass
  `make model` (16 runs, the pipeline model proving the bound of a granted writeback's wait for its own
  limit). The fourth review of the changed specification (design review, section "Fourth review") found
  six faults in its text, each with a directed run or an assertion in `make check-review`, whose bad
  inputs (`make check-review-bad`, 15) are each reported.
- Findings T3 and T13 of the third review: a granted writeback line waits at most 9 cycles for the
  return lane, and a response at the head of its bank's return buffer leaves the merge within 16 cycles
  and four responses taken by the host (`+test=review_merge` passes: 28 to 31 cycles).
- RTL of both levels, frozen at bd4ccae and changed after freeze at b523385 and for release 1.1
  (specification, section "RTL freeze"); the sign-off bench's runs pass at both levels, and the sign-off
  seed meets both rate goals.
- `rbc_bank` signed off: rbc_bank-12 ended SIGNOFF PASS (28 checks) in the release run; the partition's
  worst setup paths of 1.0 (+0.8 ps, `u_data_sram3` into the return's status registers) are at +50.1 ps.
- `crieff_rbc` signed off: crieff_rbc-12 ended SIGNOFF PASS (29 checks: slack in both modes at every
  corner, drop from the bumps, DRC, LVS, the constraint audit, mutants and the goals) on the partition of
  rbc_bank-12, at 739.098 x 147.42 um (5.01:1) with the partitions merged once into its GDS.
- Flat timing across both levels: setup and hold met in both modes at SS and FF, and no partition port
  path outside the written budgets, since the top's hold repairs count every partition output from its
  budget (top-level implementation, section "Hold against the partition budgets").
- The hand-off views (`make handoff` on the release run, 1,024 s with `-k`; every check but one model arc passed) and the integration notes.
- The scripted ECO stages of both levels (`rbc_bank-eco`, two rounds with useful skew; `top-eco`, hold),
  and the procedure for a functional ECO (top-level implementation, section "Functional ECO").

Open (each in `signoff/pending` with its figures and cause where it is a miss):
- The rate goals on every seed (`workload`): after the fourth attempt (run workload-04) the sign-off seed
  meets both goals, but `make check-workload` misses 1000 on seeds 3 and 4 at depth 2 (994 and 993
  written, 999 read on seed 3) and on seeds 3, 4 and 6 at depth 4. The writes wait for the one-line
  writeback buffers while the spine assembles one writeback line at a time; the eviction regime stays at
  163 lines per 1000 cycles for that reason. A second writeback assembly register is the next step.
- The top's outline was to stay as released (739.044 x 147.42 um), but the floorplan script sizes the
  spine from its synthesized netlist, and the new netlist made the spine one placement site (0.054 um)
  wider: the die of crieff_rbc-12 is 739.098 x 147.42 um (108,957.8 um2, within the 109,300 um2 goal).
  The partition, the channels (9.990 um) and the pin plan are as released. Holding the spine's width at
  its released value is the fix; it was found after the release run and has not been made.
- The hand-off's Liberty check (`handoff_liberty`): the top's timing models agree with the routed top within
  2 ps on 17 of the 18 checked ports, but the setup arc of `config_response_ready` is 6.3 ps more lenient
  than the routed top at SS (4.0 ps at TT). Its worst path runs through two hold delay cells into
  `u_ingress.config_owed[0]`. The cause has not been analysed, so `make handoff` exits with status 2; the
  views were all written and every other hand-off check passed.
- Mutant survivors without a better test: four of 30 and four of 20 in control at the top, the same
  counts in the partition (run records crieff_rbc-12 and rbc_bank-12). Two of the top's are in the new
  logic (the writeback wait's reset term, one bit of the merge's age count), whose effect on timing the
  sign-off bench does not observe at the ports. The partition's mutant score rests on the extra bench; the sign-off bench
  alone catches 25 of 30, under the bar that a release run applies.
- Checked only in part: the DRC deck runs on a share of each die's windows, and markers of the rules that
  stock blocks break are counted, not judged; the partition's rtl check proves part of its compare points
  and simulates the rest.
- Weaknesses written down rather than fixed: the partition's ECO finds changed nets by cell name and
  master only and does not stop on router violations after its reroute, and the top ECO's last hold pass
  looks at 200 paths a group (implementation notes); the hand-off SDC carries the SS reference pin only,
  and the top has no timing model of `shift` (integration notes, "Open items"); the comparison of the
  merged GDS with the stock one was made by a script that is not kept. The top's hold repair against the
  partitions' budgets costs about 2,800 cells of hold buffers (top-level implementation, "Hold against
  the partition budgets").

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock,
design, bench, coverage and mutant checks at both levels, the partition's flow through global placement
with an equivalence proof of its netlist, the early constraint checks of both levels, the floorplan
check and the hand-off checks' bad inputs, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks (clean clone at 0b01e71: 8 passed, 0 failed, in 26 minutes beside the release run) |
| `make signoff` | every level from RTL to GDS, its whole sign-off run and the project's own checks (2 hours 34 minutes in the release run, most of it in the top's sign-off run); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make rbc_bank-final rbc_bank-views` | the partition to GDS and its timing views (about 15 minutes) |
| `make top-final` | the top to GDS with the partitions merged (about 15 minutes) |
| `make check-targets check-flat check-scan check-xprop check-workload` | the project's own sign-off checks |
| `make check-review check-review-bad` | the directed runs of the third and fourth reviews under their assertions, and the faults that each check must report |
| `make handoff` | the views for chip integration in `build/handoff`, from the final layouts and both levels' sign-off runs, with their checks (integration notes) |
| `make handoff-checks-bad` | the hand-off GDS and LEF checks and the top's GDS merge on small bad inputs, which must fail, and on a good one, which must pass (also in CI) |
| `make integration-figures` | the integration notes' tables in `doc/integration/`, from `build/handoff` |
| `make model` | the message and pipeline models (about 9 minutes, outside CI) |
| `make check-workload WORKLOAD_TRACE=1` | the workload at depths 2 and 4 with the loss trace, which charges each lost cycle to its cause |
| `signoff run signoff/NAME.toml` | the whole sign-off run of one level |

`make signoff` prints each sign-off check's line and each level's verdict (`SIGNOFF PASS rbc_bank: ...`,
then the top's), and then the project's own checks, a `PASS` or `FAIL` line for each figure. It exits
with status 0 when both runs end `SIGNOFF PASS` or `SIGNOFF OPEN` and every own check passes. A level's
`SIGNOFF FAIL` stops it with status 2 before the own checks. A failing own check ends it with status 2
after the other own checks have run, also when that miss is listed in `signoff/pending`, as the release
check of 1.0 did with `check-flat`. In the release run it printed `SIGNOFF PASS` for both levels and only `PASS` lines for the own checks, and exited with status 0.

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
