#!/usr/bin/env python3
# ============================================================================
# block_design.py : block figures read from the design description
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FIELDS     = ("top", "beams", "prbs", "sram_master", "sram_words", "srams", "scan_chains")
TIMING     = ("clk_period_ns", "clk_period_ps", "clk_half_ps", "defines")


class DesignError(Exception):
    pass


def in_repository(path):
    path = Path(path)
    return path if path.is_absolute() else REPOSITORY / path


def source_text(path):
    text = in_repository(path).read_text(errors="replace")
    return re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.DOTALL)


def one_match(pattern, texts, what):
    found = {match for text in texts for match in re.findall(pattern, text)}
    if len(found) != 1:
        raise DesignError(f"{what}: found {len(found)} values ({', '.join(sorted(map(str, found))) or 'none'})")
    return found.pop()


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The SRAM count follows from the beams as in the store, one word per beam
# and PRB: ceil(BEAMS x PRBS / words of one SRAM).
def read_design(design_json):
    try:
        description = json.loads(in_repository(design_json).read_text())
        top = description["top"]
        files = description["files"]
        macros = description.get("macros", [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise DesignError(f"cannot read {design_json}: {error.__class__.__name__}: {error}")

    try:
        sources = {name: source_text(name) for name in files}
    except OSError as error:
        raise DesignError(f"{design_json}: {error}")
    tops = [name for name, text in sources.items() if re.search(rf"\bmodule\s+{re.escape(top)}\b", text)]
    if len(tops) != 1:
        raise DesignError(f"{design_json}: {len(tops)} files define the top module {top}")
    top_text = sources[tops[0]]

    beams = int(one_match(r"\bparameter\s+int\s+BEAMS\s*=\s*(\d+)", [top_text], f"BEAMS of {top}"))
    prbs = int(one_match(r"\blocalparam\s+int\s+PRBS\s*=\s*(\d+)", sources.values(), "PRBS of the design"))
    rams = [macro for macro in macros if re.fullmatch(r"\w+_(\d+)x(\d+)", macro)]
    if len(rams) != 1:
        raise DesignError(f"{design_json}: {len(rams)} SRAM macros listed, expected one")
    words = int(re.fullmatch(r"\w+_(\d+)x(\d+)", rams[0]).group(1))

    widths = re.findall(r"\binput\s+(?:logic\s+|wire\s+)?\[(\d+):(\d+)\]\s*scan_in\b", top_text)
    if len(widths) != 1:
        raise DesignError(f"{tops[0]}: cannot read the width of scan_in")
    high, low = (int(value) for value in widths[0])

    return {
        "top": top,
        "beams": beams,
        "prbs": prbs,
        "sram_master": rams[0],
        "sram_words": words,
        "srams": math.ceil(beams * prbs / words),
        "scan_chains": abs(high - low) + 1,
    }


# ----------------------------------------------------------------------------
# Clock and defines
# ----------------------------------------------------------------------------

# The clk period in ps is rounded to 0.1 ps, and half of it down to a whole
# ps, as constraints/period.tcl does for the stream and report budgets.
def read_timing(design_json):
    try:
        description = json.loads(in_repository(design_json).read_text())
        clocks = [clock for clock in description["clocks"] if clock.get("port") == "clk"]
        defines = description.get("defines", [])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise DesignError(f"cannot read {design_json}: {error.__class__.__name__}: {error}")
    if len(clocks) != 1:
        raise DesignError(f"{design_json}: {len(clocks)} clocks entries for the port clk")
    period_ns = clocks[0].get("period_ns")
    if isinstance(period_ns, bool) or not isinstance(period_ns, (int, float)) or period_ns <= 0:
        raise DesignError(f"{design_json}: the clk entry has no positive period_ns")
    if isinstance(defines, dict):
        defines = [name if value in (None, "") else f"{name}={value}" for name, value in defines.items()]
    if not isinstance(defines, list) or not all(isinstance(define, str) and re.fullmatch(r"\w+(=\S+)?", define)
                                                for define in defines):
        raise DesignError(f"{design_json}: defines must be a list of NAME or NAME=VALUE")

    period_ps = round(period_ns * 10000.0) / 10.0
    return {
        "clk_period_ns": period_ns,
        "clk_period_ps": period_ps,
        "clk_half_ps": math.floor(period_ps / 2.0),
        "defines": " ".join(defines),
    }


def main():
    parser = argparse.ArgumentParser(description="Print a figure of the block that a design description gives.")
    parser.add_argument("field", choices=FIELDS + TIMING + ("all",))
    parser.add_argument("--design", required=True, help="design description, design.json or its derivative's")
    arguments = parser.parse_args()
    if arguments.field in TIMING:
        print(read_timing(arguments.design)[arguments.field])
        return 0
    design = read_design(arguments.design)
    if arguments.field == "all":
        design.update(read_timing(arguments.design))
        for field in FIELDS + TIMING:
            print(f"{field:<14} {design[field]}")
    else:
        print(design[arguments.field])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DesignError as error:
        print(f"block design: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
