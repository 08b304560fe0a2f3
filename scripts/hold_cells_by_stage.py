#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_cells_by_stage.py  Hold repair cells of a level by stage and unit
# ----------------------------------------------------------------------------
"""Count a layout's hold repair cells by the stage that added them.

Hold repair names every cell it inserts hold<N>. A cell is counted at the
first of the given stages whose DEF holds it, by the unit of the endpoint
that it pads (followed through further hold cells on its output), with its
area from the kit's LEF. A stage without a DEF, a hold cell without an
output net or without a sink, or a master without a size stops the script.

With --port-prefix, the hold cells standing at each stage on the routes
from the level's input ports of that name are counted too: from each port
through buffers and delay cells (BUF*, HB*) to the first other cell. A
prefix that names no port stops the script.
"""

import argparse
import collections
import glob
import os
import re
import sys

HOLD = re.compile(r"^hold[0-9]+$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Components (name to master) and the members of every net."""
    masters = {}
    nets = []
    section = None
    statement = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                raise SystemExit(f"hold cells by stage: unparsed statement in {path}: {text[:80]}")
            if section == "components":
                words = text.split()
                masters[words[1].replace("\\", "")] = words[2]
            else:
                members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
                nets.append([(inst.replace("\\", ""), pin) for inst, pin in members])
    if not masters:
        raise SystemExit(f"hold cells by stage: no component in {path}")
    return masters, nets


def unit_of(inst):
    if inst == "PIN":
        return "ports"
    if re.match(r"^g_tile\[[0-9]+\]\.u_tile$", inst):
        return "tiles"
    if re.match(r"^u_fanout\.g_column\[[0-9]+\]\.return_", inst):
        return "u_fanout return"
    match = re.match(r"^(u_[a-z_]+)\.", inst)
    if match:
        return match.group(1)
    if inst.startswith("spare_"):
        return "spare"
    return "other"


def route_hold_cells(nets, masters, prefix, path):
    """Hold cells on the routes from the input ports named prefix[...]."""
    net_of_input = {}
    output_net = {}
    starts = []
    for index, members in enumerate(nets):
        for inst, pin in members:
            if inst == "*" or re.match(r"^-?[0-9]+$", inst):
                continue  # a point of the net's routed wires
            if inst == "PIN" and pin.startswith(prefix + "["):
                starts.append(index)
            elif inst != "PIN" and pin == "Y":
                output_net[inst] = index
            elif inst != "PIN":
                net_of_input.setdefault(index, []).append(inst)
    if not starts:
        raise SystemExit(f"hold cells by stage: no port {prefix}[...] in {path}")
    found = set()
    pending = list(starts)
    visited = set()
    while pending:
        index = pending.pop()
        if index in visited:
            continue
        visited.add(index)
        for inst in net_of_input.get(index, []):
            master = masters.get(inst)
            if master is None:
                raise SystemExit(f"hold cells by stage: {inst} on a net of {prefix} is not a component in {path}")
            if not (master.startswith("BUF") or master.startswith("HB")):
                continue
            if HOLD.match(inst):
                found.add(inst)
            if inst not in output_net:
                raise SystemExit(f"hold cells by stage: {inst} drives nothing in {path}")
            pending.append(output_net[inst])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--stages", nargs="+", default=["4_cts", "5_1_global_route", "6_final"])
    parser.add_argument("--port-prefix", help="count the hold cells on the routes from these input ports too")
    parser.add_argument("--lef-glob", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    args = parser.parse_args()

    lefs = sorted(glob.glob(args.lef_glob))
    if not lefs:
        raise SystemExit(f"hold cells by stage: no LEF matches {args.lef_glob}")
    sizes = lef_sizes(lefs)

    seen = set()
    print(f"Hold repair cells of {args.build} by the stage that added them and the unit of the endpoint")
    print("they pad, area in um2 from the kit's LEF")
    print()
    print(f"{'stage':20s} {'unit':20s} {'cells':>6s} {'area':>9s}")
    totals = []
    for stage in args.stages:
        path = os.path.join(args.build, stage + ".def")
        if not os.path.isfile(path):
            raise SystemExit(f"hold cells by stage: missing {path}")
        masters, nets = read_def(path)
        driven = {}
        for members in nets:
            for inst, pin in members:
                if HOLD.match(inst) and pin == "Y":
                    driven[inst] = [m for m in members if m != (inst, pin)]
        hold_cells = sorted(name for name in masters if HOLD.match(name))
        new_cells = [name for name in hold_cells if name not in seen]
        counts = collections.Counter()
        areas = collections.Counter()
        for name in new_cells:
            master = masters[name]
            if master not in sizes:
                raise SystemExit(f"hold cells by stage: no LEF size for {master} ({name})")
            inst = name
            visited = set()
            while HOLD.match(inst):
                if inst in visited:
                    raise SystemExit(f"hold cells by stage: loop of hold cells at {inst} in {path}")
                visited.add(inst)
                sinks = driven.get(inst)
                if not sinks:
                    raise SystemExit(f"hold cells by stage: {inst} drives nothing in {path}")
                inst = sinks[0][0]
            unit = unit_of(inst)
            counts[unit] += 1
            areas[unit] += sizes[master]
        for unit in sorted(counts):
            print(f"{stage:20s} {unit:20s} {counts[unit]:6d} {areas[unit]:9.2f}")
        print(f"{stage:20s} {'total':20s} {sum(counts.values()):6d} {sum(areas.values()):9.2f}")
        if args.port_prefix:
            on_routes = route_hold_cells(nets, masters, args.port_prefix, path)
            print(f"{stage:20s} {'on ' + args.port_prefix + ' routes':20s} {len(on_routes):6d} "
                  f"{sum(sizes[masters[name]] for name in on_routes):9.2f}")
        removed = len(seen - set(hold_cells))
        if removed:
            print(f"{stage:20s} {'(removed since)':20s} {removed:6d}")
        totals.append((stage, len(hold_cells)))
        seen.update(hold_cells)
    print()
    for stage, count in totals:
        print(f"hold cells standing at {stage}: {count}")


if __name__ == "__main__":
    sys.exit(main())
