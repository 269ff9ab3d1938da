#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation of every chain on a netlist
# ==============================================================================

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

FLOW_HOME      = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR       = Path(FLOW_HOME) / "platforms/asap7/verilog/stdcell"
CELL_FILES     = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                  "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
FLAVORS        = ["R", "L", "SL"]
PHYSICAL       = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
HALF_PERIOD    = 5.0
REGISTER_DELAY = 0.01
HELD_INPUTS    = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1, "por_n": 1}


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_chains(path):
    """Chain lengths and clocks from the stitch report."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, instance, clock = line.split()
        entry = chains.setdefault(int(chain), {"length": 0, "clock": clock})
        entry["length"] = max(entry["length"], int(position) + 1)
    if not chains:
        sys.exit("scan_shift: %s lists no chain" % path)
    return chains


def top_ports(netlist, top):
    """Direction and width of each port of the top module."""
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("scan_shift: %s has no module %s" % (netlist, top))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, re.M):
        direction, _, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        ports[name] = (direction, width)
    cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", body, re.M))
    return ports, cells


# ------------------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------------------

def follow_pins(match):
    """Drives each delayed_ copy of an input from the input itself."""
    module = match.group(0)
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", module, re.M):
        inputs.update(name.strip() for name in declaration.split(","))
    copies = sorted(set(re.findall(r"\bdelayed_(\w+)", module)) & inputs)
    assigns = "".join("\tassign delayed_%s = %s;\n" % (name, name) for name in copies)
    return re.sub(r"(\s*endmodule)$", "\n" + assigns.rstrip("\n") + r"\1", module) if copies else module


def cell_library(work, model_files, used_cells):
    """The kit's models in every flavor, ready for a zero-delay run.

    The models time their inputs through specify blocks that drive the
    delayed_* nets. Without those blocks the nets would float, so each is
    driven from its pin. Registers get a small output delay, because the clock
    tree has none and a deeper leaf would otherwise see the new value of an
    earlier flop in the same edge.
    """
    replaced = set()
    for path in model_files:
        replaced.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    base = []
    for name in CELL_FILES:
        text = (CELL_DIR / name).read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        text = re.sub(r"^\s*module\b.*?^\s*endmodule\b", follow_pins, text, flags=re.S | re.M)
        text = re.sub(r"^(\s*)buf\s*\(\s*(Q|QN)\s*,", r"\1buf #%g (\2," % REGISTER_DELAY, text, flags=re.M)
        base.append(text)
    base = "\n".join(base)

    library = []
    defined = set()
    for flavor in FLAVORS:
        text = base if flavor == "R" else re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavor, base)
        for name in replaced:
            text = re.sub(r"^\s*module\s+%s\b.*?^\s*endmodule\b" % re.escape(name), "", text, flags=re.S | re.M)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        library.append(text)

    missing = sorted(used_cells - defined - replaced)
    empty = [name for name in missing if PHYSICAL.match(name)]
    unknown = [name for name in missing if not PHYSICAL.match(name)]
    if unknown:
        sys.exit("scan_shift: no model for %s" % ", ".join(unknown))
    library.extend("module %s;\nendmodule\n" % name for name in empty)

    path = work / "cells.v"
    path.write_text("\n".join(library))
    return path


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def testbench(work, top, ports, chains, extra, seed):
    """Shifts length + extra known bits into each chain, then length more, and
    compares every known bit as it leaves. Each flop passes its scan input on
    inverted (QN), so a chain of odd length gives the complement."""
    generator = random.Random(seed)
    patterns = {}
    for chain, entry in sorted(chains.items()):
        bits = entry["length"] + extra
        patterns[chain] = "".join(generator.choice("01") for _ in range(bits))
    cycles = max(2 * entry["length"] + extra for entry in chains.values())

    scan_width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append("  %s %s%s;" % (kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("")
    lines.append("  %s dut (%s);" % (top, ", ".join(".%s(%s)" % (name, name) for name in sorted(ports))))
    lines.append("")
    for chain, bits in sorted(patterns.items()):
        # Bit i of the pattern is index i of the vector
        lines.append("  localparam [0:%d] PATTERN_%d = %d'b%s;" % (len(bits) - 1, chain, len(bits), bits))
    lines += ["", "  integer cycle;",
              "  integer errors   [0:%d];" % (scan_width - 1),
              "  integer compared [0:%d];" % (scan_width - 1),
              "  integer failed;", "", "  initial begin"]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        value = HELD_INPUTS.get(name, 0)
        lines.append("    %s = %d'd%d;" % (name, width, value))
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin errors[cycle] = 0; compared[cycle] = 0; end" % scan_width)
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    for chain, entry in sorted(chains.items()):
        bits = len(patterns[chain])
        lines.append("      scan_in[%d] = cycle < %d ? PATTERN_%d[cycle] : 1'b0;" % (chain, bits, chain))
    lines.append("      #%g clk = 1; hclk = 1;" % HALF_PERIOD)
    lines.append("      #%g;" % (HALF_PERIOD - 1))
    for chain, entry in sorted(chains.items()):
        length = entry["length"]
        bits = len(patterns[chain])
        invert = length % 2
        lines += [
            "      if (cycle >= %d && cycle < %d) begin" % (length - 1, length - 1 + bits),
            "        compared[%d] = compared[%d] + 1;" % (chain, chain),
            "        if (scan_out[%d] !== (PATTERN_%d[cycle - %d] ^ 1'b%d)) begin" % (chain, chain, length - 1, invert),
            "          if (errors[%d] < 5)" % chain,
            "            $display(\"scan: chain %d bit %%0d: got %%b, expected %%b\", cycle - %d, scan_out[%d], PATTERN_%d[cycle - %d] ^ 1'b%d);"
            % (chain, length - 1, chain, chain, length - 1, invert),
            "          errors[%d] = errors[%d] + 1;" % (chain, chain),
            "        end",
            "      end",
        ]
    lines.append("      #1 clk = 0; hclk = 0;")
    lines.append("    end")
    lines.append("    failed = 0;")
    for chain, entry in sorted(chains.items()):
        bits = len(patterns[chain])
        lines += [
            "    $display(\"scan: chain %d on %s, %d flops, %%0d of %d bits compared, %%0d wrong\", compared[%d], errors[%d]);"
            % (chain, entry["clock"], entry["length"], bits, chain, chain),
            "    if (errors[%d] != 0 || compared[%d] != %d) failed = failed + 1;" % (chain, chain, bits),
        ]
    lines += ["    $display(\"scan: %%0d passed, %%0d failed\", %d - failed, failed);" % len(chains),
              "    $finish;", "  end", "", "endmodule", ""]
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines))
    return path


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def break_chain(netlist, chain_file, chain, work):
    """A copy of the netlist whose chain has its middle flop's scan input tied
    low, and the name of that flop."""
    members = []
    for line in Path(chain_file).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            number, position, instance, clock = line.split()
            if int(number) == chain:
                members.append(instance)
    if not members:
        sys.exit("scan_shift: the chain list has no chain %d to break" % chain)
    victim = members[len(members) // 2].replace("\\", "")
    text = Path(netlist).read_text()
    name = re.escape(victim) if re.fullmatch(r"[A-Za-z_]\w*", victim) else r"\\" + re.escape(victim) + r"\s"
    match = re.search(r"^\s*\w+\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit("scan_shift: %s has no instance %s" % (netlist, victim))
    body = match.group(1)
    tied, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", body)
    if count != 1:
        sys.exit("scan_shift: %s has %d scan inputs" % (victim, count))
    broken = work / "broken.v"
    broken.write_text(text[:match.start(1)] + tied + text[match.end(1):])
    return broken, victim


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched or final netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch stage")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the testbench, given the source files")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--top", default="vse_tile")
    parser.add_argument("--models", nargs="*", default=sorted(str(path) for path in Path("tb/models").glob("*.sv")),
                        help="models of the macros and the clock gate")
    parser.add_argument("--extra", type=int, default=16, help="bits beyond each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="self-test: tie the scan input of this chain's middle flop low, and pass only if "
                             "exactly that chain fails")
    args = parser.parse_args()

    command = shlex.split(args.simulator)
    if not command or not shutil.which(command[0]):
        sys.exit("scan_shift: the simulator %r is not installed" % args.simulator)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    ports, cells = top_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "hclk"):
        if name not in ports:
            sys.exit("scan_shift: the netlist has no port %s" % name)
    if sorted(chains) != list(range(ports["scan_in"][1])):
        sys.exit("scan_shift: the chain list names chains %s for %d scan inputs" % (sorted(chains), ports["scan_in"][1]))

    netlist = args.netlist
    if args.break_chain is not None:
        netlist, victim = break_chain(args.netlist, args.chains, args.break_chain, work)
        print("scan_shift: self-test, scan input of %s in chain %d tied low" % (victim, args.break_chain))

    library = cell_library(work, args.models, cells)
    bench = testbench(work, args.top, ports, chains, args.extra, args.seed)
    result = subprocess.run(command + [str(library), *args.models, str(netlist), str(bench)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    report = [line for line in output.splitlines() if line.startswith("scan:")]
    print("\n".join(report))

    summary = re.search(r"^scan: (\d+) passed, (\d+) failed$", output, re.M)
    if not summary:
        sys.stderr.write(output[-4000:])
        sys.exit("scan_shift: FAIL, the simulation printed no summary (exit code %d)" % result.returncode)
    failing = sorted(int(chain) for chain, wrong in
                     re.findall(r"^scan: chain (\d+) on \w+, \d+ flops, \d+ of \d+ bits compared, (\d+) wrong$",
                                output, re.M) if int(wrong))
    if args.break_chain is not None:
        if failing != [args.break_chain]:
            sys.exit("scan_shift: self-test FAIL, chains %s failed where only %d was broken" % (failing, args.break_chain))
        print("scan_shift: self-test PASS, the broken chain %d was caught" % args.break_chain)
        return
    if result.returncode or int(summary.group(2)) or int(summary.group(1)) != len(chains):
        sys.exit("scan_shift: FAIL")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
