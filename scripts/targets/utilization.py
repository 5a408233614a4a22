#!/usr/bin/env python3
import argparse
import sys

from layout import FILL, InputError, fail, is_standard_cell, read_def, read_lef_sizes, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--target", type=float, required=True, help="percent")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
    except InputError as error:
        return fail(f"utilization: {error}")
    rows = design["rows"]
    if not rows:
        return fail(f"utilization: {args.def_file} has no rows")
    height = design["row_height"]

    cells = 0.0
    macros = 0.0
    missing = set()
    for component in design["components"]:
        master = component["master"]
        if FILL.match(master) or (args.level == "top" and not is_standard_cell(master)):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if is_standard_cell(master):
            cells += width * tall
        else:
            macros += width * tall
    if missing:
        return fail(f"utilization: no LEF size for {len(missing)} masters, such as {sorted(missing)[:3]}")

    # A partition counts cells, taps and SRAMs over its core, which is the box of its rows. The top
    # counts its own cells over the spine's rows, the only rows it has.
    if args.level == "partition":
        x0 = min(row[1] for row in rows)
        x1 = max(row[3] for row in rows)
        y0 = min(row[2] for row in rows)
        y1 = max(row[2] for row in rows) + height
        region = (x1 - x0) * (y1 - y0)
        what = f"cells and taps {cells:.1f} um2, SRAMs {macros:.1f} um2, core {region:.1f} um2"
    else:
        region = sum((row[3] - row[1]) * height for row in rows)
        what = f"top-level cells and taps {cells:.1f} um2, spine rows {region:.1f} um2"
    figure = 100 * (cells + macros) / region

    # the target is a whole percent, so the figure passes when it rounds to it
    passed = abs(figure - args.target) < 0.5
    return verdict(passed, f"utilization {design['name']} {figure:.1f}% (target {args.target:g}%, "
                   f"{what}, {args.def_file})")


if __name__ == "__main__":
    sys.exit(main())
