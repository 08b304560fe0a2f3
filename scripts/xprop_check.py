#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xprop_check.py  Four-state reset check of the top's control outputs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "tools", "checks.sh")
HARNESS = "tests/xprop_tb.sv"
CELL_MODELS = "tests/cell_models.v"
PORTS = ["s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
         "irq", "event_valid", "sample_ready"]
LINES = {
    "RELEASE": re.compile(r"^XPROP RELEASE (\d+)$"),
    "START":   re.compile(r"^XPROP START (\d+)$"),
    "IRQ":     re.compile(r"^XPROP IRQ (\d+)$"),
    "READ":    re.compile(r"^XPROP READ ([0-9a-f]{3}) ([0-9a-fA-FxXzZ]{8}) (\d+)$"),
    "WRITE":   re.compile(r"^XPROP WRITE ([0-9a-f]{3}) ([0-9a-f]{8}) (\d+)$"),
    "UNKNOWN": re.compile(r"^XPROP UNKNOWN (\S+) (\d+) (\w+)$"),
    "KNOWN":   re.compile(r"^XPROP KNOWN (\S+) (-?\d+)$"),
    "BEATS":   re.compile(r"^XPROP BEATS (\d+)$"),
    "DONE":    re.compile(r"^XPROP DONE (\d+) (\d+)$"),
    "ERROR":   re.compile(r"^XPROP ERROR (.*)$"),
}


class CheckError(Exception):
    pass


def read_log(path):
    entries = {kind: [] for kind in LINES}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("XPROP "):
                continue
            kind = line.split()[1]
            pattern = LINES.get(kind)
            match = pattern.match(line) if pattern else None
            if not match:
                raise CheckError(f"unparsed line in {path}: {line[:120]}")
            entries[kind].append(match.groups())
    return entries


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the top's control outputs")
    parser.add_argument("--files", default="rtl/files_top.f", help="RTL file list of the top")
    parser.add_argument("--work", default="build/scratch_checks/xprop")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    arguments = parser.parse_args()

    failures = []
    try:
        # File list: cell models, RTL, harness
        sources = []
        for path in (CELL_MODELS, arguments.files, HARNESS):
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise CheckError(f"missing {path}")
        with open(os.path.join(ROOT, arguments.files), encoding="utf-8") as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    if not os.path.isfile(os.path.join(ROOT, line)):
                        raise CheckError(f"missing {line}, named in {arguments.files}")
                    sources.append(line)
        work = os.path.join(ROOT, arguments.work)
        os.makedirs(work, exist_ok=True)
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w", encoding="utf-8") as handle:
            for path in [CELL_MODELS] + sources + [HARNESS]:
                handle.write(os.path.join(ROOT, path) + "\n")

        # Simulation from X, four states
        log = os.path.join(work, "run.log")
        process = subprocess.Popen([CHECKS, "simulate", log, "xprop_tb", file_list], cwd=ROOT,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
        try:
            output, _ = process.communicate(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise CheckError(f"simulation did not end within {arguments.timeout} s")
        print(output.strip())
        if process.returncode != 0:
            raise CheckError(f"simulation failed, log in {arguments.work}/run.log")
        entries = read_log(log)

        # Run as planned, or stopped by the harness's watchdog, which is a
        # miss of its own
        for (message,) in entries["ERROR"]:
            failures.append(f"harness: {message}")
        stages = ("RELEASE", "BEATS") if entries["ERROR"] else ("RELEASE", "START", "IRQ", "BEATS", "DONE")
        for kind in stages:
            if len(entries[kind]) != 1:
                raise CheckError(f"{len(entries[kind])} lines XPROP {kind} in the log, 1 expected")

        def cycle_of(kind):
            return entries[kind][0][0] if entries[kind] else "-"

        release = int(cycle_of("RELEASE"))
        done, unknown_samples = entries["DONE"][0] if entries["DONE"] else ("-", "-")
        beats = int(cycle_of("BEATS"))
        known = {name: int(cycle) for name, cycle in entries["KNOWN"]}
        missing = [name for name in PORTS if name not in known]
        if missing:
            raise CheckError(f"no result for {', '.join(missing)}")

        # Unknown values after the release
        for name, cycle, phase in entries["UNKNOWN"]:
            failures.append(f"{name} unknown at cycle {cycle} ({phase})")
        for name, cycle in known.items():
            if cycle < 0:
                failures.append(f"{name} unknown at the end")

        print(f"Resets released at clk cycle {release}, START taken at {cycle_of('START')}, "
              f"irq at {cycle_of('IRQ')}, end at {done}.")
        print("Cycle from which each control output stayed known:")
        print(f"  {'output':<34} {'known from':>10}")
        for name in PORTS:
            print(f"  {name:<34} {known[name]:>10}")
        tile_known = [cycle for name, cycle in known.items() if name not in PORTS]
        if tile_known:
            print(f"  {'tile control pins (' + str(len(tile_known)) + ')':<34} {max(tile_known):>10}")
        print(f"FIGURE xprop_release_cycle {release}")
        print(f"FIGURE xprop_ports_known_cycle {max(known[name] for name in PORTS)}")
        print(f"FIGURE xprop_unknown_samples {unknown_samples}")
        print(f"FIGURE xprop_beats {beats}")
    except (CheckError, OSError) as error:
        print(f"xprop: cannot run: {error}")
        print("XPROP FAIL")
        return 2

    for failure in failures:
        print(f"MISS {failure}")
    if failures:
        print(f"XPROP FAIL: {len(failures)} misses")
        return 1
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
