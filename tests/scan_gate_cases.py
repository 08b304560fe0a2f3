#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_gate_cases.py  Bad scan output gates derived from a good layout
# ----------------------------------------------------------------------------
import argparse
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|NETS)\s+([0-9]+)\s*;")
STATEMENT_NAME = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_OPTIONS = re.compile(r"\s\+\s|;")
DEF_CASES = ("missing", "bypassed", "enable")
NETLIST_CASES = ("missing",)


class CaseError(Exception):
    pass


# ============================================================================
# DEF
# ============================================================================
class DefFile:
    """Components and nets of a DEF as statements, other lines as they are."""

    def __init__(self, path):
        self.parts = []
        self.statements = {"COMPONENTS": [], "NETS": []}
        section, pending = None, []
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if section:
                    if line.split()[:2] == ["END", section]:
                        if pending:
                            raise CaseError(f"unterminated statement in {section}")
                        self.parts.append(line)
                        section = None
                        continue
                    pending.append(line)
                    if line.rstrip().endswith(";"):
                        self.statements[section].append("".join(pending))
                        pending = []
                    continue
                match = SECTION.match(line)
                if match:
                    section = match.group(1)
                    self.parts.append((section,))
                else:
                    self.parts.append(line)
        for name in self.statements:
            if (name,) not in self.parts:
                raise CaseError(f"DEF has no {name} section")

    def write(self, path):
        with open(path, "w", encoding="utf-8") as handle:
            for part in self.parts:
                if isinstance(part, tuple):
                    section = part[0]
                    handle.write(f"{section} {len(self.statements[section])} ;\n")
                    handle.writelines(self.statements[section])
                else:
                    handle.write(part)

    def find(self, section, name):
        for index, statement in enumerate(self.statements[section]):
            match = STATEMENT_NAME.match(statement)
            if match and match.group(1) == name:
                return index
        raise CaseError(f"no {section.lower()} statement for {name}")

    @staticmethod
    def split(statement):
        """Name and connections, and the rest from the first option on."""
        cut = NET_OPTIONS.search(statement).start()
        return statement[:cut], statement[cut:]

    def connections(self, index):
        head, _ = self.split(self.statements["NETS"][index])
        return CONNECTION.findall(head[STATEMENT_NAME.match(head).end():])

    def net_with(self, instance, pin):
        for index in range(len(self.statements["NETS"])):
            if (instance, pin) in self.connections(index):
                return index
        raise CaseError(f"no net on {instance} {pin}")

    def remove_connection(self, index, instance, pin):
        head, rest = self.split(self.statements["NETS"][index])
        pattern = re.compile(r"\s*\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")
        head, count = pattern.subn("", head, count=1)
        if count != 1:
            raise CaseError(f"net statement {index} has no {instance} {pin}")
        self.statements["NETS"][index] = head + rest

    def add_connection(self, index, instance, pin):
        statement = self.statements["NETS"][index]
        name = STATEMENT_NAME.match(statement)
        self.statements["NETS"][index] = f"{statement[:name.end()]} ( {instance} {pin} ){statement[name.end():]}"


def gate_nets(design, gate):
    """Indices of the nets on the gate's A, B and Y pins."""
    return [design.net_with(gate, pin) for pin in ("A", "B", "Y")]


def def_case(case, source, target, gate):
    design = DefFile(source)
    chain, enable, route = gate_nets(design, gate)
    route_loads = [link for link in design.connections(route) if link != (gate, "Y")]

    # Chain end straight to the route, with the gate removed
    if case == "missing":
        design.statements["COMPONENTS"].pop(design.find("COMPONENTS", gate))
        design.remove_connection(chain, gate, "A")
        design.remove_connection(enable, gate, "B")
        for instance, pin in route_loads:
            design.add_connection(chain, instance, pin)
        design.statements["NETS"].pop(route)

    # Gate left in place with its output open, the route on the chain end
    elif case == "bypassed":
        for instance, pin in route_loads:
            design.remove_connection(route, instance, pin)
            design.add_connection(chain, instance, pin)

    # Gate enabled by its own chain instead of scan_en
    elif case == "enable":
        design.remove_connection(enable, gate, "B")
        design.add_connection(chain, gate, "B")

    design.write(target)
    return route_loads


# ============================================================================
# Netlist
# ============================================================================
def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def netlist_case(case, source, target, gate):
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    instance = re.search(r"^[ \t]*[A-Za-z_][A-Za-z0-9_]*[ \t]+" + re.escape(verilog_name(gate).strip())
                         + r"\s*\((.*?)\);[ \t]*\n", text, re.M | re.S)
    if not instance:
        raise CaseError(f"{source}: no instance {gate}")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.([A-Z]+)\s*\(\s*(.*?)\s*\)\s*[,)]",
                                                       instance.group(1) + ")", re.S)}
    if set(pins) != {"A", "B", "Y"}:
        raise CaseError(f"{source}: {gate} connects {sorted(pins)}, not A, B and Y")
    closing = text.find("endmodule", instance.end())
    if closing < 0:
        raise CaseError(f"{source}: no endmodule after {gate}")

    # Chain end straight to the route, with the gate removed
    if case == "missing":
        text = (text[:instance.start()] + text[instance.end():closing]
                + f" assign {pins['Y']} = {pins['A']} ;\n" + text[closing:])
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    return pins


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Bad scan output gates derived from a good layout")
    parser.add_argument("case", choices=sorted(set(DEF_CASES + NETLIST_CASES)))
    parser.add_argument("source", help="good DEF (.def) or netlist (.v)")
    parser.add_argument("target")
    parser.add_argument("--output", type=int, default=0, help="index of the scan output whose gate is spoiled")
    arguments = parser.parse_args()
    gate = f"scan_out_gate_{arguments.output}"
    try:
        if arguments.source.endswith(".def"):
            if arguments.case not in DEF_CASES:
                raise CaseError(f"no DEF case {arguments.case}")
            loads = def_case(arguments.case, arguments.source, arguments.target, gate)
            print(f"{arguments.target}: {gate} {arguments.case}, route loads {loads}")
        elif arguments.source.endswith(".v"):
            if arguments.case not in NETLIST_CASES:
                raise CaseError(f"no netlist case {arguments.case}")
            pins = netlist_case(arguments.case, arguments.source, arguments.target, gate)
            print(f"{arguments.target}: {gate} {arguments.case}, pins {pins}")
        else:
            raise CaseError(f"{arguments.source} is neither .def nor .v")
    except (CaseError, OSError) as error:
        print(f"scan_gate_cases: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
