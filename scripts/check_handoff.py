#!/usr/bin/env python3
# ==============================================================================
# check_handoff.py
# Hand-off views present, and reserved M7 tracks free
# ==============================================================================

import argparse
import os
import re
import sys

VIEWS          = (".gds", ".v", ".spef", ".lef", ".sdc", "_slow.lib", "_typical.lib", "_fast.lib")
SELFTEST_CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "check_handoff")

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
        problems += check_reserved(lef, floorplan)
    for problem in problems:
        print("FAIL " + problem)
    print("check_handoff: %s" % ("FAIL, %d problems" % len(problems) if problems else "PASS"))
    return not problems


def selftest():
    cases = os.path.normpath(SELFTEST_CASES)
    caught = bool(check_reserved(os.path.join(cases, "blocked.lef"), os.path.join(cases, "reserved.def")))
    print("check_handoff: self-test %s" % ("PASS, the blocked abstract failed" if caught else "FAIL, the blocked abstract passed"))
    return caught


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
