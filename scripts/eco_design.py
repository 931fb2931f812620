#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of a patched source copy
# ============================================================================

# The copy holds rtl/, tb/ and model/ with the ECO's patches applied. Every
# path into those folders is moved into the copy. Case files, the
# specification and the flow settings stay where they are, since the ECO
# changes none of them.

import argparse
import json
import sys

COPIED = ("rtl/", "tb/", "model/")


def moved(path, root):
    if path.startswith(COPIED) or path.rstrip("/") in (c.rstrip("/") for c in COPIED):
        return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description of the base")
    parser.add_argument("--root", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    root = args.root.rstrip("/")

    design["files"] = [moved(path, root) for path in design["files"]]
    design["model"] = moved(design["model"], root)
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]

    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(root)]
    if unmoved:
        sys.exit(f"eco_design: not in the copy: {' '.join(unmoved)}")

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
