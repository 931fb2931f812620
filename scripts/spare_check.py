#!/usr/bin/env python3
# ============================================================================
# spare_check.py : spare-cell islands of a placed block
# ============================================================================

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from block_design import DesignError, read_design
from check_floorplan import read_settings
from kit_files import SRAM_MASTER, KitError, corner_libraries, kit_lefs
from slvt_share import EXCLUDED_CLASSES, EXCLUDED_NAMES, FLAVOUR_NAMES, FLAVOUR_SUFFIX, VERILOG_KEYWORDS

REPOSITORY = Path(__file__).resolve().parent.parent
SETTINGS   = REPOSITORY / "flow" / "settings.tcl"

# Cell types of one island, by master, with the count of each
MIX = (
    ("INV",    re.compile(r"^INVx\d+_"),    2),
    ("NAND2",  re.compile(r"^NAND2x\d+_"),  2),
    ("NOR2",   re.compile(r"^NOR2x\d+_"),   2),
    ("AOI22",  re.compile(r"^AOI22x\d+_"),  1),
    ("OAI22",  re.compile(r"^OAI22x\d+_"),  1),
    ("XOR2",   re.compile(r"^XOR2x\d+_"),   1),
    ("XNOR2",  re.compile(r"^XNOR2x\d+_"),  1),
    ("BUF",    re.compile(r"^BUFx\d+f?_"),  1),
    ("SDFHx1", re.compile(r"^SDFHx1_"),     2),
    ("SDFHx2", re.compile(r"^SDFHx2_"),     1),
    ("TIELO",  re.compile(r"^TIELOx\d+_"),  1),
    ("TIEHI",  re.compile(r"^TIEHIx\d+_"),  1),
)
TYPES       = [name for name, _, _ in MIX]
FLOP_TYPES  = ("SDFHx1", "SDFHx2")
TIE_OUTPUTS = {"TIELO": ("L", "lo"), "TIEHI": ("H", "hi")}

# Units whose late changes are the likeliest, each with an island inside
UNITS = (("register file", "u_ahb."), ("report chain", "u_merge."))

PLACED = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROTATED = {"W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"}
MOST_FAULTS = 12


class SpareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def flow_settings():
    paths = [SETTINGS]
    variant = os.environ.get("FLOW_VARIANT")
    if variant:
        paths.append(Path(variant) if Path(variant).is_absolute() else REPOSITORY / variant)
    try:
        return read_settings(paths)
    except OSError as error:
        raise SpareError(f"cannot read the flow settings: {error}")


def spare_prefix():
    prefix = flow_settings().get("spare_prefix")
    if not prefix:
        raise SpareError(f"{SETTINGS} sets no spare_prefix")
    return prefix


def spare_pattern(prefix):
    return re.compile(rf"^{re.escape(prefix)}(\d{{3}})_(\w+)$")


def island_of(name, pattern):
    match = pattern.match(name)
    return match.group(1) if match else None


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise SpareError(f"missing LEF file {path}")
        master = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                master = tokens[1]
                masters[master] = {"class": "", "size": None, "pins": {}}
            elif master is None:
                continue
            elif tokens[0] == "CLASS" and not masters[master]["class"]:
                masters[master]["class"] = " ".join(token for token in tokens[1:] if token != ";")
            elif tokens[0] == "SIZE" and pin is None:
                masters[master]["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN":
                pin = tokens[1]
                masters[master]["pins"][pin] = {"direction": None, "signal": True}
            elif tokens[0] == "DIRECTION" and pin:
                masters[master]["pins"][pin]["direction"] = tokens[1].lower()
            elif tokens[0] == "USE" and pin:
                masters[master]["pins"][pin]["signal"] = tokens[1].rstrip(";") in ("SIGNAL", "CLOCK")
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == master:
                if masters[master]["size"] is None:
                    raise SpareError(f"{path}: MACRO {master} has no SIZE")
                master = None
    if not masters:
        raise SpareError("the LEF files define no cells")
    return masters


def physical(masters, master):
    return masters[master]["class"] in EXCLUDED_CLASSES - {"BLOCK"} or bool(EXCLUDED_NAMES.match(master))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(lines, end):
    """Statements of one DEF section, each from its '-' to its ';'."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if current:
                raise SpareError(f"statement '{' '.join(current)[:80]}' has no end")
            return
        if not stripped:
            continue
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)[:-1].strip()
            current = []
    raise SpareError(f"section ends without {end}")


def read_def(path, net_pattern=None):
    """Die, units, regions, groups and components of a DEF, and the pins of
    the nets whose names match net_pattern."""
    if not Path(path).is_file():
        raise SpareError(f"missing DEF {path}")
    layout = {"design": None, "units": None, "die": None, "regions": {}, "groups": {}, "components": {},
              "nets": {}}
    with open(path, errors="replace") as handle:
        lines = iter(handle)
        for line in lines:
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "DESIGN" and len(tokens) >= 2:
                layout["design"] = tokens[1]
            elif keyword == "UNITS":
                layout["units"] = float(tokens[3])
            elif keyword == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise SpareError(f"{path}: cannot read '{line.strip()}'")
                layout["die"] = values
            elif keyword == "REGIONS":
                for statement in statements(lines, "END REGIONS"):
                    name = statement.split()[1]
                    values = [int(value) for value in re.findall(r"-?\d+", statement.split(None, 2)[2])]
                    if len(values) < 4 or len(values) % 4:
                        raise SpareError(f"{path}: cannot read region '{statement[:80]}'")
                    layout["regions"][name] = [values[index:index + 4] for index in range(0, len(values), 4)]
            elif keyword == "GROUPS":
                for statement in statements(lines, "END GROUPS"):
                    words = statement.split()
                    members, _, options = " ".join(words[2:]).partition("+")
                    region = re.search(r"REGION\s+(\S+)", options)
                    layout["groups"][words[1]] = (region.group(1) if region else None,
                                                  [unescape(member) for member in members.split()])
            elif keyword == "COMPONENTS":
                declared = int(tokens[1])
                for statement in statements(lines, "END COMPONENTS"):
                    words = statement.split()
                    if words[0] != "-" or len(words) < 3:
                        raise SpareError(f"{path}: cannot read component '{statement[:80]}'")
                    placed = PLACED.search(statement)
                    if placed:
                        status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), \
                            placed.group(4)
                    elif "UNPLACED" in words:
                        status, x, y, orient = "UNPLACED", 0, 0, "N"
                    else:
                        raise SpareError(f"{path}: cannot read component '{statement[:80]}'")
                    layout["components"][unescape(words[1])] = (words[2], status, x, y, orient)
                if len(layout["components"]) != declared:
                    raise SpareError(f"{path}: {len(layout['components'])} components read, {declared} declared")
            elif keyword == "NETS" and net_pattern is not None:
                read_nets(path, lines, net_pattern, layout["nets"])
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise SpareError(f"{path}: no {key.upper()} statement")
    if not layout["components"]:
        raise SpareError(f"{path}: no COMPONENTS section")
    return layout


# Only the head of a net, before its first option, holds its pins. The
# routing points that follow are skipped.
def read_nets(path, lines, pattern, nets):
    name = None
    head = ""
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END NETS"):
            return
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            name = unescape(words[1]) if pattern.match(unescape(words[1])) else None
            head = words[2] if len(words) > 2 else ""
        elif name is not None:
            head += " " + stripped
        if name is not None and re.search(r"[+;]", head):
            head = re.split(r"[+;]", head, maxsplit=1)[0]
            nets[name] = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            name = None
    raise SpareError(f"{path}: NETS section has no end")


# Clock pins of spare flops that sit on their own island's low tie net,
# driven by that island's TIELO, as instance/pin names. The clock-tree check
# leaves these out of its unclocked registers.
def tied_clock_pins(def_path=None, netlist_path=None):
    prefix = spare_prefix()
    pattern = spare_pattern(prefix)
    tie_net = re.compile(rf"^{re.escape(prefix)}(\d{{3}})_lo$")
    if def_path:
        layout = read_def(def_path, tie_net)
        masters = {name: component[0] for name, component in layout["components"].items()}
        nets = layout["nets"]
    else:
        _, instances, _ = read_netlist(netlist_path)
        masters = {name: master for name, (master, _) in instances.items()}
        nets = defaultdict(list)
        for name, (_, pins) in instances.items():
            for pin, net in pins.items():
                if tie_net.match(net):
                    nets[net].append((name, pin))
    tied = set()
    for net, pins in nets.items():
        island = tie_net.match(net).group(1)
        driver = f"{prefix}{island}_tielo"
        if (driver, "L") not in pins or not re.match(r"^TIELO", masters.get(driver, "")):
            continue
        for instance, pin in pins:
            if pin == "CLK" and island_of(instance, pattern) == island:
                tied.add(f"{instance}/{pin}")
    return tied


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    if not Path(path).is_file():
        raise SpareError(f"missing netlist {path}")
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
    if len(modules) != 1:
        raise SpareError(f"{path}: {len(modules)} modules; give a flat netlist")

    ports = set()
    instances = {}
    assigned = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.DOTALL)
        if declaration:
            for name in declaration.group(5).split(","):
                name = unescape(name.strip())
                if declaration.group(2):
                    high, low = sorted((int(declaration.group(3)), int(declaration.group(4))), reverse=True)
                    ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    ports.add(name)
            continue
        if statement.startswith("assign"):
            assigned.update(unescape(net) for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?",
                                                               statement[len("assign"):]))
            continue
        if statement.split()[0] in VERILOG_KEYWORDS:
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise SpareError(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            if net.startswith("{"):
                bits = net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit.strip())
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise SpareError(f"{path}: no instances read")
    return modules[0].lstrip("\\"), instances, (ports, assigned)


# ----------------------------------------------------------------------------
# ECO patch
# ----------------------------------------------------------------------------

PATCH_WORDS = {"net": 2, "connect": 3, "move": 4}


def read_patch(path):
    """Spare pins that a patch connects, by spare, and the pins that it moves,
    each with its new net."""
    if not Path(path).is_file():
        raise SpareError(f"missing patch {path}")
    connected = defaultdict(dict)
    moved = {}
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "reroute" and len(words) > 1:
            continue
        if PATCH_WORDS.get(words[0]) != len(words):
            raise SpareError(f"{path}:{number}: cannot read '{line.strip()}'")
        if words[0] == "net":
            continue
        instance, slash, pin = unescape(words[1]).rpartition("/")
        if not slash or not instance or not pin:
            raise SpareError(f"{path}:{number}: {words[1]} is not INSTANCE/PIN")
        if words[0] == "connect":
            connected[instance][pin] = unescape(words[2])
        else:
            moved[(instance, pin)] = unescape(words[3])
    if not connected:
        raise SpareError(f"{path} connects no spare")
    return connected, moved


# ----------------------------------------------------------------------------
# Liberty leakage
# ----------------------------------------------------------------------------

LEAKAGE_UNITS = {"pw": 1e-6, "nw": 1e-3, "uw": 1.0, "mw": 1e3, "w": 1e6}


def cell_block(text, master):
    start = text.find(f"cell ({master})")
    if start < 0:
        return None
    start = text.index("{", start) + 1
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise SpareError(f"Liberty cell {master} has no end")


# Leakage of a cell in uW for the input levels given, as the mean of the
# states whose conditions agree with them; the unconditional figure where
# none does.
def leakage(block, unit, levels, master):
    default = None
    matched = []
    for body in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", block):
        value = re.search(r"\bvalue\s*:\s*\"?([-+0-9.eE]+)", body)
        if not value:
            raise SpareError(f"Liberty cell {master}: leakage group without a value")
        pg_pin = re.search(r"\brelated_pg_pin\s*:\s*\"?(\w+)", body)
        if pg_pin and pg_pin.group(1) != "VDD":
            continue
        when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
        figure = float(value.group(1)) * unit
        if not when:
            default = figure
            continue
        literals = [literal.strip() for literal in when.group(1).strip("() ").split("*")]
        if any(not re.fullmatch(r"!?\w+", literal) for literal in literals):
            continue
        agrees = True
        for literal in literals:
            pin = literal.lstrip("!")
            if pin in levels and levels[pin] == literal.startswith("!"):
                agrees = False
        if agrees:
            matched.append(figure)
    if matched:
        return sum(matched) / len(matched)
    if default is None:
        cell_value = re.search(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)", block)
        if not cell_value:
            raise SpareError(f"Liberty cell {master} has no leakage")
        default = float(cell_value.group(1)) * unit
    return default


def leakage_blocks(masters):
    blocks = {}
    wanted = set(masters)
    flavours = {FLAVOUR_NAMES[suffix.group(1)] for suffix in map(FLAVOUR_SUFFIX.search, wanted) if suffix}
    for path in corner_libraries("tt", sram=False):
        if not wanted - set(blocks):
            break
        if not any(f"_{flavour}_" in Path(path).name for flavour in flavours):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        unit_text = re.search(r"\bleakage_power_unit\s*:\s*\"?\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)", text)
        if not unit_text or unit_text.group(2).lower() not in LEAKAGE_UNITS:
            raise SpareError(f"{path}: no leakage_power_unit that this check reads")
        unit = float(unit_text.group(1)) * LEAKAGE_UNITS[unit_text.group(2).lower()]
        for master in wanted - set(blocks):
            block = cell_block(text, master)
            if block is not None:
                blocks[master] = (block, unit)
    missing = sorted(wanted - set(blocks))
    if missing:
        raise SpareError("no TT Liberty cell for " + ", ".join(missing))
    return blocks


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def cell_box(component, masters, scale):
    master, _, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def union(boxes):
    boxes = list(boxes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def inside(inner, outer):
    return (inner[0] >= outer[0] - 1e-6 and inner[1] >= outer[1] - 1e-6 and
            inner[2] <= outer[2] + 1e-6 and inner[3] <= outer[3] + 1e-6)


def nearest_distances(points, targets):
    """Least Euclidean and Manhattan distance from each point to a target."""
    euclidean = numpy.empty(len(points))
    manhattan = numpy.empty(len(points))
    for start in range(0, len(points), 8192):
        dx = numpy.abs(points[start:start + 8192, 0, None] - targets[None, :, 0])
        dy = numpy.abs(points[start:start + 8192, 1, None] - targets[None, :, 1])
        euclidean[start:start + 8192] = numpy.sqrt((dx * dx + dy * dy).min(axis=1))
        manhattan[start:start + 8192] = (dx + dy).min(axis=1)
    return euclidean, manhattan


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def type_of(master):
    return next((name for name, pattern, _ in MIX if pattern.match(master)), None)


def check_cells(spares, instances, masters, ports, assigned, pattern, prefix, faults, patch=None):
    """Tie nets, open outputs, scan chains and clock of every spare. With a
    patch, the pins that it connects may leave the tie nets and the open, and
    any other spare in use is a fault of its own."""
    connected, moved = patch or ({}, {})
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            info = masters[master]["pins"].get(pin) or masters[master]["pins"].get(pin.split("[")[0])
            if info is None:
                raise SpareError(f"{name}: {master} has no pin {pin}")
            (drivers if info["direction"] == "output" else loads)[net].append((name, pin))

    levels = {}
    for name in sorted(spares):
        master, pins = instances[name]
        island = island_of(name, pattern)
        kind = type_of(master)
        own = {f"{prefix}{island}_lo": f"{prefix}{island}_tielo", f"{prefix}{island}_hi": f"{prefix}{island}_tiehi"}
        levels[name] = {}
        used = connected.get(name, {})
        findings = faults["connection"] if not patch or used else faults["unnamed"]
        prefix_text = "" if not patch or used else f"spare {name} is in use, but the patch connects none of its pins: "

        def fault(text):
            findings.append(prefix_text + text)

        for pin, patch_net in sorted(used.items()):
            if pin not in masters[master]["pins"]:
                faults["patch"].append(f"the patch connects {name}/{pin}, but {master} has no pin {pin}")
            elif pins.get(pin) != patch_net:
                faults["patch"].append(f"the patch connects {name}/{pin} to {patch_net}, but the pin is on "
                                       f"{pins.get(pin) or 'no net'}")
            elif masters[master]["pins"][pin]["direction"] == "output" and not loads.get(patch_net) \
                    and patch_net not in ports:
                faults["patch"].append(f"the patch connects {name}/{pin} to {patch_net}, which has no load")

        for pin, info in masters[master]["pins"].items():
            if not info["signal"]:
                continue
            net = pins.get(pin)

            # Pins that the patch connects are logic from then on, unless it
            # ties them to their own island
            if pin in used and used[pin] not in own:
                continue

            # Tie outputs drive their own island's net, and nothing beyond the island
            if kind in TIE_OUTPUTS and info["direction"] == "output":
                expected = f"{prefix}{island}_{TIE_OUTPUTS[kind][1]}"
                if net != expected:
                    fault(f"{name}/{pin} drives {net or 'no net'}, not {expected}")
                    continue
                strangers = [f"{load}/{load_pin}" for load, load_pin in loads[net]
                             if island_of(load, pattern) != island and moved.get((load, load_pin)) != net]
                if net in ports or net in assigned or len(drivers[net]) > 1:
                    strangers.append("a port, an assignment or another driver")
                if strangers:
                    fault(f"tie net {net} of island {island} reaches {strangers[0]} outside the island")
                continue

            if info["direction"] == "output":
                others = [f"{load}/{load_pin}" for load, load_pin in loads.get(net, [])]
                others += [f"{driver}/{driver_pin}" for driver, driver_pin in drivers.get(net, [])
                           if (driver, driver_pin) != (name, pin)]
                if net in ports:
                    others.append(f"port {net}")
                if net in assigned:
                    others.append(f"an assignment of {net}")
                if not others:
                    continue
                scan = [other for other in others if other.endswith("/SI")]
                if kind in FLOP_TYPES and scan:
                    fault(f"spare flop {name} is on a scan chain: {pin} reaches {scan[0]}")
                else:
                    fault(f"spare output {name}/{pin} is not open: net {net} reaches {others[0]}")
                continue

            # Inputs
            driver = drivers.get(net, [])
            tie_cell = own.get(net)
            tie_kind = type_of(instances[tie_cell][0]) if tie_cell in instances else None
            if tie_kind in TIE_OUTPUTS and net.endswith(TIE_OUTPUTS[tie_kind][1]) \
                    and driver == [(tie_cell, TIE_OUTPUTS[tie_kind][0])]:
                levels[name][pin] = tie_kind == "TIEHI"
                if kind in FLOP_TYPES and pin == "CLK" and tie_kind != "TIELO":
                    fault(f"spare flop {name} has its clock on {net}, not on the TIELO net of its island")
                continue
            source = f"{driver[0][0]}/{driver[0][1]}" if driver else ("port " + net if net in ports else "nothing")
            if net is None:
                fault(f"spare input {name}/{pin} is unconnected")
            elif kind in FLOP_TYPES and pin == "CLK":
                fault(f"spare flop {name} is on the clock tree: CLK on net {net}, driven by {source}")
            elif kind in FLOP_TYPES and pin == "SI":
                fault(f"spare flop {name} is on a scan chain: SI on net {net}, driven by {source}")
            else:
                fault(f"spare input {name}/{pin} is on net {net}, driven by {source}, not on a tie cell of "
                      f"island {island}")
    return levels


def report_faults(faults):
    print()
    for category, texts in faults.items():
        for text in texts[:MOST_FAULTS]:
            print(f"FAIL {text}")
        if len(texts) > MOST_FAULTS:
            print(f"FAIL and {len(texts) - MOST_FAULTS} more {category} faults")
    count = sum(len(texts) for texts in faults.values())
    if count:
        print(f"spare check: FAIL ({count} faults)")
        return 1
    print("spare check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell islands of a placed block.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--netlist", required=True, help="netlist written with the DEF")
    parser.add_argument("--design", required=True, help="design description, which gives the block's name")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: ASAP7 L, R, SL and SRAM)")
    parser.add_argument("--max-distance-um", type=float, default=18.0)
    parser.add_argument("--no-leakage", action="store_true", help="leave out the spares' leakage at TT")
    parser.add_argument("--patch", help="ECO patch applied to the layout, whose connected spares are in use")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.netlist] + ([arguments.patch] if arguments.patch else []):
        if not Path(path).is_file():
            raise SpareError(f"missing file {path}")
    try:
        block = read_design(arguments.design)
    except DesignError as error:
        raise SpareError(str(error))
    prefix = spare_prefix()
    pattern = spare_pattern(prefix)
    settings = flow_settings()
    patch = read_patch(arguments.patch) if arguments.patch else None
    masters = read_lef(arguments.lef or kit_lefs(technology=False))
    layout = read_def(arguments.def_file)
    module, instances, (ports, assigned) = read_netlist(arguments.netlist)
    for where, name in ((arguments.def_file, layout["design"]), (arguments.netlist, module)):
        if name != block["top"]:
            raise SpareError(f"{where} holds {name}, but {arguments.design} describes {block['top']}")

    scale = layout["units"]
    components = layout["components"]
    for name, component in components.items():
        if component[0] not in masters:
            raise SpareError(f"{arguments.def_file}: {name} is a {component[0]}, which is in no LEF")
    for name, (master, _) in instances.items():
        if master not in masters:
            raise SpareError(f"{arguments.netlist}: {name} is a {master}, which is in no LEF")
    faults = defaultdict(list)

    # ------------------------------------------------------------------------
    # Islands and their mix
    # ------------------------------------------------------------------------

    in_layout = {name for name in components if name.startswith(prefix)}
    in_netlist = {name for name in instances if name.startswith(prefix)}
    for name in sorted(in_layout ^ in_netlist):
        where = "DEF" if name in in_layout else "netlist"
        faults["island"].append(f"{name} is in the {where} only")
    for name in sorted(in_layout & in_netlist):
        if components[name][0] != instances[name][0]:
            faults["island"].append(f"{name} is a {components[name][0]} in the DEF and a {instances[name][0]} in "
                                    f"the netlist")
    for name in sorted(in_layout | in_netlist):
        if island_of(name, pattern) is None:
            faults["island"].append(f"{name} carries the spare prefix but no island number ({prefix}NNN_role)")
    if not in_layout | in_netlist:
        raise SpareError(f"{arguments.def_file}: no spare cells named {prefix}NNN_*")
    spares = sorted(name for name in in_layout & in_netlist if island_of(name, pattern) is not None)
    if not spares:
        return report_faults(faults)

    islands = defaultdict(list)
    for name in spares:
        islands[island_of(name, pattern)].append(name)
    numbers = sorted(int(island) for island in islands)
    for number in range(numbers[-1] + 1):
        if number not in numbers:
            faults["island"].append(f"island {number:03d} is missing (islands run from 000 to {numbers[-1]:03d})")

    kinds = Counter()
    areas = Counter()
    boxes = {}
    for island, names in sorted(islands.items()):
        counts = Counter()
        for name in names:
            master = components[name][0]
            kind = type_of(master)
            if kind is None:
                faults["island"].append(f"{name} is a {master}, which is not in the island mix")
                continue
            counts[kind] += 1
            kinds[kind] += 1
            width, height = masters[master]["size"]
            areas[kind] += width * height
        for kind, _, wanted in MIX:
            if counts[kind] != wanted:
                faults["island"].append(f"island {island} holds {counts[kind]} {kind}, the mix {wanted}")
        loose = [name for name in names if components[name][1] != "FIXED"]
        if loose:
            faults["island"].append(f"island {island} has {len(loose)} cells that are not FIXED, first {loose[0]} "
                                    f"({components[loose[0]][1]})")
        boxes[island] = union(cell_box(components[name], masters, scale) for name in names)

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------

    used = sorted(patch[0]) if patch else []
    for name in used:
        if name not in spares:
            faults["patch"].append(f"the patch connects {name}, which is not a spare cell of the layout")
    used = [name for name in used if name in spares]
    levels = check_cells(spares, instances, masters, ports, assigned, pattern, prefix, faults, patch)

    # ------------------------------------------------------------------------
    # Distance to the nearest spare of each type
    # ------------------------------------------------------------------------

    placed = [name for name, (master, status, _, _, _) in components.items()
              if status != "UNPLACED" and master != SRAM_MASTER and not physical(masters, master)
              and masters[master]["class"].startswith("CORE")]
    others = [name for name in placed if not name.startswith(prefix)]
    if not others:
        raise SpareError(f"{arguments.def_file}: no placed standard cells")

    def centres(names):
        return numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2]
                            for box in (cell_box(components[name], masters, scale) for name in names)])

    cell_centres = centres(others)
    distances = []
    for kind in TYPES:
        members = [name for name in spares if type_of(components[name][0]) == kind and name not in used]
        if not members:
            faults["distance"].append(f"no free spare {kind} in the layout" if used else
                                      f"no spare {kind} in the layout")
            continue
        euclidean, manhattan = nearest_distances(cell_centres, centres(members))
        worst = int(euclidean.argmax())
        worst_manhattan = int(manhattan.argmax())
        over = int((euclidean > arguments.max_distance_um).sum())
        distances.append((kind, euclidean[worst], others[worst], manhattan[worst_manhattan],
                          others[worst_manhattan], over))
        if over:
            faults["distance"].append(f"{over} placed cells lie more than {arguments.max_distance_um:.1f} um from a "
                                      f"{'free ' if used else ''}spare {kind}, the farthest {others[worst]} at "
                                      f"{euclidean[worst]:.2f} um")

    # ------------------------------------------------------------------------
    # Islands inside the register columns and units
    # ------------------------------------------------------------------------

    holders = []
    for region, region_boxes in sorted(layout["regions"].items()):
        members = [member for group_region, group in layout["groups"].values() if group_region == region
                   for member in group if member in components]
        if not members:
            faults["unit"].append(f"region {region} holds no cells")
            continue
        holders.append((f"region {region}", union(cell_box(components[name], masters, scale) for name in members),
                        len(members)))
    for unit, unit_prefix in UNITS:
        members = [name for name in placed if name.startswith(unit_prefix)]
        if not members:
            faults["unit"].append(f"no placed cells under {unit_prefix[:-1]} ({unit})")
            continue
        holders.append((f"{unit} ({unit_prefix[:-1]})",
                        union(cell_box(components[name], masters, scale) for name in members), len(members)))
    held = []
    for title, box, count in holders:
        within = [island for island, island_box in sorted(boxes.items()) if inside(island_box, box)]
        held.append((title, box, count, within))
        if not within:
            faults["unit"].append(f"no island lies inside the cells of {title}, box ({box[0]:.2f} {box[1]:.2f}) "
                                  f"({box[2]:.2f} {box[3]:.2f}) um")

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------

    cell_area = sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
                    for name in placed)
    spare_area = sum(areas.values())
    sram_area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                    for master, status, _, _, _ in components.values() if master == SRAM_MASTER)
    die = [value / scale for value in layout["die"]]
    margin_x = float(settings.get("core_margin_x", "nan"))
    margin_y = float(settings.get("core_margin_y", "nan"))
    core_area = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)

    leakages = Counter()
    if not arguments.no_leakage:
        blocks = leakage_blocks({components[name][0] for name in spares})
        for name in spares:
            master = components[name][0]
            block_text, unit = blocks[master]
            leakages[type_of(master)] += leakage(block_text, unit, levels.get(name, {}), master)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    print(f"Spare islands of {arguments.def_file} and {arguments.netlist} ({block['top']}, prefix {prefix})")
    if arguments.patch:
        print(f"  in use by the patch {arguments.patch}: {', '.join(used) or 'none'}")
    print(f"  {'island':<7} {'x um':>8} {'y um':>8} {'cells':>6}")
    for island, box in sorted(boxes.items()):
        print(f"  {island:<7} {box[0]:>8.2f} {box[1]:>8.2f} {len(islands[island]):>6}")

    print("\nSpare cells by type" + ("" if arguments.no_leakage else ", leakage at TT with the inputs at their tie "
                                   "levels"))
    masters_by_type = defaultdict(set)
    for name in spares:
        masters_by_type[type_of(components[name][0])].add(components[name][0])
    print(f"  {'type':<7} {'master':<22} {'per island':>10} {'cells':>7} {'area um2':>9} {'leakage uW':>11}")
    for kind, _, wanted in MIX:
        leak = "-" if arguments.no_leakage else f"{leakages[kind]:.4f}"
        print(f"  {kind:<7} {', '.join(sorted(masters_by_type[kind])) or '-':<22} {wanted:>10} {kinds[kind]:>7} "
              f"{areas[kind]:>9.2f} {leak:>11}")
    leak = "-" if arguments.no_leakage else f"{sum(leakages.values()):.4f}"
    print(f"  {'total':<7} {'':<22} {sum(wanted for _, _, wanted in MIX):>10} {sum(kinds.values()):>7} "
          f"{spare_area:>9.2f} {leak:>11}")

    print("\nFigures")
    without = len(placed) - len(spares)
    rows = [
        ("islands", f"{len(islands)}"),
        ("placed standard cells with spares", f"{len(placed):,}"),
        ("placed standard cells without spares", f"{without:,}"),
        ("spare cells", f"{len(spares):,} ({100.0 * len(spares) / len(placed):.2f}% of the cells)"),
        ("standard cell area with spares", f"{cell_area:.2f} um2"),
        ("spare cell area", f"{spare_area:.2f} um2 ({100.0 * spare_area / cell_area:.2f}% of the cell area)"),
        ("core area", f"{core_area:.2f} um2"),
        ("utilization with spares", f"{100.0 * (cell_area + sram_area) / core_area:.2f}% "
                                    f"(standard cells and SRAMs)"),
        ("utilization without spares", f"{100.0 * (cell_area - spare_area + sram_area) / core_area:.2f}%"),
    ]
    if arguments.patch:
        rows.append(("spares in use", f"{len(used)} (connected by the patch)"))
    if not arguments.no_leakage:
        rows.append(("spare leakage at TT", f"{sum(leakages.values()):.4f} uW"))
    for label, value in rows:
        print(f"  {label:<38} {value}")

    print(f"\nDistance from each placed standard cell to the nearest spare of each type, between centres "
          f"(limit {arguments.max_distance_um:.1f} um)")
    print(f"  {'type':<7} {'worst um':>9} {'over':>6}  {'cell':<46} {'Manhattan um':>12}  cell")
    for kind, worst, cell, worst_manhattan, manhattan_cell, over in distances:
        print(f"  {kind:<7} {worst:>9.2f} {over:>6}  {cell:<46} {worst_manhattan:>12.2f}  {manhattan_cell}")
    print(f"  over {len(others):,} placed standard cells (SRAMs, fill, decap, tap and spare cells left out)")
    if used:
        print(f"  to free spares only, the {len(used)} spares in use left out as targets")

    print("\nIslands inside the register columns and units")
    for title, box, count, within in held:
        found = ", ".join(within[:6]) + (f" and {len(within) - 6} more" if len(within) > 6 else "") \
            if within else "none"
        print(f"  {title:<28} {count:>6} cells in ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f}) um: "
              f"island {found}")

    return report_faults(faults)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpareError, KitError) as error:
        print(f"spare check: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
