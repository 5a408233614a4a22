#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PARTITION = "rbc_bank"
TOP = "crieff_rbc"
CHAINS = 8
FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"


CLOCK_GATE = """module MASTER (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class ChainError(Exception):
    pass


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def bits(expression, vectors):
    # a concatenation lists its most significant bit first
    expression = expression.strip()
    if expression.startswith("{"):
        return [name(part) for part in reversed(expression[1:-1].split(","))]
    if expression in vectors:
        high, low = vectors[expression]
        return [f"{expression}[{index}]" for index in range(low, high + 1)] if high >= low else \
            [f"{expression}[{index}]" for index in range(low, high - 1, -1)]
    return [name(expression)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
            modules[match.group(1)] = parse_module(match.group(1), match.group(2))
    return modules


def parse_module(module, body):
    vectors = {}
    directions = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for port in names.split(","):
            port = name(port)
            if high:
                vectors[port] = (int(high), int(low))
            if kind != "wire":
                directions[port] = kind
    instances = []
    for statement in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        master, instance, connections = statement.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = bits(expression, vectors)
        instances.append((master, name(instance), pins))

    # a plain assignment joins two nets like a buffer
    for count, (left, right) in enumerate(re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M)):
        instances.append(("BUF_ASSIGN", f"assign {count}", {"A": [name(right)], "Y": [name(left)]}))
    return {"name": module, "vectors": vectors, "directions": directions, "instances": instances}


def port_bits(module, port):
    if port in module["vectors"]:
        high, low = module["vectors"][port]
        return [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return [port]


def index_loads(module):
    loads = defaultdict(list)
    for master, instance, pins in module["instances"]:
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                loads[net].append((master, instance, pin, position))
    return loads


def next_stage(module, loads, net, outputs):
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        current, inversions = frontier.pop()
        if current in outputs:
            found.append(("port", current, None, inversions))
        for master, instance, pin, position in loads.get(current, []):
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance, None, inversions))
            elif master == PARTITION and pin == "scan_in":
                found.append(("partition", instance, position, inversions))
            elif FOLLOW.match(master) and pin == BUFFER_INPUT:
                driven = next((nets[0] for out, nets in instance_pins(module, instance).items()
                               if out == BUFFER_OUTPUT), None)
                if driven and driven not in seen:
                    seen.add(driven)
                    frontier.append((driven, inversions + bool(INVERTING.match(master))))
    if len(found) != 1:
        where = ", ".join(f"{kind} {what}" for kind, what, _, _ in found) or "nothing"
        raise ChainError(f"net {net} leads to {where}, not to exactly one scan input")
    return found[0]


def instance_pins(module, instance):
    return module["by_name"][instance][2]


def trace(module, partition_chains, chain):
    module.setdefault("by_name", {entry[1]: entry for entry in module["instances"]})
    loads = module.setdefault("loads", index_loads(module))
    outputs = set(port_bits(module, "scan_out"))
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    segments = []
    visited = set()
    while True:
        kind, what, position, stage_inversions = next_stage(module, loads, net, outputs)
        inversions += stage_inversions
        if kind == "port":
            if what != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {what}")
            return flops, inversions % 2, segments
        if what in visited and kind == "flop":
            raise ChainError(f"chain {chain} passes {what} twice")
        visited.add(what)
        pins = instance_pins(module, what)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = pins["QN"][0]
            if segments and segments[-1][0] == module["name"]:
                segments[-1][1] += 1
            else:
                segments.append([module["name"], 1])
        else:
            length, parity = partition_chains[position]
            flops += length
            inversions += parity
            net = pins["scan_out"][position]
            segments.append([f"{what} chain {position}", length])


def cut(netlist, instance, output):
    text = Path(netlist).read_text()
    escaped = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance + " "
    match = re.search(rf"^\s*SDFH\S*\s+{re.escape(escaped)}\s*\(", text, re.M)
    if not match:
        raise ChainError(f"no scan flop {instance} in {netlist}")
    end = text.find(";", match.start())
    statement, count = re.subn(r"\.SI\((?:\\\S+\s|[^()])*\)", ".SI(1'b0)", text[match.start():end])
    if count != 1:
        raise ChainError(f"{instance} has no scan input to cut")
    Path(output).write_text(text[:match.start()] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="netlist of rbc_bank")
    parser.add_argument("--top", help="netlist of crieff_rbc, whose chains run through four partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True, help="cell models made from the Liberty files")
    parser.add_argument("--cut", type=int, help="tie the scan input of this chain's middle flop low")
    args = parser.parse_args()

    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.partition] + ([args.top] if args.top else []):
        if not Path(path).is_file():
            print(f"FAIL scan: netlist {path} is missing")
            return 1
    modules = read_modules([args.partition] + ([args.top] if args.top else []))
    if PARTITION not in modules or (args.top and TOP not in modules):
        print("FAIL scan: the netlists do not hold the expected modules")
        return 1

    report = []
    try:
        partition_chains = {}
        for chain in range(CHAINS):
            length, parity, _ = trace(modules[PARTITION], {}, chain)
            partition_chains[chain] = (length, parity)
            report.append(f"{PARTITION} chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}")
        level = TOP if args.top else PARTITION
        chains = partition_chains
        if args.top:
            chains = {}
            for chain in range(CHAINS):
                length, parity, segments = trace(modules[TOP], partition_chains, chain)
                chains[chain] = (length, parity)
                route = ", ".join(f"{where} {count}" for where, count in segments)
                report.append(f"{TOP} chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'} ({route})")
    except ChainError as error:
        print(f"FAIL scan: {error}")
        return 1

    # the cut goes into the level that is simulated, halfway along the chain
    netlists = [Path(args.partition).absolute()] + ([Path(args.top).absolute()] if args.top else [])
    if args.cut is not None:
        module = modules[level]
        net = f"scan_in[{args.cut}]"
        loads = module["loads"]
        outputs = set(port_bits(module, "scan_out"))
        flops = []
        while True:
            kind, what, position, _ = next_stage(module, loads, net, outputs)
            if kind == "port":
                break
            if kind == "flop":
                flops.append(what)
                net = instance_pins(module, what)["QN"][0]
            else:
                net = instance_pins(module, what)["scan_out"][position]
        victim = flops[len(flops) // 2]
        copy = out / f"{level}_cut.v"
        try:
            cut(netlists[-1], victim, copy)
        except ChainError as error:
            print(f"FAIL scan: {error}")
            return 1
        netlists[-1] = copy
        report.append(f"chain {args.cut} cut at {victim}, flop {len(flops) // 2 + 1} of {level}'s own {len(flops)}")

    # Liberty gives clock gates no function and physical cells no pins, so they get models here
    known = set(re.findall(r"^module\s+(\S+?)\s*\(", Path(args.cells).read_text(), re.M)) | set(modules)
    known |= {"fakeram_256x128", "fakeram_256x64", "fakeram7_64x28", "BUF_ASSIGN"}
    masters = {master for module in modules.values() for master, _, _ in module["instances"]}
    extra = []
    for master in sorted(masters - known):
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.replace("MASTER", master))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
            extra.append(f"module {master};\nendmodule\n")
        else:
            print(f"FAIL scan: no model for {master}")
            return 1
    (out / "extra_cells.v").write_text("\n".join(extra))

    (out / "chains.txt").write_text("\n".join(report) + "\n")
    lengths = ", ".join(str(chains[chain][0]) for chain in range(CHAINS))
    parities = ", ".join(str(chains[chain][1]) for chain in range(CHAINS))
    (out / "chains.svh").write_text(
        f"localparam int CHAINS = {CHAINS};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTS [CHAINS] = '{{{parities}}};\n")
    (out / "netlists.f").write_text("\n".join(str(path) for path in netlists) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
