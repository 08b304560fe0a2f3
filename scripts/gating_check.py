#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating_check.py  Clock gates closed in idle stretches
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "tools", "checks.sh")
HARNESS = "tests/gating_tb.sv"
CELL_MODELS = "tests/cell_models.v"

# Faults that the check must see, each one text change in one RTL file
MUTANTS = {
    "tile_abort": ("rtl/tile_segment.sv",
                   "assign abort = ~enable & (active | beat);",
                   "assign abort = ~enable;"),
    "seed_idle": ("rtl/top_seed.sv",
                  ".enable      (record_active | (phase != IDLE) | (|seed_valid) | reset),",
                  ".enable      (record_active | (|seed_valid) | reset),"),
}

LINES = {
    "OPEN":    re.compile(r"^GATING OPEN (.+) cycle (\d+), cycle (\d+) of (tile idle|top idle after reset|"
                          r"top idle after record)$"),
    "CHECKED": re.compile(r"^GATING CHECKED tile (\d+) top (\d+)$"),
    "PASS":    re.compile(r"^GATING PASS$"),
    "FAIL":    re.compile(r"^GATING FAIL (\d+) open cycles$"),
}
BENCH_PASS = re.compile(r"^BENCH PASS$")
BENCH_FAIL = re.compile(r"^BENCH FAIL")


class CheckError(Exception):
    pass


def bench_runs():
    """The sign-off bench's runs, with the options of its own simulator left out."""
    with open(os.path.join(ROOT, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in bench["plusargs"]:
        words = [word for word in entry.split() if not word.startswith("+verilator+")]
        runs.append(words + [f"+period_ns={period}"])
    return bench["files"], runs


def source_files(rtl_list, work, mutant):
    sources = []
    if not os.path.isfile(os.path.join(ROOT, rtl_list)):
        raise CheckError(f"missing {rtl_list}")
    with open(os.path.join(ROOT, rtl_list), encoding="utf-8") as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                sources.append(line)
    for path in sources + [CELL_MODELS, HARNESS]:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"missing {path}")
    paths = [os.path.join(ROOT, path) for path in sources]
    if mutant:
        target, old, new = MUTANTS[mutant]
        with open(os.path.join(ROOT, target), encoding="utf-8") as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise CheckError(f"mutant {mutant}: the text to change is not found once in {target}")
        copy = os.path.join(work, "rtl", os.path.basename(target))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w", encoding="utf-8") as handle:
            handle.write(text.replace(old, new))
        if os.path.join(ROOT, target) not in paths:
            raise CheckError(f"mutant {mutant}: {target} is not in {rtl_list}")
        paths[paths.index(os.path.join(ROOT, target))] = copy
    return [os.path.join(ROOT, CELL_MODELS)] + paths


def read_run(log):
    result = {"open": [], "checked": None, "verdict": None, "failed": None, "bench": None}
    with open(log, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if BENCH_PASS.match(line):
                result["bench"] = "pass"
            elif BENCH_FAIL.match(line):
                result["bench"] = "fail"
            if not line.startswith("GATING "):
                continue
            for kind, pattern in LINES.items():
                match = pattern.match(line)
                if match:
                    break
            else:
                raise CheckError(f"unparsed line in {log}: {line[:120]}")
            if kind == "OPEN":
                result["open"].append(match.groups())
            elif kind == "CHECKED":
                result["checked"] = (int(match.group(1)), int(match.group(2)))
            elif kind == "PASS":
                result["verdict"] = "pass"
            else:
                result["verdict"] = "fail"
                result["failed"] = int(match.group(1))
    return result


def simulate(name, words, file_list, log, timeout):
    environment = dict(os.environ, THREADS="2")
    process = subprocess.Popen([CHECKS, "simulate", log, "gating_tb", file_list] + words, cwd=ROOT,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, env=environment)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return name, f"did not end within {timeout} s"
    if process.returncode != 0:
        return name, f"simulation failed: {output.strip().splitlines()[-1] if output.strip() else 'no output'}"
    return name, None


def main():
    parser = argparse.ArgumentParser(description="Clock gate enables in idle stretches of the bench's runs")
    parser.add_argument("--files", default="rtl/files_top.f", help="RTL file list of the top")
    parser.add_argument("--work", default="build/scratch_checks/gating")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on a copy of the RTL with this fault")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    arguments = parser.parse_args()

    failures = []
    try:
        work = os.path.join(ROOT, arguments.work, arguments.mutant or "design")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        bench_files, runs = bench_runs()
        for path in bench_files:
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise CheckError(f"missing {path}, named by design.json")
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w", encoding="utf-8") as handle:
            for path in source_files(arguments.files, work, arguments.mutant):
                handle.write(path + "\n")
            for path in bench_files + [HARNESS]:
                handle.write(os.path.join(ROOT, path) + "\n")

        # One simulation per run of the bench
        names = []
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for words in runs:
                name = ",".join(word.lstrip("+") for word in words if not word.startswith("+period_ns="))
                names.append(name)
                log = os.path.join(work, re.sub(r"[^A-Za-z0-9_.=-]", "_", name) + ".log")
                jobs[name] = (log, pool.submit(simulate, name, words, file_list, log, arguments.timeout))
        for name in names:
            error = jobs[name][1].result()[1]
            if error:
                raise CheckError(f"{name}: {error}")

        # Verdicts
        if arguments.mutant:
            print(f"RTL copy with fault {arguments.mutant}: {' '.join(MUTANTS[arguments.mutant][:1])}")
        print(f"  {'run':<28} {'tile cycles':>12} {'top cycles':>11} {'open':>7}  first open gate")
        total_tile = 0
        total_top = 0
        for name in names:
            log = jobs[name][0]
            result = read_run(log)
            if result["verdict"] is None or result["checked"] is None:
                raise CheckError(f"{name}: no verdict of the gating check in {log}")
            if result["bench"] != "pass":
                raise CheckError(f"{name}: the bench did not pass, log in {log}")
            tile_cycles, top_cycles = result["checked"]
            total_tile += tile_cycles
            total_top += top_cycles
            if tile_cycles == 0 or top_cycles == 0:
                failures.append(f"{name}: no idle cycle checked (tile {tile_cycles}, top {top_cycles})")
            first = ""
            if result["open"]:
                gate, cycle, since, window = result["open"][0]
                first = f"{gate} at cycle {cycle}, cycle {since} of {window}"
            opened = result["failed"] or 0
            if result["verdict"] == "fail":
                failures.append(f"{name}: {opened} open cycles, first {first}")
            elif result["open"]:
                raise CheckError(f"{name}: GATING PASS with open gates listed, log in {log}")
            print(f"  {name:<28} {tile_cycles:>12} {top_cycles:>11} {opened:>7}  {first}")
        print(f"FIGURE gating_runs {len(names)}")
        print(f"FIGURE gating_tile_cycles {total_tile}")
        print(f"FIGURE gating_top_cycles {total_top}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"gating: cannot run: {error}")
        print("GATING CHECK FAIL")
        return 2

    for failure in failures:
        print(f"MISS {failure}")
    if failures:
        print(f"GATING CHECK FAIL: {len(failures)} runs with misses")
        return 1
    print("GATING CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
