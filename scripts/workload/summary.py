#!/usr/bin/env python3
"""Table of the testbench's workload figures from the logs of the write-queue depth runs.

Each log is named DEPTH/TEST.seedN.log. A log without a BENCH PASS line, a
workload log without one of the four FIGURE lines, and a workload run that
misses a goal each fail the summary.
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
    args = parser.parse_args()
    logs = sorted(args.folder.glob("depth*/*.log"))
    if not logs:
        print(f"FAIL workload: no logs in {args.folder}")
        return 1
    status = 0
    missed_runs = []
    broken_runs = []
    traced = {}
    print(f"{'depth':6} {'run':22} {'bench':6} " + " ".join(f"{name[:14]:>14}" for name in FIGURES) + "  goals")
    for log in logs:
        passed, figures, losses = read_log(log)
        if log.stem.startswith("workload"):
            for kind, cause, count in losses:
                key = (log.parent.name, kind, cause)
                traced[key] = traced.get(key, 0) + count
        missing = [name for name in FIGURES if name not in figures]
        if not passed or (missing and log.stem.startswith("workload")) or \
                (log.stem.startswith("evict_regime") and "write_lines_per_kilocycle" not in figures):
            status = 1
            broken_runs.append(f"{log.parent.name} {log.stem}")
        misses = []
        for name, (op, limit) in GOALS.items():
            if name in figures and log.stem.startswith("workload"):
                value = figures[name]
                if (op == ">=" and value < limit) or (op == "<=" and value > limit):
                    misses.append(name)
        if misses:
            status = 1
            missed_runs.append(f"{log.parent.name} {log.stem} (" + ", ".join(
                f"{name} {figures[name]}" for name in misses) + ")")
        cells = " ".join(f"{figures.get(name, '-'):>14}" for name in FIGURES)
        verdict = "met" if not misses else "missed: " + ", ".join(misses)
        if missing and log.stem.startswith("workload"):
            verdict = "figures missing"
        if not log.stem.startswith("workload"):
            verdict = "no goal (every write evicts)"
        print(f"{log.parent.name:6} {log.stem:22} {'pass' if passed else 'FAIL':6} {cells}  {verdict}")
    # lost cycles by cause, when the runs went through the loss trace
    if traced:
        print(f"{'depth':6} {'lost':14} {'cause':20} {'cycles':>6}")
        for (depth, kind, cause), count in sorted(traced.items()):
            print(f"{depth:6} {kind.replace('_loss', ''):14} {cause:20} {count:6}")
    if status == 0:
        print("workload: every run passed its checks and met every goal")
    else:
        if missed_runs:
            workload_runs = sum(1 for log in logs if log.stem.startswith("workload"))
            print(f"FAIL workload: {len(missed_runs)} of {workload_runs} workload runs missed a goal: "
                  + "; ".join(missed_runs))
        if broken_runs:
            print(f"FAIL workload: {len(broken_runs)} of {len(logs)} runs failed or lack their figures: "
                  + ", ".join(broken_runs))
    return status


if __name__ == "__main__":
    sys.exit(main())
