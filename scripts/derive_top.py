#!/usr/bin/env python3
# ============================================================================
# derive_top.py : writes the top of a derivative block from sorrel_bpe.sv
# ============================================================================

# The derivative is the same RTL with another BEAMS. Its top module carries
# its own name, since the design description, synthesis and sign-off name
# the block by its top module, and no parameter is overridden from outside.
# Only the header, the module name and the default of BEAMS change, so every
# instance and register keeps the name that it has in sorrel_bpe.

import argparse
import sys
from pathlib import Path

HEADER = "// sorrel_bpe.sv : beam power estimator block top"
MODULE = "module sorrel_bpe"
BEAMS = "parameter int BEAMS = 8"


class DeriveError(Exception):
    pass


def derive(source, top, beams):
    lines = source.splitlines(keepends=True)
    wanted = {HEADER: 0, MODULE: 0, BEAMS: 0}
    out = []
    for line in lines:
        stripped = line.strip()
        if stripped == HEADER:
            wanted[HEADER] += 1
            out.append(f"// {top}.sv : beam power estimator block top with {beams} beams\n")
            out.append(f"// Written by scripts/derive_top.py from sorrel_bpe.sv; edit that file, not this one.\n")
        elif stripped == MODULE:
            wanted[MODULE] += 1
            out.append(line.replace(MODULE, f"module {top}"))
        elif stripped == BEAMS:
            wanted[BEAMS] += 1
            out.append(line.replace(BEAMS, f"parameter int BEAMS = {beams}"))
        else:
            out.append(line)
    for text, count in wanted.items():
        if count != 1:
            raise DeriveError(f"expected one line '{text}' in the source, found {count}")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="rtl/sorrel_bpe.sv")
    parser.add_argument("--top", required=True)
    parser.add_argument("--beams", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
    arguments = parser.parse_args()
    if arguments.beams not in (4, 8):
        print(f"derive_top: BEAMS {arguments.beams} is outside 4 to 8 beams that divide 32", file=sys.stderr)
        return 1
    try:
        text = derive(Path(arguments.source).read_text(), arguments.top, arguments.beams)
    except (OSError, DeriveError) as error:
        print(f"derive_top: {error}", file=sys.stderr)
        return 1
    out = Path(arguments.out)
    if arguments.check:
        if not out.exists() or out.read_text() != text:
            print(f"derive_top: {out} is not what {arguments.source} gives; run make derived-top", file=sys.stderr)
            return 1
        print(f"derive_top: {out} matches {arguments.source}")
        return 0
    out.write_text(text)
    print(f"derive_top: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
