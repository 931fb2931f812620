#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from kit_files import KitError, kit_lefs

# Fill, decap, tap and end cells are physical only and are left out, as are
# macros. A cell is left out when its LEF class says so, or when its master
# name is a fill, decap or tap name (some kits give decaps the plain CORE class).
EXCLUDED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "BLOCK", "PAD", "COVER", "RING"}
EXCLUDED_NAMES   = re.compile(r"^(FILL|DECAP|TAPCELL)", re.IGNORECASE)
FLAVOUR_SUFFIX   = re.compile(r"_(SL|L|R)$")
FLAVOUR_NAMES    = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                    "parameter", "localparam", "tri", "logic"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF classes
# ----------------------------------------------------------------------------

def read_lef_classes(paths):
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF file {path}")
        master = None
        for line in Path(path).read_text(errors="replace").splitlines():
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO" and len(tokens) >= 2:
                master = tokens[1]
                classes[master] = None
            elif tokens[0] == "CLASS" and master and classes[master] is None:
                classes[master] = " ".join(token for token in tokens[1:] if token != ";")
            elif tokens[0] == "END" and len(tokens) >= 2 and tokens[1] == master:
                if classes[master] is None:
                    raise CheckError(f"{path}: MACRO {master} has no CLASS")
                master = None
    if not classes:
        raise CheckError("the LEF files define no cells")
    return classes


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def def_masters(path):
    text = Path(path).read_text(errors="replace")
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    if not header:
        raise CheckError(f"{path}: no COMPONENTS section")
    end = text.find("END COMPONENTS", header.end())
    if end < 0:
        raise CheckError(f"{path}: COMPONENTS section has no end")

    masters = []
    for statement in text[header.end():end].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise CheckError(f"{path}: cannot read component '{' '.join(tokens[:6])}'")
        masters.append(tokens[2])

    declared = int(header.group(1))
    if len(masters) != declared:
        raise CheckError(f"{path}: {len(masters)} components read, {declared} declared")
    return masters


def verilog_masters(path, known):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules; give a flat netlist or the DEF")

    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            continue
        master = match.group(1)
        if master in VERILOG_KEYWORDS:
            continue
        if master not in known:
            raise CheckError(f"{path}: instance {match.group(2)} of {master}, which no LEF defines")
        masters.append(master)
    return masters


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--def", dest="def_file", help="final DEF of the block")
    design.add_argument("--verilog", help="flat gate netlist")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files (default: ASAP7 L, R, SL and SRAM)")
    parser.add_argument("--max-share-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    design_file = arguments.def_file or arguments.verilog
    if not Path(design_file).is_file():
        raise CheckError(f"missing design file {design_file}")
    classes = read_lef_classes(arguments.lef or kit_lefs(technology=False))
    if arguments.def_file:
        masters = def_masters(arguments.def_file)
    else:
        masters = verilog_masters(arguments.verilog, classes)

    flavours = Counter()
    left_out = Counter()
    for master in masters:
        if master not in classes:
            raise CheckError(f"{design_file}: master {master} is in no LEF")
        lef_class = classes[master]
        if lef_class in EXCLUDED_CLASSES or EXCLUDED_NAMES.match(master):
            left_out[lef_class] += 1
            continue
        suffix = FLAVOUR_SUFFIX.search(master)
        if not suffix:
            raise CheckError(f"{design_file}: cannot tell the threshold voltage of {master}")
        flavours[FLAVOUR_NAMES[suffix.group(1)]] += 1

    cells = sum(flavours.values())
    if cells == 0:
        raise CheckError(f"{design_file}: no standard cells")
    share = 100.0 * flavours["SLVT"] / cells

    print(f"SLVT share of {design_file}")
    print("  Standard cells are instances of LEF class CORE, CORE TIEHIGH or CORE TIELOW. Fill, decap, tap")
    print("  and end cells (CORE SPACER, CORE WELLTAP, or names FILL*, DECAP*, TAPCELL*) and macros are left out.")
    print("  SLVT cells are those whose master ends in _SL.")
    print(f"  {'flavour':<8} {'cells':>8} {'share':>8}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"  {flavour:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / cells:>7.1f}%")
    print(f"  {'total':<8} {cells:>8}")
    if left_out:
        print("  left out: " + ", ".join(f"{count} {lef_class}" for lef_class, count in sorted(left_out.items())))

    if share > arguments.max_share_pct:
        print(f"slvt share: FAIL ({share:.1f}% exceeds {arguments.max_share_pct:.0f}%)")
        return 1
    print(f"slvt share: PASS ({share:.1f}%, limit {arguments.max_share_pct:.0f}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, KitError) as error:
        print(f"slvt share: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
