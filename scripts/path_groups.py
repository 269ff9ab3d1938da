#!/usr/bin/env python3
# ==============================================================================
# path_groups.py
# Setup endpoints grouped by unit and path kind
# ==============================================================================

import argparse
import collections
import sys

def unit_of(pin):
    """First level of the hierarchy, or 'port' for a top-level port."""
    if "/" not in pin:
        return "port"
    return pin.split("/")[0].split(".")[0].split("$")[0]


def kind_of(start, end, macros):
    start_instance = start.rsplit("/", 1)[0]
    end_instance   = end.rsplit("/", 1)[0]
    if "/" not in start:
        return "input to register" if "/" in end else "input to output"
    if "/" not in end:
        return "register to output"
    if start_instance in macros:
        return "macro read"
    if end_instance in macros:
        return "macro write"
    if start_instance.startswith("u_reset."):
        return "reset"
    if end.endswith("/ENA"):
        return "clock gate enable"
    return "register to register"


def read_paths(path):
    rows = []
    macros = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# macro "):
                macros.add(line.split()[2])
                continue
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit("path_groups: %s:%d: unreadable line: %s" % (path, number, line.rstrip()))
            try:
                slack = float(fields[0])
            except ValueError:
                raise SystemExit("path_groups: %s:%d: slack is not a number: %s" % (path, number, fields[0]))
            rows.append((slack, fields[1], fields[2], fields[3], fields[4]))
    if not macros:
        raise SystemExit("path_groups: %s lists no macro, so macro paths cannot be told apart" % path)
    return rows, macros


def main():
    parser = argparse.ArgumentParser(description="Group setup endpoints by unit and path kind.")
    parser.add_argument("paths", help="endpoint list written by flow/paths.tcl")
    parser.add_argument("--limit", type=float, default=0.0, help="slack in ps below which an endpoint counts")
    args = parser.parse_args()

    rows, macros = read_paths(args.paths)
    groups = collections.defaultdict(list)
    for slack, start, end, start_clock, end_clock in rows:
        if slack < args.limit:
            groups[(unit_of(end), kind_of(start, end, macros), end_clock)].append((slack, start, end))

    print("%-12s %-22s %-6s %9s %10s  %s" % ("Unit", "Kind", "Clock", "Endpoints", "Worst(ps)", "Worst path"))
    for key, members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        worst = min(members)
        print("%-12s %-22s %-6s %9d %10.1f  %s -> %s" % (key[0], key[1], key[2], len(members), worst[0],
                                                       worst[1], worst[2]))
    total = sum(len(members) for members in groups.values())
    print("%d endpoints below %.1f ps in %d groups, of %d read" % (total, args.limit, len(groups), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
