#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py : floorplan and scan targets of the top
# ============================================================================

# Run as: openroad -python -exit scripts/check_floorplan_top.py DATABASE.odb CONFIG.mk [floorplan|routed]

import re
import sys
from pathlib import Path

import odb

CHANNEL_MAX = 10.0
SRAM_HALO = 2.0
PIN_CLEARANCE = 10.0
KEEP_OUT = 25.0
KEEP_OUT_OFFSET = 10.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
TOLERANCE = 0.01

# place_macro puts each tile's pins on the routing tracks, which moves a
# rotated copy by up to one M4 or M5 track (0.048 um) against its partner.
TRACK_TOLERANCE = 0.048

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def um(value):
    return value / MICRON


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and \
        a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def inside(a, b):
    return a[0] >= b[0] - TOLERANCE and a[1] >= b[1] - TOLERANCE and \
        a[2] <= b[2] + TOLERANCE and a[3] <= b[3] + TOLERANCE


if len(sys.argv) not in (3, 4) or sys.argv[3:] not in ([], ["floorplan"], ["routed"]):
    sys.exit("usage: check_floorplan_top.py DATABASE.odb CONFIG.mk [floorplan|routed]")
odb_path, config_path = sys.argv[1:3]
routed = sys.argv[3:] == ["routed"]

# The floorplan stage's database holds macros, rows, blockages, pins, tap
# cells and the grid, but the netlist's cells are not yet placed and the
# chains not yet stitched.
floorplan = sys.argv[3:] == ["floorplan"]

for path in (odb_path, config_path):
    if not Path(path).is_file():
        sys.exit(f"check_floorplan_top: {path} is missing")

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
MICRON = block.getDbUnitsPerMicron()
die = box_um(block.getDieArea())
centre_x = (die[0] + die[2]) / 2

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

width, height = die[2] - die[0], die[3] - die[1]
print(f"die {width:.3f} x {height:.3f} um, ratio {width / height:.3f}")
if not 1.4 <= width / height <= 1.6:
    fail(f"die ratio {width / height:.3f} is not near 3:2")

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

tiles = {}
srams = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not inst.getMaster().isBlock():
        continue
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if master == "pa_tile":
        match = re.search(r"(?:^|[./])u_tile_([0-9]+)$", inst.getName())
        if not match:
            fail(f"tile {inst.getName()} has no index")
            continue
        tiles[int(match.group(1))] = inst
    elif master == "fakeram_256x64":
        match = re.search(r"(?:^|[./])u_feeder_([0-9]+)[./]", inst.getName())
        if match:
            srams[int(match.group(1))] = inst
        elif re.search(r"(?:^|[./])u_seq[./]", inst.getName()):
            srams["instruction"] = inst
        else:
            fail(f"SRAM {inst.getName()} is neither a buffer nor the instruction SRAM")
    else:
        fail(f"macro {inst.getName()} of {master} is not planned")

if sorted(tiles) != list(range(8)):
    sys.exit(f"check_floorplan_top: tiles {sorted(tiles)} found, 0 to 7 expected")
tile_box = {t: box_um(inst.getBBox()) for t, inst in tiles.items()}

for t in range(8):
    expected = "R0" if t < 4 else "R180"
    if tiles[t].getOrient() != expected:
        fail(f"tile {t} is {tiles[t].getOrient()}, not {expected}")
for p in range(4):
    bottom, top = tile_box[p], tile_box[7 - p]
    if abs(bottom[0] - top[0]) > TRACK_TOLERANCE:
        fail(f"tile {7 - p} does not stand above tile {p}")
    if top[1] <= bottom[3]:
        fail(f"tile {7 - p} is not above tile {p}")
for row in ((0, 1, 2, 3), (7, 6, 5, 4)):
    for west, east in zip(row, row[1:]):
        gap = tile_box[east][0] - tile_box[west][2]
        if abs(tile_box[east][1] - tile_box[west][1]) > TOLERANCE:
            fail(f"tiles {west} and {east} are not in one row")
        if not 0 < gap <= CHANNEL_MAX + TOLERANCE:
            fail(f"channel between tiles {west} and {east} is {gap:.3f} um")

band = (die[0], max(tile_box[t][3] for t in range(4)), die[2], min(tile_box[t][1] for t in range(4, 8)))
print(f"band {band[1]:.3f} to {band[3]:.3f} um, {band[3] - band[1]:.3f} um tall")

channels = []
for row in ((0, 1, 2, 3), (7, 6, 5, 4)):
    for west, east in zip(row, row[1:]):
        channels.append((tile_box[west][2], tile_box[west][1], tile_box[east][0], tile_box[west][3]))

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

keep_outs = []
for blockage in block.getBlockages():
    box = box_um(blockage.getBBox())
    if blockage.isSoft():
        continue
    if abs(box[2] - box[0] - KEEP_OUT) < 0.1 and abs(box[3] - box[1] - KEEP_OUT) < 0.1:
        keep_outs.append(box)
if len(keep_outs) != 1:
    fail(f"{len(keep_outs)} placement blockages of {KEEP_OUT} um square, one expected")
    keep_out = None
else:
    keep_out = keep_outs[0]
    keep_x = (keep_out[0] + keep_out[2]) / 2
    channel_line = (tile_box[2][2] + tile_box[3][0]) / 2
    print(f"keep-out {keep_out[0]:.3f} {keep_out[1]:.3f} {keep_out[2]:.3f} {keep_out[3]:.3f}")
    if not inside(keep_out, band):
        fail("keep-out is not in the band")
    if keep_x <= centre_x:
        fail("keep-out is not east of centre")
    if abs(keep_x - channel_line) > KEEP_OUT_OFFSET:
        fail(f"keep-out centre is {keep_x - channel_line:.3f} um from the channel between tiles 2 and 3")
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if inside(keep_out, box_um(box)):
            covered.add(box.getTechLayer().getName())
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in covered:
            fail(f"keep-out has no routing blockage on {layer.getName()}")

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

expected_srams = set(range(8)) | {"instruction"}
if set(srams) != expected_srams:
    fail(f"SRAMs {sorted(map(str, srams))} found, eight buffers and the instruction SRAM expected")

macro_boxes = {f"tile {t}": box for t, box in tile_box.items()}
for key, inst in srams.items():
    macro_boxes[f"SRAM {key}"] = box_um(inst.getBBox())
if keep_out:
    macro_boxes["keep-out"] = keep_out

for key, inst in srams.items():
    box = box_um(inst.getBBox())
    orient = inst.getOrient()
    if not inside(box, band):
        fail(f"SRAM {key} is not in the band")
    if orient not in ("R0", "MY"):
        fail(f"SRAM {key} is {orient}, so its pins do not face east or west")
        continue
    if key == "instruction":
        if box[2] > centre_x + TOLERANCE:
            fail("the instruction SRAM is not wholly west of the centre line")
    else:
        zone = key if key < 4 else 7 - key
        middle = (box[0] + box[2]) / 2
        if not tile_box[zone][0] <= middle <= tile_box[zone][2]:
            fail(f"SRAM {key} is not in column zone {zone}")
    if orient == "R0":
        front = (box[0] - PIN_CLEARANCE, box[1], box[0], box[3])
    else:
        front = (box[2], box[1], box[2] + PIN_CLEARANCE, box[3])
    if not inside(front, band):
        fail(f"the pin edge of SRAM {key} faces the band's edge")
    for name, other in macro_boxes.items():
        if name != f"SRAM {key}" and overlap(front, other):
            fail(f"the pin edge of SRAM {key} faces {name} within {PIN_CLEARANCE} um")

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# At floorplan only the tap cells are fixed. Tie cells already stand beside
# their loads, some of them at the tiles' pins, but the placer moves them.
cell_area = 0.0
movable = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if floorplan and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        movable += 1
        continue
    box = box_um(inst.getBBox())
    cell_area += (box[2] - box[0]) * (box[3] - box[1])
    if not inside(box, band):
        fail(f"cell {inst.getName()} lies outside the band")
    for channel in channels:
        if overlap(box, channel):
            fail(f"cell {inst.getName()} lies in a channel")
    if keep_out and overlap(box, keep_out):
        fail(f"cell {inst.getName()} lies in the keep-out")
    for key, sram in srams.items():
        sram_box = box_um(sram.getBBox())
        halo = (sram_box[0] - SRAM_HALO, sram_box[1] - SRAM_HALO, sram_box[2] + SRAM_HALO, sram_box[3] + SRAM_HALO)
        if overlap(box, halo):
            fail(f"cell {inst.getName()} lies in the halo of SRAM {key}")

row_area = 0.0
for row in block.getRows():
    box = box_um(row.getBBox())
    row_area += (box[2] - box[0]) * (box[3] - box[1])
    for channel in channels:
        if overlap(box, channel):
            fail(f"row {row.getName()} crosses a channel")
    if keep_out and overlap(box, keep_out):
        fail(f"row {row.getName()} crosses the keep-out")
if row_area == 0:
    fail("the database has no rows")
elif floorplan:
    print(f"band rows {row_area:.1f} um2, {cell_area:.1f} um2 of fixed cells")
    print(f"not checked at floorplan: placement of {movable} movable standard cells, and utilization")
else:
    print(f"band cells {cell_area:.1f} um2 in {row_area:.1f} um2 of rows, {100 * cell_area / row_area:.1f}%")

for channel in channels:
    if not any(not b.isSoft() and inside(channel, box_um(b.getBBox())) for b in block.getBlockages()):
        fail(f"channel {channel[0]:.3f} {channel[1]:.3f} has no placement blockage")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

ahb_left, ahb_right = tile_box[1][2], tile_box[2][0]
port_groups = {"stream": 0, "AHB": 0, "scan": 0}
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    if re.match(r"(ld|st)_", name):
        port_groups["stream"] += 1
    elif re.match(r"(ahb_|irq$)", name):
        port_groups["AHB"] += 1
    elif name.startswith("scan_"):
        port_groups["scan"] += 1
    pins = term.getBPins()
    if not pins:
        fail(f"port {name} has no pin")
        continue
    if not any(pin.getBoxes() for pin in pins):
        fail(f"port {name} has no pin shape")
    for pin in pins:
        for shape in pin.getBoxes():
            layer = shape.getTechLayer().getName()
            box = box_um(shape)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if layer in SUPPLY_LAYERS:
                fail(f"port {name} is on {layer}")
            west = box[0] <= die[0] + TOLERANCE
            south = box[1] <= die[1] + TOLERANCE
            if re.match(r"(ld|st)_", name) and not (west and band[1] <= y <= band[3]):
                fail(f"stream port {name} is not on the west edge within the band")
            if re.match(r"(ahb_|irq$)", name) and not (south and ahb_left <= x <= ahb_right):
                fail(f"AHB port {name} is not on the south edge at the channel between tiles 1 and 2")
            if name.startswith("scan_") and not west:
                fail(f"scan port {name} is not on the west edge")
for group, count in port_groups.items():
    if count == 0:
        fail(f"the database has no {group} ports")
print("ports: " + ", ".join(f"{count} {group}" for group, count in port_groups.items()))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

config = Path(config_path).read_text()
match = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
if not match or match.group(1) != TOP_SIGNAL_LAYER:
    fail(f"MAX_ROUTING_LAYER is not {TOP_SIGNAL_LAYER} in {config_path}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in SUPPLY_LAYERS:
            fail(f"signal net {net.getName()} is routed on {layer.getName()}")
            break
supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.getTechLayer() is not None:
                supply_layers.add(shape.getTechLayer().getName())
for layer in SUPPLY_LAYERS + (TOP_SIGNAL_LAYER,):
    if layer not in supply_layers:
        fail(f"the power grid has no straps on {layer}")
strap_layers = " ".join(sorted(supply_layers)) or "no layer"
print(f"MAX_ROUTING_LAYER {match.group(1) if match else 'not set'}, supply straps on {strap_layers}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return None


def scan_loads(net):
    found, seen, nets = [], set(), [net]
    while nets:
        net = nets.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out"):
                found.append(("port", port))
        for term in net.getITerms():
            if term.isOutputSignal():
                continue
            inst, pin = term.getInst(), term.getMTerm().getName()
            master = inst.getMaster().getName()
            if master == "pa_tile" and pin.startswith("scan_in"):
                found.append(("tile", term))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", term))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", term))
            elif inst.findITerm("A") is not None and inst.findITerm("Y") is not None and pin == "A":
                nets.append(inst.findITerm("Y").getNet())
    return found


flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
scan_inputs = sorted((t for t in block.getBTerms() if re.match(r"scan_in\[\d+\]$", t.getName())),
                     key=lambda t: int(re.search(r"\d+", t.getName()).group()))
if len(scan_inputs) != 16:
    fail(f"{len(scan_inputs)} scan inputs, 16 expected")
if floorplan:
    print("not checked at floorplan: scan chains, which are stitched at global placement")
else:
    for port in scan_inputs:
        chain = int(re.search(r"\d+", port.getName()).group())
        net, visited, clock, previous, latches, length = port.getNet(), [], None, "port", 0, 0
        end = None
        for _ in range(100000):
            loads = scan_loads(net)
            if len(loads) != 1:
                fail(f"chain {chain} forks or stops after {length} cells ({len(loads)} scan loads)")
                break
            kind, term = loads[0]
            if kind == "port":
                end = term.getName()
                break
            inst = term.getInst()
            if kind == "tile":
                index = int(re.search(r"u_tile_(\d+)$", inst.getName()).group(1))
                visited.append(index)
                element_clock = clock_root(inst.findITerm("core_clk").getNet())
                bit = re.search(r"\[(\d+)\]", term.getMTerm().getName()).group(1)
                next_net = inst.findITerm(f"scan_out[{bit}]").getNet()
            else:
                element_clock = clock_root(inst.findITerm("CLK").getNet())
                next_net = inst.findITerm("QN" if kind == "flop" else "Q").getNet()
                if kind == "flop":
                    if inst.getName() in chained:
                        fail(f"chain {chain} passes {inst.getName()} twice")
                        break
                    chained.add(inst.getName())
                else:
                    latches += 1
            if clock is not None and element_clock != clock and previous not in ("latch", "tile"):
                fail(f"chain {chain} changes from {clock} to {element_clock} at {inst.getName()} without a lockup latch")
            clock, previous, net, length = element_clock, kind, next_net, length + 1
        expected_tiles = [0, 1, 2, 3] if chain < 8 else [4, 5, 6, 7]
        if visited != expected_tiles:
            fail(f"chain {chain} passes tiles {visited}, not {expected_tiles}")
        if end != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {end}")
        print(f"chain {chain:2d}: {length} cells, tiles {visited}, {latches} lockup latches, ends at {end}")
    missing = flops - chained
    if missing:
        fail(f"{len(missing)} scan flip-flops are in no chain, for example {sorted(missing)[0]}")

# ----------------------------------------------------------------------------
# Keep-out on the routed design
# ----------------------------------------------------------------------------

# Fill, taps and every macro count as instances here, and the supply grid's
# straps and vias as supply wires.
if routed and keep_out:
    instances = 0
    for inst in block.getInsts():
        instances += 1
        if overlap(box_um(inst.getBBox()), keep_out):
            fail(f"instance {inst.getName()} overlaps the keep-out")

    signal_shapes = 0
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = odb.dbWirePathItr()
        shapes.begin(net.getWire())
        entered = False
        while shapes.getNextPath(path):
            while shapes.getNextShape(path_shape):
                signal_shapes += 1
                if not entered and overlap(box_um(path_shape.shape.getBox()), keep_out):
                    fail(f"signal net {net.getName()} is routed in the keep-out")
                    entered = True

    supply_shapes = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                supply_shapes += 1
                if overlap(box_um(shape), keep_out):
                    layer = shape.getTechLayer().getName() if shape.getTechLayer() else "a via"
                    fail(f"supply net {net.getName()} has a shape on {layer} in the keep-out")

    print(f"keep-out against {instances} instances, {signal_shapes} signal and {supply_shapes} supply wire shapes")
    if signal_shapes == 0 or supply_shapes == 0:
        fail("the database holds no routed signal or supply wires")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_floorplan_top: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan_top: passed")
