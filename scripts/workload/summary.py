#!/usr/bin/env python3
"""Table of the testbench's workload figures from the logs of the write-queue depth runs.

Each log is named DEPTH/TEST.seedN.log. A log without a BENCH PASS line, a
workload log without one of the four FIGURE lines, and a workload run that
misses a goal each fail the summary. Below the table of runs (or in the file
that --runs names) it gives, for each depth, the worst figure of each goal over
the workload runs and the number of runs that miss it.
"""
import argparse
import re
import sys
from pathlib import Path

FIGURES = ["write_lines_per_kilocycle", "read_lines_per_kilocycle",
           "consumer_update_stall_cycles", "read_hit_latency_cycles"]
GOALS = {"write_lines_per_kilocycle": (">=", 1000), "read_lines_per_kilocycle": (">=", 1000),
         "consumer_update_stall_cycles": ("<=", 0), "read_hit_latency_cycles": ("<=", 13)}


def read_log(path):
    text = path.read_text(errors="replace")
    figures = dict((name, int(value)) for name, value in re.findall(r"^FIGURE (\S+) (-?\d+)$", text, re.M))
    # the eviction regime reports its own rates, shown in the same columns
    for name in ("write_lines_per_kilocycle", "read_lines_per_kilocycle"):
        if "evict_regime_" + name in figures:
            figures[name] = figures.pop("evict_regime_" + name)
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    losses = [(kind, cause, int(count)) for kind, cause, count in
              re.findall(r"^TRACE (ingress_loss|response_loss) (\S+) (\d+)$", text, re.M)]
    return passed, figures, losses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--runs", type=Path, help="write the table of every run here instead of printing it")
    args = parser.parse_args()
    logs = sorted(args.folder.glob("depth*/*.log"),
                  key=lambda log: (log.parent.name, log.stem.split(".")[0],
                                   int(re.sub(r"\D", "", log.stem.split(".")[-1]) or 0)))
    if not logs:
        print(f"FAIL workload: no logs in {args.folder}")
        return 1
    status = 0
    broken_runs = []
    traced = {}
    # per depth: the workload runs' figures and goal misses, and the eviction regime's rates
    depths = {}
    table = [f"{'depth':6} {'run':22} {'bench':6} " + " ".join(f"{name[:14]:>14}" for name in FIGURES) + "  goals"]
    for log in logs:
        passed, figures, losses = read_log(log)
        depth = depths.setdefault(log.parent.name, {"runs": [], "missed": {name: 0 for name in GOALS},
                                                    "all_met": 0, "evict": None})
        workload = log.stem.startswith("workload")
        if workload:
            for kind, cause, count in losses:
                key = (log.parent.name, kind, cause)
                traced[key] = traced.get(key, 0) + count
        missing = [name for name in FIGURES if name not in figures]
        if not passed or (missing and workload) or \
                (log.stem.startswith("evict_regime") and "write_lines_per_kilocycle" not in figures):
            status = 1
            broken_runs.append(f"{log.parent.name} {log.stem}")
        misses = []
        for name, (op, limit) in GOALS.items():
            if name in figures and workload:
                value = figures[name]
                if (op == ">=" and value < limit) or (op == "<=" and value > limit):
                    misses.append(name)
                    depth["missed"][name] += 1
        if workload and not missing:
            depth["runs"].append(figures)
            if not misses:
                depth["all_met"] += 1
        if log.stem.startswith("evict_regime") and "write_lines_per_kilocycle" in figures:
            depth["evict"] = (figures["write_lines_per_kilocycle"], figures.get("read_lines_per_kilocycle", "-"))
        if misses:
            status = 1
        cells = " ".join(f"{figures.get(name, '-'):>14}" for name in FIGURES)
        verdict = "met" if not misses else "missed: " + ", ".join(misses)
        if missing and workload:
            verdict = "figures missing"
        if not workload:
            verdict = "no goal (every write evicts)"
        table.append(f"{log.parent.name:6} {log.stem:22} {'pass' if passed else 'FAIL':6} {cells}  {verdict}")
    if args.runs:
        args.runs.write_text("\n".join(table) + "\n")
    else:
        print("\n".join(table))

    # each goal over the workload runs of a depth: the worst figure and the runs that miss it
    print(f"{'depth':6} {'runs':>5} {'met all':>7}  {'writes min':>10} {'<1000':>5}  {'reads min':>9} {'<1000':>5}  "
          f"{'stall max':>9} {'>0':>5}  {'latency max':>11}  eviction regime")
    for name, depth in sorted(depths.items()):
        runs = depth["runs"]
        def worst(figure, pick):
            return pick(run[figure] for run in runs) if runs else "-"
        evict = "%s and %s" % depth["evict"] if depth["evict"] else "-"
        print(f"{name:6} {len(runs):5} {depth['all_met']:7}  "
              f"{worst('write_lines_per_kilocycle', min):>10} {depth['missed']['write_lines_per_kilocycle']:5}  "
              f"{worst('read_lines_per_kilocycle', min):>9} {depth['missed']['read_lines_per_kilocycle']:5}  "
              f"{worst('consumer_update_stall_cycles', max):>9} {depth['missed']['consumer_update_stall_cycles']:5}  "
              f"{worst('read_hit_latency_cycles', max):>11}  {evict}")
    # lost cycles by cause, when the runs went through the loss trace
    if traced:
        print(f"{'depth':6} {'lost':14} {'cause':20} {'cycles':>6}")
        for (depth, kind, cause), count in sorted(traced.items()):
            print(f"{depth:6} {kind.replace('_loss', ''):14} {cause:20} {count:6}")
    if status == 0:
        print("workload: every run passed its checks and met every goal")
    else:
        for name, depth in sorted(depths.items()):
            missed = [f"{goal} on {count}" for goal, count in depth["missed"].items() if count]
            if missed:
                print(f"FAIL workload: {name}: {len(depth['runs']) - depth['all_met']} of {len(depth['runs'])} "
                      f"workload runs missed a goal: " + ", ".join(missed))
        if broken_runs:
            print(f"FAIL workload: {len(broken_runs)} of {len(logs)} runs failed or lack their figures: "
                  + ", ".join(broken_runs))
    return status


if __name__ == "__main__":
    sys.exit(main())
