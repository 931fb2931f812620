#!/usr/bin/env python3
# ============================================================================
# power_classes.py : sign-off power by class, unit and clock gate
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

from cell_classes import (BUFFER_MASTER, CLASSES, REGISTER_MASTER, UNITS, CheckError, class_cells, direction,
                          unit_of)
from kit_files import SRAM_MASTER, KitError
from slvt_share import EXCLUDED_CLASSES, EXCLUDED_NAMES

FIGURES = (
    ("internal",      "internal_power_mw"),
    ("switching",     "switching_power_mw"),
    ("leakage",       "leakage_power_mw"),
    ("clock",         "clock_power_mw"),
    ("sequential",    "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro",         "macro_power_mw"),
    ("total",         "power_mw"),
)
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORT    = "clk"
CLOCK_GATE    = re.compile(r"^ICG")
SRAM_ROWS     = ("SRAM clock pins", "SRAM other pins", "SRAM leakage", "SRAM addition")
OUTSIDE_UNITS = ("clock tree", "port buffers", "repair buffers", "hold cells", "tie cells", "spare cells")
TOLERANCE     = 0.001


class Power:
    def __init__(self, internal=0.0, switching=0.0, leakage=0.0, total=0.0):
        self.internal = internal
        self.switching = switching
        self.leakage = leakage
        self.total = total

    def add(self, other):
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage
        self.total += other.total


# ----------------------------------------------------------------------------
# Run files
# ----------------------------------------------------------------------------

def existing(path, what):
    if not Path(path).is_file():
        raise CheckError(f"missing {what} {path}")
    return Path(path)


def read_instances(path):
    rows = {}
    with existing(path, "power table").open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            raise CheckError(f"{path}: header is not {' '.join(TABLE_COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:100]}'")
            if fields[0] in rows:
                raise CheckError(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], Power(*values))
    if not rows:
        raise CheckError(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        report = json.loads(existing(path, "sign-off report").read_text())
        check = report["checks"]["power"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power check ({error.__class__.__name__}: {error})")
    figures = {}
    for label, key in FIGURES + (("workload ns", "workload_ns"),):
        value = check.get("figures", {}).get(key)
        value = value.get("value") if isinstance(value, dict) else value
        if not isinstance(value, (int, float)):
            raise CheckError(f"{path}: the power check gives no {key}")
        figures[label] = float(value)
    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    return figures, check.get("status", "unknown"), total, check.get("notes", [])


# Pin names are escaped for Tcl, so backslashes are dropped. The lines that
# set the activity are followed by the loop that applies it, which starts
# with foreach and is not read.
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    densities = {}
    applying = False
    with existing(path, "activity file").open() as activity:
        for number, line in enumerate(activity, start=1):
            line = line.strip()
            if not line:
                continue
            match = pattern.match(line)
            if not applying and not match and line.startswith("foreach ") and densities:
                applying = True
            if applying:
                if "::so::activity(" in line and not line.startswith("if "):
                    raise CheckError(f"{path}:{number}: activity set after the loop that applies it")
                continue
            try:
                if not match:
                    raise ValueError
                densities[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line[:100]}'")
    if not applying:
        raise CheckError(f"{path}: no loop applies the activity, so the file may be cut short")
    if CLOCK_PORT not in densities or densities[CLOCK_PORT] <= 0:
        raise CheckError(f"{path}: no activity on the clock port {CLOCK_PORT}")
    return densities


def macro_additions(path):
    tables = []
    pending = [existing(path, "sign-off configuration")]
    while pending:
        file = pending.pop()
        try:
            config = tomllib.loads(file.read_text())
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{file}: {error}")
        tables.append(config.get("power", {}).get("macro_mw", {}))
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            pending.append(existing(name, "included configuration"))
    values = [table[SRAM_MASTER] for table in tables if SRAM_MASTER in table]
    if len(values) != 1:
        raise CheckError(f"{path}: {len(values)} settings of power.macro_mw for {SRAM_MASTER}, expected one")
    return float(values[0])


# ----------------------------------------------------------------------------
# SRAM clock energy
# ----------------------------------------------------------------------------

UNIT_SCALE = {"v": 1.0, "mv": 1e-3, "pf": 1e-12, "ff": 1e-15, "nf": 1e-9}


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;?)|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\}))')
    stack = []
    position = 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match:
            raise CheckError(f"Liberty: unparsed text '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group(6):
            stack.pop()
        elif match.group(4):
            yield stack, match.group(4), match.group(5).strip().strip('"')
        elif match.group(3) == "{":
            stack.append((match.group(1), match.group(2).strip().strip('"')))
        else:
            yield stack, match.group(1), match.group(2)


def unit_value(path, name, size, unit):
    if unit.lower() not in UNIT_SCALE:
        raise CheckError(f"{path}: {name} in {unit} is not read")
    return float(size) * UNIT_SCALE[unit.lower()]


def sram_clock_energy(path):
    voltage = capacitance = None
    energies = defaultdict(list)
    for stack, name, value in liberty_groups(existing(path, "SRAM Liberty").read_text(errors="replace")):
        groups = [group for group, _ in stack]
        if groups == ["library"] and name == "voltage_unit":
            unit = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([A-Za-z]+)", value)
            voltage = unit_value(path, name, *unit.groups()) if unit else None
        elif groups == ["library"] and name == "capacitive_load_unit":
            unit = re.fullmatch(r"\s*(\d+(?:\.\d+)?)\s*,\s*([A-Za-z]+)\s*", value)
            capacitance = unit_value(path, name, *unit.groups()) if unit else None
        elif (len(stack) >= 4 and stack[1] == ("cell", SRAM_MASTER) and stack[2] == ("pin", CLOCK_PORT)
              and stack[3][0] == "internal_power"):
            if len(stack) == 4 and name != "related_pin":
                raise CheckError(f"{path}: the {CLOCK_PORT} pin's internal power has '{name}', which is not read")
            if len(stack) == 5 and name == "values":
                try:
                    energies[stack[4][0]] += [float(number) for number in re.split(r"[\s,\"]+", value) if number]
                except ValueError:
                    raise CheckError(f"{path}: unparsed {CLOCK_PORT} energies '{value.strip()}'")
    if voltage is None or capacitance is None:
        raise CheckError(f"{path}: no voltage_unit or capacitive_load_unit")
    if sorted(energies) != ["fall_power", "rise_power"]:
        raise CheckError(f"{path}: {SRAM_MASTER} pin {CLOCK_PORT} has no rise and fall internal power")
    for kind, values in energies.items():
        if max(values) - min(values) > 1e-9:
            raise CheckError(f"{path}: {SRAM_MASTER} {CLOCK_PORT} {kind} depends on slew, so one energy cannot "
                             f"stand for it")
    scale = voltage * voltage * capacitance
    return energies["rise_power"][0] * scale, energies["fall_power"][0] * scale


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def match_instances(netlist, rows):
    classes = netlist.classes
    left_out = Power()
    physical = 0
    for name, (cell, power) in rows.items():
        if name in netlist.instances:
            if netlist.instances[name][0] != cell:
                raise CheckError(f"{name} is {cell} in the power table and {netlist.instances[name][0]} in the "
                                 f"netlist")
            continue
        master = netlist.masters.get(cell)
        if master and (master["class"] in EXCLUDED_CLASSES - {"BLOCK"} or EXCLUDED_NAMES.match(cell)):
            physical += 1
            left_out.add(power)
            continue
        raise CheckError(f"{name} ({cell}) of the power table is not in the netlist")
    missing = [name for name in classes if name not in rows]
    if missing:
        raise CheckError(f"{len(missing)} classed instances have no row in the power table, "
                         f"{missing[0]} the first")
    return physical, left_out


def clock_loads(netlist):
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if direction(netlist.masters, master, pin) == "input":
                loads[net].append((name, pin))
    return loads


# The gated clock is followed through clock tree buffers and inverters to
# the clock pins of flops, gates and SRAMs. Any other load fails.
def gate_fanout(netlist, loads, gate):
    registers, srams, buffers = [], [], []
    nets = [netlist.instances[gate][1]["GCLK"]]
    while nets:
        for load, pin in loads[nets.pop()]:
            master, pins = netlist.instances[load]
            if master == SRAM_MASTER and pin == CLOCK_PORT:
                srams.append(load)
            elif REGISTER_MASTER.match(master) and pin == "CLK":
                registers.append(load)
            elif BUFFER_MASTER.match(master) and netlist.classes.get(load) == "clock tree":
                buffers.append(load)
                nets += [net for out, net in pins.items()
                         if direction(netlist.masters, master, out) == "output"]
            else:
                raise CheckError(f"the gated clock of {gate} reaches {load}.{pin} ({master}), which is not a "
                                 f"clock pin or a clock tree buffer")
    return registers, srams, buffers


def measure(run_dir, config, lefs=None, netlist_path=None, instances_path=None):
    run = Path(run_dir)
    result = SimpleNamespace(run_dir=run_dir)

    # Classes of the run's netlist, matched to the power table
    netlist = class_cells(netlist_path or run / "layout" / "final.v", lefs)
    rows = read_instances(instances_path or run / "power" / "instances.tsv")
    result.physical, result.physical_power = match_instances(netlist, rows)

    result.figures, result.status, result.total_text, result.notes = read_report(run / "report.json")
    libraries = [path for path in sorted((run / "power").glob("macro*.lib"))
                 if f"cell({SRAM_MASTER})" in re.sub(r"\s", "", path.read_text(errors="replace"))]
    if len(libraries) != 1:
        raise CheckError(f"{run / 'power'}: {len(libraries)} Liberty files of {SRAM_MASTER}, expected one")
    result.liberty = libraries[0]
    result.rise_energy, result.fall_energy = sram_clock_energy(libraries[0])
    densities = read_activity(run / "activity" / "activity.tcl")
    result.clock_density = densities[CLOCK_PORT]
    result.macro_mw = macro_additions(config)

    # Classes, with the SRAMs split
    by_class = defaultdict(Power)
    srams = sorted(name for name, label in netlist.classes.items() if label == "SRAMs")
    result.srams = srams
    for name, label in netlist.classes.items():
        if label != "SRAMs":
            by_class[label].add(rows[name][1])
    for name in srams:
        power = rows[name][1]
        pin = f"{name}.{CLOCK_PORT}"
        if pin not in densities:
            raise CheckError(f"no activity on {pin}")
        clock = densities[pin] * (result.rise_energy + result.fall_energy) / 2
        if clock > power.internal * (1 + TOLERANCE):
            raise CheckError(f"{name}: the clock pin's {clock * 1e3:.3f} mW is more than the SRAM's internal "
                             f"{power.internal * 1e3:.3f} mW")
        by_class["SRAM clock pins"].add(Power(internal=clock, total=clock))
        other = power.internal - clock + power.switching
        by_class["SRAM other pins"].add(Power(internal=power.internal - clock, switching=power.switching,
                                              total=other))
        by_class["SRAM leakage"].add(Power(leakage=power.leakage, total=power.leakage))
    by_class["SRAM addition"].add(Power(total=len(srams) * result.macro_mw * 1e-3))
    if result.physical_power.total:
        by_class["fill, decap and tap"].add(result.physical_power)
    result.labels = [row for label in CLASSES for row in (SRAM_ROWS if label == "SRAMs" else [label])]
    result.labels += ["fill, decap and tap"] if result.physical_power.total else []
    result.by_class = by_class

    # Sums against the power check
    total = Power()
    for label in result.labels:
        total.add(by_class[label])
    result.sum = total
    for label, value in (("total", total.total), ("internal", total.internal), ("switching", total.switching),
                         ("leakage", total.leakage)):
        reported = result.figures[label] * 1e-3
        if abs(value - reported) > TOLERANCE * abs(reported):
            raise CheckError(f"the rows give {value * 1e3:.3f} mW {label} and the power check "
                             f"{reported * 1e3:.3f} mW")

    # Units
    by_unit = defaultdict(lambda: defaultdict(float))
    for name, label in netlist.classes.items():
        power = rows[name][1].total
        if label.startswith("logic, "):
            by_unit[label[len("logic, "):]]["logic"] += power
        elif label in ("flops and clock gates", "register polarity"):
            register = netlist.polarity_registers.get(name, name)
            unit = netlist.register_unit(register)
            if unit is None:
                raise CheckError(f"cannot class {name}: no unit holds {register}")
            by_unit[UNITS[unit][0]]["registers"] += power
        elif label == "SRAMs":
            unit = unit_of(name)
            if unit is None:
                raise CheckError(f"cannot class {name}: no unit holds it")
            by_unit[UNITS[unit][0]]["SRAMs"] += power + result.macro_mw * 1e-3
        elif label in OUTSIDE_UNITS:
            by_unit["outside the units"][label] += power
        else:
            raise CheckError(f"cannot class {name}: class {label} has no unit")
    by_unit["outside the units"]["fill, decap and tap"] += result.physical_power.total
    result.by_unit = by_unit

    # Clock gates
    loads = clock_loads(netlist)
    gates = []
    gated = set()
    for name, (master, _) in netlist.instances.items():
        if not CLOCK_GATE.match(master):
            continue
        pin = f"{name}.GCLK"
        if pin not in densities:
            raise CheckError(f"no activity on {pin}")
        registers, gated_srams, buffers = gate_fanout(netlist, loads, name)
        unit = unit_of(name)
        if unit is None:
            raise CheckError(f"cannot class {name}: no unit holds it")
        gates.append({
            "name": name, "unit": UNITS[unit][0], "unit_index": unit,
            "registers": len(registers), "srams": len(gated_srams),
            "open": densities[pin] / result.clock_density,
            "pulses": densities[pin] * result.figures["workload ns"] * 1e-9 / 2,
            "own": rows[name][1].total,
            "buffers": sum(rows[buffer][1].total for buffer in buffers),
            "loads": sum(rows[load][1].total for load in registers + gated_srams),
        })
        gated.update(registers)
    result.gates = sorted(gates, key=lambda gate: (gate["unit_index"], gate["name"]))
    ungated = [name for name, (master, _) in netlist.instances.items()
               if REGISTER_MASTER.match(master) and not CLOCK_GATE.match(master) and name not in gated
               and netlist.classes.get(name) != "spare cells"]
    result.ungated = (len(ungated), sum(rows[name][1].total for name in ungated))
    return result


# ----------------------------------------------------------------------------
# Printing
# ----------------------------------------------------------------------------

def milliwatts(value, width=9):
    return f"{value * 1e3:>{width}.3f}"


def print_tables(result, title):
    figures = result.figures
    print(f"Power by class{title}, {result.run_dir}")
    print(f"  power check: {result.status}, {result.total_text}")
    for note in result.notes:
        print(f"  note: {note}")

    print("")
    print("Power check figures (mW)")
    for label, _ in FIGURES:
        print(f"  {label:<16} {figures[label]:>9.3f}")

    print("")
    print("Power by class (mW)")
    print(f"  {'class':<26} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    for label in result.labels:
        power = result.by_class[label]
        share = 100.0 * power.total / (figures["total"] * 1e-3)
        if label == "SRAM addition":
            print(f"  {label:<26} {'':>9} {'':>9} {'':>9} {milliwatts(power.total)} {share:>6.1f}%")
        else:
            print(f"  {label:<26} {milliwatts(power.internal)} {milliwatts(power.switching)} "
                  f"{milliwatts(power.leakage)} {milliwatts(power.total)} {share:>6.1f}%")
    total = result.sum
    print(f"  {'sum of the rows':<26} {milliwatts(total.internal)} {milliwatts(total.switching)} "
          f"{milliwatts(total.leakage)} {milliwatts(total.total)} "
          f"{100.0 * total.total / (figures['total'] * 1e-3):>6.1f}%")
    print(f"  power check total          {'':>9} {'':>9} {'':>9} {figures['total']:>9.3f}")
    energy = (result.rise_energy + result.fall_energy) / 2
    print(f"  SRAM clock pins: {energy * 1e12:.3f} pJ per {CLOCK_PORT} transition ({result.liberty.name}) times "
          f"each SRAM's {CLOCK_PORT} density in the activity file ({result.clock_density:.5e} per s at the port)")
    print(f"  SRAM other pins: the SRAMs' internal power less the clock pins, and their switching power")
    print(f"  SRAM addition: {len(result.srams)} x {result.macro_mw:g} mW, power.macro_mw of the configuration")
    print(f"  left out: {result.physical:,} fill, decap and tap cells "
          f"({result.physical_power.total * 1e3:.3f} mW)")

    print("")
    print("Power by unit (mW); registers hold flops, clock gates and polarity inverters, SRAMs the addition")
    print(f"  {'unit':<20} {'logic':>9} {'registers':>9} {'SRAMs':>9} {'total':>9} {'share':>7}")
    grand = 0.0
    for unit, _ in UNITS:
        parts = result.by_unit[unit]
        total = parts["logic"] + parts["registers"] + parts["SRAMs"]
        grand += total
        print(f"  {unit:<20} {milliwatts(parts['logic'])} {milliwatts(parts['registers'])} "
              f"{milliwatts(parts['SRAMs'])} {milliwatts(total)} {100.0 * total / (figures['total'] * 1e-3):>6.1f}%")
    outside = result.by_unit["outside the units"]
    for label in list(OUTSIDE_UNITS) + ["fill, decap and tap"]:
        grand += outside[label]
        if label in OUTSIDE_UNITS or outside[label]:
            print(f"  {label:<20} {'':>9} {'':>9} {'':>9} {milliwatts(outside[label])} "
                  f"{100.0 * outside[label] / (figures['total'] * 1e-3):>6.1f}%")
    print(f"  {'sum':<20} {'':>9} {'':>9} {'':>9} {milliwatts(grand)}")

    print("")
    print(f"Clock gates: open fraction is GCLK density over {CLOCK_PORT} density; mW of the gate, of the clock "
          f"tree below it and of its flops")
    print(f"  {'gate':<52} {'unit':<12} {'flops':>5} {'SRAMs':>5} {'open':>7} {'pulses':>7} {'gate':>7} "
          f"{'tree':>7} {'flops':>7}")
    for gate in result.gates:
        print(f"  {gate['name']:<52} {gate['unit']:<12} {gate['registers']:>5} {gate['srams']:>5} "
              f"{gate['open']:>7.4f} {gate['pulses']:>7.0f} {milliwatts(gate['own'], 7)} "
              f"{milliwatts(gate['buffers'], 7)} {milliwatts(gate['loads'], 7)}")
    gated = sum(gate["registers"] for gate in result.gates)
    print(f"  pulses: GCLK transitions over two, in the {figures['workload ns']:,.0f} ns of the workload "
          f"({result.clock_density * figures['workload ns'] * 1e-9 / 2:,.0f} {CLOCK_PORT} cycles)")
    print(f"  {len(result.gates)} clock gates drive {gated:,} flops and "
          f"{sum(gate['srams'] for gate in result.gates)} SRAMs; {result.ungated[0]:,} flops are on no gate "
          f"({result.ungated[1] * 1e3:.3f} mW)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power by class, unit and clock gate.")
    parser.add_argument("--run-dir", required=True, help="sign-off run folder with the power check")
    parser.add_argument("--config", required=True, help="sign-off configuration of the block, with power.macro_mw")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: ASAP7 L, R, SL and SRAM)")
    parser.add_argument("--netlist", help="flat netlist (default: layout/final.v of the run)")
    parser.add_argument("--instances", help="power table (default: power/instances.tsv of the run)")
    parser.add_argument("--run", default="", help="run name for the title")
    arguments = parser.parse_args()

    result = measure(arguments.run_dir, arguments.config, arguments.lef, arguments.netlist, arguments.instances)
    print_tables(result, f" of {arguments.run}" if arguments.run else "")
    print(f"power classes: done ({result.sum.total * 1e3:.3f} mW of {result.figures['total']:.3f} mW)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KitError) as error:
        print(f"power classes: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
