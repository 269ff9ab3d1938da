#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py
# Hand-off views present, and reserved M7 tracks free
# ==============================================================================

import argparse
import bisect
import math
import os
import re
import sys

VIEWS          = (".gds", ".v", ".spef", ".lef", ".sdc", "_slow.lib", "_typical.lib", "_fast.lib")
SELFTEST_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "check_handoff")
M7_WIDTH       = 0.032

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def lef_obstructions(path, layer):
    text = open(path).read()
    start = text.find("\n  OBS")
    if start < 0:
        raise ValueError("%s has no OBS section" % path)
    boxes = []
    current = None
    for line in text[start:].splitlines():
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if match and current == layer:
            boxes.append(tuple(float(value) for value in match.groups()))
        if line.strip() == "END":
            break
    return boxes


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(path).read(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def def_grid(path, layer):
    """Units, die and first vertical track line (start, count, step) of a layer, in DEF units."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    tracks = re.search(r"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+%s\b" % layer, text, re.M)
    if die is None or tracks is None:
        raise ValueError("%s has no DIEAREA or no vertical %s tracks" % (path, layer))
    return scale, tuple(int(value) for value in die.groups()), tuple(int(value) for value in tracks.groups())


def def_blockages(path, layer):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nBLOCKAGES")
    end = text.find("END BLOCKAGES", start)
    if start < 0 or end < 0:
        raise ValueError("%s has no BLOCKAGES section" % path)
    boxes = []
    for statement in text[start:end].split(";"):
        if re.search(r"\bLAYER %s\b" % layer, statement):
            for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                boxes.append(tuple(int(value) / scale for value in corners))
    return boxes

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def check_reserved(lef_path, def_path):
    reserved = def_blockages(def_path, "M7")
    if not reserved:
        return ["%s has no M7 blockage" % def_path]
    obstructions = lef_obstructions(lef_path, "M7")
    covered = [box for box in reserved
               if any(o[0] < box[2] and o[2] > box[0] and o[1] < box[3] and o[3] > box[1] for o in obstructions)]
    print("reserved M7: %d of %d reserved strips meet an M7 obstruction of the abstract" % (len(covered), len(reserved)))
    if covered:
        return ["%d reserved M7 strips are obstructed in %s, first at x %.3f um" % (len(covered), lef_path, covered[0][0])]
    return []


def merged(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


def check_mirror(lef_path, def_path):
    scale, die, (start, count, step) = def_grid(def_path, "M7")
    size = lef_size(lef_path)
    width = round(size[0] * scale) if size else die[2] - die[0]
    origin = start - die[0]
    half = M7_WIDTH * scale / 2
    bands = [(round(box[0] * scale) - die[0], round(box[2] * scale) - die[0]) for box in def_blockages(def_path, "M7")]
    if not bands:
        return ["%s has no M7 blockage" % def_path]
    reserved = sum(1 for index in range(count) if any(low <= origin + index * step <= high for low, high in bands))
    obstructions = [(round(box[0] * scale), round(box[2] * scale)) for box in lef_obstructions(lef_path, "M7")]

    # The tile mirrored about its east edge stands between x = W and 2W
    frames = {"R0": (lambda x: x, 0, width), "MY": (lambda x: 2 * width - x, width, 2 * width)}
    problems = []
    found = []
    for frame, (place, low, high) in frames.items():
        blocked = merged(tuple(sorted((place(x0), place(x1)))) for x0, x1 in obstructions)
        starts, ends = [span[0] for span in blocked], [span[1] for span in blocked]
        band_spans = merged(tuple(sorted((place(x0), place(x1)))) for x0, x1 in bands)
        first = math.ceil((low + half - origin) / step)
        last = math.floor((high - half - origin) / step)
        chip = [origin + index * step for index in range(first, last + 1)]

        # Touching is allowed, since the obstructions already hold one spacing
        free = []
        for x in chip:
            index = bisect.bisect_left(starts, x + half) - 1
            if index < 0 or ends[index] <= x - half:
                free.append(x)
        inside = [x for x in free if any(span[0] <= x <= span[1] for span in band_spans)]
        found.append("%d of %d (%.1f%%), %d in the bands, in %s" % (
            len(free), len(chip), 100.0 * len(free) / len(chip), len(inside), frame))
        if len(free) < reserved:
            problems.append("%d chip-grid M7 tracks are free in %s of %s, fewer than the %d reserved" % (
                len(free), frame, lef_path, reserved))
        if len(inside) < reserved:
            problems.append("%d chip-grid M7 tracks in the reserved bands are free in %s of %s, not the %d reserved" % (
                len(inside), frame, lef_path, reserved))
    print("mirrored M7: free for chip routes %s, against %d reserved" % ("; ".join(found), reserved))
    return problems


def check_views(folder, top):
    problems = []
    for suffix in VIEWS:
        path = os.path.join(folder, top + suffix)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append("view %s is missing or empty" % path)
    print("views: %d of %d present in %s" % (len(VIEWS) - len(problems), len(VIEWS), folder))
    return problems


def run(folder, top, floorplan):
    problems = check_views(folder, top)
    lef = os.path.join(folder, top + ".lef")
    if os.path.isfile(lef):
        for check in ABSTRACT_CHECKS.values():
            problems += check(lef, floorplan)
    for problem in problems:
        print("FAIL " + problem)
    print("check_handoff: %s" % ("FAIL, %d problems" % len(problems) if problems else "PASS"))
    return not problems


ABSTRACT_CHECKS = {"reserved": check_reserved, "mirror": check_mirror}

# Abstract, floorplan and the checks that must fail them, none for a good pair
SELFTEST = (
    ("blocked.lef",     "reserved.def",    ("reserved", "mirror")),
    ("mirror_good.lef", "mirror_good.def", ()),
    ("mirror_bad.lef",  "mirror_bad.def",  ("mirror",)),
)


def selftest():
    cases = os.path.normpath(SELFTEST_CASES)
    outcomes = []
    for lef, floorplan, wanted in SELFTEST:
        failed = [name for name, check in ABSTRACT_CHECKS.items()
                  if check(os.path.join(cases, lef), os.path.join(cases, floorplan))]
        passed = sorted(failed) == sorted(wanted)
        outcomes.append(passed)
        print("%-5s  %-16s  %s" % ("ok" if passed else "WRONG", lef,
                                   "fails %s" % ", ".join(failed) if failed else "passes"))
    passed = all(outcomes)
    print("check_handoff: self-test %s, %d of %d cases as expected" % (
        "PASS" if passed else "FAIL", outcomes.count(True), len(outcomes)))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default="build/vse_tile/handoff")
    parser.add_argument("--top", default="vse_tile")
    parser.add_argument("--floorplan", default="build/vse_tile/2_floorplan.def")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        passed = selftest() if arguments.selftest else run(arguments.folder, arguments.top, arguments.floorplan)
    except (OSError, ValueError, AttributeError) as error:
        print("check_handoff: FAIL, %s" % error)
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
