#!/usr/bin/env python3
# ============================================================================
# channel_width.py : plain channels between the placed tiles
# ============================================================================

# Run as: openroad -python -exit scripts/signoff_checks/channel_width.py FINAL.odb
#
# A channel is the gap between the outlines of two tiles that stand side by
# side in one row, and overlapping tiles fail. The top holds eight tiles in
# two rows of four.

import signal
import sys
from pathlib import Path

import odb

NAME = "channel_width"
LIMIT_UM = 10.0
ROWS = 2
TILES_PER_ROW = 4
TIME_LIMIT_S = 600


def stop(message):
    print(f"{NAME}: ERROR {message}")
    print(f"{NAME}: FAIL")
    sys.exit(1)


signal.signal(signal.SIGALRM, lambda number, frame: stop(f"no result within {TIME_LIMIT_S} s"))
signal.alarm(TIME_LIMIT_S)

if len(sys.argv) != 2:
    stop("usage: openroad -python -exit channel_width.py FINAL.odb")
path = Path(sys.argv[1])
if not path.is_file():
    stop(f"{path} is missing")

db = odb.dbDatabase.create()
if odb.read_db(db, str(path)) is None or db.getChip() is None:
    stop(f"cannot read {path}")
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Tiles by row
# ----------------------------------------------------------------------------

rows = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "pa_tile":
        continue
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        stop(f"tile {inst.getName()} is not placed")
    box = inst.getBBox()
    rows.setdefault((box.yMin(), box.yMax()), []).append(
        (box.xMin() / micron, box.xMax() / micron, inst.getName()))

if len(rows) != ROWS or any(len(tiles) != TILES_PER_ROW for tiles in rows.values()):
    counts = ", ".join(str(len(tiles)) for tiles in rows.values())
    stop(f"tiles stand in rows of {counts or 'none'}, not {ROWS} rows of {TILES_PER_ROW}")

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

failed = False
for (bottom, top) in sorted(rows):
    tiles = sorted(rows[(bottom, top)])
    for (_, west_edge, west), (east_edge, _, east) in zip(tiles, tiles[1:]):
        width = east_edge - west_edge
        passed = 0.0 <= width <= LIMIT_UM
        failed |= not passed
        print(f"{NAME}: {west} | {east}  y {bottom / micron:.3f} to {top / micron:.3f} um  "
              f"width {width:.3f} um, limit {LIMIT_UM:.0f} um  {'PASS' if passed else 'FAIL'}")

print(f"{NAME}: {'FAIL' if failed else 'PASS'}")
sys.exit(1 if failed else 0)
