#!/usr/bin/env python3
# ============================================================================
# check_lef_dropin.py : pins and outline of two abstracts or layouts
# ============================================================================

import argparse
import os
import sys
from collections import Counter

from block_ports import file_digest, shortened

SUPPLY_USES = ("POWER", "GROUND")


class ReadError(Exception):
    pass


def kind_of(path):
    """LEF or DEF, from the first statements of the file."""
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("MACRO", "SITE", "LAYER"):
                return "LEF"
            if words[0] in ("DESIGN", "DIEAREA", "COMPONENTS"):
                return "DEF"
    raise ReadError(f"{path}: neither a MACRO nor a DESIGN statement")


def scaled(value, units):
    return round(float(value) * units)


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def lef_tokens(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def statement(tokens):
    """Words up to the next semicolon."""
    words = []
    for token in tokens:
        if token == ";":
            return words
        words.append(token)
    raise ReadError("the file ends inside a statement")


def read_lef_port(tokens, units):
    shapes = []
    layer = None
    for token in tokens:
        if token == "END":
            return shapes
        words = statement(tokens)
        if token == "LAYER":
            layer = words[0]
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                raise ReadError(f"{token} before a LAYER")
            if words[:1] == ["MASK"]:
                words = words[2:]
            points = [scaled(value, units) for value in words]
            if token == "RECT":
                left, bottom, right, top = points
                points = [min(left, right), min(bottom, top), max(left, right), max(bottom, top)]
            shapes.append((layer, token, tuple(points)))
        elif token == "VIA":
            if words[:1] == ["MASK"]:
                words = words[2:]
            shapes.append((words[-1], token, tuple(scaled(value, units) for value in words[:-1])))
    raise ReadError("the file ends inside a PORT")


def read_lef_pin(name, tokens, units):
    pin = {"direction": "INPUT", "use": "SIGNAL", "shape": "", "shapes": []}
    for token in tokens:
        if token == "END":
            ended = next(tokens, None)
            if ended != name:
                raise ReadError(f"pin {name} ends as {ended}")
            pin["shapes"].sort()
            return pin
        if token == "PORT":
            pin["shapes"] += read_lef_port(tokens, units)
            continue
        words = statement(tokens)
        if token == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif token == "USE":
            pin["use"] = words[0]
        elif token == "SHAPE":
            pin["shape"] = words[0]
    raise ReadError(f"the file ends inside pin {name}")


def read_lef(path):
    tokens = lef_tokens(path)
    units = 1000
    macros = []
    for token in tokens:
        if token == "UNITS":
            for word in tokens:
                if word == "DATABASE":
                    words = statement(tokens)
                    units = int(float(words[1]))
                elif word == "END":
                    next(tokens, None)
                    break
        elif token == "MACRO":
            macros.append(read_lef_macro(next(tokens), tokens, units))
        elif token in ("PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            name = token if token == "PROPERTYDEFINITIONS" else next(tokens)
            for word in tokens:
                if word == "END" and next(tokens, None) == name:
                    break
        elif token == "END":
            next(tokens, None)
        else:
            statement(tokens)
    if len(macros) != 1:
        raise ReadError(f"{path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None:
        raise ReadError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


def read_lef_macro(name, tokens, units):
    macro = {"name": name, "units": units, "class": "", "foreign": "", "origin": (0, 0), "size": None,
             "symmetry": "", "pins": {}}
    for token in tokens:
        if token == "END":
            ended = next(tokens, None)
            if ended != name:
                raise ReadError(f"macro {name} ends as {ended}")
            return macro
        if token == "PIN":
            pin_name = next(tokens)
            macro["pins"][pin_name] = read_lef_pin(pin_name, tokens, units)
            continue
        if token == "OBS":
            for word in tokens:
                if word == "END":
                    break
            continue
        words = statement(tokens)
        if token == "CLASS":
            macro["class"] = " ".join(words)
        elif token == "FOREIGN":
            macro["foreign"] = " ".join(words)
        elif token == "ORIGIN":
            macro["origin"] = (scaled(words[0], units), scaled(words[1], units))
        elif token == "SIZE":
            macro["size"] = (scaled(words[0], units), scaled(words[2], units))
        elif token == "SYMMETRY":
            macro["symmetry"] = " ".join(sorted(words))
    raise ReadError(f"the file ends inside macro {name}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def def_points(words, start):
    """Numbers of the point groups ( x y ) from words[start], and the index after them."""
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        points.append(tuple(words[index + 1:close]))
        index = close + 1
    return points, index


# DEF coordinates are whole database units already.
def read_def_pin(words):
    """One statement of the PINS section, from its name on."""
    pin = {"net": "", "direction": "INPUT", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 1
    while index < len(words):
        if words[index] != "+":
            raise ReadError(f"pin {words[0]}: cannot read '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "PORT" or (port is None and keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword == "NET":
            pin["net"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword in ("LAYER", "POLYGON"):
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = def_points(words, index)
            coordinates = tuple(int(value) for point in points for value in point)
            if keyword == "LAYER":
                left, bottom, right, top = coordinates
                coordinates = (min(left, right), min(bottom, top), max(left, right), max(bottom, top))
            port["shapes"].append((layer, "RECT" if keyword == "LAYER" else keyword, coordinates))
        elif keyword == "VIA":
            name = words[index]
            index += 1
            if words[index] == "MASK":
                index += 2
            points, index = def_points(words, index)
            port["shapes"].append((name, keyword, tuple(int(value) for value in points[0])))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points, index = def_points(words, index)
            port["place"] = (int(points[0][0]), int(points[0][1]), words[index])
            index += 1
        else:
            # NETEXPR, SUPPLYSENSITIVITY and the antenna figures take one or
            # two words, none of which moves a pin.
            while index < len(words) and words[index] != "+":
                index += 1
    for port in pin["ports"]:
        port["shapes"].sort()
    pin["ports"].sort(key=lambda item: (item["place"] or (0, 0, ""), item["shapes"]))
    return pin


def read_def(path):
    design = {"name": "", "units": None, "die": None, "pins": None}
    with open(path, errors="replace") as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(float(words[3]))
            elif words[0] == "DIEAREA":
                points, _ = def_points(line.replace("(", " ( ").replace(")", " ) ").split(), 1)
                design["die"] = tuple(int(value) for point in points for value in point)
            elif words[0] == "PINS":
                design["pins"] = read_def_pins(lines, path)
                break
    for key, what in (("units", "UNITS"), ("die", "DIEAREA"), ("pins", "PINS section")):
        if design[key] is None:
            raise ReadError(f"{path}: no {what}")
    return design


def read_def_pins(lines, path):
    pins = {}
    pending = []
    for line in lines:
        words = line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
        if words[:2] == ["END", "PINS"]:
            if pending:
                raise ReadError(f"{path}: the PINS section ends inside a statement")
            return pins
        for word in words:
            if word != ";":
                pending.append(word)
                continue
            if not pending or pending[0] != "-":
                raise ReadError(f"{path}: cannot read the PINS statement '{' '.join(pending[:6])}'")
            pins[pending[1]] = read_def_pin(pending[1:])
            pending = []
    raise ReadError(f"{path}: the PINS section has no end")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def shape_text(shape, units):
    layer, kind, coordinates = shape
    values = " ".join(f"{value / units:.3f}" for value in coordinates)
    return f"{layer} {kind.lower()} ({values})"


def first_difference(reference, candidate, units):
    """The first shape of either list that the other lacks, as text."""
    missing = Counter(reference) - Counter(candidate)
    extra = Counter(candidate) - Counter(reference)
    parts = []
    if missing:
        parts.append(f"{shape_text(sorted(missing)[0], units)} missing")
    if extra:
        parts.append(f"{shape_text(sorted(extra)[0], units)} added")
    more = sum(missing.values()) + sum(extra.values()) - len(parts)
    return ", ".join(parts) + (f" and {more} more" if more > 0 else "")


def compare_pins(reference, candidate, units, fields):
    """Differences of pins by name: (kind, text)."""
    differences = []
    for name in sorted(set(reference) - set(candidate)):
        differences.append(("pin missing", f"{name}: missing from the candidate"))
    for name in sorted(set(candidate) - set(reference)):
        differences.append(("pin added", f"{name}: not in the reference"))
    for name in sorted(set(reference) & set(candidate)):
        old, new = reference[name], candidate[name]
        for field in fields:
            if old[field] != new[field]:
                differences.append((field, f"{name}: {field} {old[field] or '-'} in the reference, "
                                           f"{new[field] or '-'} in the candidate"))
        if "shapes" in old:
            if old["shapes"] != new["shapes"]:
                differences.append(("shapes", f"{name}: shapes differ, {first_difference(old['shapes'], new['shapes'], units)}"))
            continue
        if len(old["ports"]) != len(new["ports"]):
            differences.append(("ports", f"{name}: {len(old['ports'])} ports in the reference, {len(new['ports'])} in the candidate"))
            continue
        for number, (old_port, new_port) in enumerate(zip(old["ports"], new["ports"])):
            where = f"{name}" + (f" port {number}" if len(old["ports"]) > 1 else "")
            if old_port["place"] != new_port["place"]:
                differences.append(("placement", f"{where}: placed at {place_text(old_port['place'], units)} in the reference, "
                                                 f"{place_text(new_port['place'], units)} in the candidate"))
            if old_port["shapes"] != new_port["shapes"]:
                differences.append(("shapes", f"{where}: shapes differ, "
                                              f"{first_difference(old_port['shapes'], new_port['shapes'], units)}"))
    return differences


def place_text(place, units):
    if place is None:
        return "nowhere"
    x, y, orientation = place
    return f"({x / units:.3f} {y / units:.3f}) {orientation}"


def supply_names(pins):
    return " ".join(sorted(name for name, pin in pins.items() if pin["use"] in SUPPLY_USES)) or "none"


def compare_lef(reference, candidate):
    units = reference["units"]
    rows = []
    differences = []
    if candidate["units"] != units:
        differences.append(("units", f"database units {units} in the reference, {candidate['units']} in the candidate"))
    items = (
        ("macro", reference["name"], candidate["name"]),
        ("class", reference["class"], candidate["class"]),
        ("foreign", reference["foreign"], candidate["foreign"]),
        ("origin (um)", size_text(reference["origin"], units, " "), size_text(candidate["origin"], units, " ")),
        ("size (um)", size_text(reference["size"], units), size_text(candidate["size"], units)),
        ("symmetry", reference["symmetry"], candidate["symmetry"]),
    )
    for item, old, new in items:
        rows.append((item, old, new))
        if old != new:
            differences.append((item.split()[0], f"{item}: {old or '-'} in the reference, {new or '-'} in the candidate"))
    rows += pin_rows(reference["pins"], candidate["pins"])
    differences += compare_pins(reference["pins"], candidate["pins"], units, ("direction", "use", "shape"))
    return rows, differences


def compare_def(reference, candidate):
    units = reference["units"]
    rows = []
    differences = []
    if candidate["units"] != units:
        differences.append(("units", f"database units {units} in the reference, {candidate['units']} in the candidate"))
    die = (" ".join(f"{value / units:.3f}" for value in reference["die"]),
           " ".join(f"{value / units:.3f}" for value in candidate["die"]))
    rows.append(("design", reference["name"], candidate["name"]))
    rows.append(("die area (um)", *die))
    if reference["name"] != candidate["name"]:
        differences.append(("design", f"design {reference['name']} in the reference, {candidate['name']} in the candidate"))
    if die[0] != die[1]:
        differences.append(("die area", f"die area ({die[0]}) in the reference, ({die[1]}) in the candidate"))
    rows += pin_rows(reference["pins"], candidate["pins"])
    differences += compare_pins(reference["pins"], candidate["pins"], units, ("net", "direction", "use", "special"))
    return rows, differences


def size_text(pair, units, between=" x "):
    return between.join(f"{value / units:.3f}" for value in pair)


def pin_rows(reference, candidate):
    def signal_count(pins):
        return str(sum(1 for pin in pins.values() if pin["use"] not in SUPPLY_USES))
    return [("signal pins", signal_count(reference), signal_count(candidate)),
            ("supply pins", supply_names(reference), supply_names(candidate))]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the pins and outline of two LEF abstracts or two DEF layouts.")
    parser.add_argument("reference", help="LEF or DEF of the block to drop in for")
    parser.add_argument("candidate", help="LEF or DEF of the same kind, to drop in")
    parser.add_argument("--report", help="file for a copy of the report")
    parser.add_argument("--most", type=int, default=40, help="differences listed one by one")
    arguments = parser.parse_args()

    problems = []
    views = {}
    for role in ("reference", "candidate"):
        path = getattr(arguments, role)
        try:
            kind = kind_of(path)
            views[role] = (kind, read_lef(path) if kind == "LEF" else read_def(path))
        except ReadError as error:
            problems.append(f"{role}: {error}")
        except (OSError, ValueError, IndexError, StopIteration) as error:
            problems.append(f"{role}: cannot read {path} ({error.__class__.__name__}: {error})")
    if not problems and views["reference"][0] != views["candidate"][0]:
        problems.append(f"a {views['reference'][0]} against a {views['candidate'][0]}; give two of one kind")
    for role, (kind, view) in views.items():
        for use in SUPPLY_USES:
            if not any(pin["use"] == use for pin in view["pins"].values()):
                problems.append(f"{role}: no {use.lower()} pin")

    lines = []
    passed = False
    if problems:
        lines += problems
        lines.append("")
        lines.append("drop-in: FAIL (the files could not be compared)")
    else:
        kind = views["reference"][0]
        compare = compare_lef if kind == "LEF" else compare_def
        rows, differences = compare(views["reference"][1], views["candidate"][1])
        lines.append(f"Pins and outline of two {'abstracts' if kind == 'LEF' else 'layouts'} ({kind}):")
        lines.append("")
        lines.append(f"{'item':<16}{'reference':<30}{'candidate':<30}result")
        for item, old, new in rows:
            lines.append(f"{item:<16}{str(old):<30}{str(new):<30}{'same' if old == new else 'DIFFERENT'}")
        if kind == "LEF":
            lines += ["", "Obstructions are not compared."]
        else:
            lines += ["", "Pins are compared by net, direction, use, shapes, placement and orientation, not by status."]
        lines += ["", "Files compared (sha256):"]
        lines += [f"{file_digest(getattr(arguments, role))}  {getattr(arguments, role)}" for role in ("reference", "candidate")]
        if differences:
            counts = Counter(kind for kind, _ in differences)
            lines += ["", f"{'difference':<16}{'count':>8}"]
            lines += [f"{kind:<16}{count:>8}" for kind, count in sorted(counts.items())]
            lines += ["", shortened([text for _, text in differences], arguments.most)]
            count = len(differences)
            lines += ["", f"drop-in: FAIL ({count} difference{'' if count == 1 else 's'})"]
        else:
            pins = len(views["reference"][1]["pins"])
            lines += ["", f"drop-in: PASS ({pins} pins with their shapes and the outline are equal)"]
            passed = True

    text = "\n".join(lines) + "\n"
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
