#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys
from pathlib import Path

UTILIZATION = (0.45, 0.60)
CHANNEL_SHARE = 0.05
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in box.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"\b(M\d)\b", special.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            body = match.group(2).split("+ ROUTED")[0]
            design["nets"][unescape(match.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            ]
    return design


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    config = dict(re.findall(r"^export (\w+)\s*=\s*(.*?)\s*$", Path(args.config).read_text(), re.M))
    design = read_def(args.def_file)
    units = design["units"]
    sizes = read_lef_sizes(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_*.lef")
                           + [f"{args.platform}/lef/{m['master']}.lef" for m in plan["macros"]])
    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    # outline
    x0, y0, x1, y1 = design["die"]
    die = [x0 / units, y0 / units, x1 / units, y1 / units]
    if any(abs(a - b) > 1e-3 for a, b in zip(die, plan["die"])):
        fail(f"die {die} differs from the plan's {plan['die']}")
    width, height = die[2] - die[0], die[3] - die[1]
    notes.append(f"outline {width:.3f} x {height:.3f} um")

    # SRAMs: place, orientation, pin edges facing their channel
    components = design["components"]
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    boxes = []
    pin_edges = {}
    for macro in plan["macros"]:
        name = macro["name"] + ".u_macro"
        if name not in components:
            fail(f"{name} is missing")
            continue
        master, status, x, y, orient = components[name]
        if status not in ("FIXED", "FIRM"):
            fail(f"{name} is {status}, not fixed")
        if ORIENTATIONS.get(orient) != macro["orientation"]:
            fail(f"{name} stands {ORIENTATIONS.get(orient, orient)}, the plan has {macro['orientation']}")
        if abs(x / units - macro["x"]) > 0.06 or abs(y / units - macro["y"]) > 0.06:
            fail(f"{name} lies at ({x / units}, {y / units}), the plan has ({macro['x']}, {macro['y']})")
        box = (x / units, y / units, x / units + macro["width"], y / units + macro["height"])
        boxes.append((name, box))
        pin_edges[macro["name"]] = box[0] if ORIENTATIONS.get(orient) == "R0" else box[2]
        if box[2] > 0.75 * width:
            fail(f"{name} reaches {box[2]:.1f} um, into the pipeline's part by the spine-facing edge")
    for first, second in ((0, 1), (2, 3)):
        left, right = pin_edges.get(f"u_data_sram{first}"), pin_edges.get(f"u_data_sram{second}")
        if left is None or right is None or not left < right:
            fail(f"u_data_sram{first} and u_data_sram{second} do not face one channel")
        else:
            notes.append(f"datapath channel of u_data_sram{first} and {second}: {right - left:.2f} um between pin edges")

    # keep-outs: no row and no cell inside an SRAM's halo
    keepouts = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)) for name, b in boxes]
    channels = [tuple(box) for box in plan.get("channels", [])]
    channel_area = [0.0] * len(channels)
    row_height = 0.27
    for rx0, ry, rx1 in design["rows"]:
        row = (rx0 / units, ry / units, rx1 / units, ry / units + row_height)
        for name, keep in keepouts:
            if row[0] < keep[2] - 1e-6 and keep[0] < row[2] - 1e-6 and row[1] < keep[3] - 1e-6 and keep[1] < row[3] - 1e-6:
                fail(f"a row at y {row[1]:.3f} enters the keep-out of {name}")
                break
    # before legalization cells only have to clear the SRAMs themselves
    legal = all(y % round(row_height * units) == 0 for master, status, x, y, orient in components.values()
                if not master.startswith("fakeram"))
    if not legal:
        keepouts = boxes
        notes.append("cells not yet legalized, so only their centres are kept out of the SRAMs")
    intruders = 0
    cell_area = 0.0
    macro_area = 0.0
    flops = []
    plain = []
    for name, (master, status, x, y, orient) in components.items():
        size = sizes.get(master)
        if size is None:
            fail(f"no size for {master}")
            continue
        if master.startswith("fakeram"):
            macro_area += size[0] * size[1]
            continue
        cell_area += size[0] * size[1]
        box = (x / units, y / units, x / units + size[0], y / units + size[1])
        if master.startswith("SDFH"):
            flops.append(name)
        elif re.match(r"(DFF|DHL|DLL)", master):
            plain.append(name)
        if not legal:
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            box = (middle[0], middle[1], middle[0], middle[1])
        if legal and not master.startswith("TAPCELL"):
            for n, channel in enumerate(channels):
                if channel[0] <= box[0] < channel[2] and channel[1] <= box[1] < channel[3]:
                    channel_area[n] += size[0] * size[1]
        for macro, keep in keepouts:
            if box[0] < keep[2] - 1e-6 and keep[0] < box[2] - 1e-6 and box[1] < keep[3] - 1e-6 and keep[1] < box[3] - 1e-6:
                intruders += 1
                break
    if intruders:
        fail(f"{intruders} cells lie inside SRAM keep-outs")

    # The channels' soft blockages admit buffers and a few gates, which may take 5% of a channel.
    for n, channel in enumerate(channels):
        share = channel_area[n] / ((channel[2] - channel[0]) * (channel[3] - channel[1]))
        notes.append(f"datapath channel {n} holds {100 * share:.1f}% cells")
        if share > CHANNEL_SHARE:
            fail(f"datapath channel {n} holds {100 * share:.1f}% cells, more than {100 * CHANNEL_SHARE:.0f}%")

    # utilization: cells, taps and SRAMs over the core
    utilization = (cell_area + macro_area) / (width * height)
    notes.append(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fail(f"utilization {100 * utilization:.1f}% lies outside {100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%")

    # pins: all on the spine-facing edge on M4, in the plan's order, clk in the middle
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_side = [name for name, pin in signal_pins.items() if pin["place"] is None or abs(pin["place"][0] - x1) > 0.5 * units]
    if wrong_side:
        fail(f"{len(wrong_side)} pins are off the east edge, such as {wrong_side[:3]}")
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] != plan["pins"]["layer"]]
    if wrong_layer:
        fail(f"{len(wrong_layer)} pins are not on {plan['pins']['layer']}, such as {wrong_layer[:3]}")
    order = [name for name, _ in sorted(signal_pins.items(), key=lambda item: -(item[1]["place"] or (0, 0))[1])]
    if order != plan["pins"]["order"]:
        first = next((i for i, (a, b) in enumerate(zip(order, plan["pins"]["order"])) if a != b), min(len(order), len(plan["pins"]["order"])))
        fail(f"pin order differs from the plan from position {first}")
    clock = signal_pins.get("clk")
    if clock is None or abs(clock["place"][1] / units - height / 2) > 0.05:
        fail("clk is not at the middle of the east edge")
    supply_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    if supply_layers != {"M5"}:
        fail(f"supply pins on {sorted(supply_layers)}, not M5")

    # routing layers: nothing above M5
    top = config.get("MAX_ROUTING_LAYER")
    if top != "M5":
        fail(f"MAX_ROUTING_LAYER is {top}, not M5")
    above = sorted(layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index("M5"))
    if above:
        fail(f"supply wires on {above}")

    # scan: no plain flops, eight chains through every scan flop, enables from scan_enable
    if plain:
        fail(f"{len(plain)} plain flops left, such as {plain[:3]}")
    loads = {}
    driver_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            driver_of.setdefault(net, None)
            if inst != "PIN" and pin in ("QN", "Y"):
                driver_of[net] = inst
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    def spread(net):
        # a net and the nets behind buffers and inverters on it, with the parity of each
        found = {net: 0}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if inst != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    out = net_of.get((inst, "Y"))
                    if out and out not in found:
                        found[out] = found[current] ^ master.startswith("INV")
                        frontier.append(out)
        return found

    chains = int(config.get("SCAN_CHAINS", 8))
    seen = set()
    lengths = []
    for chain in range(chains):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        while net is not None:
            reach = spread(net)
            nexts = [inst for each in reach for inst, pin in loads.get(each, []) if pin == "SI"]
            if f"scan_out[{chain}]" in [pin for each in reach for inst, pin in loads.get(each, []) if inst == "PIN"]:
                break
            if len(nexts) != 1:
                net = None
                break
            flop = nexts[0]
            if flop in seen:
                fail(f"chain {chain} meets {flop} twice")
                net = None
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        if net is None:
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        lengths.append(length)
    missing = len(set(flops) - seen)
    if missing:
        fail(f"{missing} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chains are unbalanced: {lengths}")
    notes.append(f"{len(flops)} scan flops in chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}")

    enable_nets = {net for net, parity in spread(design["pins"]["scan_enable"]["net"]).items() if not parity}
    loose = [flop for flop in flops if net_of.get((flop, "SE")) not in enable_nets]
    if loose:
        fail(f"{len(loose)} scan enables do not come from scan_enable, such as {loose[:3]}")
    notes.append(f"scan_enable reaches {len(flops) - len(loose)} flops over {len(enable_nets) - 1} buffered nets")

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
