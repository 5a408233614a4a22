#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

from layout import InputError, fail, logic_cells, read_def, verdict


def ceiling(path):
    try:
        return int(tomllib.loads(Path(path).read_text())["cells"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no cell ceiling in {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-limits", required=True, help="the partition's limits file")
    parser.add_argument("--top-limits", required=True, help="the top's limits file")
    parser.add_argument("--instances", type=int, default=4)
    args = parser.parse_args()

    try:
        partition = len(logic_cells(read_def(args.partition_def)))
        top = len(logic_cells(read_def(args.top_def)))
        partition_ceiling = ceiling(args.partition_limits)
        top_ceiling = ceiling(args.top_limits)
    except InputError as error:
        return fail(f"cells: {error}")

    status = 0
    status |= verdict(partition <= partition_ceiling,
                      f"cells partition {partition} (at most {partition_ceiling}, {args.partition_def})")
    status |= verdict(top <= top_ceiling, f"cells top {top} (at most {top_ceiling}, {args.top_def})")
    block = args.instances * partition + top
    block_ceiling = args.instances * partition_ceiling + top_ceiling
    status |= verdict(block <= block_ceiling,
                      f"cells block {block} with {args.instances} partitions (at most {block_ceiling})")
    return status


if __name__ == "__main__":
    sys.exit(main())
