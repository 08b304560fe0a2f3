#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_check.py  Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = os.path.join(ROOT, "tools", "checks.sh")
HARNESS = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
CELL_MODELS = os.path.join(ROOT, "tests", "cell_models.v")
WIDTH = 256
SCAN_FLOP = re.compile(r"^\s*SDFH\w*_ASAP7_75t_\w+\s", re.M)
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01x]+) ([01x]+)$")
DONE_LINE = re.compile(r"^SCAN DONE (\d+)$")
DROP_LINE = re.compile(r"^DROP ([01]) ([01x]+) ([01x]+)$")
QUIET_LINE = re.compile(r"^QUIET ([01]) (\d+) ([01x]+) ([01x]+)$")
LEFT_LINE = re.compile(r"^LEFT ([01]) ([01x]+)$")


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain index, clock and length from the layout's chain report."""
    if not os.path.isfile(path):
        raise CheckError(f"no chain report {path}")
    chains = {}
    with open(path, encoding="utf-8") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:3] != ["chain", "clock", "length"]:
        raise CheckError(f"{path}: header is not chain, clock, length")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) < 3 or not row[0].isdigit() or not row[2].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line {row}")
        chains[int(row[0])] = (row[1], int(row[2]))
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def scan_port_width(netlist, module):
    with open(netlist, encoding="utf-8") as handle:
        text = handle.read()
    header = re.search(rf"\bmodule\s+{module}\b", text)
    if not header:
        raise CheckError(f"{netlist}: no module {module}")
    widths = {}
    for port in ("scan_in", "scan_out"):
        match = re.search(rf"\b(?:input|output)\s*\[(\d+):0\]\s*{port}\s*;", text)
        if not match:
            raise CheckError(f"{netlist}: no port {port}")
        widths[port] = int(match.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"{netlist}: scan_in and scan_out differ in width")
    return widths["scan_in"], len(SCAN_FLOP.findall(text))


def write_binding(path, module, chains):
    """The level under test behind the harness's fixed port width."""
    axi = "    .axi_clk  (clk),\n" if module == "mlse_top" else ""
    spare = f"  assign scan_out[{WIDTH - 1}:{chains}] = '0;\n" if chains < WIDTH else ""
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(f"""// scan_shift_dut.sv  Written by scripts/scan_shift_check.py
module scan_shift_dut (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [{WIDTH - 1}:0] scan_in,
  output logic [{WIDTH - 1}:0] scan_out
);
{spare}  {module} dut (
    .clk      (clk),
{axi}    .scan_en  (scan_en),
    .scan_in  (scan_in[{chains - 1}:0]),
    .scan_out (scan_out[{chains - 1}:0])
  );
endmodule
""")


def run(command, timeout, label):
    """Runs a tool command; on a time-out its whole process group ends."""
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"{label} did not end within {timeout} s")
    if process.returncode != 0:
        sys.stdout.write(stdout[-3000:] + stderr[-3000:])
        raise CheckError(f"{label} failed with exit {process.returncode}")
    return stdout


def read_shift_log(path, chains, cycles):
    """Input and output bits of each chain by cycle, chain 0 first."""
    inputs = []
    outputs = []
    done = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("SCAN ERROR"):
                raise CheckError(f"harness: {line}")
            if line.startswith("SHIFT"):
                match = SHIFT_LINE.match(line)
                if not match or int(match.group(1)) != len(inputs):
                    raise CheckError(f"unparsed line in {path}: {line[:120]}")
                if len(match.group(2)) != chains or len(match.group(3)) != chains:
                    raise CheckError(f"line of the wrong width in {path}: {line[:120]}")
                inputs.append(match.group(2)[::-1])
                outputs.append(match.group(3)[::-1])
            elif line.startswith("SCAN DONE"):
                match = DONE_LINE.match(line)
                if not match:
                    raise CheckError(f"unparsed line in {path}: {line}")
                done = int(match.group(1))
    if done != cycles or len(inputs) != cycles:
        raise CheckError(f"{path}: {len(inputs)} of {cycles} shift cycles logged")
    return inputs, outputs


def read_quiet_log(path, chains, cycles):
    """Chain ends and scan outputs of the two rounds with scan_en low: at
    the fall of scan_en, after each rising and falling edge, and the outputs
    that ever left 0, chain 0 first."""
    drops, samples, left = {}, [], {}
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            word = line.split(" ", 1)[0]
            if word not in ("DROP", "QUIET", "LEFT"):
                continue
            match = {"DROP": DROP_LINE, "QUIET": QUIET_LINE, "LEFT": LEFT_LINE}[word].match(line)
            widths = {"DROP": (2, 3), "QUIET": (3, 4), "LEFT": (2,)}[word]
            if not match or any(len(match.group(group)) != chains for group in widths):
                raise CheckError(f"unparsed line in {path}: {line[:120]}")
            round_index = int(match.group(1))
            if word == "DROP":
                drops[round_index] = (match.group(2)[::-1], match.group(3)[::-1])
            elif word == "QUIET":
                samples.append((round_index, int(match.group(2)), match.group(3)[::-1], match.group(4)[::-1]))
            else:
                left[round_index] = match.group(2)[::-1]
    if sorted(drops) != [0, 1] or sorted(left) != [0, 1] or len(samples) != 2 * cycles:
        raise CheckError(f"{path}: {len(drops)} drops, {len(samples)} of {2 * cycles} cycles "
                         f"and {len(left)} watches with scan_en low logged")
    return drops, samples, left


def check_quiet(drops, samples, left, expected, width):
    """Every scan output reads 0 with scan_en low, while its chain's end held
    a 1 when scan_en fell in one round and a 0 in the other."""
    misses = []
    quiet, held = 0, 0
    for port in range(width):
        name = expected.get(port, ("no chain", 0))[0]
        values = {drops[round_index][0][port] for round_index in (0, 1)}
        if values == {"0", "1"}:
            held += 1
        else:
            misses.append(f"scan_out[{port}] {name}: chain end read {'/'.join(sorted(values))} "
                          "when scan_en fell, not 1 and 0")
        high = [f"{drops[round_index][1][port]} at the fall in round {round_index}" for round_index in (0, 1)
                if drops[round_index][1][port] != "0"]
        for round_index, cycle, rising, falling in samples:
            for edge, bits in (("rising", rising), ("falling", falling)):
                if bits[port] != "0":
                    high.append(f"{bits[port]} after the {edge} edge of cycle {cycle} in round {round_index}")
        high += [f"off 0 between samples in round {round_index}" for round_index in (0, 1)
                 if left[round_index][port] != "0"]
        if high:
            misses.append(f"scan_out[{port}] {name} with scan_en low: {len(high)} readings not 0, "
                          + ", ".join(high[:3]))
        else:
            quiet += 1
    return quiet, held, misses


def measure(inputs, outputs, chain, longest, source=None):
    """Latency and polarity at which a chain's output repeats the input of
    the chain source, by default its own."""
    cycles = len(inputs)
    sent = [row[chain if source is None else source] for row in inputs]
    seen = [row[chain] for row in outputs]
    for latency in range(0, min(longest, cycles - 32) + 1):
        for inverted in (False, True):
            good = True
            for cycle in range(latency, cycles):
                expected = sent[cycle - latency]
                if inverted:
                    expected = "1" if expected == "0" else "0"
                if seen[cycle] != expected:
                    good = False
                    break
            if good:
                return latency, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", required=True, choices=["mlse_tile", "mlse_top"])
    parser.add_argument("--netlist", help="default build/LEVEL/6_final.v")
    parser.add_argument("--chains", help="default build/LEVEL/reports/scan_chains.tsv")
    parser.add_argument("--tile-netlist", default="build/mlse_tile/6_final.v")
    parser.add_argument("--tile-chains", default="build/mlse_tile/reports/scan_chains.tsv")
    parser.add_argument("--work", help="default build/scratch_checks/scan_LEVEL")
    parser.add_argument("--limit", type=int, default=300, help="the specification's chain limit")
    parser.add_argument("--tile-chain-count", type=int, default=12)
    parser.add_argument("--top-chain-count", type=int, default=28)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--quiet-cycles", type=int, default=100,
                        help="top: cycles of each round with scan_en low, clocks running")
    arguments = parser.parse_args()

    level = arguments.level
    netlist = arguments.netlist or f"build/{level}/6_final.v"
    chain_report = arguments.chains or f"build/{level}/reports/scan_chains.tsv"
    work = arguments.work or f"build/scratch_checks/scan_{level}"
    failures = []

    try:
        for path in (netlist, HARNESS, CELL_MODELS):
            if not os.path.isfile(os.path.join(ROOT, path)):
                raise CheckError(f"missing {path}")
        os.makedirs(os.path.join(ROOT, work), exist_ok=True)

        # Expected chains: this level's own, and at the top the tiles' too
        own = read_chains(os.path.join(ROOT, chain_report))
        width, scan_flops = scan_port_width(os.path.join(ROOT, netlist), level)
        if width > WIDTH:
            raise CheckError(f"{width} chain ports, the harness takes {WIDTH}")
        expected = {}
        for index, (clock, length) in own.items():
            expected[index] = (f"{level} chain {index} ({clock})", length)
        own_count = arguments.tile_chain_count if level == "mlse_tile" else arguments.top_chain_count
        if len(own) != own_count:
            failures.append(f"{len(own)} chains in {chain_report}, the specification has {own_count}")
        sources = [netlist]
        if level == "mlse_top":
            tile = read_chains(os.path.join(ROOT, arguments.tile_chains))
            tile_width = width - own_count
            if tile_width % arguments.tile_chain_count:
                raise CheckError(f"{tile_width} tile chain ports is no multiple of {arguments.tile_chain_count}")
            for port in range(tile_width):
                tile_index = port // arguments.tile_chain_count
                chain = port % arguments.tile_chain_count
                if chain not in tile:
                    raise CheckError(f"tile chain {chain} missing from {arguments.tile_chains}")
                expected[port] = (f"tile {tile_index} chain {chain}", tile[chain][1])
            sources = [arguments.tile_netlist, netlist]
        missing = sorted(set(range(width)) - set(expected))
        if missing:
            failures.append(f"chain ports with no chain in the report: {missing}")
        own_total = sum(length for _, length in own.values())
        if own_total != scan_flops:
            failures.append(f"{level}: {scan_flops} scan flops in the netlist, {own_total} in its chains")

        # Simulation
        models = os.path.join(work, "cells.v")
        run([CHECKS, "models", models, "TT"], arguments.timeout, "cell models")
        binding = os.path.join(work, "scan_shift_dut.sv")
        write_binding(os.path.join(ROOT, binding), level, width)
        file_list = os.path.join(work, "files.f")
        with open(os.path.join(ROOT, file_list), "w", encoding="utf-8") as handle:
            for path in [models, CELL_MODELS] + sources + [binding, HARNESS]:
                handle.write(os.path.join(ROOT, path) + "\n")
        longest = max(length for _, length in expected.values())
        cycles = max(longest, arguments.limit) + arguments.limit + 16
        log = os.path.join(work, "shift.log")
        plusargs = [f"+chains={width}", f"+cycles={cycles}"]
        # The layout flow's timing exception on the top's scan outputs rests
        # on their gates holding them at 0 whenever scan_en is low
        quiet_cycles = arguments.quiet_cycles if level == "mlse_top" else 0
        if level == "mlse_top" and quiet_cycles < 1:
            raise CheckError("--quiet-cycles must be at least 1 at the top")
        if quiet_cycles:
            plusargs += [f"+quiet={quiet_cycles}", f"+fill={longest + 8}"]
        ending = run([CHECKS, "simulate", log, "scan_shift_tb", file_list] + plusargs,
                     arguments.timeout, "shift simulation")
        print(ending.strip())
        inputs, outputs = read_shift_log(os.path.join(ROOT, log), width, cycles)

        # Latency and polarity of each chain. Every SDFHx1 drives its
        # successor from QN, so a chain of odd length inverts.
        print(f"{'port':>5}  {'chain':<28} {'length':>6}  {'measured':>8}  {'polarity':<9} result")
        measured_total = 0
        for port in range(width):
            name, length = expected.get(port, ("no chain", 0))
            latency, inverted = measure(inputs, outputs, port, max(longest, arguments.limit) + 8)
            polarity = "-" if latency is None else ("inverted" if inverted else "same")
            problems = []
            if latency is None:
                problems.append("output never follows its input")
                for other in range(width):
                    found, _ = measure(inputs, outputs, port, max(longest, arguments.limit) + 8, other)
                    if other != port and found is not None:
                        problems.append(f"follows scan_in[{other}] after {found} cycles")
            else:
                measured_total += latency
                if latency != length:
                    problems.append(f"latency {latency}, report {length}")
                if inverted != (length % 2 == 1):
                    problems.append("polarity")
            if length > arguments.limit or (latency or 0) > arguments.limit:
                problems.append(f"longer than {arguments.limit}")
            result = "ok" if not problems else "MISS " + ", ".join(problems)
            print(f"{port:>5}  {name:<28} {length:>6}  {latency if latency is not None else '-':>8}  "
                  f"{polarity:<9} {result}")
            if problems:
                failures.append(f"scan_out[{port}] {name}: " + ", ".join(problems))

        print(f"FIGURE scan_chains {width}")
        print(f"FIGURE scan_longest_chain {longest}")
        print(f"FIGURE scan_flops_shifted {measured_total}")

        # Scan outputs with scan_en low
        if quiet_cycles:
            drops, samples, left = read_quiet_log(os.path.join(ROOT, log), width, quiet_cycles)
            quiet, held, misses = check_quiet(drops, samples, left, expected, width)
            print(f"chain ends at 1 and at 0 when scan_en fell: {held} of {width}")
            print(f"scan outputs at 0 with scan_en low: {quiet} of {width} over {2 * quiet_cycles} cycles")
            print(f"FIGURE scan_quiet_outputs {quiet}")
            print(f"FIGURE scan_quiet_cycles {2 * quiet_cycles}")
            failures += misses
    except (CheckError, OSError) as error:
        print(f"scan shift {level}: cannot run: {error}")
        print("SCAN SHIFT FAIL")
        return 2

    for failure in failures:
        print(f"MISS {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL {level}: {len(failures)} misses")
        return 1
    print(f"SCAN SHIFT PASS {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
