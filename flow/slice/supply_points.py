#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# supply_points.py    Slice supply points where top M7 crosses M6
# ---------------------------------------------------------------------------
"""Write the [power.sources] of the slice's sign-off configuration.

The slice is fed from the top's M7 straps, which cross its M6 supply straps.
A point is written on each M6 strap of a net where an M7 strap of that net
crosses it.  The M7 straps repeat at the top's pitch, and their phase against
the slice depends on where the top places it, so the phase of the top's own
grid is taken: the drop repeats with the pitch whatever the phase.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the slice with its grid")
    parser.add_argument("--pitch", type=float, default=10.8, help="pitch of the top's M7 straps of one net")
    parser.add_argument("--offset", nargs=2, type=float, default=(2.0, 7.4), metavar=("VDD", "VSS"),
                        help="x of the first M7 strap of each net")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    straps = m6_straps(args.def_file)
    lines = [
        "# " + "-" * 75,
        "# pdwc_slice_supply.toml    Slice supply points under the top's M7",
        "# " + "-" * 75,
        f"# Written by flow/slice/supply_points.py from {args.def_file}:",
        f"# M7 straps every {args.pitch} um, the first VDD one at x = {args.offset[0]} um",
        f"# and the first VSS one at x = {args.offset[1]} um.",
        "",
        "[power.sources]",
    ]
    for net, offset in zip(("VDD", "VSS"), args.offset):
        points = []
        for y, low, high in sorted(straps[net]):
            x = offset
            while x <= high:
                if x >= low:
                    points.append(f'  ["M6", {x:.3f}, {y:.3f}],')
                x += args.pitch
        lines.append(f"{net} = [")
        lines.extend(points)
        lines.append("]")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
