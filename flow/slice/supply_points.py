#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# supply_points.py    Slice supply points where top M7 crosses M6
# ---------------------------------------------------------------------------
"""Write the [power.sources] of the slice's sign-off configuration.

The slice is fed from the top's M7 straps, which cross its M6 supply straps.
A point is written on each M6 strap of a net where an M7 strap of that net
overlaps it, at the middle of the overlap.  The M7 straps lie as the top's
grid places them over the slices (flow/top/pdn.tcl): every 2.7 um from the
die's centre line, power where the step count n is 0 or 3 modulo 4 and
ground where it is 1 or 2, at least TOP_SLICE_STRAP_MARGIN_UM inside the
slice's edges, and a ground strap TOP_EDGE_STRAP_UM inside the pin edge
(the east edge here).  The west slices stand at the core's west edge, and
the straps are symmetric about the centre line, so every slice, mirrored or
not, sees them at the same places.
"""

import argparse
import re


def m6_straps(def_file):
    """Centre lines (y, x_low, x_high) of the M6 stripes of each supply net."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for net_text in re.split(r"\n\s*- ", section)[1:]:
        net = net_text.split()[0]
        for match in re.finditer(r"M6 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                 net_text):
            x1, y1, x2 = match.group(1), match.group(2), match.group(3)
            x2 = x1 if x2 == "*" else x2
            low, high = sorted((int(x1), int(x2)))
            straps.setdefault(net, set()).add((int(y1) / units, low / units, high / units))
    return straps


def top_area(config, name):
    """Numbers of a setting in the top's config.mk, such as an area's corners."""
    match = re.search(rf"^export\s+{name}\s*=\s*(.+)$", open(config).read(), re.MULTILINE)
    if not match:
        raise SystemExit(f"{config}: no {name}")
    return [float(value) for value in match.group(1).split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the slice with its grid")
    parser.add_argument("--top-config", required=True, help="config.mk of the top, with DIE_AREA and CORE_AREA")
    parser.add_argument("--step", type=float, default=2.7, help="step of the top's M7 straps over a slice")
    parser.add_argument("--width", type=float, default=0.544, help="width of the top's M7 straps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The top's M7 straps over a west slice, in the slice's coordinates
    die = top_area(args.top_config, "DIE_AREA")
    core = top_area(args.top_config, "CORE_AREA")
    margin = top_area(args.top_config, "TOP_SLICE_STRAP_MARGIN_UM")[0]
    inset = top_area(args.top_config, "TOP_EDGE_STRAP_UM")[0]
    middle = (die[0] + die[2]) / 2
    left = core[0]

    straps = m6_straps(args.def_file)
    die_area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.def_file).read())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
    pin_edge = int(die_area.group(3)) / units
    centres = {"VDD": [], "VSS": [pin_edge - inset]}
    n = 0
    while n * args.step < middle:
        x = middle - n * args.step - left
        if margin <= x <= pin_edge - margin:
            centres["VDD" if n % 4 in (0, 3) else "VSS"].append(x)
        n += 1
    lines = [
        "# " + "-" * 75,
        "# pdwc_slice_supply.toml    Slice supply points under the top's M7",
        "# " + "-" * 75,
        f"# Written by flow/slice/supply_points.py from {args.def_file}",
        f"# and {args.top_config}: M7 straps {args.width} um wide, every {args.step} um",
        f"# from the die's centre line and {margin:g} um clear of the slice's edges,",
        f"# and a ground strap at x = {pin_edge - inset:.3f} um, {inset:g} um inside the pin edge.",
        "",
        "[power.sources]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        for y, low, high in sorted(straps[net]):
            for x in sorted(centres[net]):
                overlap_left = max(low, x - args.width / 2)
                overlap_right = min(high, x + args.width / 2)
                if overlap_right > overlap_left:
                    points.append(f'  ["M6", {(overlap_left + overlap_right) / 2:.3f}, {y:.3f}],')
        lines.append(f"{net} = [")
        lines.extend(points)
        lines.append("]")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
