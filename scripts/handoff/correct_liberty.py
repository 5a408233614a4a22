#!/usr/bin/env python3
# The model writer leaves out paths through an arc from one output of a cell to another (a full
# adder's CON to SN), so its setup, hold and output arcs can differ from the routed block's timing.
import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "targets"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout import InputError, fail, read_text  # noqa: E402
from check_liberty import KINDS, model_value, numbers, read_liberty, sdc_derates  # noqa: E402

ROW = re.compile(r"^(\S+) (setup|hold|late|early) (-?[\d.]+|none)$", re.M)


def spans(text, keyword, start=0, end=None):
    """(argument, body start, body end) of each group named keyword in text[start:end], braces matched."""
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    brace = re.compile(r"[{}]")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth, cursor = 1, match.end()
        while depth:
            found_brace = brace.search(text, cursor, end)
            if found_brace is None:
                raise InputError(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if found_brace.group() == "{" else -1
            cursor = found_brace.end()
        found.append((match.group(1), match.end(), cursor - 1))
        position = cursor


def read_reports(pairs):
    """{transition: {(port, kind): value}} from SLEW=FILE pairs."""
    reports = {}
    for pair in pairs:
        slew, _, path = pair.partition("=")
        text = read_text(path, "port timing report")
        rows = ROW.findall(text)
        if len(rows) != len(text.splitlines()) - 1:
            raise InputError(f"{path} has lines that are not port, kind and value")
        reports[float(slew)] = {(port.replace("\\", ""), kind): value for port, kind, value in rows}
    if 0.0 not in reports:
        raise InputError("no report at a transition of 0")
    return reports


def routed_at(reports, key, slew):
    """The routed value at an input transition, linear between the two nearest reports."""
    slews = sorted(reports)
    if not slews[0] <= slew <= slews[-1]:
        raise InputError(f"transition {slew:g} ps lies outside the reports ({slews[0]:g} to {slews[-1]:g} ps)")
    values = []
    for point in slews:
        value = reports[point].get(key)
        if value is None:
            raise InputError(f"{key[0]} {key[1]} is missing from the report at {point:g} ps")
        values.append(None if value == "none" else float(value))
    if slew in slews:
        return values[slews.index(slew)]
    upper = bisect.bisect_right(slews, slew)
    low, high = values[upper - 1], values[upper]
    if low is None or high is None:
        return None
    weight = (slew - slews[upper - 1]) / (slews[upper] - slews[upper - 1])
    return low + weight * (high - low)


def shifted_values(body, axes, shifts):
    """A table body with each entry moved by the shift of its constrained transition."""
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        raise InputError("a table without values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    names = [name for name, _ in axes]
    for row_index, row in enumerate(rows):
        for column_index in range(len(row)):
            if "constrained_pin_transition" not in names:
                shift = shifts[None]
            elif names.index("constrained_pin_transition") == 0:
                shift = shifts[axes[0][1][row_index]]
            else:
                shift = shifts[axes[-1][1][column_index]]
            row[column_index] += shift
    text = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return body[:match.start(1)] + text + body[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the model as the writer wrote it")
    parser.add_argument("--report", action="append", required=True,
                        help="SLEW=FILE: every port of the routed block with the inputs at SLEW ps, the clock at 0")
    parser.add_argument("--sdc", required=True, help="constraints of the reports, for their derates")
    parser.add_argument("--load", type=float, required=True, help="output load of the reports beyond the pin, fF")
    parser.add_argument("--threshold", type=float, required=True, help="ps by which a point may differ")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose arcs are left as written")
    parser.add_argument("--out", required=True, help="the corrected model")
    parser.add_argument("--list", required=True, help="the shifts, one line each")
    args = parser.parse_args()

    try:
        text = read_text(args.lib, "Liberty")
        templates, pins = read_liberty(args.lib)
        reports = read_reports(args.report)
        early_derate, late_derate = sdc_derates(args.sdc)
        derates = {"setup": 1.0, "hold": 1.0, "late": late_derate, "early": early_derate}
        cells = spans(text, "cell")
        if not cells:
            raise InputError(f"{args.lib} holds no cell")
        _, cell_start, cell_end = cells[0]

        # the shift of each table entry, by port, kind and constrained transition (None: the whole table)
        listed = []
        edits = []
        for name, body_start, body_end in spans(text, "pin", cell_start, cell_end):
            if name in args.skip or name not in pins:
                continue
            pin = pins[name]
            for kind, (timing_type, early, tables, _) in KINDS.items():
                if (name, kind) not in reports[0.0]:
                    continue
                for _, timing_start, timing_end in spans(text, "timing", body_start, body_end):
                    timing = text[timing_start:timing_end]
                    found = re.search(r"timing_type\s*:\s*(\w+)", timing)
                    if (found.group(1) if found else "combinational") != timing_type:
                        continue
                    if early is not None and ("sdf_cond" in timing) != early:
                        continue
                    for table in tables:
                        for template, table_start, table_end in spans(text, table, timing_start, timing_end):
                            axes = templates.get(template, [])
                            constrained = dict(axes).get("constrained_pin_transition")
                            shifts = {}
                            for slew in constrained if constrained else [None]:
                                point = {"related_pin_transition": 0.0, "constrained_pin_transition": slew or 0.0,
                                         "input_net_transition": 0.0,
                                         "total_output_net_capacitance": pin["capacitance"] + args.load}
                                model = model_value(templates, pin["arcs"], kind, point)
                                routed = routed_at(reports, (name, kind), slew or 0.0)
                                shifts[slew] = 0.0
                                if model is None or routed is None:
                                    continue
                                model *= derates[kind]
                                if abs(routed - model) > args.threshold:
                                    shifts[slew] = (routed - model) / derates[kind]
                                    entry = (name, kind, slew or 0.0, model, routed, routed - model)
                                    if entry not in listed:
                                        listed.append(entry)
                            if any(shifts.values()):
                                edits.append((table_start, table_end, axes, shifts))
        for start, end, axes, shifts in sorted(edits, key=lambda edit: edit[0], reverse=True):
            text = text[:start] + shifted_values(text[start:end], axes, shifts) + text[end:]
    except InputError as error:
        return fail(f"correct liberty: {error}")

    note = (f"/* Points that differ from the routed block by over {args.threshold:g} ps are shifted to it:"
            f" {len(listed)} point(s), listed in {Path(args.list).name} (correct_liberty.py). */\n")
    Path(args.out).write_text(note + text)
    lines = [f"# points of {Path(args.lib).name} shifted to the routed block, threshold {args.threshold:g} ps,"
             f" reports at {', '.join(f'{slew:g}' for slew in sorted(reports))} ps",
             "port kind transition_ps model_ps routed_ps shift_ps"]
    lines += [f"{name} {kind} {slew:g} {model:.2f} {routed:.2f} {shift:+.2f}"
              for name, kind, slew, model, routed, shift in sorted(listed)]
    if not listed:
        lines.append("none")
    Path(args.list).write_text("\n".join(lines) + "\n")
    ports = len({entry[0] for entry in listed})
    print(f"correct liberty: {len(listed)} point(s) of {ports} port(s) shifted, listed in {args.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
