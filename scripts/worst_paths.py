#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst path of each path group, setup and hold
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys
import time
from pathlib import Path

from block_ports import session_environment, run_timer, timer_error

SCRIPT_DIR        = Path(__file__).resolve().parent
TCL_HELPER        = SCRIPT_DIR / "worst_paths.tcl"
SESSION_TIMEOUT_S = 1800

# Setup at the slow corner and hold at the fast one, one session each
SESSIONS = (
    ("setup", "ss", "max"),
    ("hold",  "ff", "min"),
)

# Groups in table order. A path belongs to the first group that claims it in
# the order of scripts/worst_paths.tcl: scan links, crossings, SRAM read,
# power unit and accumulator, AHB-Lite, then the clk groups.
GROUPS = (
    ("stream_in",   "Stream input to west register",
     "From a stream_in_* or report_in_* port to any register."),
    ("east_out",    "East register to output",
     "From any register to a stream_out_* or report_out_* port."),
    ("west_east",   "West to east register",
     "From u_stream_pipe.west_* to u_stream_pipe.east_*, the stream pass-through."),
    ("core",        "Core register to register",
     "Every other clk path between flops, clock gate enables and SRAM inputs."),
    ("sram_read",   "SRAM read",
     "From a fakeram_256x128 clock pin through its read data."),
    ("power_accum", "Power unit and accumulator",
     "Starting or ending in u_core.u_power* or u_core.u_accum*."),
    ("ahb",         "AHB-Lite",
     "hclk paths between u_ahb* registers and the ahb_* and hresetn ports."),
    ("crossings",   "Crossings",
     "clk to hclk, hclk to clk, every maximum delay path, and every path in u_cfg_cdc*."),
    ("scan",        "Scan links",
     "Into a scan input (SI), from scan_in or to scan_out, timed in func."),
)

# Kit cell names that sort the cells of a path
SRAM_MASTER     = "fakeram_256x128"
HOLD_CELL       = re.compile(r"^HB\d")
REPEATER        = re.compile(r"^(BUF|INV)")
PIN_ENTRY       = re.compile(r"^(\S+) \(([^()\s]+)\)$")
OTHER_ENTRY     = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)"
                             r"|clock source latency|clock uncertainty|clock reconvergence pessimism"
                             r"|(input|output) external delay|library (setup|hold) time|(max|min)_delay"
                             r"|data (arrival|required) time)$")
NUMBER          = re.compile(r"^-?\d+(\.\d+)?$")
SLACK_TOLERANCE = 0.01


class PathsError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Report the worst setup and hold path of each path group.")
    parser.add_argument("--timer", required=True, help="command that runs one Tcl script and exits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", required=True, help="top module, the block's name")
    parser.add_argument("--work", required=True, help="folder for the sessions and their reports")
    parser.add_argument("--jobs", type=int, default=len(SESSIONS), help="timer sessions at a time")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def run_session(arguments, check, corner, delay):
    work = Path(arguments.work) / f"{check}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    for old in list(work.glob("*.rpt")) + [work / "paths.tsv"]:
        if old.exists():
            old.unlink()

    table = work / "paths.tsv"
    log = work / "timer.log"
    environment = session_environment(corner, delay, arguments.netlist, arguments.top, arguments.spef,
                                      [arguments.sdc], work, table)
    problem = run_timer(arguments.timer, str(TCL_HELPER), environment, str(log), SESSION_TIMEOUT_S) or timer_error(log)
    if problem:
        raise PathsError(f"{check} at {corner}: {problem}")
    return read_table(table, f"{check} at {corner}")


def read_table(table, where):
    if not table.is_file():
        raise PathsError(f"{where}: the timer wrote no {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise PathsError(f"{where}: {table} ends early")

    paths = {}
    empty = set()
    missing = []
    unannotated = []
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "unannotated" and len(fields) == 2:
            unannotated.append(fields[1])
        elif fields[0] == "none" and len(fields) == 3:
            empty.add(fields[1])
            missing.append(f"{fields[1]} (none among the {fields[2]} paths of its queries)")
        elif fields[0] == "path" and len(fields) == 8:
            try:
                slack = float(fields[2])
            except ValueError:
                raise PathsError(f"{table}:{number}: slack '{fields[2]}' is not a number")
            paths[fields[1]] = {"slack": slack, "start": fields[3], "end": fields[4],
                                "start_clock": fields[5], "end_clock": fields[6], "report": fields[7]}
        else:
            raise PathsError(f"{table}:{number}: cannot read '{line}'")

    if unannotated:
        raise PathsError(f"{where}: {len(unannotated)} loaded nets without parasitics, {unannotated[0]} first")
    missing += [key for key, _, _ in GROUPS if key not in paths and key not in empty]
    if missing:
        raise PathsError(f"{where}: no path in group {', '.join(missing)}")
    return paths


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

def split_line(line):
    """(numbers, edge, description) of one report line, or None."""
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = ""
    if tokens and tokens[0] in ("^", "v"):
        edge = tokens.pop(0)
    if not numbers or not tokens:
        return None
    return numbers, edge, " ".join(tokens)


def parse_report(text, where):
    head = {}
    for key in ("Startpoint", "Path Type"):
        found = re.search(rf"^{key}: (\S+)", text, re.MULTILINE)
        if not found:
            raise PathsError(f"{where}: no '{key}' line")
        head[key] = found.group(1)

    body = text.split("\n")
    try:
        first = next(index for index, line in enumerate(body) if line.startswith("-----"))
    except StopIteration:
        raise PathsError(f"{where}: no column header")

    arrival, required = [], []
    section = arrival
    slack = None
    for line in body[first + 1:]:
        if not line.strip() or line.startswith("-----"):
            continue
        parts = split_line(line)
        if parts is None:
            raise PathsError(f"{where}: cannot read '{line.strip()}'")
        numbers, edge, description = parts
        if description in ("slack (MET)", "slack (VIOLATED)"):
            slack = numbers[-1]
            break
        if section is None:
            continue
        if not PIN_ENTRY.match(description) and not OTHER_ENTRY.match(description):
            raise PathsError(f"{where}: cannot read '{line.strip()}'")
        if section is arrival and PIN_ENTRY.match(description) and len(numbers) < 2:
            raise PathsError(f"{where}: no delay in '{line.strip()}'")
        entry = {"incr": numbers[-2] if len(numbers) >= 2 else None, "time": numbers[-1],
                 "edge": edge, "description": description}
        section.append(entry)
        if description == "data arrival time":
            section = required
        elif description == "data required time":
            section = None

    if slack is None or not arrival or arrival[-1]["description"] != "data arrival time" \
            or not required or required[-1]["description"] != "data required time":
        raise PathsError(f"{where}: the arrival, required or slack section is missing")
    return head, arrival[:-1], required[:-1], slack


def pin_entries(entries):
    pins = []
    for entry in entries:
        found = PIN_ENTRY.match(entry["description"])
        if found and entry["incr"] is not None:
            name, master = found.groups()
            instance = name.rsplit("/", 1)[0] if "/" in name else name
            pins.append({**entry, "pin": name, "instance": instance, "master": master})
    return pins


def clock_latency(entries):
    values = [entry["incr"] for entry in entries
              if entry["description"].startswith(("clock network delay", "clock source latency"))]
    return sum(values) if values else None


def analyse(text, where):
    head, arrival, required, slack = parse_report(text, where)
    pins = pin_entries(arrival)
    if len(pins) < 2:
        raise PathsError(f"{where}: the data path has fewer than two pins")

    start_time = pins[0]["time"] - pins[0]["incr"]
    data_path = arrival[-1]["time"] - start_time
    launch = pins[0]["instance"]
    from_port = pins[0]["master"] == "in"

    delays = {"launch": 0.0, "logic": 0.0, "repeaters": 0.0, "hold cells": 0.0, "sram": 0.0, "wire": 0.0}
    driver = 0.0
    stages = set()
    for previous, pin in zip(pins, pins[1:]):
        if pin["instance"] != previous["instance"]:
            delays["wire"] += pin["incr"]
            continue
        if pin["master"] == SRAM_MASTER:
            delays["sram"] += pin["incr"]
        elif pin["instance"] == launch:
            delays["launch"] += pin["incr"]
        elif HOLD_CELL.match(pin["master"]):
            delays["hold cells"] += pin["incr"]
        elif REPEATER.match(pin["master"]):
            delays["repeaters"] += pin["incr"]
        else:
            delays["logic"] += pin["incr"]
        if pin["instance"] != launch:
            stages.add(pin["instance"])
    if from_port:
        driver = pins[0]["incr"]

    cells = driver + sum(value for key, value in delays.items() if key != "wire")
    if abs(cells + delays["wire"] - data_path) > 0.05 + 0.01 * len(pins):
        raise PathsError(f"{where}: cell and wire delays add to {cells + delays['wire']:.2f} ps, "
                         f"not the data path of {data_path:.2f} ps")

    launch_latency = clock_latency(arrival)
    capture_latency = clock_latency(required)
    pessimism = sum(entry["incr"] for entry in required if entry["description"] == "clock reconvergence pessimism")
    skew = None
    if launch_latency is not None and capture_latency is not None:
        skew = capture_latency + pessimism - launch_latency

    # A maximum delay that ignores clock latency shows no clock lines, but an
    # input delay given against a reference pin still carries that pin's
    # latency into the launch time.
    hidden_latency = 0.0
    external = next((entry for entry in arrival if entry["description"] == "input external delay"), None)
    edge = next((entry["time"] for entry in arrival if entry["description"].endswith(" edge)")), 0.0)
    if launch_latency is None and external is not None:
        hidden_latency = max(0.0, external["time"] - external["incr"] - edge)

    check_time = next((entry["incr"] for entry in required
                       if entry["description"] in ("library setup time", "library hold time")), None)
    end_master = pins[-1]["master"]
    sram_check = check_time if end_master == SRAM_MASTER else None

    return {
        "start": head["Startpoint"], "end_pin": pins[-1]["pin"], "type": head["Path Type"], "slack": slack,
        "data_path": data_path, "cells": cells, "wire": delays["wire"], "delays": delays,
        "stages": len(stages), "skew": skew, "hidden_latency": hidden_latency,
        "check_time": check_time, "sram_check": sram_check,
    }


# ----------------------------------------------------------------------------
# What limits a path
# ----------------------------------------------------------------------------

def stages(figures):
    count = figures["stages"]
    return f"{count} stage" if count == 1 else f"{count} stages"


def limiter(figures, check):
    delays = figures["delays"]
    skew = figures["skew"]

    if check == "setup":
        shares = {
            "logic depth": delays["logic"] + delays["launch"],
            "wire":        delays["wire"] + delays["repeaters"],
            "SRAM model":  delays["sram"] + (figures["sram_check"] or 0.0),
            "hold cells":  delays["hold cells"],
            "clock skew":  max(0.0, -skew) if skew is not None else 0.0,
            "clock latency": figures["hidden_latency"],
        }
        kind = max(shares, key=shares.get)
        if kind == "clock skew":
            return kind, f"capture clock {-skew:.0f} ps before launch"
        if kind == "clock latency":
            return kind, (f"{shares[kind]:.0f} ps of reference pin latency in the input delay, "
                          f"data path {figures['data_path']:.0f} ps")
        if kind == "SRAM model":
            return kind, f"{shares[kind]:.0f} of {figures['data_path']:.0f} ps in the SRAM's own arcs"
        if kind == "hold cells":
            return kind, f"{shares[kind]:.0f} of {figures['data_path']:.0f} ps in hold buffers"
        if kind == "wire":
            return kind, f"{shares[kind]:.0f} of {figures['data_path']:.0f} ps in wire and repeaters"
        detail = f"{stages(figures)}, {shares[kind]:.0f} of {figures['data_path']:.0f} ps in logic"
        if delays["launch"]:
            detail += f" (launch {delays['launch']:.0f})"
        return kind, detail

    # Hold is limited by whatever makes the requirement long: the capture
    # clock arriving late, or the hold time of the endpoint.
    late_capture = max(0.0, skew) if skew is not None else 0.0
    hold_time = figures["check_time"] or 0.0
    if figures["sram_check"] is not None and hold_time >= late_capture:
        return "SRAM model", f"{hold_time:.0f} ps hold time at the SRAM input"
    if late_capture > 0.0 and late_capture >= hold_time:
        return "clock skew", f"capture clock {late_capture:.0f} ps after launch"
    return "short path", f"{stages(figures)} against {hold_time:.0f} ps hold time"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def optional(value):
    return "n/a" if value is None else f"{value:.1f}"


def sram_column(figures):
    parts = []
    if figures["delays"]["sram"]:
        share = 100.0 * figures["delays"]["sram"] / figures["data_path"] if figures["data_path"] else 0.0
        parts.append(f"{figures['delays']['sram']:.1f} ({share:.0f}%)")
    if figures["sram_check"] is not None:
        parts.append(f"check {figures['sram_check']:.1f}")
    return ", ".join(parts) if parts else "-"


def write_table(arguments, results, seconds):
    lines = [
        f"Worst path of each group: {arguments.netlist}, {arguments.spef}, {arguments.sdc}",
        "Times in ps. Setup at SS and hold at FF, func, 5% derates as constrained. Data path runs from the",
        "launch clock pin (or the input delay) to the endpoint, and skew is capture less launch clock latency",
        "with the reconvergence credit, so a positive skew helps setup and hurts hold. SRAM figures rest on",
        "the typical-only SRAM model and are estimates.",
        "",
    ]
    header = (f"{'group':<30} {'slack':>8} {'stages':>6} {'data path':>9} {'cell':>8} {'wire':>7} "
              f"{'SRAM':>18} {'skew':>7}  limited by")
    for check, corner, _ in SESSIONS:
        lines.append(f"{check} at {corner.upper()}")
        lines.append(header)
        lines.append("-" * len(header))
        for key, title, _ in GROUPS:
            figures = results[check][key]
            kind, detail = figures["limiter"]
            lines.append(f"{title:<30} {figures['slack']:>8.2f} {figures['stages']:>6} "
                         f"{figures['data_path']:>9.1f} {figures['cells']:>8.1f} {figures['wire']:>7.1f} "
                         f"{sram_column(figures):>18} {optional(figures['skew']):>7}  {kind}: {detail}")
        lines.append("")

    lines.append("Start and end points")
    for check, corner, _ in SESSIONS:
        for key, title, _ in GROUPS:
            figures = results[check][key]
            lines.append(f"  {check:<6} {title:<30} {figures['start']} -> {figures['end_pin']}")
    lines.append("")

    lines.append("Groups")
    for key, title, definition in GROUPS:
        lines.append(f"  {title:<30} {definition}")
    lines.append("")
    lines.append(f"Full reports: {arguments.work}/setup_ss/GROUP.rpt and {arguments.work}/hold_ff/GROUP.rpt")
    lines.append(f"Timer sessions took {seconds:.0f} s in all.")

    text = "\n".join(lines) + "\n"
    (Path(arguments.work) / "worst_paths.txt").write_text(text)
    return text


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    for path in (arguments.netlist, arguments.spef, arguments.sdc, TCL_HELPER):
        if not Path(path).is_file():
            raise PathsError(f"missing {path}")
    if not Path("flow/corners.tcl").is_file():
        raise PathsError("run from the repository root, where flow/corners.tcl is")
    if not os.environ.get("PLATFORM_DIR"):
        raise PathsError("PLATFORM_DIR is not set, so the libraries cannot be found")
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    (Path(arguments.work) / "worst_paths.txt").unlink(missing_ok=True)

    began = time.monotonic()
    tables = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(run_session, arguments, check, corner, delay): check for check, corner, delay in SESSIONS}
        for future in concurrent.futures.as_completed(futures):
            try:
                tables[futures[future]] = future.result()
            except PathsError as error:
                errors.append(str(error))
    seconds = time.monotonic() - began
    if errors:
        raise PathsError("; ".join(sorted(errors)))

    results = {}
    for check, corner, delay in SESSIONS:
        results[check] = {}
        for key, _, _ in GROUPS:
            entry = tables[check][key]
            where = f"{check} at {corner}, {key}"
            report = Path(entry["report"])
            if not report.is_file():
                raise PathsError(f"{where}: no report {report}")
            figures = analyse(report.read_text(), f"{where} ({report})")
            if figures["type"] != delay:
                raise PathsError(f"{where}: the report is a {figures['type']} path, not {delay}")
            if figures["start"] != entry["start"]:
                raise PathsError(f"{where}: the report starts at {figures['start']}, not {entry['start']}")
            if figures["end_pin"] != entry["end"]:
                raise PathsError(f"{where}: the report ends at {figures['end_pin']}, not {entry['end']}")
            if abs(figures["slack"] - entry["slack"]) > SLACK_TOLERANCE:
                raise PathsError(f"{where}: the report gives {figures['slack']:.2f} ps, "
                                 f"the path search {entry['slack']:.2f} ps")
            figures["limiter"] = limiter(figures, check)
            results[check][key] = figures

    print(write_table(arguments, results, seconds), end="")
    print("worst paths: PASS (every group has a worst path at both corners)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PathsError as error:
        print(f"worst paths: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
