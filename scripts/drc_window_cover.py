#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_window_cover.py    Which windows the sign-off drc draws have held
# ---------------------------------------------------------------------------
#
# The sign-off command's drc check runs the deck on a draw of the die's
# windows of 10 um and writes each drawn window as drc/windowN.gds in its
# output folder, without a list of their places.  This script estimates
# each window's place from its GDS and counts which windows over a macro the
# given draws held together.  It judges nothing in the layout: it reads the
# window files that the command wrote, and it is a record of coverage only.
#
# A window's place is the median of the centres of its layers' extents,
# leaving out layers that reach more than three windows (rails and straps
# that the window clips from the whole die).  The grid is ceil(width / 10)
# by ceil(height / 10) windows, which gives the counts that the command
# reports (333 for the slice, 1,836 for the top).
#
# Usage (with the Python that has the klayout module):
#   $PYTHON_EXE scripts/drc_window_cover.py --def LAYOUT.def --lef M.lef ...
#       --macro 'fakeregfile_*' --tag u_tag [--left FILE]  RUN_DIR [RUN_DIR ...]
#
# --left writes the windows over a macro that no draw held, one a line
# (column, row, and the window's box in um), for scripts/drc_standin.py.
#
# It fails (exit 1) on a run folder without 67 or more window files, a window
# that it cannot place, a macro master without a LEF size, or a DEF without
# a die area or macros.

import argparse
import fnmatch
import math
import os
import re
import statistics
import sys


class Failure(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path, patterns, sizes):
    die = None
    units = None
    macros = []
    in_components = False
    pending = ""
    place = re.compile(r"^-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                nums = [float(n) for n in re.findall(r"-?\d+", line)]
                die = nums
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                text, pending = pending.strip(), ""
                words = text.split()
                if len(words) < 3 or not any(fnmatch.fnmatch(words[2], p) for p in patterns):
                    continue
                m = place.match(text)
                if not m:
                    raise Failure(f"unparsed component: {text[:120]}")
                inst, master, x, y, orient = m.groups()
                if master not in sizes:
                    raise Failure(f"no LEF size for {master}")
                w, h = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                macros.append((inst, float(x) / units, float(y) / units, w, h))
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if not macros:
        raise Failure(f"{path}: no macro matches {patterns}")
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, macros


def window_place(path, dx, dy):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise Failure(f"{path}: {len(top)} top cells")
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top[0].dbbox_per_layer(index)
        if box.empty() or box.width() > 3 * dx or box.height() > 3 * dy:
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        raise Failure(f"{path}: no layer to place the window by")
    return int(statistics.median(xs) // dx), int(statistics.median(ys) // dy)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_file", required=True)
    ap.add_argument("--lef", action="append", required=True)
    ap.add_argument("--macro", action="append", required=True)
    ap.add_argument("--tag", default=None, help="instance name part of a macro group counted apart")
    ap.add_argument("--left", default=None, help="file for the windows over a macro not drawn")
    ap.add_argument("runs", nargs="+")
    args = ap.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        width, height, macros = read_def(args.def_file, args.macro, sizes)
        nx, ny = math.ceil(width / 10 - 1e-9), math.ceil(height / 10 - 1e-9)
        dx, dy = width / nx, height / ny
        over, group = set(), set()
        for inst, x, y, w, h in macros:
            for c in range(nx):
                for r in range(ny):
                    if x < (c + 1) * dx and x + w > c * dx and y < (r + 1) * dy and y + h > r * dy:
                        over.add((c, r))
                        if args.tag and args.tag in inst:
                            group.add((c, r))
        print(f"grid {nx} x {ny} = {nx * ny} windows; {len(macros)} macros over {len(over)} windows"
              + (f", {args.tag}* over {len(group)}" if args.tag else ""))
        union = set()
        for run in args.runs:
            folder = os.path.join(run, "drc")
            files = sorted(f for f in os.listdir(folder) if re.fullmatch(r"window\d+\.gds", f)) \
                if os.path.isdir(folder) else []
            if len(files) < 67:
                raise Failure(f"{run}: {len(files)} window files")
            drawn = {window_place(os.path.join(folder, f), dx, dy) for f in files}
            new = drawn - union
            union |= drawn
            print(f"{run}: {len(files)} windows, {len(drawn)} places, {len(new)} new, "
                  f"{len(drawn & over)} over a macro; together {len(union)} of {nx * ny}, "
                  f"{len(union & over)} of {len(over)} over a macro"
                  + (f", {len(union & group)} of {len(group)} over {args.tag}*" if args.tag else ""))
        left = sorted(over - union)
        print(f"windows over a macro not drawn: {len(left)}" + (f" {left}" if left else ""))
        if args.left:
            with open(args.left, "w") as out:
                out.write(f"# windows over a macro that no given draw held, grid {nx} x {ny} of "
                          f"{dx:.4f} x {dy:.4f} um; written by scripts/drc_window_cover.py\n")
                for c, r in left:
                    out.write(f"{c} {r} {c * dx:.4f} {r * dy:.4f} {(c + 1) * dx:.4f} {(r + 1) * dy:.4f}\n")
    except (Failure, OSError) as e:
        print(f"DRC WINDOW COVER ERROR: {e}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
