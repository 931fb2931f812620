#!/usr/bin/env python3
# ============================================================================
# cell_classes.py : cells of a flat netlist by class and unit
# ============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from kit_files import SRAM_MASTER, KitError, kit_lefs
from slvt_share import EXCLUDED_CLASSES, EXCLUDED_NAMES, FLAVOUR_NAMES, FLAVOUR_SUFFIX, VERILOG_KEYWORDS
from spare_check import SpareError, read_lef, spare_prefix

REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG)")
TIE_MASTER      = re.compile(r"^TIE(HI|LO)")
POLARITY_MASTER = re.compile(r"^(INV|BUF|CKINV)")
BUFFER_MASTER   = re.compile(r"^(INV|BUF|CKINV|HB)")

# Cells that the layout flow inserts keep their names through resizing, so
# they are classed by name before their function is looked at. Cells named
# remapN are logic that the setup repair rebuilt, and go to their unit.
NAMED_CLASSES = (
    ("clock tree",     re.compile(r"^(clk_root|clk_trunk_|clk_spine_|clk_delay_buf_|clk_sram_buf_|clkbuf_|clkload)")),
    ("port buffers",   re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_length|load_slew)\d+$")),
    ("hold cells",     re.compile(r"^hold\d+$")),
)

# Units in the order of the synthesis record, by instance path
UNITS = (
    ("stream pipe",  ("u_stream_pipe.",)),
    ("beam select",  ("u_core.u_beam_select.",)),
    ("control",      ("u_core.u_ctrl.", "u_reset_sync.")),
    ("sequence",     ("u_core.u_gold.",)),
    ("lanes",        ("u_core.lane[",)),
    ("store",        ("u_core.u_store.",)),
    ("power unit",   ("u_core.u_power.",)),
    ("accumulator",  ("u_core.u_accum.",)),
    ("slot end",     ("u_core.u_slot_end.",)),
    ("ranker",       ("u_core.u_rank.",)),
    ("merge",        ("u_merge.",)),
    ("registers",    ("u_ahb.", "u_cfg_cdc.")),
)
PORT_UNITS = (("stream_out_", "stream pipe"), ("report_out_", "merge"), ("ahb_", "registers"))

CLASSES = (["flops and clock gates", "SRAMs", "register polarity"] + [f"logic, {unit}" for unit, _ in UNITS]
           + ["clock tree", "port buffers", "repair buffers", "hold cells", "tie cells", "spare cells"])

class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------

def read_masters(paths):
    try:
        cells = read_lef(paths)
    except SpareError as error:
        raise CheckError(str(error))
    return {master: {"class": cell["class"], "area": cell["size"] and cell["size"][0] * cell["size"][1],
                     "pins": {pin: entry["direction"] for pin, entry in cell["pins"].items() if entry["direction"]}}
            for master, cell in cells.items()}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1:
        raise CheckError(f"{path}: not one module; give a flat netlist")

    outputs = []
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.DOTALL)
        if declaration:
            if declaration.group(1) != "output":
                continue
            for name in declaration.group(5).split(","):
                name = net_name(name)
                if declaration.group(2):
                    high, low = sorted((int(declaration.group(3)), int(declaration.group(4))), reverse=True)
                    outputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
                else:
                    outputs.append(name)
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.DOTALL)
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    if not instances:
        raise CheckError(f"{path}: no instances read")
    return outputs, instances


# ----------------------------------------------------------------------------
# Units by connectivity
# ----------------------------------------------------------------------------

def direction(masters, master, pin):
    pins = masters[master]["pins"]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def unit_of(name):
    for index, (_, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


# Other output ports (scan_out) belong to the register that drives them
# through buffers and inverters.
def port_units(outputs, instances, drivers):
    units = {}
    names = [name for name, _ in UNITS]
    for port in outputs:
        unit = next((names.index(unit) for prefix, unit in PORT_UNITS if port.startswith(prefix)), None)
        net = port
        while unit is None and net in drivers:
            driver = drivers[net][0]
            master, pins = instances[driver]
            if REGISTER_MASTER.match(master):
                unit = unit_of(driver)
            elif not BUFFER_MASTER.match(master):
                break
            net = pins.get("A")
        units[port] = unit
    return units


# A logic cell belongs to the unit of the nearest endpoint in its fan-out:
# a register or clock gate input other than the clock, an SRAM input or an
# output port, counted in cells of any class passed on the way. Endpoints at
# the same depth go to the unit that comes first in UNITS.
def assign_units(combinational, instances, masters, ports, spare_registers):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction(masters, master, pin) == "input":
                loads[net].append((name, pin))
    for port in ports:
        loads[port].append(("", port))

    # A spare flop that an ECO took into use carries no unit in its name. It
    # belongs to the unit of a named register that its output reaches
    # directly, on a data or scan input.
    for name, (master, pins) in instances.items():
        if unit_of(name) is not None or name in combinational or not name.startswith(spare_prefix()):
            continue
        outputs = [net for pin, net in pins.items() if direction(masters, master, pin) == "output"]
        units = sorted({unit_of(load) for net in outputs for load, _ in loads[net]} - {None})
        spare_registers[name] = units[0] if units else None

    nearest = {}
    for start in combinational:
        if start in nearest:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            name, expanded = stack.pop()
            if name in nearest:
                continue
            master, pins = instances[name]
            nets = [net for pin, net in pins.items() if direction(masters, master, pin) == "output"]
            if not expanded:
                if name in on_path:
                    raise CheckError(f"combinational loop through {name}")
                on_path.add(name)
                stack.append((name, True))
                stack += [(load, False) for net in nets for load, _ in loads[net]
                          if load in combinational and load not in nearest]
                continue
            on_path.discard(name)
            best = None
            for net in nets:
                for load, pin in loads[net]:
                    if load == "":
                        candidate = (0, ports[pin]) if ports[pin] is not None else None
                    elif load in combinational:
                        candidate = nearest[load] and (nearest[load][0] + 1, nearest[load][1])
                    elif pin.lower() == "clk":
                        candidate = None
                    else:
                        unit = unit_of(load) if load not in spare_registers else spare_registers[load]
                        if unit is None:
                            raise CheckError(f"cannot class {load} ({instances[load][0]}): no unit holds it")
                        candidate = (0, unit)
                    if candidate and (best is None or candidate < best):
                        best = candidate
            nearest[name] = best
    return nearest


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def read_power(path):
    try:
        report = json.loads(Path(path).read_text())
        power = float(report["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no power figure ({error.__class__.__name__}: {error})")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    detail = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    return power, detail


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, masters, outputs, instances):
        self.masters = masters
        self.outputs = outputs
        self.instances = instances
        self.classes = {}
        self.left_out = 0
        self.drivers = {}
        self.polarity_registers = {}
        self.spare_registers = {}

    def register_unit(self, name):
        unit = unit_of(name)
        return unit if unit is not None else self.spare_registers.get(name)


def class_cells(netlist_path, lef_paths=None):
    if not Path(netlist_path).is_file():
        raise CheckError(f"missing netlist {netlist_path}")
    masters = read_masters(lef_paths or kit_lefs(technology=False))
    outputs, instances = read_netlist(netlist_path)
    try:
        prefix = spare_prefix()
    except SpareError as error:
        raise CheckError(str(error))
    netlist = Netlist(masters, outputs, instances)
    classes = netlist.classes
    drivers = netlist.drivers

    # Classes by master and name. The spare islands' free gates, flops and
    # tie cells feed nothing, so they are taken by name before their function.
    # A spare that an ECO took into use has an input off its island's tie nets
    # and is classed by what it does.
    def free_spare(name, master, pins):
        island = name[len(prefix):].split("_")[0]
        ties = {f"{prefix}{island}_lo", f"{prefix}{island}_hi"}
        return all(net in ties for pin, net in pins.items() if direction(masters, master, pin) == "input")

    for name, (master, pins) in instances.items():
        if master not in masters:
            raise CheckError(f"cannot class {name}: its master {master} is in no LEF")
        lef_class = masters[master]["class"]
        if lef_class in EXCLUDED_CLASSES - {"BLOCK"} or EXCLUDED_NAMES.match(master):
            netlist.left_out += 1
        elif name.startswith(prefix) and free_spare(name, master, pins):
            classes[name] = "spare cells"
        elif master == SRAM_MASTER:
            classes[name] = "SRAMs"
        elif REGISTER_MASTER.match(master):
            classes[name] = "flops and clock gates"
        elif TIE_MASTER.match(master):
            classes[name] = "tie cells"
        elif lef_class != "CORE":
            raise CheckError(f"cannot class {name}: {master} is of LEF class {lef_class}")
        elif any(pin.lower() == "clk" for pin in masters[master]["pins"]):
            raise CheckError(f"cannot class {name}: {master} is clocked but is neither a flop nor a clock gate")
        else:
            classes[name] = next((label for label, pattern in NAMED_CLASSES if pattern.match(name)), None)

    # Drivers
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            pin_direction = direction(masters, master, pin)
            if pin_direction is None:
                raise CheckError(f"{name}: {master} has no pin {pin}")
            if pin_direction == "output":
                drivers[net] = (name, pin)

    # Polarity inverters behind QN. The repair may put its own buffers between
    # QN and the inverter that synthesis placed there, so these are passed.
    for name, label in classes.items():
        master, pins = instances[name]
        if label is None and POLARITY_MASTER.match(master):
            driver, pin = drivers.get(pins.get("A"), ("", ""))
            while classes.get(driver) in ("repair buffers", "hold cells"):
                driver, pin = drivers.get(instances[driver][1].get("A"), ("", ""))
            if pin == "QN" and classes.get(driver) == "flops and clock gates":
                classes[name] = "register polarity"
                netlist.polarity_registers[name] = driver

    # Logic by unit
    combinational = {name for name, label in classes.items() if label not in ("SRAMs", "flops and clock gates",
                                                                             "tie cells")}
    ports = port_units(outputs, instances, drivers)
    nearest = assign_units(combinational, instances, masters, ports, netlist.spare_registers)
    for name, label in classes.items():
        if label is None:
            if nearest[name] is None:
                raise CheckError(f"cannot class {name} ({instances[name][0]}): it feeds no register, SRAM or "
                                 f"output port of a unit")
            classes[name] = f"logic, {UNITS[nearest[name][1]][0]}"
    return netlist


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Count a flat netlist's cells and their area by class.")
    parser.add_argument("--netlist", required=True, help="flat gate netlist (synthesized or routed)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: ASAP7 L, R, SL and SRAM)")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--power-report", help="sign-off report.json whose total power is printed beside the table")
    arguments = parser.parse_args()

    if not Path(arguments.netlist).is_file():
        raise CheckError(f"missing netlist {arguments.netlist}")
    power = read_power(arguments.power_report) if arguments.power_report else None
    netlist = class_cells(arguments.netlist, arguments.lef)
    masters, instances, classes, left_out = netlist.masters, netlist.instances, netlist.classes, netlist.left_out

    # Table
    counts = Counter(classes.values())
    areas = Counter()
    flavours = Counter()
    for name, label in classes.items():
        master = instances[name][0]
        areas[label] += masters[master]["area"]
        suffix = FLAVOUR_SUFFIX.search(master)
        if label != "SRAMs":
            flavours[FLAVOUR_NAMES[suffix.group(1)] if suffix else "other"] += 1

    cells = len(instances) - left_out - counts["SRAMs"]
    cell_area = sum(masters[master]["area"] for name, (master, _) in instances.items() if classes.get(name, "SRAMs")
                    != "SRAMs")
    row_cells = sum(counts[label] for label in CLASSES if label != "SRAMs")
    row_area = sum(areas[label] for label in CLASSES if label != "SRAMs")
    if cells == 0:
        raise CheckError(f"{arguments.netlist}: no standard cells")
    if row_cells != cells or abs(row_area - cell_area) > 0.01:
        raise CheckError(f"the classes hold {row_cells} cells and {row_area:.2f} um2 of {cells} and "
                         f"{cell_area:.2f} um2")

    title = f" of {arguments.run}" if arguments.run else ""
    print(f"Cells by class{title}, {arguments.netlist}")
    print(f"  {'class':<26} {'cells':>8} {'area um2':>10}")
    for label in CLASSES:
        print(f"  {label:<26} {counts[label]:>8,} {areas[label]:>10.2f}")
    print(f"  {'standard cells':<26} {cells:>8,} {cell_area:>10.2f}")
    print(f"  {'with SRAMs':<26} {cells + counts['SRAMs']:>8,} {cell_area + areas['SRAMs']:>10.2f}")
    print(f"  left out: {left_out:,} fill, decap and tap cells")
    remapped = sum(1 for name, label in classes.items() if name.startswith("remap") and label.startswith("logic"))
    if remapped:
        print(f"  logic rebuilt by the setup repair (remapN), counted in its unit: {remapped:,}")
    print("  standard cells by flavour: " + ", ".join(f"{flavour} {flavours[flavour]:,} "
                                                      f"({100.0 * flavours[flavour] / cells:.1f}%)"
                                                      for flavour in sorted(flavours)))
    if power:
        print(f"Power: {power[0]:.1f} mW, {power[1] or 'total'} ({arguments.power_report})")
    print(f"cell classes: done ({cells:,} standard cells, {counts['SRAMs']} SRAMs)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KitError) as error:
        print(f"cell classes: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
