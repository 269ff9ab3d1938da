#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Sign-off power by kind, unit and macro
# ==============================================================================

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

TOLERANCE_MW   = 0.05
KIT_LIBERTY    = "platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*"
TSV_HEADER     = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MACRO_CELL     = re.compile(r"^(fakeram|fakeregfile)")
REGISTER_CELL  = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE     = re.compile(r"^ICG")
CLOCK_TREE     = re.compile(r"^(clkbuf_|clkload)")
PHYSICAL_CELL  = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REST_CELL      = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")
ENABLE         = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
CLOCK_ROW      = "clock tree"
NO_LOAD        = "(no named load)"
PHYSICAL_ONLY  = "(not in netlist)"
CASES          = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "power_breakdown")

ACTIVITY_LINE  = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
STATEMENT      = re.compile(r"([^;]*);")
INSTANCE       = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", re.S)
CONNECTION     = re.compile(r"\s*\.(\w+)\s*\(([^()]*)\)\s*(?:,|$)")
LIBERTY_TOKEN  = re.compile(
    r'^[ \t]*(?P<group>cell|pin|bus)[ \t]*\([ \t]*"?(?P<name>[^)" \t]+)"?[ \t]*\)'
    r'|^[ \t]*direction[ \t]*:[ \t]*(?P<direction>\w+)'
    r'|^[ \t]*clock[ \t]*:[ \t]*(?P<clock>true)'
    r'|^[ \t]*(?P<power>rise_power|fall_power)\b'
    r'|^[ \t]*values[ \t]*\([ \t]*"(?P<values>[^"]*)"'
    r'|^[ \t]*capacitive_load_unit[ \t]*\((?P<capacitance>[^)]*)\)'
    r'|^[ \t]*voltage_unit[ \t]*:[ \t]*"(?P<voltage>[^"]*)"', re.M)


class InputError(Exception):
    pass


def fail(path, number, text):
    raise InputError("%s line %d: %s" % (path, number, text) if number else "%s: %s" % (path, text))


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1

# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------


def read_instances(path):
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != TSV_HEADER:
                    fail(path, 1, "the header is not %s" % " ".join(TSV_HEADER))
                continue
            if len(fields) != 6:
                fail(path, number, "%d fields instead of 6" % len(fields))
            try:
                internal, switching, leakage = [float(field) * 1e3 for field in fields[2:5]]
                float(fields[5])
            except ValueError:
                fail(path, number, "a power figure is not a number: %s" % " ".join(fields))
            if fields[0] in rows:
                fail(path, number, "instance %s is listed twice" % fields[0])
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(path, 0, "holds no instance")
    return rows


def read_activity(path):
    activity, depth = {}, 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            # Skip the closing loop, which hands the table to the pins and holds no figure.
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = ACTIVITY_LINE.fullmatch(text)
            if not match:
                fail(path, number, "cannot be read: %s" % text[:80])
            try:
                rate, duty = float(match[2]), float(match[3])
            except ValueError:
                fail(path, number, "the toggle rate or duty is not a number")
            if rate < 0 or not 0 <= duty <= 1:
                fail(path, number, "toggle rate %g or duty %g out of range" % (rate, duty))
            activity[match[1].replace("\\", "")] = (rate, duty)
    if depth:
        fail(path, 0, "ends inside an open brace")
    return activity


def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        fail(path, error.lineno, error.msg)
    figures = report.get("figures") if isinstance(report, dict) else None
    power = figures.get("power_mw") if isinstance(figures, dict) else None
    if type(power) not in (int, float):
        fail(path, 0, "has no figure power_mw")
    return str(report.get("name", "?")), float(power)


def read_limits(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise InputError("%s: %s" % (path, error))
    power = limits.get("power")
    figures = power.get("macro_mw") if isinstance(power, dict) else None
    if not isinstance(figures, dict) or not figures:
        fail(path, 0, "has no [power] macro_mw table")
    for macro, value in figures.items():
        if type(value) not in (int, float):
            fail(path, 0, "macro_mw.%s is not a number" % macro)
    return figures

# ------------------------------------------------------------------------------
# Liberty and netlist
# ------------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell, pin, power, scale = None, None, False, {"capacitance": None, "voltage": None}
        for match in LIBERTY_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "name":
                if match["group"] == "cell":
                    cell = cells.setdefault(match["name"], {"pins": {}, "clocks": set(), "energy": {}, "path": path})
                    pin = None
                elif cell is not None:
                    pin = match["name"]
                power = False
            elif kind == "direction" and pin is not None:
                cell["pins"].setdefault(pin, match["direction"])
            elif kind == "clock" and pin is not None:
                cell["clocks"].add(pin)
            elif kind == "power":
                power = pin is not None and pin in cell["clocks"]
            elif kind == "values" and power:
                try:
                    values = [float(value) for value in match["values"].split(",")]
                    joules = scale["capacitance"] * scale["voltage"] ** 2
                except (ValueError, TypeError):
                    fail(path, line_of(text, match.start()), "a clock energy without units or not a number")
                cell["energy"].setdefault(pin, []).extend(value * joules for value in values)
                power = False
            elif kind in ("capacitance", "voltage"):
                unit = re.fullmatch(r"\s*([\d.]+)\s*,?\s*(ff|pf|mV|V)\s*", match[kind], re.I)
                if not unit:
                    fail(path, line_of(text, match.start()), "unit %s cannot be read" % match[kind])
                scale[kind] = float(unit[1]) * {"ff": 1e-15, "pf": 1e-12, "mv": 1e-3, "v": 1.0}[unit[2].lower()]
    return cells


def read_netlist(path, cells):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    if not header:
        fail(path, 0, "has no module header")
    instances, outputs, sinks = {}, {}, collections.defaultdict(list)
    position = end = header.end()
    number = line_of(text, position)
    for match in STATEMENT.finditer(text, position):
        start, end = match.start(1) + len(match[1]) - len(match[1].lstrip()), match.end()
        number += text.count("\n", position, start)
        position = start
        statement = match[1].strip()
        if statement.split(None, 1)[:1] in (["input"], ["output"], ["inout"], ["wire"]):
            continue
        instance = INSTANCE.fullmatch(statement)
        if not instance:
            fail(path, number, "cannot be read: %s" % statement[:80])
        cell, name, body, offset = instance[1], instance[2].lstrip("\\"), instance[3].strip(), 0
        library = cells.get(cell)
        if library is None:
            fail(path, number, "cell %s of %s has no known output pin, as it is in no Liberty file" % (cell, name))
        if "output" not in library["pins"].values() and not PHYSICAL_CELL.match(cell):
            fail(path, number, "cell %s of %s has no known output pin in %s" % (cell, name, library["path"]))
        if name in instances:
            fail(path, number, "instance %s is placed twice" % name)
        instances[name], outputs[name] = cell, []
        while offset < len(body):
            pin = CONNECTION.match(body, offset)
            if not pin or pin.end() == offset:
                fail(path, number, "the connections of %s cannot be read" % name)
            direction = library["pins"].get(pin[1])
            if direction is None:
                fail(path, number, "pin %s of %s is not in the Liberty cell %s" % (pin[1], name, cell))
            nets = [net for net in (re.sub(r"[\\\s]", "", net) for net in pin[2].strip().strip("{}").split(",")) if net]
            if direction in ("output", "inout"):
                outputs[name].extend(nets)
            if direction in ("input", "inout"):
                for net in nets:
                    sinks[net].append(name)
            offset = pin.end()
    if text[end:].strip() != "endmodule":
        fail(path, line_of(text, end), "holds more than endmodule after the last statement")
    return instances, outputs, sinks

# ------------------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------------------


def kind_of(name, cell):
    if CLOCK_TREE.match(name) or CLOCK_GATE.match(cell):
        return "clock"
    for kind, pattern in (("macro", MACRO_CELL), ("register", REGISTER_CELL), ("rest", REST_CELL)):
        if pattern.match(cell):
            return kind
    return "logic"


def unit_of(name, outputs, sinks):
    if CLOCK_TREE.match(name):
        return CLOCK_ROW
    if "." in name:
        return name.split(".")[0]
    seen, queue = {name}, collections.deque([name])
    while queue:
        for net in outputs[queue.popleft()]:
            for sink in sinks.get(net, ()):
                if "." in sink:
                    return sink.split(".")[0]
                if sink not in seen:
                    seen.add(sink)
                    queue.append(sink)
    return NO_LOAD


def kind_table(kinds, power_mw):
    lines = ["1  Power by kind", "", "%-32s %6s %10s %10s %10s %10s %10s" % (
        "kind", "count", "internal", "switching", "leakage", "fixed", "total")]
    labels = [(key, key) for key in sorted(kinds) if key.startswith("SRAM ")] + [
        ("clock", "clock network"), ("register", "registers"), ("logic", "combinational logic"),
        ("rest", "rest (fill, taps, decaps, ties)")]
    sums = [0.0] * 5
    for key, label in labels:
        figures = kinds.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        sums = [total + value for total, value in zip(sums, figures)]
        fixed = "%.3f" % figures[4] if key.startswith("SRAM ") else "-"
        lines.append("%-32s %6d %10.3f %10.3f %10.3f %10s %10.3f" % (label, *figures[:4], fixed, sum(figures[1:])))
    total_mw = sum(sums[1:])
    difference = round(total_mw - power_mw, 6) or 0.0
    lines.append("%-32s %6d %10.3f %10.3f %10.3f %10.3f %10.3f" % ("total", *sums, total_mw))
    for label, value in (("sign-off power_mw", power_mw), ("difference", difference)):
        lines.append("%-32s %61.3f" % (label, value))
    return lines, total_mw


def unit_table(units):
    lines = ["2  Power by unit", "",
             "A cell without a hierarchical name is given to the unit of the first named instance that its",
             "output reaches, breadth-first over the nets that it drives. The clock column holds the clock",
             "gates of a unit, and the clock tree buffers and inverters have their own row.", "",
             "%-20s %10s %10s %10s %10s %10s" % ("unit", "macros", "registers", "clock", "logic", "total")]
    special = (CLOCK_ROW, NO_LOAD, PHYSICAL_ONLY)
    order = sorted((unit for unit in units if unit not in special), key=lambda unit: (-sum(units[unit]), unit))
    sums = [0.0] * 4
    for unit in order + [unit for unit in special if unit in units]:
        sums = [total + value for total, value in zip(sums, units[unit])]
        lines.append("%-20s %10.3f %10.3f %10.3f %10.3f %10.3f" % (unit, *units[unit], sum(units[unit])))
    lines.append("%-20s %10.3f %10.3f %10.3f %10.3f %10.3f" % ("total", *sums, sum(sums)))
    return lines


def macro_table(macros, cells, activity, activity_path):
    lines = ["3  Macro access duty", "",
             "The estimate is derived from the duties and is not a sign-off figure. It gives the view power",
             "of a macro whose clock pulses only in cycles with its enable asserted, as duty x full-clock",
             "internal power + leakage + switching. The internal power is shared between the clock pins of",
             "a macro in proportion to their Liberty clock pin power (energy x toggle rate). The fixed",
             "macro_mw figures are left out.", "",
             "%-30s %-19s %-5s %9s %8s %-7s %7s %7s %8s %8s" % (
                 "macro", "cell", "clock", "toggle/ns", "clock mW", "enable", "duty", "we_in", "view mW", "estimate")]

    def lookup(name, pin):
        if name + "." + pin not in activity:
            fail(activity_path, 0, "has no activity for %s.%s" % (name, pin))
        return activity[name + "." + pin]

    view_sum = estimate_sum = 0.0
    for name, cell, internal, switching, leakage in macros:
        library = cells[cell]
        ports = []
        for clock in sorted(library["clocks"]):
            enable, energy = ENABLE.get(clock), library["energy"].get(clock)
            if enable not in library["pins"] or not energy:
                fail(library["path"], 0, "clock pin %s of %s has no known enable pin or energy" % (clock, cell))
            rate = lookup(name, clock)[0]
            ports.append((clock, rate, rate * sum(energy) / len(energy) * 1e3, enable, lookup(name, enable)[1]))
        clock_mw = sum(port[2] for port in ports)
        if clock_mw <= 0:
            fail(activity_path, 0, "the clock pins of %s do not toggle" % name)
        write = "%.4f" % lookup(name, "we_in")[1] if "we_in" in library["pins"] else "-"
        view = internal + switching + leakage
        estimate = leakage + switching + sum(duty * internal * power / clock_mw for _, _, power, _, duty in ports)
        view_sum, estimate_sum = view_sum + view, estimate_sum + estimate
        for index, (clock, rate, power, enable, duty) in enumerate(ports):
            first, last = index == 0, index == len(ports) - 1
            lines.append("%-30s %-19s %-5s %9.3f %8.3f %-7s %7.4f %7s %8s %8s" % (
                name if first else "", cell if first else "", clock, rate * 1e-9, power, enable, duty,
                write if first else "", "%.3f" % view if last else "", "%.3f" % estimate if last else ""))
    label = "total (%d macro%s)" % (len(macros), "" if len(macros) == 1 else "s")
    lines.append("%-30s %77.3f %8.3f" % (label, view_sum, estimate_sum))
    return lines


def breakdown(paths, cells):
    design, power_mw = read_report(paths["report"])
    fixed = read_limits(paths["limits"])
    rows = read_instances(paths["instances"])
    activity = read_activity(paths["activity"])
    instances, outputs, sinks = read_netlist(paths["netlist"], cells)
    for name in instances:
        if name not in rows:
            fail(paths["instances"], 0, "has no row for the netlist instance %s" % name)

    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0.0] * 4)
    column = {"macro": 0, "register": 1, "clock": 2, "logic": 3, "rest": 3}
    macros = []
    for name, (cell, internal, switching, leakage) in sorted(rows.items()):
        kind, extra = kind_of(name, cell), 0.0
        if kind == "macro":
            if cell not in fixed:
                fail(paths["limits"], 0, "has no macro_mw.%s" % cell)
            if cell not in cells:
                fail(paths["instances"], 0, "macro cell %s is in no Liberty file" % cell)
            extra = float(fixed[cell])
            macros.append((name, cell, internal, switching, leakage))
        key = "SRAM " + cell if kind == "macro" else kind
        kinds[key] = [total + value for total, value in zip(kinds[key], (1, internal, switching, leakage, extra))]
        unit = unit_of(name, outputs, sinks) if name in instances else PHYSICAL_ONLY
        units[unit][column[kind]] += internal + switching + leakage + extra

    kind_lines, total_mw = kind_table(kinds, power_mw)
    lines = ["%s power breakdown from sign-off (mW, typical corner, at the workload)" % design, ""] + kind_lines
    lines += [""] + unit_table(units) + [""] + macro_table(macros, cells, activity, paths["activity"])
    passed = abs(total_mw - power_mw) <= TOLERANCE_MW
    lines += ["", "Sum of the instances and fixed macro power %.3f mW, sign-off power_mw %.3f mW, %s" % (
        total_mw, power_mw, "within %.2f mW" % TOLERANCE_MW if passed else "FAIL, %.3f mW apart" % (total_mw - power_mw))]
    return "\n".join(line.rstrip() for line in lines) + "\n", passed

# ------------------------------------------------------------------------------
# Self-test and command line
# ------------------------------------------------------------------------------


def power_inputs(folder, netlist, limits):
    pattern = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_LIBERTY)
    kit = sorted(glob.glob(pattern))
    views = sorted(glob.glob(os.path.join(folder, "power", "*.lib")))
    if not kit or not views:
        raise InputError("no Liberty file matches %s" % (pattern if not kit else os.path.join(folder, "power", "*.lib")))
    paths = {"instances": os.path.join(folder, "power", "instances.tsv"), "report": os.path.join(folder, "report.json"),
             "activity": os.path.join(folder, "activity", "activity.tcl"), "netlist": netlist, "limits": limits}
    return paths, kit + views


def selftest():
    cases = os.path.normpath(CASES)
    good, libraries = power_inputs(os.path.join(cases, "good"), os.path.join(cases, "good.v"),
                                   os.path.join(cases, "good.limits.toml"))
    cells = read_liberty(libraries)
    text, passed = breakdown(good, cells)
    same = text == open(os.path.join(cases, "good.expected.txt")).read()
    results = {"good": (passed and same, "tables %s good.expected.txt" % ("equal" if same else "differ from"))}
    bad = {"bad_total.report.json": ("report", "FAIL, "), "bad_figure.report.json": ("report", "has no figure power_mw"),
           "bad_row.instances.tsv": ("instances", "line 4: a power figure is not a number"),
           "bad_enable.activity.tcl": ("activity", "has no activity for u_core.u_mem.ce_in"),
           "bad_line.activity.tcl": ("activity", "line 3: cannot be read"),
           "bad_output.v": ("netlist", "line 42: cell SPAREx1_ASAP7_75t_R of _00002_ has no known output pin"),
           "bad_macro.limits.toml": ("limits", "has no macro_mw.fakeram_256x64")}
    for case, (kind, message) in bad.items():
        try:
            text, passed = breakdown(dict(good, **{kind: os.path.join(cases, case)}), cells)
            results[case] = (not passed and message in text, text.splitlines()[-1])
        except InputError as error:
            results[case] = (message in str(error), str(error).replace(cases + os.sep, ""))
    for case, (caught, note) in results.items():
        print("power_breakdown: self-test %-24s %-4s %s" % (case, "pass" if caught else "FAIL", note))
    passed = all(caught for caught, _ in results.values())
    print("power_breakdown: self-test %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description="Break down the sign-off power of a routed layout")
    parser.add_argument("--power", default="build/signoff_power/base")
    parser.add_argument("--netlist", default="build/vse_tile/final.v")
    parser.add_argument("--limits", default="signoff/vse_tile.limits.toml")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            sys.exit(0 if selftest() else 1)
        paths, libraries = power_inputs(arguments.power, arguments.netlist, arguments.limits)
        text, passed = breakdown(paths, read_liberty(libraries))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print("power_breakdown: FAIL, %s" % error, file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
