#!/usr/bin/env python3
import argparse
import sys

from layout import InputError, fail, is_standard_cell, read_def, read_lef_sizes, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the partition's LEF and the cell LEFs")
    parser.add_argument("--partition", default="rbc_bank")
    parser.add_argument("--instances", type=int, default=4)
    parser.add_argument("--limit", type=float, required=True, help="um")
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        sizes = read_lef_sizes(args.lef)
    except InputError as error:
        return fail(f"channels: {error}")
    if args.partition not in sizes:
        return fail(f"channels: no LEF gives the size of {args.partition}")
    width = sizes[args.partition][0]

    # regions across the die, west to east: the partitions and the spine's rows
    regions = []
    for component in design["components"]:
        if component["master"] == args.partition:
            if component["x"] is None:
                return fail(f"channels: {component['name']} is not placed")
            regions.append((component["x"], component["x"] + width, component["name"]))
    if len(regions) != args.instances:
        return fail(f"channels: {len(regions)} placed instances of {args.partition}, not {args.instances}")
    rows = design["rows"]
    if not rows:
        return fail(f"channels: {args.def_file} has no rows for the spine")
    regions.append((min(row[1] for row in rows), max(row[3] for row in rows), "spine"))
    regions.sort()

    channels = []
    for west, east in zip(regions, regions[1:]):
        channels.append((west[1], east[0], f"{west[2]}-{east[2]}"))

    # cells in a channel, which must hold wires and power alone
    crowded = {name: 0 for _, _, name in channels}
    for component in design["components"]:
        master = component["master"]
        if not is_standard_cell(master) or component["x"] is None:
            continue
        left = component["x"]
        right = left + sizes.get(master, (0.0, 0.0))[0]
        for start, end, name in channels:
            if left < end - 1e-6 and start < right - 1e-6:
                crowded[name] += 1

    status = 0
    for start, end, name in channels:
        gap = end - start
        passed = 0 <= gap <= args.limit + 1e-6 and not crowded[name]
        note = f", {crowded[name]} cells inside" if crowded[name] else ""
        status |= verdict(passed, f"channel {name} {gap:.3f} um (at most {args.limit:g} um{note})")
    widest = max(end - start for start, end, _ in channels)
    status |= verdict(not status, f"channels widest {widest:.3f} um over {len(channels)} channels ({args.def_file})")
    return status


if __name__ == "__main__":
    sys.exit(main())
