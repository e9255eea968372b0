#!/usr/bin/env python3
"""Which DRC windows the sign-off draws share, and which rules each found.

Each argument is the drc folder of one sign-off run, which holds a
window<N>.gds for each window that the run drew, or NAME=FOLDER. Two draws
drew the same window when their cuts of that window hold the same GDS
records; the dates in the library and structure headers are left out of
that comparison, since they change from run to run. The rules come from the
run's report.json beside the folder (its drc items and notes) and from
violations.txt (markers by rule, before sign-off sets the stock rules
aside).

It prints, for each draw, its windows, its drc items and its markers by
rule, then how many windows the draws drew together, how many each pair
shares and how many all of them drew. It fails on a folder without window
files, on a GDS that ends inside a record, on two equal windows within one
draw, and on a run without a drc section or without violations.txt.
"""
import argparse
import collections
import hashlib
import itertools
import json
import os
import re
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def window_key(path):
    """A hash of the window's GDS records, with the header dates zeroed."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"{path}: ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length == 0:
            # Padding after ENDLIB.
            break
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
    return digest.hexdigest()


def read_draw(folder):
    names = [f for f in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", f)]
    if not names:
        raise SystemExit(f"{folder}: no window<N>.gds")
    keys = {}
    for name in names:
        key = window_key(os.path.join(folder, name))
        if key in keys:
            raise SystemExit(f"{folder}: {name} and {keys[key]} are the same window")
        keys[key] = name
    return set(keys)


def read_rules(folder):
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.exists(report):
        raise SystemExit(f"{report} is missing")
    with open(report) as handle:
        checks = json.load(handle).get("checks", {})
    if "drc" not in checks:
        raise SystemExit(f"{report} has no drc section")
    drc = checks["drc"]
    items = [(item["name"], item["status"]) for item in drc.get("items", [])]
    violations = os.path.join(folder, "violations.txt")
    if not os.path.exists(violations):
        raise SystemExit(f"{violations} is missing")
    counts = collections.Counter()
    with open(violations) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise SystemExit(f"{violations}: unread line {line.strip()!r}")
            counts[fields[0]] += 1
    return drc.get("status"), items, counts, drc.get("notes", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("draws", nargs="+", help="FOLDER or NAME=FOLDER")
    args = parser.parse_args()
    draws = {}
    for entry in args.draws:
        name, _, folder = entry.rpartition("=")
        name = name or folder
        windows = read_draw(folder)
        status, items, counts, notes = read_rules(folder)
        draws[name] = windows
        print(f"draw {name}: {len(windows)} windows, drc {status}")
        for item, state in items:
            print(f"  item {item}: {state}")
        for rule, count in sorted(counts.items()):
            print(f"  markers {rule}: {count}")
        for note in notes:
            print(f"  note: {note}")
    for first, second in itertools.combinations(draws, 2):
        print(f"shared by {first} and {second}: {len(draws[first] & draws[second])}")
    print(f"drawn by every draw: {len(set.intersection(*draws.values()))}")
    print(f"drawn by at least one draw: {len(set.union(*draws.values()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
