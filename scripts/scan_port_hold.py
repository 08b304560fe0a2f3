#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_port_hold.py  Hold and setup at the scan ports, from sign-off's timing
# ----------------------------------------------------------------------------
"""Summarize the slack at the top's scan ports for each mode and corner.

Reads the slack rows of sign-off's timing tables (TIMING/MODE/CORNER/sta.tsv)
and writes, for each mode and corner, the scan_in and scan_out ends: their
count, the ends that miss hold, the worst hold slack with its path, the
worst setup slack, and for the scan outputs the window in which they change after the reference edge:

    earliest change = worst output hold slack + hold uncertainty - min delay
    latest change   = period - setup uncertainty - max delay - worst setup slack

The constants are read from the table's own constraint rows. In the modes
given by --constant-outputs (func, where case analysis on scan_en holds
every scan output at 0) the scan outputs must have no end. A missing table,
any other mode or corner without scan ends, or a row that does not parse
stops the script.
"""

import argparse
import os
import sys


class Unreadable(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    slacks = []
    constants = {}
    with open(path, encoding="utf-8") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7:
                    raise Unreadable(f"{path}:{number}: slack row with {len(fields)} fields")
                try:
                    value = float(fields[4])
                except ValueError as error:
                    raise Unreadable(f"{path}:{number}: {error}") from error
                slacks.append((fields[1], fields[2], value, fields[5], fields[6]))
            elif fields[0] == "sdc" and len(fields) > 2:
                words = fields[1:]
                if words[0] == "create_clock" and "clk" in words and words[-1] == "ports:clk":
                    constants["period"] = float(words[words.index("-period") + 1])
                elif words[0] == "set_clock_uncertainty" and words[-1] == "clk" and len(words) == 4:
                    constants[words[1]] = float(words[2])
                elif words[0] == "set_output_delay" and words[-1] == "ports:scan_out[0]":
                    kind = "-min" if "-min" in words else "-max" if "-max" in words else None
                    if kind is None:
                        raise Unreadable(f"{path}:{number}: scan_out[0] output delay without -min or -max")
                    constants["out" + kind] = float(words[1])
    return slacks, constants


def summarize(timing, mode, corner, constant_outputs):
    path = os.path.join(timing, mode, corner, "sta.tsv")
    slacks, constants = read_table(path)
    need = ("period", "-setup", "-hold", "out-min", "out-max")
    missing = [name for name in need if name not in constants]
    if missing:
        raise Unreadable(f"{path}: no constraint row for {', '.join(missing)}")
    rows = {}
    for delay, check, value, end, start in slacks:
        if start.startswith("scan_in["):
            group = "scan_in"
        elif end.startswith("scan_out["):
            group = "scan_out"
        else:
            continue
        rows.setdefault((group, delay), []).append((value, start, end))
    lines = []
    for group in ("scan_in", "scan_out"):
        hold = rows.get((group, "min"), [])
        setup = rows.get((group, "max"), [])
        if group == "scan_out" and mode in constant_outputs:
            if hold or setup:
                raise Unreadable(f"{path}: {len(hold) + len(setup)} scan output ends in {mode}, "
                                 "where the scan outputs are constant")
            lines.append([mode, corner, group, "0", "0", "-", "constant", "-", "-", "-"])
            continue
        if not hold:
            raise Unreadable(f"{path}: no hold end of {group}")
        worst = min(hold)
        misses = sum(1 for value, _, _ in hold if value < 0)
        line = [mode, corner, group, str(len(hold)), str(misses), f"{worst[0] * 1000:.2f}",
                f"{worst[1]} -> {worst[2]}"]
        if not setup:
            raise Unreadable(f"{path}: no setup end of {group}")
        line.append(f"{min(setup)[0] * 1000:.2f}")
        if group == "scan_out":
            earliest = (worst[0] + constants["-hold"] - constants["out-min"]) * 1000
            latest = (constants["period"] - constants["-setup"] - constants["out-max"] - min(setup)[0]) * 1000
            line += [f"{earliest:.2f}", f"{latest:.2f}"]
        else:
            line += ["-", "-"]
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="sign-off's timing folder, OUT/timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--constant-outputs", nargs="*", default=["func"],
                        help="modes in which the scan outputs have no timed end")
    parser.add_argument("--title", help="a first comment line: which run, on which commit")
    arguments = parser.parse_args()
    if arguments.title:
        print(f"# {arguments.title}")
        print("# Written by scripts/scan_port_hold.py from sign-off's timing tables; times in ps after the reference edge")
    print("mode\tcorner\tports\tends\tmisses\tworst_hold_ps\tworst_hold_path\tworst_setup_ps"
          "\tearliest_change_ps\tlatest_change_ps")
    try:
        for mode in arguments.modes:
            for corner in arguments.corners:
                for line in summarize(arguments.timing, mode, corner, arguments.constant_outputs):
                    print("\t".join(line))
    except Unreadable as error:
        print(f"scan port hold: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
