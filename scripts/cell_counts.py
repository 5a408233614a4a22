#!/usr/bin/env python3
import re
import sys
from collections import Counter

counts = Counter()
areas = Counter()
thresholds = Counter()
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if not match or not re.search(r"(_ASAP7_|^fakeram)", match.group(3)):
        continue
    number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
    if cell.startswith("fake"):
        kind = "SRAMs"
    elif re.match(r"(DFF|SDF)", cell):
        kind = "flops"
    elif cell.startswith("ICG"):
        kind = "clock gates"
    elif re.match(r"(BUF|HB)", cell):
        kind = "buffers"
    elif cell.startswith("TIE"):
        kind = "ties"
    elif cell.startswith("INV"):
        kind = "inverters"
    else:
        kind = "logic gates"
    counts[kind] += number
    areas[kind] += area
    if "_ASAP7_75t_" in cell:
        thresholds[cell.rsplit("_", 1)[1]] += number

cells = sum(number for kind, number in counts.items() if kind != "SRAMs")
logic = cells - counts["buffers"] - counts["ties"]
for kind in ("flops", "clock gates", "logic gates", "inverters", "buffers", "ties", "SRAMs"):
    print(f"{kind:12} {counts[kind]:7} {areas[kind]:10.1f} um2")
print(f"{'cells':12} {cells:7} {sum(a for k, a in areas.items() if k != 'SRAMs'):10.1f} um2 (SRAMs aside)")
print(f"{'logic cells':12} {logic:7} (buffers and ties aside)")
print("thresholds   " + ", ".join(f"{vt} {100 * n / max(cells, 1):.1f}%" for vt, n in sorted(thresholds.items())))
