#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan and scan targets of the vse_tile layout
# ==============================================================================

import argparse
import bisect
import glob
import math
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Starting utilization of the base tile, of its compact derivative, of its
# speed grade, of its low-power revision and of the late changes eco3 and
# eco4, which keep the base's outline. The outline is rounded to whole sites
# and rows, which moves it by a few tenths of a point.
UTILIZATION        = {"tile": 0.46, "compact": 0.52, "fast": 0.46, "low_power": 0.46, "eco3": 0.46, "eco4": 0.46}
UTILIZATION_SLACK  = 0.01
ORIENTATIONS       = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
ROTATIONS          = {"W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
CHANNEL_MIN_UM     = 15.0
CHANNEL_MAX_UM     = 20.0

# Every 10 um of width must hold its share of reserved tracks, so that a chip
# route crossing the tile never has to detour far to find one
M7_RESERVED        = 1.0 / 3.0
M7_RESERVED_SLACK  = 0.01
M7_WINDOW_UM       = 10.0
M7_WINDOW_RANGE    = (0.25, 0.42)

# Chip wires over the tile
M7_WIDTH_UM        = 0.032
M5_WIDTH_UM        = 0.024

# Orientations of the array in x. MX keeps the x of R0 and R180 that of MY,
# the tile mirrored about its east edge.
MIRRORS            = {"R0": "MX", "MY": "R180"}

SIGNAL_LAYERS      = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS      = ["M8", "M9"]
SUPPLY_NETS        = {"VDD", "VSS"}
SCAN_CHAINS        = 16
FABRIC_CHAIN       = 15
SYNCHRONIZER       = "u_sync"
BITMAP_PAIRS       = [("u_scan.u_bitmap%d.u_mem" % (2 * pair), "u_scan.u_bitmap%d.u_mem" % (2 * pair + 1))
                      for pair in range(4)]

ROOT          = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEFS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CASES         = os.path.join(ROOT, "tests", "cases", "floorplan")

# Build folder and settings overlay of each set of targets
BUILDS        = {"tile": "vse_tile", "compact": "vse_tile_compact", "fast": "vse_tile_fast",
                 "low_power": "vse_tile_low_power", "eco3": "vse_tile_eco3", "eco4": "vse_tile_eco4"}
OVERLAYS      = {"tile": None, "compact": os.path.join(ROOT, "flow", "compact.mk"),
                 "fast": os.path.join(ROOT, "flow", "fast.mk"),
                 "low_power": os.path.join(ROOT, "flow", "low_power.mk"), "eco3": None, "eco4": None}

# Checks whose targets differ between the two sets
COMPACT_CHECKS = ("settings", "utilization")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin:
                    master.pins[pin][0] = words[1].rstrip(";")
                elif words[0] == "USE" and pin:
                    master.pins[pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def platform_lefs():
    paths = sorted(glob.glob(os.path.join(PLATFORM_LEFS, "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(PLATFORM_LEFS, "fake*.lef")))
    if not paths:
        raise Unreadable("no ASAP7 LEF files in %s" % PLATFORM_LEFS)
    return paths


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Design:
    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.tracks = defaultdict(list)
        self.components = {}
        self.pins = {}
        self.blockages = defaultdict(list)
        self.special = []
        self.nets = {}
        self.net_layers = {}

    def um(self, value):
        return value / self.dbu


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """Split a DEF section body into its statements, one per '- NAME ... ;'."""
    for body in re.split(r";\s*(?=-\s)", text):
        body = body.strip().rstrip(";").strip()
        if body.startswith("-"):
            yield body[1:].split()


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def wire_layers(words):
    """Layers named after ROUTED, FIXED, COVER, NOROUTE or NEW in a net statement."""
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NOROUTE", "NEW"):
            layers.add(words[index + 1])
    return layers


def special_segments(words):
    """Wire segments of a special net as (layer, width, x0, y0, x1, y1) in DEF units."""
    segments = []
    index = 0
    layer, width, last = None, 0, None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
            layer, width, last = words[index + 1], int(words[index + 2]), None
            index += 3
            continue
        if word == "RECT" and index + 1 < len(words):
            layer, width, last = words[index + 1], 0, None
            index += 2
            continue
        if word == "POLYGON":
            layer, last = None, None
        if word == "(" and layer and index + 3 < len(words) and words[index + 3] == ")":
            x = last[0] if words[index + 1] == "*" and last else words[index + 1]
            y = last[1] if words[index + 2] == "*" and last else words[index + 2]
            point = (int(x), int(y))
            if last is not None and index + 3 < len(words):
                segments.append((layer, width) + last + point)
            last = point
            index += 4
            continue
        if word == "+":
            last = last if index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK") else None
        index += 1
    return segments


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))
    design = Design()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        design.dbu = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if die:
        design.die = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design.rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))

    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design.tracks[layer].append((axis, int(start), int(count), int(step)))

    for words in statements(section(text, "COMPONENTS")):
        name, master = unescape(words[0]), words[1]
        place, orient = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design.components[name] = (master, place, orient)

    for words in statements(section(text, "PINS")):
        name = unescape(words[0])
        pin = {"layer": None, "box": None, "place": None, "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                shape = [value for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                pin["layer"] = words[index + 1]
                pin["box"] = tuple(int(value) for value in shape[:4])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design.pins[name] = pin

    for words in statements(section(text, "BLOCKAGES")):
        if words[0] != "LAYER":
            continue
        layer = words[1]
        numbers = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
        for first in range(0, len(numbers) - 3, 4):
            x0, y0, x1, y1 = numbers[first:first + 4]
            design.blockages[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    for words in statements(section(text, "SPECIALNETS")):
        use = words[words.index("USE") + 1] if "USE" in words else ""
        design.special.append((unescape(words[0]), use, special_segments(words)))

    for words in statements(section(text, "NETS")):
        name = unescape(words[0])
        end = words.index("+") if "+" in words else len(words)
        connections = []
        index = 1
        while index + 3 <= end:
            if words[index] == "(" and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        design.nets[name] = connections
        layers = wire_layers(words[end:])
        if layers:
            design.net_layers[name] = layers
    return design


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def footprint(design, masters, name):
    master_name, place, orient = design.components[name]
    master = masters[master_name]
    width, height = master.width * design.dbu, master.height * design.dbu
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def core_box(design):
    if not design.rows:
        return design.die
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def merged(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


def within(spans, starts, low, high):
    """Whether [low, high] lies inside one of the merged spans, whose starts are given."""
    index = bisect.bisect_right(starts, low) - 1
    return index >= 0 and spans[index][1] >= high


def grid_offset(x, origin, pitch):
    """Distance from x to the nearest point of the grid, between -pitch/2 and pitch/2."""
    offset = (x - origin) % pitch
    return offset - pitch if offset > pitch / 2 else offset


def vertical_grid(design, layer):
    """Origin and pitch of the first vertical track line of a layer, and every vertical track."""
    lines = [(start, count, step) for axis, start, count, step in design.tracks.get(layer, []) if axis == "X"]
    if not lines or lines[0][2] <= 0:
        return None
    tracks = sorted({start + index * step for start, count, step in lines for index in range(count)})
    return lines[0][0], lines[0][2], tracks


# Pin shape turned by its DEF orientation about its place
PIN_TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
             "FS": lambda x, y: (x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def pin_box(pin):
    x, y, orient = pin["place"]
    x0, y0, x1, y1 = pin["box"]
    corners = [PIN_TURNS.get(orient, PIN_TURNS["N"])(px, py) for px, py in ((x0, y0), (x1, y1))]
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def wire_shortfall(low, high, origin, pitch, half):
    """How far the best-placed wire of the grid juts out of [low, high], 0 where one fits."""
    index = math.floor(((low + high) / 2 - origin) / pitch)
    centres = [origin + (index + step) * pitch for step in (-1, 0, 1, 2)]
    return min(max(low - (centre - half), centre + half - high, 0) for centre in centres)


def macros_of(design, masters):
    return sorted(name for name, (master, place, orient) in design.components.items()
                  if master in masters and masters[master].kind == "BLOCK")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise Unreadable(str(error))
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        return None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_settings(context):
    settings = context["settings"]
    wanted = UTILIZATION[context["targets"]]
    problems = []
    utilization = number(settings, "CORE_UTILIZATION")
    if utilization is None or abs(utilization - wanted) > 1e-6:
        problems.append("CORE_UTILIZATION is %s, not %.2f" % (settings.get("CORE_UTILIZATION"), wanted))
    low, high = number(settings, "CHANNEL_MIN"), number(settings, "CHANNEL_MAX")
    if low is None or high is None or low < CHANNEL_MIN_UM or high > CHANNEL_MAX_UM or low > high:
        problems.append("CHANNEL_MIN and CHANNEL_MAX (%s, %s) leave %.0f to %.0f um" % (
            settings.get("CHANNEL_MIN"), settings.get("CHANNEL_MAX"), CHANNEL_MIN_UM, CHANNEL_MAX_UM))
    reserved = number(settings, "M7_RESERVED")
    if reserved is None or abs(reserved - M7_RESERVED) > 0.005:
        problems.append("M7_RESERVED is %s, not one third" % settings.get("M7_RESERVED"))
    if settings.get("SIGNAL_LAYERS") != "%s-%s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        problems.append("SIGNAL_LAYERS is %s, not %s-%s" % (settings.get("SIGNAL_LAYERS"), SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    halo = number(settings, "MACRO_HALO")
    if halo is None or halo <= 0:
        problems.append("MACRO_HALO is %s, no keep-out" % settings.get("MACRO_HALO"))
    return problems, "the flow's settings hold the targets"


def check_utilization(context):
    design, masters = context["floorplan"], context["masters"]
    wanted = UTILIZATION[context["targets"]]
    core = core_box(design)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    area = 0.0
    for name, (master, place, orient) in design.components.items():
        if master not in masters:
            return ["%s has no LEF view (%s)" % (master, name)], ""
        if masters[master].kind.startswith("CORE") and master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area += masters[master].width * masters[master].height
    utilization = area / core_area if core_area else 0.0
    text = "%.1f%% of a %.1f x %.1f um core" % (100 * utilization, design.um(core[2] - core[0]), design.um(core[3] - core[1]))
    if abs(utilization - wanted) > UTILIZATION_SLACK:
        return ["starting utilization %s, not %.0f%%" % (text, 100 * wanted)], text
    return [], "starting utilization " + text


def check_halos(context):
    design, masters = context["design"], context["masters"]
    halo = number(context["settings"], "MACRO_HALO") or 0.0
    keep = halo * design.dbu
    problems = []
    macros = macros_of(design, masters)
    boxes = {}
    for name in macros:
        if design.components[name][1] is None:
            problems.append("%s is not placed" % name)
            continue
        box = footprint(design, masters, name)
        boxes[name] = box
        if not (design.die[0] <= box[0] and design.die[1] <= box[1] and box[2] <= design.die[2] and box[3] <= design.die[3]):
            problems.append("%s lies outside the die" % name)
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            one, two = boxes[names[first]], boxes[names[second]]
            grown = (one[0] - 2 * keep, one[1] - 2 * keep, one[2] + 2 * keep, one[3] + 2 * keep)
            if overlap(grown, two):
                problems.append("%s and %s are closer than two halos" % (names[first], names[second]))
    zones = [(name, (box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep)) for name, box in boxes.items()]
    intruders = 0
    for name, (master, place, orient) in design.components.items():
        if place is None or name in boxes or master not in masters:
            continue
        box = footprint(design, masters, name)
        for macro, zone in zones:
            if overlap(box, zone):
                intruders += 1
                if intruders <= 5:
                    problems.append("%s lies within %.2f um of %s" % (name, halo, macro))
                break
    if intruders > 5:
        problems.append("%d cells in all lie inside a macro's keep-out" % intruders)
    return problems, "%d macros, no cell within %.2f um of one" % (len(boxes), halo)


def check_orientations(context):
    design, masters = context["design"], context["masters"]
    problems = []
    macros = macros_of(design, masters)
    for name in macros:
        orient = design.components[name][2]
        if orient not in ORIENTATIONS:
            problems.append("%s is in %s" % (name, ROTATIONS.get(orient, orient)))
    if not macros:
        problems.append("no macro in the layout")
    return problems, "%d macros in R0, MX, MY or R180" % len(macros)


def check_channels(context):
    design, masters = context["design"], context["masters"]
    problems = []
    widths = []
    for west_name, east_name in BITMAP_PAIRS:
        if west_name not in design.components or east_name not in design.components:
            problems.append("no bitmap pair %s, %s" % (west_name, east_name))
            continue
        if design.components[west_name][1] is None or design.components[east_name][1] is None:
            problems.append("bitmap pair %s, %s is not placed" % (west_name, east_name))
            continue
        one, two = footprint(design, masters, west_name), footprint(design, masters, east_name)
        pair = sorted([(one, design.components[west_name][2], west_name), (two, design.components[east_name][2], east_name)])
        (west_box, west_orient, west), (east_box, east_orient, east) = pair
        if (ORIENTATIONS.get(west_orient), ORIENTATIONS.get(east_orient)) != ("R180", "MX"):
            problems.append("%s is in %s and %s in %s: the west one must be R180 and the east one MX, facing" % (
                west, ORIENTATIONS.get(west_orient, west_orient), east, ORIENTATIONS.get(east_orient, east_orient)))
            continue
        if min(west_box[3], east_box[3]) <= max(west_box[1], east_box[1]):
            problems.append("%s and %s do not face each other" % (west, east))
            continue
        width = design.um(east_box[0] - west_box[2])
        widths.append(width)
        if not CHANNEL_MIN_UM - 1e-6 <= width <= CHANNEL_MAX_UM + 1e-6:
            problems.append("the channel between %s and %s is %.2f um" % (west, east, width))
    text = "channels of %s um" % ", ".join("%.2f" % width for width in widths)
    return problems, text


def pin_edge(design, pin):
    x, y, orient = pin["place"]
    box = pin["box"] or (0, 0, 0, 0)
    if orient in ("E", "W", "FE", "FW"):
        box = (box[1], box[0], box[3], box[2])
    if orient in ("S", "FS", "FN", "FW", "FE", "E", "W"):
        box = (min(box[0], -box[2]), min(box[1], -box[3]), max(box[2], -box[0]), max(box[3], -box[1]))
    x0, y0, x1, y1 = x + box[0], y + box[1], x + box[2], y + box[3]
    distance = {"west": x0 - design.die[0], "east": design.die[2] - x1,
                "south": y0 - design.die[1], "north": design.die[3] - y1}
    return min(distance, key=distance.get)


def check_pins(context):
    design = context["design"]
    problems = []
    counts = defaultdict(int)
    for name, pin in sorted(design.pins.items()):
        if name in SUPPLY_NETS:
            continue
        if pin["place"] is None:
            problems.append("%s is not placed" % name)
            continue
        edge = pin_edge(design, pin)
        counts[edge] += 1
        wanted = "north" if name.startswith("axi_") else "west"
        if edge != wanted:
            problems.append("%s is on the %s edge, not the %s" % (name, edge, wanted))
    if not design.pins:
        problems.append("no pins")
    text = ", ".join("%d %s" % (counts[edge], edge) for edge in ("north", "west", "south", "east"))
    return problems[:20] + (["%d more" % (len(problems) - 20)] if len(problems) > 20 else []), text


def check_m7(context):
    design = context["design"]
    problems = []
    positions = []
    for axis, start, count, step in design.tracks.get("M7", []):
        if axis == "X":
            positions.extend(start + index * step for index in range(count))
    if not positions:
        return ["no vertical M7 tracks"], ""
    bottom, top = design.die[1], design.die[3]
    tall = [box for box in design.blockages.get("M7", []) if box[1] <= bottom and box[3] >= top]
    short = len(design.blockages.get("M7", [])) - len(tall)
    if short:
        problems.append("%d M7 blockages do not run the die's full height" % short)
    tall.sort()
    reserved = []
    cursor = 0
    for x in sorted(set(positions)):
        while cursor < len(tall) and tall[cursor][2] < x:
            cursor += 1
        reserved.append(cursor < len(tall) and tall[cursor][0] <= x <= tall[cursor][2])
    tracks = sorted(set(positions))
    share = sum(reserved) / len(tracks)
    if abs(share - M7_RESERVED) > M7_RESERVED_SLACK:
        problems.append("%.1f%% of the M7 tracks are reserved, not a third" % (100 * share))
    window = M7_WINDOW_UM * design.dbu
    low, high = M7_WINDOW_RANGE
    worst = []
    edge = design.die[0]
    while edge + window <= design.die[2]:
        inside = [flag for x, flag in zip(tracks, reserved) if edge <= x < edge + window]
        if inside:
            part = sum(inside) / len(inside)
            if not low <= part <= high:
                worst.append("%.0f%% at x = %.0f um" % (100 * part, design.um(edge)))
        edge += window
    if worst:
        problems.append("the reservation is not even: %s" % ", ".join(worst[:5]))
    straps = 0
    for net, use, segments in design.special:
        for layer, width, x0, y0, x1, y1 in segments:
            if layer != "M7":
                continue
            half = width // 2
            strap = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            if x0 == x1:
                strap = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            if any(overlap(strap, box) for box in tall):
                straps += 1
    if straps:
        problems.append("%d M7 supply straps lie on reserved tracks" % straps)
    return problems, "%.1f%% of %d M7 tracks reserved, every %.0f um between %.0f%% and %.0f%%" % (
        100 * share, len(tracks), M7_WINDOW_UM, 100 * low, 100 * high)


def check_mirror(context):
    design = context["design"]
    problems = []
    grid = vertical_grid(design, "M7")
    if grid is None:
        return ["no vertical M7 tracks"], ""
    origin, pitch, tracks = grid
    west, bottom, east, top = design.die
    nm = 1000.0 / design.dbu
    frames = {"R0": (lambda x: x, west, east),
              "MY": (lambda x: 2 * east - x, east, 2 * east - west)}

    # Mirrored tracks
    worst = max((grid_offset(2 * east - x, origin, pitch) for x in tracks), key=abs)
    if worst:
        problems.append("the M7 tracks are %g nm off the chip grid in MY and R180" % (worst * nm))

    # Chip wires inside the reserved bands
    bands = [(box[0], box[2]) for box in design.blockages.get("M7", []) if box[1] <= bottom and box[3] >= top]
    if not bands:
        return problems + ["no full-height M7 blockage"], ""
    own = merged(bands)
    reserved = sum(within(own, [span[0] for span in own], x, x) for x in tracks)
    half = M7_WIDTH_UM * design.dbu / 2
    counts = {}
    for frame, (place, low, high) in frames.items():
        spans = merged(tuple(sorted((place(x0), place(x1)))) for x0, x1 in bands)
        starts = [span[0] for span in spans]
        first = math.ceil((low + half - origin) / pitch)
        last = math.floor((high - half - origin) / pitch)
        chip = [origin + index * pitch for index in range(first, last + 1)]
        kept = sum(within(spans, starts, x - half, x + half) for x in chip)
        counts[frame] = (kept, len(chip), kept / len(spans))
    if any(kept != reserved or abs(kept / total - M7_RESERVED) > M7_RESERVED_SLACK
           for kept, total, band in counts.values()):
        problems.append("chip routes keep %s, against %d reserved" % (" and ".join(
            "%d of %d M7 tracks (%.1f%%, %g a band) in %s" % (kept, total, 100.0 * kept / total, band, frame)
            for frame, (kept, total, band) in counts.items()), reserved))

    # North pins
    north = {name: pin_box(pin) for name, pin in design.pins.items()
             if pin["layer"] == "M5" and pin["place"] and pin["box"] and pin_edge(design, pin) == "north"}
    m5 = vertical_grid(design, "M5")
    if not north:
        problems.append("no M5 pins on the north edge")
    elif m5 is None:
        problems.append("no vertical M5 tracks")
    else:
        for frame, (place, low, high) in frames.items():
            shortfalls = {}
            for name, box in north.items():
                x0, x1 = sorted((place(box[0]), place(box[2])))
                shortfalls[name] = wire_shortfall(x0, x1, m5[0], m5[1], M5_WIDTH_UM * design.dbu / 2)
            missed = sorted(name for name, value in shortfalls.items() if value > 0)
            if missed:
                name = max(missed, key=shortfalls.get)
                problems.append("%d of %d north pins hold no %g nm chip M5 wire in %s, the worst, %s, by %g nm" % (
                    len(missed), len(north), 1000 * M5_WIDTH_UM, frame, name, shortfalls[name] * nm))

    text = "M7 on one grid, chip routes keep %s, %d north pins hold a %g nm M5 wire in both" % (" and ".join(
        "%d of %d tracks (%.1f%%) in %s and %s" % (kept, total, 100.0 * kept / total, frame, MIRRORS[frame])
        for frame, (kept, total, band) in counts.items()), len(north), 1000 * M5_WIDTH_UM)
    return problems, text


def check_layers(context):
    design, settings = context["design"], context["settings"]
    problems = []
    for name, pin in sorted(design.pins.items()):
        if name not in SUPPLY_NETS and pin["layer"] and pin["layer"] not in SIGNAL_LAYERS:
            problems.append("port %s is on %s" % (name, pin["layer"]))
    for name, layers in sorted(design.net_layers.items()):
        high = sorted(layers - set(SIGNAL_LAYERS) - {"VIA", "TAPER"})
        high = [layer for layer in high if layer.startswith("M")]
        if high:
            problems.append("net %s is routed on %s" % (name, ", ".join(high)))
    supply_layers = set()
    for name, use, segments in design.special:
        layers = {segment[0] for segment in segments}
        if use not in ("POWER", "GROUND") and layers & set(SUPPLY_LAYERS):
            problems.append("special net %s (%s) is on %s" % (name, use or "no use", ", ".join(sorted(layers & set(SUPPLY_LAYERS)))))
        if use in ("POWER", "GROUND"):
            supply_layers |= layers
    if supply_layers and not set(SUPPLY_LAYERS) <= supply_layers:
        problems.append("the supply grid has no straps on %s" % ", ".join(sorted(set(SUPPLY_LAYERS) - supply_layers)))
    if settings.get("SIGNAL_LAYERS") not in (None, "%s-%s" % (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1])):
        problems.append("the flow routes signals on %s" % settings["SIGNAL_LAYERS"])
    routed = "%d routed nets" % len(design.net_layers) if design.net_layers else "no routed nets yet"
    grid = "supply on %s" % ", ".join(sorted(supply_layers)) if supply_layers else "no supply straps yet"
    port_layers = sorted({pin["layer"] for name, pin in design.pins.items() if pin["layer"] and name not in SUPPLY_NETS})
    return problems[:20], "ports on %s, %s, %s" % (", ".join(port_layers), routed, grid)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def is_scan(master):
    return master.startswith("SDF")


def check_scan(context):
    design, masters = context["design"], context["masters"]
    problems = []
    flops = {name: master for name, (master, place, orient) in design.components.items() if is_flop(master)}
    scan = {name for name, master in flops.items() if is_scan(master)}
    for name, master in sorted(flops.items()):
        if SYNCHRONIZER in name and name in scan:
            problems.append("synchronizer stage %s is a scan flop" % name)
        elif SYNCHRONIZER not in name and name not in scan:
            problems.append("%s (%s) is no scan flop" % (name, master))
    if len(problems) > 20:
        problems = problems[:20] + ["%d more" % (len(problems) - 20)]
    if not scan:
        return problems + ["no scan flops"], ""
    if not design.nets:
        return problems + ["the layout has no nets"], ""

    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    driver = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif design.components.get(component, ("",))[0] in masters:
                if pin in masters[design.components[component][0]].outputs():
                    driver[net] = (component, pin)

    def clock_root(net, seen=()):
        if net not in driver or net in seen:
            return None
        component, pin = driver[net]
        if component == "PIN":
            return pin
        master = masters[design.components[component][0]]
        clocks = [name for name, (direction, use) in master.pins.items() if direction == "INPUT" and use == "CLOCK"]
        inputs = clocks or master.inputs()
        if len(inputs) != 1 or is_flop(master.name):
            return None
        return clock_root(pin_net.get((component, inputs[0])), seen + (net,))

    def followers(net, seen=None):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen or net is None:
            return []
        seen.add(net)
        found = []
        for component, pin in design.nets.get(net, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = masters.get(design.components[component][0])
            if master is None:
                continue
            if is_scan(master.name) and pin == "SI":
                found.append((component, pin))
            elif not is_flop(master.name) and master.inputs() == [pin] and len(master.outputs()) == 1:
                found.extend(followers(pin_net.get((component, master.outputs()[0])), seen))
        return found

    starts = {}
    for chain in range(SCAN_CHAINS):
        port = "scan_in[%d]" % chain
        if port not in design.pins:
            problems.append("no port %s" % port)
            continue
        starts[chain] = followers(pin_net.get(("PIN", port)))
    if not any(starts.values()):
        unset = [name for name in scan if ("%s" % name, "SI") not in pin_net]
        if unset:
            problems.append("%d scan flops have no SI connection, such as %s" % (len(unset), sorted(unset)[0]))
        return problems, "%d scan flops, %d synchronizer stages left plain; chains not stitched yet" % (
            len(scan), len(flops) - len(scan))

    on_chain = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        nodes = starts.get(chain, [])
        wanted = "hclk" if chain == FABRIC_CHAIN else "clk"
        length = 0
        while True:
            if len(nodes) != 1:
                problems.append("chain %d forks or stops after %d flops (%d successors)" % (chain, length, len(nodes)))
                break
            component, pin = nodes[0]
            if component == "PIN":
                if pin != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                break
            if component in on_chain:
                problems.append("chain %d meets %s of chain %d" % (chain, component, on_chain[component]))
                break
            on_chain[component] = chain
            length += 1
            root = clock_root(pin_net.get((component, "CLK")))
            if root != wanted:
                problems.append("chain %d holds %s, clocked by %s" % (chain, component, root))
            master = masters[design.components[component][0]]
            nodes = [node for output in master.outputs() for node in followers(pin_net.get((component, output)))]
        lengths.append(length)
    missed = sorted(scan - set(on_chain))
    if missed:
        problems.append("%d scan flops are on no chain, such as %s" % (len(missed), missed[0]))
    return problems[:30], "%d chains of %d to %d flops, %d scan flops, %d synchronizer stages left plain" % (
        len(lengths), min(lengths), max(lengths), len(scan), len(flops) - len(scan))


CHECKS = {
    "settings":     check_settings,
    "utilization":  check_utilization,
    "halos":        check_halos,
    "orientations": check_orientations,
    "channels":     check_channels,
    "pins":         check_pins,
    "m7":           check_m7,
    "mirror":       check_mirror,
    "layers":       check_layers,
    "scan":         check_scan,
}

OUTLINED = {"utilization", "halos", "pins", "m7", "mirror"}


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

def run(def_path, floorplan_path, settings_path, names, quiet=False, targets="tile", overlay_path=None):
    """Run the named checks and return the problems that each found."""
    masters = read_lefs(platform_lefs())
    settings = read_settings(settings_path)
    if overlay_path:
        settings.update(read_settings(overlay_path))
    context = {"masters": masters, "settings": settings, "targets": targets}
    if [name for name in names if name != "settings"]:
        context["design"] = read_def(def_path)
        context["floorplan"] = context["design"]
        if "utilization" in names and floorplan_path and floorplan_path != def_path:
            context["floorplan"] = read_def(floorplan_path)
    found = {}
    for name in names:
        layout = context["floorplan"] if name == "utilization" else context.get("design")
        if name in OUTLINED and layout.die is None:
            problems, text = ["the layout has no DIEAREA"], ""
        else:
            problems, text = CHECKS[name](context)
        found[name] = problems
        if not quiet:
            print("%-4s  %-12s  %s" % ("FAIL" if problems else "PASS", name, text if not problems else problems[0]))
            for problem in problems[1:]:
                print("%-4s  %-12s  %s" % ("", "", problem))
    return found


def selftest():
    """Each check passes its good cases and fails each bad one for every reason that its header gives."""
    cases = sorted(glob.glob(os.path.join(CASES, "*.def")) + glob.glob(os.path.join(CASES, "*.mk")))
    settings_good = os.path.join(CASES, "settings_good.mk")
    overlay_good = os.path.join(CASES, "compact_settings_good.mk")
    outcomes = []
    covered = set()
    for case in cases:
        base = os.path.basename(case)
        name = re.match(r"(compact_)?([a-z0-9]+)_(good|bad)", base)
        if name is None:
            print("WRONG  %-12s  %-28s  %s" % ("", base, "is named after no check"))
            outcomes.append(False)
            continue
        targets = "compact" if name.group(1) else "tile"
        check, expect = name.group(2), name.group(3)
        covered.add((targets, check))
        with open(case) as handle:
            reasons = re.findall(r"^# Fails with: (.*?)\s*$", handle.read(), re.M)

        # A compact settings case is an overlay on the good base settings
        if case.endswith(".mk") and targets == "compact":
            problems = run(None, None, settings_good, [check], quiet=True, targets=targets, overlay_path=case)[check]
        elif case.endswith(".mk"):
            problems = run(None, None, case, [check], quiet=True)[check]
        elif targets == "compact":
            problems = run(case, case, settings_good, [check], quiet=True, targets=targets, overlay_path=overlay_good)[check]
        else:
            problems = run(case, case, settings_good, [check], quiet=True)[check]

        if expect == "good":
            passed = not problems
            text = "passes" if passed else "fails a good input: " + problems[0]
        elif not reasons:
            passed, text = False, "has no '# Fails with:' line"
        else:
            missed = [reason for reason in reasons if not any(reason in problem for problem in problems)]
            passed = not missed
            text = "fails: " + "; ".join(reasons) if passed else "misses: " + "; ".join(missed)
        outcomes.append(passed)
        print("%-5s  %-12s  %-28s  %s" % ("ok" if passed else "WRONG", check, base, text))

    # Every check needs a case, and so does every check whose compact target differs
    wanted = {("tile", check) for check in CHECKS} | {("compact", check) for check in COMPACT_CHECKS}
    for targets, check in sorted(wanted - covered):
        print("WRONG  %-12s  no %scase" % (check, "compact " if targets == "compact" else ""))
        outcomes.append(False)
    print("%d passed, %d failed" % (outcomes.count(True), outcomes.count(False)))
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Check the vse_tile layout against its floorplan and scan targets.")
    parser.add_argument("--targets", choices=sorted(BUILDS), default="tile",
                        help="targets of the base tile, its compact derivative, its speed grade, its low-power "
                             "revision or the late changes eco3 and eco4, which keep the base's (default tile)")
    parser.add_argument("--def", dest="def_path",
                        help="placed DEF (default 5_place.def in the build folder of the targets, build/vse_tile for "
                             "the base)")
    parser.add_argument("--floorplan", help="DEF whose cells give the starting utilization (default 2_floorplan.def "
                                            "in the same build folder)")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.mk"))
    parser.add_argument("--overlay", help="settings that replace those of --settings (default flow/compact.mk, "
                                          "flow/fast.mk or flow/low_power.mk for the derivative, the speed grade or "
                                          "the low-power revision)")
    parser.add_argument("--check", action="append", choices=sorted(CHECKS), help="run only these checks")
    parser.add_argument("--selftest", action="store_true", help="run every check on the cases in tests/cases/floorplan")
    args = parser.parse_args()
    build = os.path.join(ROOT, "build", BUILDS[args.targets])
    def_path = args.def_path or os.path.join(build, "5_place.def")
    floorplan = args.floorplan or os.path.join(build, "2_floorplan.def")
    overlay = args.overlay or OVERLAYS[args.targets]
    try:
        if args.selftest:
            return 0 if selftest() else 1
        found = run(def_path, floorplan, args.settings, args.check or list(CHECKS), targets=args.targets, overlay_path=overlay)
    except Unreadable as error:
        print("ERROR %s" % error)
        return 2
    failed = [name for name, problems in found.items() if problems]
    print("floorplan: %s" % ("FAIL (%s)" % ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
