#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py  Flat timing of the top in both modes
# ----------------------------------------------------------------------------
import argparse
import os
import time
import shlex
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
TILE_MODELS = ("netlist", "views")
SESSION_TIMEOUT = 1200           # s, one mode and corner

SLACK_KEYS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
              "setup_into_tiles", "setup_out_of_tiles", "hold_into_tiles", "hold_out_of_tiles")
PATH_KEYS = ("setup_into_path", "setup_out_of_path", "hold_into_path", "hold_out_of_path")
OTHER_KEYS = ("tile_instances", "clk_reference")


class CannotRun(Exception):
    pass


# ============================================================================
# Sessions
# ============================================================================
def run_session(tool, script, settings, log, timeout):
    """Run one timing session; raise CannotRun unless it ends cleanly."""
    command = shlex.split(tool) + [script]
    environment = dict(os.environ, **settings)
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
        except OSError as error:
            raise CannotRun(f"{command[0]} does not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"timed out after {timeout} s, log in {log}")
    if status != 0:
        with open(log) as output:
            lines = [line.rstrip() for line in output if line.strip()]
        last = lines[-1] if lines else "no output"
        raise CannotRun(f"exit status {status}: {last} (log in {log})")


def read_figures(path, numbers, texts):
    """Figures that a session wrote, every key present and every number read."""
    if not os.path.isfile(path):
        raise CannotRun(f"no figures in {path}")
    figures = {}
    with open(path) as lines:
        for line in lines:
            key, _, value = line.rstrip("\n").partition(" ")
            if key not in numbers and key not in texts and key != "complete":
                raise CannotRun(f"unparsed line in {path}: {line.strip()}")
            if key in numbers:
                try:
                    figures[key] = float(value)
                except ValueError:
                    raise CannotRun(f"unparsed figure in {path}: {line.strip()}")
            else:
                figures[key] = value
    if figures.get("complete") != "1":
        raise CannotRun(f"{path} ends before the session did")
    missing = [key for key in (*numbers, *texts) if key not in figures]
    if missing:
        raise CannotRun(f"{path} lacks {', '.join(missing)}")
    return figures


def print_inputs(build):
    """The layouts and views that a run reads, with their times."""
    paths = ["mlse_top/6_final.v", "mlse_top/6_final.spef", "mlse_tile/6_final.v", "mlse_tile/6_final.spef",
             *(f"mlse_tile/views/mlse_tile_{tag}.lib" for tag in CORNERS.values())]
    for path in (os.path.join(build, name) for name in paths):
        if os.path.isfile(path):
            stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
        else:
            stamp = "missing"
        print(f"input {path:<42} {stamp}")


def session_settings(mode, corner, tiles, build, out):
    return {"FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_TILES": tiles,
            "FLAT_BUILD": build, "FLAT_OUT": out}


# ============================================================================
# Flat timing
# ============================================================================
def time_one(arguments, mode, corner, tiles):
    name = f"{mode}_{CORNERS[corner]}_{tiles}"
    settings = session_settings(mode, corner, tiles, arguments.build, arguments.out)
    figures_file = os.path.join(arguments.out, f"{name}.figures")
    if os.path.exists(figures_file):
        os.remove(figures_file)
    run_session(arguments.tool, "scripts/flat_timing.tcl", settings,
                os.path.join(arguments.out, f"{name}.log"), arguments.timeout)
    return read_figures(figures_file, SLACK_KEYS + OTHER_KEYS, PATH_KEYS)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of mlse_top with its tiles")
    parser.add_argument("--tool", required=True, help="timer command line, to which the Tcl script is added")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/mlse_top/reports/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=SESSION_TIMEOUT)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    print_inputs(arguments.build)
    runs = [(mode, corner, tiles) for mode in MODES for corner in CORNERS for tiles in TILE_MODELS]
    results = {}
    problems = []
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {run: pool.submit(time_one, arguments, *run) for run in runs}
        for run, future in futures.items():
            try:
                results[run] = future.result()
            except CannotRun as error:
                problems.append(f"{' '.join(run)}: {error}")

    # Slack table
    print("Flat timing of mlse_top in ps. Tiles linked from their final netlists (netlist) or by their Liberty views (views)")
    header = ("mode", "corner", "tiles", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "setup in", "setup out", "hold in", "hold out", "clk ref")
    print(("{:<6} {:<6} {:<8}" + " {:>10}" * 9).format(*header))
    for run in runs:
        if run not in results:
            continue
        figures = results[run]
        values = [figures[key] for key in SLACK_KEYS] + [figures["clk_reference"]]
        print(("{:<6} {:<6} {:<8}" + " {:>10.2f}" * 9).format(run[0], CORNERS[run[1]], run[2], *values))

    # Worst paths across the tile boundaries
    print("\nWorst paths across the tile boundaries, linked from the netlists")
    for run in runs:
        if run not in results or run[2] != "netlist":
            continue
        figures = results[run]
        for key in PATH_KEYS:
            slack = figures[key.replace("_path", "_tiles")]
            print(f"{run[0]:<6} {CORNERS[run[1]]:<6} {key[:-5]:<14} {slack:>9.2f}  {figures[key]}")

    # Verdict on the netlist sessions
    misses = []
    for run, figures in results.items():
        if run[2] != "netlist":
            continue
        for check in ("setup", "hold"):
            if figures[f"{check}_wns"] < 0:
                misses.append(f"{run[0]} {CORNERS[run[1]]} {check} WNS {figures[f'{check}_wns']:.2f} ps, "
                              f"TNS {figures[f'{check}_tns']:.2f} ps")
    print()
    for problem in problems:
        print(f"cannot run: {problem}")
    for miss in misses:
        print(f"negative slack: {miss}")
    if problems or misses:
        print("flat timing FAIL")
        return 1
    print("flat timing PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
