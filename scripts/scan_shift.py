#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

import numpy

import cell_models
from block_design import DesignError, read_design
from kit_files import KitError

REPOSITORY  = Path(__file__).resolve().parent.parent
BENCH_DIR   = REPOSITORY / "tests" / "scan"
BENCH_TOP   = "scan_shift_tb"
BENCH_FILES = [BENCH_DIR / "icg_model.v", BENCH_DIR / "sram_model.v", BENCH_DIR / "scan_shift_tb.sv"]
MAX_CYCLES  = 65536

INVERTING_BUFFERS = re.compile(r"^(INV|CKINV)")
PLAIN_BUFFERS     = re.compile(r"^(BUF|HB)")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as log_file:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"command not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def port_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(errors="replace"), flags=re.DOTALL)
        for module, body in re.findall(r"\bmodule\s+([\w$]+)\b(.*?)\bendmodule\b", text, flags=re.DOTALL):
            pins = directions.setdefault(module, {})
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_][\w$]*", names):
                    if name not in ("wire", "reg", "logic"):
                        pins[name] = direction
    return directions


# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(errors="replace"), flags=re.DOTALL)
    modules = re.findall(r"\bmodule\s+(\\\S+|[\w$]+)", text)
    if modules != [top]:
        raise CheckError(f"{path}: modules {modules}; a flat netlist of {top} alone is needed")

    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.DOTALL)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.DOTALL)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.([\w$]+)\s*\(\s*((?:\{[^}]*\}|[^()])*?)\s*\)", match.group(3)):
            if expression and not expression.startswith("{"):
                connections[pin] = net_name(expression)
        instances[net_name(match.group(2))] = (match.group(1), connections)
    if not instances:
        raise CheckError(f"{path}: no instances")
    return instances, aliases


def read_port_widths(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(errors="replace"), flags=re.DOTALL)
    widths = {}
    for high, low, name in re.findall(r"\b(?:input|output)\s+(?:wire\s+|logic\s+)?\[(\d+):(\d+)\]\s*([\w$]+)", text):
        widths[name] = abs(int(high) - int(low)) + 1
    return widths


def trace_chains(instances, aliases, directions, chains):
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            raise CheckError(f"instance {name} of {master}, which has no simulation model")
        for pin, net in connections.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (name, pin)

    results = []
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        length = 0
        inverted = False
        steps = 0
        flops = []
        while True:
            steps += 1
            if steps > 4 * len(instances) + 16:
                raise CheckError(f"chain {chain} loops back on itself")
            if net in aliases:
                net = aliases[net]
                continue
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                raise CheckError(f"chain {chain}: net {net} has no driver on the way to scan_in[{chain}]")
            name, pin = drivers[net]
            master, connections = instances[name]
            if "SI" in connections and pin in ("Q", "QN"):
                length += 1
                flops.append(name)
                inverted ^= pin == "QN"
                net = connections["SI"]
            elif INVERTING_BUFFERS.match(master) and "A" in connections:
                inverted = not inverted
                net = connections["A"]
            elif PLAIN_BUFFERS.match(master) and "A" in connections:
                net = connections["A"]
            else:
                raise CheckError(f"chain {chain} passes through {master} {name}/{pin}")
        results.append((length, inverted, flops[-1:] + flops[:1]))
    return results, drivers


# The clock gate behind a clock pin, through the tree's buffers
def clock_gate(instances, aliases, drivers, net):
    for _ in range(64):
        net = aliases.get(net, net)
        if net not in drivers:
            return None
        name, _ = drivers[net]
        master, connections = instances[name]
        if master.startswith("ICG"):
            return name
        if not (INVERTING_BUFFERS.match(master) or PLAIN_BUFFERS.match(master)) or "A" not in connections:
            return None
        net = connections["A"]
    return None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(arguments, work, models, chains, patterns, cycles):
    binary_dir = work / "obj"
    command = shlex.split(arguments.verilator) + [
        "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
        "--top-module", BENCH_TOP, "--Mdir", str(binary_dir), "-j", str(arguments.jobs),
        "-CFLAGS", "-O1", f"-DBPE_DUT={arguments.top}", f"-DBPE_SCAN_CHAINS={chains}",
        *[str(path) for path in models], *[str(path) for path in BENCH_FILES], str(Path(arguments.netlist).resolve()),
    ]
    run(command, work / "build.log", arguments.timeout_s)

    digits = (chains + 3) // 4
    pattern_file = work / "patterns.hex"
    capture_file = work / "captures.hex"
    pattern_file.write_text("".join(f"{word:0{digits}x}\n" for word in patterns))
    if capture_file.exists():
        capture_file.unlink()
    run([str(binary_dir / f"V{BENCH_TOP}"), f"+cycles={cycles}", f"+patterns={pattern_file}",
         f"+captures={capture_file}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
        work / "run.log", arguments.timeout_s)

    log = (work / "run.log").read_text(errors="replace")
    for line in log.splitlines():
        if line.startswith("SCAN_ERROR"):
            raise CheckError(f"bench: {line}")
    enabled = [line for line in log.splitlines() if line.startswith("SCAN_SRAM_ENABLED")]
    if f"SCAN_DONE {cycles}" not in log:
        raise CheckError(f"bench did not finish, see {work / 'run.log'}")
    if not capture_file.is_file():
        raise CheckError("bench wrote no captures")

    captures = []
    for line_number, line in enumerate(capture_file.read_text().splitlines(), 1):
        if not re.fullmatch(rf"[0-9a-fA-F]{{{digits}}}", line):
            raise CheckError(f"{capture_file}:{line_number}: cannot read '{line}'")
        captures.append(int(line, 16))
    if len(captures) != cycles:
        raise CheckError(f"{len(captures)} captures for {cycles} cycles")
    return captures, enabled


def measured_delay(stream_in, stream_out, limit):
    for delay in range(0, limit + 1):
        shifted = stream_in[:len(stream_in) - delay]
        tail = stream_out[delay:]
        if numpy.array_equal(tail, shifted):
            return delay, 0
        if numpy.array_equal(tail, 1 - shifted):
            return delay, 1
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--netlist", required=True, help="flat, stitched gate netlist")
    parser.add_argument("--top", required=True, help="top module, the block's name")
    parser.add_argument("--design", required=True, help="design description of the block, which gives its chains")
    parser.add_argument("--work", required=True, help="folder for the sessions and their reports")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout-s", type=int, default=3600)
    parser.add_argument("--early-gate", action="append", default=[],
                        help="clock gate balanced early, behind which no chain may start or end")
    parser.add_argument("--lengths", action="store_true",
                        help="print the flops of every chain as traced, and simulate nothing")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        raise CheckError(f"missing netlist {arguments.netlist}")
    for path in BENCH_FILES:
        if not path.is_file():
            raise CheckError(f"missing bench file {path}")
    try:
        design = read_design(arguments.design)
    except DesignError as error:
        raise CheckError(str(error))
    if design["top"] != arguments.top:
        raise CheckError(f"{arguments.design} describes {design['top']}, not {arguments.top}")
    chains = design["scan_chains"]
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        models = cell_models.build(work / "cells", arguments.timeout_s)
    except (cell_models.ModelError, KitError) as error:
        raise CheckError(str(error))
    directions = port_directions([*models, *BENCH_FILES])
    instances, aliases = read_netlist(arguments.netlist, arguments.top)
    widths = read_port_widths(arguments.netlist)
    for port in ("scan_in", "scan_out"):
        if widths.get(port) != chains:
            raise CheckError(f"{arguments.netlist}: {port} has {widths.get(port, 0)} bits, the design {chains} chains")
    expected, drivers = trace_chains(instances, aliases, directions, chains)
    for gate in arguments.early_gate:
        if gate not in instances:
            raise CheckError(f"{arguments.netlist}: no clock gate {gate}")

    if arguments.lengths:
        print(f"Scan chains of {arguments.netlist}, traced from scan_out to scan_in")
        print(f"  {'chain':>5} {'flops':>6} {'inverts':>8}")
        for chain, (length, inverted, _) in enumerate(expected):
            if length < 1:
                raise CheckError(f"chain {chain} holds no flops")
            print(f"  {chain:>5} {length:>6} {'yes' if inverted else 'no':>8}")
        print(f"  total flops on chains: {sum(length for length, _, _ in expected)}")
        return 0

    longest = max(length for length, _, _ in expected)
    cycles = 2 * longest + 32
    if cycles > MAX_CYCLES:
        raise CheckError(f"chain of {longest} flops needs {cycles} cycles, more than the bench holds")
    generator = random.Random(arguments.seed)
    patterns = [generator.getrandbits(chains) for _ in range(cycles)]

    captures, enabled = simulate(arguments, work, models, chains, patterns, cycles)

    print(f"Scan shift of {arguments.netlist}, {cycles} cycles at 100 MHz, seed {arguments.seed}")
    print(f"  {'chain':>5} {'flops':>6} {'inverts':>8} {'mismatches':>11} {'seen length':>12}  result")
    failures = []
    for chain, (length, inverted, ends) in enumerate(expected):
        stream_in = (numpy.array(patterns) >> chain) & 1
        stream_out = (numpy.array(captures) >> chain) & 1
        expected_out = stream_in[:cycles - length] ^ int(inverted)
        mismatches = numpy.nonzero(stream_out[length:] != expected_out)[0] + length
        seen = measured_delay(stream_in, stream_out, cycles // 2)
        seen_text = "none" if seen is None else f"{seen[0]}{' inv' if seen[1] else ''}"
        problems = []
        if length < 1:
            problems.append("no flops")
        if len(mismatches):
            problems.append(f"first mismatch at cycle {mismatches[0]}")
        verdict = "FAIL " + ", ".join(problems) if problems else "pass"
        if problems:
            failures.append(f"chain {chain}: " + ", ".join(problems))
        print(f"  {chain:>5} {length:>6} {'yes' if inverted else 'no':>8} {len(mismatches):>11} {seen_text:>12}  {verdict}")

    early = set(arguments.early_gate)
    for chain, (_, _, ends) in enumerate(expected):
        for end, flop in zip(("starts", "ends"), ends):
            gate = clock_gate(instances, aliases, drivers, instances[flop][1].get("CLK", ""))
            if gate in early:
                failures.append(f"early gate: chain {chain} {end} on {flop} behind {gate}")
    if early:
        print(f"  chain ends behind the early gates {', '.join(sorted(early))}: "
              f"{sum(1 for failure in failures if failure.startswith('early gate'))}")

    for line in enabled[:5]:
        failures.append(f"SRAM clocked with its enable high during shift: {line.split()[-1]}")

    print(f"  total flops on chains: {sum(length for length, _, _ in expected)}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"scan shift: FAIL ({len(failures)} finding(s))")
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan shift: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
