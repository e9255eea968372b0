#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, ports):
    """Turns output ports of the top into plain wires, as gatesyn ref --remove-port does to the reference."""
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*)(\);)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("eqcheck_job: no module header in the netlist")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        names = [name for name in names if name != port]
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="the copy of the netlist")
    parser.add_argument("--job", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--findings", required=True, help="the findings of gatesyn ref")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    with open(args.out, "w") as copy:
        copy.write(remove_ports(text, args.remove_port))

    # An x, undriven net or full or parallel case of the reference lets any
    # value pass only under dont_care, which the findings call for.
    with open(args.findings) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    open_values = kinds & {"x", "undriven", "full_case", "parallel_case"}
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        print(f"eqcheck_job: the reference leaves values open ({', '.join(sorted(open_values))}), so golden_x is dont_care")

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    pairs = lambda items: ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in items))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        f"  - ['in/{args.out.rsplit('/', 1)[-1]}', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{pairs(args.constant)}}}",
        f"reset: {{{pairs(args.reset)}}}",
        f"reset_cycles: {args.reset_cycles}",
        f"hints: {quoted([args.hints])}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
