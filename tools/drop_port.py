# ============================================================================
# drop_port.py : turn a top output port of a netlist into a wire
# ============================================================================

import re
import sys


def drop_port(text, port):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    return text


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, port))


if __name__ == "__main__":
    main()
