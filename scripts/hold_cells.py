#!/usr/bin/env python3
# ============================================================================
# hold_cells.py : hold cells of a routed layout by class
# ============================================================================

import argparse
import concurrent.futures
import collections
import re
import statistics
import sys
from pathlib import Path

from block_ports import run_timer, timer_error
from kit_files import CORNER_TAGS, SRAM_MASTER, KitError, corner_libraries, kit_lefs
from spare_check import SpareError, spare_prefix

SCRIPT_DIR = Path(__file__).resolve().parent
TCL_HELPER = SCRIPT_DIR / "hold_cells.tcl"

# The repair names every buffer that it inserts for hold holdN.
HOLD_NAME      = re.compile(r"^hold\d+$")
BUFFER_MASTER  = re.compile(r"^(BUF|HB)")
DELAY_MASTER   = re.compile(r"^HB")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_MASTER    = re.compile(r"^ICG")
REGION_DRIVER  = re.compile(r"^clk_(?:trunk_(\w+)|spine_buf_(\w+)_\d+)$")

CLASSES = (
    "input port",
    "scan, same gate",
    "scan, other gate",
    "functional",
    "SRAM",
    "other",
    "no path found",
)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Find the hold cells of a routed layout and class them by the paths they serve.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist written with the DEF")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the DEF")
    parser.add_argument("--sdc", action="append", help="constraints (default: constraints/func.sdc)")
    parser.add_argument("--free", default="scan_en", help="ports whose case analysis is removed, as in the layout flow")
    parser.add_argument("--clock", default="clk", help="clock whose mean arrival the port budgets count from")
    parser.add_argument("--corners", default="ff,ss")
    parser.add_argument("--paths", type=int, default=8, help="hold paths read per endpoint")
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME=DEF of an earlier stage, to tell where each hold cell was inserted")
    parser.add_argument("--margin", type=float, default=10.0, help="the flow's hold margin, ps")
    parser.add_argument("--run", default="", help="run name for the table")
    parser.add_argument("--timer", required=True, help="command that runs one Tcl script of OpenROAD commands and exits")
    parser.add_argument("--work", required=True, help="folder for the sessions and their reports")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout-s", type=int, default=1800)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_pin_directions(lefs):
    directions = {}
    for lef in lefs:
        master = None
        pin = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = fields[1]
            elif fields[0] == "PIN" and master:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = fields[1].lower()
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                master = None
    return directions


def split_top(text):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path, directions):
    text = Path(path).read_text(errors="replace")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind

    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in statement.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for part in split_top(body):
            connection = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, re.S)
            if not connection:
                continue
            pin, net = connection.group(1), connection.group(2).strip()
            if net.startswith("{"):
                bits = [unescape(bit) for bit in split_top(net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[name] = (master, pins)
    if not instances:
        raise CheckError(f"{path}: no instances read")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin)) or directions.get((master, pin.split("[")[0]))
            if direction is None:
                raise CheckError(f"{path}: no direction for pin {pin} of {master}")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("", port)
        else:
            loads[port].append(("", port))
    return ports, instances, drivers, loads


def read_locations(path):
    locations = {}
    units = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    locations[unescape(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not locations:
        raise CheckError(f"{path}: no placed components")
    return locations


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def master_of(instances, name):
    return instances[name][0] if name in instances else ""


def is_buffer(instances, name):
    return bool(BUFFER_MASTER.match(master_of(instances, name)))


def forward_endpoints(instances, loads, start, depth=3):
    found = set()
    stack = [(start, 0)]
    seen = set()
    while stack:
        name, logic = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        master, pins = instances[name]
        outputs = [net for pin, net in pins.items() if pin in ("Y", "Q", "QN", "CON", "SN")]
        for net in outputs:
            for load, pin in loads.get(net, ()):
                load_master = master_of(instances, load)
                if load == "":
                    found.add(pin)
                elif BUFFER_MASTER.match(load_master):
                    stack.append((load, logic))
                elif REGISTER_MASTER.match(load_master) or load_master == SRAM_MASTER or GATE_MASTER.match(load_master):
                    found.add(f"{load}/{pin}")
                elif logic < depth:
                    stack.append((load, logic + 1))
    return found


def clock_branch(instances, drivers, register, clock_pin="CLK"):
    net = instances[register][1].get(clock_pin)
    leaf = ""
    gate = ""
    region = ""
    root = ""
    steps = 0
    while net and steps < 40:
        steps += 1
        driver, pin = drivers.get(net, ("", ""))
        if driver == "":
            root = pin
            break
        master = master_of(instances, driver)
        if not leaf:
            leaf = driver
        if GATE_MASTER.match(master):
            gate = gate or driver
        branch = REGION_DRIVER.match(driver)
        if branch and not region:
            region = branch.group(1) or branch.group(2)
        net = instances[driver][1].get("A") or instances[driver][1].get("CLK")
    return leaf, gate or f"free ({region or root})", root


def scan_links(instances, drivers):
    links = []
    for name, (master, pins) in instances.items():
        if not master.startswith("SDF") or "SI" not in pins:
            continue
        net = pins["SI"]
        hold_count = 0
        launch = ""
        while net:
            driver, pin = drivers.get(net, ("", ""))
            if driver == "":
                launch = f"port {pin}"
                break
            if HOLD_NAME.match(driver):
                hold_count += 1
            if is_buffer(instances, driver):
                net = instances[driver][1].get("A")
                continue
            launch = driver
            break
        links.append((launch, name, hold_count))
    return links


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def run_session(arguments, corner, lefs, sdc_files, endpoint_file):
    work = Path(arguments.work) / corner
    work.mkdir(parents=True, exist_ok=True)
    table = work / "paths.tsv"
    log = work / "timer.log"
    if table.exists():
        table.unlink()

    environment = {
        "HOLD_CELLS_OUT":       str(table.resolve()),
        "HOLD_CELLS_LEFS":      " ".join(lefs),
        "HOLD_CELLS_LIBS":      " ".join(corner_libraries(corner)),
        "HOLD_CELLS_DEF":       str(Path(arguments.def_file).resolve()),
        "HOLD_CELLS_SPEF":      str(Path(arguments.spef).resolve()),
        "HOLD_CELLS_SDC":       " ".join(sdc_files),
        "HOLD_CELLS_FREE":      " ".join(arguments.free.split(",")) if arguments.free else "",
        "HOLD_CELLS_CLOCK":     arguments.clock,
        "HOLD_CELLS_PATHS":     str(arguments.paths),
        "HOLD_CELLS_ENDPOINTS": str(endpoint_file.resolve()),
    }
    problem = (run_timer(arguments.timer, str(TCL_HELPER), environment, str(log), arguments.timeout_s)
               or timer_error(log))
    if problem:
        raise CheckError(f"{corner}: {problem}")
    if not table.is_file():
        raise CheckError(f"{corner}: timer wrote no table, see {log}")
    return parse_table(table, corner)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def parse_table(table, where):
    result = {"annotation": None, "mean": None, "reference": None, "clock_pins": {},
              "paths": collections.defaultdict(list), "unknown": [], "untimed": []}
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{where}: table {table} is incomplete")
    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        here = f"{table}:{line_number}"
        kind = fields[0]
        if kind == "annotation" and len(fields) == 3:
            result["annotation"] = (int(fields[1]), int(fields[2]))
        elif kind == "mean" and len(fields) == 3:
            result["mean"] = number(fields[2], here)
        elif kind == "reference" and len(fields) == 4:
            result["reference"] = (fields[1], number(fields[2], here), number(fields[3], here))
        elif kind == "clock_pin" and len(fields) == 4:
            result["clock_pins"][fields[1]] = (number(fields[2], here), number(fields[3], here))
        elif kind == "path" and len(fields) == 7:
            points = []
            for item in fields[6].split(" "):
                pin, _, arrival = item.rpartition("=")
                points.append((pin, number(arrival, here)))
            result["paths"][fields[1]].append({
                "endpoint": fields[1], "startpoint": fields[2], "slack": number(fields[3], here),
                "arrival": number(fields[4], here), "required": number(fields[5], here), "points": points,
            })
        elif kind in ("unknown", "untimed") and len(fields) == 2:
            result[kind].append(fields[1])
        else:
            raise CheckError(f"{here}: unexpected line '{line[:120]}'")
    for key in ("annotation", "mean", "reference"):
        if result[key] is None:
            raise CheckError(f"{where}: the timer gave no {key}")
    return result


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def delay_cells_on(path, instances):
    hold_delay = 0.0
    other_delay = 0.0
    cells = []
    arrivals = {}
    for pin, arrival in path["points"]:
        instance, _, pin_name = pin.rpartition("/")
        arrivals[(instance, pin_name)] = arrival
    for (instance, pin_name), arrival in arrivals.items():
        if pin_name != "Y" or (instance, "A") not in arrivals:
            continue
        delay = arrival - arrivals[(instance, "A")]
        if HOLD_NAME.match(instance):
            hold_delay += delay
            cells.append((instance, delay))
        elif DELAY_MASTER.match(master_of(instances, instance)):
            other_delay += delay
    return cells, hold_delay, other_delay


# The stitch takes the free flops as one group, so a link between two free
# flops counts as one inside a gate.
def stitch_group(gate):
    return "free" if gate.startswith("free") else gate


def path_class(path, instances, branches):
    start = path["startpoint"]
    end = path["endpoint"]
    start_instance, _, _ = start.rpartition("/")
    end_instance, _, end_pin = end.rpartition("/")
    start_master = master_of(instances, start_instance)
    end_master = master_of(instances, end_instance)
    if "/" not in start:
        return "input port"
    if start_master == SRAM_MASTER or end_master == SRAM_MASTER:
        return "SRAM"
    if REGISTER_MASTER.match(start_master) and REGISTER_MASTER.match(end_master):
        if end_pin == "SI":
            same = stitch_group(branches[start_instance][1]) == stitch_group(branches[end_instance][1])
            return "scan, same gate" if same else "scan, other gate"
        if end_pin == "D":
            return "functional"
    return "other"


def capture_clock_pin(endpoint, instances):
    instance, _, _ = endpoint.rpartition("/")
    master = master_of(instances, instance)
    if master == SRAM_MASTER:
        return f"{instance}/clk"
    if REGISTER_MASTER.match(master):
        return f"{instance}/CLK"
    return ""


def median(values):
    values = [value for value in values if value == value]
    return statistics.median(values) if values else float("nan")


def describe(arguments, corner, result, instances, hold_cells, branches, locations, stages):
    mean = result["mean"]
    reference, reference_early, reference_late = result["reference"]
    clock_pins = result["clock_pins"]

    # Serving path of each hold cell
    serving = {}
    for endpoint, paths in result["paths"].items():
        for path in paths:
            chain, hold_delay, other_delay = delay_cells_on(path, instances)
            cells = [cell for cell, _ in chain]
            path["chain"] = [delay for _, delay in chain]
            path["hold_cells"] = cells
            path["hold_delay"] = hold_delay
            path["other_delay"] = other_delay
            path["class"] = path_class(path, instances, branches)
            for cell in cells:
                if cell not in serving or path["slack"] < serving[cell]["slack"]:
                    serving[cell] = path

    rows = []
    for cell in hold_cells:
        path = serving.get(cell)
        if path is None:
            rows.append({"cell": cell, "class": "no path found"})
            continue
        start = path["startpoint"]
        end = path["endpoint"]
        capture = capture_clock_pin(end, instances)
        capture_early, capture_late = clock_pins.get(capture, (float("nan"), float("nan")))
        start_instance = start.rpartition("/")[0]
        end_instance = end.rpartition("/")[0]
        if "/" in start:
            launch_early = clock_pins.get(capture_clock_pin(f"{start_instance}/", instances),
                                          (float("nan"), float("nan")))[0]
        else:
            launch_early = reference_early
        leaf, gate, root = branches.get(end_instance, ("", "", ""))
        if root != arguments.clock:
            capture_early = capture_late = float("nan")
        length = float("nan")
        if start_instance in locations and end_instance in locations:
            (x0, y0), (x1, y1) = locations[start_instance], locations[end_instance]
            length = abs(x0 - x1) + abs(y0 - y1)
        rows.append({
            "cell": cell, "master": master_of(instances, cell), "class": path["class"],
            "startpoint": start, "endpoint": end, "slack": path["slack"],
            "required": path["required"], "arrival": path["arrival"],
            "hold_delay": path["hold_delay"], "other_delay": path["other_delay"],
            "hold_cells": len(path["hold_cells"]),
            "capture_late": capture_late, "launch_early": launch_early,
            "capture_minus_mean": capture_late - mean,
            "capture_mid_minus_mean": (capture_early + capture_late) / 2 - mean,
            "chain": path["chain"], "stage": stages.get(cell, "final"),
            "skew": capture_late - launch_early,
            "check": path["required"] - capture_late,
            "data": path["arrival"] - path["hold_delay"] - launch_early,
            "need": path["required"] - (path["arrival"] - path["hold_delay"]),
            "leaf": leaf, "gate": gate, "length": length,
            "same_leaf": branches[start_instance][0] == leaf if start_instance in branches else None,
        })
    return rows


# ----------------------------------------------------------------------------
# Savings
# ----------------------------------------------------------------------------

# Cells that a chain keeps when the hold cells must add shortfall ps, taking
# the slowest first. Removing a cell leaves its wires in place, so the figure
# is an estimate within a few ps.
def cells_kept(chain, shortfall):
    if shortfall <= 0:
        return 0
    total = 0.0
    for count, delay in enumerate(sorted(chain, reverse=True), 1):
        total += delay
        if total >= shortfall:
            return count
    return len(chain)


def kept_cells(rows, shortfall_of):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["startpoint"], row["endpoint"])].append(row)
    kept = 0
    for members in groups.values():
        chain = members[0]["chain"]
        removable = len(chain) - cells_kept(chain, shortfall_of(members[0]))
        kept += max(0, len(members) - removable)
    return kept


def savings_table(rows, margin):
    timed = [row for row in rows if row["class"] != "no path found"]
    scenarios = (
        (f"final wires, margin {margin:g}", lambda row: row["need"] + margin),
        (f"final wires, margin {margin / 2:g}", lambda row: row["need"] + margin / 2),
        ("final wires, margin 0", lambda row: row["need"]),
        (f"port captures at the mean, margin {margin:g}",
         lambda row: row["need"] + margin - (max(0.0, row["capture_mid_minus_mean"])
                                             if row["class"] == "input port" and
                                             row["capture_mid_minus_mean"] == row["capture_mid_minus_mean"] else 0.0)),
        (f"port captures 15 ps before the mean, margin {margin:g}",
         lambda row: row["need"] + margin - ((row["capture_mid_minus_mean"] + 15.0)
                                             if row["class"] == "input port" and
                                             row["capture_mid_minus_mean"] == row["capture_mid_minus_mean"] else 0.0)),
    )
    print("\n  Cells still needed with the final parasitics (estimate)")
    print(f"    {'case':<38} " + " ".join(f"{name[:12]:>12}" for name in CLASSES[:-1]) + f" {'total':>7}")
    print(f"    {'now':<38} " + " ".join(f"{sum(1 for row in timed if row['class'] == name):>12}"
                                         for name in CLASSES[:-1]) + f" {len(timed):>7}")
    for title, shortfall in scenarios:
        counts = [kept_cells([row for row in timed if row["class"] == name], shortfall) for name in CLASSES[:-1]]
        print(f"    {title:<38} " + " ".join(f"{count:>12}" for count in counts) + f" {sum(counts):>7}")


def stage_table(rows, stage_names):
    print("\n  Hold cells by the stage that inserted them")
    print(f"    {'class':<18} " + " ".join(f"{name:>8}" for name in stage_names))
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if members:
            counts = collections.Counter(row.get("stage", "final") for row in members)
            print(f"    {name:<18} " + " ".join(f"{counts[stage]:>8}" for stage in stage_names))


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def write_details(path, rows):
    keys = ("cell", "master", "stage", "class", "startpoint", "endpoint", "slack", "required", "arrival",
            "hold_delay", "other_delay", "hold_cells", "need", "capture_late", "launch_early", "capture_minus_mean",
            "capture_mid_minus_mean", "skew", "check", "data", "gate", "leaf", "length", "same_leaf")
    with open(path, "w") as handle:
        handle.write("\t".join(keys) + "\n")
        for row in rows:
            values = []
            for key in keys:
                value = row.get(key, "")
                values.append(f"{value:.2f}" if isinstance(value, float) else str(value))
            handle.write("\t".join(values) + "\n")


def class_table(rows, corner, result):
    mean = result["mean"]
    reference, reference_early, reference_late = result["reference"]
    print(f"\n{corner.upper()}: mean {mean:.1f} ps, reference {reference} early {reference_early:.1f} late {reference_late:.1f} ps")
    print(f"  {'class':<18} {'cells':>6} {'ends':>6} {'need':>6} {'capture':>8} {'mid':>6} {'skew':>6} {'check':>6} "
          f"{'data':>6} {'cells':>6} {'slack':>6}")
    print(f"  {'':<18} {'':>6} {'':>6} {'':>6} {'-mean':>8} {'-mean':>6} {'':>6} {'':>6} {'':>6} {'delay':>6} {'':>6}")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        if name == "no path found":
            print(f"  {name:<18} {len(members):>6}")
            continue
        ends = {row["endpoint"] for row in members}
        by_end = {}
        for row in members:
            by_end.setdefault(row["endpoint"], row)
        first = list(by_end.values())
        print(f"  {name:<18} {len(members):>6} {len(ends):>6} "
              f"{median([row['need'] for row in first]):>6.1f} "
              f"{median([row['capture_minus_mean'] for row in first]):>8.1f} "
              f"{median([row['capture_mid_minus_mean'] for row in first]):>6.1f} "
              f"{median([row['skew'] for row in first]):>6.1f} "
              f"{median([row['check'] for row in first]):>6.1f} "
              f"{median([row['data'] for row in first]):>6.1f} "
              f"{median([row['hold_delay'] for row in first]):>6.1f} "
              f"{median([row['slack'] for row in first]):>6.1f}")
    print(f"  {'total':<18} {len(rows):>6}")


def group_table(rows, title, key, limit=12):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row)
    print(f"\n  {title}")
    print(f"    {'group':<52} {'cells':>6} {'ends':>6} {'capture-mean':>12} {'need':>6}")
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:limit]:
        ends = {}
        for row in members:
            ends.setdefault(row["endpoint"], row)
        print(f"    {group[:52]:<52} {len(members):>6} {len(ends):>6} "
              f"{median([row['capture_minus_mean'] for row in ends.values()]):>12.1f} "
              f"{median([row['need'] for row in ends.values()]):>6.1f}")
    if len(groups) > limit:
        print(f"    ... {len(groups) - limit} more groups")


def register_group(endpoint):
    instance = endpoint.rpartition("/")[0] or endpoint
    return re.sub(r"\[\d+\]", "[*]", instance.split("$")[0])


def scan_table(links, branches, locations, clock_pins, hold_counts):
    kinds = collections.defaultdict(lambda: {"links": 0, "cells": collections.Counter(), "length": [], "skew": [],
                                             "skew_held": []})
    for launch, capture, hold_count in links:
        if launch not in branches or capture not in branches:
            continue
        launch_leaf, launch_gate, _ = branches[launch]
        capture_leaf, capture_gate, _ = branches[capture]
        if launch_leaf == capture_leaf:
            kind = "same leaf buffer"
        elif stitch_group(launch_gate) == stitch_group(capture_gate):
            kind = "same gate, other leaf"
        else:
            kind = "other gate"
        entry = kinds[kind]
        entry["links"] += 1
        entry["cells"][min(hold_count, 3)] += 1
        if launch in locations and capture in locations:
            (x0, y0), (x1, y1) = locations[launch], locations[capture]
            entry["length"].append(abs(x0 - x1) + abs(y0 - y1))
        launch_clock = clock_pins.get(f"{launch}/CLK")
        capture_clock = clock_pins.get(f"{capture}/CLK")
        if launch_clock and capture_clock:
            skew = sum(capture_clock) / 2 - sum(launch_clock) / 2
            entry["skew"].append(skew)
            if hold_count:
                entry["skew_held"].append(skew)
    print("\n  Scan links by clock relation (skew is the capture clock's mid arrival minus the launch's, ps)")
    print(f"    {'link':<24} {'links':>7} {'0 / 1 / 2 / 3+ hold cells':>28} {'hold cells':>10} {'length um':>10} "
          f"{'skew':>6} {'skew, held':>10}")
    for kind in ("same leaf buffer", "same gate, other leaf", "other gate"):
        entry = kinds.get(kind)
        if not entry:
            continue
        counts = " / ".join(str(entry["cells"][count]) for count in range(4))
        cells = sum(count * links for count, links in entry["cells"].items())
        print(f"    {kind:<24} {entry['links']:>7} {counts:>28} {cells:>10} {median(entry['length']):>10.1f} "
              f"{median(entry['skew']):>6.1f} {median(entry['skew_held']):>10.1f}")
    leaves = collections.defaultdict(set)
    for launch, capture, _ in links:
        if capture in branches:
            leaves[stitch_group(branches[capture][1])].add(branches[capture][0])
    print(f"    {sum(len(group) for group in leaves.values())} leaf buffers under {len(leaves)} gate groups")
    return kinds


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    corners = [corner.strip() for corner in arguments.corners.split(",") if corner.strip()]
    unknown = [corner for corner in corners if corner not in CORNER_TAGS]
    if unknown or not corners:
        raise CheckError(f"unknown corner(s) {', '.join(unknown)}; known: {', '.join(CORNER_TAGS)}")
    for path in (arguments.def_file, arguments.netlist, arguments.spef, TCL_HELPER):
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    lefs = kit_lefs()
    for lef in lefs:
        if not Path(lef).is_file():
            raise CheckError(f"missing LEF file {lef}")
    sdc_files = [str(Path(path).resolve()) for path in (arguments.sdc or ["constraints/func.sdc"])]
    for path in sdc_files:
        if not Path(path).is_file():
            raise CheckError(f"missing constraints file {path}")

    # Structure
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    directions = read_pin_directions(lefs)
    ports, instances, drivers, loads = read_netlist(arguments.netlist, directions)
    locations = read_locations(arguments.def_file)
    hold_cells = sorted(name for name in instances if HOLD_NAME.match(name))
    if not hold_cells:
        raise CheckError(f"{arguments.netlist}: no hold cells (holdN) found")
    renamed_delay = sorted(name for name, (master, _) in instances.items()
                           if DELAY_MASTER.match(master) and not HOLD_NAME.match(name))
    missing = [name for name in hold_cells if name not in locations]
    if missing:
        raise CheckError(f"{len(missing)} hold cells of the netlist are not placed in the DEF, first {missing[0]}")

    # Spare flops sit on no clock branch and no scan chain.
    try:
        prefix = spare_prefix()
    except SpareError as error:
        raise CheckError(str(error))
    registers = [name for name, (master, _) in instances.items()
                 if REGISTER_MASTER.match(master) and not name.startswith(prefix)]
    branches = {name: clock_branch(instances, drivers, name) for name in registers}
    for name, (master, _) in instances.items():
        if master == SRAM_MASTER:
            branches[name] = clock_branch(instances, drivers, name, "clk")

    stages = {}
    for entry in arguments.stage:
        name, separator, stage_def = entry.partition("=")
        if not separator or not Path(stage_def).is_file():
            raise CheckError(f"stage '{entry}' is not NAME=DEF of an existing file")
        for cell in read_locations(stage_def):
            if HOLD_NAME.match(cell) and cell not in stages:
                stages[cell] = name

    endpoints = set()
    for cell in hold_cells + renamed_delay:
        endpoints |= forward_endpoints(instances, loads, cell)
    if not endpoints:
        raise CheckError("the hold cells reach no endpoint")
    endpoint_file = work / "endpoints.txt"
    endpoint_file.write_text("\n".join(sorted(endpoints)) + "\n")

    # Timing
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(run_session, arguments, corner, lefs, sdc_files, endpoint_file): corner
                   for corner in corners}
        errors = []
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except (CheckError, KitError) as error:
                errors.append(str(error))
    if errors:
        raise CheckError("; ".join(sorted(errors)))

    failures = []
    for corner in corners:
        result = results[corner]
        if sum(result["annotation"]):
            failures.append(f"{corner}: parasitics leave {result['annotation'][0]} drivers unannotated "
                            f"and {result['annotation'][1]} partly annotated")
        if result["unknown"]:
            failures.append(f"{corner}: {len(result['unknown'])} endpoints unknown to the timer, "
                            f"first {result['unknown'][0]}")

    # Tables
    label = f" of {arguments.run}" if arguments.run else ""
    print(f"Hold cells{label}: {len(hold_cells)} named by the repair, in {arguments.def_file}")
    masters = collections.Counter(master_of(instances, name) for name in hold_cells)
    print("  " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    renamed_masters = collections.Counter(master_of(instances, name) for name in renamed_delay)
    if renamed_delay:
        print(f"  Delay cells under other names (buffers resized by the repair): {len(renamed_delay)} "
              f"(" + ", ".join(f"{count} {master}" for master, count in sorted(renamed_masters.items())) + ")")
    print("  Columns in ps, medians over endpoints: need is what the hold cells cover (required minus the arrival "
          "without them), capture-mean the capture clock's late arrival against the mean, skew that against the "
          "launch (the reference pin's early arrival for ports), check the hold time and uncertainty, data the "
          "path without hold cells")

    all_rows = {}
    for corner in corners:
        rows = describe(arguments, corner, results[corner], instances, hold_cells, branches, locations, stages)
        all_rows[corner] = rows
        class_table(rows, corner, results[corner])
        write_details(work / corner / "hold_cells.tsv", rows)

    # Binding corner per cell
    if len(corners) > 1:
        binding = collections.Counter()
        classes = {}
        for index, cell in enumerate(hold_cells):
            timed = [(all_rows[corner][index].get("slack"), corner) for corner in corners
                     if all_rows[corner][index].get("slack") is not None]
            if timed:
                binding[min(timed)[1]] += 1
        print("\nCorner with the least hold slack through each cell: "
              + ", ".join(f"{corner.upper()} {binding[corner]}" for corner in corners))

    first = corners[0]
    rows = all_rows[first]
    savings_table(rows, arguments.margin)
    if stages:
        stage_table(rows, [entry.partition("=")[0] for entry in arguments.stage] + ["final"])
    ports_rows = [row for row in rows if row["class"] == "input port"]
    print(f"\n{first.upper()} detail")
    if ports_rows:
        group_table(ports_rows, "Input port paths by capture register", lambda row: register_group(row["endpoint"]))
        group_table(ports_rows, "Input port paths by capture clock gate or region", lambda row: row["gate"])
        group_table(ports_rows, "Input port paths by capture leaf buffer", lambda row: row["leaf"], limit=8)
    scan_rows = [row for row in rows if row["class"].startswith("scan")]
    if scan_rows:
        group_table(scan_rows, "Scan link cells by capture clock gate", lambda row: row["gate"], limit=8)
    links = [link for link in scan_links(instances, drivers) if not link[1].startswith(prefix)]
    kinds = scan_table(links, branches, locations, results[first]["clock_pins"], None)
    with open(work / "scan_links.tsv", "w") as handle:
        handle.write("launch\tcapture\thold_cells\tlaunch_leaf\tcapture_leaf\tlaunch_gate\tcapture_gate\n")
        for launch, capture, hold_count in links:
            launch_branch = branches.get(launch, ("", "", ""))
            capture_branch = branches.get(capture, ("", "", ""))
            handle.write(f"{launch}\t{capture}\t{hold_count}\t{launch_branch[0]}\t{capture_branch[0]}\t"
                         f"{launch_branch[1]}\t{capture_branch[1]}\n")

    unresolved = sum(1 for row in rows if row["class"] == "no path found")
    if unresolved:
        failures.append(f"{first}: {unresolved} hold cells lie on none of the {arguments.paths} worst hold paths "
                        f"of the endpoints they reach")
    print(f"\nDetails: {work}/<corner>/hold_cells.tsv, {work}/scan_links.tsv")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"\nhold cells: FAIL ({len(failures)} finding(s))")
        return 1
    print("\nhold cells: done")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KitError) as error:
        print(f"hold cells: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
