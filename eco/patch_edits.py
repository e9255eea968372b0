#!/usr/bin/env python3
"""Writes the netlist edits of the read-clear ordering ECO as Tcl lists.

The patch netlist (the new accounting, synthesized on its own) is hooked to
the release 1.0 netlist: its inputs go to the inverting outputs of release
1.0 registers, to the buffered ready inputs and to the nets that are high
while a response queue or a spill queue is empty. Loads of those empty nets
that choose what leaves the queue move to the patch's held copies. Register
names are taken from the full synthesis of the patched RTL.
"""

import argparse
import collections
import re
import sys

NUM_BANKS = 8
RESP_DEPTH = 4
WAITING_BITS = 54
READ_CLEAR_BIT = 52
BANK_FIELD = 11

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
FLOP_PREFIXES = ("SDF", "DFF", "ICG", "fakeram", "DHL", "DLL")
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"

# ROUND ROBIN REGISTERS
# A load of a spill queue's empty net that reaches only these registers
# belongs to the hub's choice of bank. The issue logic of the banks reads the
# same net for the spill stop and keeps it.
ROUND_ROBIN = ("u_spill.last_grant", "u_spill.hub_storage", "u_spill.hub_count",
               "u_spill.hub_write_ptr", "u_spill.bank_read_ptr", "u_spill.bank_count")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    insts = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        insts[plain(name)] = (cell, pins)
    return module.group(1) if module else None, ports, insts


class Netlist:
    def __init__(self, path):
        self.module, self.ports, self.insts = parse_netlist(path)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, cell, pin)
                else:
                    self.loads[net].append((name, cell, pin))

    def output_nets(self, inst):
        return [net for pin, net in self.insts[inst][1].items() if pin in OUTPUT_PINS]

    def flop_output(self, name):
        if name not in self.insts:
            sys.exit(f"no register {name} in the release 1.0 netlist")
        cell, pins = self.insts[name]
        if "QN" not in pins:
            sys.exit(f"register {name} ({cell}) has no QN output")
        return pins["QN"]

    def reach(self, net):
        """Registers whose data input the net reaches, by register group."""
        seen = set()
        groups = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, cell, pin in self.loads.get(current, []):
                if cell.startswith(FLOP_PREFIXES):
                    if pin != "SI":
                        groups.add(re.sub(r"\[\d+\].*|\$.*", "", inst).split(".u_pipe")[0].split(".u_queue")[0]
                                   .split(".u_sram")[0])
                else:
                    stack.extend(self.output_nets(inst))
        return groups


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def and3_of(netlist, bit_nets, through_buffers):
    """The AND3 whose inputs carry exactly the given inverted count bits."""
    reached = []
    for net in bit_nets:
        nets = {net}
        if through_buffers:
            stack = [(net, 0)]
            while stack:
                current, parity = stack.pop()
                for inst, cell, pin in netlist.loads.get(current, []):
                    if is_buffer(cell) or is_inverter(cell):
                        flipped = parity ^ is_inverter(cell)
                        for out in netlist.output_nets(inst):
                            if not flipped:
                                nets.add(out)
                            stack.append((out, flipped))
        reached.append(nets)
    found = []
    for inst, (cell, pins) in netlist.insts.items():
        if not cell.startswith("AND3"):
            continue
        inputs = [pins.get(pin) for pin in ("A", "B", "C")]
        if all(any(net in nets for net in inputs) for nets in reached) \
                and all(any(net in nets for nets in reached) for net in inputs):
            found.append(pins["Y"])
    if len(found) != 1:
        sys.exit(f"expected one empty net of the count bits {bit_nets}, found {found}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="routed release 1.0 netlist")
    parser.add_argument("--patch", required=True, help="patch netlist")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = Netlist(args.release)
    _, patch_ports, patch = parse_netlist(args.patch)
    _, _, synth = parse_netlist(args.synth)

    # PORT MAP
    taps = {}
    for b in range(NUM_BANKS):
        pipe = f"g_bank[{b}].u_bank.u_pipe."
        taps[f"s3_new_n[{b}]"] = release.flop_output(pipe + "s3_new$_DFF_P_")
        taps[f"s3_opcode_n[{2 * b}]"] = release.flop_output(pipe + "s3_opcode[0]$_DFFE_PP_")
        taps[f"s3_opcode_n[{2 * b + 1}]"] = release.flop_output(pipe + "s3_opcode[1]$_DFFE_PP_")
        taps[f"s3_packet_carry_n[{b}]"] = release.flop_output(pipe + "s3_packet_carry$_DFFE_PP_")
        taps[f"s3_byte_carry_n[{b}]"] = release.flop_output(pipe + "s3_byte_carry$_DFFE_PP_")
        for k in range(2):
            taps[f"spill_write_ptr_n[{2 * b + k}]"] = release.flop_output(f"u_spill.bank_write_ptr[{b}][{k}]$_DFF_P_")
            taps[f"spill_read_ptr_n[{2 * b + k}]"] = release.flop_output(f"u_spill.bank_read_ptr[{b}][{k}]$_DFF_P_")
            taps[f"resp_read_ptr_n[{2 * b + k}]"] = release.flop_output(f"u_response.read_ptr[{b}][{k}]$_DFF_P_")
        for k in range(3):
            taps[f"spill_count_n[{3 * b + k}]"] = release.flop_output(f"u_spill.bank_count[{3 * b + k}]$_DFF_P_")
        # Synthesis lays the queue's slots out from the top bits down.
        for slot in range(RESP_DEPTH):
            bit = (RESP_DEPTH - 1 - slot) * WAITING_BITS + READ_CLEAR_BIT
            taps[f"resp_read_clear_n[{RESP_DEPTH * b + slot}]"] = \
                release.flop_output(f"u_response.storage[{b}][{bit}]$_DFFE_PP_")
        for k in range(3):
            taps[f"resp_count_n[{3 * b + k}]"] = release.flop_output(f"u_response.count[{3 * b + k}]$_DFF_P_")
        taps[f"resp_credit_n[{b}]"] = release.flop_output(f"u_response.resp_credit[{b}]$_DFF_P_")
    for k in range(3):
        taps[f"spill_bank_n[{k}]"] = release.flop_output(f"u_spill.spill_data[{BANK_FIELD + k}]$_DFFE_PP_")
    taps["spill_valid_n"] = release.flop_output("u_spill.spill_valid$_DFFE_PP_")
    taps["resp_valid_n"] = release.flop_output("u_response.resp_valid$_DFFE_PP_")
    taps["resp_data_read_clear_n"] = release.flop_output("u_response.resp_data[42]$_DFFE_PP_")
    taps["hub_rst"] = release.flop_output("hub_rst_n$_DFF_P_")
    for port in ("resp_ready", "spill_ready"):
        loads = release.loads.get(port, [])
        if len(loads) != 1 or not is_buffer(loads[0][1]):
            sys.exit(f"{port} does not drive one input buffer: {loads}")
        taps[port] = release.output_nets(loads[0][0])[0]

    # EMPTY NETS
    moves = []
    extra_cells = []
    for b in range(NUM_BANKS):
        bits = [release.flop_output(f"u_response.count[{3 * b + k}]$_DFF_P_") for k in range(3)]
        empty = and3_of(release, bits, through_buffers=False)
        taps[f"resp_empty[{b}]"] = empty
        held = f"{args.prefix}resp_empty_held_{b}"
        for inst, cell, pin in release.loads[empty]:
            moves.append((inst, pin, held))

        bits = [release.flop_output(f"u_spill.bank_count[{3 * b + k}]$_DFF_P_") for k in range(3)]
        empty = and3_of(release, bits, through_buffers=True)
        taps[f"spill_empty[{b}]"] = empty
        held = f"{args.prefix}spill_empty_held_{b}"
        pending = [(empty, held, 0)]
        while pending:
            net, target, level = pending.pop()
            for inst, cell, pin in release.loads[net]:
                groups = set()
                for out in release.output_nets(inst):
                    groups |= release.reach(out)
                banks = {g for g in groups if g.startswith("g_bank")}
                round_robin = {g for g in groups if g in ROUND_ROBIN}
                if groups and not banks:
                    moves.append((inst, pin, target))
                elif not round_robin:
                    continue
                elif (is_buffer(cell) or is_inverter(cell)) and level < 3:
                    out = release.output_nets(inst)[0]
                    copy = f"{args.prefix}spill_empty_held_{b}_{level + 1}"
                    extra_cells.append((f"{args.prefix}copy_{b}_{level + 1}", cell, target, copy))
                    pending.append((out, copy, level + 1))
                else:
                    sys.exit(f"load {inst}/{pin} ({cell}) of the spill empty net of bank {b} "
                             f"reaches the round robin and the banks: {sorted(groups)}")

    # PATCH CELLS
    synth_flops = {}
    for name, (cell, pins) in synth.items():
        if name.startswith("u_rc_order."):
            synth_flops[name.split("$")[0]] = name
    cells = []
    connections = []
    flops = []
    nets = set()
    for name, (cell, pins) in sorted(patch.items()):
        if cell.startswith(FLOP_PREFIXES):
            base = name.split("$")[0]
            if base not in synth_flops:
                sys.exit(f"patch register {name} has no match in the patched synthesis")
            inst = synth_flops.pop(base)
            if not cell.startswith("DFFHQN"):
                sys.exit(f"patch register {name} is a {cell}")
            master = SCAN_FLOP
            flops.append(inst)
        else:
            inst = f"{args.prefix}{name.strip('_')}"
            master = cell
        cells.append((inst, master))
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            port = net if net in taps or net.split("[")[0] in patch_ports else None
            if net in taps:
                target = taps[net]
            elif port:
                bank = re.match(r"(\w+)\[(\d+)\]", net)
                target = f"{args.prefix}{bank.group(1)}_{bank.group(2)}"
                nets.add(target)
            else:
                target = f"{args.prefix}{net.strip('_')}"
                nets.add(target)
            connections.append((inst, pin, target))
    if synth_flops:
        sys.exit(f"registers of the patched synthesis missing from the patch: {sorted(synth_flops)[:5]}")
    for name, cell, source, copy in extra_cells:
        cells.append((name, cell))
        nets.add(copy)
        connections.append((name, "A", source))
        connections.append((name, "Y", copy))
    missing = [port for port in patch_ports if port not in ("clk",)
               and not any(t.startswith(port) for t in taps) and not port.endswith("_held")]
    if missing:
        sys.exit(f"patch inputs with no tap: {missing}")

    with open(args.out, "w") as out:
        out.write("# Generated by eco/patch_edits.py from the release 1.0 netlist, the patch netlist\n")
        out.write("# and the synthesis of the patched RTL. Do not edit.\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{n}}}\n" for n in sorted(nets)) + "}\n")
        out.write("set eco_cells {\n" + "".join(f"  {{{{{i}}} {m}}}\n" for i, m in cells) + "}\n")
        out.write("set eco_flops {\n" + "".join(f"  {{{f}}}\n" for f in flops) + "}\n")
        out.write("set eco_connections {\n" + "".join(f"  {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in connections) + "}\n")
        out.write("set eco_moves {\n" + "".join(f"  {{{{{i}}} {p} {{{n}}}}}\n" for i, p, n in moves) + "}\n")
    print(f"patch: {len(cells)} cells ({len(flops)} registers, {len(extra_cells)} copies of split loads), "
          f"{len(nets)} new nets, {len(moves)} pins moved to the held nets")


if __name__ == "__main__":
    main()
