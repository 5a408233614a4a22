#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_liberty import groups, numbers  # noqa: E402

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))


def table(header, rows, widths=None):
    """An RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def read(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"FAIL integration figures: {path} is missing")
    return path.read_text(errors="replace")


def pin_plan(floorplan):
    """Groups of the floorplan script's pins.tcl: edge, label, pins with their x and layer."""
    text = read(floorplan / "pins.tcl")
    plan = []
    edge = None
    label = None
    previous = ""
    for line in text.splitlines():
        match = re.match(r"# (north|south) edge", line)
        if match:
            edge = match.group(1)
            continue
        match = re.match(r"# (.+)", line)
        if match and edge:
            label = match.group(1)
            continue
        match = re.match(r"place_edge_pins \$names \S+ \{(.*)\}$", line)
        if match and edge:
            slots = [(float(x), layer) for x, layer in re.findall(r"\{([\d.]+) (M\d)\}", match.group(1))]
            names = re.findall(r"\[bus_bits \{([^}]+)\}\]", previous)
            plan.append((edge, label, names, slots))
        match = re.match(r"place_pin -pin_name clk -layer (\S+) -location \{([\d.]+) ([\d.]+)\}", line)
        if match:
            plan.append(("south" if float(match.group(3)) == 0 else "north", "clock", ["clk"],
                         [(float(match.group(2)), match.group(1))]))
        previous = line
    if not plan:
        raise SystemExit(f"FAIL integration figures: {floorplan / 'pins.tcl'} places no pin")
    return plan


def lef_macro(path):
    text = read(path)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+)", text, re.M)
    supplies = {}
    for pin, body in re.findall(r"^\s*PIN (VDD|VSS)(.*?)^\s*END \1", text, re.M | re.S):
        supplies[pin] = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
    return (float(size.group(1)), float(size.group(2))), origin.groups() if origin else ("0", "0"), supplies


ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def partitions(def_path):
    text = read(def_path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for name, x, y, orient in re.findall(r"^\s*- (u_bank\d) rbc_bank .*?\+ \w+ \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        found.append((name, int(x) / units, int(y) / units, ORIENTATIONS.get(orient, orient)))
    return found


def clock_report(path):
    rows = {}
    for line in read(path).splitlines()[1:]:
        name, count, low, mean, high = line.split()
        rows[name] = (int(count), float(low), float(mean), float(high))
    return rows


def tree_path(lib_path, kind):
    """A view's clock tree delay to its registers' rising edge, at a sharp edge on its clk pin."""
    text = read(lib_path)
    for _, body in groups(text, "timing"):
        if re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path", body):
            for _, table_body in groups(body, "cell_rise"):
                return numbers(re.findall(r"\"([^\"]*)\"", table_body)[0])[0]
    return None


def minimum_period(lib_path):
    match = re.search(r"timing_type\s*:\s*minimum_period;.*?values\(\"([\d.]+)\"\)", read(lib_path), re.S)
    return float(match.group(1)) if match else None


def budgets(sdc_path):
    """Port delays by the ports they name: (ports, direction, max, min) in the file's order."""
    text = read(sdc_path)
    ports = r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]"
    variables = {name: braced or plain for name, braced, plain in re.findall(rf"^set (\w+) {ports}", text, re.M)}
    rows = {}
    for direction, bound, value, target in re.findall(
            r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?\d+) (.+)$", text, re.M):
        match = re.match(rf"\$(\w+)|{ports}", target)
        names = variables.get(match.group(1)) if match.group(1) else match.group(2) or match.group(3)
        if names is None:
            continue
        rows.setdefault((names.strip(), direction), {})[bound] = value
    return [(ports, direction, values.get("max", "-"), values.get("min", "-")) for (ports, direction), values in rows.items()]


def signoff_figures(report_path):
    """Drop per rail and power from a level's sign-off report, where a sign-off run left one."""
    path = Path(report_path)
    if not path.is_file():
        return None
    report = json.loads(path.read_text())
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    power = report.get("figures", {}).get("power_mw")
    if isinstance(power, dict):
        power = power.get("value")
    return {"drops": drops, "power_mw": power, "verdict": report.get("verdict", "-")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the repository")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    args = parser.parse_args()
    root, build = Path(args.root), Path(args.build)
    handoff = build / "handoff"
    (width, height), origin, supplies = lef_macro(handoff / "crieff_rbc.lef")
    source = f"the hand-off views of the layout with a die of {width:g} x {height:g} um"
    sections = {}

    # outline and partitions
    rows = [["Die", f"{width:g} x {height:g} um", f"origin ({origin[0]}, {origin[1]}), aspect {width / height:.2f} to 1"]]
    for name, x, y, orient in partitions(build / "crieff_rbc/final/crieff_rbc.def"):
        rows.append([f"``{name}``", f"at ({x:g}, {y:g}) um", orient])
    summary = read(build / "crieff_rbc/floorplan/summary.txt")
    spine = re.search(r"^spine ([\d.]+) to ([\d.]+) um \(([\d.]+) um", summary, re.M)
    if spine:
        rows.append(["Spine", f"x {spine.group(1)} to {spine.group(2)} um", f"{spine.group(3)} um wide"])
    sections["outline"] = table(["Item", "Place", "Note"], rows, [20, 40, 40])

    # pins
    rows = []
    plan = pin_plan(build / "crieff_rbc/floorplan")
    for edge, label, names, slots in sorted(plan, key=lambda group: group[0] == "south"):
        xs = sorted(x for x, _ in slots)
        layers = {}
        for x, layer in slots:
            layers.setdefault(layer, []).append(x)
        pitches = []
        for layer, places in sorted(layers.items()):
            steps = [round(b - a, 3) for a, b in zip(sorted(places), sorted(places)[1:])]
            pitches.append(f"{layer} {statistics.median(steps):.3f}" if steps else layer)
        ports = ", ".join(f"``{name.replace('[*]', '')}``" for name in names)
        rows.append([edge, f"{label}: {ports}", str(len(slots)), ", ".join(pitches),
                     f"{xs[0]:.3f} to {xs[-1]:.3f}" if len(xs) > 1 else f"{xs[0]:.3f}"])
    sections["pins"] = table(["Edge", "Group and ports", "Pins", "Layer and pitch (um)", "x (um)"], rows,
                             [8, 46, 8, 20, 18])

    # clock
    rows = []
    for corner, name in CORNERS:
        clocks = clock_report(handoff / "logs" / f"clock_{corner}.txt")
        count, low, mean, high = clocks["registers"]
        inner = tree_path(build / "rbc_bank/views" / f"rbc_bank_{corner}.lib", "max")
        pins = [clocks[f"u_bank{index}/clk"][2] for index in range(4)]
        period = minimum_period(handoff / f"crieff_rbc_{corner}.lib")
        rows.append([f"{name} ({corner})", f"{low:.1f} to {high:.1f} (mean {mean:.1f})", f"{high - low:.1f}",
                     f"{min(pins):.1f} to {max(pins):.1f}",
                     f"{inner:.1f}" if inner is not None else "-",
                     f"{min(pins) + inner:.1f} to {max(pins) + inner:.1f}" if inner is not None else "-",
                     f"{period:.1f}" if period else "-"])
    sections["clock"] = table(["Corner", f"Spine registers ({count:,})", "Spine skew", "Partition ``clk`` pins",
                               "Inside the partition", "Partition registers", "Model's minimum period"],
                              rows, [12, 20, 10, 16, 12, 16, 14])

    # budgets
    for level in ("crieff_rbc", "rbc_bank"):
        sdc = root / "constraints" / f"{level}_func.sdc"
        rows = [[f"``{ports}``", direction, maximum, minimum] for ports, direction, maximum, minimum in budgets(sdc)]
        sections[f"budgets_{level}"] = table(["Ports", "Direction", "Max (ps)", "Min (ps)"], rows, [55, 15, 15, 15])

    # supplies and sign-off figures
    rows = [[f"``{net}``", " ".join(layers)] for net, layers in sorted(supplies.items())]
    sections["supply_pins"] = table(["Pin", "Layers in the LEF"], rows, [30, 70])
    rows = []
    for level in ("rbc_bank", "crieff_rbc"):
        figures = signoff_figures(build / level / "signoff/report.json")
        if figures is None:
            rows.append([f"``{level}``", "no sign-off report in this build", "-", "-"])
            continue
        drops = ", ".join(f"{net} {value:.2f}%" for net, value in sorted(figures["drops"].items())) or "-"
        power = f"{figures['power_mw']:.1f} mW" if isinstance(figures["power_mw"], (int, float)) else "-"
        rows.append([f"``{level}``", figures["verdict"], drops, power])
    sections["signoff"] = table(["Level", "Sign-off verdict", "Static drop", "Power (TT, workload)"], rows,
                                [20, 30, 30, 20])

    # views
    rows = []
    for line in read(handoff / "manifest.txt").splitlines():
        size, name = line.split(maxsplit=1)
        rows.append([f"``{name}``", f"{int(size) / 1e6:.1f} MB" if int(size) >= 1e5 else f"{int(size) / 1e3:.1f} kB"])
    sections["views"] = table(["File in ``build/handoff``", "Size"], rows, [70, 30])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, lines in sections.items():
        header = [f".. Generated by scripts/handoff/integration_figures.py (make integration-figures) from {source}.",
                  "   Edit the generator, not this file.", ""]
        (out / f"{name}.rst").write_text("\n".join(header + lines).rstrip() + "\n")
    print(f"wrote {len(sections)} tables to {out} from {source}")


if __name__ == "__main__":
    main()
