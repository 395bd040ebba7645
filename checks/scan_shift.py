#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: shift simulation through every scan chain of the netlist
# ==============================================================================

import os
import random
import re
import subprocess
import sys

CHAIN_COUNT  = 24
CHAIN_SPREAD = 0.02
CHECKED_BITS = 256
MINIMUM_BITS = 32
TIME_LIMIT   = 1800

RESULTS = os.environ.get("RESULTS", "build/dpd_adapter")
NETLIST = os.environ.get("CHECK_NETLIST", f"{RESULTS}/7_final.v")
WORK    = os.environ.get("SCAN_SHIFT_DIR", "build/checks/scan_shift")

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def stop(message):
    fail(message)
    print(f"scan_shift: {len(failures)} failures")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        stop(f"{path} does not hold exactly one flat module")

    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        instances[name] = (cell, {pin: net for pin, net in PIN.findall(body) if net})

    # Nets joined by assign statements are one net
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in ASSIGN.findall(text):
        if root(left) != root(right):
            alias[root(left)] = root(right)

    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((name, pin))
    return text, instances, loads, root


def repeater_kind(cell):
    if re.match(r"(BUF|HB|CKBUF)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


# ------------------------------------------------------------------------------
# Chains as linked
# ------------------------------------------------------------------------------

# Next chain steps from a net, through buffers and inverters
def steps_from(net, inverted, instances, loads, root, depth=0):
    steps = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if cell.startswith("SDF") and pin == "SI":
            steps.append(("flop", name, inverted))
        elif cell.startswith("DLL") and pin == "D":
            steps.append(("latch", name, inverted))
        elif repeater_kind(cell) is not None and pin == "A" and depth < 12 and "Y" in pins:
            steps += steps_from(root(pins["Y"]), inverted ^ repeater_kind(cell), instances, loads, root, depth + 1)
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match:
        steps.append(("port", int(match.group(1)), inverted))
    return steps


def trace_chains(instances, loads, root):
    chains = {}
    owner = {}
    for chain in range(CHAIN_COUNT):
        net = root(f"scan_in[{chain}]")
        length = 0
        inverted = 0
        last = f"scan_in[{chain}]"
        for _ in range(len(instances) + 1):
            steps = steps_from(net, inverted, instances, loads, root)
            if len(steps) != 1:
                fail(f"chain {chain} splits or stops after {last} ({len(steps)} ways on)")
                break
            kind, name, inverted = steps[0]
            if kind == "port":
                if name != chain:
                    fail(f"chain {chain} ends on scan_out[{name}]")
                else:
                    chains[chain] = (length, inverted)
                break
            pins = instances[name][1]
            if kind == "flop":
                length += 1
                if name in owner:
                    fail(f"{name} lies on chains {owner[name]} and {chain}")
                owner[name] = chain
                inverted ^= 1
                output = pins.get("QN")
            else:
                output = pins.get("Q")
            if output is None:
                fail(f"chain {chain} stops at {name}, whose output is open")
                break
            last = name
            net = root(output)
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    if len(owner) != scan_flops:
        fail(f"{scan_flops - len(owner)} of {scan_flops} scan flops are on no chain")
    return chains


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def simulate(text, cycles, patterns):
    os.makedirs(WORK, exist_ok=True)
    with open(f"{WORK}/netlist.v", "w") as handle:
        handle.write(re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1_R", text))
    with open(f"{WORK}/patterns.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")

    log = f"{WORK}/simulation.log"
    if os.path.exists(log):
        os.remove(log)
    command = ["make", "--no-print-directory", "scan-shift", f"SCAN_SHIFT_DIR={WORK}", f"SCAN_SHIFT_CYCLES={cycles}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        stop(f"the shift simulation ran past {TIME_LIMIT} s")
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        stop(f"the shift simulation failed (make scan-shift, exit {result.returncode})")
    if not os.path.exists(log):
        stop(f"the shift simulation wrote no {log}")

    # One line a cycle, scan_out[23] first
    outputs = []
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("shift"):
                continue
            match = re.fullmatch(r"shift (\d+) ([01xzXZ]{%d})" % CHAIN_COUNT, line)
            if match and int(match.group(1)) == len(outputs) + 1:
                outputs.append(match.group(2).lower())
            elif line == f"shift done {cycles}" and len(outputs) == cycles:
                done = True
            else:
                stop(f"unexpected line in {log}: {line}")
    if not done:
        stop(f"{log} ends after {len(outputs)} of {cycles} cycles")
    return outputs


# ------------------------------------------------------------------------------
# Lengths
# ------------------------------------------------------------------------------

# Output after k shifts equals the input of shift k - L + 1, inverted or not,
# for a chain of L flops
def measure(bits_in, bits_out):
    cycles = len(bits_out)
    inverse = bits_in.translate(str.maketrans("01", "10"))
    for length in range(1, cycles - MINIMUM_BITS + 2):
        window = bits_out[length - 1:]
        if window == bits_in[:len(window)]:
            return length, 0
        if window == inverse[:len(window)]:
            return length, 1
    return None


def main():
    print(f"check: {NETLIST}")
    if not os.path.isfile(NETLIST):
        stop(f"no netlist at {NETLIST}")
    text, instances, loads, root = read_netlist(NETLIST)
    chains = trace_chains(instances, loads, root)
    if len(chains) != CHAIN_COUNT:
        stop(f"{CHAIN_COUNT - len(chains)} chains are not linked from scan_in to scan_out")

    cycles = max(length for length, _ in chains.values()) + CHECKED_BITS
    generator = random.Random(CHAIN_COUNT)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    outputs = simulate(text, cycles, patterns)

    lengths = []
    for chain in range(CHAIN_COUNT):
        linked, linked_inverted = chains[chain]
        bits_in = "".join(str(bit) for bit in patterns[chain])
        bits_out = "".join(line[CHAIN_COUNT - 1 - chain] for line in outputs)
        polarity = "inverted" if linked_inverted else "not inverted"
        measured = measure(bits_in, bits_out)
        if measured is None:
            expected = bits_in if not linked_inverted else bits_in.translate(str.maketrans("01", "10"))
            window = bits_out[linked - 1:]
            unknown = sum(1 for bit in window if bit not in "01")
            wrong = sum(1 for bit, want in zip(window, expected) if bit in "01" and bit != want)
            fail(f"chain {chain} is broken: no shift of the input reaches scan_out[{chain}]; after {linked} "
                 f"shifts {unknown} of {len(window)} outputs are unknown and {wrong} wrong")
            continue
        length, inverted = measured
        lengths.append(length)
        if (length, inverted) != (linked, linked_inverted):
            fail(f"chain {chain} shifts through {length} flops, {'inverted' if inverted else 'not inverted'}; "
                 f"the netlist links {linked}, {polarity}")
        else:
            print(f"pass: chain {chain:2d}: {length} flops, {polarity}, "
                  f"{len(bits_out) - length + 1} shifted bits checked")

    if len(lengths) == CHAIN_COUNT:
        shortest = min(lengths)
        longest = max(lengths)
        spread = 100.0 * (longest - shortest) / shortest
        print(f"lengths: {' '.join(str(length) for length in lengths)}")
        if longest > shortest * (1.0 + CHAIN_SPREAD):
            fail(f"chains of {shortest} to {longest} flops differ by {spread:.2f}%, "
                 f"over {100 * CHAIN_SPREAD:.0f}%")
        else:
            print(f"pass: {CHAIN_COUNT} chains of {shortest} to {longest} flops, {spread:.2f}% apart")

    if failures:
        print(f"scan_shift: {len(failures)} failures")
        sys.exit(1)
    print(f"scan_shift: every chain shifts its pattern through, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
