import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def package_constants(path=ROOT / "rtl/common/rbc_pkg.sv"):
    constants = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", path.read_text()):
        constants[name] = int(value)
    return constants


def module_ports(path):
    """Ports of a module in declaration order as (name, direction, msb, lsb), scalars with msb None."""
    constants = package_constants()
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    header = text[text.index("(", text.index("module")):text.index(");")]
    ports = []
    pattern = r"(input|output)\s+logic\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)"
    for direction, msb, lsb, name in re.findall(pattern, header):
        if msb:
            msb = eval(msb, {}, dict(constants))
            lsb = eval(lsb, {}, dict(constants))
            ports.append((name, direction, msb, lsb))
        else:
            ports.append((name, direction, None, None))
    return ports


def port_bits(ports):
    """Bit-level names, lowest bit first within a bus."""
    bits = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits.append((name, direction))
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits.append((f"{name}[{index}]", direction))
    return bits
