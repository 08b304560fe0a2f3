#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_excerpt.py  Short excerpt of a sign-off report
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

# Check groups of a block, in the order that sign-off lists them
GROUPS = ["function", "logic", "timing", "layout", "decks", "project"]
CHECK_GROUPS = {
    "design": "function", "bench": "function", "coverage": "function", "mutants": "function",
    "gatesim": "function",
    "size": "logic", "equiv": "logic", "rtl": "logic", "structure": "logic", "crossings": "logic",
    "frozen": "logic",
    "corners": "timing", "parasitics": "timing", "slack": "timing", "clocks": "timing",
    "electrical": "timing", "sdc": "timing", "constrained": "timing", "exceptions": "timing",
    "placement": "layout", "macros": "layout", "grid": "layout", "routing": "layout",
    "antenna": "layout", "power": "layout", "ir": "layout",
    "drc": "decks", "lvs": "decks",
    "lock": "project", "rebuilt": "project", "levels": "project", "goals": "project",
    "faults": "project", "record": "project",
}

CHECK_STATUSES = {"pass", "fail", "error", "open", "n/a"}
ITEM_STATUSES = {"pass", "fail", "error"}
SEVERITY = {"error": 0, "fail": 1, "pass": 2}
BOUND = re.compile(r"^(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*[a-zA-Z%]*\s*\((at least|at most) (-?[0-9.]+(?:e[-+]?[0-9]+)?)\)")
ABSOLUTE_PATH = re.compile(r"(?:^|[\s'\"(=])(/[A-Za-z0-9_.-]+/[A-Za-z0-9_./-]+)")


class Unreadable(Exception):
    pass


# ============================================================================
# Reading the report
# ============================================================================

def need(table, key, kind, where):
    if not isinstance(table, dict) or key not in table:
        raise Unreadable(f"{where} has no '{key}'")
    if not isinstance(table[key], kind):
        raise Unreadable(f"{where}: '{key}' is not a {kind.__name__ if isinstance(kind, type) else kind[0].__name__}")
    return table[key]


def read_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no report at {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise Unreadable(f"can't parse {path}: {error}")

    for key in ("version", "name", "verdict"):
        need(report, key, str, path)
    need(report, "not_run", list, path)
    need(report, "figures", dict, path)
    checks = need(report, "checks", dict, path)

    for name, check in checks.items():
        where = f"check {name}"
        if name not in CHECK_GROUPS:
            raise Unreadable(f"{where} is not a check of a block that this script knows")
        if need(check, "status", str, where) not in CHECK_STATUSES:
            raise Unreadable(f"{where} has the unknown status '{check['status']}'")
        for index, item in enumerate(need(check, "items", list, where)):
            item_where = f"{where}, item {index}"
            for key in ("name", "status", "text"):
                need(item, key, str, item_where)
            if item["status"] not in ITEM_STATUSES:
                raise Unreadable(f"{item_where} ({item['name']}) has the unknown status '{item['status']}'")
        for figure_name, figure in need(check, "figures", dict, where).items():
            value = need(figure, "value", (int, float), f"{where}, figure {figure_name}")
            if isinstance(value, bool):
                raise Unreadable(f"{where}, figure {figure_name} is not a number")
        for note in need(check, "notes", list, where):
            if not isinstance(note, str):
                raise Unreadable(f"{where} has a note that is not text")

    missing = sorted(set(CHECK_GROUPS) - set(checks) - set(report["not_run"]))
    if missing:
        one = len(missing) == 1
        raise Unreadable(f"{path} has no section for the check{'' if one else 's'} {', '.join(missing)}, "
                         f"and its not_run list does not name {'it' if one else 'them'}")
    return report


def mode_of(name, modes, separator, text=""):
    for part in name.split(separator):
        if part in modes:
            return part
    named = re.search(r"\bmode (\w+)", text)
    if named and named.group(1) in modes:
        return named.group(1)
    return "-"


def margin(item):
    match = BOUND.match(item["text"])
    if not match:
        return float("inf")
    value, words, bar = float(match.group(1)), match.group(2), float(match.group(3))
    return value - bar if words == "at least" else bar - value


def drc_markers(report_path, check):
    """Markers of the DRC deck by rule, from the check's own folder."""
    path = os.path.join(os.path.dirname(os.path.abspath(report_path)), "drc", "violations.txt")
    if not os.path.isfile(path):
        raise Unreadable("drc ran, but its marker list drc/violations.txt is missing beside the report")
    counts = collections.Counter()
    with open(path, encoding="utf-8") as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or not all(re.fullmatch(r"-?[0-9.]+", field) for field in fields[1:]):
                raise Unreadable(f"drc/violations.txt line {line_number} is not a rule and a box: {line.strip()!r}")
            counts[fields[0]] += 1

    # Every marker is either a judged violation or a stock one, so the file must hold both counts
    expected = sum(check["figures"].get(name, {"value": 0})["value"]
                   for name in ("drc_violations", "drc_stock_markers"))
    if sum(counts.values()) != expected:
        raise Unreadable(f"drc/violations.txt holds {sum(counts.values())} markers, the report counts {expected:g}")
    return counts


# ============================================================================
# Writing the excerpt
# ============================================================================

def number(value):
    return str(value) if isinstance(value, int) else f"{value:.6g}"


def main():
    parser = argparse.ArgumentParser(description="Every check, item and figure of a sign-off report.json, one a line")
    parser.add_argument("report")
    parser.add_argument("--title", required=True, help="first comment line: which run, on which commit")
    parser.add_argument("--run", required=True, help="number of the run in the runs table")
    parser.add_argument("--commit", required=True, help="commit that the run signed off")
    parser.add_argument("--checks", default="", help="checks to keep, every check by default")
    parser.add_argument("--strip", action="append", default=[],
                        help="a folder prefix to drop from the texts, such as the clone's root")
    parser.add_argument("--slack-items", default="", help="slack items to keep, every one by default")
    parser.add_argument("--modes", default="func,shift", help="modes that the slack check must time")
    parser.add_argument("--most-items", type=int, default=100,
                        help="above this many items a check shows its count and worst few")
    parser.add_argument("--worst", type=int, default=5, help="items shown of such a check")
    arguments = parser.parse_args()

    try:
        lines = excerpt(arguments)
    except Unreadable as error:
        print(f"report_excerpt: {error}", file=sys.stderr)
        return 1

    for line in lines:
        left = ABSOLUTE_PATH.search(line)
        if left:
            print(f"report_excerpt: an absolute path is left in the excerpt ({left.group(1)}); add a --strip",
                  file=sys.stderr)
            return 1
    print("\n".join(lines))
    return 0


def excerpt(arguments):
    report = read_report(arguments.report)
    checks = report["checks"]
    modes = arguments.modes.split(",")

    def clean(text):
        for prefix in arguments.strip:
            text = text.replace(prefix, "")
        return text

    chosen = arguments.checks.split(",") if arguments.checks else sorted(checks)
    for name in chosen:
        if name not in checks:
            raise Unreadable(f"no check {name} in {arguments.report}")
    chosen.sort(key=lambda name: (GROUPS.index(CHECK_GROUPS[name]), name))

    if "slack" in checks and checks["slack"]["status"] != "n/a":
        timed = {mode_of(item["name"], modes, "/") for item in checks["slack"]["items"]}
        untimed = [mode for mode in modes if mode not in timed]
        if untimed:
            raise Unreadable(f"the slack check times no item in mode {', '.join(untimed)}")
    slack_items = set(arguments.slack_items.split(",")) if arguments.slack_items else None

    lines = [f"# {arguments.title}",
             f"# Written by scripts/report_excerpt.py from the report.json of run {arguments.run}, "
             f"commit {arguments.commit}, sign-off {report['version']}.",
             f"# {len(checks)} checks in the report, {len(report['not_run'])} not run.",
             "",
             "## Verdict",
             f"SIGNOFF {report['verdict'].upper()} {report['name']}",
             ""]

    # Checks
    lines += ["## Checks",
              f"{'group':<9} {'check':<11} {'status':<6} {'items':>5} {'passed':>6} {'figures':>7} {'notes':>5}"]
    for name in chosen:
        check = checks[name]
        passed = sum(item["status"] == "pass" for item in check["items"])
        lines.append(f"{CHECK_GROUPS[name]:<9} {name:<11} {check['status']:<6} {len(check['items']):>5} "
                     f"{passed:>6} {len(check['figures']):>7} {len(check['notes']):>5}")
    for name in sorted(report["not_run"]):
        lines.append(f"{CHECK_GROUPS.get(name, '-'):<9} {name:<11} not run")
    lines.append("")

    # Items, figures and notes of each check
    lines += ["## Items", f"{'check':<11} {'mode':<5} {'kind':<6} {'name':<28} text or value"]
    for name in chosen:
        check = checks[name]
        items = check["items"]
        if check["status"] == "n/a":
            lines.append(f"{name:<11} {'-':<5} {'n/a':<6} {'':<28} {clean('; '.join(check['notes']))}")
        if name == "slack" and slack_items is not None:
            items = [item for item in items if item["name"] in slack_items]
        items = sorted(items, key=lambda item: (mode_of(item["name"], modes, "/", item["text"]), item["name"]))
        if len(items) > arguments.most_items:
            worst = sorted(items, key=lambda item: (SEVERITY[item["status"]], margin(item), item["name"]))
            failed = sum(item["status"] != "pass" for item in items)
            lines.append(f"{name:<11} {'-':<5} {'count':<6} {'items':<28} "
                         f"{len(items)}, {failed} not passed; the worst {arguments.worst}:")
            items = worst[:arguments.worst]
        for item in items:
            pending = f" [open: {item['pending']}]" if "pending" in item else ""
            lines.append(f"{name:<11} {mode_of(item['name'], modes, '/', item['text']):<5} {item['status']:<6} "
                         f"{item['name']:<28} {clean(item['text'])}{pending}")

        for figure_name in sorted(check["figures"], key=lambda figure: (mode_of(figure, modes, "_"), figure)):
            figure = check["figures"][figure_name]
            recorded = " (recorded)" if figure.get("recorded") else ""
            lines.append(f"{name:<11} {mode_of(figure_name, modes, '_'):<5} {'figure':<6} "
                         f"{figure_name:<28} {number(figure['value'])}{recorded}")

        if name == "drc" and "drc_stock_markers" in check["figures"]:
            judged = {item["name"].split("/", 1)[1] for item in check["items"] if item["name"].startswith("rule/")}
            for rule, count in sorted(drc_markers(arguments.report, check).items()):
                kind = "judged" if rule in judged else "stock, not judged"
                lines.append(f"{name:<11} {'-':<5} {'rule':<6} {rule:<28} {count} marker{'s' * (count != 1)}, {kind}")

        notes = check["notes"] if check["status"] != "n/a" else []
        for note in notes:
            lines.append(f"{name:<11} {'-':<5} {'note':<6} {clean(note)}")

    # Figures that no check holds
    held = {figure for check in checks.values() for figure in check["figures"]}
    for figure_name in sorted(set(report["figures"]) - held):
        lines.append(f"{'report':<11} {mode_of(figure_name, modes, '_'):<5} {'figure':<6} "
                     f"{figure_name:<28} {number(report['figures'][figure_name])}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
