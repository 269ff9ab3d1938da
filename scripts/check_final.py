#!/usr/bin/env python3
# ==============================================================================
# check_final.py
# SLVT share and clock tree figures of the routed tile
# ==============================================================================

import argparse
import collections
import os
import re
import statistics
import sys

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SLVT_SHARE_MAX  = 0.35
CLOCK_SKEW_MAX  = {"clk": 30.0, "hclk": 30.0}
INSERTION_MAX   = {"clk": 400.0, "hclk": 400.0}
CLOCKS          = ("clk", "hclk")
CORNERS         = ("slow", "fast")

PHYSICAL_CELL   = re.compile(r"^(TAPCELL|DECAP|FILLER)")
FLAVOR          = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SELFTEST_CASES  = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "check_final")

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("%s has no COMPONENTS section" % path)
    masters = []
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters.append(words[2])
    if not masters:
        raise ValueError("%s lists no component" % path)
    return masters


def read_leaves(path):
    leaves = collections.defaultdict(list)
    with open(path) as stream:
        header = stream.readline().split()
        if header[:4] != ["clock", "corner", "early", "late"]:
            raise ValueError("%s does not start with the leaf table header" % path)
        for number, line in enumerate(stream, 2):
            words = line.split()
            if len(words) != 5:
                raise ValueError("%s line %d cannot be read: %s" % (path, number, line.strip()))
            clock, corner, early, late, pin = words
            leaves[(clock, corner)].append((float(early), float(late), pin))
    return leaves

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def check_slvt(masters):
    counts = collections.Counter()
    for master in masters:
        if PHYSICAL_CELL.match(master):
            continue
        match = FLAVOR.search(master)
        if match:
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        return ["no standard cell of a known flavor"], ""
    share = counts["SL"] / total
    text = "SLVT %d of %d cells (%.1f%%), LVT %d, RVT %d" % (counts["SL"], total, 100 * share, counts["L"], counts["R"])
    if share > SLVT_SHARE_MAX:
        return ["%s, over %.0f%%" % (text, 100 * SLVT_SHARE_MAX)], text
    return [], text


def check_clocks(leaves):
    problems = []
    lines = []
    for clock in CLOCKS:
        for corner in CORNERS:
            rows = leaves.get((clock, corner))
            if not rows:
                problems.append("no leaf of %s at the %s corner" % (clock, corner))
                continue
            late = [row[1] for row in rows]
            first = min(rows, key=lambda row: row[1])
            last = max(rows, key=lambda row: row[1])
            skew = last[1] - first[1]
            mean = statistics.fmean(late)
            lines.append("%-4s %-4s %5d leaves, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, %s to %s" % (
                clock, corner, len(rows), first[1], last[1], mean, skew, first[2], last[2]))
            if skew > CLOCK_SKEW_MAX[clock]:
                problems.append("%s skew at the %s corner is %.1f ps, over %.0f ps" % (clock, corner, skew, CLOCK_SKEW_MAX[clock]))
            if corner == "slow" and last[1] > INSERTION_MAX[clock]:
                problems.append("%s insertion delay at the slow corner reaches %.1f ps, over %.0f ps" % (
                    clock, last[1], INSERTION_MAX[clock]))
    return problems, "\n".join(lines)


def run(def_path, leaves_path):
    problems = []
    slvt_problems, slvt_text = check_slvt(read_components(def_path))
    clock_problems, clock_text = check_clocks(read_leaves(leaves_path))
    problems += slvt_problems + clock_problems
    print(slvt_text)
    print(clock_text)
    for problem in problems:
        print("FAIL " + problem)
    print("check_final: %s" % ("FAIL, %d problems" % len(problems) if problems else "PASS"))
    return not problems

# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------


def selftest():
    cases = os.path.normpath(SELFTEST_CASES)
    slvt_problems, _ = check_slvt(read_components(os.path.join(cases, "slvt_over.def")))
    clock_problems, _ = check_clocks(read_leaves(os.path.join(cases, "leaves_bad.txt")))
    expected = {
        "SLVT share":      any("over 35%" in problem for problem in slvt_problems),
        "clk skew":        any(problem.startswith("clk skew at the slow") for problem in clock_problems),
        "clk insertion":   any(problem.startswith("clk insertion") for problem in clock_problems),
        "missing corner":  any(problem == "no leaf of hclk at the fast corner" for problem in clock_problems),
    }
    for name, caught in expected.items():
        print("check_final: self-test %-15s %s" % (name, "caught" if caught else "MISSED"))
    passed = all(expected.values())
    print("check_final: self-test %s" % ("PASS" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/vse_tile/final.def")
    parser.add_argument("--leaves", default="build/vse_tile/reports/final_clock_leaves.txt")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    try:
        passed = selftest() if arguments.selftest else run(arguments.def_path, arguments.leaves)
    except (OSError, ValueError) as error:
        print("check_final: FAIL, %s" % error)
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
