#!/usr/bin/env python3
# ============================================================================
# check_pair.py : timing across the shared edge of two abutted blocks
# ============================================================================

import argparse
import os
import re
import sys

from block_ports import buses, declaration, file_digest, netlist_ports, run_timer, shortened, table_lines

SESSION_TIMEOUT_S = 1800
SESSIONS = (
    ("model", "ss", "setup"),
    ("model", "ff", "hold"),
    ("flat", "ss", "setup"),
    ("flat", "ff", "hold"),
)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time the shared edge of two abutted blocks.")
    parser.add_argument("--timer", required=True, help="command that runs one Tcl script and exits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--block", required=True, help="the top module, whose name the netlist, models and abstract carry")
    parser.add_argument("--views", required=True, help="folder of BLOCK_CORNER.lib and BLOCK.lef")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a model to use in place of the one in --views")
    parser.add_argument("--lef", help="abstract of the block (default: BLOCK.lef in --views)")
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def boundary(ports):
    """Pairs (east output, west input) of the shared edge, bit by bit."""
    pairs = []
    for name, direction in ports.items():
        if direction != "output" or not re.match(r"^(stream|report)_out_", name):
            continue
        partner = name.replace("_out_", "_in_", 1)
        if ports.get(partner) != "input":
            raise ValueError(f"output {name} has no input {partner} on the west edge")
        pairs.append((name, partner))
    inputs = [name for name, direction in ports.items()
              if direction == "input" and re.match(r"^(stream|report)_in_", name)]
    if len(inputs) != len(pairs):
        raise ValueError(f"{len(inputs)} west inputs against {len(pairs)} east outputs")
    return pairs


def edge_pins(lef):
    """Signal pins on the west and east edges of the abstract: {edge: {name: direction}}."""
    edges = {"west": {}, "east": {}}
    width = None
    pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4 and width is None:
                width = float(words[1])
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1].lower()
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "RECT":
                pin["rects"].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] == "SIGNAL":
                    if width is None:
                        raise ValueError(f"{lef}: pin {pin['name']} comes before the block's SIZE")
                    for left, _, right, _ in pin["rects"]:
                        if abs(left) < 1e-6:
                            edges["west"][pin["name"]] = pin["direction"]
                        if abs(right - width) < 1e-6:
                            edges["east"][pin["name"]] = pin["direction"]
                pin = None
    if width is None:
        raise ValueError(f"{lef}: no SIZE")
    return edges


def edge_directions(lef, pairs):
    """Lines of the report on the signals across the shared edge, and the problems found."""
    edges = edge_pins(lef)
    outputs = {name for name, _ in pairs}
    inputs = {name for _, name in pairs}
    east_in = sorted(name for name, direction in edges["east"].items() if direction != "output")
    west_out = sorted(name for name, direction in edges["west"].items() if direction != "input")
    problems = [f"{name}: {edges['east'][name]} on the east edge, a path from the east copy that is not timed"
                for name in east_in]
    problems += [f"{name}: {edges['west'][name]} on the west edge, a path into the west copy that is not timed"
                 for name in west_out]
    problems += [f"{name}: edge output that is not on the east edge" for name in sorted(outputs - set(edges["east"]))]
    problems += [f"{name}: edge input that is not on the west edge" for name in sorted(inputs - set(edges["west"]))]
    problems += [f"{name}: on the east edge but not joined to the east copy"
                 for name in sorted(set(edges["east"]) - outputs - set(east_in))]
    problems += [f"{name}: on the west edge but not joined to the west copy"
                 for name in sorted(set(edges["west"]) - inputs - set(west_out))]
    lines = [
        f"Signals across the shared edge, from the pins of {os.path.basename(lef)}:",
        f"{'west to east':<16}{len(pairs):>8}  east edge outputs of the west copy into the east copy",
        f"{'east to west':<16}{len(east_in) + len(west_out):>8}  east edge inputs and west edge outputs",
    ]
    return lines, problems, len(east_in) + len(west_out)


def pair_nets(ports):
    """Top ports and nets of the pair: {net: [(instance or None, pin, direction)]}.

    u_west drives u_east across the shared edge. Every other input is shared
    by both instances, and every other output, with the scan inputs, gets a
    port of each instance's own.
    """
    nets = {}
    for name, direction in ports.items():
        base = name.split("[")[0]
        edge_output = direction == "output" and re.match(r"^(stream|report)_out_", base)
        edge_input = direction == "input" and re.match(r"^(stream|report)_in_", base)
        if edge_output:
            wire = "edge_" + name.replace("_out_", "_", 1)
            nets[wire] = [("u_west", name, "output"), ("u_east", name.replace("_out_", "_in_", 1), "input")]
            nets[name] = [(None, name, "output"), ("u_east", name, "output")]
        elif edge_input:
            nets[name] = [(None, name, "input"), ("u_west", name, "input")]
        elif direction == "input" and base != "scan_in":
            nets[name] = [(None, name, "input"), ("u_west", name, "input"), ("u_east", name, "input")]
        else:
            for side in ("west", "east"):
                nets[f"{side}_{name}"] = [(None, f"{side}_{name}", direction), (f"u_{side}", name, direction)]
    return nets


def write_pair(verilog, spef, block, ports):
    nets = pair_nets(ports)
    top_ports = {}
    wires = {}
    pins = {"u_west": {}, "u_east": {}}
    for net, ends in nets.items():
        for instance, pin, direction in ends:
            if instance is None:
                top_ports[pin] = direction
            else:
                pins[instance][pin] = net
        if all(instance is not None for instance, _, _ in ends):
            wires[net] = "wire"

    grouped_ports = buses(top_ports)
    lines = [
        "// " + "=" * 76,
        f"// {block}_pair.v : two abutted blocks joined at the shared edge",
        "// " + "=" * 76,
        "",
        "// Generated by scripts/check_pair.py.",
        "",
        f"module {block}_pair (",
        ",\n".join(f"  {base}" for base in grouped_ports),
        ");",
    ]
    lines += [declaration(direction, base, bits) for base, (direction, bits) in grouped_ports.items()]
    lines += [declaration(kind, base, bits) for base, (kind, bits) in buses(wires).items()]
    lines.append("")
    for instance in ("u_west", "u_east"):
        connections = []
        for base, (_, bits) in buses(pins[instance]).items():
            if bits is None:
                connections.append(f"    .{base}({pins[instance][base]})")
            else:
                first = pins[instance][f"{base}[{bits[0]}]"].split("[")[0]
                connections.append(f"    .{base}({first})")
        lines.append(f"  {block} {instance} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("endmodule")
    with open(verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Every top net is abutted pins, written as a join of 1 mohm. The timer
    # then sees one network from the driver through both instances' port
    # wires to the loads, and keeps the resistance of the receiving wire.
    head = ["*SPEF \"ieee 1481-1999\"", f"*DESIGN \"{block}_pair\"", "*DATE \"\"", "*VENDOR \"\"",
            "*PROGRAM \"check_pair.py\"", "*VERSION \"\"", "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"",
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
            "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    body = []
    for net, ends in nets.items():
        names = [(pin if instance is None else f"{instance}:{pin}", instance, direction) for instance, pin, direction in ends]
        driver = next((name for name, instance, direction in names
                       if (instance is None) == (direction == "input")), None)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        body.append(f"*D_NET {net} 0")
        body.append("*CONN")
        for name, instance, direction in names:
            kind = "*P" if instance is None else "*I"
            role = "I" if direction == "input" else "O"
            body.append(f"{kind} {name} {role}")
        body.append("*RES")
        loads = [name for name, _, _ in names if name != driver]
        body += [f"{number} {driver} {load} 0.001" for number, load in enumerate(loads, 1)]
        body.append("*END")
        body.append("")
    with open(spef, "w") as handle:
        handle.write("\n".join(head + body))


def read_slacks(path, pairs):
    """{east output: slack or None}, the drivers that lack parasitics, and the clk period and port budget."""
    slacks = {}
    unannotated = []
    period = None
    for number, line in table_lines(path):
        fields = line.split("\t")
        if fields[0] == "unannotated" and len(fields) == 2:
            unannotated.append(fields[1])
        elif fields[0] == "edge" and len(fields) == 3:
            slacks[fields[1]] = None if fields[2] == "untimed" else float(fields[2])
        elif fields[0] == "period" and fields[1:2] == ["clk"] and len(fields) == 4:
            period = (float(fields[2]), float(fields[3]))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    missing = [output for output, _ in pairs if output not in slacks]
    if missing:
        raise ValueError(f"{path} lacks {len(missing)} edge bits, {missing[0]} first")
    if period is None:
        raise ValueError(f"{path} gives no clk period")
    return slacks, unannotated, period


def read_path_report(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} was not written")
    with open(path) as handle:
        body = handle.read()
    if "Startpoint" not in body or "slack" not in body:
        raise ValueError(f"{path} holds no path")
    return body


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    block = arguments.block
    models = {"ss": os.path.join(arguments.views, f"{block}_ss.lib"),
              "ff": os.path.join(arguments.views, f"{block}_ff.lib")}
    for item in arguments.lib:
        corner, _, path = item.partition("=")
        if corner not in models or not path:
            sys.exit(f"--lib {item}: give CORNER=FILE with CORNER ss or ff")
        models[corner] = path

    lef = arguments.lef or os.path.join(arguments.views, f"{block}.lef")
    missing = [path for path in [arguments.netlist, arguments.spef, lef] + list(models.values())
               if not os.path.exists(path)]
    if missing:
        print(f"abutted pair: FAIL (missing {', '.join(missing)})")
        return 1

    ports = netlist_ports(arguments.netlist, block)
    try:
        pairs = boundary(ports)
    except ValueError as error:
        print(f"abutted pair: FAIL ({error})")
        return 1
    try:
        directions, problems, reverse = edge_directions(lef, pairs)
    except (OSError, ValueError) as error:
        print(f"abutted pair: FAIL ({error})")
        return 1
    top = os.path.join(arguments.work, f"{block}_pair.v")
    top_spef = os.path.join(arguments.work, f"{block}_pair.spef")
    write_pair(top, top_spef, block, ports)

    rows = []
    slacks = {}
    paths = []
    periods = set()
    for method, corner, check in SESSIONS:
        name = f"{method}_{corner}_{check}"
        out = os.path.join(arguments.work, f"{name}.tsv")
        path_report = os.path.join(arguments.work, f"{name}.rpt")
        for stale in (out, path_report):
            if os.path.exists(stale):
                os.remove(stale)
        environment = {
            "PAIR_METHOD": method,
            "PAIR_CORNER": corner,
            "PAIR_CHECK": check,
            "PAIR_TOP": top,
            "PAIR_TOP_MODULE": f"{block}_pair",
            "PAIR_NETLIST": arguments.netlist,
            "PAIR_SPEF": arguments.spef,
            "PAIR_TOP_SPEF": top_spef,
            "PAIR_MODEL": models[corner],
            "PAIR_OUT": out,
            "PAIR_PATH_REPORT": path_report,
        }
        problem = run_timer(arguments.timer, "scripts/check_pair.tcl", environment, os.path.join(arguments.work, f"{name}.log"),
                            SESSION_TIMEOUT_S)
        if problem is None:
            try:
                slacks[name], unannotated, period = read_slacks(out, pairs)
                periods.add(period)
                paths.append((name, read_path_report(path_report)))
            except ValueError as error:
                problem = str(error)
        if problem:
            problems.append(f"{name}: {problem}")
            rows.append((method, corner, check, None, "-", "FAIL"))
            continue
        problems += [f"{name}: {driver}: loaded net without parasitics" for driver in unannotated]
        untimed = [output for output, value in slacks[name].items() if value is None]
        problems += [f"{name}: {output}: no path across the edge" for output in untimed]
        timed = [(value, output) for output, value in slacks[name].items() if value is not None]
        if not timed:
            rows.append((method, corner, check, None, "-", "FAIL"))
            continue
        worst, output = min(timed)
        failed = worst < 0.0 or untimed or unannotated
        if worst < 0.0:
            negative = sum(1 for value, _ in timed if value < 0.0)
            problems.append(f"{name}: {negative} edge bits with negative slack, worst {output} {worst:.2f} ps")
        rows.append((method, corner, check, worst, output, "FAIL" if failed else "pass"))

    report = [f"{'method':<8}{'corner':<8}{'check':<8}{'worst slack (ps)':>18}  {'through':<26}{'result':>8}"]
    for method, corner, check, worst, output, result in rows:
        value = f"{worst:.2f}" if worst is not None else "-"
        report.append(f"{method:<8}{corner:<8}{check:<8}{value:>18}  {output:<26}{result:>8}")

    for corner, check in (("ss", "setup"), ("ff", "hold")):
        model = slacks.get(f"model_{corner}_{check}")
        flat = slacks.get(f"flat_{corner}_{check}")
        if model and flat:
            gaps = [(model[output] - flat[output], output) for output in flat
                    if model.get(output) is not None and flat[output] is not None]
            if gaps:
                gap, output = max(gaps, key=lambda item: abs(item[0]))
                report.append(f"model less flat, {check} at {corner}: largest {gap:.2f} ps at {output}")

    # The two copies are joined without port delays, so the edge path has the
    # whole period, and the half-period budget of each copy's edge ports is
    # stated beside it.
    if len(periods) > 1:
        problems.append(f"the sessions timed clk at different periods: {sorted(periods)}")
    for period, budget in sorted(periods):
        report += ["", f"clk at {period:.1f} ps across the shared edge, with {budget:.0f} ps (half the period) "
                       f"the budget of each copy's edge ports."]
    report += [""] + directions
    report += ["", "Files timed (sha256):"]
    report += [f"{file_digest(path)}  {path}" for path in [arguments.netlist, arguments.spef, lef, models["ss"], models["ff"]]]

    failed = bool(problems) or any(row[5] == "FAIL" for row in rows)
    text = "\n".join(report)
    if problems:
        text += "\n\n" + shortened(problems)
    text += f"\n\nabutted pair: {'FAIL' if failed else 'PASS'} ({len(pairs)} edge bits)\n"
    with open(os.path.join(arguments.work, "report.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.work, "worst_paths.rpt"), "w") as handle:
        for name, body in paths:
            method, corner, check = name.split("_")
            title = f"{method}, {check} at {corner.upper()}: worst path from the west copy into the east copy"
            handle.write(f"{'=' * 78}\n{title}\n{'=' * 78}\n\n{body.rstrip()}\n\n")
        handle.write(f"{'=' * 78}\nPaths from the east copy into the west copy\n{'=' * 78}\n\n")
        if reverse:
            handle.write(f"{reverse} signals cross the shared edge from east to west and are not timed here.\n\n")
        else:
            handle.write("No signal crosses the shared edge from east to west, so no path runs that way.\n\n")
        handle.write("\n".join(directions) + "\n")
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
