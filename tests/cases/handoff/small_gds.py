#!/usr/bin/env python3
import argparse
from pathlib import Path

import klayout.db as db

DBU = 0.00025
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
BOUNDARY = (235, 0)


def box(um):
    return db.Box(*(round(value / DBU) for value in um))


def define(layout, name, shapes):
    cell = layout.create_cell(name)
    for layer, rectangle in shapes:
        cell.shapes(layout.layer(*layer)).insert(box(rectangle))
    return cell


def place(parent, child, x, y):
    parent.insert(db.CellInstArray(child.cell_index(), db.Trans(round(x / DBU), round(y / DBU))))


def partition(inverter_width):
    layout = db.Layout()
    layout.dbu = DBU
    bank = layout.create_cell("rbc_bank")
    inverter = define(layout, "INVx1_ASAP7_75t_R", [(M1, (0, 0, inverter_width, 0.27)), (M1, (0, 0.9, 0.2, 1.0))])
    via = define(layout, "VIA_VIA12", [(V1, (0, 0, 0.018, 0.018)), (M2, (-0.01, 0, 0.028, 0.018))])
    own_via = define(layout, "VIA_via1_2_4000_18_1_111_36_36", [(V1, (0, 0, 4.0, 0.018))])
    sram = layout.create_cell("fakeram_256x64")
    for row in range(4):
        place(bank, inverter, 0.5, 0.5 + row * 2)
        place(bank, via, 1.5, 0.5 + row * 2)
    place(bank, own_via, 0, 9.5)
    place(bank, sram, 2, 4)
    bank.shapes(layout.layer(*M2)).insert(box((0, 2, 4, 2.05)))
    bank.shapes(layout.layer(*BOUNDARY)).insert(box((0, 0, 4, 10)))
    return layout


def top():
    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell("crieff_rbc")
    inverter = define(layout, "INVx1_ASAP7_75t_R", [(M1, (0, 0, 0.1, 0.27)), (M1, (0, 0.9, 0.2, 1.0))])
    via = define(layout, "VIA_VIA12", [(V1, (0, 0, 0.018, 0.018)), (M2, (-0.01, 0, 0.028, 0.018))])
    bank = layout.create_cell("rbc_bank")
    for x in (0, 5, 11, 16):
        place(cell, bank, x, 0)
    place(cell, inverter, 9.5, 5)
    place(cell, via, 9.6, 6)
    cell.shapes(layout.layer(*BOUNDARY)).insert(box((0, 0, 20, 10)))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    partition(0.1).write(str(out / "small_partition.gds"))
    partition(0.12).write(str(out / "small_partition_other.gds"))

    # the stock merge: the partition read into the top's stream with the reader's default rule, which adds
    # a cell that both define to itself
    doubled = top()
    doubled.read(str(out / "small_partition.gds"))
    doubled.write(str(out / "small_doubled.gds"))
    for path in sorted(out.glob("small_*.gds")):
        print(path)


if __name__ == "__main__":
    main()
