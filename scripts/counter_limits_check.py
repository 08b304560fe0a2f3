#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# counter_limits_check.py  Counter wrap and DROPS saturation check
# ----------------------------------------------------------------------------

import argparse
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "tools", "checks.sh")
HARNESS = "tests/counter_limits_tb.sv"
CELL_MODELS = "tests/cell_models.v"
RECORDS = 3
COUNTERS = ["SYMBOLS", "ERRORS"] + [f"CONF{e}{d}" for e in range(4) for d in range(4)] + ["DROPS"]
WIDE_MODULUS = 1 << 48
DROPS_LIMIT = (1 << 32) - 1
LINES = {
    "RELEASE": re.compile(r"^LIMITS RELEASE (\d+)$"),
    "START":   re.compile(r"^LIMITS START (\d+) (\w+) ([0-9a-f]{12}) ([0-9a-fA-FxXzZ]{12})$"),
    "STREAM":  re.compile(r"^LIMITS STREAM (\d+) (\d+)$"),
    "IRQ":     re.compile(r"^LIMITS IRQ (\d+) (\d+) (\d+)$"),
    "FINAL":   re.compile(r"^LIMITS FINAL (\d+) (\w+) ([0-9a-f]{12}) ([0-9a-fA-FxXzZ]{12})$"),
    "DROPPED": re.compile(r"^LIMITS DROPPED (\d+) ([01xXzZ])$"),
    "DONE":    re.compile(r"^LIMITS DONE (\d+)$"),
    "ERROR":   re.compile(r"^LIMITS ERROR (.*)$"),
}


class CheckError(Exception):
    pass


def read_log(path):
    entries = {kind: [] for kind in LINES}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("LIMITS "):
                continue
            kind = line.split()[1]
            pattern = LINES.get(kind)
            match = pattern.match(line) if pattern else None
            if not match:
                raise CheckError(f"unparsed line in {path}: {line[:120]}")
            entries[kind].append(match.groups())
    return entries


def table_of(entries, kind):
    """Deposit and read value of each counter in each record, as integers."""
    values = {}
    for record, name, start, read in entries[kind]:
        key = (int(record), name)
        if key in values:
            raise CheckError(f"two lines LIMITS {kind} for {name} in record {record}")
        if re.search(r"[xXzZ]", read):
            raise CheckError(f"{name} reads {read} in record {record}, with unknown bits")
        values[key] = (int(start, 16), int(read, 16))
    for record in range(RECORDS):
        for name in COUNTERS:
            if (record, name) not in values:
                raise CheckError(f"no line LIMITS {kind} for {name} in record {record}")
    return values


def expected_value(name, start, increment):
    if name == "DROPS":
        return min(start + increment, DROPS_LIMIT)
    return (start + increment) % WIDE_MODULUS


def crosses(name, start, increment):
    if name == "DROPS":
        return start + increment > DROPS_LIMIT
    return start + increment >= WIDE_MODULUS


def main():
    parser = argparse.ArgumentParser(description="Counter wrap and DROPS saturation check of the top")
    parser.add_argument("--files", default="rtl/files_top.f", help="RTL file list of the top")
    parser.add_argument("--bench", default=HARNESS, help="counter limit bench")
    parser.add_argument("--work", default="build/scratch_checks/counter_limits")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    arguments = parser.parse_args()

    failures = []
    try:
        # File list: cell models, RTL, harness
        sources = []
        for path in (CELL_MODELS, arguments.files, arguments.bench):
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
            for path in [CELL_MODELS] + sources + [arguments.bench]:
                handle.write(os.path.join(ROOT, path) + "\n")

        # Simulation
        log = os.path.join(work, "run.log")
        process = subprocess.Popen([CHECKS, "simulate", log, "counter_limits_tb", file_list], cwd=ROOT,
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

        # Run as planned
        for (message,) in entries["ERROR"]:
            raise CheckError(f"harness: {message}")
        for kind in ("RELEASE", "DONE"):
            if len(entries[kind]) != 1:
                raise CheckError(f"{len(entries[kind])} lines LIMITS {kind} in the log, 1 expected")
        for kind in ("STREAM", "IRQ"):
            records = sorted(int(fields[0]) for fields in entries[kind])
            if records != list(range(RECORDS)):
                raise CheckError(f"lines LIMITS {kind} for records {records}, {list(range(RECORDS))} expected")
        starts = table_of(entries, "START")
        records = sorted(int(fields[0]) for fields in entries["DROPPED"])
        if records != list(range(RECORDS)):
            raise CheckError(f"lines LIMITS DROPPED for records {records}, {list(range(RECORDS))} expected")
        finals = table_of(entries, "FINAL")

        # Increments of the record that counts from zero
        increment = {}
        for name in COUNTERS:
            start, read = finals[(0, name)]
            if start != 0 or starts[(0, name)][1] != 0:
                failures.append(f"{name} does not start at zero in record 0")
            if read == 0:
                failures.append(f"{name} counts nothing in record 0, so its limit is not reached")
            increment[name] = read

        # Deposits seen by a snapshot ahead of the results, final snapshot
        # equal to the deposit plus the increment, wrapped or saturated
        crossed = {name: False for name in COUNTERS}
        print(f"  {'counter':<8} {'increment':>10}  {'record':>6}  {'deposit':>12}  {'final':>12}  {'expected':>12}")
        for record in range(1, RECORDS):
            for name in COUNTERS:
                start, seen_start = starts[(record, name)]
                final_start, final = finals[(record, name)]
                wanted = expected_value(name, start, increment[name])
                if final_start != start:
                    failures.append(f"{name} record {record}: deposit {start:012x} and {final_start:012x} differ")
                if seen_start != start:
                    failures.append(f"{name} record {record}: snapshot of the deposit {start:012x} reads "
                                    f"{seen_start:012x}")
                if final != wanted:
                    failures.append(f"{name} record {record}: final {final:012x}, expected {wanted:012x}")
                crossed[name] = crossed[name] or crosses(name, start, increment[name])
                mark = "" if final == wanted else "  MISS"
                print(f"  {name:<8} {increment[name]:>10}  {record:>6}  {start:012x}  {final:012x}  "
                      f"{wanted:012x}{mark}")
        for name in COUNTERS:
            if not crossed[name]:
                failures.append(f"{name} never crosses its {'saturation' if name == 'DROPS' else 'wrap'}")

        # STATUS.DROPPED at each record end, DROPS saturated in record 1
        for record, bit in sorted(entries["DROPPED"]):
            print(f"  DROPPED  record {record}  {bit}")
            if bit != "1":
                failures.append(f"STATUS.DROPPED reads {bit} at the end of record {record}")

        print(f"FIGURE counter_limits_counters {len(COUNTERS)}")
        print(f"FIGURE counter_limits_symbols {increment['SYMBOLS']}")
        print(f"FIGURE counter_limits_drops {increment['DROPS']}")
    except (CheckError, OSError, ValueError) as error:
        print(f"counter_limits: cannot run: {error}")
        print("COUNTER LIMITS FAIL")
        return 2

    for failure in failures:
        print(f"MISS {failure}")
    if failures:
        print(f"COUNTER LIMITS FAIL: {len(failures)} misses")
        return 1
    print("COUNTER LIMITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
