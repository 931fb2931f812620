#!/usr/bin/env python3
# ============================================================================
# clock_tree_report.py : clock insertion, skew and slew per corner
# ============================================================================

import argparse
import concurrent.futures
import math
import sys
from pathlib import Path

from block_design import DesignError, read_design
from block_ports import run_timer, timer_error
from kit_files import CORNER_TAGS, KitError, corner_libraries, kit_lefs, platform_dir
from spare_check import SpareError, tied_clock_pins

SCRIPT_DIR = Path(__file__).resolve().parent
TCL_HELPER = SCRIPT_DIR / "clock_tree.tcl"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Measure clock insertion delay, skew and clock-path slew.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--def", dest="def_file", help="routed DEF of the block")
    design.add_argument("--verilog", help="gate netlist, read without placement")
    parser.add_argument("--top", help="top module of --verilog")
    parser.add_argument("--design", help="design description, which gives the block's name and SRAM count")
    parser.add_argument("--srams", type=int, help="SRAM clock pins that the held clocks must reach, in place of "
                                                  "the count of --design")
    parser.add_argument("--lef", action="append", help="LEF file, in reading order (default: ASAP7 tech, cells, SRAM)")
    parser.add_argument("--spef", action="append", default=[],
                        help="parasitics as CORNER=FILE, or FILE for every corner")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without parasitics (only for netlists before routing)")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from placement (only for databases before routing)")
    parser.add_argument("--mode", action="append",
                        help="MODE=SDC[,SDC] (default: func and shift from constraints/)")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--limit-clock", action="append",
                        help="clock held to the insertion and skew limits (default: clk)")
    parser.add_argument("--slew-clock", action="append",
                        help="clock that must be present for the slew check (default: clk and hclk)")
    parser.add_argument("--max-insertion-ps", type=float, default=350.0)
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--timer", required=True,
                        help="command that runs one Tcl script of OpenROAD commands and exits")
    parser.add_argument("--work", required=True, help="folder for the sessions and their reports")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout-s", type=int, default=1800)
    arguments = parser.parse_args()
    if arguments.verilog and not arguments.top:
        parser.error("--verilog needs --top")
    if arguments.design is None and arguments.srams is None:
        parser.error("give --design or --srams")
    return arguments


def parse_spef(entries, corners, no_parasitics):
    spef = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if separator and corner in CORNER_TAGS:
            spef[corner] = path
        else:
            for name in corners:
                spef.setdefault(name, entry)
    if no_parasitics:
        if spef:
            raise CheckError("--spef excludes --no-parasitics and --estimate")
        return {}
    missing = [corner for corner in corners if corner not in spef]
    if missing:
        raise CheckError("no parasitics for corner(s) " + ", ".join(missing))
    for path in spef.values():
        if not Path(path).is_file():
            raise CheckError(f"missing parasitics file {path}")
    return spef


def parse_modes(entries):
    if not entries:
        entries = ["func=constraints/func.sdc", "shift=constraints/shift.sdc"]
    modes = {}
    for entry in entries:
        name, separator, files = entry.partition("=")
        if not separator or not files:
            raise CheckError(f"mode '{entry}' is not MODE=SDC")
        paths = files.split(",")
        for path in paths:
            if not Path(path).is_file():
                raise CheckError(f"missing constraints file {path}")
        modes[name] = [str(Path(path).resolve()) for path in paths]
    return modes


# ----------------------------------------------------------------------------
# One timer session
# ----------------------------------------------------------------------------

def run_session(arguments, lefs, corner, mode, sdc_files, spef_file):
    work = Path(arguments.work) / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    table = work / "clock_tree.tsv"
    log = work / "timer.log"
    if table.exists():
        table.unlink()

    environment = {
        "CLOCK_TREE_OUT":  str(table.resolve()),
        "CLOCK_TREE_LEFS": " ".join(lefs),
        "CLOCK_TREE_LIBS": " ".join(corner_libraries(corner)),
        "CLOCK_TREE_SDC":  " ".join(sdc_files),
    }
    if arguments.def_file:
        environment["CLOCK_TREE_DEF"] = str(Path(arguments.def_file).resolve())
    else:
        environment["CLOCK_TREE_VERILOG"] = str(Path(arguments.verilog).resolve())
        environment["CLOCK_TREE_TOP"] = arguments.top
    if spef_file:
        environment["CLOCK_TREE_SPEF"] = str(Path(spef_file).resolve())
    if arguments.estimate:
        environment["CLOCK_TREE_SET_RC"] = str(platform_dir() / "setRC.tcl")

    problem = (run_timer(arguments.timer, str(TCL_HELPER), environment, str(log), arguments.timeout_s)
               or timer_error(log))
    if problem:
        raise CheckError(f"{mode}/{corner}: {problem}")
    if not table.is_file():
        raise CheckError(f"{mode}/{corner}: timer wrote no table, see {log}")
    return parse_table(table, f"{mode}/{corner}")


def def_design_name(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) >= 2:
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    raise CheckError(f"{path}: no DESIGN statement")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")


def parse_table(table, where):
    result = {"limits": {}, "clocks": {}, "sinks": [], "tree": [], "leaves": [], "unclocked": [], "flagged": [],
              "annotation": None}
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise CheckError(f"{where}: table {table} is incomplete")

    for line_number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        here = f"{table}:{line_number}"
        kind = fields[0]
        if kind == "limit" and len(fields) == 4 and fields[2] in ("rise", "fall"):
            result["limits"].setdefault(fields[1], {})[fields[2]] = number(fields[3], here)
        elif kind == "clock" and len(fields) == 4:
            if fields[3] == "":
                raise CheckError(f"{here}: clock {fields[1]} has no rising arrival at {fields[2]}")
            result["clocks"][fields[1]] = number(fields[3], here)
        elif kind == "sink" and len(fields) == 8:
            clock, sink_kind, pin, master, arrival, rise, fall = fields[1:]
            result["sinks"].append({
                "clock": clock, "kind": sink_kind, "pin": pin, "master": master,
                "arrival": None if arrival == "" else number(arrival, here),
                "slew": {"rise": number(rise, here), "fall": number(fall, here)},
            })
        elif kind == "tree" and len(fields) == 6:
            result["tree"].append({"clock": fields[1], "kind": "tree", "pin": fields[2], "master": fields[3],
                                   "slew": {"rise": number(fields[4], here), "fall": number(fields[5], here)}})
        elif kind == "flagged" and len(fields) == 5 and fields[2] in ("0", "1"):
            result["flagged"].append({"pin": fields[1], "clocked": fields[2] == "1",
                                      "limit": number(fields[3], here), "slew": number(fields[4], here)})
        elif kind == "leaf" and len(fields) == 4:
            result["leaves"].append({"clock": fields[1], "pin": fields[2], "kind": fields[3]})
        elif kind == "annotation" and len(fields) == 3:
            result["annotation"] = (int(number(fields[1], here)), int(number(fields[2], here)))
        elif kind == "unclocked" and len(fields) == 2:
            result["unclocked"].append(fields[1])
        else:
            raise CheckError(f"{here}: unexpected line '{line}'")
    return result


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge(result, arguments, limit_clocks, srams, tied, where):
    failures = []
    rows = []

    for clock in limit_clocks:
        if clock not in result["clocks"]:
            failures.append(f"{where}: clock {clock} is not defined")

    reached = sum(1 for sink in result["sinks"] if sink["kind"] == "macro" and sink["clock"] in limit_clocks)
    if reached != srams:
        failures.append(f"{where}: the clock tree of {' and '.join(limit_clocks)} reaches {reached} SRAM clock pins, "
                        f"and the block has {srams} SRAMs")

    for clock, source_arrival in sorted(result["clocks"].items()):
        sinks = [sink for sink in result["sinks"] if sink["clock"] == clock]
        held = clock in limit_clocks
        if not sinks:
            failures.append(f"{where}: clock {clock} reaches no register or macro clock pin")
            continue

        blind = [sink["pin"] for sink in sinks if sink["arrival"] is None]
        if blind:
            failures.append(f"{where}: {len(blind)} {clock} sink(s) get no rising edge from the rising "
                            f"clock edge, first {blind[0]}")
        timed = [sink for sink in sinks if sink["arrival"] is not None]
        if not timed:
            continue

        insertion = sorted(((sink["arrival"] - source_arrival, sink["pin"]) for sink in timed))
        shortest, longest = insertion[0], insertion[-1]
        skew = longest[0] - shortest[0]
        registers = sum(1 for sink in sinks if sink["kind"] == "register")
        macros = sum(1 for sink in sinks if sink["kind"] == "macro")
        verdict = "reported"

        if held:
            problems = []
            if longest[0] > arguments.max_insertion_ps:
                problems.append("insertion")
                failures.append(f"{where}: {clock} insertion {longest[0]:.1f} ps at {longest[1]} "
                                f"exceeds {arguments.max_insertion_ps:.0f} ps")
            if skew > arguments.max_skew_ps:
                problems.append("skew")
                failures.append(f"{where}: {clock} skew {skew:.1f} ps between {shortest[1]} and {longest[1]} "
                                f"exceeds {arguments.max_skew_ps:.0f} ps")
            verdict = "FAIL " + "+".join(problems) if problems else "pass"

        rows.append((clock, len(sinks), registers, macros, shortest[0], longest[0], skew, verdict))

    if result["annotation"] and sum(result["annotation"]):
        failures.append(f"{where}: parasitics leave {result['annotation'][0]} loaded drivers unannotated or "
                        f"partly annotated")

    # Spare flops have their clock tied low by their own island, off the tree.
    unclocked = [pin for pin in result["unclocked"] if pin not in tied]
    for pin in unclocked[:5]:
        failures.append(f"{where}: register clock pin {pin} is reached by no clock")
    if len(unclocked) > 5:
        failures.append(f"{where}: {len(unclocked) - 5} more register clock pins are reached by no clock")

    return rows, failures


def judge_slew(result, slew_clocks, where):
    failures = []
    rows = []
    over_pins = set()
    read_pins = set()

    clocks = sorted(set(result["clocks"]) | set(result["limits"]))
    for clock in slew_clocks:
        if clock not in clocks:
            failures.append(f"{where}: clock {clock} is not defined, so its pin slew is not judged")

    for clock in clocks:
        pins = [item for item in result["tree"] + result["sinks"] if item["clock"] == clock]
        limits = result["limits"].get(clock, {})
        missing = [edge for edge in ("rise", "fall") if edge not in limits]
        if missing:
            failures.append(f"{where}: no clock-path slew limit for {clock} ({' and '.join(missing)}) "
                            f"in the constraints")
        if not any(item["master"] != "port" for item in pins):
            failures.append(f"{where}: no clock tree pins of {clock} were found")
        if not pins:
            continue
        if missing:
            limits = {edge: math.inf for edge in ("rise", "fall")}

        # A pin that the timer gave no transition would pass any limit.
        unread = [item["pin"] for item in pins
                  if not all(math.isfinite(slew) and slew > 0 for slew in item["slew"].values())]
        if unread:
            failures.append(f"{where}: {len(unread)} {clock} pin(s) have no slew, first {unread[0]}")

        worst = None
        over = []
        for item in pins:
            read_pins.add(item["pin"])
            for edge, slew in item["slew"].items():
                candidate = (slew - limits[edge], slew, edge, item["pin"])
                if worst is None or candidate[:2] > worst[:2]:
                    worst = candidate
            if any(item["slew"][edge] > limits[edge] for edge in ("rise", "fall")):
                over.append(item)
                over_pins.add(item["pin"])

        def excess(item):
            return max((item["slew"][edge] - limits[edge], edge) for edge in ("rise", "fall"))

        over.sort(key=excess, reverse=True)
        for item in over[:5]:
            edge = excess(item)[1]
            failures.append(f"{where}: {clock} slew {item['slew'][edge]:.1f} ps ({edge}) at {item['pin']} "
                            f"exceeds {limits[edge]:.1f} ps")
        if len(over) > 5:
            failures.append(f"{where}: {clock} slew exceeds the limit at {len(over) - 5} more pins")

        counts = {kind: sum(1 for item in pins if item["kind"] == kind) for kind in ("tree", "register", "macro")}
        if missing:
            limit_text, over_text = "none", "-"
        elif limits["rise"] == limits["fall"]:
            limit_text, over_text = f"{limits['rise']:.1f}", str(len(over))
        else:
            limit_text, over_text = f"{limits['rise']:.1f}/{limits['fall']:.1f}", str(len(over))
        rows.append((clock, limit_text, counts, len(pins), worst[1], worst[2], worst[3], over_text))

    # The timer's own check on the clock network must find no pin that the
    # walk missed or judged within the limit.
    flagged = [item for item in result["flagged"] if item["clocked"]]
    unseen = [item["pin"] for item in flagged if item["pin"] not in read_pins]
    passed = [item["pin"] for item in flagged if item["pin"] in read_pins and item["pin"] not in over_pins]
    if unseen:
        failures.append(f"{where}: the timer finds {len(unseen)} clock pin(s) over a slew limit that the tree "
                        f"walk did not read, first {unseen[0]}")
    if passed:
        failures.append(f"{where}: the timer finds {len(passed)} clock pin(s) over a slew limit that this "
                        f"check passed, first {passed[0]}")

    return rows, len(flagged), failures


def print_tables(where, parasitics, rows, leaves, spares):
    print(f"\n{where}  ({parasitics}; late arrivals with the SDC's derates, ps)")
    print(f"  {'clock':<8} {'sinks':>7} {'registers':>10} {'macros':>7} "
          f"{'insertion min':>14} {'insertion max':>14} {'skew':>8}  result")
    for clock, sinks, registers, macros, shortest, longest, skew, verdict in rows:
        print(f"  {clock:<8} {sinks:>7} {registers:>10} {macros:>7} "
              f"{shortest:>14.1f} {longest:>14.1f} {skew:>8.1f}  {verdict}")
    kinds = {}
    for leaf in leaves:
        kinds[leaf["kind"]] = kinds.get(leaf["kind"], 0) + 1
    if kinds:
        print("  other clock loads: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if spares:
        print(f"  left out: {spares} spare flop clock pins on their islands' tie nets")


def print_slew_table(slew_rows):
    width = max([6] + [len(mode) for _, mode, _ in slew_rows])
    print("\nClock pin slew, late, against the constraints' clock-path limit (ps)")
    print(f"  {'corner':<6} {'mode':<{width}} {'clock':<6} {'limit':>6} {'tree':>6} {'registers':>9} {'SRAMs':>5} "
          f"{'pins':>6} {'worst':>6} {'edge':<4} {'over':>5}  pin")
    for corner, mode, rows in slew_rows:
        for clock, limit, counts, pins, worst, edge, pin, over in rows:
            print(f"  {corner:<6} {mode:<{width}} {clock:<6} {limit:>6} {counts['tree']:>6} {counts['register']:>9} "
                  f"{counts['macro']:>5} {pins:>6} {worst:>6.1f} {edge:<4} {over:>5}  {pin}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    corners = [corner.strip() for corner in arguments.corners.split(",") if corner.strip()]
    unknown = [corner for corner in corners if corner not in CORNER_TAGS]
    if unknown or not corners:
        raise CheckError(f"unknown corner(s) {', '.join(unknown)}; known: {', '.join(CORNER_TAGS)}")

    design = arguments.def_file or arguments.verilog
    if not Path(design).is_file():
        raise CheckError(f"missing design file {design}")
    srams = arguments.srams
    if arguments.design:
        try:
            block = read_design(arguments.design)
        except DesignError as error:
            raise CheckError(str(error))
        name = arguments.top or def_design_name(design)
        if name != block["top"]:
            raise CheckError(f"{design} holds {name}, but {arguments.design} describes {block['top']}")
        if srams is None:
            srams = block["srams"]
    lefs = arguments.lef or kit_lefs()
    for lef in lefs:
        if not Path(lef).is_file():
            raise CheckError(f"missing LEF file {lef}")
    if not TCL_HELPER.is_file():
        raise CheckError(f"missing {TCL_HELPER}")
    try:
        tied = tied_clock_pins(arguments.def_file, arguments.verilog)
    except SpareError as error:
        raise CheckError(str(error))

    if arguments.estimate and not arguments.def_file:
        raise CheckError("--estimate needs a placed --def")
    spef = parse_spef(arguments.spef, corners, arguments.no_parasitics or arguments.estimate)
    modes = parse_modes(arguments.mode)
    limit_clocks = arguments.limit_clock or ["clk"]
    slew_clocks = arguments.slew_clock or ["clk", "hclk"]

    sessions = [(mode, corner) for mode in modes for corner in corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = {
            pool.submit(run_session, arguments, lefs, corner, mode, modes[mode], spef.get(corner)): (mode, corner)
            for mode, corner in sessions
        }
        errors = []
        for future in concurrent.futures.as_completed(futures):
            try:
                results[futures[future]] = future.result()
            except (CheckError, KitError) as error:
                errors.append(str(error))
    if errors:
        raise CheckError("; ".join(sorted(errors)))

    print(f"Clock tree of {design}")
    all_failures = []
    slew_rows = []
    timer_over = 0
    for mode, corner in sessions:
        where = f"{corner}/{mode}"
        if corner in spef:
            parasitics = f"parasitics {Path(spef[corner]).name}"
        elif arguments.estimate:
            parasitics = "parasitics estimated from placement"
        else:
            parasitics = "no parasitics"
        result = results[(mode, corner)]
        if corner in spef and result["annotation"] is None:
            raise CheckError(f"{where}: the timer gave no parasitic annotation count")
        rows, failures = judge(result, arguments, limit_clocks, srams, tied, where)
        spares = sum(1 for pin in result["unclocked"] if pin in tied)
        print_tables(where, parasitics, rows, result["leaves"], spares)
        all_failures += failures

        rows, flagged, failures = judge_slew(result, slew_clocks, where)
        slew_rows.append((corner, mode, rows))
        timer_over += flagged
        all_failures += failures

    print_slew_table(slew_rows)
    print(f"  The timer's own slew check finds {timer_over} clock pin(s) over a slew limit in these sessions.")

    if all_failures:
        print()
        for failure in all_failures:
            print(f"FAIL {failure}")
        print(f"\nclock tree: FAIL ({len(all_failures)} finding(s))")
        return 1
    print("\nclock tree: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KitError) as error:
        print(f"clock tree: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
