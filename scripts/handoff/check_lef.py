#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "targets"))
from layout import InputError, fail, read_text, verdict  # noqa: E402

SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef_macro(path):
    text = read_text(path, "LEF")
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} holds no MACRO")
    name, body = macro.groups()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin_body, re.M)
        pins[pin] = {"use": use.group(1) if use else "SIGNAL", "layers": shape_layers(pin_body)}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = {}
    if obstruction:
        for layer, rects in shape_rects(obstruction.group(1)).items():
            obstructions[layer] = rects
    return {
        "name": name,
        "size": tuple(float(value) for value in size.groups()) if size else None,
        "pins": pins,
        "obstructions": obstructions,
    }


def shape_rects(text):
    """RECTs by layer, in the order that LAYER statements give them."""
    rects = {}
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
            rects.setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and layer:
            rects[layer].append(tuple(float(value) for value in match.groups()))
    return rects


def shape_layers(text):
    return {layer for layer, rects in shape_rects(text).items() if rects}


def read_def_pins(path):
    text = read_text(path, "DEF")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise InputError(f"{path} has no die area")
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if match:
            pins[match.group(1).replace("\\", "")] = set(re.findall(r"\+ LAYER (\S+)", entry))
    return (x1 - x0, y1 - y0), pins


def covers(rects, width, height):
    return any(x0 <= 0 and y0 <= 0 and x1 >= width - 1e-3 and y1 >= height - 1e-3 for x0, y0, x1, y1 in rects)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract to check")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout it was written from")
    parser.add_argument("--obstructions", nargs="+", required=True, help="layers blocked over the whole outline")
    parser.add_argument("--supply-layers", nargs="+", required=True, help="layers of the supply pins, never blocked")
    args = parser.parse_args()

    try:
        macro = read_lef_macro(args.lef)
        (width, height), def_pins = read_def_pins(args.def_path)
    except InputError as error:
        return fail(f"lef: {error}")

    status = 0
    size = macro["size"]
    status |= verdict(size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
                      f"lef outline {size[0] if size else '-'} x {size[1] if size else '-'} um "
                      f"(layout {width:.3f} x {height:.3f} um)")

    # signal pins: every port of the layout, each on the layer that the layout gives it
    signal_pins = {name: layers for name, layers in def_pins.items() if name not in SUPPLY_USES}
    missing = sorted(set(signal_pins) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(def_pins))
    wrong_layer = sorted(name for name, layers in signal_pins.items()
                         if name in macro["pins"] and macro["pins"][name]["layers"] != layers)
    on_supply = sorted(name for name in signal_pins if name in macro["pins"]
                       and macro["pins"][name]["layers"] & set(args.supply_layers))
    layer_counts = {}
    for name in signal_pins:
        for layer in macro["pins"].get(name, {}).get("layers", ()):
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
    counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layer_counts.items()))
    problems = []
    for label, names in (("missing", missing), ("not in the layout", extra), ("on another layer", wrong_layer),
                         ("on a supply layer", on_supply)):
        if names:
            problems.append(f"{len(names)} {label} ({', '.join(names[:3])})")
    status |= verdict(not problems and signal_pins,
                      f"lef signal pins {len(signal_pins)} ({counts})" + (f": {'; '.join(problems)}" if problems else ""))

    # supply pins on each supply layer, and no obstruction there
    for net, use in SUPPLY_USES.items():
        pin = macro["pins"].get(net)
        layers = sorted(pin["layers"]) if pin else []
        status |= verdict(pin is not None and pin["use"] == use and set(args.supply_layers) <= set(layers),
                          f"lef supply pin {net} use {pin['use'] if pin else '-'} on {' '.join(layers) or 'no layer'} "
                          f"(needs {use} on {' '.join(args.supply_layers)})")
    blocked_supply = [layer for layer in args.supply_layers if macro["obstructions"].get(layer)]
    status |= verdict(not blocked_supply, f"lef supply layers {' '.join(args.supply_layers)} free of obstructions"
                      + (f": blocked on {' '.join(blocked_supply)}" if blocked_supply else ""))

    # every routing layer of the top blocked over the whole outline
    for layer in args.obstructions:
        rects = macro["obstructions"].get(layer, [])
        status |= verdict(covers(rects, width, height),
                          f"lef obstruction {layer} " + ("covers the outline" if covers(rects, width, height)
                                                           else f"does not cover the outline ({len(rects)} shape{'' if len(rects) == 1 else 's'})"))
    return status


if __name__ == "__main__":
    sys.exit(main())
