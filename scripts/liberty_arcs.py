#!/usr/bin/env python3
"""Read a block's Liberty model and compare its port arcs with flat timing."""

import argparse
import bisect
import re
import sys

# PARSER
# Every line of the file must be taken by one of these patterns. A line that
# is not counts as unparsed, and the check fails on it.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,\\])|([^\s{}();:,"\\]+))', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise ValueError(f"line {line}: cannot read {text[position:position + 40]!r}")
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment is not None:
            continue
        if string is not None:
            yield line, "string", string[1:-1]
        elif symbol is not None:
            if symbol != "\\":
                yield line, symbol, symbol
        elif word is not None:
            yield line, "word", word


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("unexpected end of file")
        item = stream[position]
        if expected and item[1] != expected:
            raise ValueError(f"line {item[0]}: expected {expected!r}, found {item[2]!r}")
        position += 1
        return item

    def values_until_close():
        values = []
        while True:
            line, kind, value = take()
            if kind == ")":
                return values
            if kind in ("string", "word"):
                values.append(value)
            elif kind != ",":
                raise ValueError(f"line {line}: unexpected {value!r} in a list")

    def body(group):
        while True:
            line, kind, value = take()
            if kind == "}":
                return
            if kind != "word":
                raise ValueError(f"line {line}: unexpected {value!r}")
            name = value
            line, kind, value = take()
            if kind == ":":
                line, kind, value = take()
                if kind not in ("string", "word"):
                    raise ValueError(f"line {line}: attribute {name} has no value")
                group.attrs[name] = value
                take(";")
            elif kind == "(":
                args = values_until_close()
                if position < len(stream) and stream[position][1] == "{":
                    take("{")
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if position < len(stream) and stream[position][1] == ";":
                        take(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ValueError(f"line {line}: {name} is followed by {value!r}")

    line, kind, value = take("word")
    if value != "library":
        raise ValueError(f"line {line}: the file does not open with a library group")
    take("(")
    library = Group("library", values_until_close(), line)
    take("{")
    body(library)
    if position != len(stream):
        raise ValueError(f"line {stream[position][0]}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


# TABLES
class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        self.indexes = []
        for number in (1, 2):
            index = group.complex.get(f"index_{number}") or (template and template.complex.get(f"index_{number}"))
            variable = template.attrs.get(f"variable_{number}") if template else None
            if index:
                self.indexes.append(numbers(index[0][0]))
                self.variables.append(variable)
        rows = group.complex.get("values")
        if not rows:
            raise ValueError(f"line {group.line}: table {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        if not self.indexes:
            if len(self.values) != 1 or len(self.values[0]) != 1:
                raise ValueError(f"line {group.line}: table {group.kind} has values but no index")
        elif len(self.indexes) == 1:
            self.values = [[value for row in self.values for value in row]]
            if len(self.values[0]) != len(self.indexes[0]):
                raise ValueError(f"line {group.line}: table {group.kind} does not fit its index")
        elif len(self.values) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in self.values):
            raise ValueError(f"line {group.line}: table {group.kind} does not fit its index")

    def at(self, point):
        """Value at point (variable -> value), linear between index points and beyond the ends."""
        if not self.indexes:
            return self.values[0][0]
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise ValueError(f"no value given for {variable}")
            coordinates.append(point[variable])
        if len(self.indexes) == 1:
            return interpolate(self.indexes[0], self.values[0], coordinates[0])
        column = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# MODEL ARCS
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def model_arcs(library):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"the library holds {len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        pins[pin.args[0]] = pin
    arcs = {}
    capacitance = {}
    for name, pin in pins.items():
        capacitance[name] = float(pin.attrs.get("capacitance", "0"))
        for timing in pin.find("timing"):
            kind = timing.attrs.get("timing_type")
            related = timing.attrs.get("related_pin")
            if kind in CHECKS:
                for table in ("rise_constraint", "fall_constraint"):
                    for group in timing.find(table):
                        arcs[(name, related, CHECKS[kind], table.split("_")[0])] = Table(group, templates)
            elif kind == "rising_edge":
                side = "min" if "sdf_cond" in timing.attrs else "max"
                for table in ("cell_rise", "cell_fall"):
                    for group in timing.find(table):
                        arcs[(name, related, side, table.split("_")[1])] = Table(group, templates)
    return pins, capacitance, arcs


# FLAT TIMING
# Lines of the flat session: "input PORT CLOCK setup|hold rise|fall MARGIN" and
# "output PORT CLOCK max|min rise|fall DELAY LOAD", plus "slew PORT VALUE".
def flat_values(path):
    values = {}
    loads = {}
    slews = {}
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "input" and len(fields) == 6:
                    values[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
                elif fields[0] == "output" and len(fields) == 7:
                    values[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
                    loads[fields[1]] = float(fields[6])
                elif fields[0] == "slew" and len(fields) == 3:
                    slews[fields[1]] = float(fields[2])
                elif fields[0] == "ports" and len(fields) >= 2:
                    values.setdefault("ports", set()).update(fields[1:])
                else:
                    faults.append(f"{path} line {number} not read: {line.strip()}")
            except ValueError:
                faults.append(f"{path} line {number} not read: {line.strip()}")
    return values, loads, slews, faults


def name_is_output(keys):
    return any(key[2] in ("max", "min") for key in keys)


def compare(args):
    faults = []
    try:
        with open(args.liberty) as handle:
            library = parse(handle.read())
        pins, capacitance, arcs = model_arcs(library)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.corner} model {args.liberty} not read: {error}")
        return 1
    flat, loads, slews, faults = flat_values(args.flat)
    ports = flat.pop("ports", set())
    if not ports:
        faults.append(f"{args.flat} names no port")
    patterns = [re.compile(pattern) for pattern in args.group]
    excluded = sorted(port for port in ports if port in args.exclude)
    ports = sorted(port for port in ports
                   if any(pattern.fullmatch(port) for pattern in patterns) and port not in args.exclude)

    worst = {}
    lines = []
    for port in ports:
        model_keys = {key for key in arcs if key[0] == port}
        flat_keys = {key for key in flat if key[0] == port}
        for key in sorted(model_keys - flat_keys):
            faults.append(f"{args.corner} {' '.join(key)}: arc in the model, no path in flat timing")
        for key in sorted(flat_keys - model_keys):
            faults.append(f"{args.corner} {' '.join(key)}: path in flat timing, no arc in the model")
        # An output arc is read at the flat net load of the port: the block's
        # own wire, which the model carries as the pin's capacitance, and the
        # SDC's set_load. A top counts the model pin's capacitance into the
        # net it drives, so it reads the arc at that same total; adding the
        # pin's capacitance to the flat load again counts the block's wire
        # twice. A model pin larger than the flat load is a fault.
        if name_is_output(model_keys) and capacitance[port] > loads.get(port, 0.0) + 0.01:
            faults.append(f"{args.corner} {port}: model pin capacitance {capacitance[port]:.4f} fF "
                          f"above the flat net load {loads.get(port, 0.0):.4f} fF")
        for key in sorted(model_keys & flat_keys):
            name, clock, kind, edge = key
            point = {
                "related_pin_transition": slews.get(clock, 0.0),
                "input_net_transition": slews.get(clock, 0.0),
                "constrained_pin_transition": slews.get(name, 0.0),
                "total_output_net_capacitance": loads.get(name, 0.0),
            }
            try:
                model = arcs[key].at(point)
            except ValueError as error:
                faults.append(f"{args.corner} {' '.join(key)}: {error}")
                continue
            difference = model - flat[key]
            group = next(pattern.pattern for pattern in patterns if pattern.fullmatch(name))
            label = f"{group} {kind}"
            if label not in worst or abs(difference) > abs(worst[label][0]):
                worst[label] = (difference, name, edge)
            verdict = "ok" if abs(difference) <= args.tolerance else "OFF"
            lines.append(f"{args.corner} {name} {clock} {kind} {edge} model {model:.2f} flat {flat[key]:.2f} "
                         f"difference {difference:+.2f} ps {verdict}")
            if verdict == "OFF":
                faults.append(f"{args.corner} {name} {kind} {edge}: model {model:.2f} ps, flat {flat[key]:.2f} ps, "
                              f"{difference:+.2f} ps beyond {args.tolerance} ps")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for label, (difference, name, edge) in sorted(worst.items()):
            handle.write(f"WORST {args.corner} {label} {difference:+.2f} ps at {name} {edge}\n")
        handle.write(f"COMPARED {args.corner} {len(lines)} arcs of {len(ports)} ports\n")
        for port in excluded:
            handle.write(f"EXCLUDED {args.corner} {port}\n")
        for fault in faults:
            handle.write(f"FAULT {fault}\n")
    for label, (difference, name, edge) in sorted(worst.items()):
        print(f"{args.corner} worst {label} {difference:+.2f} ps at {name} {edge}")
    print(f"{args.corner} {len(lines)} arcs of {len(ports)} ports, {len(faults)} faults, not compared: {' '.join(excluded)}")
    return 1 if faults or not lines else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--flat", required=True, help="measurements of the flat session")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--group", action="append", required=True, help="regular expression of port names")
    parser.add_argument("--exclude", action="append", default=[], help="port left out of the comparison")
    parser.add_argument("--out", required=True)
    sys.exit(compare(parser.parse_args()))


if __name__ == "__main__":
    main()
