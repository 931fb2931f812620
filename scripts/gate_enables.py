#!/usr/bin/env python3
# ============================================================================
# gate_enables.py : clock gate enable timing in func and shift
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys
import time
from pathlib import Path

from block_ports import session_environment, run_timer, table_lines, timer_error

SCRIPT_DIR      = Path(__file__).resolve().parent
TCL_HELPER      = SCRIPT_DIR / "gate_enables.tcl"
MODES           = ("func", "shift")
SLACK_TOLERANCE = 0.01
MOST_FAILURES   = 8

# Setup at the slow corner and hold at the fast one, in each mode. With SE
# held at 1 in shift the gate still passes its clock, and the library's
# unconditional ENA checks stay in force where those under "!SE" drop out.
CHECKS = (
    ("setup", "ss", "max"),
    ("hold",  "ff", "min"),
)

GATE_INSTANCE = re.compile(r"^\s*(ICG\w+)\s+\\?(\S+?)\s*\(")
SRAM_GATE     = re.compile(r"^u_core\.u_store\.bank\[(\d+)\]\.u_sram\.u_gate\.u_icg$")
KIND_TEXT     = {"check": "clock check", "path_delay": "maximum or minimum delay", "other": "other"}
REPORT_SLACK  = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$", re.MULTILINE)


class GateError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Time the enable of every clock gate in func and shift.")
    parser.add_argument("--timer", required=True, help="command that runs one Tcl script and exits")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", action="append", default=[],
                        help="MODE=SDC[,SDC], read in order (default: constraints/MODE.sdc)")
    parser.add_argument("--top", required=True, help="top module, the block's name")
    parser.add_argument("--work", required=True, help="folder for the sessions and their reports")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout-s", type=int, default=1800)
    return parser.parse_args()


def parse_modes(entries):
    modes = {mode: [f"constraints/{mode}.sdc"] for mode in MODES}
    for entry in entries:
        mode, separator, files = entry.partition("=")
        if not separator or not files:
            raise GateError(f"--sdc '{entry}' is not MODE=SDC[,SDC]")
        if mode not in MODES:
            raise GateError(f"--sdc names mode '{mode}'; the modes are {', '.join(MODES)}")
        modes[mode] = files.split(",")
    for mode, paths in modes.items():
        for path in paths:
            if not Path(path).is_file():
                raise GateError(f"missing constraints file {path} of {mode}")
    return modes


def netlist_gates(netlist):
    gates = {}
    with open(netlist) as handle:
        for line in handle:
            found = GATE_INSTANCE.match(line)
            if found:
                gates[found.group(2)] = found.group(1)
    if not gates:
        raise GateError(f"{netlist} holds no clock gate")
    return gates


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def run_session(arguments, mode, sdc_files, check, corner, delay):
    where = f"{mode} {check} at {corner.upper()}"
    work = Path(arguments.work) / f"{mode}_{check}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    for old in list(work.glob("*.rpt")) + [work / "gates.tsv"]:
        if old.exists():
            old.unlink()

    table = work / "gates.tsv"
    log = work / "timer.log"
    environment = session_environment(corner, delay, arguments.netlist, arguments.top, arguments.spef,
                                      sdc_files, work, table)
    problem = (run_timer(arguments.timer, str(TCL_HELPER), environment, str(log), arguments.timeout_s)
               or timer_error(log))
    if problem:
        raise GateError(f"{where}: {problem}")
    return read_table(table, where)


def slack_of(text, where):
    try:
        return float(text)
    except ValueError:
        raise GateError(f"{where}: slack '{text}' is not a number")


def read_table(table, where):
    gates = {}
    unannotated = []
    try:
        for number, line in table_lines(str(table)):
            fields = line.split("\t")
            here = f"{table}:{number}"
            if fields[0] == "unannotated" and len(fields) == 2:
                unannotated.append(fields[1])
                continue
            if fields[0] == "timed" and len(fields) == 12:
                name, master, scan, slack, start, start_clock, end_clock, kind, role, check_slack, report \
                    = fields[1:]
                if kind not in ("check", "path_delay", "other"):
                    raise GateError(f"{here}: unknown path kind '{kind}'")
                entry = {"timed": True, "master": master, "scan": scan, "slack": slack_of(slack, here),
                         "start": start, "start_clock": start_clock, "end_clock": end_clock, "kind": kind,
                         "role": None if role == "none" else role,
                         "check_slack": None if check_slack == "none" else slack_of(check_slack, here),
                         "report": report}
                if (entry["role"] is None) != (entry["check_slack"] is None):
                    raise GateError(f"{here}: check role and check slack disagree")
            elif fields[0] == "untimed" and len(fields) == 5:
                name, master, scan, value = fields[1:]
                entry = {"timed": False, "master": master, "scan": scan, "value": value}
            else:
                raise GateError(f"{here}: cannot read '{line}'")
            if name in gates:
                raise GateError(f"{here}: gate {name} is listed twice")
            gates[name] = entry
    except ValueError as error:
        raise GateError(f"{where}: {error}")
    if unannotated:
        raise GateError(f"{where}: {len(unannotated)} loaded nets without parasitics, {unannotated[0]} first")
    return gates


def check_report(name, entry, where):
    report = Path(entry["report"])
    if not report.is_file():
        raise GateError(f"{where}: no report {report} for {name}")
    text = report.read_text()
    endpoints = re.findall(r"^Endpoint: (\S+)", text, re.MULTILINE)
    slacks = [float(value) for value, _ in REPORT_SLACK.findall(text)]
    if not endpoints or any(endpoint != name for endpoint in endpoints):
        raise GateError(f"{where}: {report} does not end at {name} alone")
    if len(slacks) != len(endpoints):
        raise GateError(f"{where}: {report} holds {len(endpoints)} paths and {len(slacks)} slack lines")
    if abs(min(slacks) - entry["slack"]) > SLACK_TOLERANCE:
        raise GateError(f"{where}: {report} gives {min(slacks):.2f} ps, "
                        f"the path search {entry['slack']:.2f} ps")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(results, expected):
    failures = []
    for mode in MODES:
        for check, corner, _ in CHECKS:
            listed = results[(mode, check)]
            missing = sorted(set(expected) - set(listed))
            extra = sorted(set(listed) - set(expected))
            if missing:
                failures.append(f"{len(missing)} gate(s) of the netlist missing from {mode} {check}, "
                                f"{missing[0]} first")
            if extra:
                failures.append(f"{len(extra)} gate(s) in {mode} {check} that the netlist lacks, {extra[0]} first")

    for name in sorted(expected):
        for mode in MODES:
            untimed = []
            held = set()
            for check, corner, _ in CHECKS:
                entry = results[(mode, check)].get(name)
                if entry is None:
                    continue
                if not entry["timed"]:
                    untimed.append(f"{check} at {corner.upper()}")
                    if entry["value"] in ("0", "1"):
                        held.add(entry["value"])
                else:
                    if entry["role"] is None:
                        failures.append(f"{name} has no {check} check against a clock edge in {mode}, "
                                        f"only a {KIND_TEXT[entry['kind']]} path")
                    elif entry["role"] != check:
                        failures.append(f"{name} has a {entry['role']} check, not {check}, in {mode} {check}")
                    if entry["slack"] < 0.0:
                        failures.append(f"{name} {check} slack {entry['slack']:.2f} ps in {mode}")
            if untimed:
                constant = f", enable held at {'/'.join(sorted(held))}" if held else ""
                failures.append(f"{name} untimed in {mode} ({', '.join(untimed)}){constant}")
    return failures


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def worst_cell(entries):
    untimed = sum(1 for entry in entries if not entry["timed"])
    if untimed:
        return "untimed" if len(entries) == 1 else f"{untimed} untimed"
    return f"{min(entry['slack'] for entry in entries):.2f}"


def path_note(entry, check):
    if entry["kind"] == "check":
        return ""
    if entry["kind"] == "path_delay":
        bound = "set_max_delay" if check == "setup" else "set_min_delay"
        return f" ({entry['start_clock']} start, bounded by {bound})"
    return f" ({entry['kind']} path)"


def bank_number(name):
    return int(SRAM_GATE.match(name).group(1))


def write_report(arguments, modes, results, expected, seconds):
    columns = [(mode, check) for mode in MODES for check, _, _ in CHECKS]
    srams = sorted((name for name in expected if SRAM_GATE.match(name)), key=bank_number)
    others = sorted(name for name in expected if not SRAM_GATE.match(name))
    units = {}
    for name in others:
        units.setdefault(unit_of(name), []).append(name)

    def row(label, names):
        cells = []
        for key in columns:
            entries = [results[key][name] for name in names if name in results[key]]
            cells.append(worst_cell(entries) if entries else "missing")
        return f"{label:<46} {len(names):>5} " + " ".join(f"{cell:>11}" for cell in cells)

    scan_values = []
    for mode in MODES:
        values = sorted({entry["scan"] for entry in results[(mode, "setup")].values()})
        scan_values.append(f"{'/'.join(values)} in {mode}")

    lines = [f"Clock gate enables: {arguments.netlist}, {arguments.spef}"]
    for mode in MODES:
        lines.append(f"  {mode:<6} {', '.join(modes[mode])}")
    lines += [
        "Slack in ps of the worst path to each gate's enable (ENA), setup at SS and hold at FF, 5% derates as",
        "constrained. A path is checked against the gate's clock (CLK) or, for a crossing, bounded by its",
        f"maximum delay. The scan enable (SE) of the gates is at {' and '.join(scan_values)}.",
        "",
    ]
    header = (f"{'gate or unit':<46} {'gates':>5} "
              + " ".join(f"{mode + ' ' + check:>11}" for mode, check in columns))
    lines += [header, "-" * len(header)]
    for name in srams:
        lines.append(row(name, [name]))
    lines.append("")
    for unit in sorted(units):
        lines.append(row(f"{unit} (worst)", units[unit]))
    lines.append("-" * len(header))
    if srams:
        lines.append(row("SRAM gates (worst)", srams))
    if others:
        lines.append(row("other gates (worst)", others))
    lines.append("")

    lines.append("Worst gate of each check")
    for mode, check in columns:
        timed = [(entry["slack"], name, entry) for name, entry in results[(mode, check)].items() if entry["timed"]]
        if timed:
            slack, name, entry = min(timed, key=lambda item: item[0])
            lines.append(f"  {mode:<6} {check:<6} {slack:>9.2f}  {name}  "
                         f"from {entry['start']}{path_note(entry, check)}")
    lines.append("")
    lines.append(f"Per-gate table: {arguments.work}/gate_enables.txt; path reports: "
                 f"{arguments.work}/MODE_CHECK_CORNER/GATE.rpt")
    lines.append(f"Timer sessions took {seconds:.0f} s in all.")
    summary = "\n".join(lines) + "\n"

    detail = ["", "Each gate, with the worst slack of its clock check beside the worst of all paths",
              f"{'gate':<50} {'mode':<6} {'check':<6} {'slack':>9} {'clock':>9}  startpoint"]
    for name in sorted(expected):
        for mode, check in columns:
            entry = results[(mode, check)].get(name)
            if entry is None:
                detail.append(f"{name:<50} {mode:<6} {check:<6} {'missing':>9} {'missing':>9}")
            elif entry["timed"]:
                clock = "none" if entry["check_slack"] is None else f"{entry['check_slack']:.2f}"
                detail.append(f"{name:<50} {mode:<6} {check:<6} {entry['slack']:>9.2f} {clock:>9}  "
                              f"{entry['start']}{path_note(entry, check)}")
            else:
                detail.append(f"{name:<50} {mode:<6} {check:<6} {'untimed':>9} {'none':>9}  "
                              f"enable at {entry['value']}")
    (Path(arguments.work) / "gate_enables.txt").write_text(summary + "\n".join(detail) + "\n")
    return summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    for path in (arguments.netlist, arguments.spef, TCL_HELPER):
        if not Path(path).is_file():
            raise GateError(f"missing {path}")
    if not Path("flow/corners.tcl").is_file():
        raise GateError("run from the repository root, where flow/corners.tcl is")
    if not os.environ.get("PLATFORM_DIR"):
        raise GateError("PLATFORM_DIR is not set, so the libraries cannot be found")
    modes = parse_modes(arguments.sdc)
    expected = netlist_gates(arguments.netlist)
    Path(arguments.work).mkdir(parents=True, exist_ok=True)
    (Path(arguments.work) / "gate_enables.txt").unlink(missing_ok=True)

    began = time.monotonic()
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {pool.submit(run_session, arguments, mode, modes[mode], check, corner, delay): (mode, check)
                   for mode in MODES for check, corner, delay in CHECKS}
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except GateError as error:
                errors.append(str(error))
    seconds = time.monotonic() - began
    if errors:
        raise GateError("; ".join(sorted(errors)))

    for (mode, check), gates in results.items():
        for name, entry in gates.items():
            if entry["timed"]:
                check_report(name, entry, f"{mode} {check}")

    print(write_report(arguments, modes, results, expected, seconds), end="")
    failures = judge(results, expected)
    if failures:
        more = len(failures) - MOST_FAILURES
        raise GateError("; ".join(failures[:MOST_FAILURES]) + (f"; and {more} more" if more > 0 else ""))
    print(f"gate enables: PASS (the enables of all {len(expected)} clock gates are timed for setup and hold "
          f"in {' and '.join(MODES)}, none negative)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except GateError as error:
        print(f"gate enables: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
