#!/usr/bin/env python3
"""Hold a floorplanned or placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py --block NAME --def FILE --lef FILE [--lef FILE ...] [--flow DIR]

Prints one line for each check with its figure, and exits 1 if any check fails.
A file or section that can't be read is a failure too.
"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 1.0
MAX_COLUMN_CHANNEL_UM = 12.0
EVENT_PIN_SHARE = 0.25
CLOCK_PIN_SHARE = 0.02
CLOCK_PIN_SPREAD_UM = 2.0
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
QUADRANT_PLACES = {0: ("west", "south", "FS"), 1: ("east", "south", "S"),
                   2: ("west", "north", "N"), 3: ("east", "north", "FN")}
PARTITION_MASTER = "cgp_quadrant"
NORTH_PORT_PATTERNS = ["aclk", "aresetn", "s_axil_*", "tck", "trst_n", "tms", "tdi", "tdo", "tdo_en",
                       "test_mode", "scan_en", "scan_in[*]", "scan_out[*]"]


PIN_ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def name_matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


class CheckError(Exception):
    pass


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def read_settings(path):
    """Plain 'set name value' lines of a block's setup.tcl."""
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            settings[match.group(1)] = value[1:-1].split()
        else:
            settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    vias = {}
    for path in paths:
        kind = None
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if kind is None and words[0] == "PROPERTYDEFINITIONS":
                kind, name = "PROPERTY", "PROPERTYDEFINITIONS"
            elif kind is None and words[0] in ("MACRO", "SITE", "VIA") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = [0.0, 0.0, "CORE"]
                elif kind == "VIA":
                    vias[name] = set()
            elif kind is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = None
            elif kind in ("MACRO", "SITE") and words[0] == "SIZE" and len(words) >= 4:
                size = [float(words[1]), float(words[3])]
                if kind == "MACRO" and masters[name][0] == 0.0:
                    masters[name][:2] = size
                elif kind == "SITE":
                    sites[name] = tuple(size)
            elif kind == "MACRO" and words[0] == "CLASS" and len(words) > 1 and masters[name][2] == "CORE":
                masters[name][2] = words[1].rstrip(";")
            elif kind == "VIA" and words[0] == "LAYER" and len(words) > 1:
                vias[name].add(words[1].rstrip(";"))
    return {name: tuple(value) for name, value in masters.items()}, sites, vias


def def_sections(text):
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        sections[name] = match.group(1) if match else None
    return sections


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_def(path, vias):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "scale": scale}

    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS"):
        if sections[name] is None:
            raise CheckError("%s has no %s section" % (path, name))

    via_layers = dict(vias)
    for statement in statements(sections["VIAS"] or ""):
        name = statement.split()[1]
        layers = set(re.findall(r"\+ LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement))
        found = {layer for pair in layers for layer in pair}
        found |= set(re.findall(r"\+ RECT\s+(\S+)", statement))
        via_layers[name] = found

    layout["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    layout["components"] = []
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        source = re.search(r"\+\s+SOURCE\s+(\w+)", statement)
        layout["components"].append({
            "name": words[1], "master": words[2], "source": source.group(1) if source else "NETLIST",
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / scale for v in halo.groups()] if halo else None,
        })

    layout["pins"] = []
    for statement in statements(sections["PINS"]):
        words = statement.split()
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        box = None
        if place and shapes:
            origin = (int(place.group(2)), int(place.group(3)))
            corners = []
            for _, x1, y1, x2, y2 in shapes:
                for x, y in ((int(x1), int(y1)), (int(x2), int(y2))):
                    dx, dy = PIN_ORIENT[place.group(4)](x, y)
                    corners.append(((origin[0] + dx) / scale, (origin[1] + dy) / scale))
            box = (min(c[0] for c in corners), min(c[1] for c in corners),
                   max(c[0] for c in corners), max(c[1] for c in corners))
        layout["pins"].append({
            "name": words[1].replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layers": [shape[0] for shape in shapes],
            "box": box,
            "location": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None,
        })

    def wiring_layers(statement):
        found = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", statement))
        for token in re.findall(r"\)\s+(\S+)", statement):
            found |= via_layers.get(token, set())
        return {layer for layer in found if metal_index(layer) is not None}

    layout["special_nets"] = []
    for statement in statements(sections["SPECIALNETS"] or ""):
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layout["special_nets"].append({"name": statement.split()[1], "use": use.group(1) if use else "SIGNAL",
                                       "layers": wiring_layers(statement)})
    layout["nets"] = []
    for statement in statements(sections["NETS"] or ""):
        layout["nets"].append({"name": statement.split()[1], "layers": wiring_layers(statement)})
    return layout


class Report:
    def __init__(self):
        self.passes = 0
        self.failures = 0

    def item(self, passed, name, figure):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, figure))
        if passed:
            self.passes += 1
        else:
            self.failures += 1

    def info(self, name, figure):
        print("INFO %s: %s" % (name, figure))


def outline(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_edge(pin, die):
    box = pin["box"]
    edges = []
    if abs(box[2] - die[2]) < 1e-3:
        edges.append("east")
    if abs(box[0] - die[0]) < 1e-3:
        edges.append("west")
    if abs(box[3] - die[3]) < 1e-3:
        edges.append("north")
    if abs(box[1] - die[1]) < 1e-3:
        edges.append("south")
    return edges


def check(args):
    flow = Path(args.flow)
    setup = flow / args.block / "setup.tcl"
    if not setup.is_file():
        raise CheckError("no settings at %s" % setup)
    settings = read_settings(setup)
    masters, sites, vias = read_lefs(args.lef)
    layout = read_def(args.def_file, vias)
    report = Report()
    die = layout["die"]
    partition = args.block == PARTITION_MASTER

    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in masters})
    if unknown:
        raise CheckError("no LEF for masters: %s" % ", ".join(unknown[:5]))
    if not layout["rows"]:
        raise CheckError("%s has no rows" % args.def_file)

    # utilization
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise CheckError("no LEF for site %s" % site)
        width, height = sites[site]
        row_boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    def area(components):
        return sum(masters[c["master"]][0] * masters[c["master"]][1] for c in components)

    # the outline is set by the netlist's own cells and macros; taps and the layout's buffers come on top
    netlist_share = 100.0 * area(c for c in layout["components"] if c["source"] not in ("DIST", "TIMING")) / core_area
    layout_share = 100.0 * area(layout["components"]) / core_area
    if partition:
        target = 100.0 * float(settings["utilization"])
        report.item(target == 63.0, "utilization setting", "%.1f%% (target 63%%)" % target)
        if "core_size" in settings:
            # a core fixed at the RTL freeze must be the one laid out, and the netlist must fit it at the target
            width, height = (float(v) for v in settings["core_size"])
            report.item(abs(core[2] - core[0] - width) < 0.001 and abs(core[3] - core[1] - height) < 0.001,
                        "core of the RTL freeze", "%.3f x %.3f um (setting %.3f x %.3f um)"
                        % (core[2] - core[0], core[3] - core[1], width, height))
            report.item(netlist_share <= target + UTILIZATION_TOLERANCE, "utilization of the netlist",
                        "%.2f%% of the fixed %.2f x %.2f um core (at most %.1f%%)"
                        % (netlist_share, core[2] - core[0], core[3] - core[1], target + UTILIZATION_TOLERANCE))
        else:
            report.item(abs(netlist_share - target) <= UTILIZATION_TOLERANCE, "utilization of the netlist",
                        "%.2f%% of a %.2f x %.2f um core (target %.1f%% within %.1f points)"
                        % (netlist_share, core[2] - core[0], core[3] - core[1], target, UTILIZATION_TOLERANCE))
    report.info("utilization with taps and layout buffers", "%.2f%% of a %.2f x %.2f um core"
                % (layout_share, core[2] - core[0], core[3] - core[1]))

    # macros: placed, orientation, grid, halos and rows kept clear
    blocks = [c for c in layout["components"] if masters[c["master"]][2].startswith("BLOCK")]
    site_width, row_height = sites[layout["rows"][0][0]]
    unplaced = [c["name"] for c in blocks if c["location"] is None]
    report.item(not unplaced and blocks, "macros placed", "%d of %d" % (len(blocks) - len(unplaced), len(blocks)))
    blocks = [c for c in blocks if c["location"] is not None]
    bad_orient = ["%s %s" % (c["name"], c["orient"]) for c in blocks if c["orient"] not in ALLOWED_ORIENTATIONS]
    report.item(not bad_orient, "macro orientations",
                "%s" % (", ".join(sorted({ALLOWED_ORIENTATIONS[c["orient"]] for c in blocks
                                          if c["orient"] in ALLOWED_ORIENTATIONS})) if not bad_orient
                        else "not R0/MY/MX/R180: " + ", ".join(bad_orient[:4])))

    def on_grid(value, origin, step):
        ratio = (value - origin) / step
        return abs(ratio - round(ratio)) < 1e-3

    off_grid = [c["name"] for c in blocks
                if not (on_grid(c["location"][0], core[0], site_width) and on_grid(c["location"][1], core[1], row_height))]
    report.item(not off_grid, "macros on the placement grid",
                "%d of %d on %.3f x %.3f um sites" % (len(blocks) - len(off_grid), len(blocks), site_width, row_height))

    no_halo = [c["name"] for c in blocks if not c["halo"] or min(c["halo"]) <= 0]
    report.item(not no_halo, "macro halos",
                ("every macro, least %.2f um" % min(min(c["halo"]) for c in blocks)) if not no_halo and blocks
                else "missing on " + ", ".join(no_halo[:4]))
    kept_out = []
    for c in blocks:
        box = outline(c, masters)
        left, bottom, right, top = c["halo"] or (0, 0, 0, 0)
        halo_box = (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)
        kept_out += [c["name"] for row in row_boxes if overlaps(row, halo_box)]
    report.item(not kept_out, "rows clear of macros and halos",
                "%d rows" % len(row_boxes) if not kept_out else "rows under " + ", ".join(sorted(set(kept_out))[:4]))

    # pins
    signal_pins = [p for p in layout["pins"] if p["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [p["name"] for p in signal_pins if p["location"] is None]
    report.item(not unplaced_pins, "pins placed", "%d of %d" % (len(signal_pins) - len(unplaced_pins), len(signal_pins)))
    signal_pins = [p for p in signal_pins if p["location"] is not None]
    height = die[3] - die[1]
    width = die[2] - die[0]
    if partition:
        edge = settings.get("pin_edge", "")
        report.item(edge == "east", "pin edge setting", edge or "missing")
        off_edge = [p["name"] for p in signal_pins if "east" not in pin_edge(p, die)]
        report.item(not off_edge, "pins on the east edge",
                    "%d of %d" % (len(signal_pins) - len(off_edge), len(signal_pins))
                    + ("" if not off_edge else ", not: " + ", ".join(off_edge[:4])))
        events = [p for p in signal_pins if p["name"].startswith("event_")]
        highest = max((p["location"][1] - die[1] for p in events), default=None)
        report.item(events and highest <= EVENT_PIN_SHARE * height, "event pins at the south end",
                    "%d pins up to %.2f um of %.2f" % (len(events), highest, height) if events else "no event pins")
        clock = [p for p in signal_pins if p["name"] == "clk"]
        offset = abs(clock[0]["location"][1] - die[1] - height / 2) if clock else None
        report.item(clock and offset <= CLOCK_PIN_SHARE * height, "clock pin at the middle",
                    "%.2f um from the middle" % offset if clock else "no clk pin")
    else:
        partitions = [c for c in blocks if c["master"] == PARTITION_MASTER]
        if len(partitions) != 4:
            raise CheckError("expected 4 %s instances, found %d" % (PARTITION_MASTER, len(partitions)))
        boxes = {}
        misplaced = []
        for c in partitions:
            match = re.search(r"(\d+)\D*$", c["name"])
            quadrant = int(match.group(1)) if match else -1
            if quadrant not in QUADRANT_PLACES:
                raise CheckError("can't tell the quadrant of %s" % c["name"])
            box = outline(c, masters)
            boxes[quadrant] = box
            column, row, orient = QUADRANT_PLACES[quadrant]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            where = ("west" if centre[0] < (die[0] + die[2]) / 2 else "east",
                     "south" if centre[1] < (die[1] + die[3]) / 2 else "north")
            if where != (column, row) or c["orient"] != orient:
                misplaced.append("P%d %s-%s %s" % (quadrant, where[1], where[0], ALLOWED_ORIENTATIONS.get(c["orient"], c["orient"])))
        report.item(not misplaced, "partition places",
                    "P0 SW MX, P1 SE R180, P2 NW R0, P3 NE MY" if not misplaced else ", ".join(misplaced))
        channels = []
        for west, east in ((0, 2), (1, 3)):
            lower, upper = boxes[west], boxes[east]
            channels.append(upper[1] - lower[3])
        report.item(all(0 < c <= MAX_COLUMN_CHANNEL_UM for c in channels), "channels between the partitions of a column",
                    "west %.2f um, east %.2f um (at most %.0f)" % (channels[0], channels[1], MAX_COLUMN_CHANNEL_UM))
        spine = (max(boxes[0][2], boxes[2][2]), min(boxes[1][0], boxes[3][0]))
        report.info("spine", "%.2f um wide" % (spine[1] - spine[0]))

        by_name = {p["name"]: p for p in signal_pins}
        spans = []
        wrong = []
        for link in range(4):
            pins = [p for n, p in by_name.items() if n.startswith("trace%d_" % link)]
            if not pins:
                wrong.append("trace%d missing" % link)
                continue
            wrong += [p["name"] for p in pins if "south" not in pin_edge(p, die)
                      or not spine[0] <= p["location"][0] <= spine[1]]
            xs = [p["location"][0] for p in pins]
            spans.append((min(xs), max(xs)))
        ordered = len(spans) == 4 and all(spans[i][1] < spans[i + 1][0] for i in range(3))
        report.item(not wrong and ordered, "trace links south, in quadrant order west to east",
                    " ".join("%.1f-%.1f" % span for span in spans) + ("" if not wrong else ", off: " + ", ".join(wrong[:4])))
        centre = (die[0] + die[2]) / 2
        clock_pins = [by_name.get(n) for n in ("clk", "rst_n")]
        clock_ok = all(p and "south" in pin_edge(p, die) and abs(p["location"][0] - centre) <= CLOCK_PIN_SPREAD_UM
                       for p in clock_pins)
        report.item(clock_ok, "clk and rst_n south on the spine's centre line",
                    ", ".join("%s %.2f um off" % (n, abs(p["location"][0] - centre)) if p else n + " missing"
                              for n, p in zip(("clk", "rst_n"), clock_pins)))
        north = [p for p in signal_pins if any(name_matches(p["name"], pattern) for pattern in NORTH_PORT_PATTERNS)]
        off_north = [p["name"] for p in north if "north" not in pin_edge(p, die)]
        report.item(north and not off_north, "AXI4-Lite, TAP and scan pins north",
                    "%d of %d" % (len(north) - len(off_north), len(north)) + ("" if not off_north else ", not: " + ", ".join(off_north[:4])))
        others = [n for n in by_name if not n.startswith("trace") and n not in ("clk", "rst_n")
                  and not any(name_matches(n, pattern) for pattern in NORTH_PORT_PATTERNS)]
        report.item(not others, "every pin in a group", "yes" if not others else "not: " + ", ".join(others[:4]))

    # layers
    top_signal = settings.get("top_signal_layer", "")
    expected_top = "M6" if partition else "M7"
    signal_range = settings.get("signal_layers", "")
    report.item(top_signal == expected_top and signal_range.endswith("-" + expected_top), "routing layer settings",
                "signals %s, top signal layer %s (target %s)" % (signal_range or "missing", top_signal or "missing", expected_top))
    limit = metal_index(expected_top)
    high_pins = ["%s %s" % (p["name"], layer) for p in signal_pins for layer in p["layers"]
                 if (metal_index(layer) or 0) > limit]
    report.item(not high_pins, "signal pins up to %s" % expected_top,
                "layers %s" % " ".join(sorted({layer for p in signal_pins for layer in p["layers"]}, key=metal_index))
                if not high_pins else ", ".join(high_pins[:4]))
    high_nets = ["%s %s" % (n["name"], layer) for n in layout["nets"] for layer in n["layers"] if metal_index(layer) > limit]
    report.item(not high_nets, "signal wiring up to %s" % expected_top,
                "%d routed nets" % sum(1 for n in layout["nets"] if n["layers"]) if not high_nets else ", ".join(high_nets[:4]))
    supply_layers = {layer for n in layout["special_nets"] for layer in n["layers"]}
    supply_pin_layers = {layer for p in layout["pins"] if p["use"] in ("POWER", "GROUND") for layer in p["layers"]}
    if partition:
        supply_top = max((metal_index(layer) for layer in supply_layers | supply_pin_layers), default=0)
        pins_ok = supply_pin_layers == {"M6"}
        report.item(supply_top <= 6 and pins_ok and settings.get("supply_pin_layer") == "M6", "supply up to M6, pins on M6",
                    "grid on %s, supply pins on %s" % (" ".join(sorted(supply_layers, key=metal_index)) or "nothing",
                                                       " ".join(sorted(supply_pin_layers)) or "nothing"))
    else:
        report.item(sorted(settings.get("power_only_layers", [])) == ["M8", "M9"], "power-only layer setting",
                    " ".join(settings.get("power_only_layers", [])) or "missing")
        misuse = ["%s %s" % (n["name"], layer) for n in layout["special_nets"] for layer in n["layers"]
                  if metal_index(layer) > limit and n["use"] not in ("POWER", "GROUND")]
        report.item({"M8", "M9"} <= supply_layers and not misuse, "M8 and M9 for power only",
                    "supply grid on %s" % " ".join(sorted(supply_layers, key=metal_index)) if not misuse else ", ".join(misuse[:4]))

    # scan
    excluded = settings.get("scan_exclude", [])
    excluded_masters = settings.get("scan_exclude_masters", [])
    flops = [c for c in layout["components"] if re.match(r"(DFF|SDF)", c["master"])]
    plain = [c["name"] for c in flops if c["master"].startswith("DFF")
             and not any(name_matches(c["name"], pattern) for pattern in excluded)
             and not any(name_matches(c["master"], pattern) for pattern in excluded_masters)]
    left_out = sum(1 for c in flops if c["master"].startswith("DFF")) - len(plain)
    report.item(flops and not plain, "scan flops",
                "%d of %d flops, %d left out by rule" % (len(flops) - left_out - len(plain), len(flops), left_out)
                + ("" if not plain else ", plain: " + ", ".join(plain[:3])))
    chains = int(settings.get("scan_chains", "0"))
    scan_ins = [p for p in layout["pins"] if p["name"].startswith("scan_in[")]
    scan_outs = [p for p in layout["pins"] if p["name"].startswith("scan_out[")]
    report.item(chains == (16 if partition else 64) and len(scan_ins) == chains and len(scan_outs) == chains,
                "scan chain ports", "%d chains set, %d scan_in, %d scan_out" % (chains, len(scan_ins), len(scan_outs)))

    print("%d passed, %d failed" % (report.passes, report.failures))
    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"))
    args = parser.parse_args()
    try:
        failures = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("FAIL check could not run: %s" % error)
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
