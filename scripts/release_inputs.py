#!/usr/bin/env python3
# ============================================================================
# release_inputs.py : files changed since a release, against build inputs
# ============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def synthesis_inputs(commit):
    design = json.loads(git("show", f"{commit}:design.json"))
    if "files" not in design:
        raise CheckError("design.json has no files list")
    return {"design.json", "constraints/func.sdc", "tools/synth.tcl", *design["files"]}


def layout_inputs(stamp_dir):
    stamps = sorted(Path(stamp_dir).glob("*.sha256"))
    if not stamps:
        raise CheckError(f"no stage stamps in {stamp_dir}")
    files = set()
    for stamp in stamps:
        for number, line in enumerate(stamp.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise CheckError(f"{stamp}:{number}: unparsed line {line!r}")
            if not fields[1].startswith("build/"):
                files.add(fields[1])
    return files


def signoff_inputs(report_path):
    report = json.loads(Path(report_path).read_text())
    if not isinstance(report.get("inputs"), dict) or not report["inputs"]:
        raise CheckError(f"{report_path} lists no inputs")
    return {path for path in report["inputs"] if not path.startswith("build/")}


# Folders whose every file the layout, the sign-off configuration or the
# bench reads, whatever the runs name
INPUT_FOLDERS = {"flow/": "layout", "rtl/": "sign-off", "tb/": "sign-off", "tests/cases/": "sign-off",
                 "tests/cases_b4/": "sign-off", "constraints/": "sign-off", "signoff/": "sign-off"}
BUILD_SCRIPTS = ("Makefile", "scripts/", "tools/", ".ci/")

# A bench release may change the testbench and its case files, which only
# the sign-off's function checks read
BENCH_FOLDERS = ("tb/", "tests/cases/", "tests/cases_b4/")


def derivative_files(description, release, to):
    """Files that only a derivative block reads: its design description, its
    top and case folder, its layout settings and its sign-off files, where
    the release's design.json does not name them."""
    design = json.loads(git("show", f"{to}:{description}"))
    released = json.loads(git("show", f"{release}:design.json"))
    top = design["top"]
    files = {description, f"signoff/{top}.toml", f"signoff/{top}.limits.toml"}
    files.update(path for path in design["files"] if path not in released["files"])
    if design.get("flow") and design["flow"].get("config"):
        files.add(design["flow"]["config"])
    folders = tuple(f"{folder.rstrip('/')}/" for folder in design["bench"]["data"]
                    if folder not in released["bench"]["data"])
    return files, folders


def design_outside_bench(release, to):
    """Keys of design.json, other than the bench's, that differ between two commits."""
    old = json.loads(git("show", f"{release}:design.json"))
    new = json.loads(git("show", f"{to}:design.json"))
    keys = sorted(set(old) | set(new))
    return [key for key in keys if key != "bench" and old.get(key) != new.get(key)]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the files changed since a release and fail on a build input.")
    parser.add_argument("--release", required=True, help="commit of the release")
    parser.add_argument("--to", default="HEAD")
    parser.add_argument("--stamps", help="layout folder whose stage stamps list the layout's inputs")
    parser.add_argument("--report", help="report.json of the sign-off run")
    parser.add_argument("--bench-release", action="store_true",
                        help="allow changes to the testbench, its case files and the bench entry of design.json")
    parser.add_argument("--derivative", action="append", default=[],
                        help="design description of a derivative block, whose own files are listed apart")
    arguments = parser.parse_args()

    try:
        inputs = {path: "synthesis" for path in synthesis_inputs(arguments.release)}
        if arguments.stamps:
            inputs.update({path: "layout" for path in layout_inputs(arguments.stamps) if path not in inputs})
        if arguments.report:
            inputs.update({path: "sign-off" for path in signoff_inputs(arguments.report) if path not in inputs})
        changed = [line for line in git("diff", "--name-only", arguments.release, arguments.to).splitlines() if line]
        design_keys = design_outside_bench(arguments.release, arguments.to) if "design.json" in changed else []
        own_files, own_folders = set(), ()
        for description in arguments.derivative:
            files, folders = derivative_files(description, arguments.release, arguments.to)
            own_files |= files
            own_folders += folders
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"release inputs: FAIL ({error})")
        return 1

    print(f"Files changed from {arguments.release} to {arguments.to}: {len(changed)}")
    hits = 0
    bench = 0
    for path in changed:
        if path in own_files or path.startswith(own_folders):
            print(f"  {path:48s} input of a derivative alone")
            continue
        owner = inputs.get(path)
        for folder, folder_owner in INPUT_FOLDERS.items():
            if owner is None and path.startswith(folder):
                owner = folder_owner
        bench_file = path.startswith(BENCH_FOLDERS) or (path == "design.json" and not design_keys)
        if owner and arguments.bench_release and bench_file:
            bench += 1
            kind = "input of the bench only"
        elif owner:
            hits += 1
            kind = f"input of {owner}"
            if path == "design.json" and design_keys:
                kind += f" (changed keys: {' '.join(design_keys)})"
        elif path.startswith(BUILD_SCRIPTS):
            kind = "build script, read by neither run"
        else:
            kind = "not an input"
        print(f"  {path:48s} {kind}")
    print(f"Inputs counted: {len(inputs)} files named by the runs, and every file under {' '.join(INPUT_FOLDERS)}")
    if hits:
        print(f"release inputs: FAIL ({hits} changed files are inputs of the layout or the sign-off)")
        return 1
    if bench:
        print(f"release inputs: PASS ({bench} changed files are inputs of the bench alone, "
              "none of the synthesis, the layout or the rest of the sign-off)")
        return 0
    print("release inputs: PASS (no changed file is an input of the layout or the sign-off)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
