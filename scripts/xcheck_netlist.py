#!/usr/bin/env python3
# ==============================================================================
# xcheck_netlist.py
# Four-state reset check on a netlist
# ==============================================================================

"""Runs the four-state reset bench of the RTL on a netlist.

The bench asserts each reset with the clocks running and then reports every
cycle in which a control output is unknown. On a netlist it runs with the
kit's cell models, made zero-delay as for the scan shift simulation, and the
project's macro and clock gate models, from an unknown start: no register has
an initial value. The run passes only if the bench ends in BENCH PASS with no
error line.

The self-test (--hold-register) rewires the data input of one register to its
own output in a copy of the netlist, so that no reset reaches it, and passes
only if the bench then fails on an unknown control output.
"""

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import cell_library, top_ports  # noqa: E402

BENCH_TOP = "vse_reset_xcheck_tb"


# ------------------------------------------------------------------------------
# Self-test netlist
# ------------------------------------------------------------------------------

def hold_register(netlist, instance, work):
    """A copy of the netlist where the register's data input is its output."""
    text = Path(netlist).read_text()
    pattern = re.compile(r"^(\s*\w+_ASAP7_75t_\w+\s+%s\s*\()(.*?)(\);)" % re.escape(instance), re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit("xcheck_netlist: %d instances named %s" % (len(found), instance))
    match = found[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    output = pins.get("QN") or pins.get("Q")
    if "D" not in pins or not output:
        sys.exit("xcheck_netlist: %s has no D and Q or QN pin" % instance)
    body = re.sub(r"\.D\([^()]*\)", ".D(%s)" % output, match.group(2))
    copy = work / "held.v"
    copy.write_text(text[:match.start(2)] + body + text[match.end(2):])
    return copy, pins["D"], output


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--bench", default="tb/vse_reset_xcheck_tb.sv", help="four-state reset bench")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the bench in four states, given the source files")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--top", default="vse_tile")
    parser.add_argument("--models", nargs="*", default=sorted(str(path) for path in Path("tb/models").glob("*.sv")),
                        help="models of the macros and the clock gate")
    parser.add_argument("--hold-register", metavar="INSTANCE",
                        help="self-test: feed this register its own output, and pass only if the check fails")
    args = parser.parse_args()

    command = shlex.split(args.simulator)
    if not command or not shutil.which(command[0]):
        sys.exit("xcheck_netlist: the simulator %r is not installed" % args.simulator)

    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    _, cells = top_ports(args.netlist, args.top)
    netlist = args.netlist
    if args.hold_register:
        netlist, data, output = hold_register(args.netlist, args.hold_register, work)
        print("xcheck_netlist: self-test, D of %s moved from %s to its output %s" % (args.hold_register, data, output))

    library = cell_library(work, args.models, cells)
    result = subprocess.run(command + [str(library), *args.models, str(netlist), args.bench],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)

    errors = [line for line in output.splitlines() if "ERROR" in line]
    passed = re.search(r"^BENCH PASS$", output, re.M) is not None
    failed = re.search(r"BENCH FAIL", output) is not None
    if passed == failed:
        sys.stderr.write(output[-4000:])
        sys.exit("xcheck_netlist: FAIL, the bench ended in neither BENCH PASS nor BENCH FAIL (exit code %d)"
                 % result.returncode)
    for line in errors[:5]:
        print(line)
    print("xcheck_netlist: %d cycles with an unknown control output" % len(errors))

    if args.hold_register:
        if passed or not errors:
            sys.exit("xcheck_netlist: self-test FAIL, the check passes with %s held" % args.hold_register)
        print("xcheck_netlist: self-test PASS, the held register was caught")
        return
    if failed or errors or result.returncode:
        sys.exit("xcheck_netlist: FAIL, log in %s" % (work / "run.log"))
    print("xcheck_netlist: PASS, every control output known after each reset")


if __name__ == "__main__":
    main()
