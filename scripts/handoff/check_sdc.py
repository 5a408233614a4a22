#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "targets"))
from layout import InputError, fail, read_text, verdict  # noqa: E402

ROWS = [("inputs", "setup"), ("inputs", "hold"), ("outputs", "setup"), ("outputs", "hold")]
LITERAL = re.compile(r"^set \w+ \[list -clock \[get_clocks \w+\] -reference_pin \[get_pins .+\]\]$")


def slacks(path):
    """Worst slack in ps of each row of a port report."""
    lines = read_text(path, "port report").splitlines()
    if lines[0].split() != ["ports", "check", "slack_ps"]:
        raise InputError(f"{path} has no header")
    found = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 3 or (fields[0], fields[1]) not in ROWS:
            raise InputError(f"{path}: unexpected line '{line}'")
        try:
            found[fields[0], fields[1]] = float(fields[2])
        except ValueError:
            raise InputError(f"{path}: no slack for {fields[0]} {fields[1]} ('{fields[2]}')") from None
    missing = [" ".join(row) for row in ROWS if row not in found]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return found


def edits(committed, resolved):
    """The resolved file's own line, if it is the committed file with the sign-off command's procedures
    dropped and their reference pin written out, else None."""
    old = read_text(committed, "SDC").split("\n")
    new = read_text(resolved, "SDC").split("\n")
    sources = [index for index, line in enumerate(old) if re.match(r"\s*source\s", line)]
    arrivals = [index for index, line in enumerate(old) if "[at_mean_arrival " in line]
    if len(sources) != 1 or len(arrivals) != 1 or len(new) != len(old) - 1:
        return None
    line = new[arrivals[0] - (sources[0] < arrivals[0])]
    expected = old[:arrivals[0]] + [line] + old[arrivals[0] + 1:]
    del expected[sources[0]]
    return line if expected == new and LITERAL.match(line) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--committed", required=True, help="the mode's SDC as committed")
    parser.add_argument("--resolved", required=True, help="the mode's SDC as handed off")
    parser.add_argument("--committed-report", required=True, help="port slacks timed with the committed SDC")
    parser.add_argument("--resolved-report", required=True, help="port slacks timed with the resolved SDC")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        literal = edits(args.committed, args.resolved)
        before = slacks(args.committed_report)
        after = slacks(args.resolved_report)
    except InputError as error:
        return fail(f"sdc {args.mode}: {error}")

    # the sign-off command's procedures go, and their reference pin is written out
    status = verdict(literal is not None, f"sdc {args.mode} file: " + (
        f"the committed one with '{literal}'" if literal else "not the committed one with a literal reference pin"))
    for row in ROWS:
        difference = after[row] - before[row]
        status |= verdict(abs(difference) <= args.tolerance,
                          f"sdc {args.mode} {' '.join(row)}: worst slack {before[row]:.3f} ps committed, "
                          f"{after[row]:.3f} ps resolved, {difference:+.3f} ps (tolerance {args.tolerance} ps)")
    return status


if __name__ == "__main__":
    sys.exit(main())
