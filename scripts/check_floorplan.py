#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

# Runs inside OpenROAD for its odb module:
#   openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE CONFIG

import os
import re
import sys

import odb


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Routed utilization is 52% after 8 to 24% of growth from the scan netlist,
# so a placed block lies between 52 / 1.24 and 52%.
ROUTED_UTILIZATION = 52.0
GROWTH_RANGE = (1.08, 1.24)

TILE_ROUTING_LAYERS = ("M2", "M6")
TILE_SUPPLY_LAYER = "M6"
TILE_CHAINS = 8
TILE_PE_COUNT = 64

# Feeder pins may stand up to two columns off to make room for the middle group.
TILE_FEEDER_SLACK_COLUMNS = 2

BUFFER_CELL = re.compile(r"^BUFx\w+_ASAP7_75t_[A-Z]+$")
SCAN_FLOP_CELL = re.compile(r"^SDFHx\d_ASAP7_75t_[A-Z]+$")
LOCKUP_CELL = re.compile(r"^DLLx\d_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_[A-Z]+$")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, item, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {item}")
        else:
            self.failed += 1
            print(f"FAIL  {item}{': ' + detail if detail else ''}")
        return condition


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

ASSIGNMENT = re.compile(r"^(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(=|:=|\?=|\+=)\s*(.*)$")


def read_config(path):
    """Plain assignments of a config.mk; any other line is an error."""
    settings = {}
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        while line.endswith("\\"):
            index += 1
            line = line[:-1] + " " + lines[index]
        index += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ASSIGNMENT.match(text)
        if not match:
            raise SystemExit(f"check_floorplan: unparsed line in {path}: {text}")
        name, operator, value = match.group(2), match.group(3), match.group(4).strip()
        if operator == "+=" and name in settings:
            settings[name] += " " + value
        else:
            settings[name] = value
    return settings


def area_setting(report, settings, name, box, micron):
    value = settings.get(name, "")
    try:
        numbers = [round(float(field) * micron) for field in value.split()]
    except ValueError:
        numbers = []
    actual = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    report.check(numbers == actual, f"settings: {name} is the database's",
                 f"config '{value}', database {[v / micron for v in actual]}")


# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

def master_name(inst):
    return inst.getMaster().getName()


def sinks_through_buffers(net):
    """Input pins reached from a net through any depth of buffers."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if BUFFER_CELL.match(master_name(inst)):
                output = inst.findITerm("Y").getNet()
                if output:
                    pending.append(output)
            else:
                found.append(term)
    return found


def ports_through_buffers(net):
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        ports.extend(term.getName() for term in current.getBTerms())
        for term in current.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and BUFFER_CELL.match(master_name(inst)):
                output = inst.findITerm("Y").getNet()
                if output:
                    pending.append(output)
    return ports


def source_through_buffers(net):
    """Port name or driving pin of a net, looking back through buffers."""
    for _ in range(64):
        if net is None:
            return None
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not BUFFER_CELL.match(master_name(inst)):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        net = inst.findITerm("A").getNet()
    return None


# ----------------------------------------------------------------------------
# Common checks
# ----------------------------------------------------------------------------

def check_utilization(report, block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        cell_area += master.getWidth() * master.getHeight()
    utilization = 100.0 * cell_area / core_area
    lowest = ROUTED_UTILIZATION / GROWTH_RANGE[1]
    report.check(lowest <= utilization <= ROUTED_UTILIZATION,
                 f"utilization {utilization:.1f}% lies in {lowest:.1f} to {ROUTED_UTILIZATION:.1f}%")


def check_routing_settings(report, settings, layers):
    for name, wanted in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), layers):
        report.check(settings.get(name) == wanted, f"settings: {name} is {wanted}",
                     f"found '{settings.get(name)}'")


def pin_edges(block):
    """Edge, layer and centre of every placed pin, by port name."""
    die = block.getDieArea()
    pins = {}
    for term in block.getBTerms():
        shapes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        for box in shapes:
            edges = []
            if box.yMax() == die.yMax():
                edges.append("north")
            if box.yMin() == die.yMin():
                edges.append("south")
            if box.xMin() == die.xMin():
                edges.append("west")
            if box.xMax() == die.xMax():
                edges.append("east")
            centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
            pins.setdefault(term.getName(), []).append(
                (tuple(edges), box.getTechLayer().getName(), centre))
    return pins


def check_supply_pins(report, block, layer):
    for term in block.getBTerms():
        if term.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName()
                  for pin in term.getBPins() for box in pin.getBoxes()}
        report.check(layers == {layer}, f"supply pins of {term.getName()} are on {layer}",
                     f"found {sorted(layers)}")


# ----------------------------------------------------------------------------
# pa_tile
# ----------------------------------------------------------------------------

def check_pa_tile(report, block, settings):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Settings
    check_routing_settings(report, settings, TILE_ROUTING_LAYERS)
    area_setting(report, settings, "DIE_AREA", die, micron)
    area_setting(report, settings, "CORE_AREA", core, micron)

    # Area
    check_utilization(report, block)
    macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report.check(not macros, "the tile holds no macro", ", ".join(macros[:5]))

    # Pins
    pins = pin_edges(block)
    signal_ports = [term.getName() for term in block.getBTerms() if term.getSigType() == "SIGNAL"]
    unplaced = [name for name in signal_ports if len(pins.get(name, [])) != 1]
    report.check(not unplaced, f"each of the {len(signal_ports)} signal ports has one placed pin",
                 ", ".join(unplaced[:8]))
    placed = {name: pins[name][0] for name in signal_ports if len(pins.get(name, [])) == 1}

    def side_of(name):
        edges, layer, centre = placed[name]
        return edges[0] if len(edges) == 1 else "corner"

    wrong_layer = [name for name, (edges, layer, centre) in placed.items()
                   if layer != {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}.get(side_of(name))]
    report.check(not wrong_layer, "pins are on M5 on the north edge and on M4 on the sides",
                 ", ".join(wrong_layer[:8]))

    south = [name for name in placed if side_of(name) not in ("north", "west", "east")]
    report.check(not south, "no pin on the south edge or a corner", ", ".join(south[:8]))

    column = core.dx() / TILE_PE_COUNT
    strays = []
    for name in placed:
        match = re.match(r"^fd_[wr]data\[(\d+)\]$", name)
        if not match:
            continue
        centre = core.xMin() + (int(match.group(1)) + 0.5) * column
        if side_of(name) != "north" or abs(placed[name][2][0] - centre) > TILE_FEEDER_SLACK_COLUMNS * column:
            strays.append(name)
    report.check(not strays, "feeder pins stand on the north edge above their PE column",
                 ", ".join(strays[:8]))

    middle_left = core.xMin() + core.dx() / 3
    middle_right = core.xMax() - core.dx() / 3
    strays = [name for name in placed
              if re.match(r"^(ins_.*|acc_.*|rst|core_clk|scan_en)", name)
              and (side_of(name) != "north" or not middle_left <= placed[name][2][0] <= middle_right)]
    report.check(not strays, "instruction, sum, reset and clock pins stand in the middle third of the north edge",
                 ", ".join(strays[:8]))

    upper = core.yMax() - core.dy() / 4
    for side in ("west", "east"):
        strays = [name for name in placed if name.startswith(f"sh_{side}_")
                  and (side_of(name) != side or placed[name][2][1] < upper)]
        report.check(not strays, f"shift pins sh_{side}_* stand on the {side} edge near the north side",
                     ", ".join(strays))

    for prefix, side in (("scan_in", "west"), ("scan_out", "east")):
        strays = [name for name in placed if name.startswith(prefix + "[") and side_of(name) != side]
        report.check(not strays, f"{prefix} pins stand on the {side} edge", ", ".join(strays))

    check_supply_pins(report, block, TILE_SUPPLY_LAYER)

    # Scan
    check_scan_chains(report, block, TILE_CHAINS)


def check_scan_chains(report, block, chains):
    flops = {inst.getName() for inst in block.getInsts() if SCAN_FLOP_CELL.match(master_name(inst))}
    report.check(len(flops) > 0, f"{len(flops)} scan flops")
    unscanned = [inst.getName() for inst in block.getInsts()
                 if re.match(r"^(DFF|DHL|SDFL)", master_name(inst))]
    report.check(not unscanned, "every flop is a scan flop", ", ".join(unscanned[:5]))

    visited = set()
    lengths = []
    for chain in range(chains):
        name = f"scan_in[{chain}]"
        term = block.findBTerm(name)
        if not report.check(term is not None and term.getNet() is not None, f"port {name} exists"):
            continue
        net = term.getNet()
        length = 0
        ending = None
        while True:
            scan_sinks = [sink for sink in sinks_through_buffers(net)
                          if (sink.getMTerm().getName() == "SI" and SCAN_FLOP_CELL.match(master_name(sink.getInst())))
                          or LOCKUP_CELL.match(master_name(sink.getInst()))]
            if len(scan_sinks) != 1:
                ending = f"{len(scan_sinks)} scan sinks after {length} flops"
                break
            inst = scan_sinks[0].getInst()
            if LOCKUP_CELL.match(master_name(inst)):
                if scan_sinks[0].getMTerm().getName() != "D":
                    ending = f"lockup latch {inst.getName()} reached on its {scan_sinks[0].getMTerm().getName()} pin"
                elif f"scan_out[{chain}]" not in ports_through_buffers(inst.findITerm("Q").getNet()):
                    ending = f"lockup latch {inst.getName()} does not drive scan_out[{chain}]"
                else:
                    ending = "latch"
                break
            if inst.getName() in visited:
                ending = f"{inst.getName()} is in two chains"
                break
            visited.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                ending = f"{inst.getName()} has no QN net"
                break
        report.check(ending == "latch",
                     f"chain {chain} runs from scan_in[{chain}] through {length} flops and a lockup latch to scan_out[{chain}]",
                     ending)
        lengths.append(length)

    missing = flops - visited
    report.check(not missing, "every scan flop is on a chain", f"{len(missing)} left out")
    if lengths:
        report.check(max(lengths) - min(lengths) <= 1, f"chains are balanced ({min(lengths)} to {max(lengths)} flops)")

    enables = []
    for inst in block.getInsts():
        name = master_name(inst)
        if SCAN_FLOP_CELL.match(name) or CLOCK_GATE_CELL.match(name):
            enables.append(inst.findITerm("SE"))
    strays = [term.getInst().getName() for term in enables
              if source_through_buffers(term.getNet()) != "scan_en"]
    report.check(not strays, f"scan_en drives all {len(enables)} SE pins of flops and clock gates",
                 ", ".join(strays[:5]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

LEVELS = {
    "pa_tile": check_pa_tile,
}


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: openroad -python -exit check_floorplan.py LEVEL DATABASE CONFIG")
    level, database, config = sys.argv[1:]
    if level not in LEVELS:
        raise SystemExit(f"check_floorplan: no targets for level {level}")

    for path in (database, config):
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: no file {path}")
    settings = read_config(config)
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {database}")
    block = db.getChip().getBlock()
    if block.getName() != level:
        raise SystemExit(f"check_floorplan: {database} holds {block.getName()}, not {level}")

    report = Report()
    LEVELS[level](report, block, settings)
    print(f"check_floorplan {level}: {report.passed} passed, {report.failed} failed")
    if report.failed or report.passed == 0:
        sys.exit(1)


main()
