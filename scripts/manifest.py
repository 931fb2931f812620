#!/usr/bin/env python3
# ============================================================================
# manifest.py : checksums and sizes of the hand-off files
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

from block_ports import file_digest

MANIFEST = "MANIFEST"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the MANIFEST of a hand-off folder.")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("files", nargs="+", help="names of the hand-off files in the folder")
    parser.add_argument("--layout", required=True, help="folder of the routed block that was handed off")
    parser.add_argument("--block", required=True, help="name of the level that was handed off")
    parser.add_argument("--macro", help="macro, cell and module name that the views must carry (default: --block)")
    parser.add_argument("--clk-period", type=float, help="clk period of the level in ps")
    parser.add_argument("--shared-with", action="append", default=[], metavar="LEVEL",
                        help="another level whose views carry the same macro name")
    parser.add_argument("--eco", help="name of the metal-only ECO whose layout --layout is")
    parser.add_argument("--eco-patch", help="spare patch of the ECO, which the layout must be built from")
    parser.add_argument("--base-name", help="name of the base layout of the ECO")
    parser.add_argument("--chains", help="scan chain lengths of the hand-off netlist, as the scan check traces them")
    return parser.parse_args()


def source_revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    return commit + (", with local changes" if changes else "")


# ----------------------------------------------------------------------------
# ECO layout
# ----------------------------------------------------------------------------

# The patch stage's report names its patch and base database, and the
# layout's stamp holds their checksums when it was built, which must still
# be those of the files.
def eco_lines(arguments, problems):
    if not (arguments.eco_patch and arguments.base_name):
        problems.append("--eco needs --eco-patch and --base-name")
        return []
    report_path = os.path.join(arguments.layout, "eco_patch.rpt")
    stamp_path = os.path.join(arguments.layout, "6_eco.sha256")
    named = {}
    digests = {}
    try:
        with open(report_path) as report:
            for line in report:
                words = line.split()
                if len(words) == 2 and words[0] in ("patch", "base"):
                    named[words[0]] = words[1]
        with open(stamp_path) as stamp:
            for line in stamp:
                words = line.split()
                if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
                    problems.append(f"{stamp_path}: cannot read '{line.strip()}'")
                    return []
                digests[words[1]] = words[0]
    except OSError as error:
        problems.append(f"cannot read the ECO layout: {error}")
        return []

    for key in ("patch", "base"):
        if key not in named:
            problems.append(f"{report_path}: no {key} line")
        elif named[key] not in digests:
            problems.append(f"{stamp_path}: no checksum of {named[key]}")
        elif not os.path.isfile(named[key]):
            problems.append(f"{named[key]}: missing")
        elif file_digest(named[key]) != digests[named[key]]:
            problems.append(f"{named[key]} has changed since the ECO layout was built")
    if named.get("patch") and os.path.normpath(named["patch"]) != os.path.normpath(arguments.eco_patch):
        problems.append(f"the ECO layout was built from {named['patch']}, not {arguments.eco_patch}")
    if problems:
        return []
    return [
        f"# ECO: {arguments.eco}, metal-only",
        f"# Spare patch: {named['patch']} (sha256 {digests[named['patch']]})",
        f"# Base layout: {arguments.base_name}, {os.path.dirname(named['base'])} "
        f"({os.path.basename(named['base'])}, sha256 {digests[named['base']]})",
    ]


# ----------------------------------------------------------------------------
# Names inside the views
# ----------------------------------------------------------------------------

# Two levels may hand off views of one macro name, so the name inside every
# abstract, model and netlist is read back and stated in the header.
VIEW_NAMES = {
    ".lef": ("macro", re.compile(r"^\s*MACRO\s+(\S+)")),
    ".lib": ("cell", re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")),
    ".v":   ("module", re.compile(r"^\s*module\s+([^\s(;]+)")),
}


def level_lines(arguments, problems):
    macro = arguments.macro or arguments.block
    for name in arguments.files:
        suffix = os.path.splitext(name)[1]
        if suffix not in VIEW_NAMES:
            continue
        what, pattern = VIEW_NAMES[suffix]
        found = set()
        try:
            with open(os.path.join(arguments.folder, name), errors="replace") as view:
                for line in view:
                    match = pattern.match(line)
                    if match:
                        found.add(match.group(1))
        except OSError as error:
            problems.append(f"{name}: cannot read: {error}")
            continue
        if macro not in found:
            problems.append(f"{name}: no {what} {macro} (found {', '.join(sorted(found)) or 'none'})")

    lines = [f"# Level: {arguments.block}" + (f", clk period {arguments.clk_period:.1f} ps" if arguments.clk_period else "")]
    lines.append(f"# Macro, cell and module name in the views: {macro}")
    for level in arguments.shared_with:
        lines.append(f"# The views of {level} carry the same macro name. Views of the two levels")
        lines.append("# must never be mixed in one design or library set.")
    return lines


# The chain table of the scan check's trace, checked for every chain from 0
CHAIN_ROW = re.compile(r"^\s*(\d+)\s+(\d+)\s+(yes|no)\s*$")


def chain_lines(path, problems):
    rows = []
    try:
        with open(path) as table:
            for line in table:
                match = CHAIN_ROW.match(line)
                if match:
                    rows.append((int(match.group(1)), int(match.group(2))))
    except OSError as error:
        problems.append(f"cannot read the scan chains: {error}")
        return []
    if not rows or [chain for chain, _ in rows] != list(range(len(rows))) or any(flops < 1 for _, flops in rows):
        problems.append(f"{path}: no table of chains from 0 with their flops")
        return []
    lines = ["", "# Scan chains of the netlist, flops from scan_in to scan_out:"]
    lines += [f"#   chain {chain:>2}  {flops:>6} flops" for chain, flops in rows]
    lines.append(f"#   total     {sum(flops for _, flops in rows):>6} flops")
    return lines


def main():
    arguments = parse_arguments()
    problems = []
    header = eco_lines(arguments, problems) if arguments.eco else []
    chains = chain_lines(arguments.chains, problems) if arguments.chains else []
    if len(set(arguments.files)) != len(arguments.files):
        problems.append("a file is named twice")
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if name == MANIFEST or os.path.dirname(name):
            problems.append(f"{name}: give plain file names other than {MANIFEST}")
        elif not os.path.isfile(path):
            problems.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{name}: empty")

    # A file left over from an earlier hand-off would go out unlisted, so the
    # folder must hold the named files alone.
    listed = set(arguments.files) | {MANIFEST}
    if os.path.isdir(arguments.folder):
        for name in sorted(os.listdir(arguments.folder)):
            if os.path.isfile(os.path.join(arguments.folder, name)) and name not in listed:
                problems.append(f"{name}: in the folder but not a hand-off file")
    level = level_lines(arguments, problems) if not problems else []
    if problems:
        for problem in problems:
            print(f"manifest: {problem}")
        print("manifest: FAIL")
        return 1

    rows = []
    for name in sorted(arguments.files):
        path = os.path.join(arguments.folder, name)
        rows.append((file_digest(path), os.path.getsize(path), name))

    rule = "=" * 76
    lines = [
        f"# {rule}",
        f"# {MANIFEST} : files of the {arguments.block} hand-off",
        f"# {rule}",
        "",
        "# Generated by scripts/manifest.py in make handoff. Do not edit.",
        f"# Source revision: {source_revision()}",
        f"# Routed block: {arguments.layout}",
        *level,
        *header,
        *chains,
        "",
        f"{'sha256':<64}  {'bytes':>12}  file",
    ]
    lines += [f"{digest}  {size:>12}  {name}" for digest, size, name in rows]
    with open(os.path.join(arguments.folder, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {os.path.join(arguments.folder, MANIFEST)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
