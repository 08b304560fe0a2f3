#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_order.py  Scan chain order of two layouts compared
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Cells that a chain passes: repeaters, and the scan output gates, whose
# other input is scan_en
PASSED = re.compile(r"^(BUF|HB|AND2x)")


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    """Masters of the components and the pins of every net."""
    sections, section = {}, None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                else:
                    sections[section].append(line)
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                sections[section] = []
    if "COMPONENTS" not in sections or "NETS" not in sections:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        masters[words[1]] = words[2]
    nets = {}
    for statement in statements(sections["NETS"]):
        words = statement.split()
        connections, at = [], 2
        while at < len(words) and words[at] != "+":
            if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                connections.append((words[at + 1], words[at + 2]))
                at += 4
            else:
                at += 1
        nets[words[1]] = connections
    return masters, nets


def chains(path):
    """Each chain of the level from its scan_in port: the flops in order, or
    the tile pin that it enters."""
    masters, nets = read_def(path)
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def next_links(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((instance, pin))
                    continue
                master = masters.get(instance)
                if master is None:
                    sys.exit(f"{path}: net {current} names unknown instance {instance}")
                if pin == "SI" or (master.startswith("mlse_tile") and pin.startswith("scan_in")):
                    found.append((instance, pin))
                elif PASSED.match(master) and pin in ("A", "B"):
                    output = net_of.get((instance, "Y"))
                    if output and output != current:
                        pending.append(output)
        return found

    result = {}
    for (instance, pin), net in net_of.items():
        match = re.match(r"^scan_in\[(\d+)\]$", pin)
        if instance != "PIN" or not match:
            continue
        index = int(match.group(1))
        order = []
        links = next_links(net)
        for _ in range(100000):
            if len(links) != 1:
                sys.exit(f"{path}: scan_in[{index}] reaches {len(links)} scan inputs after {len(order)} flops")
            instance, pin = links[0]
            if instance == "PIN":
                order.append(pin)
                break
            if masters[instance].startswith("mlse_tile"):
                order.append(f"{unescape(instance)}/{pin}")
                break
            order.append(unescape(instance))
            links = next_links(net_of.get((instance, "QN"), ""))
        result[index] = order
    if not result:
        sys.exit(f"{path}: no scan_in port")
    return result


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of two layouts compared")
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the layout compared with it")
    parser.add_argument("--out", help="table of every chain")
    arguments = parser.parse_args()

    reference = chains(arguments.reference)
    layout = chains(arguments.layout)
    rows, differ = [], 0
    for index in sorted(set(reference) | set(layout)):
        old, new = reference.get(index), layout.get(index)
        if old is None or new is None:
            rows.append((index, len(old or []), len(new or []), "missing"))
            differ += 1
            continue
        first = next((at for at, (a, b) in enumerate(zip(old, new)) if a != b), None)
        if first is None and len(old) != len(new):
            first = min(len(old), len(new))
        if first is None:
            rows.append((index, len(old) - 1, len(new) - 1, "same"))
        else:
            rows.append((index, len(old) - 1, len(new) - 1, f"differs at link {first}"))
            differ += 1

    lines = ["chain\treference_flops\tlayout_flops\torder"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    if arguments.out:
        with open(arguments.out, "w") as table:
            table.write("\n".join(lines) + "\n")
    for row in rows:
        if row[3] != "same":
            print(f"chain {row[0]}: {row[3]}")
    print(f"chains in the same order: {len(rows) - differ} of {len(rows)}")
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
