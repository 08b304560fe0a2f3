#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan, scan and layer targets of a layout
# ----------------------------------------------------------------------------
import argparse
import csv
import heapq
import os
import re
import sys
import tkinter
import tomllib

import check_bitslice as bitslice

# ============================================================================
# Targets
# ============================================================================
# Figures of the specification's floorplan, clocking and scan sections
TILE_UTILIZATION = 62.0          # routed, percent of the core
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX = 10.0               # um
CHAIN_MAX = 300
TILE_CHAINS = 12
TOP_CHAINS = 28
TILE_COLUMNS = 6
TILE_ROWS = 2
TILE_SUPPLY_LAYER = "M5"
SOUTH_PORTS_TILE = ("sample_valid", "sample_last", "sample_data", "sample_ready")
NORTH_CENTRE_TOP = ("clk", "rst_n", "axi_clk", "axi_rst_n")

# Figures of the specification's section on spare cells
SPARE_ISLAND = {"NAND2x1": 2, "NOR2x1": 2, "INVx2": 2, "AOI22x1": 1, "OAI21x1": 1, "XOR2x2": 1,
                "BUFx2": 1, "SDFHx1": 1, "TIELOx1": 1, "TIEHIx1": 1}
SPARE_SUFFIX = "_ASAP7_75t_R"
SPARE_FLOP = "SDFHx1"
TIE_CELLS = {"low": "TIELOx1", "high": "TIEHIx1"}
SPARE_REACH = 20.0               # um, Manhattan, row point to island centre
REACH_TOLERANCE = 0.001          # um
LOST_STEP = 0.25                 # um along a row, points sampled for lost reach
LOST_GRID = 5.0                  # um, grid of the lost points listed
CLOCK_PORT = "clk"
AXI_CLOCK_PORT = "axi_clk"
SCAN_ENABLE_PORT = "scan_en"
REGISTER_FILE = "u_regs."        # cells within reach of an axi_clk spare flop
OWN_SITE_FLOP = re.compile(r"^spare_(free|axi)_([0-9]+)$")
OWN_SITE_KIND = {"mlse_tile": "free", "mlse_top": "axi"}
FREE_CLOCK_UNITS = ("u_segment.", "u_clock_gate.")
SCAN_PORTS = ("scan_in", "scan_out", "scan_en")
# Gate on each of the top's scan outputs, with scan_en on its other input
SCAN_GATE = re.compile(r"^AND2x[0-9]+_ASAP7_75t_[A-Z]+$")
# Buffers that repair adds along long wires and hold paths come after the
# spare-flop cover, so they are reported apart. Port buffers stand at the
# pins and count.
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|load_slew|max_length|wire|max_cap|fanout|hold)[0-9]+$")
FAR_GATE = re.compile(r"^clk_far_gate_([0-9]+)$")
COLUMN_RESET = re.compile(r"^u_fanout\.column_reset_n\[([0-9]+)\]")
AXI_SPARE_GATE = "axi_clk_spare_gate"
AXI_RESET = "u_axi_reset.stage2"
TIE_PREFIX = "TIE"

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Miss(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def bus_of(name):
    match = re.match(r"^(.+)\[([0-9]+)\]$", unescape(name))
    if match:
        return match.group(1), int(match.group(2))
    return unescape(name), None


# ============================================================================
# LEF: sizes and pin directions
# ============================================================================
def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                masters["site"] = {"size": None, "pins": {}, "block": False}
                macro = "site"
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}, "block": False}
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                masters[macro]["block"] = True
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] in (macro, "asap7sc7p5t"):
                macro = None


# ============================================================================
# DEF
# ============================================================================
def statements(lines):
    """Joins the lines of a section into statements ending in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Miss("unterminated statement in DEF: " + " ".join(text)[:80])


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "duplicates": [], "pins": {},
              "nets": {}, "special_layers": set()}
    sections = {}
    with open(path) as source:
        lines = source.readlines()
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            sections[section] = []
        elif words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            xs, ys = numbers[0::2], numbers[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            # ROW name site x y orient DO nx BY ny STEP sx sy
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11])
            design["rows"].append((x, y, count_x, count_y, step_x))
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in sections:
            raise Miss(f"DEF has no {required} section")
    if design["units"] is None or design["die"] is None:
        raise Miss("DEF has no UNITS or DIEAREA")

    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        name, master = words[1], words[2]
        status, location, orient = None, None, None
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                status = keyword
                location = (float(words[at + 2]), float(words[at + 3]))
                orient = words[at + 5]
        if name in design["components"]:
            design["duplicates"].append(name)
        design["components"][name] = {"master": master, "status": status,
                                      "location": location, "orient": orient}

    for statement in statements(sections["PINS"]):
        words = statement.split()
        name = words[1]
        entry = {"layer": None, "location": None, "use": "SIGNAL", "direction": None}
        for at, word in enumerate(words):
            if word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[at + 1]
            elif word in ("PLACED", "FIXED") and words[at + 1] == "(":
                entry["location"] = (float(words[at + 2]), float(words[at + 3]))
            elif word == "USE":
                entry["use"] = words[at + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[at + 1]
        design["pins"][name] = entry

    for statement in statements(sections["NETS"]):
        words = statement.split()
        name = words[1]
        connections, layers = [], set()
        wiring = False
        at = 2
        while at < len(words):
            if words[at] == "+":
                wiring = True
            if not wiring and words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                connections.append((words[at + 1], words[at + 2]))
                at += 4
                continue
            if words[at] in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                layers.add(words[at + 1])
            at += 1
        design["nets"][name] = {"connections": connections, "layers": layers}

    for statement in statements(sections.get("SPECIALNETS", [])):
        words = statement.split()
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                design["special_layers"].add(words[at + 1])
    return design


# ============================================================================
# Settings of the flow
# ============================================================================
def read_settings(root, level, build):
    tcl = tkinter.Tcl()
    tcl.eval(f"set ::env(FLOW_HOME) {{{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}}}")
    tcl.eval(f"set build {{{build}}}")
    tcl.eval(f"cd {{{root}}}")
    tcl.eval("source flow/settings/platform.tcl")
    tcl.eval(f"source flow/settings/{level}.tcl")
    return tcl


def setting(tcl, name):
    try:
        return tcl.eval(f"set {name}")
    except tkinter.TclError as error:
        raise Miss(f"setting {name}: {error}")


# ============================================================================
# Checks
# ============================================================================
PENDING_FILE = "signoff/pending"
PENDING_PREFIX = "check_floorplan_"
# Figures that may stand on the pending list, by their level. A row's key is
# the prefix and the item, with no colon, because the sign-off command reads
# keys with colons as its own.
PENDING_ITEMS = {"register_file_reach": "mlse_top", "free_clock_reach": "mlse_tile", "tile_row_flop_reach": "mlse_tile"}


def read_pending(path):
    """Rows of the pending list that name an item of this check, as
    {item: reason}. A target that stays unmet after the attempts of its run
    record is listed there with its best figure and cause."""
    rows = {}
    if not os.path.isfile(path):
        return rows
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if not key.startswith(PENDING_PREFIX.rstrip("_")):
                continue
            item = key[len(PENDING_PREFIX):] if key.startswith(PENDING_PREFIX) else None
            if ":" in key or item not in PENDING_ITEMS:
                raise Miss(f"{path}: row {key} names no item of this check "
                           f"({', '.join(PENDING_PREFIX + name for name in PENDING_ITEMS)})")
            rows[item] = words[1].strip() if len(words) > 1 else ""
    return rows


class Report:
    """Figures of one level. A missed figure whose item is on the pending
    list is printed as OPEN and counted apart; a pending item that passes is
    a miss, since its row must then go."""

    def __init__(self, level="", pending=None):
        self.misses = 0
        self.open = 0
        self.level = level
        self.pending = {item: reason for item, reason in (pending or {}).items() if PENDING_ITEMS[item] == level}
        self.seen = set()

    def figure(self, label, value, ok=True, note="", item=None):
        if item is not None and PENDING_ITEMS.get(item) != self.level:
            raise Miss(f"figure {label!r} of {self.level} has item {item}, listed for {PENDING_ITEMS.get(item)}")
        listed = item in self.pending
        if item is not None:
            self.seen.add(item)
        mark = "ok  " if ok else "MISS"
        if not ok and listed:
            mark = "OPEN"
            note = f"{note}{'; ' if note else ''}pending: {PENDING_PREFIX}{item}"
        print(f"{mark} {label:<44} {value}{'  ' + note if note else ''}")
        if not ok and listed:
            self.open += 1
        elif not ok:
            self.misses += 1
        elif listed:
            print(f"MISS pending row {PENDING_PREFIX}{item} has nothing open under it")
            self.misses += 1

    def unmatched(self):
        for item in self.pending:
            if item not in self.seen:
                print(f"MISS pending row {PENDING_PREFIX}{item} names no figure that this run of the check gave")
                self.misses += 1


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise Miss(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def cell_box(design, masters, name):
    component = design["components"][name]
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise Miss(f"no LEF size for {component['master']}")
    if component["location"] is None:
        raise Miss(f"{unescape(name)} is not placed")
    units = design["units"]
    x, y = component["location"][0] / units, component["location"][1] / units
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_area(design, masters):
    units = design["units"]
    height = masters["site"]["size"][1]
    total = 0.0
    for x, y, count_x, count_y, step_x in design["rows"]:
        total += count_x * count_y * step_x / units * height
    return total


def utilization(design, masters):
    """Cells and taps over the rows, in percent, and the cell and block areas."""
    cells = taps = blocks = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(FILL_PREFIXES):
            continue
        width, height = masters[master]["size"]
        if masters[master]["block"]:
            blocks += width * height
        elif master.startswith(TAP_PREFIXES):
            taps += width * height
        else:
            cells += width * height
    rows = core_area(design, masters)
    if rows <= 0:
        raise Miss("DEF has no rows")
    return 100.0 * (cells + taps) / rows, cells, blocks


def check_utilization(report, design, masters, level, routed, def_file, global_route_def):
    percent, cells, blocks = utilization(design, masters)
    if level != "mlse_tile":
        report.figure("top utilization of its rows", f"{percent:.2f} %")
        report.figure("top cell area", f"{cells:.1f} um2")
        report.figure("tile area", f"{blocks:.1f} um2")
        return
    target = f"target {TILE_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}"
    if not routed:
        report.figure("tile utilization, cells and taps over core", f"{percent:.2f} %",
                      percent <= TILE_UTILIZATION + UTILIZATION_TOLERANCE,
                      f"at most {TILE_UTILIZATION + UTILIZATION_TOLERANCE:.0f} before routing")
        report.figure("cell area", f"{cells:.1f} um2")
        return

    # The global route's figure comes from the same layout's earlier stage,
    # so a stage written after the routed DEF is refused
    if not os.path.isfile(global_route_def):
        raise Miss(f"missing {global_route_def}")
    if os.path.getmtime(global_route_def) > os.path.getmtime(def_file):
        raise Miss(f"{global_route_def} is newer than {def_file}")
    early = read_def(global_route_def)
    for component in early["components"].values():
        if component["master"] not in masters:
            raise Miss(f"no LEF for {component['master']}")
    early_percent, early_cells, _ = utilization(early, masters)
    report.figure("tile utilization at global route", f"{early_percent:.2f} %",
                  abs(early_percent - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{target}, {early_cells:.1f} um2 of cells, {os.path.basename(global_route_def)}")
    report.figure("tile utilization, routed", f"{percent:.2f} %",
                  abs(percent - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE, target)
    report.figure("cell area", f"{cells:.1f} um2")


def check_bitslice(report, root, level, def_file, sites_file):
    try:
        sites = bitslice.read_sites(sites_file)
        units, components = bitslice.read_components(def_file)
        groups = bitslice.read_groups(root, level)
    except bitslice.Miss as error:
        raise Miss(str(error))
    placement = bitslice.placement_problems(sites, groups, units, components)
    problems = bitslice.site_list_problems(sites, groups) + [message for _, message in placement]
    placed = len(sites) - len({name for name, _ in placement if name is not None})
    report.figure("bit-sliced registers at their scripted sites", f"{placed} of {len(sites)}",
                  not problems, ", ".join(problems[:4]))


def edge_of(design, pin):
    llx, lly, urx, ury = design["die"]
    location = design["pins"][pin]["location"]
    if location is None:
        raise Miss(f"pin {unescape(pin)} is not placed")
    x, y = location
    distances = {"south": y - lly, "north": ury - y, "west": x - llx, "east": urx - x}
    return min(distances, key=distances.get), x / design["units"], y / design["units"]


def check_tile_pins(report, design):
    wrong = []
    for pin, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        bus, _ = bus_of(pin)
        expected = "south" if bus in SOUTH_PORTS_TILE else "north"
        edge, _, _ = edge_of(design, pin)
        if edge != expected:
            wrong.append(f"{unescape(pin)} on {edge}")
    count = sum(1 for entry in design["pins"].values() if entry["use"] not in ("POWER", "GROUND"))
    report.figure("tile pins on their edges", f"{count - len(wrong)} of {count}", not wrong,
                  ", ".join(wrong[:4]))

    supplies = {entry["layer"] for entry in design["pins"].values() if entry["use"] in ("POWER", "GROUND")}
    report.figure("tile supply pins", " ".join(sorted(supplies)) or "none",
                  supplies == {TILE_SUPPLY_LAYER}, f"on {TILE_SUPPLY_LAYER}")


def check_top_pins(report, design, tcl):
    wrong = []
    llx, lly, urx, ury = [value / design["units"] for value in design["die"]]
    middle = (llx + urx) / 2
    centre_width = float(setting(tcl, "centre_width"))
    streams = {}
    count = 0
    for pin, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        bus, bit = bus_of(pin)
        edge, x, y = edge_of(design, pin)
        if bus.startswith("sample_"):
            expected = "south"
            tile = bit // 16 if bus == "sample_data" else bit
            streams.setdefault(tile, []).append(x)
        elif bus.startswith("s_axi_") or bus == "irq":
            expected = "north"
        elif bus in NORTH_CENTRE_TOP:
            expected = "north"
            if abs(x - middle) > centre_width / 2:
                wrong.append(f"{bus} {x - middle:+.1f} um from the middle")
        elif bus.startswith("event_"):
            expected = "east"
        elif bus.startswith("scan_"):
            expected = "west"
        else:
            wrong.append(f"{unescape(pin)} has no edge")
            continue
        if edge != expected:
            wrong.append(f"{unescape(pin)} on {edge}")
    report.figure("top pins on their edges", f"{count - len(wrong)} of {count}", not wrong,
                  ", ".join(wrong[:4]))

    order = sorted(streams)
    interleaved = [f"{a}/{b}" for a, b in zip(order, order[1:]) if max(streams[a]) >= min(streams[b])]
    report.figure("sample streams in tile order", f"{len(order)} tiles", bool(order) and not interleaved,
                  ", ".join(interleaved[:4]))


def check_tiles(report, design, masters, tcl):
    pattern = setting(tcl, "tile_index_pattern")
    units = design["units"]
    tiles = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("block"):
            match = re.search(pattern, unescape(name))
            if not match:
                raise Miss(f"block {unescape(name)} has no tile index")
            tiles[int(match.group(1))] = (name, component)
    report.figure("tiles", str(len(tiles)), len(tiles) == TILE_COLUMNS * TILE_ROWS,
                  f"{TILE_ROWS} rows of {TILE_COLUMNS}")
    if not tiles:
        return []

    rotated = [f"{index} {component['orient']}" for index, (_, component) in tiles.items()
               if component["orient"] != "N" or component["status"] not in ("FIXED", "FIRM")]
    report.figure("tiles fixed in orientation R0", f"{len(tiles) - len(rotated)} of {len(tiles)}",
                  not rotated, ", ".join(rotated[:4]))

    boxes = {index: cell_box(design, masters, name) for index, (name, _) in tiles.items()}
    misplaced = []
    for index, box in boxes.items():
        column, row = index // 2, index % 2
        for other, other_box in boxes.items():
            other_column, other_row = other // 2, other % 2
            if other_column == column and other_row == row + 1 and not other_box[1] > box[1]:
                misplaced.append(f"{other} not north of {index}")
            if other_row == row and other_column == column + 1 and not other_box[0] > box[0]:
                misplaced.append(f"{other} not east of {index}")
            if other_column == column and abs(other_box[0] - box[0]) > 1e-3:
                misplaced.append(f"{other} out of column {column}")
            if other_row == row and abs(other_box[1] - box[1]) > 1e-3:
                misplaced.append(f"{other} out of row {row}")
    report.figure("tile k in column k/2, row k mod 2", "", not misplaced, ", ".join(misplaced[:4]))

    gaps = []
    for index, box in boxes.items():
        east = boxes.get(index + 2)
        north = boxes.get(index + 1) if index % 2 == 0 else None
        if east:
            gaps.append(east[0] - box[2])
        if north:
            gaps.append(north[1] - box[3])
    if gaps:
        report.figure("channels between tiles", f"{min(gaps):.3f} to {max(gaps):.3f} um",
                      0 < min(gaps) and max(gaps) <= CHANNEL_MAX, f"at most {CHANNEL_MAX:.0f} um")
    return list(boxes.values())


def check_keepouts(report, design, masters, tile_boxes, tcl):
    # Half a nanometre keeps cells that abut the halo out of the count
    halo = float(setting(tcl, "tile_halo")) - 0.0005
    inside = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Miss(f"no LEF for {component['master']}")
        if master["block"]:
            continue
        llx, lly, urx, ury = cell_box(design, masters, name)
        for tile in tile_boxes:
            if llx < tile[2] + halo and urx > tile[0] - halo and lly < tile[3] + halo and ury > tile[1] - halo:
                inside.append(unescape(name))
                break
    report.figure("cells clear of the tiles and their halo", f"{len(inside)} inside", not inside,
                  ", ".join(inside[:4]))


# ============================================================================
# Scan chains
# ============================================================================
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, entry in design["nets"].items():
            for instance, pin in entry["connections"]:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))
                    continue
                component = design["components"].get(instance)
                if component is None:
                    raise Miss(f"net {net} names unknown instance {instance}")
                direction = masters[component["master"]]["pins"].get(pin)
                if direction is None:
                    raise Miss(f"{component['master']} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def is_block(self, instance):
        return self.masters[self.master(instance)]["block"]

    def repeater(self, instance):
        """A cell with one signal input and one output, such as a buffer."""
        pins = self.masters[self.master(instance)]["pins"]
        signal = [pin for pin in pins if pin not in ("VDD", "VSS")]
        return len(signal) == 2 and not self.is_block(instance)

    def output_pin(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return next(pin for pin, direction in pins.items() if direction == "OUTPUT")

    def enable_gate(self, instance, pin):
        """Head of the other input of a two-input AND cell entered at pin, as
        the port name if no inverter or an even number lies on the way, or a
        description. None if the cell is no such gate."""
        if not SCAN_GATE.match(self.master(instance)):
            return None
        inputs = [other for other, direction in self.masters[self.master(instance)]["pins"].items()
                  if direction == "INPUT" and other not in ("VDD", "VSS")]
        if len(inputs) != 2 or pin not in inputs:
            return None
        other = next(name for name in inputs if name != pin)
        owner, head, inverters = self.source(instance, other)
        if owner is None:
            return f"{other} open"
        if owner == "PIN" and inverters % 2 == 0:
            return head
        where = head if owner == "PIN" else f"{unescape(owner)}/{head}"
        return f"{other} from {where}" + (" inverted" if inverters % 2 else "")

    def next_links(self, net):
        """Scan inputs, macro pins and ports that a net reaches through
        repeaters and AND gates enabled by scan_en, each with the gates that
        it passed."""
        found, pending, seen = [], [(net, ())], set()
        while pending:
            current, gates = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    if bus_of(pin)[0] == "scan_out":
                        found.append(("PIN", pin, gates))
                    continue
                if pin == "SI" or (self.is_block(instance) and bus_of(pin)[0] == "scan_in"):
                    found.append((instance, pin, gates))
                    continue
                passed = gates
                if not self.repeater(instance):
                    if self.enable_gate(instance, pin) != SCAN_ENABLE_PORT:
                        continue
                    passed = gates + (instance,)
                output = self.net_of.get((instance, self.output_pin(instance)))
                if output:
                    pending.append((output, passed))
        return found

    def trace(self, instance, pin):
        """Port or cell pin at the head of a pin's net, through repeaters and
        clock gates, with the clock gates passed and the inverters counted."""
        net = self.net_of.get((instance, pin))
        gates, inverters = [], 0
        for _ in range(200):
            if net is None:
                return None, gates, inverters
            driver = self.driver.get(net)
            if driver is None:
                return None, gates, inverters
            owner, pin = driver
            if owner == "PIN":
                return pin, gates, inverters
            master = self.master(owner)
            if master.startswith("ICG"):
                gates.append(owner)
                net = self.net_of.get((owner, "CLK"))
            elif self.repeater(owner):
                inputs = [p for p, d in self.masters[master]["pins"].items()
                          if d == "INPUT" and p not in ("VDD", "VSS")]
                inverters += master.startswith("INV")
                net = self.net_of.get((owner, inputs[0]))
            else:
                return f"{unescape(owner)}/{pin}", gates, inverters
        return None, gates, inverters

    def source(self, instance, pin):
        """Driver at the head of a pin's net through repeaters, with the
        inverters passed."""
        net = self.net_of.get((instance, pin))
        inverters = 0
        for _ in range(200):
            driver = self.driver.get(net) if net else None
            if driver is None:
                return None, None, inverters
            owner, pin = driver
            if owner == "PIN" or not self.repeater(owner):
                return owner, pin, inverters
            master = self.master(owner)
            inputs = [p for p, d in self.masters[master]["pins"].items() if d == "INPUT" and p not in ("VDD", "VSS")]
            inverters += master.startswith("INV")
            net = self.net_of.get((owner, inputs[0]))
        return None, None, inverters

    def clock_root(self, instance):
        """Port or block pin at the head of a register's clock net, through
        repeaters and clock gates."""
        return self.trace(instance, "CLK")[0]


def check_scan(report, design, netlist, level):
    """Traces every chain of the level; gives the chain of each flop, each
    chain's length and end, and each flop's scan neighbours (the flop or port
    ahead of its SI and after its output). At the top every chain passes
    exactly one AND gate enabled by scan_en, between its end and its
    scan_out, and the tile has none."""
    chains = []
    chain_of = {}
    neighbours = {}
    problems = []
    flops_on_chains = set()
    tile_links = 0
    gates_to_port = {}
    misplaced = []
    for pin in sorted(design["pins"], key=lambda name: bus_of(name)[1] or 0):
        bus, index = bus_of(pin)
        if bus != "scan_in":
            continue
        net = netlist.net_of.get(("PIN", pin))
        if net is None:
            problems.append(f"scan_in[{index}] is open")
            continue
        links = netlist.next_links(net)
        if level == "mlse_top" and len(links) == 1 and links[0][0] != "PIN" \
                and netlist.is_block(links[0][0]):
            # A tile's chain: its own scan_out of the same bit must come back
            # to this chain's scan_out
            tile, tile_pin, gates = links[0]
            misplaced += [f"{unescape(gate)} ahead of {unescape(tile)}/{tile_pin}" for gate in gates]
            _, bit = bus_of(tile_pin)
            back = netlist.net_of.get((tile, f"scan_out[{bit}]"))
            returns = netlist.next_links(back) if back else []
            if bus_of(tile_pin)[0] != "scan_in" or [link[:2] for link in returns] != [("PIN", f"scan_out[{index}]")]:
                problems.append(f"scan_in[{index}] enters {unescape(tile)}/{tile_pin} "
                                f"but does not return to scan_out[{index}]")
            else:
                gates_to_port[index] = returns[0][2]
            tile_links += 1
            continue
        length, clocks = 0, set()
        end = None
        previous = ("PIN", pin)
        for _ in range(CHAIN_MAX * 10):
            if len(links) != 1:
                problems.append(f"scan_in[{index}]: link {length} reaches {len(links)} scan inputs")
                break
            instance, link_pin, gates = links[0]
            if previous[0] != "PIN":
                neighbours[previous[0]][1] = (instance, link_pin)
            if instance == "PIN":
                end = link_pin
                gates_to_port[bus_of(link_pin)[1]] = gates
                break
            misplaced += [f"{unescape(gate)} ahead of {unescape(instance)}/{link_pin}" for gate in gates]
            if netlist.is_block(instance):
                problems.append(f"scan_in[{index}] enters block {unescape(instance)} after {length} flops")
                break
            if instance in flops_on_chains:
                problems.append(f"scan_in[{index}] meets {unescape(instance)} twice")
                break
            flops_on_chains.add(instance)
            chain_of[instance] = index
            neighbours[instance] = [previous, None]
            previous = (instance, "SI")
            length += 1
            clocks.add(netlist.clock_root(instance))
            output = netlist.net_of.get((instance, "QN"))
            links = netlist.next_links(output) if output else []
        chains.append((index, length, end, clocks))

    expected_chains = TILE_CHAINS if level == "mlse_tile" else TOP_CHAINS
    report.figure("scan chains of this level", str(len(chains)), len(chains) == expected_chains,
                  f"{expected_chains} expected")
    if level == "mlse_top":
        report.figure("scan chains through tiles", str(tile_links))
    if chains:
        lengths = [length for _, length, _, _ in chains]
        report.figure("scan chain lengths", f"{min(lengths)} to {max(lengths)} flops",
                      max(lengths) <= CHAIN_MAX and min(lengths) > 0, f"at most {CHAIN_MAX}")
    ends = [f"scan_in[{index}] ends at {unescape(end) if end else 'nothing'}" for index, _, end, _ in chains
            if end is None or bus_of(end) != ("scan_out", index)]
    report.figure("scan chains end at their own scan_out", f"{len(chains) - len(ends)} of {len(chains)}",
                  not ends, ", ".join(ends[:3]))
    mixed = [f"scan_in[{index}]: {sorted(str(c) for c in clocks)}" for index, _, _, clocks in chains
             if len(clocks) != 1 or None in clocks]
    report.figure("scan chains within one clock domain", f"{len(chains) - len(mixed)} of {len(chains)}",
                  not mixed, ", ".join(mixed[:2]))
    if level == "mlse_top":
        check_scan_gates(report, design, netlist, gates_to_port)
    else:
        misplaced += [f"{unescape(gate)} ahead of scan_out[{index}]" for index, gates in gates_to_port.items()
                      for gate in gates]
    for gate in misplaced:
        problems.append(f"scan_en gate {gate}, " + ("only the scan outputs take one" if level == "mlse_top"
                                                     else "none at this level"))

    swapped = [name for name, component in design["components"].items()
               if component["master"].startswith("SDFH")]
    unchained = [unescape(name) for name in swapped if name not in flops_on_chains]
    report.figure("scan flops on a chain", f"{len(swapped) - len(unchained)} of {len(swapped)}",
                  not unchained, ", ".join(unchained[:3]))
    for problem in problems:
        report.figure("scan chain trace", problem, False)
    return (chain_of, {index: (length, end) for index, length, end, _ in chains}, neighbours,
            {index: clocks for index, _, _, clocks in chains})


def check_scan_gates(report, design, netlist, gates_to_port):
    """Exactly one AND gate enabled by scan_en on the way from each chain's
    end to its scan_out, and no such gate elsewhere. The func mode's quiet
    scan outputs rest on these gates."""
    ports = sorted(bus_of(pin)[1] for pin in design["pins"] if bus_of(pin)[0] == "scan_out")

    def driver(instance, pin):
        owner, head, inverters = netlist.source(instance, pin)
        if owner is None:
            return "nothing"
        name = head if owner == "PIN" else f"{unescape(owner)}/{head}"
        return name + (" inverted" if inverters % 2 else "")

    ungated = []
    for index in ports:
        gates = gates_to_port.get(index)
        if gates is not None and len(gates) == 1:
            continue
        note = f"{len(gates)} gates" if gates is not None else "no chain"
        owner, head, _ = netlist.source("PIN", f"scan_out[{index}]")
        route = f"route from {driver('PIN', f'scan_out[{index}]')}"
        if owner not in (None, "PIN") and SCAN_GATE.match(netlist.master(owner)):
            inputs = [pin for pin, direction in netlist.masters[netlist.master(owner)]["pins"].items()
                      if direction == "INPUT" and pin not in ("VDD", "VSS")]
            route += " with " + ", ".join(f"{pin} from {driver(owner, pin)}" for pin in inputs)
        ungated.append(f"scan_out[{index}] {note}, {route}")
    report.figure("scan outputs gated by scan_en", f"{len(ports) - len(ungated)} of {len(ports)}",
                  bool(ports) and not ungated, "; ".join(ungated[:3]))

    on_chains = {gate for gates in gates_to_port.values() for gate in gates}
    stray = []
    for name, component in design["components"].items():
        if name in on_chains or not SCAN_GATE.match(component["master"]):
            continue
        pins = [pin for pin, direction in netlist.masters[component["master"]]["pins"].items()
                if direction == "INPUT" and pin not in ("VDD", "VSS")]
        if any(netlist.enable_gate(name, pin) == SCAN_ENABLE_PORT for pin in pins):
            stray.append(unescape(name))
    report.figure("scan_en gates off the scan output routes", str(len(stray)), not stray, ", ".join(sorted(stray)[:3]))


# ============================================================================
# Spare cells
# ============================================================================
SPARE_COLUMNS = ("instance", "cell", "x_um", "y_um", "island", "centre_x_um", "centre_y_um")


def read_spare_list(path):
    """Site, island and island centre of every spare cell, as the placement
    stage listed them."""
    if not os.path.isfile(path):
        raise Miss(f"missing {path}")
    cells = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != SPARE_COLUMNS:
            raise Miss(f"{path}: columns {header}, expected {list(SPARE_COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                name, cell, x, y, island, centre_x, centre_y = row
                entry = {"cell": cell, "site": (float(x), float(y)), "island": island,
                         "centre": (float(centre_x), float(centre_y))}
            except ValueError:
                raise Miss(f"{path} line {line}: cannot read {row}")
            if name in cells:
                raise Miss(f"{path} line {line}: {name} listed twice")
            cells[name] = entry
    if not cells:
        raise Miss(f"{path} lists no spare cell")
    return cells


USED_COLUMNS = ("instance", "cell", "becomes")


def read_used_list(path):
    """Spare cells that a metal-only change used, with their masters."""
    if not os.path.isfile(path):
        raise Miss(f"missing {path}")
    cells = {}
    with open(path, newline="") as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != USED_COLUMNS:
            raise Miss(f"{path}: columns {header}, expected {list(USED_COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(USED_COLUMNS) or not row[0] or not row[1]:
                raise Miss(f"{path} line {line}: cannot read {row}")
            name, cell, becomes = row
            if name in cells:
                raise Miss(f"{path} line {line}: {name} listed twice")
            cells[name] = {"cell": cell, "becomes": becomes}
    if not cells:
        raise Miss(f"{path} lists no spare cell")
    return cells


def spare_settings(tcl):
    """Islands of the level's grids, named column_row, the islands of the
    last grid (the top's band), the cells tied high and the number of band
    islands that hold a flop on axi_clk."""
    island = tcl.splitlist(setting(tcl, "spare_island"))
    cells = {island[at]: int(island[at + 1]) for at in range(0, len(island), 2)}
    if cells != SPARE_ISLAND or setting(tcl, "spare_suffix") != SPARE_SUFFIX:
        raise Miss(f"the settings' island {cells} of {setting(tcl, 'spare_suffix')} "
                   f"is not the specification's {SPARE_ISLAND} of {SPARE_SUFFIX}")
    islands, band, first_row = [], [], 0
    for grid in tcl.splitlist(setting(tcl, "spare_grids")):
        columns, rows = (int(value) for value in tcl.splitlist(grid))
        band = [f"{column}_{first_row + row}" for row in range(rows) for column in range(columns)]
        islands += band
        first_row += rows
    if not islands:
        raise Miss("the settings give no spare island")
    axi_flops = int(setting(tcl, "spare_axi_flops")) if tcl.eval("info exists spare_axi_flops") == "1" else 0
    return islands, band, set(tcl.splitlist(setting(tcl, "spare_tied_high"))), axi_flops


def row_areas(design, masters):
    """Row boxes in um, rows that abut with the same span joined."""
    units = design["units"]
    height = masters["site"]["size"][1]
    boxes = sorted((x / units, x / units + count_x * step_x / units, y / units, y / units + count_y * height)
                   for x, y, count_x, count_y, step_x in design["rows"])
    areas = []
    for left, right, bottom, top in boxes:
        last = areas[-1] if areas else None
        if last and abs(last[0] - left) < 1e-6 and abs(last[2] - right) < 1e-6 and abs(last[3] - bottom) < 1e-6:
            last[3] = top
        else:
            areas.append([left, bottom, right, top])
    if not areas:
        raise Miss("DEF has no rows")
    return areas


def farthest_row_point(areas, centres):
    """Largest Manhattan distance from a point of the areas to its nearest
    centre: the worst point found and an upper bound within the tolerance.
    Boxes are split, the one with the highest bound first."""
    def nearest(x, y):
        return min(abs(x - cx) + abs(y - cy) for cx, cy in centres)

    def bound(box):
        left, bottom, right, top = box
        return min(max(abs(cx - left), abs(cx - right)) + max(abs(cy - bottom), abs(cy - top))
                   for cx, cy in centres)

    worst, worst_at = -1.0, None
    pending = [(-bound(area), tuple(area)) for area in areas]
    heapq.heapify(pending)
    while pending:
        upper, box = heapq.heappop(pending)
        upper = -upper
        if upper <= worst + REACH_TOLERANCE:
            return worst, worst_at, upper
        left, bottom, right, top = box
        for x, y in ((left, bottom), (left, top), (right, bottom), (right, top),
                     ((left + right) / 2, (bottom + top) / 2)):
            distance = nearest(x, y)
            if distance > worst:
                worst, worst_at = distance, (x, y)
        if right - left >= top - bottom:
            middle = (left + right) / 2
            halves = ((left, bottom, middle, top), (middle, bottom, right, top))
        else:
            middle = (bottom + top) / 2
            halves = ((left, bottom, right, middle), (left, middle, right, top))
        for half in halves:
            heapq.heappush(pending, (-bound(half), half))
    return worst, worst_at, max(worst, 0.0)


def clk_flop(island):
    return f"spare_{island}_{SPARE_FLOP}_0"


def axi_flop(island):
    return f"spare_{island}_{SPARE_FLOP}_1"


def cell_centre(design, masters, instance):
    llx, lly, urx, ury = cell_box(design, masters, instance)
    return (llx + urx) / 2, (lly + ury) / 2


def check_spare_cells(report, design, masters, netlist, tcl, level, chain_of, chains, neighbours, chain_clocks,
                      list_file, used_file=None):
    islands, band, tied_high, axi_count = spare_settings(tcl)
    listed = read_spare_list(list_file)
    used = read_used_list(used_file) if used_file else {}
    units = design["units"]

    # Names and masters
    expected = {}
    for island in islands:
        for cell, count in SPARE_ISLAND.items():
            for index in range(count):
                expected[f"spare_{island}_{cell}_{index}"] = (island, cell)
    present = {unescape(name): name for name in design["components"] if unescape(name).startswith("spare_")}
    own_sites = {name: present.pop(name) for name in list(present) if OWN_SITE_FLOP.match(name)}
    axi_islands = [island for island in band if axi_flop(island) in present or axi_flop(island) in listed] \
        if axi_count else []
    for island in axi_islands:
        expected[axi_flop(island)] = (island, SPARE_FLOP)
    problems = [f"{unescape(name)} twice in the DEF" for name in design["duplicates"]
                if unescape(name).startswith("spare_")]
    problems += [f"{name} is no island's cell" for name in sorted(set(present) - set(expected))]
    found = {}
    for name, (island, cell) in expected.items():
        if name not in present:
            problems.append(f"{name} missing")
            continue
        master = design["components"][present[name]]["master"]
        if master != cell + SPARE_SUFFIX:
            problems.append(f"{name} is a {master}")
            continue
        found[name] = present[name]
    complete = [island for island in islands
                if all(found.get(name) for name, (owner, _) in expected.items() if owner == island)]
    grids = " ".join("x".join(tcl.splitlist(grid)) for grid in tcl.splitlist(setting(tcl, "spare_grids")))
    report.figure("spare islands complete", f"{len(complete)} of {len(islands)}",
                  len(complete) == len(islands), f"grids {grids}")
    if axi_count:
        report.figure(f"band islands with a flop on {AXI_CLOCK_PORT}", str(len(axi_islands)),
                      len(axi_islands) == axi_count,
                      f"{axi_count} expected" + (f": {' '.join(axi_islands)}" if axi_islands else ""))
    total = len(islands) * sum(SPARE_ISLAND.values()) + axi_count
    if len(axi_islands) < axi_count:
        problems.append(f"{axi_count - len(axi_islands)} {AXI_CLOCK_PORT} flops missing")
    report.figure("spare cells by name and master", f"{len(found)} of {total}",
                  not problems and len(found) == total, ", ".join(problems[:4]))
    if used_file:
        check_used(report, design, netlist, expected, found, used)

    # Sites of the placement's list, fixed
    problems = [f"{name} listed, not an island's cell" for name in sorted(set(listed) - set(expected))
                if not OWN_SITE_FLOP.match(name)]
    placed = 0
    boxes = {}
    for name, (island, cell) in expected.items():
        entry = listed.get(name)
        if entry is None:
            problems.append(f"{name} not listed")
            continue
        if entry["cell"] != cell or entry["island"] != island:
            problems.append(f"{name} listed as {entry['cell']} of island {entry['island']}")
            continue
        if name not in found:
            continue
        component = design["components"][found[name]]
        if island not in axi_islands or name != axi_flop(island):
            boxes.setdefault(island, []).append(cell_box(design, masters, found[name]))
        x, y = component["location"][0] / units, component["location"][1] / units
        if abs(x - entry["site"][0]) > 5e-4 or abs(y - entry["site"][1]) > 5e-4:
            problems.append(f"{name} at ({x:.3f}, {y:.3f}), listed at "
                            f"({entry['site'][0]:.3f}, {entry['site'][1]:.3f})")
        elif component["status"] != "FIXED":
            problems.append(f"{name} is {component['status'] or 'unplaced'}")
        else:
            placed += 1

    # An island's centre is that of its own 13 cells, so the axi_clk flop
    # added at a row's end leaves the centre where the spare stage put it
    centres = {}
    for island, cell_boxes in boxes.items():
        centre = ((min(box[0] for box in cell_boxes) + max(box[2] for box in cell_boxes)) / 2,
                  (min(box[1] for box in cell_boxes) + max(box[3] for box in cell_boxes)) / 2)
        centres[island] = centre
        listed_centres = {listed[name]["centre"] for name, (owner, _) in expected.items()
                          if owner == island and name in listed}
        if any(abs(centre[0] - cx) > 5e-4 or abs(centre[1] - cy) > 5e-4 for cx, cy in listed_centres):
            problems.append(f"island {island} centred at ({centre[0]:.3f}, {centre[1]:.3f}), "
                            f"listed at {sorted(listed_centres)}")
    ends = []
    for island in axi_islands:
        if axi_flop(island) not in found or island not in boxes:
            continue
        llx, lly, urx, ury = cell_box(design, masters, found[axi_flop(island)])
        row = [box for box in boxes[island] if abs(box[1] - lly) < 5e-4]
        west = [llx - box[2] for box in row if box[2] <= llx + 5e-4]
        east = [box[0] - urx for box in row if box[0] >= urx - 5e-4]
        if not row or len(row) not in (len(west), len(east)):
            problems.append(f"{axi_flop(island)} not at an end of a row of its island")
        elif min(west or east) > 5e-4:
            problems.append(f"{axi_flop(island)} {min(west or east):.3f} um off its island's row")
        else:
            ends.append(f"{axi_flop(island)} at the {'east' if west else 'west'} end of a row")
    report.figure("spare cells at their listed sites, fixed", f"{placed} of {len(expected)}",
                  not problems and placed == len(expected), ", ".join(problems[:3] or ends))

    # Ties and open outputs. A flop on a site of its own takes its D from the
    # low net of the island that it is listed with.
    own_islands = {own_sites[name]: listed[name]["island"] for name in own_sites if name in listed}
    tie_problems, open_problems = [], []
    changed = set()
    inputs = tied = outputs = open_outputs = 0
    for island in islands:
        members = {found[name] for name, (owner, _) in expected.items() if owner == island and name in found}
        ties = {}
        for tie_level, cell in TIE_CELLS.items():
            net = f"spare_{island}_{tie_level}"
            if f"spare_{island}_{cell}_0" in used:
                continue
            tie = found.get(f"spare_{island}_{cell}_0")
            driver = netlist.driver.get(net)
            if net not in design["nets"]:
                tie_problems.append(f"no net {net}")
            elif tie is None or driver != (tie, netlist.output_pin(tie)):
                tie_problems.append(f"{net} driven by {'/'.join(driver) if driver else 'nothing'}")
            else:
                ties[tie_level] = net
            foreign = [f"{unescape(instance)}/{pin}" for instance, pin in netlist.loads.get(net, [])
                       if instance not in members and unescape(instance) not in used
                       and not (tie_level == "low" and pin == "D" and own_islands.get(instance) == island)]
            if foreign:
                tie_problems.append(f"{net} reaches {', '.join(foreign[:2])} outside its island")
        for name, (owner, cell) in expected.items():
            if owner != island or name not in found or cell in (SPARE_FLOP, "TIELOx1", "TIEHIx1") \
                    or name in used:
                continue
            instance = found[name]
            tie_level = "high" if cell in tied_high else "low"
            for pin, direction in masters[design["components"][instance]["master"]]["pins"].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = netlist.net_of.get((instance, pin))
                if direction == "INPUT":
                    inputs += 1
                    wanted = f"spare_{island}_{tie_level}"
                    if net is None:
                        tie_problems.append(f"{name}/{pin} is open")
                        changed.add(name)
                    elif net != wanted:
                        tie_problems.append(f"{name}/{pin} on {unescape(net)}, not {wanted}")
                        changed.add(name)
                    elif ties.get(tie_level) == net:
                        tied += 1
                    elif f"spare_{island}_{TIE_CELLS[tie_level]}_0" in used:
                        tie_problems.append(f"{name}/{pin} on {wanted}, whose tie cell is used")
                elif direction == "OUTPUT":
                    outputs += 1
                    loads = netlist.loads.get(net, []) if net else []
                    if loads:
                        open_problems.append(f"{name}/{pin} drives {len(loads)} loads on {unescape(net)}")
                        changed.add(name)
                    else:
                        open_outputs += 1
    report.figure("spare gate inputs on their island's tie", f"{tied} of {inputs}",
                  not tie_problems and tied == inputs, ", ".join(tie_problems[:3]))
    report.figure("spare gate outputs open", f"{open_outputs} of {outputs}",
                  not open_problems and open_outputs == outputs, ", ".join(open_problems[:3]))

    # Flops: data, scan enable, clock and chain
    # In the top the band's flops take the free-running clk, those of the
    # channel and the strip (far flops) clk behind their column's gate, and
    # the register file's extra flops axi_clk
    roles = {}
    for island in islands:
        roles[clk_flop(island)] = (island, "tile" if level == "mlse_tile" else "band" if island in band else "far")
    for island in axi_islands:
        roles[axi_flop(island)] = (island, "axi")
    flops = {name: found.get(name) for name in roles}
    data, enable, chained = [], [], []
    clocks = {}
    used_clocks, used_clock_problems = [], []
    for name, flop in flops.items():
        if flop is None:
            continue
        island, _ = roles[name]
        net = netlist.net_of.get((flop, "D"))
        if name not in used and net != f"spare_{island}_low":
            data.append(f"{name}/D on {unescape(net) if net else 'nothing'}")
            changed.add(name)
        root, passed, inverters = netlist.trace(flop, "SE")
        if root != SCAN_ENABLE_PORT or passed or inverters % 2:
            enable.append(f"{name}/SE from {root}" + (f" through {len(passed)} gates" if passed else "")
                          + (" inverted" if inverters % 2 else ""))
        root, passed, inverters = netlist.trace(flop, "CLK")
        if name in used:
            # A used flop is a register of the change, with a D and a clock
            # of its own, but it stays on scan_en and on its chain
            through = ", ".join(unescape(gate) for gate in passed) or "no gate"
            used_clocks.append(f"{name} on {root} through {through}")
            if root not in design["pins"] or inverters % 2:
                used_clock_problems.append(f"{name}/CLK from {root}" + (" inverted" if inverters % 2 else ""))
        else:
            clocks[name] = (root, passed, inverters)
        index = chain_of.get(flop)
        if index is None:
            chained.append(f"{name} on no chain")
            continue
        length, end = chains[index]
        if end is None or bus_of(end) != ("scan_out", index) or length > CHAIN_MAX:
            chained.append(f"{name} on scan_in[{index}] of {length} flops to {unescape(end) if end else 'nothing'}")
    count = sum(1 for flop in flops.values() if flop)
    free = sum(1 for name, flop in flops.items() if flop and name not in used)
    if used_file:
        report.figure("spare flops free", f"{free} of {len(flops)}", True, f"{count - free} used")
        report.figure("used spare flops clocked from a port", f"{count - free - len(used_clock_problems)} "
                      f"of {count - free}", not used_clock_problems,
                      ", ".join(used_clock_problems[:3] or used_clocks))
        label = "free flops"
    else:
        label = "spare flops"
    kept = len(flops) - (count - free)
    report.figure(f"{label} with D on the island's low net", f"{free - len(data)} of {kept}",
                  not data and count == len(flops), ", ".join(data[:3]))
    report.figure("spare flops with SE from scan_en", f"{count - len(enable)} of {len(flops)}",
                  not enable and count == len(flops), ", ".join(enable[:3]))
    if level == "mlse_tile":
        changed |= check_tile_spare_clocks(report, design, clocks, kept, label)
    else:
        changed |= check_top_spare_clocks(report, design, netlist, roles, flops, clocks, used, axi_count)
    report.figure("spare flops on chains to their scan_out", f"{count - len(chained)} of {len(flops)}",
                  not chained and count == len(flops), ", ".join(chained[:3]))
    if used_file:
        report.figure("spare cells changed but not listed as used", str(len(changed)), not changed,
                      ", ".join(f"{name} is not in {os.path.basename(used_file)}" for name in sorted(changed)[:4]))
    own_right, own_gated = check_own_site_flops(report, design, masters, netlist, tcl, level, islands, listed,
                                                own_sites, chain_of, chains, neighbours, chain_clocks)

    # Reach from the rows, on the islands' centres in the DEF
    if not centres:
        raise Miss("no spare island placed")
    areas = row_areas(design, masters)
    worst, worst_at, upper = farthest_row_point(areas, list(centres.values()))
    report.figure("farthest row point from an island centre", f"{worst:.3f} um",
                  upper <= SPARE_REACH and len(centres) == len(islands),
                  f"at ({worst_at[0]:.3f}, {worst_at[1]:.3f}), bound {upper:.3f}, "
                  f"at most {SPARE_REACH:.0f} um, {len(centres)} centres")

    # Reach of each clock's free flops, on the flops' own centres. A flop
    # counts for the clock that its pin traces to, whatever its name says.
    flop_centres = {name: cell_centre(design, masters, flop) for name, flop in flops.items() if flop}
    free_clk = {name: flop_centres[name] for name in clocks if clocks[name][0] == CLOCK_PORT}
    # A change that takes a flop takes its reach, so on a changed layout
    # (--used) the reach of each clock is reported and the lost points listed
    if level == "mlse_tile":
        title = f"farthest row point from a {CLOCK_PORT} spare flop"
        held = "reported after a change" if used_file else f"at most {SPARE_REACH:.0f} um"
        reach = list(free_clk.values()) + list(own_right.values())
        if reach:
            worst, worst_at, upper = farthest_row_point(areas, reach)
            report.figure(title, f"{worst:.3f} um", upper <= SPARE_REACH or bool(used_file),
                          f"at ({worst_at[0]:.3f}, {worst_at[1]:.3f}), bound {upper:.3f}, {held}, "
                          f"{len(free_clk)} behind the root gate, {len(own_right)} on the free clock",
                          item="tile_row_flop_reach")
        else:
            report.figure(title, "none free", False, item="tile_row_flop_reach")
        check_free_clock_reach(report, design, masters, netlist, own_right)
    if level == "mlse_top":
        title = f"farthest row point from a free {CLOCK_PORT} spare flop"
        held = "reported after a change" if used_file else f"at most {SPARE_REACH:.0f} um"
        if free_clk:
            worst, worst_at, upper = farthest_row_point(areas, list(free_clk.values()))
            report.figure(title, f"{worst:.3f} um", upper <= SPARE_REACH or bool(used_file),
                          f"at ({worst_at[0]:.3f}, {worst_at[1]:.3f}), bound {upper:.3f}, "
                          f"{held}, {len(free_clk)} flops")
        else:
            report.figure(title, "none free", False)
        free_axi = {name: flop_centres[name] for name in clocks if clocks[name][0] == AXI_CLOCK_PORT}
        check_register_file_reach(report, design, masters, free_axi, own_right, len(own_gated), bool(used_file))
    if used_file:
        before = {name: centre for name, centre in flop_centres.items() if roles[name][1] != "axi"}
        check_lost_reach(report, design, masters, before, free_clk, roles)


def check_tile_spare_clocks(report, design, clocks, kept, label):
    """Every free flop of the tile on clk behind the root gate alone."""
    gates = [name for name, component in design["components"].items() if component["master"].startswith("ICG")]
    if len(gates) != 1:
        raise Miss(f"{len(gates)} clock gates in the tile, the root gate expected alone")
    wrong = {}
    for name, (root, passed, inverters) in clocks.items():
        if root != CLOCK_PORT or passed != gates or inverters % 2:
            through = ", ".join(unescape(gate) for gate in passed) or "no gate"
            wrong[name] = f"{name}/CLK from {root} through {through}" + (" inverted" if inverters % 2 else "")
    report.figure(f"{label} on {CLOCK_PORT} behind the root gate", f"{len(clocks) - len(wrong)} of {kept}",
                  not wrong and len(clocks) == kept, ", ".join(list(wrong.values())[:3]) or unescape(gates[0]))
    return set(wrong)


def check_top_spare_clocks(report, design, netlist, roles, flops, clocks, used, axi_count):
    """Clock of each free flop of the top by its role. Before the clock tree
    every flop hangs on its port's net. After it the far flops pass exactly
    one far gate, whose enable and test enable are judged as well."""
    far_gates = {}
    for name in design["components"]:
        match = FAR_GATE.match(unescape(name))
        if match:
            far_gates[name] = int(match.group(1))
    port_nets = {port: netlist.net_of.get(("PIN", port)) for port in (CLOCK_PORT, AXI_CLOCK_PORT)}
    if None in port_nets.values():
        raise Miss(f"no net on the {CLOCK_PORT} or {AXI_CLOCK_PORT} port")
    buffered = [port for port, net in port_nets.items()
                if any(instance != "PIN" and netlist.repeater(instance) for instance, _ in netlist.loads.get(net, []))]
    built = bool(far_gates or buffered)
    report.figure("spare flop clocks judged", "after the clock tree" if built else "before the clock tree", True,
                  f"{len(far_gates)} far gates, "
                  + (f"buffers on {' and '.join(buffered)}" if buffered else "no buffer on the clock ports"))

    wrong = {}
    for name, (root, passed, inverters) in clocks.items():
        role = roles[name][1]
        port = AXI_CLOCK_PORT if role == "axi" else CLOCK_PORT
        if not built:
            net = netlist.net_of.get((flops[name], "CLK"))
            if net != port_nets[port]:
                wrong[name] = f"{name}/CLK on {unescape(net) if net else 'nothing'}"
            continue
        if role == "far":
            right = len(passed) == 1 and FAR_GATE.match(unescape(passed[0]))
        else:
            right = not passed
        if root != port or not right or inverters % 2:
            through = ", ".join(unescape(gate) for gate in passed) or "no gate"
            wrong[name] = f"{name}/CLK from {root} through {through}" + (" inverted" if inverters % 2 else "")

    if built:
        rules = {"band": f"on {CLOCK_PORT} with no clock gate", "far": f"on {CLOCK_PORT} behind one far gate",
                 "axi": f"on {AXI_CLOCK_PORT} with no clock gate"}
    else:
        rules = {"band": f"on the {CLOCK_PORT} port's net", "far": f"on the {CLOCK_PORT} port's net",
                 "axi": f"on the {AXI_CLOCK_PORT} port's net"}
    titles = {"band": "band", "far": "far", "axi": "register file"}
    for role, rule in rules.items():
        names = [name for name, (_, owner_role) in roles.items() if owner_role == role and name not in used]
        wanted = len(names)
        if role == "axi":
            wanted = axi_count - sum(1 for name in used if name in roles and roles[name][1] == "axi")
        misses = [wrong[name] for name in names if name in wrong]
        right = sum(1 for name in names if name in clocks) - len(misses)
        gates = {unescape(clocks[name][1][0]) for name in names if built and role == "far"
                 and name in clocks and clocks[name][1]}
        report.figure(f"{'free ' if used else ''}{titles[role]} spare flops {rule}", f"{right} of {wanted}",
                      not misses and right == wanted, ", ".join(misses[:3]) or (f"{len(gates)} gates" if gates else ""))

    # Enables of the far gates
    if built:
        problems, faulty = [], set()
        for gate, column in sorted(far_gates.items(), key=lambda item: item[1]):
            name = unescape(gate)
            master = design["components"][gate]["master"]
            known = len(problems)
            if not master.startswith("ICG"):
                problems.append(f"{name} is a {master}")
            else:
                owner, pin, inverters = netlist.source(gate, "ENA")
                if owner is None:
                    problems.append(f"{name}/ENA is open")
                elif owner == "PIN":
                    problems.append(f"{name}/ENA from port {unescape(pin)}")
                elif netlist.master(owner).startswith(TIE_PREFIX):
                    problems.append(f"{name}/ENA on tie cell {unescape(owner)}")
                else:
                    match = COLUMN_RESET.match(unescape(owner))
                    if not match or int(match.group(1)) != column or pin != "QN" \
                            or "CLK" not in netlist.masters[netlist.master(owner)]["pins"]:
                        problems.append(f"{name}/ENA from {unescape(owner)}/{pin}, "
                                        f"not QN of u_fanout.column_reset_n[{column}]")
                    elif inverters % 2:
                        problems.append(f"{name}/ENA from {unescape(owner)}/{pin} inverted")
                owner, pin, inverters = netlist.source(gate, "SE")
                if owner is None:
                    problems.append(f"{name}/SE is open")
                elif owner != "PIN" and netlist.master(owner).startswith(TIE_PREFIX):
                    problems.append(f"{name}/SE on tie cell {unescape(owner)}")
                elif owner != "PIN" or pin != SCAN_ENABLE_PORT or inverters % 2:
                    problems.append(f"{name}/SE from {unescape(owner)}/{pin}" + (" inverted" if inverters % 2 else ""))
            if len(problems) > known:
                faulty.add(gate)
        far = any(role == "far" for _, role in roles.values())
        columns = " ".join(str(column) for column in sorted(far_gates.values())) or "none"
        report.figure("far gates on column reset QN and scan_en", f"{len(far_gates) - len(faulty)} of "
                      f"{len(far_gates)}", not problems and (bool(far_gates) or not far),
                      ", ".join(problems[:3]) or f"columns {columns}")
    return set(wrong)


def check_register_file_reach(report, design, masters, island_flops, own_flops, gated=0, reported=False):
    """Distance from every placed cell of the register file to the nearest
    free axi_clk spare flop, centre to centre. A spare_axi_* flop counts on
    free-running axi_clk or behind the spare gate. The flops of release 2.0's
    band islands count while the settings still give them. After a change it
    is reported only."""
    cells = [(unescape(name), cell_centre(design, masters, name)) for name, component in design["components"].items()
             if unescape(name).startswith(REGISTER_FILE) and component["location"] is not None]
    if not cells:
        raise Miss(f"no placed cell of {REGISTER_FILE}*")
    label = f"farthest {REGISTER_FILE}* cell from a free {AXI_CLOCK_PORT} flop"
    flops = list(island_flops.values()) + list(own_flops.values())
    counts = f"{len(own_flops)} spare_axi_* ({gated} behind {AXI_SPARE_GATE}) and {len(island_flops)} island flops"
    if not flops:
        report.figure(label, "none free", False, f"{len(cells)} of {len(cells)} cells beyond {SPARE_REACH:.0f} um, "
                      f"{counts}", item="register_file_reach")
        return
    distances = [(min(abs(x - fx) + abs(y - fy) for fx, fy in flops), name, (x, y)) for name, (x, y) in cells]
    worst, name, (x, y) = max(distances)
    beyond = sum(1 for distance, _, _ in distances if distance > SPARE_REACH)
    report.figure(label, f"{worst:.3f} um", not beyond or reported,
                  f"{name} at ({x:.3f}, {y:.3f}), {beyond} of {len(cells)} cells beyond "
                  f"{SPARE_REACH:.0f} um, {counts}{', reported after a change' if reported else ''}",
                  item="register_file_reach")


def check_own_site_flops(report, design, masters, netlist, tcl, level, islands, listed, own_sites, chain_of,
                         chains, neighbours, chain_clocks):
    """Spare flops on sites of their own: in the tile spare_free_<n> on the
    free clock ahead of the root gate, in the top spare_axi_<n> on axi_clk,
    free-running or behind the spare gate. Gives the centre of each flop
    whose clock is right, and the names of those behind the gate."""
    kind = OWN_SITE_KIND[level]
    port = CLOCK_PORT if kind == "free" else AXI_CLOCK_PORT
    label = f"spare_{kind}_* flops"
    units = design["units"]
    names = sorted(set(own_sites) | {name for name in listed if OWN_SITE_FLOP.match(name)},
                   key=lambda name: (OWN_SITE_FLOP.match(name).group(1), int(OWN_SITE_FLOP.match(name).group(2))))

    # Sites of the placement's list, fixed
    problems, placed, flops = [], 0, {}
    for name in names:
        if OWN_SITE_FLOP.match(name).group(1) != kind:
            problems.append(f"{name} in {level}, which takes spare_{kind}_* flops")
            continue
        instance, entry = own_sites.get(name), listed.get(name)
        if instance is None:
            problems.append(f"{name} listed, not in the DEF")
            continue
        if entry is None:
            problems.append(f"{name} not listed")
            continue
        component = design["components"][instance]
        if component["master"] != SPARE_FLOP + SPARE_SUFFIX:
            problems.append(f"{name} is a {component['master']}")
            continue
        if entry["cell"] != SPARE_FLOP or entry["island"] not in islands:
            problems.append(f"{name} listed as {entry['cell']} of island {entry['island']}")
            continue
        flops[name] = instance
        if component["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = component["location"][0] / units, component["location"][1] / units
        if abs(x - entry["site"][0]) > 5e-4 or abs(y - entry["site"][1]) > 5e-4:
            problems.append(f"{name} at ({x:.3f}, {y:.3f}), listed at ({entry['site'][0]:.3f}, {entry['site'][1]:.3f})")
        elif component["status"] != "FIXED":
            problems.append(f"{name} is {component['status'] or 'unplaced'}")
        else:
            placed += 1
    report.figure(f"{label} at their listed sites, fixed", f"{placed} of {len(names)}",
                  not problems and placed == len(names), ", ".join(problems[:3]) or ("none" if not names else ""))
    if not flops:
        return {}, set()

    # A top flop may stand behind the spare gate, and so may its scan
    # neighbours
    spare_gate = next((name for name in design["components"] if unescape(name) == AXI_SPARE_GATE), None)
    allowed = [[]] + ([[spare_gate]] if kind == "axi" and spare_gate else [])

    # Data, scan enable, clock, chain and scan neighbours. The clock tree
    # stage reorders the chains by leaf, so the neighbours are judged once
    # the port's net has a tree.
    port_net = netlist.net_of.get(("PIN", port))
    if port_net is None:
        raise Miss(f"no net on the {port} port")
    built = any(instance != "PIN" and netlist.repeater(instance) for instance, _ in netlist.loads.get(port_net, []))
    data, enable, clocked, chained, stitched = [], [], [], [], []
    right, gated = {}, set()
    for name, flop in flops.items():
        net = netlist.net_of.get((flop, "D"))
        low = f"spare_{listed[name]['island']}_low"
        if net != low:
            data.append(f"{name}/D on {unescape(net) if net else 'nothing'}, not {low}")
        root, passed, inverters = netlist.trace(flop, "SE")
        if root != SCAN_ENABLE_PORT or passed or inverters % 2:
            enable.append(f"{name}/SE from {root}" + (f" through {len(passed)} gates" if passed else "")
                          + (" inverted" if inverters % 2 else ""))
        root, passed, inverters = netlist.trace(flop, "CLK")
        if root != port or passed not in allowed or inverters % 2:
            through = ", ".join(unescape(gate) for gate in passed) or "no gate"
            clocked.append(f"{name}/CLK from {root} through {through}" + (" inverted" if inverters % 2 else ""))
        else:
            right[name] = cell_centre(design, masters, flop)
            if passed:
                gated.add(name)
        index = chain_of.get(flop)
        if index is None:
            chained.append(f"{name} on no chain")
            continue
        length, end = chains[index]
        if end is None or bus_of(end) != ("scan_out", index) or length > CHAIN_MAX:
            chained.append(f"{name} on scan_in[{index}] of {length} flops to {unescape(end) if end else 'nothing'}")

        # A stitch from a free leaf to a gated one would need hold cells for
        # the skew between the branches, so the neighbours must be on the
        # same clock with no gate as well, or behind the top's spare gate
        clocks = chain_clocks.get(index, set())
        if clocks != {port}:
            stitched.append(f"{name} on scan_in[{index}] of {', '.join(sorted(str(c) for c in clocks))}")
        for side, link in zip(("SI from", "output to"), neighbours.get(flop, [None, None])):
            if link is None:
                stitched.append(f"{name} {side} nothing")
                continue
            other = link[0]
            if other == "PIN":
                continue
            root, passed, inverters = netlist.trace(other, "CLK")
            if root != port or inverters % 2 or passed not in allowed:
                through = ", ".join(unescape(gate) for gate in passed) or "no gate"
                stitched.append(f"{name} {side} {unescape(other)} on {root} through {through}")
    branch = f"{port} with no clock gate"
    if kind == "axi":
        branch = f"{port}, free or behind {AXI_SPARE_GATE}"
    report.figure(f"{label} with D on their island's low net", f"{len(flops) - len(data)} of {len(names)}",
                  not data and len(flops) == len(names), ", ".join(data[:3]))
    report.figure(f"{label} with SE from scan_en", f"{len(flops) - len(enable)} of {len(names)}",
                  not enable and len(flops) == len(names), ", ".join(enable[:3]))
    report.figure(f"{label} on {branch}", f"{len(right)} of {len(names)}",
                  not clocked and len(flops) == len(names),
                  ", ".join(clocked[:3]) or (f"{len(gated)} behind {AXI_SPARE_GATE}" if kind == "axi" else ""))
    report.figure(f"{label} on chains to their scan_out", f"{len(flops) - len(chained)} of {len(names)}",
                  not chained and len(flops) == len(names), ", ".join(chained[:3]))
    report.figure(f"{label} stitched between flops on {branch}", f"{len(flops) - len({line.split()[0] for line in stitched})} "
                  f"of {len(names)}", not stitched or not built,
                  ("" if built else "reported before the clock tree" + (", " if stitched else ""))
                  + ", ".join(stitched[:3]))
    if kind == "axi" and spare_gate:
        check_axi_spare_gate(report, design, netlist, tcl, spare_gate, flops)
    return right, gated


def check_axi_spare_gate(report, design, netlist, tcl, gate, flops):
    """The top's spare gate on axi_clk, enabled by the QN of the axi_clk
    reset synchronizer's last stage and in test by a scan enable, with only
    spare_axi_* flops behind it."""
    label = f"{AXI_SPARE_GATE} on {AXI_CLOCK_PORT} reset QN and scan_en"
    problems = []
    master = netlist.master(gate)
    if not master.startswith("ICG"):
        report.figure(label, "0 of 1", False, f"{AXI_SPARE_GATE} is a {master}")
        return

    # Clock, enable and test enable
    root, passed, inverters = netlist.trace(gate, "CLK")
    if root != AXI_CLOCK_PORT or passed or inverters % 2:
        through = ", ".join(unescape(other) for other in passed) or "no gate"
        problems.append(f"CLK from {root} through {through}" + (" inverted" if inverters % 2 else ""))
    pattern = setting(tcl, "clock_spare_enable") if tcl.eval("info exists clock_spare_enable") == "1" else None
    owner, pin, inverters = netlist.source(gate, "ENA")
    enable = None
    if owner is None:
        problems.append("ENA is open")
    elif owner == "PIN":
        problems.append(f"ENA from port {unescape(pin)}")
    elif netlist.master(owner).startswith(TIE_PREFIX):
        problems.append(f"ENA on tie cell {unescape(owner)}")
    else:
        enable = f"{unescape(owner)}/{pin}"
        register = "CLK" in netlist.masters[netlist.master(owner)]["pins"]
        if not unescape(owner).startswith(AXI_RESET) or pin != "QN" or not register:
            problems.append(f"ENA from {enable}, not QN of {AXI_RESET}*")
        elif pattern is not None and tcl.eval(f"string match {{{pattern}}} {{{unescape(owner)}}}") != "1":
            problems.append(f"ENA from {enable}, not the settings' clock_spare_enable {pattern}")
        elif netlist.clock_root(owner) != AXI_CLOCK_PORT:
            problems.append(f"ENA from {enable}, clocked from {netlist.clock_root(owner)}")
        elif inverters % 2:
            problems.append(f"ENA from {enable} inverted")
    owner, pin, inverters = netlist.source(gate, "SE")
    if owner is None:
        problems.append("SE is open")
    elif owner != "PIN" and netlist.master(owner).startswith(TIE_PREFIX):
        problems.append(f"SE on tie cell {unescape(owner)}")
    elif owner != "PIN" or pin != SCAN_ENABLE_PORT or inverters % 2:
        problems.append(f"SE from {unescape(owner)}/{pin}" + (" inverted" if inverters % 2 else ""))

    # Clock pins behind the gate, through its driver and lines
    sinks, pending, seen = [], [netlist.net_of.get((gate, "GCLK"))], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, sink_pin in netlist.loads.get(net, []):
            if instance != "PIN" and netlist.repeater(instance):
                pending.append(netlist.net_of.get((instance, netlist.output_pin(instance))))
            else:
                sinks.append(unescape(instance) if instance == "PIN" else f"{unescape(instance)}/{sink_pin}")
    spares = {unescape(flop) for flop in flops.values()}
    foreign = [sink for sink in sinks if sink.split("/")[0] not in spares or not sink.endswith("/CLK")]
    if not sinks:
        problems.append("GCLK drives no clock pin")
    if foreign:
        more = f" and {len(foreign) - 2} more" if len(foreign) > 2 else ""
        problems.append(f"GCLK reaches {', '.join(foreign[:2])}{more}")
    report.figure(label, "0 of 1" if problems else "1 of 1", not problems,
                  ", ".join(problems[:3]) or f"ENA from {enable}, {len(sinks)} spare_axi_* clock pins behind it")


def free_clock_cells(design, masters, netlist):
    """Cells of the tile's free clock: the registers clocked ahead of the
    root gate, the clock gates on that clock, the units named for it, and the
    logic between them and the ports. The buffers that repair added among
    them are given apart."""
    clock_net = netlist.net_of.get(("PIN", CLOCK_PORT))
    if clock_net is None:
        raise Miss(f"no net on the {CLOCK_PORT} port")

    # Nets of the free clock, through repeaters up to the clock gates
    free_nets, pending = set(), [clock_net]
    while pending:
        net = pending.pop()
        if net in free_nets:
            continue
        free_nets.add(net)
        for instance, _ in netlist.loads.get(net, []):
            if instance != "PIN" and netlist.repeater(instance):
                output = netlist.net_of.get((instance, netlist.output_pin(instance)))
                if output:
                    pending.append(output)

    def pins(instance, direction):
        return [pin for pin, way in netlist.masters[netlist.master(instance)]["pins"].items()
                if way == direction and pin not in ("VDD", "VSS")]

    def logic(instance):
        master = netlist.master(instance)
        return not ("CLK" in netlist.masters[master]["pins"] or netlist.is_block(instance)
                    or master.startswith(TIE_PREFIX) or unescape(instance).startswith("spare_"))

    registers, gates = set(), set()
    for name, component in design["components"].items():
        if "CLK" in masters[component["master"]]["pins"] and not unescape(name).startswith("spare_") \
                and netlist.net_of.get((name, "CLK")) in free_nets:
            (gates if component["master"].startswith("ICG") else registers).add(name)
    if not registers or not gates:
        raise Miss(f"{len(registers)} registers and {len(gates)} clock gates on the free {CLOCK_PORT}")

    def forward(nets):
        found, pending, seen = set(), list(nets), set()
        while pending:
            net = pending.pop()
            if net is None or net in seen or net in free_nets:
                continue
            seen.add(net)
            for instance, _ in netlist.loads.get(net, []):
                if instance != "PIN" and instance not in found and logic(instance):
                    found.add(instance)
                    pending += [netlist.net_of.get((instance, pin)) for pin in pins(instance, "OUTPUT")]
        return found

    def backward(nets):
        found, pending, seen = set(), list(nets), set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = netlist.driver.get(net)
            if driver and driver[0] != "PIN" and driver[0] not in found and logic(driver[0]):
                found.add(driver[0])
                pending += [netlist.net_of.get((driver[0], pin)) for pin in pins(driver[0], "INPUT")]
        return found

    # Cones between the ports and the free registers and gates, scan and
    # clock ports left out
    ports = {"INPUT": [], "OUTPUT": []}
    for pin, entry in design["pins"].items():
        if entry["use"] in ("POWER", "GROUND") or bus_of(pin)[0] in SCAN_PORTS or entry["direction"] not in ports:
            continue
        net = netlist.net_of.get(("PIN", pin))
        if net is not None and net not in free_nets:
            ports[entry["direction"]].append(net)
    named = {name for name in design["components"] if unescape(name).startswith(FREE_CLOCK_UNITS)}
    served = registers | gates | named
    sinks = [netlist.net_of.get((instance, pin)) for instance in served
             for pin in pins(instance, "INPUT") if pin not in ("CLK", "SI", "SE")]
    sources = [netlist.net_of.get((instance, pin)) for instance in served for pin in pins(instance, "OUTPUT")]
    cones = (forward(ports["INPUT"]) & backward(sinks)) | (forward(sources) & backward(ports["OUTPUT"]))
    cells = served | cones
    buffers = {name for name in cells if REPAIR_BUFFER.match(unescape(name))}
    return cells - buffers, buffers, len(registers)


def check_free_clock_reach(report, design, masters, netlist, flops):
    """Distance from every free-clock cell of the tile to the nearest
    spare_free_* flop on the free clock, centre to centre."""
    cells, buffers, registers = free_clock_cells(design, masters, netlist)
    label = "farthest free-clock cell from a spare_free_* flop"
    count = f"{len(cells)} cells ({registers} registers)"
    if not flops:
        report.figure(label, "none free", False, f"{count}, all beyond {SPARE_REACH:.0f} um", item="free_clock_reach")
        report.figure("repair buffers among them, reported", str(len(buffers)), True, "no flop")
        return
    points = list(flops.values())

    def distances(names):
        return sorted(((min(abs(x - fx) + abs(y - fy) for fx, fy in points), unescape(name), (x, y))
                       for name in names for x, y in [cell_centre(design, masters, name)]), reverse=True)

    measured = distances(cells)
    worst, name, (x, y) = measured[0]
    beyond = sum(1 for distance, _, _ in measured if distance > SPARE_REACH)
    report.figure(label, f"{worst:.3f} um", not beyond,
                  f"{name} at ({x:.3f}, {y:.3f}), {beyond} of {count} beyond {SPARE_REACH:.0f} um, "
                  f"{len(flops)} flops", item="free_clock_reach")
    if buffers:
        worst, name, (x, y) = distances(buffers)[0]
        report.figure("repair buffers among them, reported", str(len(buffers)), True,
                      f"farthest {name} at ({x:.3f}, {y:.3f}), {worst:.3f} um")
    else:
        report.figure("repair buffers among them, reported", "0")


def check_used(report, design, netlist, expected, found, used):
    """Every listed cell is a spare cell of its listed master that the change
    connected: a gate's output drives a load, a flop's D is off its tie."""
    problems = []
    for name, entry in sorted(used.items()):
        if name not in expected:
            problems.append(f"{name} is no island's cell")
            continue
        if name not in found:
            continue
        instance = found[name]
        master = design["components"][instance]["master"]
        if entry["cell"] != master:
            problems.append(f"{name} listed as {entry['cell']}, is a {master}")
            continue
        island, cell = expected[name]
        if cell == SPARE_FLOP:
            net = netlist.net_of.get((instance, "D"))
            if net is None or net == f"spare_{island}_low":
                problems.append(f"{name}/D still on {unescape(net) if net else 'nothing'}")
        else:
            net = netlist.net_of.get((instance, netlist.output_pin(instance)))
            if not net or not netlist.loads.get(net):
                problems.append(f"{name} output still open")
    report.figure("spare cells used, as listed", f"{len(used) - len(problems)} of {len(used)}",
                  not problems, ", ".join(problems[:3]))


def check_lost_reach(report, design, masters, centres, free_centres, roles):
    """Row points that had a spare flop within reach before the change and
    have none now, by the island whose flop was taken."""
    if not free_centres:
        raise Miss("no spare flop left free")
    areas = row_areas(design, masters)
    taken = {name: centre for name, centre in centres.items() if name not in free_centres}
    everyone = list(centres.values())
    free = list(free_centres.values())

    def free_distance(point):
        return min(abs(point[0] - cx) + abs(point[1] - cy) for cx, cy in free)

    def lost(x, y):
        return (min(abs(x - cx) + abs(y - cy) for cx, cy in everyone) <= SPARE_REACH
                and free_distance((x, y)) > SPARE_REACH)

    def owner(point):
        return min(taken, key=lambda name: abs(point[0] - taken[name][0]) + abs(point[1] - taken[name][1]))

    # Row middles sampled near the flops taken
    units = design["units"]
    height = masters["site"]["size"][1]
    points = []
    for x, y, count_x, count_y, step_x in design["rows"]:
        left, right = x / units, x / units + count_x * step_x / units
        for row in range(count_y):
            middle = y / units + (row + 0.5) * height
            for cx, cy in taken.values():
                reach = SPARE_REACH - abs(middle - cy)
                if reach <= 0:
                    continue
                start = max(left, cx - reach)
                steps = int((min(right, cx + reach) - start) / LOST_STEP)
                points += [(start + (step + 0.5) * LOST_STEP, middle) for step in range(steps)]
    points = [point for point in set(points) if lost(*point)]

    grid = []
    for left, bottom, right, top in areas:
        for column in range(int(left // LOST_GRID), int(right // LOST_GRID) + 1):
            for row in range(int(bottom // LOST_GRID), int(top // LOST_GRID) + 1):
                x, y = column * LOST_GRID, row * LOST_GRID
                if left <= x <= right and bottom <= y <= top and lost(x, y):
                    grid.append((x, y))

    # Lost points by the island whose flop was taken
    label = f"row points that lost a flop within {SPARE_REACH:.0f} um"
    if not points:
        report.figure(label, "none", True, "reported")
        return
    report.figure(label, f"{len(points) * LOST_STEP * height:.1f} um2 of rows", True,
                  f"sampled every {LOST_STEP} um along the row middles, reported")
    for name in sorted(taken, key=lambda name: tuple(int(part) for part in roles[name][0].split("_"))):
        island = roles[name][0]
        near = [point for point in points if owner(point) == name]
        if not near:
            continue
        xs, ys = [x for x, _ in near], [y for _, y in near]
        far = max(near, key=free_distance)
        report.figure(f"  near island {island}", f"{len(near) * LOST_STEP * height:.1f} um2", True,
                      f"x {min(xs):.2f} to {max(xs):.2f}, y {min(ys):.3f} to {max(ys):.3f} um, "
                      f"farthest {free_distance(far):.3f} um at ({far[0]:.2f}, {far[1]:.3f})")
    listed = " ".join(f"({x:.0f}, {y:.0f})" for x, y in sorted(set(grid), key=lambda point: (point[0], -point[1])))
    report.figure(f"  on the {LOST_GRID:.0f} um grid", f"{len(grid)} points", True, listed or "none")


# ============================================================================
# Layers
# ============================================================================
def check_layers(report, design, tcl, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    low, high = setting(tcl, "signal_layers").split("-")
    report.figure("flow signal layers", f"{low} to {high}", layer_index(high) <= layer_index(top_layer),
                  f"top layer {top_layer}")
    clock_low, clock_high = setting(tcl, "clock_layers").split("-")
    report.figure("flow clock layers", f"{clock_low} to {clock_high}",
                  layer_index(clock_high) <= layer_index(top_layer))

    pin_layers = {entry["layer"] for entry in design["pins"].values() if entry["use"] not in ("POWER", "GROUND")}
    report.figure("signal pin layers", " ".join(sorted(pin_layers)),
                  all(layer_index(layer) <= layer_index(top_layer) for layer in pin_layers))

    wired = set()
    for entry in design["nets"].values():
        wired |= entry["layers"]
    routed = bool(wired)
    if routed:
        report.figure("signal wire layers", " ".join(sorted(wired, key=layer_index)),
                      all(layer_index(layer) <= layer_index(top_layer) for layer in wired))
    else:
        report.figure("signal wire layers", "no signal wires yet")
    supply = design["special_layers"]
    report.figure("supply wire layers", " ".join(sorted(supply, key=layer_index)) or "none",
                  bool(supply) and all(layer_index(layer) <= layer_index(supply_layer) for layer in supply),
                  f"top supply layer {supply_layer}")
    return routed


# ============================================================================
# Main
# ============================================================================
def check_level(root, level, def_file, build, pending_file, global_route_def, used_file=None):
    report = Report(level, read_pending(pending_file))
    print(f"{level}: {def_file}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef",
            f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
            f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
    if level == "mlse_top":
        lefs.append(os.path.join(os.path.dirname(build), "mlse_tile", "views", "mlse_tile.lef"))
    for required in lefs + [def_file]:
        if not os.path.isfile(required):
            raise Miss(f"missing {required}")
    masters = {}
    for lef in lefs:
        read_lef(lef, masters)
    with open(os.path.join(root, "signoff", f"{level}.limits.toml"), "rb") as limits_file:
        limits = tomllib.load(limits_file)
    tcl = read_settings(root, level, build)
    design = read_def(def_file)
    for component in design["components"].values():
        if component["master"] not in masters:
            raise Miss(f"no LEF for {component['master']}")

    routed = check_layers(report, design, tcl, limits)
    check_utilization(report, design, masters, level, routed, def_file, global_route_def)
    if level == "mlse_tile":
        check_tile_pins(report, design)
        check_bitslice(report, root, level, def_file, os.path.join(build, "reports", "bitslice_sites.tsv"))
    else:
        check_top_pins(report, design, tcl)
        boxes = check_tiles(report, design, masters, tcl)
        check_keepouts(report, design, masters, boxes, tcl)
    netlist = Netlist(design, masters)
    chain_of, chains, neighbours, chain_clocks = check_scan(report, design, netlist, level)
    check_spare_cells(report, design, masters, netlist, tcl, level, chain_of, chains, neighbours, chain_clocks,
                      os.path.join(build, "reports", "spare_cells.tsv"), used_file)
    report.unmatched()
    if report.open:
        print(f"{level}: {report.open} open on the pending list")
    return report.misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["mlse_tile", "mlse_top"], action="append",
                        help="default: both")
    parser.add_argument("--def", dest="def_file", help="default: BUILD/LEVEL/3_place.def")
    parser.add_argument("--build", default="build", help="folder of the level folders")
    parser.add_argument("--used", metavar="FILE",
                        help="spare cells that a metal-only change used (instance, cell, becomes)")
    parser.add_argument("--global-route-def", metavar="FILE",
                        help="the tile's stage at global route, read with a routed --def; "
                             "default BUILD/mlse_tile/5_1_global_route.def")
    parser.add_argument("--pending", metavar="FILE", help=f"pending list, default {PENDING_FILE}")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    levels = args.level or ["mlse_tile", "mlse_top"]
    if args.def_file and len(levels) != 1:
        parser.error("--def needs one --level")
    if args.used and (len(levels) != 1 or not args.def_file):
        parser.error("--used needs one --level and its --def")

    # Reading the settings moves to the project's root
    build_root = os.path.abspath(args.build)
    chosen_def = os.path.abspath(args.def_file) if args.def_file else None
    used_file = os.path.abspath(args.used) if args.used else None
    pending_file = os.path.abspath(args.pending) if args.pending else os.path.join(root, PENDING_FILE)
    misses = 0
    for level in levels:
        build = os.path.join(build_root, level)
        def_file = chosen_def or os.path.join(build, "3_place.def")
        global_route_def = os.path.abspath(args.global_route_def) if args.global_route_def \
            else os.path.join(build, "5_1_global_route.def")
        try:
            misses += check_level(root, level, def_file, build, pending_file, global_route_def, used_file)
        except (Miss, OSError, ValueError, KeyError, IndexError) as error:
            print(f"MISS {level}: cannot check: {error}")
            misses += 1
    print(f"check_floorplan: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
