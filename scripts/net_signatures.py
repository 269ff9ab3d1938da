#!/usr/bin/env python3
# ==============================================================================
# net_signatures.py
# Nets of a mapped netlist that supply a term
# ==============================================================================
"""Random-pattern signatures of every net of a mapped netlist.

Each register state, macro output and input port is a free random word; the
combinational cells are evaluated from their Liberty functions. A target term,
written over register states, is then matched against every net, true or
inverted, so that the nets that may supply it can be named and checked.
"""
import argparse, gzip, random, re, sys

def read_liberty(paths):
    funcs = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            text = f.read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text):
            name = m.group(1)
            start = m.end()
            nxt = re.search(r'\n\s*cell\s*\(', text[start:])
            body = text[start:start + nxt.start()] if nxt else text[start:]
            seq = bool(re.search(r'\n\s*(ff|latch|clock_gating_integrated_cell)\b', body))
            outs = {}
            for pm in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                seg = body[pm.end():pm.end() + 3000]
                d = re.search(r'direction\s*:\s*"?(\w+)', seg)
                fn = re.search(r'function\s*:\s*"([^"]+)"', seg)
                if d and d.group(1) == 'output':
                    outs[pm.group(1)] = None if (seq or not fn) else fn.group(1)
            funcs[name] = outs
    return funcs

def to_python(expr):
    e = expr.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r'\b([A-Za-z_]\w*)\b', r'p["\1"]', e).strip()

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    insts = []
    for m in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.S | re.M):
        cell, name, conns = m.groups()
        if cell in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        pins = {}
        for c in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)?\s*\)', conns):
            if c.group(2):
                pins[c.group(1)] = c.group(2).strip()
        insts.append((cell, name.strip(), pins))
    assigns = re.findall(r'assign\s+(\S+)\s*=\s*(\S+?)\s*;', body)
    return insts, assigns

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--netlist', required=True)
    ap.add_argument('--lib', action='append', required=True)
    ap.add_argument('--terms', required=True, help='file of lines NAME = EXPR over s("REG") and n("NET")')
    ap.add_argument('--words', type=int, default=4)
    args = ap.parse_args()
    funcs = read_liberty(args.lib)
    insts, assigns = read_netlist(args.netlist)
    bits = 64 * args.words
    mask = (1 << bits) - 1
    rng = random.Random(1)
    value, state, driver = {}, {}, {}
    pending = []
    for cell, name, pins in insts:
        outs = funcs.get(cell)
        if outs is None:
            outs = {}
        for pin, net in pins.items():
            if pin in outs:
                driver[net] = (cell, name)
                if outs[pin] is None:
                    value[net] = rng.getrandbits(bits)
                    state.setdefault(name, {})[pin] = net
        if any(outs.get(pin) for pin in pins):
            pending.append((cell, name, pins, outs))
    # register state: QN = ~state, Q = state
    reg = {}
    for name, outs in state.items():
        for pin, net in outs.items():
            key = re.sub(r'\$_\w+$', '', name.lstrip('\\'))
            if pin == 'QN':
                reg[key] = value[net] ^ mask
            elif pin == 'Q':
                reg[key] = value[net]
    loads = {}
    for item in pending:
        for pin, net in item[2].items():
            if pin not in item[3]:
                loads.setdefault(net, []).append(item)
    code = {}
    def get(net):
        if net not in value:
            value[net] = rng.getrandbits(bits)
        return value[net]
    # topological evaluation by repeated passes
    remaining = pending
    for _ in range(400):
        left = []
        for cell, name, pins, outs in remaining:
            ins = [(pin, net) for pin, net in pins.items() if pin not in outs]
            if any(net in driver and net not in value for pin, net in ins):
                left.append((cell, name, pins, outs)); continue
            p = {pin: get(net) for pin, net in ins}
            for pin, fn in outs.items():
                if fn and pin in pins:
                    key = (cell, pin)
                    if key not in code:
                        code[key] = compile(to_python(fn), cell, 'eval')
                    value[pins[pin]] = eval(code[key], {}, {'p': p}) & mask
        if not left:
            break
        if len(left) == len(remaining):
            print(f'signatures: {len(left)} cells in loops or undriven', file=sys.stderr); break
        remaining = left
    for a, b in assigns:
        if b in value: value[a] = value[b]
    index = {}
    for net, v in value.items():
        index.setdefault(v, []).append(net)
    def s(regname):
        if regname not in reg:
            raise SystemExit(f'signatures: no register {regname}')
        return reg[regname]
    def n(net):
        if net not in value:
            raise SystemExit(f'signatures: no net {net}')
        return value[net]
    for line in open(args.terms):
        line = line.split('#')[0].strip()
        if not line: continue
        tname, expr = [x.strip() for x in line.split('=', 1)]
        v = eval(expr, {'s': s, 'n': n, 'M': mask}) & mask
        if v in (0, mask):
            print(f'{tname}: constant'); continue
        true = index.get(v, [])
        inv = index.get(v ^ mask, [])
        desc = lambda nets: ' '.join(f'{x}<{driver.get(x, ("port", ""))[0]}:{driver.get(x, ("", ""))[1]}>' for x in nets[:8])
        print(f'{tname}: true {len(true)} [{desc(true)}] inverted {len(inv)} [{desc(inv)}]')

main()
