#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_table.py  Pin table of a block from its LEF view
# ----------------------------------------------------------------------------
"""Write the signal pins of a block's LEF view as a table for the floorplan.

Each row gives a pin's name, layer, centre and size in um, in the order of
the LEF view. The floorplan places each pin there and fixes it, so that a
new layout keeps the pins of the view that it was written from.
"""

import argparse
import sys

import lef_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="LEF view of the released block")
    parser.add_argument("--macro", default="mlse_top")
    parser.add_argument("--source", required=True, help="release and commit that the view was written from")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        size, pins = lef_pins.read_view(arguments.lef, arguments.macro)
    except (lef_pins.LefError, OSError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["rects"]) != 1:
            print(f"pin table: pin {name} has {len(pin['rects'])} shapes, one expected", file=sys.stderr)
            return 1
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        rows.append((name, layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0))

    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(f"# {arguments.out.split('/')[-1]}  Signal pins of {arguments.macro}, "
                     f"{size[0]:g} x {size[1]:g} um\n")
        handle.write(f"# Written by scripts/pin_table.py from the LEF view of {arguments.source}\n")
        handle.write("pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for name, layer, x, y, width, height in rows:
            handle.write(f"{name}\t{layer}\t{x:.4f}\t{y:.4f}\t{width:.4f}\t{height:.4f}\n")
    print(f"pin table: {len(rows)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
