#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(')
THRESHOLD = re.compile(r'_ASAP7_75t_(SL|L|R)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--max-share", action="append", default=[],
                        help="THRESHOLD=PERCENT, for example SL=32")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = Counter()
    thresholds = Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            cells[master] += 1
            threshold = THRESHOLD.search(master)
            thresholds[threshold.group(1) if threshold else "macro"] += 1
    total = sum(cells.values())
    if total == 0:
        sys.exit(f"cell_counts: no cells in {args.netlist}")

    flops = sum(n for master, n in cells.items() if re.match(r'(DFF|SDF)', master))
    print(f"cells {total}")
    print(f"flops {flops}")
    for threshold, count in sorted(thresholds.items()):
        print(f"threshold {threshold} {count} {100.0 * count / total:.1f}%")

    failed = False
    for limit in args.max_share:
        threshold, percent = limit.split("=")
        share = 100.0 * thresholds[threshold] / total
        if share > float(percent):
            print(f"threshold {threshold} is {share:.1f}% of the cells, over {percent}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
