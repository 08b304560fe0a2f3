#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_cells.py  Cell counts and SLVT share of a netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}


def flavour_of(cell):
    for suffix, flavour in FLAVOURS.items():
        if cell.endswith(suffix):
            return flavour
    return None


def unit_of(instance):
    name = instance.lstrip("\\")
    if "." in name:
        return name.split(".", 1)[0]
    return "(level)"


def main():
    parser = argparse.ArgumentParser(description="Cell counts and SLVT share of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=None,
                        help="fail when the SLVT share of standard cells is above this")
    arguments = parser.parse_args()

    # Instances
    units = collections.Counter()
    unit_slvt = collections.Counter()
    flavours = collections.Counter()
    blocks = collections.Counter()
    with open(arguments.netlist, encoding="utf-8") as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, instance = match.groups()
            if PHYSICAL.match(cell):
                continue
            flavour = flavour_of(cell)
            if flavour is None:
                blocks[cell] += 1
                continue
            unit = unit_of(instance)
            units[unit] += 1
            flavours[flavour] += 1
            if flavour == "SLVT":
                unit_slvt[unit] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"netlist_cells: no standard cell found in {arguments.netlist}", file=sys.stderr)
        sys.exit(1)
    share = 100.0 * flavours["SLVT"] / total

    # Report
    print(f"{'unit':<24} {'cells':>8} {'slvt':>8}")
    for unit, count in sorted(units.items()):
        print(f"{unit:<24} {count:>8} {unit_slvt[unit]:>8}")
    for cell, count in sorted(blocks.items()):
        print(f"{'block ' + cell:<24} {count:>8}")
    print(f"cells {total}")
    for flavour, count in sorted(flavours.items()):
        print(f"{flavour.lower()}_cells {count}")
    print(f"slvt_share_pct {share:.2f}")

    if arguments.max_slvt_pct is not None and share > arguments.max_slvt_pct:
        print(f"netlist_cells: SLVT share {share:.2f}% is above {arguments.max_slvt_pct}%", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
