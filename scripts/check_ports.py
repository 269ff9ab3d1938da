#!/usr/bin/env python3
# ==============================================================================
# check_ports.py
# Top-level ports of two netlists or two layouts
# ==============================================================================

import argparse
import collections
import glob
import os
import re
import sys

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(ROOT, "tests", "cases", "ports")
DIRECTIONS = ("input", "output", "inout")
NET_TYPES  = ("wire", "reg", "tri", "logic", "var", "signed", "unsigned")

PIN_DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
PIN_USES       = ("SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET")
SUPPLY_USES    = ("POWER", "GROUND")
PLACEMENTS     = ("PLACED", "FIXED", "COVER")
ORIENTATIONS   = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NUMBER         = re.compile(r"-?\d+")

# Comments are matched in the same pass as escaped identifiers, so that a '//'
# or ';' inside a name such as \u_ahb.hrdata[0]$_DFF_P_ is never taken for a
# comment or the end of a statement
TOKEN = re.compile(r"""
      (?P<skip>//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)|\s+)
    | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d[\w']*|'[\w]+|"(?:\\.|[^"\\])*")
    | (?P<mark>\S)
""", re.S | re.X)


class Unreadable(Exception):
    pass


class Port:
    def __init__(self, name, direction, dimensions):
        self.name = name
        self.direction = direction
        self.dimensions = dimensions

    def width(self):
        """Declared range as written, such as [255:0], or empty for a scalar."""
        return "".join("[%s]" % dimension for dimension in self.dimensions)

    def bits(self):
        total = 1
        for dimension in self.dimensions:
            bounds = dimension.split(":")
            if len(bounds) != 2 or not all(re.fullmatch(r"-?\d+", bound) for bound in bounds):
                return None
            total *= abs(int(bounds[0]) - int(bounds[1])) + 1
        return total

    def text(self):
        return " ".join(part for part in (self.direction, self.width()) if part)


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup != "skip":
            yield match.group()


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def dimension(stream, first):
    """Read one '[msb:lsb]' after its opening bracket and return 'msb:lsb'."""
    parts = []
    depth = 1
    token = first
    while True:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
            if depth == 0:
                return "".join(parts)
        parts.append(token)
        token = next(stream)


def declaration(stream, direction, stop):
    """Read the names of one port declaration up to the token in stop."""
    declared = []
    packed = []
    token = next(stream)
    while token in NET_TYPES:
        token = next(stream)
    while token == "[":
        packed.append(dimension(stream, next(stream)))
        token = next(stream)
    while True:
        if token in stop or token in DIRECTIONS:
            return declared, token
        if token == ",":
            token = next(stream)
            continue
        if not re.match(r"[\\A-Za-z_]", token):
            raise Unreadable("unexpected '%s' in a port declaration" % token)
        name = name_of(token)
        unpacked = []
        token = next(stream)
        while token == "[":
            unpacked.append(dimension(stream, next(stream)))
            token = next(stream)
        declared.append(Port(name, direction, packed + unpacked))


def read_ports(path, top):
    """Ports of module top in their header order, from either header style."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(str(error))

    stream = tokens(text)
    try:
        for token in stream:
            if token == "module" and name_of(next(stream)) == top:
                break
        else:
            raise Unreadable("%s has no module %s" % (path, top))

        # Parameters
        token = next(stream)
        if token == "#":
            depth = 0
            for token in stream:
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
            token = next(stream)

        # Header
        order = []
        ports = {}
        if token == "(":
            token = next(stream)
            while token != ")":
                if token in DIRECTIONS:
                    declared, token = declaration(stream, token, (")",))
                    for port in declared:
                        order.append(port.name)
                        if port.name in ports:
                            raise Unreadable("%s declares port %s twice" % (path, port.name))
                        ports[port.name] = port
                elif token == ",":
                    token = next(stream)
                elif re.match(r"[\\A-Za-z_]", token):
                    order.append(name_of(token))
                    token = next(stream)
                else:
                    raise Unreadable("%s: unexpected '%s' in the header of %s" % (path, token, top))
            token = next(stream)
        if token != ";":
            raise Unreadable("%s: the header of %s does not end in ';'" % (path, top))
        if len(set(order)) != len(order):
            raise Unreadable("%s lists a port of %s twice" % (path, top))

        # Body declarations, passing over the arguments of functions and tasks
        start = True
        routine = False
        for token in stream:
            if token == "endmodule":
                break
            if token in ("function", "task"):
                routine = True
            elif token in ("endfunction", "endtask"):
                routine = False
            elif start and not routine and token in DIRECTIONS:
                declared, token = declaration(stream, token, (";",))
                if token != ";":
                    raise Unreadable("%s: two directions in one declaration of %s" % (path, top))
                for port in declared:
                    if port.name not in order:
                        raise Unreadable("%s declares %s, which is not in the header of %s" % (path, port.name, top))
                    if port.name in ports:
                        raise Unreadable("%s declares port %s twice" % (path, port.name))
                    ports[port.name] = port
            start = token in (";", "begin", "end")
        else:
            raise Unreadable("%s: module %s has no endmodule" % (path, top))

        for token in stream:
            if token == "module" and name_of(next(stream)) == top:
                raise Unreadable("%s defines module %s twice" % (path, top))
    except StopIteration:
        raise Unreadable("%s ends inside module %s" % (path, top))

    undeclared = [name for name in order if name not in ports]
    if undeclared:
        raise Unreadable("%s gives no direction for %s" % (path, ", ".join(undeclared[:5])))
    if not order:
        raise Unreadable("%s: module %s has no ports" % (path, top))
    return [ports[name] for name in order]


# ------------------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.pins = {}
        self.order = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.line = 0
        self.special = False
        self.direction = None
        self.use = None
        self.ports = []


class PinPort:
    def __init__(self):
        self.shapes = []
        self.place = None

    def key(self):
        return (self.place or ("", 0, 0, ""), sorted(self.shapes))


class Words:
    """Words of the PINS section, each with the number of its line."""

    def __init__(self, path, words):
        self.path = path
        self.words = words
        self.index = 0
        self.pin = None

    def error(self, text):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        where = ", pin %s" % self.pin if self.pin else ""
        return Unreadable("%s line %d%s: %s" % (self.path, line, where, text))

    def take(self, *allowed):
        if self.index >= len(self.words):
            raise self.error("PINS ends inside a pin")
        word = self.words[self.index][0]
        if allowed and word not in allowed:
            raise self.error("expected %s, found '%s'" % (" or ".join(allowed), word))
        self.index += 1
        return word

    def number(self):
        word = self.take()
        if not NUMBER.fullmatch(word):
            self.index -= 1
            raise self.error("'%s' is not a coordinate" % word)
        return int(word)

    def point(self):
        self.take("(")
        point = (self.number(), self.number())
        self.take(")")
        return point


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_points(path, words):
    """Points of a statement such as '( 0 0 ) ( 299538 189000 )'."""
    if len(words) % 4 or not words:
        raise Unreadable("%s: cannot read '%s'" % (path, " ".join(words)))
    points = []
    for first in range(0, len(words), 4):
        group = words[first:first + 4]
        if group[0] != "(" or group[3] != ")" or not all(NUMBER.fullmatch(value) for value in group[1:3]):
            raise Unreadable("%s: cannot read '%s'" % (path, " ".join(words)))
        points.append((int(group[1]), int(group[2])))
    return points


def read_pin(words):
    words.pin = None
    words.take("-")
    pin = Pin(unescape(words.take()))
    pin.line = words.words[words.index - 1][1]
    words.pin = pin.name
    port = None
    while True:
        word = words.take()
        if word == ";":
            return pin
        if word != "+":
            words.index -= 1
            raise words.error("expected '+' or ';', found '%s'" % word)
        keyword = words.take()

        if keyword == "NET":
            words.take()
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword in ("DIRECTION", "USE"):
            if getattr(pin, keyword.lower()) is not None:
                raise words.error("%s given twice" % keyword)
            value = words.take(*(PIN_DIRECTIONS if keyword == "DIRECTION" else PIN_USES))
            setattr(pin, keyword.lower(), value)
        elif keyword == "PORT":
            port = PinPort()
            pin.ports.append(port)

        # Shapes and places, of an implicit port if no PORT was given
        elif keyword == "LAYER":
            if port is None:
                port = PinPort()
                pin.ports.append(port)
            layer = words.take()
            (x0, y0), (x1, y1) = words.point(), words.point()
            port.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in PLACEMENTS:
            if port is None:
                port = PinPort()
                pin.ports.append(port)
            if port.place is not None:
                raise words.error("a port placed twice")
            x, y = words.point()
            port.place = (keyword, x, y, words.take(*ORIENTATIONS))

        # Anything else is refused rather than passed over, because it could
        # hold geometry that the comparison would then miss
        else:
            words.index -= 1
            raise words.error("cannot read '+ %s'" % keyword)


def read_layout(path):
    """Units, die area and pins of a DEF file, reading no further than END PINS."""
    layout = Layout()
    count = None
    statement = None
    section = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(str(error))

    # Header statements, then the PINS section
    with handle:
        for number, line in enumerate(handle, 1):
            if count is None:
                if statement is None:
                    if not line.lstrip().startswith(("UNITS", "DIEAREA", "PINS")):
                        continue
                    statement = []
                for word in line.split():
                    if word.startswith("#"):
                        break
                    statement.append(word)
                if not statement or statement[-1] != ";":
                    continue
                words, statement = statement[:-1], None
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    if layout.units is not None or len(words) != 4 or not words[3].isdigit():
                        raise Unreadable("%s line %d: cannot read the UNITS" % (path, number))
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    if layout.die is not None:
                        raise Unreadable("%s line %d: a second DIEAREA" % (path, number))
                    layout.die = tuple(read_points(path, words[1:]))
                elif words[0] == "PINS":
                    if len(words) != 2 or not words[1].isdigit():
                        raise Unreadable("%s line %d: cannot read '%s'" % (path, number, " ".join(words)))
                    count = int(words[1])
                continue

            words = line.split()
            if words[:2] == ["END", "PINS"]:
                break
            for word in words:
                if word.startswith("#"):
                    break
                section.append((word, number))
        else:
            raise Unreadable("%s has no PINS section" % path if count is None else "%s has no END PINS" % path)

    if layout.units is None:
        raise Unreadable("%s has no UNITS DISTANCE MICRONS ahead of its pins" % path)
    if layout.die is None:
        raise Unreadable("%s has no DIEAREA ahead of its pins" % path)

    words = Words(path, section)
    while words.index < len(section):
        pin = read_pin(words)
        if pin.name in layout.pins:
            raise Unreadable("%s line %d: pin %s is given twice" % (path, pin.line, pin.name))
        layout.pins[pin.name] = pin
        layout.order.append(pin.name)
    if len(layout.order) != count:
        raise Unreadable("%s declares PINS %d but holds %d" % (path, count, len(layout.order)))
    return layout


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(reference, netlist):
    """Differences as (kind, port, text), in reference order, extra ports last."""
    ours = {port.name: port for port in netlist}
    theirs = {port.name: port for port in reference}
    differences = []
    for port in reference:
        other = ours.get(port.name)
        if other is None:
            differences.append(("missing", port.name, "%s in the reference only" % port.text()))
            continue
        if other.direction != port.direction:
            differences.append(("direction", port.name, "%s in the reference, %s in the netlist" % (
                port.direction, other.direction)))
        if other.dimensions != port.dimensions:
            differences.append(("width", port.name, "%s in the reference, %s in the netlist" % (
                port.width() or "scalar", other.width() or "scalar")))
    for port in netlist:
        if port.name not in theirs:
            differences.append(("extra", port.name, "%s in the netlist only" % port.text()))
    return differences


def run(reference_path, netlist_path, top, quiet=False):
    """Print the differences and the verdict, and return the exit code."""
    try:
        reference = read_ports(reference_path, top)
        netlist = read_ports(netlist_path, top)
    except Unreadable as error:
        if not quiet:
            print("ERROR %s" % error)
            print("ports: FAIL (no comparison)")
        return 2, [str(error)]

    differences = compare(reference, netlist)
    lines = ["%-9s  %-24s  %s" % difference for difference in differences]
    if not quiet:
        for line in lines:
            print(line)
        bits = sum(port.bits() or 0 for port in reference)
        if differences:
            print("ports: FAIL (%d difference%s, %d ports in the reference, %d in the netlist)" % (
                len(differences), "" if len(differences) == 1 else "s", len(reference), len(netlist)))
        else:
            print("ports: PASS (%d ports, %d bits)" % (len(reference), bits))
    return (1 if differences else 0), lines


def points_text(points):
    return " ".join("( %d %d )" % point for point in points)


def shapes_text(shapes):
    if len(shapes) <= 2:
        return ", ".join("%s %s" % (shape[0], points_text((shape[1:3], shape[3:5]))) for shape in shapes)
    shape = shapes[0]
    return "%d rectangles starting at %s %s" % (len(shapes), shape[0], points_text((shape[1:3], shape[3:5])))


def compare_ports(pin, twin):
    """Differences of the ports of one pin, paired in the order of their places and shapes."""
    if len(pin.ports) != len(twin.ports):
        return [("ports", pin.name, "%d in the reference, %d in the DEF" % (len(pin.ports), len(twin.ports)))]
    differences = []
    pairs = zip(sorted(pin.ports, key=PinPort.key), sorted(twin.ports, key=PinPort.key))
    for index, (port, other) in enumerate(pairs):
        label = pin.name if len(pin.ports) == 1 else "%s port %d" % (pin.name, index + 1)

        # Shapes
        layers = sorted({shape[0] for shape in port.shapes})
        other_layers = sorted({shape[0] for shape in other.shapes})
        if layers != other_layers:
            differences.append(("layer", label, "%s in the reference, %s in the DEF" % (
                ",".join(layers) or "none", ",".join(other_layers) or "none")))
        elif sorted(port.shapes) != sorted(other.shapes):
            ours = collections.Counter(port.shapes)
            theirs = collections.Counter(other.shapes)
            differences.append(("shape", label, "%s in the reference only, %s in the DEF only" % (
                shapes_text(sorted((ours - theirs).elements())) or "none",
                shapes_text(sorted((theirs - ours).elements())) or "none")))

        # Place
        if port.place is None or other.place is None:
            if port.place != other.place:
                differences.append(("status", label, "%s in the reference, %s in the DEF" % (
                    (port.place or ("unplaced",))[0], (other.place or ("unplaced",))[0])))
            continue
        if port.place[0] != other.place[0]:
            differences.append(("status", label, "%s in the reference, %s in the DEF" % (
                port.place[0], other.place[0])))
        if port.place[1:3] != other.place[1:3]:
            differences.append(("location", label, "%s in the reference, %s in the DEF" % (
                points_text([port.place[1:3]]), points_text([other.place[1:3]]))))
        if port.place[3] != other.place[3]:
            differences.append(("orientation", label, "%s in the reference, %s in the DEF" % (
                port.place[3], other.place[3])))
    return differences


def compare_layouts(reference, layout, supply_shapes=True):
    """Differences as (kind, pin, text), die first, in reference order, extra pins last."""
    differences = []
    geometry = reference.units == layout.units
    if not geometry:
        differences.append(("units", "UNITS", "%d in the reference, %d in the DEF, so no die, shape or place is compared"
                            % (reference.units, layout.units)))
    elif reference.die != layout.die:
        differences.append(("die", "DIEAREA", "%s in the reference, %s in the DEF" % (
            points_text(reference.die), points_text(layout.die))))

    for name in reference.order:
        pin = reference.pins[name]
        twin = layout.pins.get(name)
        if twin is None:
            differences.append(("missing", name, "%s in the reference only" % (pin.direction or "pin")))
            continue
        for field in ("direction", "use"):
            if getattr(pin, field) != getattr(twin, field):
                differences.append((field, name, "%s in the reference, %s in the DEF" % (
                    getattr(pin, field) or "none", getattr(twin, field) or "none")))
        if pin.special != twin.special:
            differences.append(("special", name, "%s in the reference, %s in the DEF" % (
                "SPECIAL" if pin.special else "regular", "SPECIAL" if twin.special else "regular")))
        if not geometry:
            continue
        if supply_shapes or pin.use not in SUPPLY_USES:
            differences.extend(compare_ports(pin, twin))
        else:
            # A denser mesh changes the supply straps but not their layers
            differences.extend(difference for difference in compare_ports(pin, twin)
                               if difference[0] == "layer")

    for name in layout.order:
        if name not in reference.pins:
            differences.append(("extra", name, "%s in the DEF only" % (layout.pins[name].direction or "pin")))
    return differences


def run_layout(reference_path, layout_path, quiet=False, supply_shapes=True):
    """Print the differences of two layouts' pins and the verdict, and return the exit code."""
    try:
        reference = read_layout(reference_path)
        layout = read_layout(layout_path)
    except Unreadable as error:
        if not quiet:
            print("ERROR %s" % error)
            print("check_ports: FAIL (no comparison)")
        return 2, [str(error)]

    differences = compare_layouts(reference, layout, supply_shapes)
    lines = ["%-11s  %-24s  %s" % difference for difference in differences]
    if not quiet:
        if not supply_shapes:
            supplies = [name for name in reference.order if reference.pins[name].use in SUPPLY_USES]
            print("note: the shapes and places of the supply pins %s are not compared, only their layers"
                  % ", ".join(supplies))
        for line in lines:
            print(line)
        if differences:
            print("check_ports: FAIL (%d difference%s, %d pins in %s, %d in %s)" % (
                len(differences), "" if len(differences) == 1 else "s",
                len(reference.order), reference_path, len(layout.order), layout_path))
        else:
            print("check_ports: %d pins of %s equal those of %s (names, directions, layers, shapes, places%s)" % (
                len(layout.order), layout_path, reference_path, "" if supply_shapes else ", supplies by layer"))
    return (1 if differences else 0), lines


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def judge(kind, reason, code, lines):
    """Whether one case gave the outcome that its name and header ask for, and what it gave."""
    if kind == "good":
        passed = code == 0
        return passed, "passes" if passed else "fails a good copy: " + (lines[0] if lines else "exit %d" % code)
    if kind not in ("bad", "error"):
        return False, "is named neither good, bad nor error"
    if reason is None:
        return False, "has no 'Fails with:' line"

    # A bad case must show its own difference and no other
    wanted = 1 if kind == "bad" else 2
    found = [" ".join(line.split()) for line in lines]
    passed = code == wanted and bool(found) and all(reason in line for line in found)
    return passed, "fails: " + reason if passed else "misses: %s (exit %d, %s)" % (
        reason, code, "; ".join(found[:3]) or "no difference")


def run_cases(reference, prefix, suffix, check):
    """Outcomes of the cases named prefix*suffix against the reference."""
    outcomes = []
    kinds = set()
    for case in sorted(glob.glob(os.path.join(CASES, prefix + "*" + suffix))):
        base = os.path.basename(case)
        if base == reference:
            continue
        kind = base[len(prefix):].split("_")[0]
        kinds.add(kind)
        with open(case) as handle:
            reason = re.search(r"^(?://|#) Fails with: (.*?)\s*$", handle.read(), re.M)
        code, lines = check(os.path.join(CASES, reference), case)
        passed, text = judge(kind, reason and reason.group(1), code, lines)
        outcomes.append(passed)
        print("%-5s  %-24s  %s" % ("ok" if passed else "WRONG", base, text))

    # A file that cannot be read must fail too
    absent = "absent" + suffix
    code, lines = check(os.path.join(CASES, reference), os.path.join(CASES, absent))
    passed = code == 2
    outcomes.append(passed)
    print("%-5s  %-24s  %s" % ("ok" if passed else "WRONG", absent, "fails: cannot be read" if passed else "exit %d" % code))

    for kind in sorted({"good", "bad", "error"} - kinds):
        print("WRONG  no %s case of %s" % (kind, prefix + "*" + suffix))
        outcomes.append(False)
    return outcomes


def selftest():
    """Good copies equal the reference, and every other case fails for the reason in its header."""
    outcomes = run_cases("reference.v", "", ".v",
                         lambda reference, case: run(reference, case, "vse_tile", quiet=True))
    outcomes += run_cases("def_reference.def", "def_", ".def",
                          lambda reference, case: run_layout(reference, case, quiet=True))

    # Leaving the supply shapes out passes a moved strap but never a moved signal pin
    for case, wanted in (("def_bad_strap.def", 0), ("def_bad_moved.def", 1)):
        code, lines = run_layout(os.path.join(CASES, "def_reference.def"), os.path.join(CASES, case),
                                 quiet=True, supply_shapes=False)
        passed = code == wanted
        outcomes.append(passed)
        print("%-5s  %-24s  %s with the supply shapes left out" % (
            "ok" if passed else "WRONG", case, ("passes", "fails")[wanted] if passed else "exit %d" % code))

    print("%d passed, %d failed" % (outcomes.count(True), outcomes.count(False)))
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Check that two gate-level netlists have the same top-level "
                                     "ports, or that two DEF layouts have the same die area and pins.")
    parser.add_argument("--reference", help="netlist whose ports are expected")
    parser.add_argument("--netlist", help="netlist to check")
    parser.add_argument("--top", default="vse_tile", help="module to compare (default vse_tile)")
    parser.add_argument("--reference-def", help="DEF whose die area and pins are expected")
    parser.add_argument("--def", dest="layout", metavar="DEF",
                        help="DEF to check, whose pins must each have the same direction, use, layers, rectangles, "
                        "status (PLACED, FIXED and COVER told apart), location and orientation")
    parser.add_argument("--supply-mesh-differs", action="store_true",
                        help="compare only the layers of the supply pins, for a layout whose mesh differs by design")
    parser.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/ports")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if args.reference_def or args.layout:
        if not args.reference_def or not args.layout or args.reference or args.netlist:
            parser.error("--reference-def and --def go together, without --reference and --netlist")
        return run_layout(args.reference_def, args.layout, supply_shapes=not args.supply_mesh_differs)[0]
    if not args.reference or not args.netlist:
        parser.error("--reference and --netlist are required")
    return run(args.reference, args.netlist, args.top)[0]


if __name__ == "__main__":
    sys.exit(main())
