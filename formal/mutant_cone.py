#!/usr/bin/env python3
# ============================================================================
# mutant_cone.py : reach of survivor 98 past the proved boundaries
# ============================================================================

import argparse
import heapq
import json
import subprocess
import sys
import time
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutated registers and the proved copies
# ----------------------------------------------------------------------------

MUTATED = "u_core.lane[1].u_lane.comb_sums[1]"

# Earliest cycle in which each source can differ from equal start states
SOURCES = {
    f"{MUTATED}.load": 0,
    f"{MUTATED}.held_real": 1,
    f"{MUTATED}.held_imag": 1,
}

REGIONS = {
    "lane": "u_core.lane[1].u_lane",
    "store": "u_core.u_store",
    "power": "u_core.u_power",
    "accum": "u_core.u_accum",
}

# The store proof replaces the SRAM macros with one free read word
SRAM_MACRO = "fakeram_256x128"

# The proofs assert from the fourth cycle on, after three reset cycles
RESET_CYCLES = 3

# ----------------------------------------------------------------------------
# Boundaries, as the miters assert them
# ----------------------------------------------------------------------------

# assertion, proof, wires, condition wire, proved copy that reads it
STORE = "u_core.u_store"
POWER = "u_core.u_power"
ACCUM = "u_core.u_accum"
BOUNDARIES = [
    ("sums_at_prb_end", "lane", [f"{REGIONS['lane']}.sums"], f"{STORE}.done_1", "store"),
    ("sram_ce", "store", [f"{STORE}.ram_ce"], None, None),
    ("sram_we", "store", [f"{STORE}.ram_we"], None, None),
    ("sram_wdata", "store", [f"{STORE}.ram_wdata"], None, None),
    ("sram_address", "store", [f"{STORE}.ram_address"], f"{STORE}.ram_ce", None),
    ("code_valid", "store", [f"{STORE}.code_valid"], None, None),
    ("code_tags", "store", [f"{STORE}.code_lane", f"{STORE}.code_in_range", f"{STORE}.code_first_sum",
                            f"{STORE}.code_last"], f"{STORE}.code_valid", "power"),
    ("code_first_word", "store", [f"{STORE}.first_word"], f"{STORE}.code_valid", "power"),
    ("code_second_word", "store", [f"{STORE}.second_word"], f"{STORE}.code_valid", "power"),
    ("energy_valid", "power", [f"{POWER}.energy_valid"], None, None),
    ("energy_values", "power", [f"{POWER}.energy_lane", f"{POWER}.energy_in_range", f"{POWER}.energy_first_sum",
                                f"{POWER}.energy_last", f"{POWER}.energy"], f"{POWER}.energy_valid", "accum"),
    ("accumulators", "accum", [f"{ACCUM}.port_sum", f"{ACCUM}.noise_sum", f"{ACCUM}.sums_done"], None, None),
]

# ----------------------------------------------------------------------------
# Inputs of the proved copies, as the miters drive them
# ----------------------------------------------------------------------------

# Paired inputs are separate for the design and the mutant copy and must be
# driven by the boundary named. Every other input is one signal shared by
# both copies, so it must lie outside the cone. The control is shared whole
# in the lane proof.
INSTANCES = {
    "lane": (REGIONS["lane"], {}),
    "control": ("u_core.u_ctrl", {}),
    "store": (STORE, {"lane_sums": (160, 320, "sums_at_prb_end")}),
    "power": (POWER, {"code_lane": (0, 3, "code_tags"), "code_in_range": (0, 1, "code_tags"),
                      "code_first_sum": (0, 1, "code_tags"), "code_last": (0, 1, "code_tags"),
                      "first_word": (0, 128, "code_first_word"), "second_word": (0, 128, "code_second_word")}),
    "accum": (ACCUM, {"energy_lane": (0, 3, "energy_values"), "energy_in_range": (0, 1, "energy_values"),
                      "energy_first_sum": (0, 1, "energy_values"), "energy_last": (0, 1, "energy_values"),
                      "energy": (0, 192, "energy_values")}),
}

# Shared inputs that are not ports of the copy: the store proof's read word
EXTRA_SHARED = {"store": [f"{STORE}.ram_data"]}

SEQUENTIAL = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", SRAM_MACRO}


def run_yosys(files, work):
    cells = Path(__file__).resolve().parent / "cone_cells.v"
    script = [
        f"read_verilog -lib {cells}",
        f"read_slang --keep-hierarchy --top sorrel_bpe {' '.join(files)}",
        "hierarchy -top sorrel_bpe",
        "proc",
        f"write_json {work / 'hierarchy.json'}",
        "flatten -scopename",
        "memory_collect",
        "opt_clean",

        # Mode func
        "delete -port sorrel_bpe/scan_en sorrel_bpe/scan_mode",
        "connect -nounset -set scan_en 1'b0",
        "connect -nounset -set scan_mode 1'b0",
        "opt_expr",
        "opt_clean",
        f"write_json {work / 'flat.json'}",
    ]
    log = work / "yosys.log"
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=300).returncode
    except (OSError, subprocess.TimeoutExpired):
        status = None
    return status, log


def scope_of(cell):
    attributes = cell.get("attributes", {})
    if "scopename" in attributes:
        return attributes["scopename"].replace(" ", ".")
    if "hdlname" in attributes:
        return attributes["hdlname"].replace(" ", ".").rsplit(".", 1)[0]
    return ""


def inside(scope, prefix):
    return scope == prefix or scope.startswith(prefix + ".")


def region_of(name, cell):
    if cell["type"] == SRAM_MACRO:
        return None
    scope = scope_of(cell)
    for region, prefix in REGIONS.items():
        if inside(scope, prefix) or inside(name, prefix):
            return region
    return None


def analyse(hierarchy, flat):
    top = flat["modules"]["sorrel_bpe"]
    nets = top["netnames"]
    problems = []

    def bits_of(wire):
        if wire not in nets:
            problems.append(f"missing wire {wire}")
            return []
        return [bit for bit in nets[wire]["bits"] if isinstance(bit, int)]

    names = {}
    for wire, entry in sorted(nets.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in entry["bits"]:
            if isinstance(bit, int) and bit not in names:
                names[bit] = wire

    # Readers of every net bit
    cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
    readers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                problems.append(f"cell {name} of type {cell['type']} has no direction for port {port}")
                continue
            if directions[port] == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers.setdefault(bit, []).append((name, port))

    # Boundary of each net bit
    boundary_of = {}
    for assertion, proof, wires, condition, consumer in BOUNDARIES:
        for wire in wires:
            for bit in bits_of(wire):
                boundary_of[bit] = (assertion, proof, condition, consumer)
    boundary_bits = {}
    for assertion, proof, wires, condition, consumer in BOUNDARIES:
        boundary_bits[assertion] = [bit for wire in wires for bit in bits_of(wire)]

    def guarded(cell, port, condition):
        # The SRAM macro samples its address only on an edge with ce_in high
        if cell["type"] != SRAM_MACRO or port != "addr_in" or condition is None:
            return False
        enable = cell["connections"]["ce_in"]
        return len(enable) == 1 and enable[0] in set(bits_of(condition))

    # ------------------------------------------------------------------------
    # Cone, with the earliest cycle in which each bit can differ
    # ------------------------------------------------------------------------

    earliest = {}
    queue = []
    for wire, cycle in SOURCES.items():
        for bit in bits_of(wire):
            earliest[bit] = cycle
            heapq.heappush(queue, (cycle, bit))

    cut = {}
    crossed = {}
    guarded_reads = {}
    findings = {}
    outside_cells = set()
    outside_bits = set()
    while queue:
        cycle, bit = heapq.heappop(queue)
        if earliest.get(bit) != cycle:
            continue
        entry = boundary_of.get(bit)
        if entry and entry[2] is None:
            cut[entry[0]] = min(cut.get(entry[0], cycle), cycle)
            continue
        for name, port in readers.get(bit, []):
            cell = cells[name]
            region = region_of(name, cell)
            wire = names.get(bit, str(bit))
            where = f"{name} ({cell['type']}, {scope_of(cell) or 'top'})"
            if entry:
                assertion, proof, condition, consumer = entry
                if region in (proof, consumer):
                    crossed[assertion] = min(crossed.get(assertion, cycle), cycle)
                elif guarded(cell, port, condition):
                    guarded_reads[(assertion, name)] = min(guarded_reads.get((assertion, name), cycle), cycle)
                    continue
                else:
                    findings.setdefault((name, wire), f"{where} reads {wire}, held equal only while "
                                                      f"{condition} is high ({assertion}), from cycle {cycle}")
            elif region is None and bit not in outside_bits:
                findings.setdefault((name, wire), f"{where} reads {wire} outside the proved copies, "
                                                  f"from cycle {cycle}")
            if region is None:
                outside_cells.add(name)
            step = 1 if cell["type"] in SEQUENTIAL else 0
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"].get(out_port) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and region is None:
                        outside_bits.add(out_bit)
                    if isinstance(out_bit, int) and earliest.get(out_bit, 1 << 30) > cycle + step:
                        earliest[out_bit] = cycle + step
                        heapq.heappush(queue, (cycle + step, out_bit))

    findings = list(findings.values())
    reached_ports = []
    for port, entry in top["ports"].items():
        if entry["direction"] == "output" and any(bit in earliest for bit in entry["bits"]):
            reached_ports.append(port)
            findings.append(f"output port {port} is reached")

    # ------------------------------------------------------------------------
    # Cut points read outside the proved copies, and their first cycle
    # ------------------------------------------------------------------------

    early = []
    for assertion, cycle in sorted(cut.items()):
        if cycle < RESET_CYCLES:
            early.append(f"{assertion} can differ in cycle {cycle}, before the proofs assert it")
    for (assertion, name), cycle in sorted(guarded_reads.items()):
        if cycle < RESET_CYCLES:
            early.append(f"{assertion} read by {name} can differ in cycle {cycle}")
    findings += early

    # ------------------------------------------------------------------------
    # Inputs of the proved copies
    # ------------------------------------------------------------------------

    modules = hierarchy["modules"]
    inputs = []
    for copy, (instance, paired) in INSTANCES.items():
        module = [entry for key, entry in modules.items() if key.endswith("$sorrel_bpe." + instance)]
        if len(module) != 1:
            problems.append(f"no module for {instance}")
            continue
        ports = {port: entry for port, entry in module[0]["ports"].items() if entry["direction"] == "input"}
        for port in paired:
            if port not in ports:
                problems.append(f"{instance} has no input {port}")
        shared_count = 0
        for port in sorted(ports):
            bits = nets.get(f"{instance}.{port}", {}).get("bits")
            if bits is None:
                problems.append(f"missing wire {instance}.{port}")
                continue
            low, high, assertion = paired.get(port, (0, 0, None))
            for index, bit in enumerate(bits):
                if low <= index < high:
                    if bit not in boundary_bits[assertion]:
                        findings.append(f"{instance}.{port}[{index}] is paired in the proof but not driven "
                                        f"by {assertion}")
                elif bit in earliest:
                    findings.append(f"{instance}.{port}[{index}] is shared in the proof but lies in the cone")
                else:
                    shared_count += 1
        for wire in EXTRA_SHARED.get(copy, []):
            for index, bit in enumerate(nets.get(wire, {}).get("bits", [])):
                if bit in earliest:
                    findings.append(f"{wire}[{index}] is shared in the proof but lies in the cone")
                else:
                    shared_count += 1
            if wire not in nets:
                problems.append(f"missing wire {wire}")
        inputs.append((copy, instance, len(ports), shared_count))

    return {
        "findings": findings,
        "problems": problems,
        "cut": cut,
        "crossed": crossed,
        "guarded": guarded_reads,
        "inputs": inputs,
        "outside_cells": sorted(outside_cells),
        "ports": reached_ports,
        "cone_bits": len(earliest),
    }


def write_report(path, result, files):
    lines = ["Sources"]
    lines += [f"  {wire:<52} cycle {cycle}" for wire, cycle in SOURCES.items()]
    lines += ["", "Files"] + [f"  {name}" for name in files]
    lines += ["", f"Cone bits  {result['cone_bits']}", "", "Cut at unconditional boundaries (first cycle)"]
    lines += [f"  {name:<20} {cycle}" for name, cycle in sorted(result["cut"].items())]
    lines += ["", "Conditional boundaries crossed into the proved copy that reads them (first cycle)"]
    lines += [f"  {name:<20} {cycle}" for name, cycle in sorted(result["crossed"].items())]
    lines += ["", "Guarded reads of conditional boundaries (first cycle)"]
    lines += [f"  {name:<20} {cell:<44} {cycle}" for (name, cell), cycle in sorted(result["guarded"].items())]
    lines += ["", "Inputs of the proved copies (inputs, shared bits outside the cone)"]
    lines += [f"  {copy:<8} {instance:<28} {count:>4} {shared:>6}" for copy, instance, count, shared in result["inputs"]]
    lines += ["", f"Cells outside the proved copies reached  {len(result['outside_cells'])}"]
    lines += [f"  {name}" for name in result["outside_cells"][:200]]
    lines += ["", f"Output ports reached  {len(result['ports'])}"] + [f"  {port}" for port in result["ports"]]
    lines += ["", f"Findings  {len(result['findings'])}"] + [f"  {text}" for text in result["findings"]]
    lines += ["", f"Problems  {len(result['problems'])}"] + [f"  {text}" for text in result["problems"]]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--out", default="build/formal/cone")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="read COPY in place of FILE")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--finding", default="", help="text that a finding of the failing run must hold")
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.out) / args.name
    work.mkdir(parents=True, exist_ok=True)
    report = work / "report.txt"

    files = json.loads(Path("design.json").read_text())["files"]
    for item in args.replace:
        original, copy = item.split("=", 1)
        if original not in files or not Path(copy).is_file():
            print(f"{args.name}: cannot read {copy} in place of {original}", file=sys.stderr)
            return 1
        files = [copy if name == original else name for name in files]

    status, log = run_yosys(files, work)
    if status == 0:
        result = analyse(json.loads((work / "hierarchy.json").read_text()),
                         json.loads((work / "flat.json").read_text()))
        write_report(report, result, files)
        if result["problems"]:
            verdict = "ERROR"
            detail = result["problems"][0]
        elif result["findings"]:
            verdict = "FAIL"
            detail = f"{len(result['findings'])} findings, {len(result['ports'])} ports"
        else:
            verdict = "PASS"
            detail = f"{len(result['cut'])} cuts, {len(result['guarded'])} guarded reads"
    else:
        result = None
        verdict = "ERROR"
        detail = f"yosys failed, see {log}"

    seconds = time.monotonic() - start
    print(f"{args.name:<26} {'yosys':<14} {verdict:<8} {seconds:7.1f} s  {detail}".rstrip()
          + (", on a bad input that must fail" if args.expect == "fail" else ""))

    if args.expect == "pass":
        ok = verdict == "PASS"
    else:
        ok = verdict == "FAIL" and any(args.finding in text for text in result["findings"])
    if not ok:
        print(f"{args.name}: expected {args.expect.upper()}, see {report}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
