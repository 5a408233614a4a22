#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "targets"))
from layout import InputError, fail, read_text  # noqa: E402
from layout import verdict as print_verdict  # noqa: E402


def groups(text, keyword):
    """(argument, body) of each group named keyword at the top of text, braces matched."""
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, start = 1, match.end()
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise InputError(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1), text[start:position - 1]))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def read_liberty(path):
    text = read_text(path, "Liberty")
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {f"variable_{number}": numbers(values) for number, values in re.findall(r"index_(\d)\s*\(\s*\"([^\"]*)\"", body)}
        templates[name] = [(variables[key], indexes[key]) for key in sorted(variables)]
    cells = groups(text, "cell")
    if not cells:
        raise InputError(f"{path} holds no cell")
    pins = {}
    for name, body in groups(cells[0][1], "pin"):
        capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.]+)", body, re.M)
        arcs = []
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            tables = {}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for template, table_body in groups(timing, table):
                    rows = re.findall(r"\"([^\"]*)\"", table_body)
                    tables[table] = (template, [numbers(row) for row in rows])
            arcs.append({"type": kind.group(1) if kind else "combinational", "early": "sdf_cond" in timing,
                         "tables": tables})
        pins[name] = {"capacitance": float(capacitance.group(1)) if capacitance else 0.0, "arcs": arcs}
    return templates, pins


def sdc_derates(path):
    """The design-wide cell delay derates, early and late."""
    text = read_text(path, "SDC")
    derates = dict(re.findall(r"^set_timing_derate -(early|late) ([\d.]+) -cell_delay\s*$", text, re.M))
    if set(derates) != {"early", "late"}:
        raise InputError(f"{path} sets no early and late cell delay derate for the whole design")
    return float(derates["early"]), float(derates["late"])


def interpolate(axis, value):
    """Index pair and weight for linear interpolation, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(templates, template, rows, point):
    if template == "scalar":
        return rows[0][0]
    axes = templates[template]
    if len(axes) == 1:
        lower, upper, weight = interpolate(axes[0][1], point[axes[0][0]])
        row = rows[0]
        return row[lower] + weight * (row[upper] - row[lower])
    first_lower, first_upper, first_weight = interpolate(axes[0][1], point[axes[0][0]])
    second_lower, second_upper, second_weight = interpolate(axes[1][1], point[axes[1][0]])

    def along_second(row):
        return rows[row][second_lower] + second_weight * (rows[row][second_upper] - rows[row][second_lower])

    return along_second(first_lower) + first_weight * (along_second(first_upper) - along_second(first_lower))


# Report kinds against the Liberty: timing type, early group or not, tables, and how rise and fall combine.
# The model's delay arcs carry no derate, which the parent's own derates add, while its checks carry them.
KINDS = {
    "setup": ("setup_rising", None, ("rise_constraint", "fall_constraint"), max),
    "hold": ("hold_rising", None, ("rise_constraint", "fall_constraint"), max),
    "late": ("rising_edge", False, ("cell_rise", "cell_fall"), max),
    "early": ("rising_edge", True, ("cell_rise", "cell_fall"), min),
}


def model_value(templates, arcs, kind, point):
    timing_type, early, tables, combine = KINDS[kind]
    values = []
    for arc in arcs:
        if arc["type"] != timing_type or (early is not None and arc["early"] != early):
            continue
        for table in tables:
            if table in arc["tables"]:
                template, rows = arc["tables"][table]
                values.append(lookup(templates, template, rows, point))
    return combine(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the timing model")
    parser.add_argument("--report", required=True, help="port, kind and value in ps from the routed design")
    parser.add_argument("--load", type=float, required=True, help="output load of the report beyond the pin, fF")
    parser.add_argument("--sdc", required=True, help="constraints of the report, for their derates")
    parser.add_argument("--slew", type=float, default=0.0, help="port and clock transition of the report, ps")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--skip", nargs="*", default=[], help="ports of the report left out, each named in a line")
    parser.add_argument("--summary", action="store_true", help="print failing lines and one line for the passing ones")
    args = parser.parse_args()

    try:
        templates, pins = read_liberty(args.lib)
        report = read_text(args.report, "port timing report")
        early_derate, late_derate = sdc_derates(args.sdc)
    except InputError as error:
        return fail(f"liberty: {error}")
    derates = {"setup": 1.0, "hold": 1.0, "late": late_derate, "early": early_derate}

    status = 0
    compared = 0
    passed = []
    lines = report.splitlines()
    rows = re.findall(r"^(\S+) (setup|hold|late|early) (-?[\d.]+|none)$", report, re.M)
    if len(rows) != len(lines) - 1 or not lines or lines[0] != "port kind value_ps":
        status |= fail(f"liberty: {args.report} has {len(lines) - 1 - len(rows)} line(s) that are not port, kind and value")

    def verdict(ok, line):
        if ok and args.summary:
            passed.append(line)
            return 0
        return print_verdict(ok, line)

    for port, kind, value in rows:
        name = port.replace("\\", "")
        if name in args.skip:
            print(f"SKIP liberty {Path(args.lib).name} {name} {kind}: left out of the comparison (--skip)")
            continue
        pin = pins.get(name, {"capacitance": 0.0, "arcs": []})
        point = {"related_pin_transition": args.slew, "constrained_pin_transition": args.slew,
                 "input_net_transition": args.slew, "total_output_net_capacitance": pin["capacitance"] + args.load}
        model = model_value(templates, pin["arcs"], kind, point)
        if model is not None:
            model *= derates[kind]
        compared += 1
        if value == "none" or model is None:
            status |= verdict(value == "none" and model is None,
                              f"liberty {Path(args.lib).name} {name} {kind}: "
                              + ("no path in the routed design and no arc in the model" if value == "none" and model is None
                                 else f"model {'-' if model is None else f'{model:.1f} ps'}, routed "
                                      f"{'no path' if value == 'none' else f'{float(value):.1f} ps'}"))
            continue
        routed = float(value)
        status |= verdict(abs(model - routed) <= args.tolerance,
                          f"liberty {Path(args.lib).name} {name} {kind} {model:.1f} ps, routed {routed:.1f} ps "
                          f"(within {args.tolerance:g} ps)")
    if not compared:
        status |= fail(f"liberty: {args.report} compares no port")
    if args.summary and compared:
        print(f"{'PASS' if len(passed) == compared else 'FAIL'} liberty {Path(args.lib).name}: {len(passed)} of {compared}"
              f" lines within {args.tolerance:g} ps at a transition of {args.slew:g} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
