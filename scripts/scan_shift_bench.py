#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_bench.py    Scan shift testbench settings from a netlist
# ---------------------------------------------------------------------------
"""Chain table and DUT instance of tb/pdwc_scan_tb.sv, or a netlist with broken chains"""

import argparse
import os
import re
import sys

# ===========================================================================
# Netlist
# ===========================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT     = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUTS  = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        if not header:
            sys.exit(f"{path}: no module")
        self.module = header.group(1)
        self.ports  = [(kind, name, int(msb) if msb else None, int(lsb) if lsb else None)
                       for kind, msb, lsb, name in PORT.findall(text)]
        self.cells  = {}
        self.pins   = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name]  = pins
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
        self.text = text

    def trace(self, net):
        """Back from a net through buffers and inverters: (source, inversions)"""
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return net, inversions
            name, pin = self.driver[net]
            cell = self.cells[name]
            if re.match(r"(BUF|HB)", cell):
                net = self.pins[name].get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                net = self.pins[name].get("A", "")
                inversions += 1
            else:
                return name, inversions
        return net, inversions


# ===========================================================================
# Stitch report
# ===========================================================================

def read_report(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no stitch report, so the chains of this level are not stitched")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def bus_nets(text, what):
    """Nets of a bus pin, least significant bit first"""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [plain(net) for net in reversed(text[1:-1].split(","))]
    sys.exit(f"{what}: unparsed connection '{text}'")


def chain_inversions(netlist, chain, flops, where):
    """Inversions along a chain: one for each scan flop, since SDFH has only
    QN, and one for each inverter between the flops.  A link that the
    netlist does not join as the report says is noted here and judged by the
    simulation."""
    count = 0
    for index, flop in enumerate(flops):
        if flop not in netlist.cells:
            sys.exit(f"{where}chain {chain}: {flop} is not in the netlist")
        if not netlist.cells[flop].startswith("SDFH"):
            sys.exit(f"{where}chain {chain}: {flop} is a {netlist.cells[flop]}, not an SDFH flop")
        source, inversions = netlist.trace(netlist.pins[flop].get("SI", ""))
        expected = f"scan_in[{chain}]" if index == 0 else flops[index - 1]
        if source != expected:
            print(f"NOTE {where}chain {chain}: SI of {flop} comes from {source}, not {expected}")
        count += inversions + 1
    source, inversions = netlist.trace(f"scan_out[{chain}]")
    if source != flops[-1]:
        print(f"NOTE {where}chain {chain}: scan_out[{chain}] comes from {source}, not {flops[-1]}")
    return (count + inversions) % 2


# ===========================================================================
# Bench settings
# ===========================================================================

def bench(arguments):
    netlist = Netlist(arguments.netlist)
    chains  = read_report(arguments.report)
    widths  = {name: (msb, lsb) for kind, name, msb, lsb in netlist.ports}

    if netlist.module != arguments.top:
        sys.exit(f"{arguments.netlist}: module {netlist.module}, expected {arguments.top}")
    if "scan_in" not in widths or "scan_out" not in widths:
        sys.exit(f"{arguments.netlist}: no scan_in or scan_out port")
    scan_msb, scan_lsb = widths["scan_out"]
    extra = [chain for chain in chains if not scan_lsb <= chain <= scan_msb]
    if extra:
        sys.exit(f"chains {extra} of {arguments.report} have no scan port")

    inverts = {chain: chain_inversions(netlist, chain, flops, "")
               for chain, flops in sorted(chains.items())}
    lengths = {chain: len(flops) for chain, flops in chains.items()}

    # Chains of hardened blocks, which pass through the level from its scan
    # ports to the block's and back: their flops and inversions come from the
    # block's own netlist and report, and the level adds the inverters
    # between its ports and the block's pins.
    blocks = {}
    for spec in arguments.block or []:
        try:
            instance, block_netlist, block_report, offset = spec.split(":")
            offset = int(offset)
        except ValueError:
            sys.exit(f"--block {spec}: expected INSTANCE:NETLIST:REPORT:FIRST_PORT")
        if instance not in netlist.pins:
            sys.exit(f"--block {spec}: no instance {instance} in {arguments.netlist}")
        if block_netlist not in blocks:
            blocks[block_netlist] = Netlist(block_netlist)
        inner = blocks[block_netlist]
        inner_chains = read_report(block_report)
        pins_in  = bus_nets(netlist.pins[instance].get("scan_in", ""), f"{instance} scan_in")
        pins_out = bus_nets(netlist.pins[instance].get("scan_out", ""), f"{instance} scan_out")
        for chain, flops in sorted(inner_chains.items()):
            port = offset + chain
            if port in chains:
                sys.exit(f"--block {spec}: chain {chain} falls on scan_out[{port}], a chain of the level")
            if chain >= len(pins_in) or chain >= len(pins_out):
                sys.exit(f"--block {spec}: {instance} has no scan pin {chain}")
            count = chain_inversions(inner, chain, flops, f"{instance} ")
            source, inversions = netlist.trace(pins_in[chain])
            if source != f"scan_in[{port}]":
                print(f"NOTE chain {port}: {instance} scan_in[{chain}] comes from {source}, not scan_in[{port}]")
            count += inversions
            source, inversions = netlist.trace(f"scan_out[{port}]")
            if source != pins_out[chain]:
                print(f"NOTE chain {port}: scan_out[{port}] comes from {source}, not {instance} scan_out[{chain}]")
            count += inversions
            inverts[port] = count % 2
            lengths[port] = len(flops)
            print(f"chain {port}: chain {chain} of {instance}")

    missing = [port for port in range(scan_lsb, scan_msb + 1) if port not in lengths]
    if missing:
        sys.exit(f"scan_out[{', '.join(map(str, missing))}] of {arguments.top} are not in the stitch "
                 f"report {arguments.report}: those chains are not stitched")

    # DUT instance with every input held but the clocks and the scan inputs
    clocks = arguments.clocks.split()
    connections = []
    for kind, name, msb, lsb in netlist.ports:
        if name == "scan_in":
            connections.append(f"    .{name:<20} (scan_in_bus)")
        elif name == "scan_out":
            connections.append(f"    .{name:<20} (scan_out_bus)")
        elif name in clocks:
            connections.append(f"    .{name:<20} (clock)")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f"    .{name:<20} (1'b1)")
        elif kind == "input":
            connections.append(f"    .{name:<20} ('0)")
        else:
            connections.append(f"    .{name:<20} ()")
    for clock in clocks:
        if clock not in widths:
            sys.exit(f"{arguments.netlist}: no clock port {clock}")

    numbers = sorted(lengths)
    with open(os.path.join(arguments.out_dir, "pdwc_scan_chains.svh"), "w") as handle:
        handle.write(f"// Written by scripts/scan_shift_bench.py from {arguments.report}\n\n")
        handle.write(f"localparam int SCAN_WIDTH = {scan_msb + 1};\n")
        handle.write(f"localparam int CHAINS     = {len(numbers)};\n")
        handle.write(f"localparam int CHAIN_PORT    [CHAINS] = '{{{', '.join(str(n) for n in numbers)}}};\n")
        handle.write(f"localparam int CHAIN_LENGTH  [CHAINS] = "
                     f"'{{{', '.join(str(lengths[n]) for n in numbers)}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = "
                     f"'{{{', '.join(str(inverts[n]) for n in numbers)}}};\n")
    with open(os.path.join(arguments.out_dir, "pdwc_scan_dut.svh"), "w") as handle:
        handle.write(f"// Written by scripts/scan_shift_bench.py from {arguments.netlist}\n\n")
        handle.write(f"{arguments.top} u_dut (\n")
        handle.write(",\n".join(connections))
        handle.write("\n);\n")
    for chain in numbers:
        print(f"chain {chain}: {lengths[chain]} flops, inverts {inverts[chain]}")


# ===========================================================================
# Broken copy
# ===========================================================================

# In the middle of a chain: chain 2 skips one flop and chain 3 two, the
# scan input of a flop in chain 5 is tied low, and that of a flop in chain 6
# is left open.
def broken(arguments):
    netlist = Netlist(arguments.netlist)
    chains  = read_report(arguments.report)
    text    = netlist.text
    for chain, fault in ((2, 1), (3, 2), (5, "tie"), (6, "open")):
        flops = chains[chain]
        flop  = flops[len(flops) // 2]
        if fault == "tie":
            net = "1'b0"
        elif fault == "open":
            net = ""
        else:
            net = netlist.pins[flops[len(flops) // 2 - 1 - fault]]["QN"]
            net = f"\\{net} " if re.search(r"[^\w]", net) else net
        pattern = re.compile(r"(\\?" + re.escape(flop) + r"\s+\(.*?\.SI\()(\\\S+\s|[^()]*?)(\s*\))", re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
        if count != 1:
            sys.exit(f"chain {chain}: scan input of {flop} not found")
        print(f"chain {chain}: SI of {flop} now on '{net.strip()}'")
    with open(arguments.out, "w") as handle:
        handle.write(text)


# ===========================================================================
# Command line
# ===========================================================================

parser   = argparse.ArgumentParser(description=__doc__.splitlines()[0])
commands = parser.add_subparsers(dest="command", required=True)
command  = commands.add_parser("bench")
command.add_argument("--netlist", required=True)
command.add_argument("--report", required=True)
command.add_argument("--top", required=True)
command.add_argument("--clocks", required=True)
command.add_argument("--out-dir", required=True)
command.add_argument("--block", action="append",
                     help="INSTANCE:NETLIST:REPORT:FIRST_PORT of a hardened block whose chains pass through the level")
command  = commands.add_parser("break")
command.add_argument("--netlist", required=True)
command.add_argument("--report", required=True)
command.add_argument("--out", required=True)
arguments = parser.parse_args()
{"bench": bench, "break": broken}[arguments.command](arguments)
