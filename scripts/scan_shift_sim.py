#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 9
CORE_CHAINS = 8
THRESHOLDS = ("L", "SL")
KIT_MODELS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# Stages that hold stitched chains, newest first. The final netlist is
# written by the flow, the others are written here from their DEF.
FINAL_NETLIST = "10_final.v"
STITCHED_DEFS = ("10_final.def", "9_eco.def", "8_route.def", "7_cts.def", "6_stitch.def")
PHYSICAL_CELLS = tuple(f"{cell}_ASAP7_75t_{threshold}" for threshold in THRESHOLDS
                       for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1",
                                    "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"))

CHAIN_LINE = re.compile(r"chain (\d+) clock (\S+) length (\d+) inverted (\d) compared (\d+) "
                        r"mismatches (\d+) unknown (\d+) first_mismatch (-?\d+)")


REPORT = {}


def fail(message):
    # A check that cannot run fails, and says so in its report.
    if REPORT.get("path"):
        Path(REPORT["path"]).write_text(f"{message}\nCHECK {REPORT['name']} FAIL {message}\n")
        print(f"CHECK {REPORT['name']} FAIL {message}")
    sys.exit(f"scan-shift: {message}")


# CELL MODELS
# The kit models only the RVT cells. Run-time copies are renamed for each
# threshold in use; their primitives are guarded, so the copies can share a run.
def write_models(platform, out):
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    kinds = {kind for kind in KIT_MODELS if any(f"_{kind}_RVT_" in source.name for source in sources)}
    if kinds != set(KIT_MODELS):
        fail(f"cell models missing in {platform}/verilog/stdcell: {sorted(set(KIT_MODELS) - kinds)}")
    files = []
    for source in sources:
        text = source.read_text()
        for threshold in THRESHOLDS:
            target = out / source.name.replace("_RVT_", f"_{threshold}_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            files.append(target)
    sram = platform / "verilog" / "fakeram7_2048x39.v"
    if not sram.is_file():
        fail(f"no SRAM model {sram}")
    files.append(sram)
    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"cell models: {len(files)} files in {out}")


# NETLIST
def stitched(netlist):
    text = netlist.read_text()
    return all(re.search(rf"\(\s*scan_in\[{k}\]\s*\)", text) for k in range(CHAINS))


def netlist_from_def(definition, netlist, env):
    script = netlist.with_suffix(".tcl")
    lefs = [env["TECH_LEF"], *env["CELL_LEFS"].split(), *env["MACRO_LEFS"].split()]
    lines = [f"read_lef {lef}" for lef in lefs]
    lines.append(f"read_def {definition}")
    lines.append(f"write_verilog -remove_cells {{{' '.join(PHYSICAL_CELLS)}}} {netlist}")
    script.write_text("\n".join(lines) + "\n")
    log = netlist.with_suffix(".log")
    with open(log, "w") as output:
        status = subprocess.run(["timeout", "600", env.get("OPENROAD", "openroad"), "-exit", "-no_splash",
                                 "-no_init", str(script)], stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        raise RuntimeError(f"could not write a netlist from {definition}, see {log}")


def choose_netlist(build, out):
    final = build / FINAL_NETLIST
    if final.is_file() and stitched(final):
        return final, final
    for name in STITCHED_DEFS:
        definition = build / name
        if not definition.is_file():
            continue
        netlist = out / (definition.stem + ".v")
        if not netlist.is_file() or netlist.stat().st_mtime < definition.stat().st_mtime:
            try:
                netlist_from_def(definition, netlist, os.environ)
            except RuntimeError as error:
                fail(str(error))
        if stitched(netlist):
            return netlist, definition
        print(f"{definition} has no stitched chains")
    fail(f"no stitched netlist in {build} ({FINAL_NETLIST} or {', '.join(STITCHED_DEFS)})")


# CHAIN DESCRIPTION
def read_chains(path):
    if not path.is_file():
        fail(f"no chain description {path}")
    try:
        description = json.loads(path.read_text())
        chains = sorted(description["chains"], key=lambda chain: chain["index"])
        if description["flop_output"] != "QN":
            fail(f"{path}: flops pass on {description['flop_output']}, the bench expects QN")
        for chain in chains:
            length = int(chain["length"])
            if length != len(chain["flops"]):
                fail(f"{path}: chain {chain['index']} has length {length} and {len(chain['flops'])} flops")
            # Every SDFH stage inverts, so the chain inverts when its length is odd.
            if bool(chain["scan_out_inverted"]) != bool(length % 2):
                fail(f"{path}: chain {chain['index']} of {length} flops is described with "
                     f"scan_out_inverted {chain['scan_out_inverted']}")
            expected = "clk" if chain["index"] < CORE_CHAINS else "reg_clk"
            if chain["clock"] != expected:
                fail(f"{path}: chain {chain['index']} is on {chain['clock']}, not {expected}")
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is not a chain description: {error}")
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        fail(f"{path} describes chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    return chains


# BROKEN COPY
# The scan input of one flop in the middle of a chain is left open.
def break_chain(netlist, chains, index, target):
    chain = chains[index]
    flop = chain["flops"][len(chain["flops"]) // 2]["name"]
    text = netlist.read_text()
    escaped = re.escape("\\" + flop) if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else re.escape(flop)
    instance = re.search(rf"\s{escaped}\s*\((.*?)\);", text, re.S)
    if not instance:
        fail(f"flop {flop} of chain {index} is not in {netlist}")
    body = instance.group(0)
    broken = re.sub(r"\.SI\([^)]*\)", ".SI()", body)
    if broken == body:
        fail(f"flop {flop} has no SI connection in {netlist}")
    target.write_text(text[:instance.start()] + broken + text[instance.end():])
    print(f"broken copy {target}: SI of {flop} (chain {index}) left open")


def prepare(args):
    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("sim.log", "sim.status", "source.txt", "broken.v"):
        (out / stale).unlink(missing_ok=True)
    netlist, source = choose_netlist(build, out)
    chains = read_chains(build / "scan_chains.json")
    if args.break_chain is not None:
        broken = out / "broken.v"
        break_chain(netlist, chains, args.break_chain, broken)
        netlist = broken

    files = [Path(args.bench).resolve(), netlist.resolve()]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files) + f"-f {Path(args.models).resolve()}\n")
    plusargs = [f"+seed={args.seed}"]
    for chain in chains:
        plusargs.append(f"+chain{chain['index']}_length={chain['length']}")
        plusargs.append(f"+chain{chain['index']}_inverted={int(bool(chain['scan_out_inverted']))}")
    (out / "plusargs.f").write_text("\n".join(plusargs) + "\n")
    (out / "source.txt").write_text(f"{source}\n{netlist}\n")
    lengths = " ".join(str(chain["length"]) for chain in chains)
    print(f"scan shift on {source}, chain lengths {lengths}")


# VERDICT
def judge(args):
    out = Path(args.out)
    log = Path(args.log)
    if not log.is_file() or not (out / "source.txt").is_file():
        fail(f"no simulation log {log}")
    source, netlist = (out / "source.txt").read_text().split()
    results = {}
    for line in log.read_text(errors="replace").splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            results[int(match.group(1))] = match.groups()
    try:
        status = int(args.status)
    except ValueError:
        fail(f"no exit status of the simulation ({args.status!r})")
    lines = [f"netlist {netlist}", f"from {source}", f"simulator exit status {status}", ""]
    lines.append(f"{'chain':>5} {'clock':>8} {'length':>6} {'inverted':>8} {'compared':>8} "
                 f"{'mismatches':>10} {'unknown':>7}")
    failed = []
    flops = 0
    for k in range(CHAINS):
        if k not in results:
            failed.append(f"chain {k} reported nothing")
            lines.append(f"{k:>5} {'-':>8} no result")
            continue
        _, clock, length, inverted, compared, mismatches, unknown, first = results[k]
        flops += int(length)
        lines.append(f"{k:>5} {clock:>8} {length:>6} {inverted:>8} {compared:>8} {mismatches:>10} {unknown:>7}")
        if int(mismatches) > 0 or int(unknown) > 0:
            failed.append(f"chain {k}: {mismatches} of {compared} bits wrong, {unknown} unknown, "
                          f"first at bit {first}")
    if status != 0:
        failed.append(f"the simulator exited with {status}")
    if not any("scan shift: all" in line for line in log.read_text(errors="replace").splitlines()) and not failed:
        failed.append("the bench did not finish")

    verdict = "FAIL" if failed else "PASS"
    bits = results[0][4] if 0 in results else "0"
    summary = f"CHECK {args.name} {verdict} {CHAINS - len([f for f in failed if f.startswith('chain')])} " \
              f"of {CHAINS} chains, {flops} flops, {bits} bits each"
    lines += [""] + failed + [summary]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--platform", required=True)
    models.add_argument("--out", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--build", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--models", required=True)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--break-chain", type=int)
    setup.add_argument("--report")
    setup.add_argument("--name", default="scan-shift")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--name", default="scan-shift")

    args = parser.parse_args()
    if args.command != "models":
        REPORT.update(path=args.report, name=args.name)
    if args.command == "models":
        write_models(Path(args.platform), Path(args.out))
    elif args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
