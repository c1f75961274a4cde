#!/usr/bin/env python3
# ============================================================================
# scan_in_loads.py : a tile's scan inputs reach only scan flip-flops' SI pins
# ============================================================================

# The top's functional mode drops setup at the tiles' scan_in pins, which
# the tile's timing view checks in every mode. This is the proof that the
# exception asks for, read from the tile's final netlist: through buffers
# and inverters, each scan_in bit reaches nothing but SI pins of scan
# flip-flops, and the SE pin of each of those flip-flops is driven, through
# buffers and an even number of inverters, from the scan_en port. With
# scan_en held at 0, as functional mode holds it, such a flip-flop takes D
# and the value on scan_in reaches no state and no output.
#
# Exit status: 0 when the netlist shows this, 1 when it does not, 2 when
# the netlist can't be read.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

NAME = "scan_in_loads"
SCAN_INPUT = "scan_in"
SCAN_ENABLE = "scan_en"

# Cells that pass a signal from A to Y, and whether they invert it
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER_CELL = re.compile(r"^INV\w*_ASAP7_")
SCAN_FLOP_CELL = re.compile(r"^SDFH\w*_ASAP7_")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


class NetlistError(Exception):
    pass


def read_module(path, module):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise NetlistError(f"no module {module} in {path}")
    body = match.group(1)
    instances = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip()
        if not connections:
            raise NetlistError(f"instance {name} of {cell} has no connection that parses")
        instances.append((cell, name, connections))
    if not instances:
        raise NetlistError(f"module {module} has no instances")
    return instances


def check(instances):
    loads = defaultdict(list)
    drivers = {}
    for cell, name, connections in instances:
        for pin, net in connections.items():
            passing = BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)
            if passing and pin == "Y":
                drivers[net] = (cell, name, connections)
            elif SCAN_FLOP_CELL.match(cell) and pin == "QN":
                drivers[net] = (cell, name, connections)
            else:
                loads[net].append((cell, name, pin, connections))

    failures = []
    flops = {}
    inputs = sorted({net for net in loads if re.fullmatch(rf"{SCAN_INPUT}\[\d+\]", net)},
                    key=lambda net: int(net[len(SCAN_INPUT) + 1:-1]))
    if not inputs:
        raise NetlistError(f"no {SCAN_INPUT} bit has a load")

    for port in inputs:
        reached = []
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin, connections in loads.get(net, []):
                if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A":
                    if "Y" not in connections:
                        failures.append(f"{port}: {name} ({cell}) has no output")
                    else:
                        nets.append(connections["Y"])
                elif SCAN_FLOP_CELL.match(cell) and pin == "SI":
                    reached.append(name)
                    flops[name] = connections
                else:
                    failures.append(f"{port} reaches {name}/{pin} ({cell})")
        if not reached:
            failures.append(f"{port} reaches no SI pin")

    for name, connections in sorted(flops.items()):
        net = connections.get("SE")
        inverted = False
        for _ in range(256):
            if net is None:
                failures.append(f"{name}: SE is not connected")
                break
            if net == SCAN_ENABLE:
                if inverted:
                    failures.append(f"{name}: SE takes {SCAN_ENABLE} inverted")
                break
            if net not in drivers:
                failures.append(f"{name}: SE comes from {net}, not from {SCAN_ENABLE}")
                break
            cell, driver, driver_connections = drivers[net]
            if SCAN_FLOP_CELL.match(cell):
                failures.append(f"{name}: SE comes from flip-flop {driver}")
                break
            inverted ^= bool(INVERTER_CELL.match(cell))
            net = driver_connections.get("A")
        else:
            failures.append(f"{name}: SE traced through 256 cells without reaching {SCAN_ENABLE}")

    return inputs, flops, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the tile's final Verilog netlist")
    parser.add_argument("--module", default="pa_tile")
    options = parser.parse_args()
    try:
        instances = read_module(options.netlist, options.module)
        inputs, flops, failures = check(instances)
    except NetlistError as error:
        print(f"{NAME} ERROR: {error}")
        return 2
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"{NAME} FAIL: {len(failures)} findings in {options.module}")
        return 1
    print(f"{NAME} PASS: {len(inputs)} scan inputs of {options.module} reach only the SI pins of "
          f"{len(flops)} scan flip-flops, whose SE comes from {SCAN_ENABLE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
