#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py : hand-off constraints against the block's own
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys

from block_ports import run_timer, shortened, table_lines

MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
SESSION_TIMEOUT_S = 900
SLACKS = ("setup rise", "setup fall", "hold rise", "hold fall")

# Commands of SDC 2.1 and the object queries that it allows inside brackets
SDC_COMMANDS = {
    "current_design", "current_instance", "set_units", "set_hierarchy_separator",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_area", "set_max_capacitance", "set_max_fanout", "set_max_transition",
    "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size",
    "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
}
SDC_QUERIES = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_design",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time the routed block with the hand-off SDC and with its own constraints.")
    parser.add_argument("--timer", required=True, help="command that runs one Tcl script and exits")
    parser.add_argument("--layout", required=True, help="folder of 5_final.odb and final.spef")
    parser.add_argument("--block", required=True, help="the block's name, which starts the hand-off file names")
    parser.add_argument("--handoff", required=True, help="folder of BLOCK_MODE_CORNER.sdc")
    parser.add_argument("--constraints", default="constraints", help="folder of MODE.sdc")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="a hand-off SDC to check in place of the one in --handoff")
    parser.add_argument("--only", action="append", default=[], metavar="MODE_CORNER",
                        help="check this mode and corner alone")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=1.0, help="largest slack difference in ps")
    parser.add_argument("--jobs", type=int, default=3)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Stand-alone text
# ----------------------------------------------------------------------------

def commands(path):
    """(line number, command text) of each command, continuation lines joined."""
    found = []
    pending = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if pending is None:
                stripped = text.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                pending = (number, "")
            start, joined = pending
            if text.endswith("\\"):
                pending = (start, joined + text[:-1] + " ")
                continue
            found.append((start, joined + text))
            pending = None
    if pending is not None:
        found.append(pending)
    return found


def foreign_commands(path):
    """Lines that need more than SDC: other commands, variables or nested scripts."""
    problems = []
    for number, text in commands(path):
        bare = text
        while re.search(r"\{[^{}]*\}", bare):
            bare = re.sub(r"\{[^{}]*\}", "_", bare)
        words = bare.split()
        if words[0] not in SDC_COMMANDS:
            problems.append(f"line {number}: {words[0]} is not an SDC command")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"line {number}: [{query} ...] is not an SDC object query")
        if "$" in bare:
            problems.append(f"line {number}: refers to a Tcl variable")
    return problems


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

def read_slacks(path):
    """{key: value or None} for every port and the design totals."""
    values = {}
    for number, line in table_lines(path):
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 6:
            for slack, text in zip(SLACKS, fields[2:]):
                values[(fields[1], slack)] = None if text == "untimed" else float(text)
        elif fields[0] == "design" and len(fields) == 5:
            values[("design", fields[1])] = float(fields[2])
            values[("design", fields[3])] = float(fields[4])
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not any(key[0] != "design" for key in values):
        raise ValueError(f"{path} holds no port")
    return values


def time_block(arguments, case, source, sdc):
    mode, corner = case
    name = f"{mode}_{corner}_{source}"
    out = os.path.join(arguments.work, f"{name}.tsv")
    if os.path.exists(out):
        os.remove(out)
    environment = {
        "SDC_CHECK_CORNER": corner,
        "SDC_CHECK_SOURCE": source,
        "SDC_CHECK_LAYOUT_DIR": arguments.layout,
        "SDC_CHECK_SDC": sdc,
        "SDC_CHECK_OUT": out,
    }
    problem = run_timer(arguments.timer, "scripts/check_handoff_sdc.tcl", environment,
                        os.path.join(arguments.work, f"{name}.log"), SESSION_TIMEOUT_S)
    if problem:
        raise ValueError(f"{source} timing: {problem}")
    return read_slacks(out)


def compare(block, handoff, limit):
    failures = []
    worst = None
    compared = 0
    for key in sorted(block, key=lambda item: (item[0] == "design", item)):
        where = " ".join(key)
        if key not in handoff:
            failures.append(f"{where}: not timed with the hand-off SDC")
            continue
        own, handed = block[key], handoff[key]
        if own is None and handed is None:
            continue
        if handed is None:
            failures.append(f"{where}: {own:.2f} ps with the block's constraints, untimed with the hand-off SDC")
            continue
        if own is None:
            failures.append(f"{where}: untimed with the block's constraints, {handed:.2f} ps with the hand-off SDC")
            continue
        compared += 1
        difference = handed - own
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, where)
        if abs(difference) > limit:
            failures.append(f"{where}: {handed:.2f} ps with the hand-off SDC, {own:.2f} ps with the block's constraints")
    failures += [f"{' '.join(key)}: timed only with the hand-off SDC" for key in handoff if key not in block]
    return compared, worst, failures


def check_case(arguments, case, sdc):
    mode, corner = case
    if not os.path.exists(sdc):
        return None, [f"missing {sdc}"]
    failures = foreign_commands(sdc)
    try:
        block = time_block(arguments, case, "block", os.path.join(arguments.constraints, f"{mode}.sdc"))
        handoff = time_block(arguments, case, "handoff", sdc)
    except ValueError as error:
        return None, failures + [str(error)]
    compared, worst, differences = compare(block, handoff, arguments.limit)
    return (compared, worst), failures + differences


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    if arguments.only:
        names = {f"{mode}_{corner}": (mode, corner) for mode, corner in cases}
        unknown = [name for name in arguments.only if name not in names]
        if unknown:
            sys.exit(f"--only {unknown[0]}: give one of {', '.join(names)}")
        cases = [names[name] for name in arguments.only]
    files = {case: os.path.join(arguments.handoff, f"{arguments.block}_{case[0]}_{case[1]}.sdc") for case in cases}
    for item in arguments.sdc:
        name, _, path = item.partition("=")
        matched = [case for case in cases if f"{case[0]}_{case[1]}" == name]
        if not matched or not path:
            sys.exit(f"--sdc {item}: give MODE_CORNER=FILE for a checked mode and corner")
        files[matched[0]] = path
    for path in (os.path.join(arguments.layout, "5_final.odb"), os.path.join(arguments.layout, "final.spef")):
        if not os.path.exists(path):
            print(f"hand-off SDC check: FAIL (missing {path})")
            return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = dict(zip(cases, pool.map(lambda case: check_case(arguments, case, files[case]), cases)))

    report = [f"{'mode':<8}{'corner':<8}{'slacks':>8}{'largest difference (ps)':>26}  {'port and check':<34}{'result':>8}"]
    details = []
    for case in cases:
        mode, corner = case
        summary, failures = results[case]
        if summary is None or summary[1] is None:
            report.append(f"{mode:<8}{corner:<8}{'-':>8}{'-':>26}  {'-':<34}{'FAIL':>8}")
            failures = failures or ["no slack compared"]
        else:
            compared, (difference, where) = summary
            where = where if difference else "-"
            result = "FAIL" if failures else "pass"
            report.append(f"{mode:<8}{corner:<8}{compared:>8}{difference:>26.3f}  {where:<34}{result:>8}")
        details += [f"{mode} {corner}: {failure}" for failure in failures]

    text = "\n".join(report)
    if details:
        text += "\n\n" + shortened(details)
    verdict = "FAIL" if details else "PASS"
    text += f"\n\nhand-off SDC check: {verdict} (limit {arguments.limit:g} ps)\n"
    with open(os.path.join(arguments.work, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if details else 0


if __name__ == "__main__":
    sys.exit(main())
