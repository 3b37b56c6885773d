#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_table.py    Pin group table of the top from its LEF
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap

BEGIN = ".. begin pin table"
END = ".. end pin table"


def bits(name, low, high):
    return {f"{name}[{bit}]" for bit in range(low, high + 1)}


# Groups in the order of the floorplan's pin constraints
def pin_groups():
    groups = [
        ("North", "host handshake, host_meta, host_data[255:0]",
         {"host_valid", "host_ready"} | bits("host_meta", 0, 63) | bits("host_data", 0, 255)),
        ("North", "host_data[511:256]", bits("host_data", 256, 511)),
        ("South", "rd and wr handshakes, rd_meta, wr_meta, rst_n",
         {"rd_valid", "rd_ready", "wr_valid", "wr_ready", "rst_n"}
         | bits("rd_meta", 0, 31) | bits("wr_meta", 0, 63)),
    ]
    for quarter in range(8):
        low, high = 64 * quarter, 64 * quarter + 63
        groups.append(("South", f"rd_data, wr_data[{high}:{low}]",
                       bits("rd_data", low, high) | bits("wr_data", low, high)))
    groups.append(("South", "clk", {"clk"}))
    groups.append(("West", "apb_*, irq",
                   {"apb_pclk", "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite",
                    "apb_pready", "apb_pslverr", "irq"}
                   | bits("apb_paddr", 0, 11) | bits("apb_pwdata", 0, 31) | bits("apb_prdata", 0, 31)))
    groups.append(("West", "scan_*",
                   {"scan_en", "scan_mode"} | bits("scan_in", 0, 39) | bits("scan_out", 0, 39)))
    return groups


# ===========================================================================
# LEF
# ===========================================================================

def read_lef(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not found:
        sys.exit(f"pin_table: no MACRO {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"pin_table: MACRO {macro} has no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)
        if len(shapes) != 1:
            sys.exit(f"pin_table: pin {name} has {len(shapes)} shapes, one expected")
        layer, *corners = shapes[0]
        x1, y1, x2, y2 = map(float, corners)
        if y1 == 0:
            edge, place = "South", (x1 + x2) / 2
        elif y2 == height:
            edge, place = "North", (x1 + x2) / 2
        elif x1 == 0:
            edge, place = "West", (y1 + y2) / 2
        elif x2 == width:
            edge, place = "East", (y1 + y2) / 2
        else:
            sys.exit(f"pin_table: pin {name} is on no edge of the {width} x {height} um outline")
        pins[name] = (edge, layer, place)
    if not pins:
        sys.exit(f"pin_table: MACRO {macro} has no signal pins in {path}")
    return width, height, pins


# ===========================================================================
# Table
# ===========================================================================

def least_pitch(places):
    return min(b - a for a, b in zip(places, places[1:]))


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def group_rows(pins):
    rows = []
    placed = set()
    for edge, label, names in pin_groups():
        missing = sorted(names - pins.keys())
        if missing:
            sys.exit(f"pin_table: group {label} lacks {len(missing)} pins, {missing[0]} first")
        wrong = sorted(name for name in names if pins[name][0] != edge)
        if wrong:
            sys.exit(f"pin_table: {wrong[0]} of group {label} is on the {pins[wrong[0]][0]} edge, not {edge}")
        placed |= names
        places = sorted(pins[name][2] for name in names)
        layers = sorted({pins[name][1] for name in names}, key=lambda layer: int(layer[1:]))
        counts, steps = [], []
        for layer in layers:
            on_layer = sorted(pins[name][2] for name in names if pins[name][1] == layer)
            counts.append(f"{layer} {len(on_layer)}")
            steps.append(f"{least_pitch(on_layer):.3f}" if len(on_layer) > 1 else "--")
        rows.append((edge, label, str(len(names)), f"{places[0]:.3f}", f"{places[-1]:.3f}",
                     ", ".join(counts), ", ".join(steps)))
    stray = sorted(pins.keys() - placed)
    if stray:
        sys.exit(f"pin_table: {len(stray)} pins in no group, {stray[0]} first")
    return rows


def simple_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def table_text(lef, macro, run):
    width, height, pins = read_lef(lef, macro)
    header = ("Edge", "Group", "Pins", "From (um)", "To (um)", "Pins a layer", "Pitch (um)")
    intro = (f"The pin groups are given in the following table, which is generated by "
             f"scripts/pin_table.py from the LEF of the block written from the layout of run "
             f"{run} ({microns(width)} um by {microns(height)} um). Places are pin centres, along x "
             f"on the north and south edges and along y on the west edge. The pitch is the "
             f"smallest step between neighbouring pins of the group on each layer, in the "
             f"order of the layers.")
    lines = [BEGIN, ""] + textwrap.wrap(intro, 76) + [""]
    lines += simple_table(header, group_rows(pins))
    lines += ["", END]
    return "\n".join(lines) + "\n"


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Pin group table of a block's LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="pdwc")
    parser.add_argument("--run", required=True, help="run that wrote the LEF, named in the table")
    parser.add_argument("--doc", help="document whose table between the markers is replaced")
    args = parser.parse_args()

    text = table_text(args.lef, args.macro, args.run)
    if not args.doc:
        sys.stdout.write(text)
        return

    with open(args.doc) as handle:
        document = handle.read()
    pattern = re.compile(rf"^{re.escape(BEGIN)}\n.*?^{re.escape(END)}\n", re.S | re.M)
    if len(pattern.findall(document)) != 1:
        sys.exit(f"pin_table: {args.doc} must hold exactly one pair of the lines '{BEGIN}' and '{END}'")
    with open(args.doc, "w") as handle:
        handle.write(pattern.sub(lambda _: text, document))
    print(f"pin_table: table of {args.lef} written into {args.doc}")


if __name__ == "__main__":
    main()
