#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bump_sources.py    Supply points of a sign-off file as drop sources
# ---------------------------------------------------------------------------

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--bumps", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--volts", required=True, type=float)
parser.add_argument("--size", type=float, default=1.6)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.bumps, "rb") as handle:
    points = tomllib.load(handle).get("power", {}).get("sources", {}).get(args.net, [])
if not points:
    sys.exit(f"bump_sources: no {args.net} points in {args.bumps}")

with open(args.output, "w") as handle:
    for layer, x, y in points:
        handle.write(f"{x}, {y}, {args.size}, {args.volts}\n")
print(f"bump_sources: {len(points)} {args.net} points")
