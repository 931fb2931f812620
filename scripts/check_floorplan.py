#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import collections
import os
import re
import sys

M6_PITCH = 0.064

Component = collections.namedtuple("Component", "name master x y orient")
Pin = collections.namedtuple("Pin", "name direction layer x y")


def read_settings(paths):
    """Plain 'set name value' lines of the flow's settings, a later file overriding."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+([^\s{}\[\]$]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size and pin directions of each macro."""
    sizes, directions = {}, collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


def statements(lines):
    """DEF statements end with a semicolon, section ends with the line."""
    text = []
    for line in lines:
        if line.startswith("END "):
            yield line.strip()
            continue
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": collections.Counter(), "m6": []}
    section = None
    with open(path) as handle:
        for statement in statements(handle):
            words = statement.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", statement)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                    design["components"][words[1]] = Component(words[1], words[2], x, y, orient)
            elif section == "PINS" and words[0] == "-" and "+ SPECIAL" not in statement:
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                layer = re.search(r"\+ LAYER (\w+)", statement)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if direction and layer and place:
                    design["pins"][words[1]] = Pin(words[1], direction.group(1), layer.group(1),
                                                   int(place.group(1)), int(place.group(2)))
            elif section == "BLOCKAGES" and "PLACEMENT" in statement:
                design["blockages"].append([int(word) for word in re.findall(r"-?\d+", statement)])
            elif section == "NETS" and words[0] == "-":
                body = statement.split("+")[0]
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", body)
                # A wire has two points; a via or a patch on the pin layer has one.
                for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [^)]*\))+)", statement):
                    if points.count("(") >= 2:
                        design["wires"][layer] += 1
                        if layer == "M6":
                            design["m6"].append((words[1], re.findall(r"\( (\S+) (\S+)", points)[:2]))
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--variant", default=os.environ.get("FLOW_VARIANT", ""),
                        help="settings of a derivative, read over --settings")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    arguments = parser.parse_args()

    settings_files = [arguments.settings] + ([arguments.variant] if arguments.variant else [])
    settings = read_settings(settings_files)
    centred = settings.get("sram_row_place", "spread") == "centre"
    full_edge = settings.get("side_pin_span", "above_row") == "full_edge"
    lefs = [os.path.join(arguments.platform, "lef", name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", settings["sram_master"] + ".lef")]
    sizes, directions = read_lef(lefs)
    design = read_def(arguments.def_file)
    unit = design["units"]
    check = Checker()

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------

    die_left, die_bottom, die_right, die_top = (value / unit for value in design["die"])
    frozen = (0.0, 0.0, float(settings["die_width"]), float(settings["die_height"]))
    check.expect(all(abs(placed - target) < 0.5 / unit for placed, target in zip((die_left, die_bottom, die_right, die_top), frozen)),
                 f"die ({die_left:.3f} {die_bottom:.3f}) ({die_right:.3f} {die_top:.3f}) um, "
                 f"expected the frozen outline (0 0) ({frozen[2]:.3f} {frozen[3]:.3f}) um")
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die_left + margin_x, die_bottom + margin_y, die_right - margin_x, die_top - margin_y)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_height / core_width
    check.expect(abs(aspect - float(settings["aspect_ratio"])) < 0.15,
                 f"core height over width is {aspect:.2f}, not about {settings['aspect_ratio']}")

    area = sum(sizes[part.master][0] * sizes[part.master][1]
               for part in design["components"].values()
               if part.master in sizes and not part.master.startswith(("FILLER", "DECAP")))
    utilization = area / (core_width * core_height)
    check.expect(float(settings["target_util"]) - 0.02 <= utilization <= float(settings["target_util"]) + 0.18,
                 f"utilization {utilization:.3f} is far from the starting {settings['target_util']}")

    # ------------------------------------------------------------------------
    # SRAM row
    # ------------------------------------------------------------------------

    def bank(part):
        return int(re.findall(r"\[(\d+)\\?\]", part.name)[-1])

    srams = sorted((part for part in design["components"].values() if part.master == settings["sram_master"]), key=bank)
    sram_width, sram_height = sizes[settings["sram_master"]]
    check.expect(len(srams) > 0, "no SRAM found")
    for index, part in enumerate(srams):
        paired = index % 2 == 0 and index + 1 < len(srams)
        expected = "FN" if paired else "N"
        check.expect(part.orient == expected, f"{part.name} is {part.orient}, expected {expected}")
        check.expect(abs(part.y / unit - core[1]) < 1e-3, f"{part.name} is not on the south core edge")
        if index > 0:
            check.expect(part.x > srams[index - 1].x, f"{part.name} is not east of bank {index - 1}")
    row_left, row_right = core[0], core[2]
    if srams and centred:
        # A centred row leaves a register column and its halo at both ends.
        row_left, row_right = srams[0].x / unit, srams[-1].x / unit + sram_width
        west_column, east_column = row_left - core[0], core[2] - row_right
        check.expect(abs(west_column - east_column) <= float(settings["site_width"]) + 1e-3,
                     f"the SRAM row leaves {west_column:.3f} um at the west and {east_column:.3f} um at the east, "
                     f"expected it centred")
        least = float(settings["register_column_width"]) + float(settings["sram_row_halo"])
        for side, width in (("west", west_column), ("east", east_column)):
            check.expect(width >= least - 1e-3, f"the {side} column beside the row is {width:.3f} um, expected {least:.3f} um at least")
    elif srams:
        check.expect(abs(srams[0].x / unit - core[0]) < 1e-3, "bank 0 is not flush with the west core edge")
        check.expect(abs(srams[-1].x / unit + sram_width - core[2]) < 1e-3, "the last bank is not flush with the east core edge")
    sram_top = core[1] + sram_height
    halo = float(settings["sram_row_halo"])
    keep_out = sram_top + halo

    # Channels: the gaps in the row, each as wide as the setting at least and
    # covered by a placement blockage.
    edges = sorted((part.x / unit, part.x / unit + sram_width) for part in srams)
    channels = [(left_end, right_start) for (_, left_end), (right_start, _) in zip(edges, edges[1:]) if right_start - left_end > 1e-3]
    expected_channels = len(srams) // 2 + len(srams) % 2
    check.expect(len(channels) == expected_channels, f"{len(channels)} channels in the SRAM row, expected {expected_channels}")
    for left, right in channels:
        check.expect(right - left >= float(settings["sram_channel_min"]) - 0.1,
                     f"channel at {left:.2f} um is {right - left:.2f} um wide")
        if centred:
            check.expect(right - left <= float(settings["sram_channel_min"]) + 0.1,
                         f"channel at {left:.2f} um is {right - left:.2f} um wide, expected {settings['sram_channel_min']} um")
        covered = any(box[0] / unit <= left + 1e-3 and box[2] / unit >= right - 1e-3 and box[3] / unit >= keep_out - 1e-3
                      for box in design["blockages"])
        check.expect(covered, f"channel at {left:.2f} um has no placement blockage")

    # No standard cell in a channel, on the SRAM row or in its halo. Beside a
    # centred row the columns take cells.
    for part in design["components"].values():
        if part.master == settings["sram_master"] or part.master not in sizes:
            continue
        left, right = part.x / unit, part.x / unit + sizes[part.master][0]
        if part.y / unit < keep_out - 1e-3 and right > row_left - halo + 1e-3 and left < row_right + halo - 1e-3:
            check.expect(False, f"{part.name} stands at {part.x / unit:.2f} {part.y / unit:.2f} um, below the row keep-out")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    side_layers = settings_list(settings_files, "side_pin_layers")
    north_layers = settings_list(settings_files, "north_pin_layers")
    west_heights = []
    for pin in design["pins"].values():
        x, y = pin.x / unit, pin.y / unit
        if pin.name.startswith(("stream_in_", "report_in_")):
            west_heights.append(y)
            check.expect(abs(x - die_left) < 1.0, f"{pin.name} is not on the west edge")
            if full_edge:
                check.expect(core[1] <= y <= core[3], f"{pin.name} lies outside the core's height")
            else:
                check.expect(y > sram_top, f"{pin.name} is beside the SRAM row")
            check.expect(pin.layer in side_layers, f"{pin.name} is on {pin.layer}")
            twin = design["pins"].get(pin.name.replace("_in_", "_out_"))
            if check.expect(twin is not None, f"{pin.name} has no east twin"):
                check.expect(abs(twin.x / unit - die_right) < 1.0, f"{twin.name} is not on the east edge")
                check.expect(twin.y == pin.y and twin.layer == pin.layer,
                             f"{twin.name} at {twin.y / unit:.3f} um on {twin.layer}, west twin at {y:.3f} um on {pin.layer}")
        elif pin.name.startswith(("stream_out_", "report_out_")):
            continue
        else:
            check.expect(abs(y - die_top) < 1.0, f"{pin.name} is not on the north edge")
            check.expect(pin.layer in north_layers, f"{pin.name} is on {pin.layer}")
    if "clk" in design["pins"]:
        centre = (die_left + die_right) / 2
        check.expect(abs(design["pins"]["clk"].x / unit - centre) < 1.0, "clk is not at the north centre")
    if full_edge and west_heights:
        check.expect(min(west_heights) < sram_top,
                     f"the lowest west pin is at {min(west_heights):.3f} um, none beside the SRAM row")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    drivers, net_of = {}, {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin) and design["pins"][pin].direction == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif directions.get(design["components"][instance].master, {}).get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    def master_of(instance):
        return design["components"][instance].master if instance in design["components"] else ""

    def domain(instance):
        """Clock port that reaches this register, through buffers and gates."""
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            net = net_of.get((driver[0], "A"), net_of.get((driver[0], "CLK")))
        return None

    def next_scan_inputs(net):
        """SI pins and scan_out ports that a net reaches through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and master_of(instance).startswith(("BUF", "INV", "CKINV", "HB")):
                    queue.append(net_of.get((instance, "Y")))
        return found

    chain_ports = sorted((name for name in design["pins"] if name.startswith("scan_in")), key=lambda name: int(re.findall(r"\d+", name)[-1]))
    lengths = []
    for port in chain_ports:
        index = int(re.findall(r"\d+", port)[-1])
        flops, net, broken = [], port, False
        while True:
            following = next_scan_inputs(net)
            if not check.expect(len(following) == 1, f"chain {index} forks or ends after {len(flops)} flops"):
                broken = True
                break
            instance, pin = following[0]
            if instance == "PIN":
                check.expect(pin == f"scan_out[{index}]", f"chain {index} ends on {pin}")
                break
            flops.append(instance)
            net = net_of.get((instance, "QN"), net_of.get((instance, "Q")))
        if broken:
            continue
        lengths.append(len(flops))
        expected_clock = "hclk" if index == len(chain_ports) - 1 else "clk"
        for flop in flops:
            check.expect(not re.search(r"u_(reset_)?sync", flop), f"chain {index} holds synchronizer flop {flop}")
            clock = domain(flop)
            check.expect(clock == expected_clock, f"chain {index} holds {flop} of {clock}")
    # The last chain holds the fabric clock's registers alone, so only the
    # compute chains are held to equal lengths.
    compute = lengths[:-1]
    if compute:
        check.expect(max(compute) - min(compute) <= max(2, 0.1 * max(compute)),
                     f"compute chain lengths run from {min(compute)} to {max(compute)}")

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------

    allowed = layer_range(settings["signal_layers"])
    for layer, count in design["wires"].items():
        check.expect(layer in allowed, f"{count} signal wires on {layer}")

    print(f"check_floorplan: core {core_width:.2f} x {core_height:.2f} um, utilization {utilization:.3f}, "
          f"{len(srams)} SRAMs, {len(channels)} channels, {len(design['pins'])} pins, chains {lengths}")
    if design["m6"] and srams:
        print(row_m6_use(design["m6"], unit, row_left, row_right, core[1], sram_top))
    for failure in check.failures[:50]:
        print(f"FAIL {failure}")
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} failures")
        return 1
    print("check_floorplan: PASS")
    return 0


def settings_list(paths, name):
    found = []
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+" + name + r"\s+\{([^}]*)\}", line)
            if match:
                found = match.group(1).split()
    return found


def row_m6_use(segments, unit, left, right, bottom, top):
    """Signal nets on M6 over the SRAM row, its tracks in use and their length."""
    nets, tracks, length = set(), set(), 0.0
    for net, ((x0, y0), (x1, y1)) in segments:
        x0, y0 = float(x0) / unit, float(y0) / unit
        x1 = x0 if x1 == "*" else float(x1) / unit
        y1 = y0 if y1 == "*" else float(y1) / unit
        if y0 != y1 or not bottom <= y0 <= top:
            continue
        covered = min(max(x0, x1), right) - max(min(x0, x1), left)
        if covered > 0:
            nets.add(net)
            tracks.add(y0)
            length += covered
    free = int((top - bottom) / M6_PITCH) + 1
    return (f"check_floorplan: M6 over the SRAM row: {len(nets)} nets on {len(tracks)} of {free} tracks, "
            f"{length:.0f} um, {length / (free * (right - left)):.1%} of the track length")


def layer_range(text):
    low, high = (int(part[1:]) for part in text.split("-"))
    return {f"M{level}" for level in range(low, high + 1)}


if __name__ == "__main__":
    sys.exit(main())
