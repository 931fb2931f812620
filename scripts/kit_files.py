# ============================================================================
# kit_files.py : ASAP7 Liberty and LEF files of the checks
# ============================================================================

import os
from pathlib import Path

CORNER_TAGS  = {"ss": "SS", "tt": "TT", "ff": "FF"}
FLAVOURS     = ("LVT", "RVT", "SLVT")
LEF_FLAVOURS = ("L", "R", "SL")
LIB_GROUPS   = (
    "asap7sc7p5t_AO_{flavour}_{tag}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{flavour}_{tag}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{flavour}_{tag}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{flavour}_{tag}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{flavour}_{tag}_nldm_220123.lib",
)
TECH_LEF     = "asap7_tech_1x_201209.lef"
SRAM_MASTER  = "fakeram_256x128"


class KitError(Exception):
    pass


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise KitError("FLOW_HOME is not set, so the ASAP7 platform cannot be found")
    return Path(os.environ.get("PLATFORM_DIR", Path(flow_home) / "platforms" / "asap7"))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The cell libraries come first, because the first library read sets the
# time unit and the SRAM model is written in ns.
def corner_libraries(corner, sram=True):
    lib_dir = platform_dir() / "lib" / "NLDM"
    tag = CORNER_TAGS[corner]
    names = [group.format(flavour=flavour, tag=tag) for flavour in FLAVOURS for group in LIB_GROUPS]
    if sram:
        names.append(f"{SRAM_MASTER}.lib")
    paths = [lib_dir / name for name in names]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise KitError("missing Liberty files: " + ", ".join(missing))
    return [str(path) for path in paths]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def cell_lefs():
    lef_dir = platform_dir() / "lef"
    return [str(lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in LEF_FLAVOURS]


def kit_lefs(technology=True):
    lef_dir = platform_dir() / "lef"
    paths = [str(lef_dir / TECH_LEF)] if technology else []
    return paths + cell_lefs() + [str(lef_dir / f"{SRAM_MASTER}.lef")]
