#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from layout import fail, verdict


def rail_drops(path):
    path = Path(path)
    if not path.is_file():
        return None, f"{path} is missing"
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        return None, f"{path} is not JSON: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        return None, f"{path} has no ir check (not run)"
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))

    # per net where the report gives it, else the worst net's figure stands for every rail
    drops = {}
    for name, value in figures.items():
        match = re.fullmatch(r"ir_drop_(\w+?)_pct", name)
        if match and isinstance(value, (int, float)):
            drops[match.group(1)] = float(value)
    if drops:
        return drops, None
    if isinstance(figures.get("ir_drop_pct"), (int, float)):
        return {"*": float(figures["ir_drop_pct"])}, None
    return None, f"{path} gives no ir_drop_pct figure (ir check {check.get('status', 'without status')})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply, both levels together")
    args = parser.parse_args()

    partition, reason = rail_drops(args.partition_report)
    if partition is None:
        return fail(f"ir: {reason}")
    top, reason = rail_drops(args.top_report)
    if top is None:
        return fail(f"ir: {reason}")

    status = 0
    for rail in args.rails:
        inside = partition.get(rail, partition.get("*"))
        above = top.get(rail, top.get("*"))
        if inside is None or above is None:
            status |= fail(f"ir {rail}: no figure for this rail at {'the partition' if inside is None else 'the top'}")
            continue
        total = inside + above
        status |= verdict(total <= args.limit, f"ir {rail} {total:.2f}% (partition {inside:.2f}% + top {above:.2f}%, "
                          f"at most {args.limit:g}%)")
    if "*" in partition or "*" in top:
        print("note: a level's report gives only its worst net, which is taken for every rail")
    return status


if __name__ == "__main__":
    sys.exit(main())
