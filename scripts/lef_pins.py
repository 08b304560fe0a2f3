#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_pins.py  Ports, pin sides, order and outline of two LEF views
# ----------------------------------------------------------------------------
"""Compare the signal pins and the outline of a block in two LEF views.

Each signal pin is placed on the side of the outline that its shapes touch,
and the pins of each side are ordered along it. The views match when the
outline, the ports (name, direction, use), every pin's side and the order of
each side are the same. Pin positions are compared as well and reported.
Supply pins are listed but not compared, since a block's supply straps
follow its grid.
"""

import argparse
import sys

EDGE_TOLERANCE = 0.001           # um


class LefError(Exception):
    pass


def read_view(path, macro_name):
    """Outline and pins of one macro: {name: (direction, use, rects)}."""
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ;").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != macro_name:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "rects": []}
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                try:
                    rect = tuple(float(word) for word in words[1:5])
                except ValueError:
                    raise LefError(f"{path} line {number}: RECT not understood")
                pins[pin]["rects"].append((layer, rect))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                macro = None
    if size is None or not pins:
        raise LefError(f"{path}: no macro {macro_name} with a size and pins")
    return size, pins


def side_of(rects, size, name):
    """Side of the outline that a pin's shapes touch, and its place along it."""
    width, height = size
    sides = set()
    places = []
    for _, (x0, y0, x1, y1) in rects:
        if abs(x0) < EDGE_TOLERANCE:
            sides.add("west")
            places.append((y0 + y1) / 2)
        elif abs(x1 - width) < EDGE_TOLERANCE:
            sides.add("east")
            places.append((y0 + y1) / 2)
        elif abs(y0) < EDGE_TOLERANCE:
            sides.add("south")
            places.append((x0 + x1) / 2)
        elif abs(y1 - height) < EDGE_TOLERANCE:
            sides.add("north")
            places.append((x0 + x1) / 2)
    if len(sides) != 1:
        raise LefError(f"pin {name} touches {len(sides)} sides of the outline")
    return sides.pop(), min(places)


def layout_of(size, pins):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {}
    places = {}
    for name, pin in signal.items():
        side, place = side_of(pin["rects"], size, name)
        sides[name] = side
        places[name] = place
    order = {}
    for side in ("north", "east", "south", "west"):
        order[side] = sorted((name for name in signal if sides[name] == side), key=lambda name: places[name])
    return signal, sides, order


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="LEF view of the earlier release")
    parser.add_argument("view", help="LEF view to compare")
    parser.add_argument("--macro", default="mlse_top")
    arguments = parser.parse_args()

    failures = []
    try:
        size_a, pins_a = read_view(arguments.reference, arguments.macro)
        size_b, pins_b = read_view(arguments.view, arguments.macro)
        signal_a, sides_a, order_a = layout_of(size_a, pins_a)
        signal_b, sides_b, order_b = layout_of(size_b, pins_b)
    except (LefError, OSError) as error:
        print(f"lef pins: cannot compare: {error}")
        print("LEF PINS FAIL")
        return 2

    print(f"{'figure':<34} {'reference':>14} {'view':>14}  result")

    def row(label, first, second, same):
        print(f"{label:<34} {first!s:>14} {second!s:>14}  {'same' if same else 'DIFFERENT'}")
        if not same:
            failures.append(label)

    row("outline, um", f"{size_a[0]:g} x {size_a[1]:g}", f"{size_b[0]:g} x {size_b[1]:g}", size_a == size_b)
    ports_a = {name: (pin["direction"], pin["use"]) for name, pin in signal_a.items()}
    ports_b = {name: (pin["direction"], pin["use"]) for name, pin in signal_b.items()}
    row("signal ports", len(ports_a), len(ports_b), ports_a == ports_b)
    for name in sorted(set(ports_a) ^ set(ports_b))[:8]:
        print(f"  only in {'reference' if name in ports_a else 'view'}: {name}")
    for name in sorted(set(ports_a) & set(ports_b)):
        if ports_a[name] != ports_b[name]:
            print(f"  {name}: {ports_a[name]} against {ports_b[name]}")
    common = sorted(set(sides_a) & set(sides_b))
    moved_side = [name for name in common if sides_a[name] != sides_b[name]]
    row("pins on another side", 0, len(moved_side), not moved_side)
    for name in moved_side[:8]:
        print(f"  {name}: {sides_a[name]} against {sides_b[name]}")
    for side in ("north", "east", "south", "west"):
        row(f"pin order, {side} side", len(order_a[side]), len(order_b[side]), order_a[side] == order_b[side])
    shapes_a = {name: sorted(pin["rects"]) for name, pin in signal_a.items()}
    shapes_b = {name: sorted(pin["rects"]) for name, pin in signal_b.items()}
    moved = [name for name in common if shapes_a.get(name) != shapes_b.get(name)]
    print(f"{'pins with other shapes or places':<34} {0:>14} {len(moved):>14}  (reported)")
    for name in moved[:8]:
        print(f"  {name}")
    supply_a = sorted(name for name in pins_a if name not in signal_a)
    supply_b = sorted(name for name in pins_b if name not in signal_b)
    print(f"{'supply pins (not compared)':<34} {' '.join(supply_a):>14} {' '.join(supply_b):>14}")

    print()
    if failures:
        print(f"differs: {', '.join(failures)}")
        print("LEF PINS FAIL")
        return 1
    print("LEF PINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
