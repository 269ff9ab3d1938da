#!/usr/bin/env python3
# ============================================================================
# check_size.py
# Synthesized cell count against the cell estimate
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# The specification estimates 50,000 placed cells. Sign-off allows 1.5 times
# its cell setting, so the same ratio is applied to the estimate itself.
ESTIMATE = 50000
RATIO    = 1.5


def synthesized_cells(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^cells\s+(\d+)\s*$", text, re.M)
    if found is None:
        raise ValueError("%s has no 'cells N' line" % path)
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Hold the synthesized cell count to the estimate.")
    parser.add_argument("--results", default=os.path.join(ROOT, "build", "vse_tile", "reports", "1_synth_results.txt"))
    parser.add_argument("--estimate", type=int, default=ESTIMATE)
    args = parser.parse_args()
    try:
        cells = synthesized_cells(args.results)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2
    ceiling = int(RATIO * args.estimate)
    verdict = "PASS" if cells <= ceiling else "FAIL"
    print("%s  size  %d synthesized cells, at most %d (%.1f times the estimate of %d)"
          % (verdict, cells, ceiling, RATIO, args.estimate))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
