#!/usr/bin/env python3
# ============================================================================
# cell_models.py : simulation models of the ASAP7 standard cells
# ============================================================================

import argparse
import os
import subprocess
import sys
from pathlib import Path

LIB_GROUPS = (
    "asap7sc7p5t_AO_{flavour}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib",
)
FLAVOURS         = ("LVT", "RVT", "SLVT")
LEF_FLAVOURS     = ("L", "R", "SL")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class ModelError(Exception):
    pass


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ModelError("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    return Path(os.environ.get("PLATFORM_DIR", Path(flow_home) / "platforms" / "asap7"))


def physical_masters():
    masters = []
    for flavour in LEF_FLAVOURS:
        lef = platform_dir() / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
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
    lib_dir = platform_dir() / "lib" / "NLDM"
    libraries = [lib_dir / group.format(flavour=flavour) for flavour in FLAVOURS for group in LIB_GROUPS]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise ModelError("missing Liberty files: " + ", ".join(missing))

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
    except ModelError as error:
        print(f"cell models: {error}", file=sys.stderr)
        sys.exit(1)
