#!/usr/bin/env python3
import argparse
from pathlib import Path

from ports import ROOT, module_ports, port_bits

# The stand-in serves until the partition's own views exist. Its outline is
# the partition's, its pins are spread along the east (spine-facing) edge in
# port order, and its arcs are estimates for ports registered inside.
WIDTH = 144.504
HEIGHT = 147.42

# top-level M4 tracks, which the pins must sit on in both orientations
M4_OFFSET = 0.012
M4_PITCH = 0.048
PIN_DEPTH = 0.4

# M5 supply straps across the whole height
STRAP_WIDTH = 0.12
STRAP_PITCH = 5.4
STRAP_OFFSETS = {"VDD": 0.3, "VSS": 0.492}

# arcs at the slow corner in ps against a clock balanced to the partition's
# insertion delay; the fast corner scales them
CORNERS = {"slow": 1.0, "typical": 0.75, "fast": 0.55}
SETUP_PS = 45.0
HOLD_PS = 8.0
SCAN_ENABLE_SETUP_PS = 180.0
CLOCK_TO_OUT_PS = (70.0, 82.0, 115.0)
OUT_SLEW_PS = (12.0, 20.0, 45.0)
LOAD_INDEX_FF = (1.0, 10.0, 50.0)
PIN_CAP_FF = 0.6
CLOCK_PIN_CAP_FF = 2.0


def pin_order(bits):
    """Port order north to south, with clk at the middle of the edge."""
    others = [bit for bit in bits if bit[0] != "clk"]
    middle = len(others) // 2
    return others[:middle] + [("clk", "input")] + others[middle:]


def pin_tracks(count):
    tracks = int((HEIGHT - 2 * M4_OFFSET) / M4_PITCH)
    step = tracks // (count + 1)
    first = (tracks - step * (count - 1)) // 2
    return [M4_OFFSET + (first + step * index) * M4_PITCH for index in range(count)]


def write_lef(path, bits):
    ordered = pin_order(bits)
    ys = list(reversed(pin_tracks(len(ordered))))
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO rbc_bank",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN rbc_bank 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for (name, direction), y in zip(ordered, ys):
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M4 ;",
            f"        RECT {WIDTH - PIN_DEPTH:.3f} {y - 0.012:.3f} {WIDTH:.3f} {y + 0.012:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    straps = []
    for net, offset in STRAP_OFFSETS.items():
        x = offset
        rects = []
        while x + STRAP_WIDTH < WIDTH:
            rects.append(x)
            straps.append(x)
            x += STRAP_PITCH
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT {x0:.3f} 0.000 {x0 + STRAP_WIDTH:.3f} {HEIGHT:.3f} ;" for x0 in rects]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT 0.000 0.000 {WIDTH - 1.0:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;"]
    left = 0.0
    for x0 in sorted(straps):
        if x0 - 0.05 > left:
            lines.append(f"      RECT {left:.3f} 0.000 {x0 - 0.05:.3f} {HEIGHT:.3f} ;")
        left = x0 + STRAP_WIDTH + 0.05
    lines.append(f"      RECT {left:.3f} 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END rbc_bank", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def table(values, scale):
    return ", ".join(f"{value * scale:.1f}" for value in values)


def write_liberty(path, ports, corner, scale):
    voltage = {"slow": 0.63, "typical": 0.70, "fast": 0.77}[corner]
    temperature = {"slow": 100, "typical": 25, "fast": 0}[corner]
    widths = sorted({abs(msb - lsb) + 1 for _, _, msb, lsb in ports if msb is not None})
    out = [
        f"library (rbc_bank_standin_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        f"  nom_process : 1 ;",
        f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
        "  lu_table_template (load_template) {",
        "    variable_1 : total_output_net_capacitance ;",
        f'    index_1 ("{table(LOAD_INDEX_FF, 1.0)}") ;',
        "  }",
    ]
    for width in widths:
        out += [
            f"  type (bus_{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    out += [
        "  cell (rbc_bank) {",
        f"    area : {WIDTH * HEIGHT:.1f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
        '    pg_pin (VDD) { pg_type : primary_power ; voltage_name : "VDD" ; }',
        '    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : "VSS" ; }',
    ]
    for name, direction, msb, lsb in ports:
        if msb is None:
            out.append(f"    pin ({name}) {{")
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{abs(msb - lsb) + 1} ;"]
        out.append(f"      direction : {direction} ;")
        if name == "clk":
            out += ["      clock : true ;", f"      capacitance : {CLOCK_PIN_CAP_FF} ;", "    }"]
            continue
        if direction == "input":
            out.append(f"      capacitance : {PIN_CAP_FF} ;")
            if name == "test_mode":
                out.append("    }")
                continue
            setup = SCAN_ENABLE_SETUP_PS if name == "scan_enable" else SETUP_PS
            for kind, value in (("setup_rising", setup), ("hold_rising", HOLD_PS)):
                out += [
                    "      timing () {",
                    '        related_pin : "clk" ;',
                    f"        timing_type : {kind} ;",
                    f'        rise_constraint (scalar) {{ values ("{value * scale:.1f}") ; }}',
                    f'        fall_constraint (scalar) {{ values ("{value * scale:.1f}") ; }}',
                    "      }",
                ]
        else:
            out += [
                "      max_capacitance : 60 ;",
                "      timing () {",
                '        related_pin : "clk" ;',
                "        timing_type : rising_edge ;",
            ]
            for kind, values in (("cell_rise", CLOCK_TO_OUT_PS), ("cell_fall", CLOCK_TO_OUT_PS),
                                 ("rise_transition", OUT_SLEW_PS), ("fall_transition", OUT_SLEW_PS)):
                out.append(f'        {kind} (load_template) {{ values ("{table(values, scale)}") ; }}')
            out.append("      }")
        out.append("    }")
    out += ["  }", "}", ""]
    Path(path).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = module_ports(ROOT / "rtl/bank/rbc_bank.sv")
    write_lef(out / "rbc_bank.lef", port_bits(ports))
    for corner, scale in CORNERS.items():
        write_liberty(out / f"rbc_bank_{corner}.lib", ports, corner, scale)


if __name__ == "__main__":
    main()
