#!/usr/bin/env python3
# ============================================================================
# bumps.py : bump plan and supply source points of murrelet_pa
# ============================================================================

# Run as: openroad -python -exit flow/murrelet_pa/bumps.py DATABASE.odb OUT.toml
#
# Each rail has its own square lattice of bumps, at most 50 um apart in x
# and y, and the two lattices are offset by half a pitch, so that VDD and
# VSS bumps alternate. A bump is a 16 um pad on the M9 straps, and its
# source points are taken every 4 um along each strap of its own net that
# passes under the pad.

import math
import sys
from pathlib import Path

import odb

MAXIMUM_PITCH = 50.0
PAD = 16.0
POINT_STEP = 4.0
LAYER = "M9"

if len(sys.argv) != 3:
    sys.exit("usage: bumps.py DATABASE.odb OUT.toml")
database, out_path = sys.argv[1:]
if not Path(database).is_file():
    sys.exit(f"bumps.py: {database} is missing")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.dx() / micron, die.dy() / micron

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------

columns = math.ceil(width / MAXIMUM_PITCH)
rows = math.ceil(height / MAXIMUM_PITCH)
pitch_x, pitch_y = width / columns, height / rows
offsets = {"VDD": 0.25, "VSS": 0.75}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

straps = {}
for net_name in offsets:
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"bumps.py: no net {net_name}")
    straps[net_name] = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                continue
            straps[net_name].append((shape.xMin() / micron, shape.yMin() / micron,
                                     shape.xMax() / micron, shape.yMax() / micron))
    if not straps[net_name]:
        sys.exit(f"bumps.py: {net_name} has no {LAYER} straps")

# ----------------------------------------------------------------------------
# Source points
# ----------------------------------------------------------------------------

bumps = []
points = {net_name: [] for net_name in offsets}
for net_name, offset in offsets.items():
    for i in range(columns):
        for j in range(rows):
            x = (i + offset) * pitch_x
            y = (j + offset) * pitch_y
            pad = (x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2)
            found = []
            for strap in straps[net_name]:
                centre_x = (strap[0] + strap[2]) / 2
                if not pad[0] <= centre_x <= pad[2]:
                    continue
                low, high = max(pad[1], strap[1]), min(pad[3], strap[3])
                steps = int((high - low) / POINT_STEP + 1e-6)
                for step in range(steps + 1):
                    found.append((centre_x, low + step * POINT_STEP))
            bumps.append((net_name, x, y, len(found)))
            if not found:
                print(f"bumps.py: the {net_name} bump at {x:.1f} {y:.1f} sits on no {LAYER} strap of its net")
            points[net_name] += found

lonely = [bump for bump in bumps if bump[3] == 0]
if lonely:
    sys.exit(f"bumps.py: {len(lonely)} bumps reach no strap")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

lines = [f"# bump plan of murrelet_pa, written by flow/murrelet_pa/bumps.py from {Path(database).name}",
         f"# {columns} x {rows} bumps per rail, pitch {pitch_x:.3f} x {pitch_y:.3f} um, "
         f"{PAD:.0f} um pads, points every {POINT_STEP:.0f} um on the {LAYER} straps",
         "[power]"]
for net_name, found in points.items():
    body = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in found)
    lines.append(f"sources.{net_name} = [{body}]")
Path(out_path).write_text("\n".join(lines) + "\n")

print(f"bumps.py: die {width:.3f} x {height:.3f} um, {columns} x {rows} bumps per rail, "
      f"pitch {pitch_x:.3f} x {pitch_y:.3f} um")
for net_name, x, y, count in bumps:
    print(f"  {net_name}  {x:8.3f} {y:8.3f}  {count:3d} points")
for net_name, found in points.items():
    print(f"bumps.py: {net_name} has {len(found)} source points")
