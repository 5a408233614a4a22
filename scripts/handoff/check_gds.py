#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "targets"))
from layout import InputError, fail, read_text, verdict  # noqa: E402


def read_layout(path):
    if not Path(path).is_file():
        raise InputError(f"GDS {path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def own_shapes(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def shape_set(layout, cell):
    """A cell's own shapes by layer, datatype and geometry, with their counts."""
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    return shapes


def die_size(path):
    text = read_text(path, "DEF")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise InputError(f"{path} has no die area")
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    return x1 - x0, y1 - y0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's GDS with the partitions merged")
    parser.add_argument("--partition", required=True, help="the partition's own GDS")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed layout, for its outline")
    parser.add_argument("--top-cell", default="crieff_rbc")
    parser.add_argument("--partition-cell", default="rbc_bank")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    try:
        top = read_layout(args.top)
        partition = read_layout(args.partition)
        width, height = die_size(args.def_path)
    except InputError as error:
        return fail(f"gds: {error}")

    status = 0
    top_cells = [cell.name for cell in top.top_cells()]
    status |= verdict(top_cells == [args.top_cell], f"gds top cells {' '.join(top_cells) or 'none'} "
                      f"(one, {args.top_cell})")
    cell = top.cell(args.top_cell)
    if cell is None:
        return status | fail(f"gds: {args.top} has no cell {args.top_cell}")

    # the GDS is the layout's outline; the boundary shapes of the merged cells may stand a little outside
    box = cell.dbbox()
    status |= verdict(abs(box.width() - width) < 0.5 and abs(box.height() - height) < 0.5,
                      f"gds {args.top_cell} extent {box.width():.3f} x {box.height():.3f} um, ({box.left:.3f}, "
                      f"{box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) (layout {width:.3f} x {height:.3f} um)")

    merged = top.cell(args.partition_cell)
    placements = sum(1 for instance in cell.each_inst() if instance.cell_index == merged.cell_index()) if merged else 0
    status |= verdict(placements == args.copies,
                      f"gds {args.partition_cell} placed {placements} times in {args.top_cell} (needs {args.copies})")

    # The partition's layout must be merged: an empty cell of that name is what the flow leaves when the
    # partition's GDS is missing. A cell below it that holds each shape twice was defined by both GDS
    # files and added to itself by the stock merge.
    own = partition.cell(args.partition_cell)
    if own is None or merged is None:
        return status | fail(f"gds: {args.partition_cell} is missing from {args.partition if own is None else args.top}")
    children = {partition.cell(index).name for index in own.called_cells()}
    merged_children = {top.cell(index).name for index in merged.called_cells()}
    same = own_shapes(partition, own) > 0 and shape_set(top, merged) == shape_set(partition, own)
    status |= verdict(same and merged_children == children,
                      f"gds {args.partition_cell} in the top holds {own_shapes(top, merged)} shapes of its own and "
                      f"{len(merged_children)} kinds of cell, its own GDS {own_shapes(partition, own)} and {len(children)}"
                      + ("" if same else ", and the shapes differ"))
    doubled = []
    wrong = []
    for name in sorted(children & merged_children):
        expected = shape_set(partition, partition.cell(name))
        found = shape_set(top, top.cell(name))
        if expected and found == Counter({shape: 2 * count for shape, count in expected.items()}):
            doubled.append(name)
        elif found != expected:
            wrong.append(name)
    status |= verdict(not doubled and not wrong,
                      f"gds cells below {args.partition_cell}: {len(children & merged_children) - len(doubled) - len(wrong)} "
                      f"as in its own GDS, {len(doubled)} with each of those shapes twice"
                      + (f" ({', '.join(doubled[:3])})" if doubled else "")
                      + (f", {len(wrong)} with other shapes ({', '.join(wrong[:3])})" if wrong else ""))

    # SRAMs have no layout in the kit and stay empty cells
    empty = sorted(item.name for item in top.each_cell() if own_shapes(top, item) == 0 and item.child_cells() == 0)
    print(f"note: empty cells in {Path(args.top).name}: {' '.join(empty) if empty else 'none'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
