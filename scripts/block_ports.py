# ============================================================================
# block_ports.py : block ports, timer sessions and their files
# ============================================================================

import gzip
import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;")
GROUP_HEAD = re.compile(r'^\s*(bus|pin|type|cell)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def netlist_ports(netlist, module):
    """Bit-level ports of one module: {name: direction}, in declaration order."""
    ports = {}
    inside = False
    opener = open if not netlist.endswith(".gz") else gzip.open
    with opener(netlist, "rt") as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = DECLARATION.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(high), int(low) - step, -step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{netlist}: module {module} has no ports")
    return ports


def model_ports(liberty, cell):
    """Bit-level pins of one Liberty cell: {name: direction}.

    A bus whose bits have no pin groups of their own takes its width from its
    bus type, so a hand-written model with bus-level arcs is read as well.
    """
    types = {}
    ports = {}
    stack = []
    opener = open if not liberty.endswith(".gz") else gzip.open
    with opener(liberty, "rt") as handle:
        for line in handle:
            head = GROUP_HEAD.match(line)
            if head:
                stack.append({"kind": head.group(1), "name": head.group(2), "attributes": {}, "bits": 0})
                if "}" in line[head.end():]:
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)
                continue
            opened = line.count("{")
            closed = line.count("}")
            for _ in range(opened):
                stack.append({"kind": "other", "name": "", "attributes": {}, "bits": 0})
            for _ in range(closed):
                if not stack:
                    raise ValueError(f"{liberty}: unbalanced braces")
                group = stack.pop()
                in_cell = any(item["kind"] == "cell" and item["name"] == cell for item in stack)
                if group["kind"] == "type":
                    attributes = group["attributes"]
                    types[group["name"]] = (int(attributes.get("bit_from", 0)), int(attributes.get("bit_to", 0)))
                elif group["kind"] == "pin" and in_cell:
                    parent = stack[-1] if stack else None
                    direction = group["attributes"].get("direction")
                    if direction is None and parent is not None and parent["kind"] == "bus":
                        direction = parent["attributes"].get("direction")
                    ports[group["name"]] = direction
                    if parent is not None and parent["kind"] == "bus":
                        parent["bits"] += 1
                elif group["kind"] == "bus" and in_cell and group["bits"] == 0:
                    bus_type = group["attributes"].get("bus_type")
                    if bus_type not in types:
                        raise ValueError(f"{liberty}: bus {group['name']} has no type")
                    first, last = types[bus_type]
                    step = 1 if last >= first else -1
                    for bit in range(first, last + step, step):
                        ports[f"{group['name']}[{bit}]"] = group["attributes"].get("direction")
    if stack:
        raise ValueError(f"{liberty}: unbalanced braces")
    if not ports:
        raise ValueError(f"{liberty}: cell {cell} has no pins")
    return ports


def buses(ports):
    """Group bit-level ports into {base: (direction, [bits] or None)}."""
    grouped = {}
    for name, direction in ports.items():
        found = re.match(r"^(.+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = grouped.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    return {base: (direction, sorted(bits) if bits else None) for base, (direction, bits) in grouped.items()}


def declaration(direction, base, bits):
    if bits is None:
        return f"  {direction} {base};"
    return f"  {direction} [{max(bits)}:{min(bits)}] {base};"


def session_environment(corner, delay, netlist, top, spef, sdc_files, reports, out):
    """Environment of scripts/timer_session.tcl for one corner and one check."""
    return {
        "SESSION_CORNER":  corner,
        "SESSION_DELAY":   delay,
        "SESSION_NETLIST": str(Path(netlist).resolve()),
        "SESSION_TOP":     top,
        "SESSION_SPEF":    str(Path(spef).resolve()),
        "SESSION_SDC":     " ".join(str(Path(path).resolve()) for path in sdc_files),
        "SESSION_REPORTS": str(Path(reports).resolve()),
        "SESSION_OUT":     str(Path(out).resolve()),
    }


def run_timer(timer, script, environment, log, timeout):
    """None when the timer session ended well, else the reason it did not."""
    command = shlex.split(timer) + [script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s (log {log})"
        except OSError as error:
            return f"cannot start the timer: {error}"
    if result.returncode != 0:
        return f"the timer ended with {result.returncode} (log {log})"
    return None


def timer_error(log):
    """The first error line of a timer log, or None."""
    with open(log, errors="replace") as handle:
        for line in handle:
            if line.startswith(("[ERROR", "Error")):
                return line.rstrip("\n")
    return None


def table_lines(path):
    """(line number, text) of each line of a session's table, which must hold an 'end' line."""
    if not os.path.exists(path):
        raise ValueError(f"{path} was not written")
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "end":
                ended = True
            else:
                yield number, line
    if not ended:
        raise ValueError(f"{path} ends early")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shortened(lines, most=40):
    """The first lines of a list, and how many more there are."""
    shown = lines[:most]
    more = len(lines) - len(shown)
    return "\n".join(shown) + (f"\n... and {more} more" if more > 0 else "")
