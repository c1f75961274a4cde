#!/usr/bin/env python3
# ============================================================================
# run.py : scan shift simulation through every chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import resource
import shutil
import signal
import subprocess
import sys
import time
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))

CHAINS = {"pa_tile": 8, "murrelet_pa": 16}
BENCHES = {"pa_tile": "scan_tile_tb", "murrelet_pa": "scan_top_tb"}
TILE_CHAINS = 8
TILE_ROWS = [range(0, 4), range(4, 8)]

KIT_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]

OWN_MODELS = {
    "SDFH": os.path.join(HERE, "scan_flop_model.v"),
    "DLL": os.path.join(HERE, "lockup_latch_model.v"),
    "ICG": os.path.join(ROOT, "scripts", "xcheck", "icg_model.v"),
}

THREADS = 2
START_SEEDS = [1, 2]
MEMORY_BYTES = 16 << 30
MARGIN_CYCLES = 16
MATCH_MINIMUM = 32

FLOP = re.compile(r"^SDFHx\w+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^DLLx\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
UNSCANNED = re.compile(r"^(DFF|DHL|SDFL)\w*_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def say(text):
    print(f"scan_sim: {text}", flush=True)


def finish(passed, text):
    print(f"scan_sim {'PASS' if passed else 'FAIL'}: {text}", flush=True)
    sys.exit(0 if passed else 1)


def relative(path):
    path = os.path.abspath(path)
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


# ============================================================================
# Tools and time
# ============================================================================

class Clock:
    def __init__(self, seconds):
        self.deadline = time.monotonic() + seconds
        self.limit = seconds

    def remaining(self):
        left = self.deadline - time.monotonic()
        if left <= 0:
            raise Failure(f"time-out after {self.limit} s")
        return left


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_BYTES, MEMORY_BYTES))


def run_tool(command, log_path, clock, environment=None, bounded=False):
    # Each tool runs in its own session, so that a time-out also ends the
    # compilers and make processes that it started.
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(
                command, stdout=log, stderr=subprocess.STDOUT, env=environment, start_new_session=True,
                preexec_fn=limit_memory if bounded else None)
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
        try:
            status = process.wait(timeout=clock.remaining())
        except BaseException as error:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            if isinstance(error, (subprocess.TimeoutExpired, Failure)):
                raise Failure(f"{os.path.basename(command[0])} timed out, see {relative(log_path)}")
            raise
    if status != 0:
        raise Failure(f"{os.path.basename(command[0])} ended with status {status}, "
                      f"see {relative(log_path)}")
    with open(log_path) as log:
        return log.read().splitlines()


def find_tool(name):
    path = shutil.which(name)
    if path is None:
        raise Failure(f"{name} not found")
    return path


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<constant>\d*'[sS]?[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.S | re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    __slots__ = ("cell", "name", "connections", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}
        self.pins = {}


class Reader:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise Failure(f"{relative(path)}: unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(kind)))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        if token[0] == "end":
            raise Failure(f"{relative(self.path)}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, text):
        kind, value = self.take()
        if value != text:
            raise Failure(f"{relative(self.path)}: expected {text!r}, read {value!r}")

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise Failure(f"{relative(self.path)}: expected a name, read {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise Failure(f"{relative(self.path)}: expected a number, read {value!r}")
        return int(value)

    def bus_range(self):
        self.expect("[")
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    size, base, digits = re.match(r"(\d*)'[sS]?([bBhH])(.+)", text).groups()
    digits = digits.replace("_", "").lower()
    width = 4 if base in "hH" else 1
    bits = ""
    for digit in digits:
        if digit in "xz":
            bits += digit * width
        else:
            bits += format(int(digit, 16), f"0{width}b")
    if size:
        bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


def read_expression(reader, module):
    kind, value = reader.peek()
    if value == ")":
        return []
    if value == "{":
        reader.take()
        bits = read_expression(reader, module)
        while reader.peek()[1] == ",":
            reader.take()
            bits += read_expression(reader, module)
        reader.expect("}")
        return bits
    if kind == "constant":
        reader.take()
        return constant_bits(value)
    name = reader.identifier()
    if reader.peek()[1] == "[":
        reader.take()
        high = reader.number()
        if reader.peek()[1] == ":":
            reader.take()
            low = reader.number()
            reader.expect("]")
            return bit_names(name, high, low)
        reader.expect("]")
        return [f"{name}[{high}]"]
    if name in module.ranges:
        return bit_names(name, *module.ranges[name])
    return [name]


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] != "end":
        reader.expect("module")
        module = Module(reader.identifier())
        reader.expect("(")
        while reader.peek()[1] != ")":
            reader.take()
        reader.expect(")")
        reader.expect(";")

        while reader.peek()[1] != "endmodule":
            keyword = reader.identifier()

            # Declarations
            if keyword in ("input", "output", "inout", "wire"):
                bus = reader.bus_range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.identifier()
                    if bus is not None:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if reader.peek()[1] != ",":
                        break
                    reader.take()
                reader.expect(";")
                continue

            # Continuous assignments
            if keyword == "assign":
                targets = read_expression(reader, module)
                reader.expect("=")
                sources = read_expression(reader, module)
                reader.expect(";")
                if len(targets) != len(sources):
                    raise Failure(f"{relative(path)}: assign of {len(sources)} bits to {len(targets)}")
                module.assigns.extend(zip(targets, sources))
                continue

            # Cell instances with named connections
            instance = Instance(keyword, reader.identifier())
            reader.expect("(")
            while reader.peek()[1] != ")":
                reader.expect(".")
                pin = reader.identifier()
                reader.expect("(")
                instance.connections[pin] = read_expression(reader, module)
                reader.expect(")")
                if reader.peek()[1] == ",":
                    reader.take()
            reader.expect(")")
            reader.expect(";")
            module.instances.append(instance)

        reader.expect("endmodule")
        modules[module.name] = module
    return modules


# ============================================================================
# Cell models
# ============================================================================

def declared_outputs(text):
    names = set()
    for line in re.findall(r"^\s*output\s+([^;]+);", text, re.M):
        line = re.sub(r"\breg\b|\[[^\]]*\]", " ", line)
        names.update(name.strip() for name in line.split(",") if name.strip())
    return names


def read_own_model(family, path):
    if not os.path.isfile(path):
        raise Failure(f"{path} not found")
    with open(path) as handle:
        matches = list(re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", handle.read(), re.M | re.S))
    if len(matches) != 1 or not matches[0].group(1).startswith(family + "x"):
        raise Failure(f"{relative(path)} must hold exactly one {family} model")
    return matches[0].group(1), matches[0].group(0)


def prepare_models(flow_home, path):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = []
    for group in KIT_GROUPS:
        matches = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(matches) != 1:
            raise Failure(f"expected one {group} model file in {folder}, found {len(matches)}")
        sources.append(matches[0])
    empty = os.path.join(folder, "empty.v")
    if not os.path.isfile(empty):
        raise Failure(f"{empty} not found")
    sources.append(empty)

    # Kit models, the sequential ones replaced by own models
    own = {family: read_own_model(family, model) for family, model in OWN_MODELS.items()}
    primitives = {}
    modules = {}
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            base = match.group(1)
            family = re.match(r"[A-Z]+", base).group()
            if family in own:
                model_base, model = own[family]
                modules[base] = model.replace(f"{model_base}_ASAP7_75t_R", f"{base}_ASAP7_75t_R", 1)
            elif "/asap7sc7p5t_SEQ_" not in source:
                modules[base] = patch_model(base, match.group(0))
    for base in ("SDFHx1", "DLLx1", "ICGx1", "BUFx2", "INVx1", "TAPCELL"):
        if base not in modules:
            raise Failure(f"no model of {base}_ASAP7_75t_R in {folder}")

    # The kit ships RVT models only. LVT and SLVT cells have the same
    # function, so each model is repeated under their names.
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_sim/run.py from the ASAP7 RVT cell models.\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for threshold in THRESHOLDS:
            for base, text in modules.items():
                handle.write(text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{threshold}", 1))
                handle.write("\n\n")

    cell_outputs = {}
    for threshold in THRESHOLDS:
        for base, text in modules.items():
            cell_outputs[f"{base}_ASAP7_75t_{threshold}"] = declared_outputs(text)
    return cell_outputs


def patch_model(base, text):
    # Timing section and specify block
    text = re.sub(r"\n\s*// Timing\b.*?(?=^endmodule)", "\n", text, flags=re.M | re.S)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    # The specify block drove the delayed copies of the inputs.
    inputs = set()
    for line in re.findall(r"^\s*input\s+([^;]+);", text, re.M):
        inputs.update(name.strip() for name in line.split(","))

    def assign_delayed(match):
        names = [name.strip() for name in match.group(1).split(",")]
        if not all(name.startswith("delayed_") and name[8:] in inputs for name in names):
            return match.group(0)
        return "wire " + ", ".join(f"{name} = {name[8:]}" for name in names) + ";"

    text = re.sub(r"\bwire\s+(delayed_[^;]+);", assign_delayed, text)
    for name in set(re.findall(r"\bdelayed_(\w+)", text)):
        if name in inputs and f"delayed_{name} = {name}" not in text:
            raise Failure(f"model {base}: delayed_{name} is left undriven")
    return text


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, module, children, cell_outputs):
        self.instances = module.instances
        self.inputs = set()
        self.outputs = set()
        for name, direction in module.directions.items():
            bits = bit_names(name, *module.ranges[name]) if name in module.ranges else [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.loads = defaultdict(list)
        self.driver = {}
        for index, instance in enumerate(self.instances):
            child = children.get(instance.cell)
            for pin, nets in instance.connections.items():
                if child is not None and pin in child.ranges:
                    pins = bit_names(pin, *child.ranges[pin])
                elif len(nets) > 1:
                    pins = bit_names(pin, len(nets) - 1, 0)
                else:
                    pins = [pin]
                if nets and len(nets) != len(pins):
                    raise Failure(f"{instance.name}: {len(nets)} nets on {len(pins)} bits of {pin}")
                if child is not None:
                    output = child.directions.get(pin) == "output"
                else:
                    output = pin in cell_outputs.get(instance.cell, ())
                for pin_bit, net in zip(pins, nets):
                    instance.pins[pin_bit] = net
                    if output:
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads[net].append((index, pin_bit))
        for target, source in module.assigns:
            self.loads[source].append((None, target))
            self.driver[target] = (None, source)
        self.roots = {}

    def kind(self, index):
        cell = self.instances[index].cell
        if FLOP.match(cell):
            return "flop"
        if LATCH.match(cell):
            return "latch"
        if BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        if CLOCK_GATE.match(cell):
            return "gate"
        if cell == "pa_tile":
            return "tile"
        return "other"

    def name(self, index):
        return self.instances[index].name

    # Next chain elements behind a net, through buffers and inverters
    def successors(self, net):
        found = []
        seen = {net}
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for index, pin in self.loads.get(net, ()):
                if index is None:
                    after = pin
                    if after not in seen:
                        seen.add(after)
                        pending.append((after, inversions))
                    continue
                kind = self.kind(index)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", index, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", index, inversions))
                elif kind == "tile" and pin.startswith("scan_in["):
                    found.append(("tile", (index, int(pin[8:-1])), inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    after = self.instances[index].pins.get("Y")
                    if after is not None and after not in seen:
                        seen.add(after)
                        pending.append((after, inversions + (kind == "inverter")))
        return found

    # The input port at the root of a clock pin's net
    def clock_root(self, net):
        start = net
        if start in self.roots:
            return self.roots[start]
        root = None
        for _ in range(256):
            if net in self.inputs:
                root = net
                break
            if net not in self.driver:
                break
            index, pin = self.driver[net]
            if index is None:
                net = pin
                continue
            kind = self.kind(index)
            pins = self.instances[index].pins
            if kind in ("buffer", "inverter"):
                net = pins.get("A")
            elif kind == "gate":
                net = pins.get("CLK")
            else:
                break
        self.roots[start] = root
        return root


# ============================================================================
# Chain tracing
# ============================================================================

class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.tiles = []
        self.elements = []
        self.length = 0
        self.inversions = 0
        self.error = None


def describe(graph, step):
    kind, target, _ = step
    if kind == "port":
        return f"port {target}"
    if kind == "tile":
        return f"{graph.name(target[0])}/scan_in[{target[1]}]"
    return graph.name(target)


def trace_chain(graph, number, tile_chains):
    chain = Chain(number)
    net = f"scan_in[{number}]"
    if net not in graph.inputs:
        chain.error = f"no input port {net}"
        return chain
    previous = f"port {net}"
    seen = set()

    while True:
        steps = graph.successors(net)
        if not steps:
            chain.error = f"broken after {previous}"
            return chain
        if len(steps) > 1:
            chain.error = (f"forks after {previous} into {describe(graph, steps[0])} "
                           f"and {describe(graph, steps[1])}")
            return chain
        kind, target, inversions = steps[0]
        chain.inversions += inversions

        if kind == "port":
            if target != f"scan_out[{number}]":
                chain.error = f"ends at {target}"
            return chain

        if kind == "tile":
            index, bit = target
            if target in seen:
                chain.error = f"passes {graph.name(index)}/scan_in[{bit}] twice"
                return chain
            seen.add(target)
            inner = tile_chains[bit]
            if inner.error is not None:
                chain.error = f"tile chain {bit} in {graph.name(index)} fails"
                return chain
            chain.tiles.append(target)
            chain.elements.append(("tile", index, bit))
            chain.length += inner.length
            chain.inversions += inner.inversions
            pin = f"scan_out[{bit}]"
            previous = f"{graph.name(index)}/{pin}"
        else:
            if target in seen:
                chain.error = f"loops back to {graph.name(target)}"
                return chain
            seen.add(target)
            chain.elements.append((kind, target))
            if kind == "flop":
                chain.flops.append(target)
                chain.length += 1
                chain.inversions += 1
                pin = "QN"
            else:
                pin = "Q"
            index = target
            previous = graph.name(index)

        net = graph.instances[index].pins.get(pin)
        if net is None:
            chain.error = f"{previous} drives nothing"
            return chain


# Every change of clock along a chain passes a lockup latch on the clock
# it leaves.
def check_clocks(graph, chain, tile_chains):
    domain = None
    guarded = False
    for element in chain.elements:
        kind, index = element[0], element[1]
        pins = graph.instances[index].pins
        root = graph.clock_root(pins.get("core_clk" if kind == "tile" else "CLK"))
        if root is None:
            return f"no clock port found behind {graph.name(index)}"
        if kind == "latch":
            if domain is not None and root != domain:
                return f"lockup latch {graph.name(index)} is on {root}, after a flop on {domain}"
            guarded = True
            continue
        if domain is not None and root != domain and not guarded:
            return f"changes from {domain} to {root} at {graph.name(index)} without a lockup latch"
        domain = root
        guarded = kind == "tile" and tile_chains[element[2]].elements[-1][0] == "latch"
    return None


def trace_level(graph, level, chains, tile_chains):
    traced = [trace_chain(graph, number, tile_chains) for number in range(chains)]

    for chain in traced:
        if chain.error is None:
            chain.error = check_clocks(graph, chain, tile_chains)
        if chain.error is not None:
            continue
        if level == "pa_tile" and (not chain.elements or chain.elements[-1][0] != "latch"):
            chain.error = "does not end in a lockup latch"
        if level == "murrelet_pa":
            row = TILE_ROWS[chain.number // TILE_CHAINS]
            expected = [(f"u_tile_{tile}", chain.number % TILE_CHAINS) for tile in row]
            actual = [(graph.name(index), bit) for index, bit in chain.tiles]
            if actual != expected:
                passed = ", ".join(f"{name}/{bit}" for name, bit in actual) or "no tile"
                chain.error = f"passes {passed}, not tiles {row[0]} to {row[-1]} in order"

    # Flops off the chains
    problems = []
    scanned = {index for chain in traced for index in chain.flops}
    missing = []
    for index, instance in enumerate(graph.instances):
        if UNSCANNED.match(instance.cell):
            problems.append(f"{instance.name} is a {instance.cell}, not a scan flop")
        elif graph.kind(index) == "flop" and index not in scanned:
            missing.append(instance.name)
    if missing:
        count = "1 scan flop is" if len(missing) == 1 else f"{len(missing)} scan flops are"
        problems.append(f"{count} on no chain, e.g. {missing[0]}")
    return traced, problems


# ============================================================================
# Simulation
# ============================================================================

def write_pattern(path, chains, cycles, seed):
    generator = random.Random(seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    digits = (chains + 3) // 4
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(chains))
            handle.write(f"{word:0{digits}x}\n")
    return ["".join(str(bit) for bit in stream) for stream in streams]


def read_capture(path, chains, cycles):
    with open(path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise Failure(f"{relative(path)} holds {len(lines)} cycles, not {cycles}")
    streams = [[] for _ in range(chains)]
    for cycle, line in enumerate(lines):
        if len(line) != chains or set(line) - set("01xz"):
            raise Failure(f"{relative(path)}: cannot read cycle {cycle}: {line!r}")
        for chain in range(chains):
            streams[chain].append(line[chains - 1 - chain])
    return ["".join(stream) for stream in streams]


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


# The shortest delay and polarity with which scan_out repeats scan_in
def measure(sent, seen):
    cycles = len(sent)
    for delay in range(cycles - MATCH_MINIMUM + 1):
        tail = seen[delay:]
        if tail == sent[:cycles - delay]:
            return delay, "direct"
        if tail == flip(sent[:cycles - delay]):
            return delay, "inverted"
    return None


def judge(chain, sent, seen):
    cycles = len(sent)
    length = chain.length
    expected = sent[:cycles - length]
    if chain.inversions % 2:
        expected = flip(expected)
    observed = seen[length:]
    for offset, bit in enumerate(observed):
        if bit in "xz":
            return f"unknown at scan_out in cycle {length + offset}, after the fill"
    if observed != expected:
        first = next(offset for offset in range(len(observed)) if observed[offset] != expected[offset])
        found = measure(sent, seen)
        detail = f", it repeats scan_in {found[1]} after {found[0]}" if found else ""
        return f"wrong bit in cycle {length + first}{detail}"
    return None


def simulate(level, netlists, cell_models, traced, out, clock, seed):
    chains = CHAINS[level]
    longest = max([chain.length for chain in traced if chain.error is None] or [0])
    longest = max(longest, max(len(chain.flops) for chain in traced))
    cycles = 2 * longest + MARGIN_CYCLES

    pattern = os.path.join(out, "pattern.hex")
    sent = write_pattern(pattern, chains, cycles, seed)

    sources = [cell_models]
    if level == "murrelet_pa":
        sources.append(os.path.join(HERE, "fakeram_256x64.v"))
    sources += netlists
    sources += [os.path.join(HERE, "scan_shift.sv"), os.path.join(HERE, f"{BENCHES[level]}.sv")]
    for source in sources:
        if not os.path.isfile(source):
            raise Failure(f"{source} not found")

    # Build
    build = os.path.join(out, "verilator")
    shutil.rmtree(build, ignore_errors=True)
    started = time.monotonic()
    lines = run_tool([find_tool("verilator"), "--binary", "--timing", "-j", str(THREADS),
                      "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
                      "--top-module", BENCHES[level], "--Mdir", build, "-o", "scan_sim"] + sources,
                     os.path.join(out, "build.log"), clock, bounded=True)
    for line in lines:
        if line.startswith("%") or re.search(r"\berror\b", line, re.I):
            raise Failure(f"unexpected build line: {line}")
    built = time.monotonic() - started

    # Shift from two random start states
    # Verilator has two states, so an unknown shows as a bit that depends
    # on the start state: any difference between the runs after the fill.
    started = time.monotonic()
    captures = []
    for start_seed in START_SEEDS:
        capture = os.path.join(out, f"capture_{start_seed}.txt")
        if os.path.exists(capture):
            os.remove(capture)
        lines = run_tool([os.path.join(build, "scan_sim"), "+verilator+quiet", "+verilator+rand+reset+2",
                          f"+verilator+seed+{start_seed}", f"+cycles={cycles}",
                          f"+pattern={pattern}", f"+capture={capture}"],
                         os.path.join(out, f"sim_{start_seed}.log"), clock, bounded=True)
        # the bench's last line, and Verilator's note of the $finish
        if len(lines) != 2 or lines[0] != f"SCAN DONE {cycles}" \
                or not re.fullmatch(r"- \S+:\d+: Verilog \$finish", lines[1]):
            raise Failure(f"unexpected simulator output in {relative(os.path.join(out, f'sim_{start_seed}.log'))}")
        captures.append(read_capture(capture, chains, cycles))
    shifted = time.monotonic() - started

    seen = []
    for chain in range(chains):
        first, second = captures[0][chain], captures[1][chain]
        seen.append("".join(bit if bit == other else "x" for bit, other in zip(first, second)))
    return sent, seen, cycles, built, shifted


# ============================================================================
# Main
# ============================================================================

def write_netlist(database, netlist, out, clock, name):
    if not os.path.isfile(database):
        raise Failure(f"database {database} not found")
    environment = dict(os.environ, SCAN_SIM_DATABASE=os.path.abspath(database),
                       SCAN_SIM_NETLIST=os.path.abspath(netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    lines = run_tool([find_tool("openroad"), "-no_init", "-no_splash", "-threads", "2", "-exit",
                      os.path.join(HERE, "write_netlist.tcl")],
                     os.path.join(out, f"{name}_netlist.log"), clock, environment)
    for line in lines:
        if "[ERROR" in line:
            raise Failure(f"openroad: {line}")
    if not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        raise Failure(f"openroad wrote no netlist for {database}")


def netlist_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise Failure(f"{relative(path)} holds no module {name}")
    return modules[name]


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--odb", help="flow database of the level")
    parser.add_argument("--netlist", help="gate netlist of the level, in place of --odb")
    parser.add_argument("--tile-odb", help="flow database of pa_tile, for murrelet_pa")
    parser.add_argument("--tile-netlist", help="gate netlist of pa_tile, in place of --tile-odb")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the whole run")
    arguments = parser.parse_args()

    level = arguments.level
    clock = Clock(arguments.timeout)
    started = time.monotonic()
    try:
        if bool(arguments.odb) == bool(arguments.netlist):
            raise Failure("give exactly one of --odb and --netlist")
        if level == "murrelet_pa" and bool(arguments.tile_odb) == bool(arguments.tile_netlist):
            raise Failure("murrelet_pa needs exactly one of --tile-odb and --tile-netlist")
        if level == "pa_tile" and (arguments.tile_odb or arguments.tile_netlist):
            raise Failure("--tile-odb and --tile-netlist are for murrelet_pa only")
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set")
        for tool in ("openroad", "verilator"):
            find_tool(tool)
        out = os.path.abspath(arguments.out)
        os.makedirs(out, exist_ok=True)

        # Netlists
        netlists = {}
        sources = [("pa_tile", arguments.tile_odb, arguments.tile_netlist)] if level == "murrelet_pa" else []
        sources.append((level, arguments.odb, arguments.netlist))
        for name, database, given in sources:
            if given:
                if not os.path.isfile(given):
                    raise Failure(f"netlist {given} not found")
                netlists[name] = os.path.abspath(given)
                say(f"{name} netlist {relative(given)}")
            else:
                netlists[name] = os.path.join(out, f"{name}.v")
                write_netlist(database, netlists[name], out, clock, name)
                say(f"{name} netlist written from {relative(database)}")

        cell_models = os.path.join(out, "cells.v")
        cell_outputs = prepare_models(flow_home, cell_models)

        # Trace
        tile = netlist_module(netlists["pa_tile"], "pa_tile")
        tile_graph = Graph(tile, {}, cell_outputs)
        tile_chains, tile_problems = trace_level(tile_graph, "pa_tile", TILE_CHAINS, [])
        if level == "pa_tile":
            graph, traced, problems = tile_graph, tile_chains, tile_problems
        else:
            top = netlist_module(netlists[level], level)
            graph = Graph(top, {"pa_tile": tile}, cell_outputs)
            traced, problems = trace_level(graph, level, CHAINS[level], tile_chains)
            for chain in tile_chains:
                if chain.error is not None:
                    problems.append(f"tile chain {chain.number}: {chain.error}")
            problems += [f"tile: {problem}" for problem in tile_problems]
            tiles = sum(1 for instance in graph.instances if instance.cell == "pa_tile")
            if tiles != len(TILE_ROWS) * len(TILE_ROWS[0]):
                problems.append(f"{tiles} pa_tile instances")

        for instance in graph.instances + (tile.instances if level == "murrelet_pa" else []):
            if instance.cell not in cell_outputs and instance.cell not in ("pa_tile", "fakeram_256x64"):
                raise Failure(f"no model of cell {instance.cell} ({instance.name})")
        flops = sum(len(chain.flops) for chain in traced)
        say(f"{len(graph.instances)} instances, {flops} scan flops on the chains of {level}")

        # Shift
        order = [netlists["pa_tile"]] if level == "pa_tile" else [netlists["pa_tile"], netlists[level]]
        sent, seen, cycles, built, shifted = simulate(
            level, order, cell_models, traced, out, clock, arguments.seed)
        say(f"{cycles} shift cycles, build {built:.0f} s, simulation {shifted:.0f} s")

        # Verdicts
        failures = 0
        for chain in traced:
            error = chain.error or judge(chain, sent[chain.number], seen[chain.number])
            polarity = "inverted" if chain.inversions % 2 else "direct"
            band = f" ({len(chain.flops)} in the band)" if level == "murrelet_pa" else ""
            length = f"length {chain.length}{band}  {polarity}" if chain.error is None else "length unknown"
            result = "PASS" if error is None else f"FAIL, {error}"
            say(f"chain {chain.number:2d}  scan_in[{chain.number}] -> scan_out[{chain.number}]  "
                f"{length}  {result}")
            if error is not None:
                failures += 1
        for problem in problems:
            say(f"FAIL, {problem}")

        elapsed = time.monotonic() - started
        if failures or problems:
            finish(False, f"{failures} of {len(traced)} chains fail, {len(problems)} other faults, "
                          f"{elapsed:.0f} s")
        longest = max(chain.length for chain in traced)
        finish(True, f"{len(traced)} chains of {level}, longest {longest}, {elapsed:.0f} s")
    except Failure as failure:
        finish(False, str(failure))
    except Exception as error:
        finish(False, f"crash: {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
