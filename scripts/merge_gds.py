#!/usr/bin/env python3
import argparse
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db


def read_layout(path):
    if not Path(path).is_file():
        sys.exit(f"merge_gds: {path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def content(layout, cell):
    """A cell's own shapes and child placements, with their counts."""
    items = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[(info.layer, info.datatype, str(shape))] += 1
    for instance in cell.each_inst():
        items[("inst", layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.a),
               str(instance.b), instance.na, instance.nb)] += 1
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS as the stock flow streamed it")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    parser.add_argument("--cell", default="rbc_bank", help="the partition's cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    top = read_layout(args.top)
    partition = read_layout(args.partition)
    own = partition.cell(args.cell)
    if own is None:
        sys.exit(f"merge_gds: {args.partition} has no cell {args.cell}")
    if top.cell(args.cell) is None:
        sys.exit(f"merge_gds: {args.top} does not place {args.cell}")
    if abs(top.dbu - partition.dbu) > 1e-12:
        sys.exit(f"merge_gds: database units differ ({top.dbu} and {partition.dbu} um)")

    # The stock merge adds every cell that both files define to itself, so such a cell in the top holds
    # the partition's content twice, or once where only the partition defines it. Anything else means
    # the two levels hold different cells under one name, which one file cannot represent.
    names = [own.name] + [partition.cell(index).name for index in own.called_cells()]
    conflicts = []
    counts = Counter()
    for name in names:
        mine = content(partition, partition.cell(name))
        found = top.cell(name)
        found = content(top, found) if found is not None else Counter()
        if found == mine:
            counts["once"] += 1
        elif found and found == Counter({item: 2 * count for item, count in mine.items()}):
            counts["twice"] += 1
        elif not found:
            counts["empty"] += 1
        else:
            conflicts.append(name)
    if conflicts:
        sys.exit(f"merge_gds: {len(conflicts)} cells differ between {args.top} and {args.partition}: "
                 + " ".join(conflicts[:10]))

    # Read the partition again with the cells that it defines replacing the top's, so each holds its
    # own content once; the top's other cells are left as they are.
    cells_before = {cell.name for cell in top.each_cell()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    top.read(str(args.partition), options)
    cells_after = {cell.name for cell in top.each_cell()}
    if cells_after != cells_before | set(names):
        sys.exit(f"merge_gds: the cells changed: {sorted(cells_after ^ (cells_before | set(names)))[:10]}")
    if len(top.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(top.top_cells())} top cells after the merge")

    top.write(str(args.out))
    print(f"merge_gds: {args.cell} and {len(names) - 1} cells below it from {Path(args.partition).name}: "
          f"{counts['twice']} held twice in {Path(args.top).name}, {counts['once']} once, "
          f"{counts['empty']} empty or missing; {Path(args.out).name} written in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
