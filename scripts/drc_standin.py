#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_standin.py    The flow's DRC deck on windows that sign-off never draws
# ---------------------------------------------------------------------------
#
# The sign-off command's drc check runs the deck on a draw of 10 um windows.
# Windows that a black-box macro mostly covers were held by none of 100
# draws of the slice (scripts/drc_window_cover.py), yet the power grid's via
# arrays over the macros lie in them.  This stand-in clips each such window
# from the GDS, with a margin of 1 um, and runs the platform's KLayout deck
# on the clip.  A marker counts if it lies inside the window grown by 0.5 um
# (markers in the outer band come from the clip's own edges) and its rule is
# not one of the rules that the command's own draws report without judging
# them (the rules named in their drc/violations.txt, where those draws
# passed with no judged marker).
#
# Usage (with the Python that has the klayout module):
#   $PYTHON_EXE scripts/drc_standin.py --gds LAYOUT.gds --deck DECK.lydrc
#       --windows LEFT_FILE --stock RUN_DIR [--stock RUN_DIR ...]
#       --out DIR [--jobs N] [--klayout klayout]
#
# It prints DRC STANDIN PASS or DRC STANDIN FAIL with each counted marker's
# rule and place, and exits 1 on a fail, on a window file with no window,
# on a deck run that fails or writes no report, and on a report it cannot
# read.

import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys
import xml.etree.ElementTree as ET


class Failure(Exception):
    pass


MARGIN = 1.0     # um of layout around each window in its clip
BAND = 0.5       # um beyond the window in which a marker still counts


def read_windows(path):
    windows = []
    with open(path) as f:
        for line in f:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise Failure(f"{path}: unparsed line: {line.strip()}")
            windows.append((int(words[0]), int(words[1]), *map(float, words[2:])))
    if not windows:
        raise Failure(f"{path}: no window")
    return windows


def read_stock(runs):
    rules = set()
    for run in runs:
        path = os.path.join(run, "drc", "violations.txt")
        report = os.path.join(run, "report.json")
        import json
        with open(report) as f:
            drc = json.load(f)["checks"].get("drc")
        if not drc or drc.get("status") != "pass":
            raise Failure(f"{run}: the command's drc did not pass there")
        with open(path) as f:
            for line in f:
                words = line.split()
                if len(words) != 5:
                    raise Failure(f"{path}: unparsed line: {line.strip()}")
                rules.add(words[0])
    return rules


def clip(gds, windows, out):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{gds}: {len(tops)} top cells")
    files = []
    for c, r, x0, y0, x1, y1 in windows:
        box = db.DBox(x0 - MARGIN, y0 - MARGIN, x1 + MARGIN, y1 + MARGIN)
        index = layout.clip(tops[0].cell_index(), box)
        cell = layout.cell(index)
        cell.name = tops[0].name
        target = db.Layout()
        target.dbu = layout.dbu
        new = target.create_cell(tops[0].name)
        new.copy_tree(cell)
        path = os.path.join(out, f"window_{c}_{r}.gds")
        target.write(path)
        files.append((c, r, x0, y0, x1, y1, path))
    return files


def run_deck(klayout, deck, entry):
    c, r, x0, y0, x1, y1, path = entry
    report = path[:-4] + ".lyrdb"
    log = path[:-4] + ".log"
    with open(log, "w") as f:
        rc = subprocess.run([klayout, "-b", "-r", deck, "-rd", f"in_gds={path}",
                             "-rd", f"report_file={report}"], stdout=f, stderr=subprocess.STDOUT).returncode
    if rc != 0 or not os.path.exists(report):
        raise Failure(f"deck on {path} ended {rc} without a report (log {log})")
    markers = []
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise Failure(f"{report}: no items section")
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip().strip("'")
        values = [v.text or "" for v in item.iter("value")]
        boxes = []
        for v in values:
            nums = [float(n) for n in v.replace("(", " ").replace(")", " ").replace(";", " ")
                    .replace(",", " ").replace("/", " ").split()
                    if n.replace(".", "", 1).replace("-", "", 1).isdigit()]
            if len(nums) < 4:
                raise Failure(f"{report}: unparsed marker of {rule}: {v[:80]}")
            xs, ys = nums[0::2], nums[1::2]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        if not boxes:
            raise Failure(f"{report}: marker of {rule} without a place")
        bx0 = min(b[0] for b in boxes); by0 = min(b[1] for b in boxes)
        bx1 = max(b[2] for b in boxes); by1 = max(b[3] for b in boxes)
        inside = bx1 >= x0 - BAND and bx0 <= x1 + BAND and by1 >= y0 - BAND and by0 <= y1 + BAND \
            and bx0 >= x0 - BAND and bx1 <= x1 + BAND and by0 >= y0 - BAND and by1 <= y1 + BAND
        markers.append((rule, inside, (bx0, by0, bx1, by1)))
    return (c, r), markers


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--gds", required=True)
    ap.add_argument("--deck", required=True)
    ap.add_argument("--windows", required=True)
    ap.add_argument("--stock", action="append", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--klayout", default="klayout")
    args = ap.parse_args()
    try:
        windows = read_windows(args.windows)
        stock = read_stock(args.stock)
        args.out = os.path.abspath(args.out)
        os.makedirs(args.out, exist_ok=True)
        files = clip(args.gds, windows, args.out)
        counted = []
        per_rule = collections.Counter()
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            for (c, r), markers in pool.map(lambda e: run_deck(args.klayout, args.deck, e), files):
                for rule, inside, box in markers:
                    if not inside:
                        per_rule["(clip edge) " + rule] += 1
                    elif rule in stock:
                        per_rule["(stock) " + rule] += 1
                    else:
                        counted.append((c, r, rule, box))
                        per_rule[rule] += 1
        print(f"{len(files)} windows; {len(stock)} stock rules from {len(args.stock)} draws of the command")
        for rule, n in sorted(per_rule.items()):
            print(f"  {n:7d}  {rule}")
        for c, r, rule, box in counted:
            print(f"  marker {rule} in window ({c}, {r}) at {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
        print(f"DRC STANDIN {'FAIL' if counted else 'PASS'}: {len(counted)} markers outside the stock rules "
              f"in {len(files)} windows")
        return 1 if counted else 0
    except (Failure, OSError, ET.ParseError, KeyError, ValueError) as e:
        print(f"DRC STANDIN FAIL: {e}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
