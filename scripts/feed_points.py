#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = """# Written by scripts/feed_points.py from the final DEF (make feed-points-update).
# Every M9 strap of the block is a supply pin, and the chip's straps on the
# same pitch join it at the north and south die edges, so each strap is fed
# at both of its ends.
"""


def supply_straps(path, layer):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    straps = {}
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)\s+\+\s+SPECIAL", entry)
        if not head:
            continue
        net = head.group(2)
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            sys.exit(f"supply pin {head.group(1)} has no placement")
        if place.group(3) != "N":
            sys.exit(f"supply pin {head.group(1)} is turned ({place.group(3)})")
        x0, y0 = int(place.group(1)), int(place.group(2))
        pattern = r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
        for name, a, b, c, d in re.findall(pattern, entry):
            if name != layer:
                continue
            box = (x0 + int(a), y0 + int(b), x0 + int(c), y0 + int(d))
            straps.setdefault(net, []).append(tuple(value / units for value in box))
    return straps


def feed_points(box):
    x0, y0, x1, y1 = box
    half = (x1 - x0) / 2
    x = (x0 + x1) / 2
    return [(x, y0 + half), (x, y1 - half)]


def render(straps, layer):
    lines = [HEADER, "[power]"]
    for net in sorted(straps):
        lines.append(f"sources.{net} = [")
        for box in sorted(straps[net]):
            for x, y in feed_points(box):
                lines.append(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = supply_straps(args.def_path, args.layer)
    for net in args.nets:
        if not straps.get(net):
            sys.exit(f"{net} has no pin shape on {args.layer} in {args.def_path}")
    with open(args.out, "w") as out:
        out.write(render({net: straps[net] for net in args.nets}, args.layer))
    counts = ", ".join(f"{net} {2 * len(straps[net])}" for net in args.nets)
    print(f"feed points: {counts}")


if __name__ == "__main__":
    main()
