#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "targets"))
from layout import InputError, fail, read_text, verdict  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def modules(path):
    """Instances by master, for each module of a netlist."""
    text = read_text(path, "netlist")
    found = {}
    for name, body in re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        if name in found:
            raise InputError(f"{path} defines module {name} twice")
        found[name] = Counter(master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS)
    if not found:
        raise InputError(f"{path} defines no module")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's own netlist")
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--hier", required=True, help="the top with the partition, as handed off")
    parser.add_argument("--flat", required=True, help="the whole block flat, as handed off")
    parser.add_argument("--top-module", default="crieff_rbc")
    parser.add_argument("--partition-module", default="rbc_bank")
    args = parser.parse_args()

    try:
        top = modules(args.top)[args.top_module]
        partition = modules(args.partition)[args.partition_module]
        hier = modules(args.hier)
        flat = modules(args.flat)
    except (InputError, KeyError) as error:
        return fail(f"netlists: {error}")

    status = 0
    copies = top[args.partition_module]
    status |= verdict(copies == 4, f"netlists top {sum(top.values())} instances, {copies} of {args.partition_module}")
    status |= verdict(set(hier) == {args.top_module, args.partition_module}
                      and hier[args.top_module] == top and hier[args.partition_module] == partition,
                      f"netlists hierarchical: modules {' '.join(sorted(hier))}, each as in its level's netlist")

    # the flat block holds the top's cells and each partition's cells once for every copy
    expected = Counter({master: count for master, count in top.items() if master != args.partition_module})
    for _ in range(copies):
        expected.update(partition)
    got = flat.get(args.top_module, Counter())
    differences = sorted((expected - got) + (got - expected))
    status |= verdict(list(flat) == [args.top_module] and got == expected,
                      f"netlists flat: {sum(got.values())} instances in {len(flat)} module(s), "
                      f"{sum(expected.values())} expected ({sum(top.values()) - copies} top and {copies} x "
                      f"{sum(partition.values())} partition)"
                      + (f", masters that differ: {', '.join(differences[:4])}" if differences else ""))
    return status


if __name__ == "__main__":
    sys.exit(main())
