#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def signal_pins(path):
    """Yields (cell, number of signal pins) for every cell of one file.
    Internal pins, such as the latch node of a clock gate, do not count."""
    depth = 0
    cell = None
    cell_depth = 0
    pins = 0
    pin_direction = None
    with open_liberty(path) as liberty:
        for line in liberty:
            match = GROUP.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell" and cell is None:
                    cell, cell_depth, pins = name, depth, 0
                elif cell is not None and depth == cell_depth + 1 and kind == "pin":
                    pin_direction = ""
            elif pin_direction == "" and depth == cell_depth + 2:
                direction = DIRECTION.match(line)
                if direction:
                    pin_direction = direction.group(1)
            depth += line.count("{") - line.count("}")
            if pin_direction is not None and depth <= cell_depth + 1:
                if pin_direction != "internal":
                    pins += 1
                pin_direction = None
            if cell is not None and depth <= cell_depth:
                yield cell, pins
                cell = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--min-pins", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        for cell, pins in signal_pins(path):
            cells[cell] = pins
    if not cells:
        sys.exit("padding: no cells found in the Liberty files")

    padded = sorted(cell for cell, pins in cells.items() if pins >= args.min_pins)
    with open(args.out, "w") as out:
        for cell in padded:
            out.write(cell + "\n")
    print(f"padding: {len(padded)} of {len(cells)} cells have {args.min_pins} or more signal pins")


if __name__ == "__main__":
    main()
