#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

from ports import ROOT, module_ports, port_bits

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# vertical pin layers of the long edges: (track offset, track pitch, pin width)
PIN_LAYERS = {
    "M5": (0.012, 0.048, 0.024),
    "M7": (0.016, 0.064, 0.032),
}
MAX_PIN_STEP = 8
PIN_LENGTH = 0.3

# The pins on M5 cut the spine's M5 straps near the long edges, so the spine's
# rows stay this far from them to keep every rail on the straps.
ROW_KEEPOUT = 3 * ROW_HEIGHT

# supply straps: (width, pitch of one net, offset from the start of the span)
SPINE_M5 = (0.12, 2.7, 1.35)
TOP_M8 = (0.8, 0.5, 5.4)
TOP_M9 = (4.0, 10.8)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def floor_to(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def spine_cell_area(netlist, lefs):
    """Standard-cell area of the top's netlist with every plain flop taken as its scan twin."""
    sizes = cell_sizes(lefs)
    area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M):
        scan = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        area += sizes.get(scan, sizes[master])
    return area


# The platform's tap rule: an end cap at each end of a row, and inner taps
# every 25 um staggered between rows, so about one per 50 um along a row.
TAP_CELL = "TAPCELL_ASAP7_75t_L"
TAP_DISTANCE = 25.0


def tap_area(spine_width, rows, sizes):
    per_row = 2 + math.floor(spine_width / (2 * TAP_DISTANCE))
    return rows * per_row * sizes[TAP_CELL]


def partition_size(lef):
    text = Path(lef).read_text()
    block = text[text.index("MACRO rbc_bank"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block).groups()
    return float(width), float(height)


class Floorplan:
    def __init__(self, bank_width, bank_height, channel, spine_width):
        self.bank_width = bank_width
        self.height = bank_height
        self.channel = floor_to(channel, SITE_WIDTH)
        self.spine_width = snap(spine_width, SITE_WIDTH)
        self.bank_x = {}
        x = 0.0
        for name in ("u_bank0", "u_bank1"):
            self.bank_x[name] = round(x, 4)
            x += bank_width + self.channel
        self.spine_x0 = round(x, 4)
        self.spine_x1 = round(x + self.spine_width, 4)
        x = self.spine_x1 + self.channel
        for name in ("u_bank2", "u_bank3"):
            self.bank_x[name] = round(x, 4)
            x += bank_width + self.channel
        self.width = round(x - self.channel, 4)
        self.axis = (self.spine_x0 + self.spine_x1) / 2

    def channels(self):
        spans = []
        for left, right in (("u_bank0", "u_bank1"), ("u_bank1", None), (None, "u_bank2"), ("u_bank2", "u_bank3")):
            x0 = self.bank_x[left] + self.bank_width if left else self.spine_x1
            x1 = self.bank_x[right] if right else self.spine_x0
            spans.append((round(x0, 4), round(x1, 4)))
        return spans

    def slots(self, count, reserved=()):
        """Pin slots on one long edge, west to east.

        M5 and M7 serve above the spine and its channels, M7 alone over the
        inner partitions. The pins are spread as far apart as the spine allows,
        and reach over the inner partitions only when it is full at every third
        track.
        """
        for step in range(MAX_PIN_STEP, 2, -1):
            central = self.candidates(step, reserved, over_partitions=False)
            if len(central) >= count:
                break
        else:
            central = self.candidates(3, reserved, over_partitions=True)
            if len(central) < count:
                raise SystemExit(f"{count} pins need more than the {len(central)} slots of the middle third")
        chosen = sorted(central)[:count]
        return sorted((x, layer) for _, x, layer in chosen)

    def candidates(self, step, reserved, over_partitions):
        inner_x0 = self.spine_x0 - self.channel
        inner_x1 = self.spine_x1 + self.channel
        third0, third1 = self.width / 3, 2 * self.width / 3
        found = []
        for layer, (offset, pitch, _) in PIN_LAYERS.items():
            x0, x1 = inner_x0, inner_x1
            if layer == "M7" and over_partitions:
                x0, x1 = third0 + 1.0, third1 - 1.0
            first = math.ceil((x0 + 0.5 - offset) / pitch)
            last = math.floor((x1 - 0.5 - offset) / pitch)
            for track in range(first, last + 1, step):
                x = round(offset + track * pitch, 4)
                if any(abs(x - taken) < 0.2 for taken in reserved):
                    continue
                found.append((abs(x - self.axis), x, layer))
        return found


def tcl_list(items):
    return " ".join(items)


def write_floorplan(plan, out):
    lines = []
    lines.append("# partitions, mirrored east of the spine so that their link pins face it")
    for name, x in plan.bank_x.items():
        orientation = "MY" if x > plan.axis else "R0"
        lines.append(f"place_macro -macro_name {name} -location {{{x:.3f} 0}} -orientation {orientation} -exact")
        lines.append(f"[[ord::get_db_block] findInst {name}] setPlacementStatus FIRM")
    lines.append("")
    lines.append("# Rows lie only in the spine, three rows clear of the pins on the long edges,")
    lines.append("# which cut the M5 straps there.")
    lines.append(f"set spine_x0 [ord::microns_to_dbu {plan.spine_x0:.3f}]")
    lines.append(f"set spine_sites {round(plan.spine_width / SITE_WIDTH)}")
    lines.append(f"set row_y0 [ord::microns_to_dbu {ROW_KEEPOUT:.3f}]")
    lines.append(f"set row_y1 [ord::microns_to_dbu {plan.height - ROW_KEEPOUT:.3f}]")
    lines.append("set block [ord::get_db_block]")
    lines.append("foreach row [$block getRows] {")
    lines.append("  set site [$row getSite]")
    lines.append("  set name [$row getName]")
    lines.append("  set y [lindex [$row getOrigin] 1]")
    lines.append("  set orient [$row getOrient]")
    lines.append("  odb::dbRow_destroy $row")
    lines.append("  if {$y >= $row_y0 && $y + [$site getHeight] <= $row_y1} {")
    lines.append("    odb::dbRow_create $block $name $site $spine_x0 $y $orient HORIZONTAL $spine_sites [$site getWidth]")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.append("# channels hold top-level wires only")
    for x0, x1 in plan.channels():
        lines.append(f"create_blockage -region {{{x0:.3f} 0 {x1:.3f} {plan.height:.3f}}}")
    lines.append("")
    (out / "floorplan.tcl").write_text("\n".join(lines))


def pin_groups():
    """Port groups in their order along each edge, west to east."""
    bits = [name for name, _ in port_bits(module_ports(ROOT / "rtl/crieff_rbc.sv"))]

    def take(*prefixes):
        return [bit for bit in bits if any(re.fullmatch(prefix, bit.split("[")[0]) for prefix in prefixes)]

    north = [
        ("read responses", take("read_response_data")),
        ("read responses", take("read_response_tag", "read_response_status", "read_response_valid", "read_response_ready")),
        ("read requests", take("read_request_.*")),
        ("consumer updates", take("consumer_update_.*")),
        ("writeback", take("writeback_credit", "writeback_valid", "writeback_error", "writeback_restart", "writeback_address")),
        ("writeback", take("writeback_data")),
    ]
    south = [
        ("scan inputs, nearest u_bank0, which they feed", take("scan_in")),
        ("ingress", take("ingress_data")),
        ("ingress", take("ingress_sideband", "ingress_valid", "ingress_ready")),
        ("reset and test", take("rst_n", "scan_enable", "test_mode")),
        ("configuration responses", take("config_response_.*")),
        ("scan outputs", take("scan_out")),
    ]
    placed = {bit for _, group in north + south for bit in group} | {"clk"}
    missing = sorted(set(bits) - placed)
    if missing:
        raise SystemExit(f"ports without an edge: {missing[:8]}")
    return north, south


def write_pins(plan, out):
    north, south = pin_groups()
    clock_x = snap(plan.axis - PIN_LAYERS["M7"][0], PIN_LAYERS["M7"][1]) + PIN_LAYERS["M7"][0]
    lines = [
        "proc place_edge_pins {names y slots} {",
        "  foreach name $names slot $slots {",
        "    lassign $slot x layer",
        "    set width [dict get {M5 0.024 M7 0.032} $layer]",
        f"    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width {PIN_LENGTH}] -force_to_die_boundary",
        "  }",
        "}",
        "",
        "proc bus_bits {pattern} {",
        "  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]",
        "}",
        "",
        "# clk enters at the spine axis, under the root of the tree",
        f"place_pin -pin_name clk -layer M7 -location {{{clock_x:.3f} 0}} -pin_size {{0.032 {PIN_LENGTH}}} -force_to_die_boundary",
        "",
    ]
    for edge, groups, y, reserved in (("north", north, plan.height, ()), ("south", south, 0.0, (clock_x,))):
        count = sum(len(group) for _, group in groups)
        slots = plan.slots(count, reserved)
        lines.append(f"# {edge} edge, west to east")
        start = 0
        for label, group in groups:
            patterns = sorted({bit.split("[")[0] + ("[*]" if "[" in bit else "") for bit in group},
                              key=lambda pattern: [bit.split("[")[0] for bit in group].index(pattern.split("[")[0]))
            chunk = slots[start:start + len(group)]
            start += len(group)
            lines.append(f"# {label}")
            lines.append("set names [concat " + " ".join(f"[bus_bits {{{pattern}}}]" for pattern in patterns) + "]")
            lines.append("place_edge_pins $names " + f"{y:.3f} " + "{" + " ".join(f"{{{x:.3f} {layer}}}" for x, layer in chunk) + "}")
        lines.append("")
    (out / "pins.tcl").write_text("\n".join(lines))
    return {edge: (slots_span(plan, groups, reserved)) for edge, groups, reserved in (("north", north, ()), ("south", south, (clock_x,)))}


def slots_span(plan, groups, reserved):
    count = sum(len(group) for _, group in groups)
    slots = plan.slots(count, reserved)
    return count, slots[0][0], slots[-1][0]


def write_pdn(plan, out):
    spine_width, spine_pitch, spine_offset = SPINE_M5
    spine_straps = int((plan.spine_width - 2 * spine_offset - spine_pitch / 2) // spine_pitch) + 1
    m8_width, m8_spacing, m8_pitch = TOP_M8
    m8_offset = round((plan.height / 2 - (m8_width + m8_spacing) / 2) % m8_pitch, 3)
    m9_width, m9_pitch = TOP_M9
    m9_count = int((plan.width - m9_width) // (m9_pitch / 2)) + 1
    m9_offset = round((plan.width - (m9_count - 1) * m9_pitch / 2) / 2, 3)
    lines = [
        "add_global_connection -net VDD -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# spine rails and straps, M8 and M9 over the whole die; M9 ends a strap",
        "# short of both die edges",
        "define_pdn_grid -name top -voltage_domains CORE -pins M9",
        "add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        f"add_pdn_stripe -grid top -layer M5 -width {spine_width} -pitch {spine_pitch}"
        f" -offset {plan.spine_x0 + spine_offset:.3f} -number_of_straps {spine_straps}",
        "# A partition's current enters the top's grid at the middle of each of",
        "# its M5 supply pins, where the via stacks would otherwise lie up to",
        "# 5 um away along a 0.12 um strap, so one pair of M8 straps straddles",
        "# that line. M8 at 5.4 um and wide M9 straps spread the current from",
        "# the bumps over the partitions.",
        f"add_pdn_stripe -grid top -layer M8 -width {m8_width} -spacing {m8_spacing} -pitch {m8_pitch}"
        f" -offset {m8_offset} -extend_to_boundary",
        f"add_pdn_stripe -grid top -layer M9 -width {m9_width} -pitch {m9_pitch} -offset {m9_offset} -extend_to_boundary",
        "add_pdn_connect -grid top -layers {M1 M2}",
        "add_pdn_connect -grid top -layers {M2 M5}",
        "",
        "# Vias above M6 get a wider cut pitch, since the stock arrays break the",
        "# kit's V6 and V8 spacing rules. The stacks from M5 to M8 keep to seven",
        "# rows, because ten under a whole M8 strap leave M6 pads 0.756 um tall,",
        "# over the kit's limit of 0.640 um (M6.W.2).",
        "add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 7",
        "add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114",
        "",
        "# partitions, joined from their M5 straps to M8 by via stacks",
        "define_pdn_grid -name banks -macro -cells rbc_bank -voltage_domains CORE -halo 0",
        "add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows 7",
        "",
    ]
    (out / "pdn.tcl").write_text("\n".join(lines))


def write_make(plan, out):
    area = f"0 0 {plan.width:.3f} {plan.height:.3f}"
    (out / "floorplan.mk").write_text(f"export DIE_AREA = {area}\nexport CORE_AREA = {area}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the partition's LEF")
    parser.add_argument("--netlist", help="the top's netlist, which sizes the spine")
    parser.add_argument("--cell-lefs", nargs="*", default=[])
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--spine-width", type=float, help="in place of the width from the netlist")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width, height = partition_size(args.lef)
    cell_area = spine_cell_area(args.netlist, args.cell_lefs) if args.netlist else None
    # the taps count toward the utilization, and their number follows the width
    rows_height = height - 2 * ROW_KEEPOUT
    rows = round(rows_height / ROW_HEIGHT)
    sizes = cell_sizes(args.cell_lefs)
    spine_width = args.spine_width
    if spine_width is None:
        spine_width = cell_area / args.utilization / rows_height
        for _ in range(5):
            spine_width = (cell_area + tap_area(spine_width, rows, sizes)) / args.utilization / rows_height
    plan = Floorplan(width, height, args.channel, spine_width)
    write_make(plan, out)
    write_floorplan(plan, out)
    spans = write_pins(plan, out)
    write_pdn(plan, out)
    summary = [
        f"die {plan.width:.3f} x {plan.height:.3f} um (aspect {plan.width / plan.height:.2f})",
        f"partition {width:.3f} x {height:.3f} um, channels {plan.channel:.3f} um",
        f"spine {plan.spine_x0:.3f} to {plan.spine_x1:.3f} um ({plan.spine_width:.3f} um, {plan.spine_width * (plan.height - 2 * ROW_KEEPOUT):.0f} um2 of rows)",
        f"middle third {plan.width / 3:.3f} to {2 * plan.width / 3:.3f} um",
    ]
    if cell_area:
        taps = tap_area(plan.spine_width, rows, sizes)
        area = plan.spine_width * rows_height
        summary.append(f"spine cells {cell_area:.0f} um2 with scan flops, {100 * cell_area / area:.1f}% of the rows")
        summary.append(f"taps about {taps:.0f} um2, cells and taps {100 * (cell_area + taps) / area:.1f}% of the rows")
    for edge, (count, x0, x1) in spans.items():
        summary.append(f"{edge} pins {count} from {x0:.3f} to {x1:.3f} um")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
