#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout import fail, verdict

LINE = re.compile(r"read-hit latency at bank (\d+): (\d+) cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="output of the top testbench's latency run")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--limit", type=int, required=True, help="cycles")
    args = parser.parse_args()

    worst = {}
    reads = {}
    for path in args.logs:
        if not Path(path).is_file():
            return fail(f"latency: {path} is missing")
        text = Path(path).read_text(errors="replace")
        if not re.search(r"^FIGURE read_hit_latency_cycles \d+", text, re.M):
            return fail(f"latency: {path} has no FIGURE read_hit_latency_cycles line, so the run did not finish")
        for bank, cycles in LINE.findall(text):
            bank, cycles = int(bank), int(cycles)
            worst[bank] = max(worst.get(bank, 0), cycles)
            reads[bank] = reads.get(bank, 0) + 1

    status = 0
    for bank in range(args.banks):
        if bank not in worst:
            status |= fail(f"latency bank {bank}: no read-hit latency line")
            continue
        status |= verdict(worst[bank] <= args.limit,
                          f"latency bank {bank} {worst[bank]} cycles (worst of {reads[bank]} reads, at most {args.limit})")
    return status


if __name__ == "__main__":
    sys.exit(main())
