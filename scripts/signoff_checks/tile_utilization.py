#!/usr/bin/env python3
# ============================================================================
# tile_utilization.py : routed utilization of the tile
# ============================================================================

# Run as: openroad -python -exit scripts/signoff_checks/tile_utilization.py FINAL.odb
#
# Utilization is the area of every cell except fill and decap (LEF class
# CORE SPACER) over the core area, so logic, clock tree, repair buffers and
# taps all count. The target is 52%, and a routed tile more than 2 points
# from it fails either way. Above it the register file runs short of routing
# room, and below it the core is larger than its cells need.

import signal
import sys
from pathlib import Path

import odb

NAME = "tile_utilization"
TARGET_PCT = 52.0
TOLERANCE_PCT = 2.0
TIME_LIMIT_S = 600


def stop(message):
    print(f"{NAME}: ERROR {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


signal.signal(signal.SIGALRM, lambda number, frame: stop(f"no result within {TIME_LIMIT_S} s"))
signal.alarm(TIME_LIMIT_S)

if len(sys.argv) != 2:
    stop("usage: openroad -python -exit tile_utilization.py FINAL.odb")
path = Path(sys.argv[1])
if not path.is_file():
    stop(f"{path} is missing")

db = odb.dbDatabase.create()
if odb.read_db(db, str(path)) is None or db.getChip() is None:
    stop(f"cannot read {path}")
block = db.getChip().getBlock()
if block.getName() != "pa_tile":
    stop(f"{path} holds {block.getName()}, not pa_tile")

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

micron = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron ** 2
if core_area <= 0:
    stop(f"{path} has no core area")

cell_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "CORE_SPACER":
        continue
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        stop(f"{inst.getName()} is not placed")
    cell_area += master.getWidth() * master.getHeight() / micron ** 2
    cells += 1
if cells == 0:
    stop(f"{path} holds no cells")

utilization = 100.0 * cell_area / core_area
low, high = TARGET_PCT - TOLERANCE_PCT, TARGET_PCT + TOLERANCE_PCT
passed = low <= utilization <= high

print(f"{NAME}: {cells} cells, {cell_area:.1f} um2, core {core.dx() / micron:.3f} x "
      f"{core.dy() / micron:.3f} um = {core_area:.1f} um2")
print(f"{NAME}: utilization {utilization:.2f}%, limit {low:.0f} to {high:.0f}%  {'PASS' if passed else 'FAIL'}")

# A database before detailed routing has not grown to its final area yet.
routed = sum(1 for net in block.getNets() if net.getWire() is not None)
if routed == 0:
    stop(f"{path} has no detailed routing, so this is not the routed figure")
print(f"{NAME}: {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
