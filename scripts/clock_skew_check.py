#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_skew_check.py  Skew between axi_clk and clk registers that exchange data
# ----------------------------------------------------------------------------
import argparse
import os
import sys

from flat_timing import (CORNERS, SESSION_TIMEOUT, CannotRun, print_inputs, read_figures, run_session,
                         session_settings)

# Design review, finding R9: the axi_clk tree is built to the clk registers
# that it exchanges data with, within 30 ps
SKEW_LIMIT = 30.0                # ps

NUMBERS = ("pairs", "axi_registers", "clk_registers", "axi_mean", "clk_mean",
           "axi_spread", "clk_spread", "worst_skew")
TEXTS = ("worst_pair",)


def measure(arguments, corner):
    name = f"skew_{CORNERS[corner]}"
    figures_file = os.path.join(arguments.out, f"{name}.figures")
    if os.path.exists(figures_file):
        os.remove(figures_file)
    settings = session_settings("func", corner, "netlist", arguments.build, arguments.out)
    run_session(arguments.tool, "scripts/clock_skew_check.tcl", settings,
                os.path.join(arguments.out, f"{name}.log"), arguments.timeout)
    return read_figures(figures_file, NUMBERS, TEXTS)


def main():
    parser = argparse.ArgumentParser(description="Clock skew between axi_clk and clk registers of mlse_top")
    parser.add_argument("--tool", required=True, help="timer command line, to which the Tcl script is added")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/mlse_top/reports/clock_skew")
    parser.add_argument("--limit", type=float, default=SKEW_LIMIT, help="ps")
    parser.add_argument("--timeout", type=int, default=SESSION_TIMEOUT)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    print_inputs(arguments.build)
    results = {}
    problems = []
    for corner in CORNERS:
        try:
            results[corner] = measure(arguments, corner)
        except CannotRun as error:
            problems.append(f"{CORNERS[corner]}: {error}")

    print("Clock arrival at the registers between axi_clk and clk, flat, func mode, ps")
    print("{:<6} {:>6} {:>9} {:>9} {:>10} {:>10} {:>10} {:>10} {:>10}".format(
        "corner", "pairs", "axi regs", "clk regs", "axi mean", "clk mean", "axi range", "clk range", "worst"))
    misses = []
    for corner, figures in results.items():
        print("{:<6} {:>6.0f} {:>9.0f} {:>9.0f} {:>10.2f} {:>10.2f} {:>10.2f} {:>10.2f} {:>10.2f}".format(
            CORNERS[corner], *(figures[key] for key in NUMBERS)))
        if figures["worst_skew"] > arguments.limit:
            misses.append(f"{CORNERS[corner]} skew {figures['worst_skew']:.2f} ps over {arguments.limit:.0f} ps, "
                          f"{figures['worst_pair']}")
    for corner, figures in results.items():
        print(f"worst pair at {CORNERS[corner]}: {figures['worst_pair']}")

    print()
    for problem in problems:
        print(f"cannot run: {problem}")
    for miss in misses:
        print(f"over the limit: {miss}")
    if problems or misses:
        print("clock skew FAIL")
        return 1
    print("clock skew PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
