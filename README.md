# Crieff-RBC

Crieff-RBC is the receive-buffer write cache of a 400GbE network adapter's host interface. Received
64-byte lines enter from the receive packet pipeline on the south edge and stay on the device until the
host reads them through the host-interface controller on the north edge. Consumer-index updates
invalidate consumed lines without writeback, and lines evicted before consumption are written back to
device memory. The cache holds 1024 lines in four 4-way banks with tree pseudo-LRU and SEC-DED on data
and tags. It is built in ASAP7 for one clock of 1.125 GHz (888 ps) at SS, 0.63 V, 100 C, as a spine
(`crieff_rbc`) and four hardened partitions (`rbc_bank`, nine SRAMs each, the east pair mirrored).

![Routed top level: the four partitions and the spine](doc/images/crieff_rbc.png)

The design is **not signed off**. Both levels have been routed to GDS. The partition's last whole sign-off
run (rbc_bank-07, bank RTL e358460) was open only on its mutant score, which now passes. The top's first
whole run (layout of crieff_rbc-06) passed lock, design, bench, coverage, mutants, placement, grid,
routing, DRC and LVS; every check that needs the typical corner stopped, because the partition's flow
writes no typical-corner view yet. Figures below come from the commits that each row names; the README itself was last
updated after a455636, the last commit that changed RTL or the testbench.

## Targets

Figures are from the commit named in the run column, with the run records in `runs/`. Timing and power
rest on the typical-only SRAM views, so they are estimates.

| Target (requirements item 11 and the locked goals) | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, partition alone, extracted, SS | >= 0 | +46.0 ps (TT +163.6, FF +194.6) | partition sign-off, rbc_bank-07 (c12fda6) | met |
| Hold, partition alone, extracted, FF | >= 0 | +8.6 ps, both modes | partition sign-off, rbc_bank-07 | met |
| Setup and hold, top, flow extraction | >= 0 | +48.3 ps setup, +12.4 ps hold | crieff_rbc-06 (c7de259) | met in the flow, sign-off pending |
| Setup and hold flat across both levels | >= 0 | func SS +45.8 / +26.6 ps, shift SS hold -56.2 ps (flows' own extraction) | own flat check, doc/signoff_checks.rst | open |
| Read-hit latency, every bank | <= 13 cycles | 12 at each bank | bench `test=latency` and `test=workload` | met |
| Write lines per 1000 cycles | >= 1000 | 993 (990 to 998 over eight seeds) | bench `test=workload` (a455636) | open |
| Read lines per 1000 cycles | >= 1000 | 1000 (998 to 1000 over eight seeds) | bench `test=workload` (a455636) | met in the sign-off seed |
| Consumer-update stall cycles | 0 | 0 on every seed | bench `test=workload` (a455636) | met |
| Utilization | 54% | partition 55.1% at floorplan (58.0% routed), spine 54.5% | own check, rbc_bank-07, crieff_rbc-05 | partition open |
| Channels between partitions | <= 10 um | 9.990 um | own check, crieff_rbc-05 | met |
| Mutants caught, top / partition | 85% of 30, 70% of 20 in control | 27 and 17 / 26 and 16 | CI run at a455636 | met |
| SLVT share | <= 32% | partition 17.4%, block 13.0% | own check, rbc_bank-07, crieff_rbc-05 | met |
| Static IR drop per rail, both levels | <= 3% | partition 0.35%, top not yet measured | partition sign-off | open |
| Cells, partition / top | 50,000 / 32,000 ceilings | 29,917 / 58,482 routed | own check | top open |

The outline is 794.772 x 132.84 um, about 6:1 against the requirements' 5:1, because the spine holds about
16,300 flops where the plan estimated 6,000 (specification, section on sizes). RTL freeze has not been
declared.

## What is closed and what is open

Closed:
- Specification, interface, review record and protocol models (`doc/`, `murphi/`); the models pass
  `make model`.
- RTL of both levels; the self-checking testbench passes all eleven runs in the sign-off command.
- `rbc_bank` to GDS with a whole sign-off run (rbc_bank-07): every check passed but mutants, which
  have since passed with a sharper errors run.
- Mutant scores of both levels.
- `crieff_rbc` to GDS with the partitions merged; no router violation.
- Scan shift through every chain of both routed levels; utilization, channels, SLVT and latency scripts.

Open, each listed in `signoff/pending` with its figure:
- The write throughput goal (replay clusters from the partial-tag fold hold the write queue; specification,
  section on results).
- The layouts and the partition's whole sign-off run are of the RTL before the throughput commits
  8d2180e to a455636; both levels must be rebuilt on the current RTL.
- The partition's typical-corner view, then the top's whole sign-off run again (timing, logic, power and
  IR checks), flat timing on the sign-off extraction and the IR sum of both levels.
- About 477 slew violations on the nets that the outer partitions' link outputs drive across the inner
  partitions; the cure is a stronger driver at each partition output.
- Partition utilization, the top's cell ceiling, coverage in CI, RTL freeze.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It runs the sign-off command's lock, design,
bench and mutant checks at both levels, the partition's flow through global placement with an
equivalence proof of its netlist, the early constraint checks of both levels and the floorplan check, and
ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, 17.5 minutes on 15 cores (run at a455636) |
| `make signoff` | every level from RTL to GDS, its whole sign-off run and the project's own checks (hours) |
| `make rbc_bank-final rbc_bank-views` | the partition to GDS and its timing views |
| `make top-final` | the top to GDS with the partitions merged |
| `make check-targets check-flat check-scan check-xprop` | the project's own sign-off checks |
| `make model` | the message and pipeline models (about 9 minutes, outside CI) |
| `signoff run signoff/NAME.toml` | the whole sign-off run of one level |

The project needs the machine's `signoff` command, which is its sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, rumur (for `make model`) and the synthesis, layout,
simulation and equivalence tools that `tools/README.rst` names with their versions. `build/` may be a link
to a folder on a large disk.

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
| `scripts/` | CI runner, floorplan check and the target checks |
| `murphi/` | protocol and pipeline models |
| `doc/` | specification, interface, design review, implementation notes of each level, sign-off checks |
| `runs/` | the run table, run records and the sign-off figures |
