#!/usr/bin/env python3
"""Input checks of a block's timing model through output-to-output arcs.

The model writer leaves out paths that pass from one output of a cell to
another of the same cell, such as a full adder's carry to its sum: with
those arcs disabled, flat timing of the release 2.1 database gave the
model's setup of spill_ready to 0.01 ps, and with them it was 13.1 ps
later. flow/views.tcl measures the input checks at each point of the
model's tables, with and without those arcs, and this script
  points   lists the input checks of the model and their table indexes;
  patch    takes the tables of the arcs that the cut arcs change, checks
           that the measurement without them gives the model's table at
           every point, and writes the measurement with them in its place.
A table whose measurement without the arcs differs from the model stops
the stage: the measurement then does not stand for the model writer.
With --mode delta the measurement need not follow the writer's slew
tables: a table that the measurement without the arcs gives at zero slew
gets the change that the arcs make at each point added to it, one that the
measurement with the arcs gives at zero slew is kept, and any other table
stops the stage.
"""

import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


# TEXT
# The model is written by one tool in one layout: a pin group per port,
# timing groups inside it, one table group per constraint. The script reads
# just what it needs and leaves every other line as it is.
def group_end(text, start):
    """Index just past the closing brace of the group whose '{' follows start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        char = text[position]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError(f"group at offset {start} does not close")


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace('"', " ").split(",") if value.strip()]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():group_end(text, match.start())]
        variables = dict(re.findall(r"(variable_[12])\s*:\s*(\w+)\s*;", body))
        indexes = {key: numbers(value) for key, value in re.findall(r"(index_[12])\(\s*\"([^\"]*)\"\s*\)", body)}
        found[match.group(1)] = (variables, indexes)
    return found


def check_tables(text):
    """Yield (port, related, kind, edge, start, end, template, values) for each input check table."""
    table_templates = templates(text)
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        pin_end = group_end(text, pin.start())
        body_start = pin.end()
        for timing in re.finditer(r"timing\(\)\s*\{", text[body_start:pin_end]):
            timing_start = body_start + timing.start()
            timing_end = group_end(text, timing_start)
            body = text[timing_start:timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', body)
            if not kind or kind.group(1) not in CHECKS:
                continue
            if not related:
                raise ValueError(f"{pin.group(1)}: check without related_pin")
            for table in re.finditer(r"(rise|fall)_constraint\((\w+)\)\s*\{", body):
                table_start = timing_start + table.start()
                table_end = group_end(text, table_start)
                table_body = text[table_start:table_end]
                if re.search(r"index_[12]\(", table_body):
                    raise ValueError(f"{pin.group(1)}: a table with its own index is not read here")
                values = re.search(r"values\((.*?)\)\s*;", table_body, re.S)
                if not values:
                    raise ValueError(f"{pin.group(1)}: table without values")
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                yield (pin.group(1), related.group(1), CHECKS[kind.group(1)], table.group(1),
                       table_start, table_end, table_templates[table.group(2)], rows)


def indexes(template, port):
    variables, index = template
    if variables.get("variable_1") != "related_pin_transition" or \
       variables.get("variable_2") != "constrained_pin_transition":
        raise ValueError(f"{port}: a check table over {variables} is not read here")
    return index["index_1"], index["index_2"]


# POINTS
# One line a check: port related kind, then the clock slews (index 1) and the
# data slews (index 2), both in the model's time unit.
def points(args):
    text = open(args.lib).read()
    seen = {}
    for port, related, kind, edge, start, end, template, rows in check_tables(text):
        clock, data = indexes(template, port)
        seen[(port, related, kind)] = (clock, data)
    with open(args.out, "w") as out:
        for (port, related, kind), (clock, data) in seen.items():
            out.write(f"{port} {related} {kind} {','.join(map(str, clock))} {','.join(map(str, data))}\n")
    print(f"model_checks: {len(seen)} input checks in {args.lib}")


# PATCH
# Measurement lines: state port related kind edge i j margin, where state is
# all (every arc) or cut (output-to-output arcs disabled), i the clock slew's
# index and j the data slew's.
def patch(args):
    text = open(args.lib).read()
    measured = {}
    for number, line in enumerate(open(args.measured), 1):
        fields = line.split()
        if len(fields) != 8 or fields[0] not in ("all", "cut"):
            raise ValueError(f"{args.measured}:{number}: cannot read {line.strip()!r}")
        state, port, related, kind, edge, i, j, margin = fields
        measured[(state, port, related, kind, edge, int(i), int(j))] = float(margin)
    tables = list(check_tables(text))
    report = []
    faults = []
    replaced = []
    for port, related, kind, edge, start, end, template, rows in tables:
        clock, data = indexes(template, port)
        key = (port, related, kind, edge)
        if ("all", *key, 0, 0) not in measured:
            continue
        new_rows = []
        worst_cut = 0.0
        worst_change = 0.0
        for i in range(len(clock)):
            row = []
            for j in range(len(data)):
                for state in ("all", "cut"):
                    if (state, *key, i, j) not in measured:
                        raise ValueError(f"{port} {kind} {edge}: no {state} measurement at point {i} {j}")
                cut = measured[("cut", *key, i, j)]
                value = measured[("all", *key, i, j)]
                if abs(cut - rows[i][j]) > abs(worst_cut):
                    worst_cut = cut - rows[i][j]
                if abs(value - rows[i][j]) > abs(worst_change):
                    worst_change = value - rows[i][j]
                row.append(value)
            new_rows.append(row)
        line = (f"{port} {related} {kind} {edge}: without the arcs at most {worst_cut:+.2f} ps from the model,"
                f" with them at most {worst_change:+.2f} ps")
        if args.mode == "delta":
            cut_zero = measured[("cut", *key, 0, 0)] - rows[0][0]
            all_zero = measured[("all", *key, 0, 0)] - rows[0][0]
            if abs(cut_zero) <= args.tolerance:
                new_rows = [[rows[i][j] + measured[("all", *key, i, j)] - measured[("cut", *key, i, j)]
                             for j in range(len(data))] for i in range(len(clock))]
                line += "; the arcs' change added"
            elif abs(all_zero) <= args.tolerance:
                report.append(line + "; the model has the arcs at zero slew, kept")
                continue
            else:
                faults.append(line + f"; at zero slew {cut_zero:+.2f} ps without the arcs and {all_zero:+.2f} ps with them")
        elif abs(worst_cut) > args.tolerance:
            faults.append(line)
        report.append(line)
        replaced.append((start, end, new_rows))
    if faults:
        for line in report:
            print(f"model_checks: {line}")
        raise SystemExit(f"model_checks: {len(faults)} tables where the measurement does not give the model "
                         f"within {args.tolerance} ps, first: {faults[0]}")
    for start, end, new_rows in sorted(replaced, reverse=True):
        table = text[start:end]
        values = re.search(r"values\((.*?)\)\s*;", table, re.S)
        lines = ",\\\n".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in new_rows)
        table = table[:values.start()] + f"values({lines});" + table[values.end():]
        text = text[:start] + table + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    with open(args.report, "w") as out:
        out.write(f"input checks of {args.lib} through output-to-output arcs\n")
        out.write(f"{len(tables)} check tables, {len(replaced)} measured at every point and replaced\n")
        for line in report:
            out.write(line + "\n")
    for line in report:
        print(f"model_checks: {line}")
    print(f"model_checks: {len(replaced)} of {len(tables)} check tables replaced, written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("points")
    listing.add_argument("--lib", required=True)
    listing.add_argument("--out", required=True)
    change = commands.add_parser("patch")
    change.add_argument("--lib", required=True)
    change.add_argument("--measured", required=True)
    change.add_argument("--tolerance", type=float, required=True)
    change.add_argument("--mode", choices=("measured", "delta"), default="measured")
    change.add_argument("--out", required=True)
    change.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        points(args) if args.command == "points" else patch(args)
    except ValueError as error:
        raise SystemExit(f"model_checks: {error}")


if __name__ == "__main__":
    main()
