#!/usr/bin/env python3
# ==============================================================================
# check_ports.py
# Top-level port lists of two gate-level netlists
# ==============================================================================

import argparse
import glob
import os
import re
import sys

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES      = os.path.join(ROOT, "tests", "cases", "ports")
DIRECTIONS = ("input", "output", "inout")
NET_TYPES  = ("wire", "reg", "tri", "logic", "var", "signed", "unsigned")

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


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def selftest():
    """Good copies equal the reference, and every other case fails for the reason in its header."""
    reference = os.path.join(CASES, "reference.v")
    cases = sorted(glob.glob(os.path.join(CASES, "*.v")))
    outcomes = []
    kinds = set()
    for case in cases:
        base = os.path.basename(case)
        if case == reference:
            continue
        kind = base.split("_")[0]
        kinds.add(kind)
        with open(case) as handle:
            reason = re.search(r"^// Fails with: (.*?)\s*$", handle.read(), re.M)
        code, lines = run(reference, case, "vse_tile", quiet=True)

        # A bad case must show its own difference and no other
        if kind == "good":
            passed = code == 0
            text = "passes" if passed else "fails a good copy: " + (lines[0] if lines else "exit %d" % code)
        elif kind not in ("bad", "error"):
            passed, text = False, "is named neither good, bad nor error"
        elif reason is None:
            passed, text = False, "has no '// Fails with:' line"
        else:
            wanted = 1 if kind == "bad" else 2
            found = [" ".join(line.split()) for line in lines]
            passed = code == wanted and bool(found) and all(reason.group(1) in line for line in found)
            text = "fails: " + reason.group(1) if passed else "misses: %s (exit %d, %s)" % (
                reason.group(1), code, "; ".join(found[:3]) or "no difference")
        outcomes.append(passed)
        print("%-5s  %-24s  %s" % ("ok" if passed else "WRONG", base, text))

    # A file that cannot be read must fail too
    code, lines = run(reference, os.path.join(CASES, "absent.v"), "vse_tile", quiet=True)
    passed = code == 2
    outcomes.append(passed)
    print("%-5s  %-24s  %s" % ("ok" if passed else "WRONG", "absent.v", "fails: cannot be read" if passed else "exit %d" % code))

    for kind in sorted({"good", "bad", "error"} - kinds):
        print("WRONG  no %s case" % kind)
        outcomes.append(False)
    print("%d passed, %d failed" % (outcomes.count(True), outcomes.count(False)))
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Check that two gate-level netlists have the same top-level ports.")
    parser.add_argument("--reference", help="netlist whose ports are expected")
    parser.add_argument("--netlist", help="netlist to check")
    parser.add_argument("--top", default="vse_tile", help="module to compare (default vse_tile)")
    parser.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/ports")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if not args.reference or not args.netlist:
        parser.error("--reference and --netlist are required")
    return run(args.reference, args.netlist, args.top)[0]


if __name__ == "__main__":
    sys.exit(main())
