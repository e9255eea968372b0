#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import STITCHED_DEFS, netlist_from_def  # noqa: E402

# Netlists newest first: the final one, the back end's DEFs, then the flow's own.
NETLISTS = ("10_final.v", *STITCHED_DEFS[1:], "5_place.v", "1_synth.v")

SUMMARY = re.compile(r"reset xcheck: clk samples (\d+) unknown (\d+), reg_clk samples (\d+) unknown (\d+), "
                     r"data not zero (\d+)")
READY = re.compile(r"reset xcheck: cmd_ready rose after clk edge (-?\d+)")

# The output register of the response port loses its reset in the broken copy.
BROKEN_FILE = "stc_response.sv"
BROKEN_FROM = re.compile(r"^(\s*)if \(port_rst\) begin$", re.M)
BROKEN_TO = r"\1if (1'b0) begin"


REPORT = {}


def fail(message):
    # A check that cannot run fails, and says so in its report.
    if REPORT.get("path"):
        Path(REPORT["path"]).write_text(f"{message}\nCHECK {REPORT['name']} FAIL {message}\n")
        print(f"CHECK {REPORT['name']} FAIL {message}")
    sys.exit(f"reset-xcheck: {message}")


def newest_netlist(build, out):
    for name in NETLISTS:
        path = build / name
        if not path.is_file():
            continue
        if path.suffix == ".v":
            return path, path
        netlist = out / (path.stem + ".v")
        if not netlist.is_file() or netlist.stat().st_mtime < path.stat().st_mtime:
            try:
                netlist_from_def(path, netlist, os.environ)
            except RuntimeError as error:
                fail(str(error))
        return netlist, path
    return None, None


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        rtl = [Path(name) for name in json.loads(Path(args.design).read_text())["files"]]
    except (ValueError, KeyError) as error:
        fail(f"{args.design} gives no RTL files: {error}")
    missing = [str(path) for path in rtl if not path.is_file()]
    if missing:
        fail(f"RTL files missing: {missing}")
    bench = Path(args.bench).resolve()
    models = Path(args.models).resolve()
    runs = []

    if args.broken:
        copy = out / "rtl" / BROKEN_FILE
        copy.parent.mkdir(parents=True, exist_ok=True)
        original = next((path for path in rtl if path.name == BROKEN_FILE), None)
        if original is None:
            fail(f"{BROKEN_FILE} is not an RTL file")
        text, count = BROKEN_FROM.subn(BROKEN_TO, original.read_text())
        if count != 1:
            fail(f"the port reset of {original} was not found once but {count} times")
        copy.write_text(text)
        rtl = [copy if path == original else path for path in rtl]
        print(f"broken copy {copy}: the response port registers have no reset")

    files = [bench, *[path.resolve() for path in rtl]]
    (out / "rtl.f").write_text("".join(f"{path}\n" for path in files) + f"-f {models}\n")
    runs.append(("rtl", "RTL"))

    if not args.broken:
        netlist, source = newest_netlist(Path(args.build), out)
        if netlist is not None:
            (out / "netlist.f").write_text(f"{bench}\n{netlist.resolve()}\n-f {models}\n")
            runs.append(("netlist", str(source)))
    (out / "runs.txt").write_text("".join(f"{name} {source}\n" for name, source in runs))
    for name, source in runs:
        (out / f"{name}.log").unlink(missing_ok=True)
        (out / f"{name}.status").unlink(missing_ok=True)
        print(f"reset xcheck run {name} on {source}")


def judge(args):
    out = Path(args.out)
    runs_file = out / "runs.txt"
    if not runs_file.is_file():
        fail(f"no run list {runs_file}")
    runs = [line.split(maxsplit=1) for line in runs_file.read_text().splitlines() if line.strip()]
    lines = [f"{'run':<8} {'clk samples':>11} {'unknown':>7} {'reg_clk samples':>15} {'unknown':>7} "
             f"{'data not zero':>13} {'cmd_ready':>9}  source"]
    failed = []
    worst = 0
    for name, source in runs:
        log = out / f"{name}.log"
        status_file = out / f"{name}.status"
        if not log.is_file() or not status_file.is_file():
            failed.append(f"{name}: did not run")
            continue
        text = log.read_text(errors="replace")
        try:
            status = int(status_file.read_text().strip())
        except ValueError:
            status = 1
        summary = SUMMARY.search(text)
        ready = READY.search(text)
        if not summary or not ready:
            failed.append(f"{name}: no summary in {log} (exit status {status})")
            continue
        core, core_unknown, register, register_unknown, data = (int(value) for value in summary.groups())
        lines.append(f"{name:<8} {core:>11} {core_unknown:>7} {register:>15} {register_unknown:>7} "
                     f"{data:>13} {ready.group(1):>9}  {source}")
        worst = max(worst, core_unknown + register_unknown + data)
        for line in text.splitlines():
            if line.startswith("unknown control output") or line.startswith("data output not zero"):
                lines.append(f"  {name}: {line}")
        if status != 0 or core_unknown or register_unknown or data or core == 0 or register == 0:
            failed.append(f"{name}: {core_unknown + register_unknown} unknown control samples, "
                          f"{data} data samples not zero, exit status {status}")
    if not any(name == "netlist" for name, _ in runs):
        lines.append("no netlist in the build, RTL only")

    verdict = "FAIL" if failed else "PASS"
    names = " and ".join(name for name, _ in runs)
    summary_line = f"CHECK {args.name} {verdict} {worst} unknown or nonzero samples ({names})"
    lines += [""] + failed + [summary_line]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--design", required=True)
    setup.add_argument("--build", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--models", required=True)
    setup.add_argument("--broken", action="store_true")
    setup.add_argument("--report")
    setup.add_argument("--name", default="reset-xcheck")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--name", default="reset-xcheck")

    args = parser.parse_args()
    REPORT.update(path=args.report, name=args.name)
    if args.command == "prepare":
        prepare(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
