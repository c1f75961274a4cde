#!/usr/bin/env python3
# ============================================================================
# scan_enable.py : every scan flip-flop of a level takes SE from scan_en
# ============================================================================

# The top's functional mode drops setup at the SI pins of its own scan
# flip-flops. This is the proof that the exception asks for, read from the
# level's final netlist: the SE pin of every scan flip-flop is driven,
# through buffers and an even number of inverters, from the scan_en port.
# With scan_en held at 0, as functional mode holds it, each such flip-flop
# takes D, and no value on its SI pin reaches its state.
#
# Exit status: 0 when the netlist shows this, 1 when it does not, 2 when
# the netlist can't be read.

import argparse
import sys
from collections import defaultdict

from scan_in_loads import (BUFFER_CELL, INVERTER_CELL, SCAN_ENABLE, SCAN_FLOP_CELL, NetlistError,
                           read_module)

NAME = "scan_enable"


def check(instances):
    """(number of scan flip-flops, findings) for the instances of one module."""
    drivers = {}
    flops = {}
    for cell, name, connections in instances:
        if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and "Y" in connections:
            drivers[connections["Y"]] = (cell, name, connections)
        elif SCAN_FLOP_CELL.match(cell):
            flops[name] = connections
            if "QN" in connections:
                drivers[connections["QN"]] = (cell, name, connections)
    if not flops:
        raise NetlistError("no scan flip-flop in the module")

    failures = []
    sources = defaultdict(int)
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
                else:
                    sources[SCAN_ENABLE] += 1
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
    return len(flops), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's final Verilog netlist")
    parser.add_argument("--module", default="murrelet_pa")
    options = parser.parse_args()
    try:
        count, failures = check(read_module(options.netlist, options.module))
    except NetlistError as error:
        print(f"{NAME} ERROR: {error}")
        return 2
    for failure in failures[:50]:
        print(f"  {failure}")
    if failures:
        print(f"{NAME} FAIL: {len(failures)} of {count} scan flip-flops of {options.module} "
              f"do not take SE from {SCAN_ENABLE}")
        return 1
    print(f"{NAME} PASS: all {count} scan flip-flops of {options.module} take SE from {SCAN_ENABLE} "
          f"through buffers and an even number of inverters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
