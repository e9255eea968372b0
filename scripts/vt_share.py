#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Newest first. The back end's stages before the final one leave only a DEF.
NETLISTS = ("10_final.v", "9_eco.def", "8_route.def", "7_cts.def", "6_stitch.def", "5_place.v", "1_synth.v")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instance_masters(path):
    with open(path) as text:
        if path.suffix == ".def":
            inside = False
            for line in text:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return
                elif inside:
                    match = COMPONENT.match(line)
                    if match:
                        yield match.group(2)
            return
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--netlist", help="netlist to count, in place of the newest of the build")
    parser.add_argument("--max-percent", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", default="vt-share")
    args = parser.parse_args()

    if args.netlist:
        netlist = Path(args.netlist)
    else:
        netlist = next((Path(args.build) / name for name in NETLISTS if (Path(args.build) / name).is_file()), None)
    if netlist is None or not netlist.is_file():
        sys.exit(f"{args.name}: no netlist ({args.netlist or ', '.join(NETLISTS)} in {args.build})")

    masters = Counter()
    thresholds = Counter()
    macros = Counter()
    physical = 0
    for master in instance_masters(netlist):
            if PHYSICAL.match(master):
                physical += 1
                continue
            threshold = THRESHOLD.search(master)
            if threshold:
                thresholds[threshold.group(1)] += 1
                masters[master] += 1
            else:
                macros[master] += 1

    # SRAMs are no threshold cells, and tap and fill cells are not logic, so
    # the share is taken over the standard cells that the netlist holds.
    cells = sum(thresholds.values())
    if cells == 0:
        sys.exit(f"{args.name}: no standard cells in {netlist}")
    share = 100.0 * thresholds["SL"] / cells

    lines = [f"netlist {netlist}", f"standard cells {cells}"]
    for threshold in ("L", "SL", "R", "SRAM"):
        if thresholds[threshold]:
            lines.append(f"  {threshold:<4} {thresholds[threshold]:>7} {100.0 * thresholds[threshold] / cells:6.2f}%")
    for master, count in sorted(macros.items()):
        lines.append(f"macros {master} {count}, not counted")
    lines.append(f"physical cells {physical}, not counted")
    lines.append("most used SLVT cells:")
    slvt = Counter({master: count for master, count in masters.items() if master.endswith("_SL")})
    for master, count in slvt.most_common(10):
        lines.append(f"  {master:<28} {count:>6}")

    verdict = "PASS" if share <= args.max_percent else "FAIL"
    lines.append(f"CHECK {args.name} {verdict} SLVT {thresholds['SL']} of {cells} cells, "
                 f"{share:.2f}% (limit {args.max_percent:g}%) in {netlist.name}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
