#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : rehearsal patch from the base layout's slacks
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

from block_ports import run_timer, table_lines, timer_error

SCRIPT_DIR        = Path(__file__).resolve().parent
TCL_HELPER        = SCRIPT_DIR / "eco_candidates.tcl"
SESSION_TIMEOUT_S = 1800

# The inverter pair adds about 30 ps at SS with its detour, so a candidate
# keeps ten times that of setup slack, and hold slack only grows.
MIN_SETUP_PS = 300.0
MIN_HOLD_PS  = 0.0


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the rehearsal patch: a spare inverter pair "
                                     "in front of one register input of a unit.")
    commands = parser.add_subparsers(dest="command", required=True)

    choose = commands.add_parser("choose", help="choose the net and the spares, and write the patch")
    choose.add_argument("--timer", required=True, help="command that runs one Tcl script and exits")
    choose.add_argument("--base", required=True, help="routed database of the base layout")
    choose.add_argument("--spef", required=True, help="parasitics of the base layout")
    choose.add_argument("--unit", default="u_ahb", help="instance name prefix of the unit")
    choose.add_argument("--out", required=True, help="patch file to write")
    choose.add_argument("--work", required=True, help="folder for the timer session")

    spares = commands.add_parser("spares", help="print the spare cells that a patch connects")
    spares.add_argument("patch")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

def read_candidates(path):
    nets = []
    inverters = {}
    for number, line in table_lines(path):
        fields = line.split("\t")
        if fields[0] == "net" and len(fields) == 8:
            net, driver, load = fields[1:4]
            setup, hold, x, y = (float(value) for value in fields[4:8])
            nets.append({"net": net, "driver": driver, "load": load, "setup": setup, "hold": hold,
                         "x": x, "y": y})
        elif fields[0] == "spare" and len(fields) == 6:
            name, island, free = fields[1:4]
            inverters.setdefault(island, []).append((name, free == "1", float(fields[4]), float(fields[5])))
        else:
            raise PatchError(f"{path}:{number}: unexpected line: {line}")
    return nets, inverters


def choose(nets, inverters):
    """The net with the most hold slack among those with room for the pair, and the
    nearest island whose two inverters are both free."""
    if not nets:
        raise PatchError("the unit has no register input on a net with one load")
    fit = [net for net in nets if net["setup"] >= MIN_SETUP_PS and net["hold"] >= MIN_HOLD_PS]
    if not fit:
        raise PatchError(f"no register input of the unit has {MIN_SETUP_PS:.0f} ps of setup slack "
                         f"and positive hold slack ({len(nets)} candidates)")
    best = max(fit, key=lambda net: (net["hold"], net["setup"], net["net"]))

    islands = []
    for island, cells in inverters.items():
        free = sorted(cell for cell in cells if cell[1])
        if len(free) < 2:
            continue
        x = sum(cell[2] for cell in free[:2]) / 2
        y = sum(cell[3] for cell in free[:2]) / 2
        islands.append((math.hypot(x - best["x"], y - best["y"]), island, free[0][0], free[1][0]))
    if not islands:
        raise PatchError("no island has two free inverters")
    distance, island, first, second = min(islands)
    return best, len(fit), len(nets), (distance, island, first, second)


def patch_text(best, fit_count, net_count, spare, unit):
    distance, island, first, second = spare
    load_inst, load_pin = best["load"].rsplit("/", 1)
    first_net  = f"eco_rehearsal_{island}_a"
    second_net = f"eco_rehearsal_{island}_b"
    lines = [
        f"# Rehearsal: inverter pair of island {island} in front of {best['load']}",
        f"# Base layout: setup {best['setup']:+.1f} ps, hold {best['hold']:+.1f} ps at the pin,",
        f"# chosen among {fit_count} of {net_count} single-load register inputs of {unit};",
        f"# the pair stands {distance:.1f} um from the register.",
        "",
        f"net      {first_net}",
        f"net      {second_net}",
        "",
        f"connect  {first}/A  {best['net']}",
        f"connect  {first}/Y  {first_net}",
        f"connect  {second}/A  {first_net}",
        f"connect  {second}/Y  {second_net}",
        "",
        f"move     {load_inst}/{load_pin}  {best['net']}  {second_net}",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def run_choose(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / "candidates.tsv"
    log = work / "candidates.log"
    table.unlink(missing_ok=True)
    environment = {
        "ECO_BASE":       str(Path(arguments.base).resolve()),
        "ECO_BASE_SPEF":  str(Path(arguments.spef).resolve()),
        "ECO_UNIT":       arguments.unit,
        "ECO_CANDIDATES": str(table.resolve()),
    }
    failure = run_timer(arguments.timer, str(TCL_HELPER), environment, log, SESSION_TIMEOUT_S)
    if failure:
        raise PatchError(f"candidate session: {failure}: {timer_error(log) or 'no error line'}")
    try:
        nets, inverters = read_candidates(table)
    except ValueError as error:
        raise PatchError(str(error))
    best, fit_count, net_count, spare = choose(nets, inverters)
    text = patch_text(best, fit_count, net_count, spare, arguments.unit)
    Path(arguments.out).write_text(text)
    print(f"eco patch: {arguments.out}: {best['net']} into {best['load']}, setup {best['setup']:+.1f} ps, "
          f"hold {best['hold']:+.1f} ps, {spare[2]} and {spare[3]} at {spare[0]:.1f} um")


def run_spares(arguments):
    names = []
    with open(arguments.patch) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) == 3 and words[0] == "connect":
                name = words[1].rsplit("/", 1)[0]
                if name not in names:
                    names.append(name)
    if not names:
        raise PatchError(f"{arguments.patch} connects no spare")
    print(" ".join(names))


def main():
    arguments = parse_arguments()
    try:
        if arguments.command == "choose":
            run_choose(arguments)
        else:
            run_spares(arguments)
    except (PatchError, OSError) as error:
        print(f"eco patch: FAIL ({error})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
