#!/usr/bin/env python3
# ============================================================================
# bump_sweep.py
# Feed points and drops over shifted bump grids
# ============================================================================

import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# The chip's bump grid of Spec 7.2
PITCH = 50.0
PAD   = 20.0
RAILS = {"VDD": -PITCH / 4.0, "VSS": PITCH / 4.0}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------


def read_layout(def_path):
    """Die box and the M9 straps of each rail, in um, from a DEF."""
    units = None
    die = None
    straps = {rail: [] for rail in RAILS}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                    continue
            if die is None:
                found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    die = [int(value) for value in found.groups()]
                    continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                continue
            if net not in straps or " M9 " not in line:
                continue
            found = re.search(r"M9 (\d+) .*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) (?:\S+ )?\)", line)
            if not found:
                raise ValueError("%s: M9 wire of %s not read: %s" % (def_path, net, line.strip()))
            width, x0, y0, x1, y1 = found.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[net].append((int(width), int(x0), int(y0), int(x1), int(y1)))
    if units is None or die is None:
        raise ValueError("%s has no UNITS or DIEAREA line" % def_path)
    die = [value / units for value in die]
    boxes = {}
    for rail, wires in straps.items():
        if not wires:
            raise ValueError("%s has no M9 strap of %s" % (def_path, rail))
        boxes[rail] = []
        for width, x0, y0, x1, y1 in wires:
            if x0 != x1:
                raise ValueError("%s: M9 strap of %s is not vertical" % (def_path, rail))
            half = width / 2.0
            boxes[rail].append(((x0 - half) / units, (x0 + half) / units,
                                min(y0, y1) / units, max(y0, y1) / units))
    return die, boxes


# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------


def feed_points(die, straps, rail, offset_x, offset_y):
    """The flow's rule: bumps on the pitch about the die's centre, shifted, and
    three feed points on each M9 strap piece of the rail under a pad."""
    x0, y0, x1, y1 = die
    shift = RAILS[rail]
    middle_x = (x0 + x1) / 2.0 + shift + offset_x
    middle_y = (y0 + y1) / 2.0 + shift + offset_y
    first_i = int(-(-(x0 + PAD / 2 - middle_x) // PITCH))
    last_i  = int((x1 - PAD / 2 - middle_x) // PITCH)
    first_j = int(-(-(y0 + PAD / 2 - middle_y) // PITCH))
    last_j  = int((y1 - PAD / 2 - middle_y) // PITCH)
    points = []
    bumps = 0
    for i in range(first_i, last_i + 1):
        for j in range(first_j, last_j + 1):
            bump_x = middle_x + i * PITCH
            bump_y = middle_y + j * PITCH
            pad_y0 = bump_y - PAD / 2.0
            pad_y1 = bump_y + PAD / 2.0
            fed = False
            for strap_x0, strap_x1, strap_y0, strap_y1 in straps:
                x = (strap_x0 + strap_x1) / 2.0
                if abs(x - bump_x) > PAD / 2.0:
                    continue
                low = max(strap_y0, pad_y0)
                high = min(strap_y1, pad_y1)
                if high <= low:
                    continue
                points.extend((x, y) for y in (low, (low + high) / 2.0, high))
                fed = True
            bumps += fed
    return points, bumps


def sources_text(points, header):
    lines = ["# " + header, "[power]"]
    for rail in RAILS:
        rows = ['    ["M9", %.3f, %.3f],' % point for point in points[rail]]
        lines.append("sources.%s = [\n%s\n]" % (rail, "\n".join(rows)))
    return "\n".join(lines) + "\n"


def read_sources(path):
    text = open(path).read()
    points = {}
    for rail in RAILS:
        found = re.search(r"sources\.%s = \[(.*?)\n\]" % rail, text, re.S)
        if not found:
            raise ValueError("%s has no sources.%s" % (path, rail))
        points[rail] = [(float(x), float(y)) for x, y in
                        re.findall(r'\["M9", (-?[\d.]+), (-?[\d.]+)\]', found.group(1))]
    return points


def offsets(step):
    count = int(round(PITCH / step))
    if abs(count * step - PITCH) > 1e-9:
        raise ValueError("the step %.3f does not divide the pitch" % step)
    return [index * step for index in range(count)]


def label(offset_x, offset_y):
    return "x%05.1f_y%05.1f" % (offset_x, offset_y)


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def centred_matches(die, straps, committed):
    """Rails whose feed points on the centred grid differ from the committed ones."""
    differ = []
    for rail in RAILS:
        points, _ = feed_points(die, straps[rail], rail, 0.0, 0.0)
        if sorted((round(x, 3), round(y, 3)) for x, y in points) != sorted(committed[rail]):
            differ.append(rail)
    return differ


def generate(args):
    die, straps = read_layout(args.def_path)
    committed = read_sources(args.sources)
    differ = centred_matches(die, straps, committed)
    if differ:
        raise ValueError("the centred grid's %s points differ from %s" % (" and ".join(differ), args.sources))
    config = open(args.config).read()
    sources_name = os.path.relpath(os.path.abspath(args.sources), ROOT)
    if config.count('"%s"' % sources_name) != 1:
        raise ValueError("%s does not include %s once" % (args.config, sources_name))
    written = 0
    for offset_x in offsets(args.step):
        for offset_y in offsets(args.step):
            points = {}
            counts = []
            for rail in RAILS:
                points[rail], bumps = feed_points(die, straps[rail], rail, offset_x, offset_y)
                if not bumps:
                    raise ValueError("no %s bump lands on an M9 strap at %s" % (rail, label(offset_x, offset_y)))
                counts.append("%s %d bumps, %d points" % (rail, bumps, len(points[rail])))
            folder = os.path.join(args.out, label(offset_x, offset_y))
            os.makedirs(folder, exist_ok=True)
            header = ("Generated by scripts/bump_sweep.py from %s: bump grid shifted by "
                      "%.1f um in x and %.1f um in y" % (os.path.relpath(args.def_path, ROOT), offset_x, offset_y))
            sources_path = os.path.join(folder, "sources.toml")
            with open(sources_path, "w") as handle:
                handle.write(sources_text(points, header))
            with open(os.path.join(folder, "config.toml"), "w") as handle:
                handle.write(config.replace('"%s"' % sources_name, '"%s"' % os.path.relpath(sources_path, ROOT)))
            print("%s  %s" % (label(offset_x, offset_y), ", ".join(counts)))
            written += 1
    print("bump-sweep: %d offsets written to %s" % (written, args.out))
    return 0


def collect(args):
    folders = sorted(glob.glob(os.path.join(args.out, "x*_y*")))
    expected = len(offsets(args.step)) ** 2
    problems = []
    if len(folders) != expected:
        problems.append("%d offset folders in %s, expected %d" % (len(folders), args.out, expected))
    rows = []
    for folder in folders:
        name = os.path.basename(folder)
        report_path = os.path.join(folder, "signoff", "report.json")
        try:
            report = json.load(open(report_path))
            items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
        except (OSError, ValueError, KeyError) as error:
            problems.append("%s: no ir check in %s (%s)" % (name, report_path, error))
            continue
        row = [name]
        for rail in RAILS:
            item = items.get("drop/" + rail)
            found = item and re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                                      item["text"])
            if not found:
                problems.append("%s: drop/%s not read" % (name, rail))
                row = None
                break
            row.append((float(found.group(1)), float(found.group(3)), found.group(4),
                        float(found.group(5)), float(found.group(6))))
        if row:
            rows.append(row)
    lines = ["%-15s %-8s %-8s  %s" % ("offset", "VDD %", "VSS %", "worst VDD point")]
    for row in rows:
        vdd, vss = row[1], row[2]
        flag = "  over %.0f%%" % args.limit if max(vdd[0], vss[0]) > args.limit else ""
        lines.append("%-15s %-8.3f %-8.3f  %s (%.1f, %.1f)%s" % (row[0], vdd[0], vss[0], vdd[2], vdd[3], vdd[4], flag))
    for index, rail in enumerate(RAILS, 1):
        if rows:
            worst = max(rows, key=lambda row: row[index][0])
            lines.append("worst %s: %.3f%% at %s, %s (%.1f, %.1f)" % (
                rail, worst[index][0], worst[0], worst[index][2], worst[index][3], worst[index][4]))
    over = [row[0] for row in rows if max(row[1][0], row[2][0]) > args.limit]
    lines.append("%d of %d offsets over %.0f%%%s" % (len(over), len(rows), args.limit,
                                                   (": " + " ".join(over)) if over else ""))
    if over:
        problems.append("%d offsets over the %.0f%% limit" % (len(over), args.limit))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    for problem in problems:
        print("ERROR %s" % problem)
    return 1 if problems else 0


def selftest(args):
    """The generator must reproduce the committed feed points and refuse a
    set with one point moved, and collect must fail on a sweep with no run."""
    die, straps = read_layout(args.def_path)
    committed = read_sources(args.sources)
    failures = []
    if centred_matches(die, straps, committed):
        failures.append("the centred grid does not reproduce %s" % args.sources)
    moved = {rail: list(points) for rail, points in committed.items()}
    x, y = moved["VSS"][0]
    moved["VSS"][0] = (x, y + 0.5)
    if centred_matches(die, straps, moved) != ["VSS"]:
        failures.append("a VSS point moved by 0.5 um was not seen")
    empty = os.path.join(args.scratch, "x000.0_y000.0")
    os.makedirs(empty, exist_ok=True)
    quiet = argparse.Namespace(out=args.scratch, step=args.step, limit=3.0, table=None)
    stdout, sys.stdout = sys.stdout, open(os.devnull, "w")
    try:
        verdict = collect(quiet)
    finally:
        sys.stdout.close()
        sys.stdout = stdout
    if verdict == 0:
        failures.append("collect passed a sweep without any ir report")

    # A full sweep passes under the limit and fails with one drop over it
    for worst, wanted in ((2.5, 0), (3.5, 1)):
        sweep = os.path.join(args.scratch, "limit_%.1f" % worst)
        for index, (dx, dy) in enumerate((dx, dy) for dx in offsets(args.step) for dy in offsets(args.step)):
            folder = os.path.join(sweep, label(dx, dy), "signoff")
            os.makedirs(folder, exist_ok=True)
            drop = worst if index == 0 else 1.0
            items = [{"name": "drop/" + rail, "text": "%.3f %% (at most 3.000), %.1f mV at cell (1.0, 2.0)" % (drop, 7 * drop)}
                     for rail in RAILS]
            with open(os.path.join(folder, "report.json"), "w") as handle:
                json.dump({"checks": {"ir": {"items": items}}}, handle)
        quiet = argparse.Namespace(out=sweep, step=args.step, limit=3.0, table=None)
        stdout, sys.stdout = sys.stdout, open(os.devnull, "w")
        try:
            verdict = collect(quiet)
        finally:
            sys.stdout.close()
            sys.stdout = stdout
        if verdict != wanted:
            failures.append("collect gave %d on a sweep whose worst drop is %.1f%%" % (verdict, worst))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    print("bump-sweep selftest: the committed points are reproduced, a moved point, a missing report and a drop over the limit are caught")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Feed points and static drop over shifted bump grids.")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write feed points and a configuration for each offset")
    make.add_argument("--def", dest="def_path", required=True)
    make.add_argument("--config", required=True)
    make.add_argument("--sources", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--step", type=float, default=12.5)
    read = commands.add_parser("collect", help="tabulate the ir check of each offset")
    read.add_argument("--out", required=True)
    read.add_argument("--step", type=float, default=12.5)
    read.add_argument("--limit", type=float, default=3.0)
    read.add_argument("--table")
    test = commands.add_parser("selftest", help="see the generator and the collection fail on bad inputs")
    test.add_argument("--def", dest="def_path", required=True)
    test.add_argument("--sources", required=True)
    test.add_argument("--scratch", required=True)
    test.add_argument("--step", type=float, default=12.5)
    args = parser.parse_args()
    try:
        return {"generate": generate, "collect": collect, "selftest": selftest}[args.command](args)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
