#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proofs.py  Formal proofs that surviving mutants change no output
# ----------------------------------------------------------------------------
"""Patch a copy of the RTL with one mutant, list the tile's registers for the
miter and run the SBY jobs of tests/proofs. Exits 1 unless every job ends in
PASS."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROOF_DIR = os.path.join(ROOT, "tests", "proofs")
TILE_FILES = ["tests/cell_models.v", "rtl/clock_gate.sv", "rtl/tile_segment.sv", "rtl/tile_ffe.sv",
              "rtl/tile_bmu.sv", "rtl/tile_acs.sv", "rtl/tile_survivor.sv", "rtl/tile_checker.sv",
              "rtl/mlse_tile.sv"]

# Each mutant is one text change in one unit, which the copy renames along
# with the tile that instantiates it
MUTANTS = {
    "100": {
        "unit": "tile_bmu",
        "instance": "u_bmu",
        "old": "    if (reset) begin\n      out_valid <= 1'b0;",
        "new": "    if (1'b0) begin\n      out_valid <= 1'b0;",
        "register": "u_bmu.out_valid",
        "free": ["u_acs.path_metric", "u_acs.select", "u_acs.symbol"],
    },
    # Visible on purpose: out_valid stuck at 1 outside reset
    "stuck_valid": {
        "unit": "tile_bmu",
        "instance": "u_bmu",
        "old": "      out_valid <= next_valid;",
        "new": "      out_valid <= 1'b1;",
        "register": "u_bmu.out_valid",
        "free": ["u_acs.path_metric", "u_acs.select", "u_acs.symbol"],
    },
}

# Jobs of each run: the lemma, its cover trace and the miter, or both proofs
# again with resets of one cycle
RUNS = {
    "prove": [("acs_clear", "prove"), ("acs_clear", "cover"), ("tile_mutant", "prove")],
    "short_reset": [("acs_clear", "short_reset"), ("tile_mutant", "short_reset")],
}


class ProofError(Exception):
    pass


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise ProofError(f"{where}: expected exactly one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


def write_mutant(mutant, source_dir):
    unit = mutant["unit"]
    with open(os.path.join(ROOT, "rtl", unit + ".sv"), encoding="utf-8") as handle:
        text = handle.read()
    text = replace_once(text, mutant["old"], mutant["new"], unit)
    text = replace_once(text, f"module {unit} (", f"module {unit}_mutant (", unit)
    with open(os.path.join(source_dir, unit + "_mutant.sv"), "w", encoding="utf-8") as handle:
        handle.write(text)

    with open(os.path.join(ROOT, "rtl", "mlse_tile.sv"), encoding="utf-8") as handle:
        text = handle.read()
    text = replace_once(text, "module mlse_tile (", "module mlse_tile_mutant (", "mlse_tile")
    text = replace_once(text, f"  {unit} {mutant['instance']} (", f"  {unit}_mutant {mutant['instance']} (",
                        "mlse_tile")
    with open(os.path.join(source_dir, "mlse_tile_mutant.sv"), "w", encoding="utf-8") as handle:
        handle.write(text)


def tile_registers(source_dir, changed):
    """Registers of the tile, as paths, and those in the fan-out of one."""
    netlist = os.path.join(source_dir, "tile.json")
    cone_file = os.path.join(source_dir, "tile_cone.txt")
    files = " ".join(os.path.join(ROOT, name) for name in TILE_FILES)
    script = (f"read_slang --top mlse_tile {files}; hierarchy -top mlse_tile; proc; memory_collect; "
              f"select -write {cone_file} w:{changed} %co*; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError("register list: yosys failed\n" + result.stdout[-2000:] + result.stderr[-2000:])

    with open(cone_file, encoding="utf-8") as handle:
        cone = {line.strip().split("/", 1)[1] for line in handle if "/" in line}
    with open(netlist, encoding="utf-8") as handle:
        module = json.load(handle)["modules"]["mlse_tile"]

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)

    registers = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$dlatch"):
            found = set()
            for bit in cell["connections"]["Q"]:
                found |= names.get(bit, set())
            if len(found) != 1:
                raise ProofError(f"register list: cell {cell_name} drives {sorted(found)}")
            paths = [found.pop()]
        elif cell["type"] == "$mem_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            offset = int(cell["parameters"]["OFFSET"], 2)
            size = int(cell["parameters"]["SIZE"], 2)
            paths = [f"{memory}[{index}]" for index in range(offset, offset + size)]
        elif cell["type"].startswith("$") and ("dff" in cell["type"] or "latch" in cell["type"]
                                               or cell["type"].startswith("$mem")):
            raise ProofError(f"register list: unexpected cell {cell_name} of type {cell['type']}")
        else:
            continue
        for path in paths:
            registers[path] = registers.get(path, False) or cell_name in cone
    return registers


def select_pattern(register):
    # Brackets are character classes in a selection, so memory words match
    # their index between two single-character wildcards
    return "w:u_mutant." + register.replace("[", "?").replace("]", "?")


def write_register_list(registers, mutant, path, cut_path):
    free = set()
    for name in mutant["free"]:
        matched = [register for register in registers
                   if register == name or register.startswith(name + "[")]
        if not matched or not all(registers[register] for register in matched):
            raise ProofError(f"register list: free register {name} is not in the fan-out of {mutant['register']}")
        free.update(matched)
    if mutant["register"] not in registers:
        raise ProofError(f"register list: no register {mutant['register']}")
    free.add(mutant["register"])

    counts = {"shared": 0, "checked": 0, "free": 0}
    shared = []
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("// Generated by scripts/mutant_proofs.py from the tile RTL\n")
        for register in sorted(registers):
            if register in free:
                kind, macro = "free", "TILE_FREE_REGISTER"
            elif registers[register]:
                kind, macro = "checked", "TILE_REGISTER"
            else:
                kind, macro = "shared", "TILE_SHARED_REGISTER"
                shared.append(register)
            counts[kind] += 1
            handle.write(f"`{macro}({register})\n")

    # The mutant copy's shared registers become cut points, so that its
    # logic in front of them drops out of the model
    with open(cut_path, "w", encoding="utf-8") as handle:
        handle.write("# Generated by scripts/mutant_proofs.py from the tile RTL\n")
        for register in shared:
            handle.write(f"select -assert-count 1 {select_pattern(register)}\n")
        handle.write("cutpoint -noscopeinfo " + " ".join(select_pattern(register) for register in shared) + "\n")
    return counts


def run_job(name, task, work_dir, environment, log_path):
    started = time.monotonic()
    command = ["sby", "-f", "-d", os.path.join(work_dir, f"{name}_{task}"), os.path.join(PROOF_DIR, name + ".sby"), task]
    with open(log_path, "w", encoding="utf-8") as log:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    status_file = os.path.join(work_dir, f"{name}_{task}", "status")
    status = "NONE"
    if os.path.exists(status_file):
        with open(status_file, encoding="utf-8") as handle:
            words = handle.read().split()
        status = words[0] if words else "NONE"
    return result.returncode, status, seconds


def main():
    parser = argparse.ArgumentParser(description="Formal proofs that surviving mutants change no output")
    parser.add_argument("--out", required=True, help="build folder of the proofs")
    parser.add_argument("--mutant", default="100", choices=sorted(MUTANTS))
    parser.add_argument("--run", default="prove", choices=sorted(RUNS))
    arguments = parser.parse_args()

    work_dir = os.path.abspath(arguments.out)
    source_dir = os.path.join(work_dir, "src")
    os.makedirs(source_dir, exist_ok=True)
    mutant = MUTANTS[arguments.mutant]

    try:
        write_mutant(mutant, source_dir)
        registers = tile_registers(source_dir, mutant["register"])
        counts = write_register_list(registers, mutant, os.path.join(source_dir, "tile_registers.svh"),
                                     os.path.join(source_dir, "mutant_cut.ys"))
    except ProofError as error:
        print(f"PROOF FAIL {error}")
        sys.exit(1)
    print(f"registers: {counts['shared']} shared, {counts['checked']} checked, {counts['free']} free", flush=True)

    environment = dict(os.environ, PROOF_SOURCES=source_dir)
    failed = False
    for name, task in RUNS[arguments.run]:
        log_path = os.path.join(work_dir, f"{name}_{task}.log")
        code, status, seconds = run_job(name, task, work_dir, environment, log_path)
        passed = code == 0 and status == "PASS"
        failed |= not passed
        print(f"{name} {task} mutant {arguments.mutant}: {status} (exit {code}) in {seconds:.0f} s, log {log_path}",
              flush=True)

    print("PROOF FAIL" if failed else "PROOF PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
