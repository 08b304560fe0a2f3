#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_files.py  RTL file lists of the sign-off design files
# ----------------------------------------------------------------------------
"""Copy the RTL file lists into design.json and designs/*.json.

The top's design takes rtl/files_top.f. The tile's design takes
rtl/files_tile.f, and its bench, which runs the tile where it stands in the
top, takes the rest of the top's list ahead of the bench's own files.
With --check nothing is written, and a design file that differs fails.
"""

import argparse
import json
import os
import re
import sys

TOP_DESIGN = "design.json"
TILE_DESIGN = "designs/mlse_tile.json"
TOP_LIST = "rtl/files_top.f"
TILE_LIST = "rtl/files_tile.f"


def read_list(path):
    folder = os.path.dirname(path)
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            word = re.sub(r"(//|#).*$", "", line).strip()
            if not word or word.startswith("+incdir+"):
                continue
            if not os.path.exists(word) and os.path.exists(os.path.join(folder, word)):
                word = os.path.normpath(os.path.join(folder, word))
            names.append(word)
    return names


def bench_own(design):
    """The bench's own files: those of its list that are not RTL."""
    return [name for name in design["bench"]["files"] if not name.startswith("rtl/")]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    for path in (TOP_LIST, TILE_LIST):
        if not os.path.isfile(path):
            print(f"design_files: {path} is missing", file=sys.stderr)
            sys.exit(1)
    top_files = read_list(TOP_LIST)
    tile_files = read_list(TILE_LIST)

    # Wanted lists
    wanted = {}
    with open(TOP_DESIGN, encoding="utf-8") as handle:
        top = json.load(handle)
    top["files"] = top_files
    top["bench"]["files"] = bench_own(top)
    wanted[TOP_DESIGN] = top

    with open(TILE_DESIGN, encoding="utf-8") as handle:
        tile = json.load(handle)
    tile["files"] = tile_files
    rest = [name for name in top_files if name not in tile_files]
    tile["bench"]["files"] = rest + bench_own(tile)
    wanted[TILE_DESIGN] = tile

    # Compare or write
    stale = []
    for path, design in wanted.items():
        text = json.dumps(design, indent=2) + "\n"
        if os.path.isfile(path):
            with open(path, encoding="utf-8") as handle:
                if handle.read() == text:
                    continue
        if arguments.check:
            stale.append(path)
        else:
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
            print(f"design_files: wrote {path}")
    if stale:
        for path in stale:
            print(f"design_files: {path} differs from the RTL file lists (make design-files)", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
