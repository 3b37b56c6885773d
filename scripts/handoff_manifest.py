#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_manifest.py    Hand-off files, their checks and manifest
# ---------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shutil
import sys

CHUNK = 1 << 22
EDGE = 1 << 16

# Head and tail that each kind of view must show: a view cut off by a full
# disk or a killed session keeps its head, so the tail is read as well.
FORMATS = {
    ".gds":  (None, None),
    ".lef":  (rb"^\s*(#.*\n\s*)*VERSION\s", rb"END LIBRARY\s*$"),
    ".lib":  (rb"^\s*(/\*.*?\*/\s*)*library\s*\(", rb"\}\s*$"),
    ".v":    (rb"\bmodule\s", rb"endmodule\s*$"),
    ".spef": (rb"^\*SPEF\s", rb"\*END\s*$"),
    ".sdc":  (rb"create_clock\s", None),
}
GDS_HEADER = b"\x00\x06\x00\x02"
GDS_ENDLIB = b"\x00\x04\x04"


def ends_of(path):
    with open(path, "rb") as handle:
        head = handle.read(EDGE)
        size = os.fstat(handle.fileno()).st_size
        handle.seek(max(0, size - EDGE))
        tail = handle.read()
    return head, tail


def format_problem(path):
    suffix = os.path.splitext(path)[1]
    if suffix not in FORMATS:
        return f"unknown kind of view {suffix}"
    head, tail = ends_of(path)
    if suffix == ".gds":
        if not head.startswith(GDS_HEADER):
            return "no GDS header record"
        # ENDLIB is 00 04 04 00, and the stream may be padded with zeros
        if not tail.rstrip(b"\x00").endswith(GDS_ENDLIB):
            return "cut off, no ENDLIB record"
        return None
    head_pattern, tail_pattern = FORMATS[suffix]
    if head_pattern and not re.search(head_pattern, head, re.S):
        return f"not a {suffix[1:]} file at its head"
    if tail_pattern and not re.search(tail_pattern, tail):
        return f"cut off, its end is not that of a {suffix[1:]} file"
    return None


# ===========================================================================
# Cells of a GDS view
# ===========================================================================

def gds_problems(path, cell_name, count):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    problems = []
    cell = layout.cell(cell_name)
    if cell is None:
        return [f"no cell {cell_name}"]
    if cell.is_ghost_cell():
        problems.append(f"cell {cell_name} is only referenced, its layout was not merged")
    elif not any(not layout.begin_shapes(cell, layer).at_end() for layer in layout.layer_indexes()):
        problems.append(f"cell {cell_name} holds no shapes")
    if count:
        tops = layout.top_cells()
        if len(tops) != 1:
            problems.append(f"{len(tops)} top cells, one expected")
        else:
            placed = sum(instance.size() for instance in tops[0].each_inst()
                         if instance.cell.name == cell_name)
            if placed != count:
                problems.append(f"{cell_name} placed {placed} times in {tops[0].name}, {count} expected")
    return problems


# ===========================================================================
# Copy and hash
# ===========================================================================

def copy_hashed(source, target):
    digest = hashlib.sha256()
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(source, "rb") as reader, open(target + ".part", "wb") as writer:
        while True:
            block = reader.read(CHUNK)
            if not block:
                break
            digest.update(block)
            writer.write(block)
    os.replace(target + ".part", target)
    return digest.hexdigest()


def parse_pairs(items, what):
    pairs = []
    for item in items:
        if "=" not in item:
            sys.exit(f"handoff_manifest: {what} {item!r} is not NAME=SOURCE")
        pairs.append(tuple(item.split("=", 1)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views, check them and write the manifest")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--note", action="append", default=[], help="line for the manifest's notes")
    parser.add_argument("--cell", action="append", default=[],
                        help="NAME=CELL[:COUNT], a GDS view that holds CELL with its shapes, placed COUNT times "
                             "by its top cell")
    parser.add_argument("views", nargs="+", help="NAME=SOURCE, NAME relative to the hand-off folder")
    args = parser.parse_args()

    if not args.run.strip():
        sys.exit("handoff_manifest: no run name")
    views = parse_pairs(args.views, "view")
    sources = dict(views)
    if len(sources) != len(views):
        sys.exit("handoff_manifest: a view is named twice")

    # Checks before anything is copied
    failed = []
    for name, source in views:
        if not os.path.isfile(source):
            problem = "missing"
        elif os.path.getsize(source) == 0:
            problem = "empty"
        else:
            problem = format_problem(source)
        if problem:
            failed.append(name)
            print(f"FAIL  {name:32s} {problem}: {source}")

    for name, cell in parse_pairs(args.cell, "GDS cell"):
        cell_name, _, count = cell.partition(":")
        if name not in sources:
            sys.exit(f"handoff_manifest: GDS view {name} is not among the views")
        if name in failed:
            continue
        for problem in gds_problems(sources[name], cell_name, int(count or 0)):
            failed.append(name)
            print(f"FAIL  {name:32s} {problem}: {sources[name]}")

    if failed:
        print(f"HANDOFF FAIL: {len(set(failed))} of {len(views)} views missing, empty, cut off or unmerged")
        sys.exit(1)

    # Copy, hash and manifest
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    rows = []
    for name, source in views:
        digest = copy_hashed(source, os.path.join(args.out, name))
        rows.append((digest, os.path.getsize(source), name, source))

    width = max(len(str(size)) for _, size, _, _ in rows)
    lines = [
        "# Hand-off manifest of pdwc, written by scripts/handoff_manifest.py",
        f"run     {args.run}",
        f"commit  {args.commit}",
    ]
    lines += [f"note    {note}" for note in args.note]
    lines.append("")
    lines.append(f"{'sha256':64s}  {'bytes':>{width}s}  file  (from)")
    lines += [f"{digest}  {size:>{width}d}  {name}  ({source})" for digest, size, name, source in rows]
    with open(os.path.join(args.out, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"HANDOFF PASS: {len(rows)} views in {args.out}, run {args.run}, commit {args.commit}")


if __name__ == "__main__":
    main()
