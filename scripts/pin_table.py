#!/usr/bin/env python3
import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("north", "south", "west", "east")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def fail(message):
    sys.exit(f"pin_table: {message}")


# DEF PINS
def read_pins(path):
    units = None
    die = None
    count = None
    entries = []
    text = []
    with open(path) as lines:
        for line in lines:
            if count is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail(f"die area is not a rectangle: {line.strip()}")
                    die = tuple(numbers)
                elif line.startswith("PINS "):
                    count = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} gives no units or no die area before its pins")
    for statement in "".join(text).split(";"):
        if statement.strip():
            entries.append(parse_pin(statement.split(), units))
    if len(entries) != count:
        fail(f"{path} declares {count} pins and lists {len(entries)}")
    return entries, tuple(value / units for value in die)


def parse_pin(tokens, units):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unparsed pin entry: {' '.join(tokens[:8])}")
    pin = {"name": tokens[1], "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    position = 2

    def take(number):
        nonlocal position
        if position + number > len(tokens):
            fail(f"pin {pin['name']}: entry ends early")
        values = tokens[position:position + number]
        position += number
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            fail(f"pin {pin['name']}: unparsed point")
        return int(x), int(y)

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            fail(f"pin {pin['name']}: unparsed item {plus} {keyword}")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword in ("PORT", "LAYER", "FIXED", "PLACED", "COVER"):
            if keyword == "PORT" or port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = take(1)[0]
                low, high = point(), point()
                port["shapes"].append((layer, low, high))
            elif keyword != "PORT":
                x, y = point()
                orientation = take(1)[0]
                if orientation != "N":
                    fail(f"pin {pin['name']} is turned ({orientation})")
                port["place"] = (x, y)
        else:
            fail(f"pin {pin['name']}: unknown item {keyword}")

    if not pin["ports"]:
        fail(f"pin {pin['name']} has no port")
    pin["shapes"] = []
    for port in pin["ports"]:
        if port["place"] is None:
            fail(f"pin {pin['name']} has a port with no placement")
        if not port["shapes"]:
            fail(f"pin {pin['name']} has a port with no shape")
        x, y = port["place"]
        for layer, (x0, y0), (x1, y1) in port["shapes"]:
            box = (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)
            pin["shapes"].append((layer, tuple(value / units for value in box)))
    return pin


# SIGNAL PINS
def edge_of(name, box, die):
    touched = [edge for edge, hit in zip(EDGES, (
        abs(box[3] - die[3]) < 1e-6, abs(box[1] - die[1]) < 1e-6,
        abs(box[0] - die[0]) < 1e-6, abs(box[2] - die[2]) < 1e-6)) if hit]
    if len(touched) != 1:
        fail(f"pin {name} touches {len(touched)} die edges")
    return touched[0]


def signal_pins(entries, die):
    pins = []
    for entry in entries:
        if entry["special"] or entry["use"] in ("POWER", "GROUND"):
            continue
        if len(entry["shapes"]) != 1:
            fail(f"pin {entry['name']} has {len(entry['shapes'])} shapes, one expected")
        if entry["direction"] is None:
            fail(f"pin {entry['name']} has no direction")
        layer, box = entry["shapes"][0]
        edge = edge_of(entry["name"], box, die)
        if edge in ("north", "south"):
            position = (box[0] + box[2]) / 2
        else:
            position = (box[1] + box[3]) / 2
        bit = BIT.match(entry["name"])
        pins.append({
            "name": entry["name"], "bus": bit.group(1) if bit else None, "bit": int(bit.group(2)) if bit else None,
            "direction": entry["direction"].lower(), "layer": layer, "edge": edge, "position": position,
        })
    return pins


# A run of bits merges into one row while each next pin along the edge is the
# next bit of the same bus, on the same layer, and in the same direction.
def rows_of_edge(pins):
    rows = []
    for pin in sorted(pins, key=lambda pin: pin["position"]):
        last = rows[-1] if rows else None
        if (last and pin["bus"] is not None and last["bus"] == pin["bus"] and last["layer"] == pin["layer"]
                and last["direction"] == pin["direction"]):
            step = pin["bit"] - last["bits"][-1]
            if step == last["step"] or (last["step"] is None and abs(step) == 1):
                last["step"] = step
                last["bits"].append(pin["bit"])
                last["positions"].append(pin["position"])
                continue
        rows.append({"bus": pin["bus"], "name": pin["name"], "bits": [pin["bit"]], "step": None,
                     "positions": [pin["position"]], "layer": pin["layer"], "direction": pin["direction"]})
    return rows


def row_cells(edge, row):
    positions = row["positions"]
    if len(positions) == 1:
        return [edge, f"``{row['name']}``", row["direction"], "1", row["layer"], f"{positions[0]:.3f}",
                f"{positions[0]:.3f}", ""]
    bits = row["bits"]
    low = bits.index(min(bits))
    high = bits.index(max(bits))
    gaps = [abs(b - a) for a, b in zip(positions, positions[1:])]
    pitch = f"{sum(gaps) / len(gaps):.3f}"
    if max(gaps) - min(gaps) > 1e-6:
        pitch += f" ({min(gaps):.3f} to {max(gaps):.3f})"
    return [edge, f"``{row['bus']}[{max(bits)}:{min(bits)}]``", row["direction"], str(len(bits)), row["layer"],
            f"{positions[low]:.3f}", f"{positions[high]:.3f}", pitch]


# SUPPLY PINS
def supply_rows(entries):
    straps = defaultdict(list)
    for entry in entries:
        if not (entry["special"] or entry["use"] in ("POWER", "GROUND")):
            continue
        for layer, box in entry["shapes"]:
            straps[(entry["name"], entry["use"].lower(), layer)].append(box)
    if not straps:
        fail("the DEF has no supply pin")
    rows = []
    for (name, use, layer), boxes in sorted(straps.items()):
        widths = {round(box[2] - box[0], 6) for box in boxes}
        heights = {round(box[3] - box[1], 6) for box in boxes}
        vertical = min(heights) > max(widths)
        if vertical:
            width_set = widths
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            extent = {(box[1], box[3]) for box in boxes}
        else:
            width_set = heights
            centres = sorted((box[1] + box[3]) / 2 for box in boxes)
            extent = {(box[0], box[2]) for box in boxes}
        if len(width_set) != 1:
            fail(f"{name} pins on {layer} have {len(width_set)} widths")
        if len(extent) != 1:
            fail(f"{name} pins on {layer} have {len(extent)} extents")
        gaps = [b - a for a, b in zip(centres, centres[1:])]
        if gaps and max(gaps) - min(gaps) > 1e-6:
            fail(f"{name} pins on {layer} are not on one pitch ({min(gaps):.3f} to {max(gaps):.3f} um)")
        (start, end), = extent
        rows.append([f"``{name}``", use, layer, "north to south" if vertical else "west to east", str(len(boxes)),
                     f"{width_set.pop():.3f}", f"{gaps[0]:.3f}" if gaps else "", f"{centres[0]:.3f}",
                     f"{centres[-1]:.3f}", f"{start:.3f} to {end:.3f}"])
    return rows


# PIN ORDER
# The order file lists the pins of each edge and span in rising coordinate,
# and the placement spreads each line group over its span in that order.
def check_order(pins, path):
    groups = defaultdict(list)
    edges = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 3 or words[0] not in EDGES:
                fail(f"{path}:{number}: unparsed line")
            edge, span = words[:2]
            for word in words[2:]:
                bus = RANGE.match(word)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    if first > last:
                        fail(f"{path}:{number}: {word} runs downwards")
                    names = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + 1)]
                else:
                    names = [word]
                for name in names:
                    if name in edges:
                        fail(f"{path}:{number}: {name} is listed twice")
                    edges[name] = edge
                    groups[(edge, span)].append(name)

    placed = {pin["name"]: pin for pin in pins}
    faults = []
    for name in sorted(set(placed) - set(edges)):
        faults.append(f"{name} is placed but not listed")
    for name in sorted(set(edges) - set(placed)):
        faults.append(f"{name} is listed but not placed")
    for name in sorted(set(edges) & set(placed)):
        if placed[name]["edge"] != edges[name]:
            faults.append(f"{name} is on the {placed[name]['edge']} edge, listed on the {edges[name]} edge")
    for (edge, span), names in groups.items():
        positions = [placed[name]["position"] for name in names if name in placed]
        for before, after, a, b in zip(names, names[1:], positions, positions[1:]):
            if b <= a:
                faults.append(f"{edge} {span}: {after} at {b:.3f} um is not after {before} at {a:.3f} um")
    if faults:
        fail(f"the layout's pins differ from {path}:\n  " + "\n  ".join(faults[:20]))
    return len(edges)


# TABLES
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(def_name, order_name, pins, supplies):
    rows = []
    empty = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            empty.append(edge)
        rows += [row_cells(edge, row) for row in rows_of_edge(on_edge)]
    parts = [
        f"Generated by scripts/pin_table.py from the final layout ({def_name}). The pin placement follows "
        f"{order_name}.",
        "Signal pins are listed by edge in rising coordinate: west to east on the north and south edges, south "
        "to north on the west and east edges. A position is the centre of a pin in um from the south-west "
        "corner of the die. A bus takes one row where its bits lie next to each other and in order on one "
        "edge and layer, with the positions of its lowest (first) and highest (last) bit. The pitch is the "
        "mean spacing along the row, with the smallest and largest in parentheses where they differ, because "
        "the pins are spread over the tracks that the reserved tracks leave free.",
        table(["edge", "pin", "direction", "bits", "layer", "first (um)", "last (um)", "pitch (um)"], rows),
    ]
    if empty:
        parts.append(" and ".join(f"The {edge}" if index == 0 else f"the {edge}"
                                  for index, edge in enumerate(empty))
                     + (" edge has" if len(empty) == 1 else " edges have") + " no signal pin.")
    parts += [
        "The supply pins are summarised by net and layer. The pitch is that of the straps of one net, first "
        "and last are the centres of the outermost straps, and the extent is the span of every strap along "
        "its length.",
        table(["net", "use", "layer", "direction", "straps", "width (um)", "pitch (um)", "first (um)",
               "last (um)", "extent (um)"], supplies),
    ]
    return "\n\n".join(part if part.startswith("=") else textwrap.fill(part, 78) for part in parts) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    entries, die = read_pins(args.def_path)
    pins = signal_pins(entries, die)
    listed = check_order(pins, args.pin_order)
    supplies = supply_rows(entries)
    with open(args.out, "w") as out:
        out.write(render(os.path.basename(args.def_path), args.pin_order, pins, supplies))
    counts = ", ".join(f"{edge} {sum(pin['edge'] == edge for pin in pins)}" for edge in EDGES)
    print(f"pin table: {len(pins)} signal pins ({counts}), all {listed} in {args.pin_order} in order; "
          f"{sum(int(row[4]) for row in supplies)} supply straps; written to {args.out}")


if __name__ == "__main__":
    main()
