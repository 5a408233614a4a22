#!/usr/bin/env python3
import argparse
import json
import math
import re
from pathlib import Path

SITE = 0.054
ROW = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012

DATA_SRAM = (16.72, 84.0)
CHECK_SRAM = (16.72, 42.0)
TAG_SRAM = (14.63, 6.0)

# datapath channel between the pins of a facing pair: write registers, read capture, SEC-DED slice
CHANNEL = 9.72

# SRAMs that stand back to back or one above the other keep this gap, since their M4 obstructions must
# keep the metal spacing and the pins next to a seam need room for their access
SRAM_GAP = 0.54


# The south band carries the write data from the south half of the pin edge to both pairs and overflowed
# first, so the data SRAMs stand 8 rows north of the middle.
SOUTH_BAND_EXTRA = 2.16

# pin plan, north to south, with clk at the middle of the east edge
NORTH = [
    ["bank_return_valid", "bank_return_last", "bank_return_writeback", "bank_return_status"],
    ["bank_return_tag", "bank_return_address"],
    ["bank_return_data"],
    ["bank_writeback_pending", "bank_event", "bank_write_credit", "bank_read_credit", "bank_release_credit"],
    ["spine_command_valid", "spine_command_release", "spine_command_address", "spine_command_tag"],
    ["spine_return_credit", "spine_writeback_grant", "spine_writeback_sent"],
    ["reset", "scan_enable", "test_mode", "scan_in"],
]
SOUTH = [
    ["scan_out"],
    ["spine_error_clear", "spine_inject_target", "spine_inject_first", "spine_inject_second", "spine_inject_double"],
    ["spine_write_valid", "spine_write_last", "spine_write_clean", "spine_write_inject", "spine_write_address"],
    ["spine_write_data"],
]
GROUP_GAP = 4 * M4_PITCH
CLOCK_GAP = 8 * M4_PITCH
EDGE_MARGIN = 2.0
PIN_LENGTH = 0.192


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def read_ports(netlist):
    text = Path(netlist).read_text()
    ports = {}
    for direction, msb, lsb, name in re.findall(
        r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?\\?([A-Za-z_][\w]*)\s*;", text, re.M
    ):
        if msb:
            bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
        else:
            bits = [name]
        ports[name] = (direction, bits)
    return ports


def macro_plan(width, height):
    data_y = snap((height - DATA_SRAM[1]) / 2 + SOUTH_BAND_EXTRA, ROW)
    macros = []
    channels = []
    x = 0.0

    # two facing pairs: MY then R0, so both pin edges face the channel between them
    for pair in (0, 1):
        left, right = 2 * pair, 2 * pair + 1
        macros.append((f"u_data_sram{left}", "fakeram_256x128", x, data_y, "MY"))
        channel_x = x + DATA_SRAM[0]
        x = snap_up(x + DATA_SRAM[0] + CHANNEL, SITE)
        channels.append((channel_x, data_y, x, data_y + DATA_SRAM[1]))
        macros.append((f"u_data_sram{right}", "fakeram_256x128", x, data_y, "R0"))
        x = snap_up(x + DATA_SRAM[0] + SRAM_GAP, SITE)

    # check SRAM over the four tag SRAMs, back to back with the last pair, pins towards the pipeline
    column_height = CHECK_SRAM[1] + 4 * TAG_SRAM[1] + 4 * SRAM_GAP
    column_y = snap((height - column_height) / 2, ROW)
    y = column_y
    for way in (3, 2, 1, 0):
        macros.append((f"u_tag_sram{way}", "fakeram7_64x28", x, y, "MY"))
        y = snap_up(y + TAG_SRAM[1] + SRAM_GAP, ROW)
    macros.append(("u_check_sram", "fakeram_256x64", x, y, "MY"))

    # the wires of both pairs pass east through the bands from the second pair to the column's east edge
    corridor = (macros[2][2], round(x + CHECK_SRAM[0], 4))
    bands = [(corridor[0], 0.0, corridor[1], data_y),
             (corridor[0], data_y + DATA_SRAM[1], corridor[1], height)]
    return macros, channels, bands


def pin_plan(ports, width, height):
    clock_y = snap(height / 2 - M4_OFFSET, M4_PITCH) + M4_OFFSET
    placed = {"clk": clock_y}

    def lay(groups, direction, room):
        # walk away from the clock, against the north-to-south order on the north side
        walk = [[bit for port in group for bit in ports[port][1]] for group in groups]
        if direction > 0:
            walk = [list(reversed(bits)) for bits in reversed(walk)]
        count = sum(len(bits) for bits in walk)
        gaps = (len(walk) - 1) * GROUP_GAP + CLOCK_GAP
        pitch = math.floor((room - gaps) / count / M4_PITCH) * M4_PITCH
        pitch = min(pitch, 4 * M4_PITCH)
        if pitch < 2 * M4_PITCH:
            raise SystemExit(f"floorplan: {count} pins do not fit {room:.1f} um of edge")
        y = clock_y + direction * CLOCK_GAP
        for bits in walk:
            for bit in bits:
                placed[bit] = round(y, 4)
                y += direction * pitch
            y += direction * (GROUP_GAP - pitch)
        return pitch

    north_pitch = lay(NORTH, 1, height - EDGE_MARGIN - clock_y)
    south_pitch = lay(SOUTH, -1, clock_y - EDGE_MARGIN)
    missing = [bit for port, (_, bits) in ports.items() for bit in bits if bit not in placed]
    if missing:
        raise SystemExit(f"floorplan: no place in the pin plan for {missing[:5]}")
    return placed, north_pitch, south_pitch


def write_macros(path, macros, channels, bands, band_density):
    lines = [
        "proc sram_instance {name} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] isBlock] && [string match \"$name?u_macro\" [$inst getName]]} {",
        "      lappend found [$inst getName]",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    error \"floorplan: $name matches [llength $found] SRAMs\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
    ]
    for name, _, x, y, orient in macros:
        lines.append(
            f"place_macro -macro_name [sram_instance {name}] -location {{{x:.3f} {y:.3f}}} -orientation {orient}"
        )
    # The wires of 534 SRAM pins leave each channel through its ends, and logic placed inside overflows
    # them, so the channels are kept free of cells. The blockages are soft because the rows' end caps
    # stay inside them.
    lines += ["", "set block [ord::get_db_block]", "set units [$block getDbUnitsPerMicron]"]
    for x0, y0, x1, y1 in channels:
        lines.append(
            f"odb::dbBlockage_create $block [expr {{round({x0:.3f} * $units)}}] [expr {{round({y0:.3f} * $units)}}]"
            f" [expr {{round({x1:.3f} * $units)}}] [expr {{round({y1:.3f} * $units)}}]"
        )
        lines.append("[lindex [$block getBlockages] end] setSoft")

    # The placer filled these bands with datapath logic, whose own wires left too few tracks for the wires
    # that pass through, so their density is capped and the logic moves east.
    for x0, y0, x1, y1 in bands:
        lines.append(
            f"odb::dbBlockage_create $block [expr {{round({x0:.3f} * $units)}}] [expr {{round({y0:.3f} * $units)}}]"
            f" [expr {{round({x1:.3f} * $units)}}] [expr {{round({y1:.3f} * $units)}}]"
        )
        lines.append(f"[lindex [$block getBlockages] end] setMaxDensity {band_density}")
        lines.append("[lindex [$block getBlockages] end] setSoft")
    path.write_text("\n".join(lines) + "\n")


def write_pins(path, placed, width):
    lines = []
    for bit, y in sorted(placed.items(), key=lambda item: -item[1]):
        lines.append(
            f"place_pin -pin_name {{{bit}}} -layer M4 -location {{{width - PIN_LENGTH / 2:.3f} {y:.3f}}}"
            f" -pin_size {{{PIN_LENGTH} 0.024}}"
        )
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True, help="the flow settings, which give DIE_AREA")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = re.search(r"^export DIE_AREA\s*=\s*(.+)$", Path(args.config).read_text(), re.M).group(1)
    x0, y0, width, height = (float(word) for word in die.split())
    band_density = int(re.search(r"^export RBC_BAND_DENSITY\s*=\s*(\d+)\s*$", Path(args.config).read_text(), re.M).group(1))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(args.netlist)
    macros, channels, bands = macro_plan(width, height)
    placed, north_pitch, south_pitch = pin_plan(ports, width, height)
    write_macros(out / "macros.tcl", macros, channels, bands, band_density)
    write_pins(out / "pins.tcl", placed, width)

    sizes = {"fakeram_256x128": DATA_SRAM, "fakeram_256x64": CHECK_SRAM, "fakeram7_64x28": TAG_SRAM}
    plan = {
        "die": [x0, y0, width, height],
        "macros": [
            {"name": name, "master": master, "x": x, "y": y, "width": sizes[master][0],
             "height": sizes[master][1], "orientation": orient}
            for name, master, x, y, orient in macros
        ],
        "channels": [list(channel) for channel in channels],
        "bands": [list(band) for band in bands],
        "band_density": band_density,
        "pins": {"edge": "east", "layer": "M4", "order": [bit for bit, _ in sorted(placed.items(), key=lambda i: -i[1])],
                 "clock": "clk", "north_pitch": north_pitch, "south_pitch": south_pitch},
    }
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    print(f"floorplan: {len(macros)} SRAMs, {len(placed)} pins, pitch {north_pitch:.3f} north and {south_pitch:.3f} south")


if __name__ == "__main__":
    main()
