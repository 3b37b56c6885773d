#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# vt_share.py    Share of SLVT cells in a level's layout
# ---------------------------------------------------------------------------
"""Counts the standard cells of a DEF by threshold voltage and fails when the
SLVT share is over the limit.  Fillers, decaps and tap cells carry no logic
and are left out; macros and hardened blocks are not standard cells."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")
FLAVOUR   = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
NO_LOGIC  = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    others = 0
    inside = False
    declared = None
    seen = 0
    try:
        handle = open(arguments.def_file)
    except OSError as error:
        print(f"FAIL  vt/{arguments.level}: {error}")
        return 1
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                print(f"FAIL  vt/{arguments.level}: unparsed component line: {line.strip()}")
                return 1
            seen += 1
            master = match.group(2)
            flavour = FLAVOUR.search(master)
            if not flavour:
                others += 1
                continue
            if NO_LOGIC.match(master):
                continue
            counts[flavour.group(1)] += 1
    if declared is None or seen != declared:
        print(f"FAIL  vt/{arguments.level}: {seen} components read, {declared} declared")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  vt/{arguments.level}: no standard cell with logic found")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict}  vt/{arguments.level}: SLVT {counts['SL']} of {total} cells with logic, {share:.1f}% "
          f"(at most {arguments.limit_pct:g}%); LVT {counts['L']}, RVT {counts['R']}; "
          f"{others} macros and blocks left out")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
