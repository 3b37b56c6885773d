#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bumps.py    Bump array of the top as sign-off supply points
# ---------------------------------------------------------------------------
"""Write the power.sources of the top's sign-off configuration from its DEF.

Bump rows alternate between VDD and VSS every ROW_PITCH um, so each rail has
a row every two. In a row, bumps stand every BUMP_PITCH um on an M9 strap of
their own net, and the rows of VSS are shifted by half a pitch, so the two
rails form one checkerboard.
Every M9 strap of the net under a bump's pad gets supply points across the
pad, as the pad feeds the straps below it.

Usage: bumps.py DEF OUT.toml
"""

import re
import sys

ROW_PITCH = 12.95
BUMP_PITCH = 28.0
PAD = 16.0
POINT_STEP = 6.0
NETS = ("VDD", "VSS")


def straps(def_text):
    """{net: sorted x centres of the M9 stripes, in um}, and the die as (x0, y0, x1, y1)."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found, net = {name: set() for name in NETS}, None
    for line in section.split("\n"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start[1]
        stripe = re.search(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\S+) \S+ \) \( (\S+) \S+ \)", line)
        if stripe and net in found and stripe[1] == stripe[2]:
            found[net].add(float(stripe[1]) / units)
    return {name: sorted(xs) for name, xs in found.items()}, die


def bumps(strap_xs, die):
    """[(net, x, y)] of bump centres."""
    left, bottom, right, top = die
    rows = int((top - bottom) // ROW_PITCH)
    margin = (top - bottom - (rows - 1) * ROW_PITCH) / 2.0
    placed = []
    for row in range(rows):
        net = NETS[row % 2]
        y = bottom + margin + row * ROW_PITCH
        x = left + BUMP_PITCH / 2.0 + (BUMP_PITCH / 2.0 if row % 2 else 0.0)
        while x <= right - PAD / 2.0:
            nearest = min(strap_xs[net], key=lambda strap: abs(strap - x))
            if left + PAD / 2.0 <= nearest <= right - PAD / 2.0:
                placed.append((net, nearest, y))
            x += BUMP_PITCH
    return placed


def points(strap_xs, placed):
    """{net: [[layer, x, y]]} of supply points under each pad."""
    found = {name: [] for name in NETS}
    for net, x, y in placed:
        for strap in strap_xs[net]:
            if abs(strap - x) > PAD / 2.0:
                continue
            for offset in (-POINT_STEP, 0.0, POINT_STEP):
                found[net].append(["M9", round(strap, 3), round(y + offset, 3)])
    return found


def main():
    def_path, out_path = sys.argv[1:3]
    with open(def_path) as stream:
        strap_xs, die = straps(stream.read())
    if not all(strap_xs.values()):
        sys.exit(f"{def_path}: no M9 straps of {', '.join(net for net, xs in strap_xs.items() if not xs)}")
    placed = bumps(strap_xs, die)
    found = points(strap_xs, placed)
    lines = [
        "# " + "-" * 75,
        "# pdwc_bumps.toml    Bump supply points of the top level",
        "# " + "-" * 75,
        f"# Written by flow/top/bumps.py from the top's DEF: {sum(net == 'VDD' for net, _, _ in placed)} VDD and "
        f"{sum(net == 'VSS' for net, _, _ in placed)} VSS bumps,",
        f"# {BUMP_PITCH:g} um apart in rows {2 * ROW_PITCH:g} um apart for each rail, points on the M9 straps under {PAD:g} um pads.",
        "",
        "[power.sources]",
    ]
    for net in NETS:
        lines.append(f"{net} = [")
        for point in found[net]:
            lines.append(f'  ["{point[0]}", {point[1]:.3f}, {point[2]:.3f}],')
        lines.append("]")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
