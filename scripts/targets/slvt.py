#!/usr/bin/env python3
import argparse
import sys

from layout import InputError, fail, logic_cells, read_def, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--instances", type=int, default=4, help="copies of the partition in the top")
    parser.add_argument("--limit", type=float, required=True, help="percent of cells")
    args = parser.parse_args()

    counts = {}
    for level, path in (("partition", args.partition_def), ("top", args.top_def)):
        try:
            cells = logic_cells(read_def(path))
        except InputError as error:
            return fail(f"slvt: {error}")
        if not cells:
            return fail(f"slvt: {path} holds no standard cells")
        slvt = sum(1 for cell in cells if cell["master"].endswith("_SL"))
        counts[level] = (slvt, len(cells), path)

    status = 0
    slvt, total, path = counts["partition"]
    status |= verdict(100 * slvt / total <= args.limit,
                      f"slvt partition {100 * slvt / total:.1f}% ({slvt} of {total} cells, at most {args.limit:g}%, {path})")
    slvt, total, path = counts["top"]
    print(f"note: slvt top level alone {100 * slvt / total:.1f}% ({slvt} of {total} cells, {path})")

    # the block counts every copy of the partition
    slvt = args.instances * counts["partition"][0] + counts["top"][0]
    total = args.instances * counts["partition"][1] + counts["top"][1]
    status |= verdict(100 * slvt / total <= args.limit,
                      f"slvt block {100 * slvt / total:.1f}% ({slvt} of {total} cells with {args.instances} partitions, "
                      f"at most {args.limit:g}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
