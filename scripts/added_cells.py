#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# added_cells.py    Cells added after synthesis, by cause
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys


class Failure(Exception):
    pass


# ===========================================================================
# Libraries
# ===========================================================================

Master = collections.namedtuple("Master", "name kind area inputs outputs clocks")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = dict(kind="", area=0.0, pins={})
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["kind"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    result = {}
    for name, entry in masters.items():
        signal = {pin: data for pin, data in entry["pins"].items()
                  if data["use"] not in ("POWER", "GROUND")}
        result[name] = Master(
            name, entry["kind"], entry["area"],
            sorted(pin for pin, data in signal.items() if data["direction"] == "INPUT"),
            sorted(pin for pin, data in signal.items() if data["direction"] == "OUTPUT"),
            sorted(pin for pin, data in signal.items() if data["use"] == "CLOCK"))
    if not result:
        raise Failure("no cell found in the LEF files")
    return result


# ===========================================================================
# Netlist and layout
# ===========================================================================

def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    cells = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in keywords:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        raise Failure(f"{path}: no cell instances")
    return cells


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    clock_nets = set()
    section = None
    entry = None
    routing = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if section is None:
                for name in ("COMPONENTS", "PINS", "NETS"):
                    if text.startswith(name + " "):
                        section = name
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                words = text.split()
                if words and words[0] == "-":
                    components[plain(words[1])] = words[2]
            elif section == "PINS":
                words = text.split()
                if words and words[0] == "-":
                    entry = plain(words[1])
                    ports[entry] = ""
                if "DIRECTION" in words and entry is not None:
                    ports[entry] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                if routing:
                    routing = not text.endswith(";")
                    continue
                if text.startswith("- "):
                    entry = plain(text.split()[1])
                    nets[entry] = []
                    text = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
                head = re.split(r"(?:^|\s)\+(?:\s|$)", text, maxsplit=1)
                for instance, pin in connection.findall(head[0]):
                    nets[entry].append((plain(instance), plain(pin)))
                if len(head) > 1 and re.search(r"\+\s*USE\s+CLOCK", text):
                    clock_nets.add(entry)
                if len(head) > 1 or text.endswith(";"):
                    routing = not text.endswith(";")
    if not components or not nets:
        raise Failure(f"{path}: no components or no nets")
    return components, ports, nets, clock_nets


# ===========================================================================
# Connectivity
# ===========================================================================

class Design:
    def __init__(self, masters, components, ports, nets, clock_nets):
        self.masters = masters
        self.clock_nets = clock_nets
        self.components = components
        self.ports = ports
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for master in set(components.values()):
            if master not in masters:
                raise Failure(f"cell {master} is in no LEF file")
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in components:
                    raise Failure(f"net {net} names {instance}, which is not a component")
                self.pins[instance][pin] = net
                if pin in masters[components[instance]].outputs:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.masters[self.components[instance]]

    def is_buffer(self, instance):
        master = self.master(instance)
        return master.inputs == ["A"] and master.outputs == ["Y"] and not master.clocks

    def is_block(self, instance):
        return self.master(instance).kind.startswith("BLOCK")

    # Clock tree: buffers and inverters found going back from a clock pin of a
    # cell, or from a macro pin on a net that the layout marks as a clock
    def clock_tree(self):
        tree = set()
        for instance, pins in self.pins.items():
            master = self.master(instance)
            for pin, net in pins.items():
                clock = pin in master.clocks or (self.is_block(instance) and net in self.clock_nets)
                while clock and net in self.drivers:
                    driver = self.drivers[net][0]
                    if driver == "PIN" or driver in tree or not self.is_buffer(driver):
                        break
                    tree.add(driver)
                    net = self.pins[driver].get("A")
        return tree

    # Pins at the end of a buffer chain: past added buffers, to the first
    # pin that is not one
    def end_pins(self, instance, added):
        ends = []
        pending = [self.pins[instance].get("Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads[net]:
                if load != "PIN" and load in added and self.is_buffer(load):
                    pending.append(self.pins[load].get("Y"))
                else:
                    ends.append((load, pin))
        return ends

    # Port within a chain of buffers or inverters of a cell, either way
    def near_port(self, instance, steps=32):
        pending = [(instance, 0)]
        seen = set()
        while pending:
            cell, depth = pending.pop()
            if cell in seen or depth > steps:
                continue
            seen.add(cell)
            driver = self.drivers.get(self.pins[cell].get("A"))
            loads = self.loads.get(self.pins[cell].get("Y"), [])
            for other, _ in ([driver] if driver else []) + loads:
                if other == "PIN":
                    return True
                if self.is_buffer(other):
                    pending.append((other, depth + 1))
        return False

    # Driver at the start of a buffer chain: back past added buffers
    def start_pin(self, instance, added):
        net = self.pins[instance].get("A")
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN" or driver[0] not in added \
                    or not self.is_buffer(driver[0]):
                return driver
            net = self.pins[driver[0]].get("A")
        return None


# ===========================================================================
# Causes
# ===========================================================================

CAUSES = [
    ("hold_macro",   "Hold buffers at macro inputs"),
    ("hold_scan",    "Hold buffers on scan paths"),
    ("wire_slew",    "Repair of long wires and slew"),
    ("taps",         "Taps and well ties"),
    ("fill",         "Fill and decap"),
    ("clock",        "Clock tree"),
    ("hold_other",   "Other: hold buffers on register and port paths"),
    ("ports",        "Other: port buffers"),
    ("setup_buffer", "Other: setup repair, buffers"),
    ("setup_logic",  "Other: setup repair, restructured logic"),
    ("ties",         "Other: tie cells"),
]

# Instance names that the layout flow's steps give the cells they add
HOLD_PREFIX   = ("hold",)
WIRE_PREFIX   = ("max_length", "load_slew", "max_cap", "wire")
PORT_PREFIX   = ("input", "output")
BUFFER_PREFIX = ("rebuffer",)
LOGIC_PREFIX  = ("remap",)


def classify(design, instance, added, tree):
    master = design.master(instance)
    name = instance

    # Kinds of cell
    if master.kind == "CORE SPACER":
        return "fill", master.name.split("_")[0]
    if master.kind == "CORE WELLTAP" or master.kind.startswith("ENDCAP"):
        return "taps", "end caps" if name.startswith("PHY_EDGE") else "taps"
    if master.kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "ties", master.name.split("x")[0]
    if instance in tree:
        return "clock", ""

    # Buffers and logic by the step that named them
    buffer = design.is_buffer(instance)
    if buffer and name.startswith(HOLD_PREFIX):
        ends = design.end_pins(instance, added)
        scan = [end for end in ends if end[1] == "SI" or end[1].startswith("scan_in")
                or (end[0] == "PIN" and end[1].startswith("scan_out"))]
        macro = [end for end in ends if end[0] != "PIN" and design.is_block(end[0])
                 and end[1] in design.master(end[0]).inputs]
        if not ends:
            return None, "hold buffer that drives nothing"
        if macro:
            return "hold_macro", design.components[macro[0][0]]
        if len(scan) == len(ends):
            return "hold_scan", "scan inputs"
        # Where a scan input shares the buffered net with logic inputs, the
        # buffer is counted for the scan path, which is the short one.
        if scan:
            return "hold_scan", "scan inputs sharing a net with logic"
        start = design.start_pin(instance, added)
        if start and start[0] == "PIN":
            return "hold_other", "from input ports"
        if all(end[0] == "PIN" for end in ends):
            return "hold_other", "to output ports"
        return "hold_other", "register paths"
    if buffer and name.startswith(WIRE_PREFIX):
        return "wire_slew", re.sub(r"\d+$", "", name)
    if buffer and name.startswith(PORT_PREFIX):
        if design.near_port(instance):
            return "ports", re.sub(r"\d+$", "", name)
        return None, "port buffer away from its port"
    if buffer and name.startswith(BUFFER_PREFIX):
        return "setup_buffer", ""
    if master.kind == "CORE" and name.startswith(LOGIC_PREFIX):
        return "setup_logic", ""
    return None, f"{master.name}, {master.kind}"


# ===========================================================================
# Report
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Cells added to a layout after synthesis, by cause")
    parser.add_argument("--def", dest="layout", required=True, help="final layout (DEF)")
    parser.add_argument("--netlist", required=True, help="synthesized netlist (Verilog)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--level", default="", help="name for the report")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        synthesized = read_netlist(arguments.netlist)
        components, ports, nets, clock_nets = read_def(arguments.layout)
        design = Design(masters, components, ports, nets, clock_nets)
    except (Failure, OSError) as error:
        print(f"FAIL added cells: {error}")
        return 1

    # Synthesized cells, macros apart
    unknown = sorted({master for master in synthesized.values() if master not in masters})
    if unknown:
        print(f"FAIL added cells: netlist cells in no LEF file: {', '.join(unknown[:10])}")
        return 1
    synthesized_cells = {name for name, master in synthesized.items()
                         if not masters[master].kind.startswith("BLOCK")}
    layout_cells = {name for name, master in components.items()
                    if not masters[master].kind.startswith("BLOCK")}
    kept = synthesized_cells & layout_cells
    removed = synthesized_cells - layout_cells
    added = layout_cells - synthesized_cells

    tree = design.clock_tree()
    counts = collections.Counter()
    areas = collections.Counter()
    details = collections.defaultdict(collections.Counter)
    unclassified = []
    for instance in sorted(added):
        cause, detail = classify(design, instance, added, tree)
        if cause is None:
            unclassified.append(f"{instance} ({detail})")
            continue
        counts[cause] += 1
        areas[cause] += design.master(instance).area
        if detail:
            details[cause][detail] += 1

    print(f"Cells added after synthesis{' to ' + arguments.level if arguments.level else ''}")
    print(f"  layout   {arguments.layout}")
    print(f"  netlist  {arguments.netlist}")
    print()
    print(f"{'Cause':<48} {'Cells':>8} {'Area (um2)':>11}  Detail")
    print(f"{'-' * 48} {'-' * 8} {'-' * 11}  {'-' * 30}")
    for cause, title in CAUSES:
        detail = ", ".join(f"{name} {count}" for name, count in details[cause].most_common())
        print(f"{title:<48} {counts[cause]:>8,} {areas[cause]:>11,.1f}  {detail}")
    print(f"{'-' * 48} {'-' * 8} {'-' * 11}")
    fill = counts["fill"]
    print(f"{'Added':<48} {sum(counts.values()):>8,} {sum(areas.values()):>11,.1f}")
    print(f"{'Added without fill and decap':<48} {sum(counts.values()) - fill:>8,}")
    print()
    print(f"{'Synthesized cells':<48} {len(synthesized_cells):>8,}")
    print(f"{'  kept in the layout':<48} {len(kept):>8,}")
    print(f"{'  taken out after synthesis':<48} {len(removed):>8,}")
    print(f"{'Layout cells without fill and decap':<48} {len(layout_cells) - fill:>8,}")

    if unclassified:
        print()
        print(f"FAIL added cells: {len(unclassified)} cells without a cause: "
              + "; ".join(unclassified[:10]))
        return 1
    print()
    print(f"PASS added cells: every one of {len(added):,} added cells has a cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
