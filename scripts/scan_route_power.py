#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_route_power.py  Power of the top's scan output routes
# ----------------------------------------------------------------------------
"""Each scan_out[i] is followed from the port back through one-input
repeaters to its chain's end. A gate scan_out_gate_<i> (AND2, A the chain's
end, B scan_en) between the end and the route is counted apart, and the
route from its output. Anything that cannot be followed stops the script.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

TILE = re.compile(r"^g_tile\[([0-9]+)\]\.u_tile$")
GATE = re.compile(r"^scan_out_gate_([0-9]+)$")
GATE_CELL = re.compile(r"^AND2x[0-9]+_ASAP7_75t_(L|SL|R)$")
PORT = re.compile(r"^scan_out\[([0-9]+)\]$")
BIT = re.compile(r"^(.+)\[([0-9]+)\]$")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w")
TILE_CHAINS = 144
CHAINS = 172
TILE_ROWS = 2
NEAR_COLUMNS = 3


class TraceError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# ============================================================================
# LEF pin directions
# ============================================================================
def lef_pins(paths):
    """Signal pins of every macro by direction, without supply pins."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    pins[macro][pin] = None
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif macro and pin and words[0] == "USE" and words[1].upper() in ("POWER", "GROUND"):
                    pins[macro][pin] = "supply"
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    for macro, entries in pins.items():
        for pin, direction in entries.items():
            if direction is None:
                raise TraceError(f"LEF gives no direction for {macro} pin {pin}")
    return pins


def bus_width(macro_pins, base):
    bits = [int(m.group(2)) for m in (BIT.match(p) for p in macro_pins) if m and m.group(1) == base]
    return max(bits) + 1 if bits else None


# ============================================================================
# Netlist
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?|[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+|[(){},.;\[\]:]|\S")


def statements(path):
    """Statements of the netlist's single module, as token lists."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    current = []
    for token in TOKEN.findall(text):
        current.append(token)
        if token == ";":
            yield current
            current = []
        elif token == "endmodule":
            current = []
    if current:
        raise TraceError(f"{path}: text after the last statement: {' '.join(current[:8])}")


def bit_name(tokens):
    """A connection of one bit: a net, a port bit or a constant."""
    if len(tokens) == 1:
        return clean(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return f"{clean(tokens[0])}[{tokens[2]}]"
    raise TraceError(f"connection not understood: {' '.join(tokens)}")


def read_netlist(path, pins):
    """Cells, drivers and loads of the top's nets."""
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    ports = {}
    modules = 0
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise TraceError(f"{path}: more than one module")
            continue
        if head in ("input", "output", "inout"):
            names = [t for t in statement[1:-1] if t not in (",",)]
            width, ranged = 1, False
            if names and names[0] == "[":
                if len(names) < 6 or names[2] != ":" or names[4] != "]":
                    raise TraceError(f"{path}: port declaration not understood: {' '.join(statement)}")
                width, ranged = int(names[1]) - int(names[3]) + 1, True
                if int(names[3]) != 0:
                    raise TraceError(f"{path}: port range not from 0: {' '.join(statement)}")
                names = names[5:]
            for name in names:
                ports[clean(name)] = (head, width, ranged)
            continue
        if head in ("wire", "assign", "supply0", "supply1", "tri"):
            if head == "assign":
                raise TraceError(f"{path}: assign statements are not followed: {' '.join(statement[:8])}")
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
            raise TraceError(f"{path}: statement not understood: {' '.join(statement[:8])}")
        master, name = statement[0], clean(statement[1])
        if master not in pins:
            raise TraceError(f"{path}: no LEF macro {master} for {name}")
        if name in cells:
            raise TraceError(f"{path}: instance {name} twice")
        cells[name] = master
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                raise TraceError(f"{path}: connection of {name} not understood near {' '.join(body[index:index + 6])}")
            pin = body[index + 1]
            depth, end = 0, index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise TraceError(f"{path}: unclosed connection {name}.{pin}")
            expression = body[index + 3:end]
            index = end + 1
            if not expression:
                continue
            if expression[0] == "{":
                if expression[-1] != "}":
                    raise TraceError(f"{path}: concatenation of {name}.{pin} not understood")
                items, part = [], []
                for token in expression[1:-1] + [","]:
                    if token == ",":
                        items.append(bit_name(part))
                        part = []
                    else:
                        part.append(token)
                width = bus_width(pins[master], pin)
                if width != len(items):
                    raise TraceError(f"{path}: {name}.{pin} joins {len(items)} bits, LEF width {width}")
                connections = [(f"{pin}[{width - 1 - n}]", net) for n, net in enumerate(items)]
            else:
                net = bit_name(expression)
                if pin not in pins[master]:
                    raise TraceError(f"{path}: {master} has no pin {pin} ({name})")
                connections = [(pin, net)]
            for pin_name, net in connections:
                direction = pins[master].get(pin_name)
                if direction is None:
                    raise TraceError(f"{path}: {master} has no pin {pin_name} ({name})")
                if re.match(r"^[0-9]+'", net):
                    continue
                if direction == "output":
                    if net in driver:
                        raise TraceError(f"{path}: net {net} has two drivers, {driver[net]} and {name}/{pin_name}")
                    driver[net] = (name, pin_name)
                elif direction == "input":
                    loads[net].append((name, pin_name))
                elif direction != "supply":
                    raise TraceError(f"{path}: {master} pin {pin_name} is {direction}")
    if modules != 1 or not cells:
        raise TraceError(f"{path}: no module with cells")
    for port, (direction, width, ranged) in ports.items():
        for bit in range(width):
            net = f"{port}[{bit}]" if ranged else port
            if direction == "input":
                driver.setdefault(net, ("PORT", net))
            elif direction == "output":
                loads[net].append(("PORT", net))
    return cells, driver, loads, ports


# ============================================================================
# Trace
# ============================================================================
def signal_pins(pins, master):
    inputs = [p for p, d in pins[master].items() if d == "input"]
    outputs = [p for p, d in pins[master].items() if d == "output"]
    return inputs, outputs


def is_repeater(pins, master):
    inputs, outputs = signal_pins(pins, master)
    return len(inputs) == 1 and len(outputs) == 1 and re.match(r"^(BUF|INV|HB)", master) is not None


def input_net(netlist, name, pin):
    net = netlist["pin_net"].get((name, pin))
    if net is None:
        raise TraceError(f"{name}/{pin} is not connected")
    return net


def repeaters_back(netlist, net, stop):
    """Repeaters from a net back to its first driver that is not one: those
    whose output serves the route alone, then those that also drive other
    loads."""
    cells, driver, loads, pins = netlist["cells"], netlist["driver"], netlist["loads"], netlist["pins"]
    route, shared = [], []
    while True:
        if net not in driver:
            raise TraceError(f"{stop}: net {net} has no driver")
        name, pin = driver[net]
        if name == "PORT":
            return route, shared, (name, pin, net)
        master = cells[name]
        if not is_repeater(pins, master):
            return route, shared, (name, pin, net)
        if len(route) + len(shared) > 200:
            raise TraceError(f"{stop}: more than 200 repeaters, loop suspected")
        if shared or len(loads[net]) != 1:
            shared.append((name, master, net))
        else:
            route.append((name, master, net))
        inputs, _ = signal_pins(pins, master)
        net = input_net(netlist, name, inputs[0])


def trace(netlist, chain_ends):
    """Each scan output's route, its end and its gate where there is one."""
    cells, loads, pins = netlist["cells"], netlist["loads"], netlist["pins"]
    routes = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        if port not in netlist["driver"] and not loads.get(port):
            raise TraceError(f"no port {port}")
        route, shared, (name, pin, net) = repeaters_back(netlist, port, port)
        gate = None
        before_gate = []
        if name != "PORT" and GATE.match(name):
            if int(GATE.match(name).group(1)) != chain or not GATE_CELL.match(cells[name]):
                raise TraceError(f"{port}: gate {name} ({cells[name]}) is not this chain's AND2")
            if shared:
                raise TraceError(f"{port}: the route after gate {name} also drives other loads")
            source = repeaters_back(netlist, input_net(netlist, name, "B"), f"{port} gate enable")[2]
            if source[0] != "PORT" or source[1] != "scan_en":
                raise TraceError(f"{port}: gate {name} B comes from {source[0]}/{source[1]}, not scan_en")
            gate = (name, cells[name])
            before_gate, shared, (name, pin, net) = repeaters_back(netlist, input_net(netlist, name, "A"),
                                                                   f"{port} gate input")
        if name == "PORT":
            raise TraceError(f"{port}: route reaches port {pin}")
        master = cells[name]
        tile = TILE.match(name)
        if chain < TILE_CHAINS:
            if not tile or not PORT.match(pin):
                raise TraceError(f"{port}: route ends at {name}/{pin} ({master}), not a tile's scan_out pin")
            end = {"kind": "tile", "tile": int(tile.group(1)), "pin": pin}
        else:
            expected = chain_ends.get(chain)
            if expected is None:
                raise TraceError(f"{port}: no chain {chain} in the chain table")
            if name != expected or pin != "QN":
                raise TraceError(f"{port}: route ends at {name}/{pin}, chain table's last flop is {expected}/QN")
            end = {"kind": "flop", "flop": name, "master": master}
        if end["kind"] == "tile" and shared:
            raise TraceError(f"{port}: tile pin net {net} is buffered with other loads")
        nearest = [cells_[-1][0] for cells_ in (shared, before_gate) if cells_]
        nearest = nearest[0] if nearest else (gate[0] if gate else (route[-1][0] if route else "PORT"))
        others = [load for load in loads[net] if load[0] != nearest]
        if end["kind"] == "tile" and others:
            raise TraceError(f"{port}: tile pin net {net} also drives {others[:3]}")
        end["net"] = net
        end["other_loads"] = others
        routes[chain] = {"cells": list(reversed(route)), "end": end, "gate": gate,
                         "shared": list(reversed(shared)), "before_gate": list(reversed(before_gate))}
    seen = collections.Counter(cell for entry in routes.values()
                               for cell, _, _ in entry["cells"] + entry["before_gate"])
    repeated = [cell for cell, count in seen.items() if count > 1]
    if repeated:
        raise TraceError(f"route cells on more than one route: {repeated[:5]}")
    return routes


def load_kind(netlist, name):
    """Where a repeater's loads lie, through further repeaters: a unit of the
    top, the tiles, the ports, or the scan enable pins of registers."""
    cells, loads, pins, driver = netlist["cells"], netlist["loads"], netlist["pins"], netlist["driver"]
    if "outputs" not in netlist:
        netlist["outputs"] = collections.defaultdict(list)
        for net, (instance, _) in driver.items():
            netlist["outputs"][instance].append(net)
    kinds = set()
    pending, seen = [name], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in netlist["outputs"].get(current, []):
            for instance, pin in loads[net]:
                if instance == "PORT":
                    kinds.add("ports")
                elif is_repeater(pins, cells[instance]):
                    pending.append(instance)
                elif TILE.match(instance):
                    kinds.add("tiles")
                elif pin in ("SE", "SI"):
                    kinds.add(f"scan pins ({pin})")
                else:
                    unit = re.match(r"^(u_[a-z]+)\.", instance)
                    kinds.add(unit.group(1) if unit else "top glue")
    if not kinds:
        raise TraceError(f"{name} drives nothing")
    functional = sorted(kind for kind in kinds if not kind.startswith("scan pins"))
    if len(functional) > 1:
        return "several units"
    return functional[0] if functional else " and ".join(sorted(kinds))


# ============================================================================
# Inputs beside the netlist
# ============================================================================
def read_chain_ends(path):
    ends = {}
    with open(path, encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "clock", "length", "first", "last"]:
            raise TraceError(f"{path}: header not understood")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) < 5 or not words[0].isdigit():
                raise TraceError(f"{path} line {number} not understood")
            ends[int(words[0])] = clean(words[4])
    if sorted(ends) != list(range(TILE_CHAINS, CHAINS)):
        raise TraceError(f"{path}: chains {min(ends)} to {max(ends)}, the top's own are {TILE_CHAINS} to {CHAINS - 1}")
    return ends


def read_power(path):
    """Instance power table in W: instance, then internal, switching and
    leakage columns among others."""
    power = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0] != "instance" or any(column not in header for column in POWER_COLUMNS):
            raise TraceError(f"{path}: header not understood")
        columns = [header.index(column) for column in POWER_COLUMNS]
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise TraceError(f"{path} line {number} not understood")
            try:
                power[clean(words[0])] = tuple(float(words[c]) for c in columns)
            except ValueError:
                raise TraceError(f"{path} line {number} not understood")
    if not power:
        raise TraceError(f"{path} holds no instance")
    return power


def read_components(path):
    names = set()
    section = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section and line.lstrip().startswith("- "):
                names.add(clean(line.split()[1]))
    if not names:
        raise TraceError(f"{path}: no component")
    return names


# ============================================================================
# Report
# ============================================================================
def mw(values):
    return tuple(1e3 * v for v in values)


def add(total, values):
    return tuple(a + b for a, b in zip(total, values))


def main():
    parser = argparse.ArgumentParser(description="Power of the top's scan output routes")
    parser.add_argument("--netlist", default="build/mlse_top/6_final.v")
    parser.add_argument("--power", default="build/signoff/mlse_top/power/instances.tsv",
                        help="instance power table with instance, internal_w, switching_w and leakage_w")
    parser.add_argument("--chains", default="build/mlse_top/reports/scan_chains.tsv")
    parser.add_argument("--tile-lef", default="build/mlse_tile/views/mlse_tile.lef")
    parser.add_argument("--lef-glob", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef"))
    parser.add_argument("--stage-def", action="append", default=[], metavar="STAGE=DEF",
                        help="stage DEFs in flow order; a cell is counted at the first that holds it")
    parser.add_argument("--new-at", default="5_1_global_route",
                        help="stage whose new setup repair buffers are summed apart")
    parser.add_argument("--new-pattern", default=r"^rebuffer[0-9]+$",
                        help="names of the setup repair's buffers")
    parser.add_argument("--table", help="routes written here as TSV, one line a route")
    args = parser.parse_args()

    try:
        lefs = sorted(glob.glob(args.lef_glob))
        if not lefs:
            raise TraceError(f"no LEF matches {args.lef_glob}")
        lefs.append(args.tile_lef)
        for path in lefs + [args.netlist, args.power, args.chains]:
            if not os.path.isfile(path):
                raise TraceError(f"missing {path}")
        pins = lef_pins(lefs)
        cells, driver, loads, _ = read_netlist(args.netlist, pins)
        pin_net = {}
        for net, members in loads.items():
            for member in members:
                pin_net[member] = net
        netlist = {"cells": cells, "driver": driver, "loads": loads, "pins": pins, "pin_net": pin_net}
        routes = trace(netlist, read_chain_ends(args.chains))
        power = read_power(args.power)

        stages = []
        for entry in args.stage_def:
            stage, _, path = entry.partition("=")
            if not path or not os.path.isfile(path):
                raise TraceError(f"stage DEF not found: {entry}")
            stages.append((stage, read_components(path)))
        if args.stage_def and args.new_at not in [stage for stage, _ in stages]:
            raise TraceError(f"no stage DEF for {args.new_at}")

        def stage_of(name):
            for stage, names in stages:
                if name in names:
                    return stage
            raise TraceError(f"{name} is in no stage DEF")

        def row(name):
            if name not in power:
                raise TraceError(f"{name} has no row in {args.power}")
            return power[name]
    except (TraceError, OSError) as error:
        print(f"scan route power: cannot run: {error}")
        print("SCAN ROUTE POWER FAIL")
        return 2

    zero = (0.0, 0.0, 0.0)
    own = zero
    own_count = 0
    for name, values in power.items():
        if not TILE.match(name):
            own = add(own, values)
            own_count += 1

    # Routes by tile column and row, and the top's own chains
    try:
        new_cells = set()
        names_before = set()
        for stage, names in stages:
            if stage == args.new_at:
                new_cells = {n for n in names - names_before if n in cells and re.match(args.new_pattern, n)}
                break
            names_before |= names
        lines = []
        groups = collections.OrderedDict()
        by_stage = collections.OrderedDict()
        flavours = collections.Counter()
        apart = collections.OrderedDict((label, [0, zero]) for label in (
            "scan output gates", "repeaters between chain end and gate",
            "repeaters shared with functional loads", "top chains' last flops, switching"))
        new_on_routes = [0, zero]
        for chain, entry in routes.items():
            end = entry["end"]
            if end["kind"] == "tile":
                column, tile_row = end["tile"] // TILE_ROWS, end["tile"] % TILE_ROWS
                group = f"{'near' if column < NEAR_COLUMNS else 'far'} tiles, column {column}, row {tile_row}"
                source = f"g_tile[{end['tile']}]/{end['pin']}"
            else:
                group = "top chains"
                source = f"{end['flop']}/QN"
                counted = apart["top chains' last flops, switching"]
                counted[0] += 1
                counted[1] = add(counted[1], (0.0, row(end["flop"])[1], 0.0))
            total = zero
            for name, master, _ in entry["cells"]:
                values = row(name)
                total = add(total, values)
                stage = stage_of(name) if stages else "-"
                by_stage.setdefault(stage, [0, zero])
                by_stage[stage][0] += 1
                by_stage[stage][1] = add(by_stage[stage][1], values)
                flavours[master.rsplit("_", 1)[-1]] += 1
                if name in new_cells:
                    new_on_routes[0] += 1
                    new_on_routes[1] = add(new_on_routes[1], values)
                lines.append((chain, source, name, master, stage, *mw(values)))
            for label, names in (("scan output gates", [entry["gate"]] if entry["gate"] else []),
                                 ("repeaters between chain end and gate", entry["before_gate"]),
                                 ("repeaters shared with functional loads", entry["shared"])):
                for item in names:
                    apart[label][0] += 1
                    apart[label][1] = add(apart[label][1], row(item[0]))
            entry_sums = groups.setdefault(group, [0, 0, zero])
            entry_sums[0] += 1
            entry_sums[1] += len(entry["cells"])
            entry_sums[2] = add(entry_sums[2], total)
        route_names = {line[2] for line in lines}
        new_elsewhere = [0, zero]
        elsewhere_by_load = collections.OrderedDict()
        for name in sorted(new_cells - route_names):
            new_elsewhere[0] += 1
            new_elsewhere[1] = add(new_elsewhere[1], row(name))
            kind = load_kind(netlist, name)
            elsewhere_by_load.setdefault(kind, [0, zero])
            elsewhere_by_load[kind][0] += 1
            elsewhere_by_load[kind][1] = add(elsewhere_by_load[kind][1], row(name))
    except TraceError as error:
        print(f"scan route power: cannot run: {error}")
        print("SCAN ROUTE POWER FAIL")
        return 2

    if args.table:
        by_route = collections.OrderedDict()
        for chain, source, name, master, stage, *values in lines:
            entry = by_route.setdefault(chain, [source, [], 0, zero])
            entry[1].append(name)
            entry[2] += name in new_cells
            entry[3] = add(entry[3], values)
        with open(args.table, "w", encoding="utf-8") as handle:
            handle.write(f"# Written by scripts/scan_route_power.py from {os.path.basename(args.netlist)} and "
                         f"{os.path.basename(args.power)}, mW\n")
            handle.write(f"chain\tend\tcells\tnew_at_{args.new_at}\tinternal_mw\tswitching_mw\tleakage_mw\t"
                         f"total_mw\tinstances\n")
            for chain, entry in routes.items():
                source, names, new_count, sums = by_route.get(chain, ["", [], 0, zero])
                handle.write(f"{chain}\t{source or routes[chain]['end'].get('flop', '')}\t{len(names)}\t{new_count}\t"
                             + "\t".join(f"{value:.6f}" for value in sums) + f"\t{sum(sums):.6f}\t{' '.join(names)}\n")

    def line(label, count, cell_count, sums):
        internal, switching, leakage = mw(sums)
        print(f"{label:<40} {count:>6} {cell_count:>6} {internal:>9.4f} {switching:>9.4f} {leakage:>9.4f} "
              f"{internal + switching + leakage:>9.4f}")

    print(f"Scan output routes of {args.netlist}")
    print(f"power from {args.power}, mW")
    print()
    print(f"{'routes':<40} {'chains':>6} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    parts = {"near": [0, 0, zero], "far": [0, 0, zero], "all": [0, 0, zero]}
    for group, (count, cell_count, sums) in groups.items():
        line(group, count, cell_count, sums)
        for key in (group.split()[0], "all"):
            if key in parts:
                parts[key][0] += count
                parts[key][1] += cell_count
                parts[key][2] = add(parts[key][2], sums)
    line(f"near tiles (columns 0 to {NEAR_COLUMNS - 1})", *parts["near"])
    line(f"far tiles (columns {NEAR_COLUMNS} to 5)", *parts["far"])
    line("all routes", *parts["all"])
    print()
    print("route cells by flavour: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items())))

    if stages:
        print()
        print(f"{'stage that added the route cell':<40} {'':>6} {'cells':>6} {'internal':>9} {'switching':>9} "
              f"{'leakage':>9} {'total':>9}")
        for stage, _ in stages:
            if stage in by_stage:
                line(stage, "", *by_stage[stage])
        print()
        print(f"{'buffers new at ' + args.new_at:<40} {'':>6} {'cells':>6} {'internal':>9} {'switching':>9} "
              f"{'leakage':>9} {'total':>9}")
        line("on the scan output routes", "", *new_on_routes)
        line("elsewhere", "", *new_elsewhere)
        for kind, (count, sums) in sorted(elsewhere_by_load.items(), key=lambda item: -sum(item[1][1])):
            line(f"  loads in {kind}", "", count, sums)
        line("together", "", new_on_routes[0] + new_elsewhere[0], add(new_on_routes[1], new_elsewhere[1]))

    print()
    print(f"{'not counted in the routes':<40} {'':>6} {'cells':>6} {'internal':>9} {'switching':>9} "
          f"{'leakage':>9} {'total':>9}")
    for label, (count, sums) in apart.items():
        line(label, "", count, sums)
    print("tile chains' pin nets are charged to the g_tile rows")
    line(f"top's own cells ({own_count} rows)", "", "", own)

    print()
    overall = parts["all"][2]
    for name, value in zip(POWER_COLUMNS, overall):
        print(f"FIGURE scan_route_{name.split('_')[0]}_mw {1e3 * value:.4f}")
    print(f"FIGURE scan_route_total_mw {1e3 * sum(overall):.4f}")
    print(f"FIGURE scan_route_near_mw {1e3 * sum(parts['near'][2]):.4f}")
    print(f"FIGURE scan_route_far_mw {1e3 * sum(parts['far'][2]):.4f}")
    print(f"FIGURE scan_route_top_chains_mw {1e3 * sum(groups.get('top chains', [0, 0, zero])[2]):.4f}")
    if stages:
        print(f"FIGURE new_buffers_on_routes {new_on_routes[0]}")
        print(f"FIGURE new_buffers_on_routes_mw {1e3 * sum(new_on_routes[1]):.4f}")
        print(f"FIGURE new_buffers_mw {1e3 * (sum(new_on_routes[1]) + sum(new_elsewhere[1])):.4f}")
    print(f"FIGURE top_own_mw {1e3 * sum(own):.4f}")
    print("SCAN ROUTE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
