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

    # per rail from the check's items (drop/VDD), else the worst net's figure for every rail
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    if drops:
        return drops, None
    figure = check.get("figures", {}).get("ir_drop_pct", report.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if isinstance(figure, (int, float)):
        return {"*": float(figure)}, None
    return None, f"{path} gives no ir drop per rail and no ir_drop_pct (ir check {check.get('status', 'without status')})"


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
