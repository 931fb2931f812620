#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of the ASAP7 standard cells
# ============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

from kit_files import KitError, cell_lefs, corner_libraries

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class ModelError(Exception):
    pass


def physical_masters():
    masters = []
    for lef in map(Path, cell_lefs()):
        if not lef.is_file():
            raise ModelError(f"missing LEF file {lef}")
        master = None
        for line in lef.read_text(errors="replace").splitlines():
            tokens = line.split()
            if tokens[:1] == ["MACRO"]:
                master = tokens[1]
            elif tokens[:1] == ["CLASS"] and master:
                if " ".join(token for token in tokens[1:] if token != ";") in PHYSICAL_CLASSES:
                    masters.append(master)
                master = None
    if not masters:
        raise ModelError("no fill, decap or tap cells found in the cell LEFs")
    return masters


def build(folder, timeout=600):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    libraries = corner_libraries("tt", sram=False)

    # Cells whose outputs have no function (the clock gates) are skipped here
    # and modelled by hand beside each bench.
    logic_models = folder / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += f"write_verilog -noattr {logic_models}"
    log = folder / "cells.log"
    if logic_models.exists():
        logic_models.unlink()
    try:
        with open(log, "w") as log_file:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise ModelError("yosys not found")
    except subprocess.TimeoutExpired:
        raise ModelError(f"yosys timed out after {timeout} s")
    if result.returncode != 0 or not logic_models.is_file():
        raise ModelError(f"yosys could not write the cell models, see {log}")

    # Fill, decap and tap cells have no Liberty view and no pins to model.
    physical_models = folder / "physical_cells.v"
    physical_models.write_text("".join(f"module {master} ();\nendmodule\n" for master in physical_masters()))
    return [logic_models, physical_models]


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the ASAP7 standard cells.")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    for path in build(arguments.folder):
        print(path)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ModelError, KitError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        sys.exit(1)
