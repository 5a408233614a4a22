import re
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")


class InputError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{what} {path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise InputError(f"{what} {path} is empty")
    return text


def section(text, name, path):
    match = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path} has no units or die area")
    scale = float(units.group(1))
    design = {
        "name": re.search(r"^DESIGN (\S+)", text, re.M).group(1),
        "die": [int(value) / scale for value in die.groups()],
        "rows": [],
        "components": [],
    }

    # rows as boxes in um, with the site's size taken from the step and the row pitch
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, across, _, step, _ = match.groups()
        x, y = int(x) / scale, int(y) / scale
        design["rows"].append((site, x, y, x + int(across) * int(step) / scale))
    if design["rows"]:
        heights = sorted({round(b[2] - a[2], 4) for a, b in zip(design["rows"], design["rows"][1:]) if b[2] > a[2]})
        design["row_height"] = heights[0] if heights else 0.27

    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"].append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    if not design["components"]:
        raise InputError(f"{path} lists no components")
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def is_standard_cell(master):
    return "_ASAP7_75t_" in master


def logic_cells(design):
    return [c for c in design["components"] if is_standard_cell(c["master"]) and not PHYSICAL.match(c["master"])]


def verdict(passed, line):
    print(f"{'PASS' if passed else 'FAIL'} {line}")
    return 0 if passed else 1


def fail(line):
    print(f"FAIL {line}")
    return 1
