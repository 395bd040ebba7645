#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py: shift simulation through every scan chain of the netlist
# ==============================================================================

import os
import random
import re
import subprocess
import sys

CHAIN_SPREAD = 0.02
CHECKED_BITS = 256
MINIMUM_BITS = 32
TIME_LIMIT   = 1800
PORT_WIDTH   = 24
TILE         = "dpd_lane_tile"
TILE_COPIES  = 8
SEGMENTS     = 3

LEVEL   = os.environ.get("LEVEL") or "top"
DESIGN  = {"tile": TILE, "top": "dpd_adapter"}.get(LEVEL, "")
RESULTS = os.environ.get("RESULTS", f"build/{DESIGN}")
NETLIST = os.environ.get("CHECK_NETLIST", f"{RESULTS}/7_final.v")
WORK    = os.environ.get("SCAN_SHIFT_DIR", f"build/checks/{LEVEL}/scan_shift")

# The tile's netlist as the top reads it, from the tile's views
TILE_NETLIST = os.environ.get("CHECK_TILE_NETLIST", f"build/{TILE}/views/{TILE}.v")

# Chains of each level: the tile's three segments, and the top's 24 whole
# chains, each through one tile segment
CHAINS = {"tile": SEGMENTS, "top": 24}

# Shift mode: scan enable and the reset bypass on, the clocks from one
# source, resets released and every other input idle
TIES = {
    "tile": {"clk_core": "clock", "rst_n": "1'b1", "scan_en": "1'b1"},
    "top":  {"clk_core": "clock", "hclk": "clock", "rst_core_n": "1'b1", "hresetn": "1'b1",
             "scan_en": "1'b1", "scan_mode": "1'b1", "hready": "1'b1", "hsize": "3'd2"},
}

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

MODULE   = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT     = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]$.]+)\s*=\s*(\\\S+|[\w\[\]$.]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class Module:
    """Instances, ports and loads of one module, with nets joined by assign statements"""

    def __init__(self, name, body):
        self.name = name
        self.ports = [(direction, name, int(high) + 1 if high else 0)
                      for direction, high, low, name in PORT.findall(body)]
        self.instances = {}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            connections = {}
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    # A bus pin's bits, most significant first
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net
            self.instances[instance] = (cell, connections)

        self.alias = {}
        for left, right in ASSIGN.findall(body):
            if self.root(left) != self.root(right):
                self.alias[self.root(left)] = self.root(right)

        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.root(net), []).append((instance, pin))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def read_modules(path):
    if not os.path.isfile(path):
        stop(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    modules = {name: Module(name, body) for name, _, body in MODULE.findall(text)}
    if len(modules) != len(re.findall(r"^\s*module\s", text, re.M)):
        stop(f"{path} holds a module that could not be read")
    return text, modules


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
def steps_from(module, net, inverted, depth=0):
    steps = []
    for name, pin in module.loads.get(net, []):
        cell, pins = module.instances[name]
        tile_input = re.fullmatch(r"scan_in\[(\d+)\]", pin)
        if cell == TILE and tile_input:
            steps.append(("tile", name, inverted, int(tile_input.group(1))))
        elif cell.startswith("SDF") and pin == "SI":
            steps.append(("flop", name, inverted, None))
        elif cell.startswith("DLL") and pin == "D":
            steps.append(("latch", name, inverted, None))
        elif repeater_kind(cell) is not None and pin == "A" and depth < 12 and "Y" in pins:
            steps += steps_from(module, module.root(pins["Y"]), inverted ^ repeater_kind(cell), depth + 1)
    match = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if match:
        steps.append(("port", int(match.group(1)), inverted, None))
    return steps


# Each chain of a module as (flops, inverted, tile segments passed), where the
# flops count those of the tile segments given as {segment: (flops, inverted)}
def trace_chains(module, count, segments=None):
    chains = {}
    owner = {}
    for chain in range(count):
        net = module.root(f"scan_in[{chain}]")
        length = 0
        inverted = 0
        passed = []
        last = f"scan_in[{chain}]"
        for _ in range(len(module.instances) + 1):
            steps = steps_from(module, net, inverted)
            if len(steps) != 1:
                fail(f"{module.name}: chain {chain} splits or stops after {last} ({len(steps)} ways on)")
                break
            kind, name, inverted, segment = steps[0]
            if kind == "port":
                if name != chain:
                    fail(f"{module.name}: chain {chain} ends on scan_out[{name}]")
                else:
                    chains[chain] = (length, inverted, passed)
                break
            pins = module.instances[name][1]
            if kind == "tile":
                if segments is None or segment not in segments:
                    fail(f"{module.name}: chain {chain} enters {name} at scan_in[{segment}], which has no segment")
                    break
                passed.append((name, segment))
                length += segments[segment][0]
                inverted ^= segments[segment][1]
                output = pins.get(f"scan_out[{segment}]")
            elif kind == "flop":
                length += 1
                if name in owner:
                    fail(f"{module.name}: {name} lies on chains {owner[name]} and {chain}")
                owner[name] = chain
                inverted ^= 1
                output = pins.get("QN")
            else:
                output = pins.get("Q")
            if output is None:
                fail(f"{module.name}: chain {chain} stops at {name}, whose output is open")
                break
            last = name
            net = module.root(output)
    scan_flops = sum(1 for cell, _ in module.instances.values() if cell.startswith("SDF"))
    if len(owner) != scan_flops:
        fail(f"{module.name}: {scan_flops - len(owner)} of {scan_flops} scan flops are on no chain")
    return chains


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The level's module in shift mode behind the bench's clock and scan ports
def wrapper(module, chains):
    lines = ["module scan_shift_dut (clock, scan_in, scan_out);",
             "  input clock;",
             f"  input [{PORT_WIDTH - 1}:0] scan_in;",
             f"  output [{PORT_WIDTH - 1}:0] scan_out;",
             f"  {module.name} u_dut ("]
    connections = []
    for direction, name, width in module.ports:
        idle = f"{max(width, 1)}'d0"
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name}[{chains - 1}:0])")
        elif direction == "input":
            connections.append(f"    .{name}({TIES[LEVEL].get(name, idle)})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    if chains < PORT_WIDTH:
        lines.append(f"  assign scan_out[{PORT_WIDTH - 1}:{chains}] = {PORT_WIDTH - chains}'d0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(texts, module, chains, cycles, patterns):
    os.makedirs(WORK, exist_ok=True)
    with open(f"{WORK}/netlist.v", "w") as handle:
        for text in texts:
            handle.write(re.sub(r"(_ASAP7_75t)_(L|SL)\b", r"\1_R", text))
        handle.write(wrapper(module, chains))
    with open(f"{WORK}/patterns.txt", "w") as handle:
        for cycle in range(cycles):
            bits = "".join(str(patterns[chain][cycle]) for chain in reversed(range(chains)))
            handle.write(bits.rjust(PORT_WIDTH, "0") + "\n")

    log = f"{WORK}/simulation.log"
    if os.path.exists(log):
        os.remove(log)
    command = ["make", "--no-print-directory", "scan-shift", f"LEVEL={LEVEL}",
               f"SCAN_SHIFT_DIR={WORK}", f"SCAN_SHIFT_CYCLES={cycles}"]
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
            match = re.fullmatch(r"shift (\d+) ([01xzXZ]{%d})" % PORT_WIDTH, line)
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
    if LEVEL not in CHAINS:
        stop(f"LEVEL is {LEVEL}, which is neither tile nor top")
    count = CHAINS[LEVEL]
    print(f"check: {NETLIST} at the {LEVEL} level")

    # The tile's segments, then at the top the whole chains through them
    text, modules = read_modules(NETLIST if LEVEL == "tile" else TILE_NETLIST)
    if TILE not in modules:
        stop(f"no module {TILE} in {NETLIST if LEVEL == 'tile' else TILE_NETLIST}")
    segments = trace_chains(modules[TILE], SEGMENTS)
    if len(segments) != SEGMENTS:
        stop(f"{SEGMENTS - len(segments)} tile segments are not linked from scan_in to scan_out")
    texts = [text]
    module = modules[TILE]
    chains = segments
    if LEVEL == "top":
        print(f"tile: {TILE_NETLIST}, segments of {', '.join(str(entry[0]) for entry in segments.values())} flops")
        top_text, top_modules = read_modules(NETLIST)
        if DESIGN not in top_modules or len(top_modules) != 1:
            stop(f"{NETLIST} holds {sorted(top_modules)}, not the module {DESIGN} alone")
        module = top_modules[DESIGN]
        tiles = sorted(name for name, (cell, _) in module.instances.items() if cell == TILE)
        if len(tiles) != TILE_COPIES:
            stop(f"{NETLIST} holds {len(tiles)} tiles, not {TILE_COPIES}")
        segment_figures = {segment: (length, inverted) for segment, (length, inverted, _) in segments.items()}
        chains = trace_chains(module, count, segment_figures)
        for chain, (_, _, passed) in sorted(chains.items()):
            wanted = [(f"\\lane[{chain // SEGMENTS}].u_tile", chain % SEGMENTS)]
            if passed != wanted:
                fail(f"chain {chain} passes the tile segments {passed}, not {wanted}")
        texts.append(top_text)
    if len(chains) != count:
        stop(f"{count - len(chains)} chains are not linked from scan_in to scan_out")

    cycles = max(length for length, _, _ in chains.values()) + CHECKED_BITS
    generator = random.Random(count)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]
    outputs = simulate(texts, module, count, cycles, patterns)

    lengths = []
    for chain in range(count):
        linked, linked_inverted, _ = chains[chain]
        bits_in = "".join(str(bit) for bit in patterns[chain])
        bits_out = "".join(line[PORT_WIDTH - 1 - chain] for line in outputs)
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

    # The tile's segments are of equal length, one flop apart at most; the
    # top's whole chains lie within the spread of each other.
    if len(lengths) == count:
        shortest = min(lengths)
        longest = max(lengths)
        spread = 100.0 * (longest - shortest) / shortest
        print(f"lengths: {' '.join(str(length) for length in lengths)}")
        if LEVEL == "tile" and longest - shortest > 1:
            fail(f"segments of {shortest} to {longest} flops")
        elif LEVEL == "top" and longest > shortest * (1.0 + CHAIN_SPREAD):
            fail(f"chains of {shortest} to {longest} flops differ by {spread:.2f}%, "
                 f"over {100 * CHAIN_SPREAD:.0f}%")
        else:
            print(f"pass: {count} chains of {shortest} to {longest} flops, {spread:.2f}% apart")

    if failures:
        print(f"scan_shift: {len(failures)} failures")
        sys.exit(1)
    print(f"scan_shift: every chain shifts its pattern through, {sum(lengths)} flops")


if __name__ == "__main__":
    main()
