#!/usr/bin/env python3
"""SLVT share of the standard cells over both levels, from their netlists."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_cells(path):
    """Standard cells by threshold voltage, and the instances of other modules."""
    text = open(path).read()
    by_vt = collections.Counter()
    for name, vt in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            by_vt[vt] += 1
    return by_vt, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="netlist of the top")
    parser.add_argument("partition", help="netlist of the partition")
    parser.add_argument("--partition-module", default="pre_bank")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    top, top_text = count_cells(args.top)
    partition, _ = count_cells(args.partition)
    copies = len(re.findall(rf"^\s*{args.partition_module}\s+\S+\s*\(", top_text, re.MULTILINE))

    total = collections.Counter(top)
    for vt, count in partition.items():
        total[vt] += copies * count
    cells = sum(total.values())
    if cells == 0:
        print("FAIL no standard cells found")
        return 1
    share = 100.0 * total["SL"] / cells
    levels = ", ".join(f"{name} {100.0 * counts['SL'] / max(1, sum(counts.values())):.1f}%"
                       for name, counts in (("top", top), ("partition", partition)))
    summary = (f"SLVT {share:.1f}% of {cells} cells over the top and {copies} partitions "
               f"({levels}), limit {args.limit:g}%")
    print(("PASS " if share <= args.limit else "FAIL ") + summary)
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
